source flow/top/views.tcl
source flow/common/spares.tcl
source eco/beam_sat/release_checks.tcl

open_top_stage
check_unique_names
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports
set start_masters [instance_masters]
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getOrigin] [$inst getOrient]]
}

# RULE NETS AT THE START
# Release 1.2 left shapes of its own ECO's wires below the clock trunk's double spacing. A session of its own
# (start_rule_check.tcl) measures them with the release's check, whose list is the baseline that the route below
# must not add to. That check runs the router's drt::check_drc, and run in this session before the route, it left
# the router reworking the trunk's pin access on 34 of its 35 nets (runs eco-r2 and eco-r3). The trunk's tapered
# pieces come from release 1.2's first route (rule_tapers.tcl).
set kept [wire_signatures]
source $::env(RULE_TAPERS)
set channel [open $::env(START_SPACING)]
set start_spacing [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
set release_routed [dict create]
foreach line $start_spacing {
  if {![regexp { um from net (\S+), rule } $line -> other]} {
    error "shape below the rule at the start beside something other than a routed wire: $line"
  }
  dict set release_routed $other 1
}
puts "rule-carrying nets at the start: [llength $start_spacing] shapes below the rule beside\
  [dict size $release_routed] nets routed by release 1.2's ECO"

# NETS OF THE RELEASE
# find_nets.py gives every role's candidate nets from the released netlist: design_nets maps a role to its nets,
# design_flops a read data role to the flop whose D pin it feeds.
set design_nets [dict create]
set design_flops [dict create]
source $::env(DESIGN_NETS)

# A netlist name in the database, where the brackets of a flattened register's name are escaped.
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [expr {$kind eq "net" ? [$block findNet $candidate] : [$block findInst $candidate]}]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return "NULL"
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {insts} {
  if {![llength $insts]} {
    error "no instance to take a centroid of"
  }
  set x 0
  set y 0
  foreach inst $insts {
    lassign [inst_centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc insts_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The candidate of a role nearest a point, by its driver or, for a port, its first load.
proc role_net {role point} {
  set block [ord::get_db_block]
  if {![dict exists $::design_nets $role]} {
    error "no net for role $role"
  }
  set best ""
  foreach name [dict get $::design_nets $role] {
    set net [find_object net $name]
    if {$net eq "NULL"} {
      error "role $role: net $name is not in the database"
    }
    set driver [net_driver_iterm $net]
    if {$driver eq ""} {
      error "role $role: net $name has no driver"
    }
    set cost [distance [inst_centre [$driver getInst]] $point]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net]
    }
  }
  return [lindex $best 1]
}

# ANCHORS
# The detect logic sits by the A3 sum registers at the east end, the crossing by the existing event synchronizers.
set east_anchor [centroid [insts_matching u_output.u_a3.q*]]
set centre_anchor [centroid [concat [insts_matching u_control.u_valid_mismatch_sync.*] \
  [insts_matching u_control.u_swap_during_load_sync.*] [insts_matching u_control.u_load_abandoned_sync.*]]]
puts [format "anchors: east (%.1f %.1f) um, centre (%.1f %.1f) um" [microns [lindex $east_anchor 0]] \
  [microns [lindex $east_anchor 1]] [microns [lindex $centre_anchor 0]] [microns [lindex $centre_anchor 1]]]

# SPARE CELLS
# A group is spare_NN_*. A cell is free while every input is on the group's tie net and its output is open.
set spare_kinds {INVx2 inv BUFx2 buf NAND2x1 nand NOR2x1 nor XOR2x1 xor AO22x1 mux AOI22x1 aoi OAI22x1 oai \
  DFFHQNx1 flop}
set spares [dict create]
set group_points [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z]+)\d+$} [$inst getName] -> group kind]} continue
  set tie [$block findNet spare_${group}_tie_lo]
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
      set free 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set free 0
    }
  }
  if {$free} {
    dict lappend spares $group,$kind $inst
  }
  dict lappend group_points $group $inst
}
dict for {group insts} $group_points {
  dict set group_points $group [centroid $insts]
}
puts "spare groups: [dict size $group_points], free cells: [tcl::mathop::+ {*}[lmap {key insts} $spares {llength $insts}]]"

proc groups_by_distance {point} {
  set order {}
  dict for {group centre} $::group_points {
    lappend order [list [distance $centre $point] $group]
  }
  return [lmap item [lsort -integer -index 0 $order] {lindex $item 1}]
}

# Each master of the mapping, and the spare kinds that can take its function with their pins tied in pairs:
# {kind {spare pin to mapped pin ...}}, in order of preference.
set substitutes {
  INVx2 {{inv {A A Y Y}} {nand {A A B A Y Y}} {nor {A A B A Y Y}} {aoi {A1 A A2 A B1 A B2 A Y Y}}
         {oai {A1 A A2 A B1 A B2 A Y Y}}}
  NAND2x1 {{nand {A A B B Y Y}} {oai {A1 A A2 A B1 B B2 B Y Y}} {aoi {A1 A A2 B B1 A B2 B Y Y}}}
  NOR2x1 {{nor {A A B B Y Y}} {aoi {A1 A A2 A B1 B B2 B Y Y}} {oai {A1 A A2 B B1 A B2 B Y Y}}}
  XOR2x1 {{xor {A A B B Y Y}}}
  AO22x1 {{mux {A1 A1 A2 A2 B1 B1 B2 B2 Y Y}}}
  AOI22x1 {{aoi {A1 A1 A2 A2 B1 B1 B2 B2 Y Y}}}
  OAI22x1 {{oai {A1 A1 A2 A2 B1 B1 B2 B2 Y Y}}}
  BUFx2 {{buf {A A Y Y}} {mux {A1 A A2 A B1 A B2 A Y Y}}}
  DFFHQNx1 {{flop {CLK CLK D D QN QN}}}
}

# The free spare nearest the point that takes the mapped master: the nearest group first, its own kind before a
# substitute. Returns {inst pin_map}.
proc take_spare {master point} {
  set short [regsub {_ASAP7_75t_L$} $master {}]
  if {![dict exists $::substitutes $short]} {
    error "no spare takes $master"
  }
  foreach group [groups_by_distance $point] {
    foreach choice [dict get $::substitutes $short] {
      lassign $choice kind pins
      if {![dict exists $::spares $group,$kind] || ![llength [dict get $::spares $group,$kind]]} continue
      set insts [dict get $::spares $group,$kind]
      set inst [lindex $insts 0]
      dict set ::spares $group,$kind [lrange $insts 1 end]
      return [list $inst $pins]
    }
  }
  error "no free spare left for $master"
}

# MAPPED LOGIC
# Yosys's netlist of the new logic on the spare masters (map.ys), read as {master name {pin net ...}} for each
# cell of a module, with its assigns as aliases.
proc read_mapped {path} {
  set channel [open $path]
  set text [regsub -all {/\*.*?\*/} [read $channel] {}]
  close $channel
  set modules [dict create]
  foreach chunk [lrange [split [string map {endmodule \x01} $text] \x01] 0 end-1] {
    if {![regexp {module\s+(\w+)\s*\([^)]*\);(.*)$} $chunk -> name body]} {
      error "unread module in $path"
    }
    set cells {}
    set aliases [dict create]
    foreach statement [split $body ";"] {
      set statement [string trim $statement]
      if {$statement eq "" || [regexp {^(input|output|wire)\s} $statement]} continue
      if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
        dict set aliases [string trimleft $left \\] [string trimleft $right \\]
        continue
      }
      if {![regexp {^(\w+)\s+(\S+)\s*\((.*)\)$} $statement -> master inst connections]} {
        error "unread statement in $path: $statement"
      }
      set pins {}
      foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*(\S+?)\s*\)} $connections] {
        lappend pins $pin [string trimleft $net \\]
      }
      lappend cells [list $master [string trimleft $inst \\] $pins]
    }
    dict set modules $name [list $cells $aliases]
  }
  return $modules
}

# The wire that stands for a name: a bound port where the assigns join the name to one, else the class's first name.
proc wire_classes {aliases bindings} {
  set class [dict create]
  dict for {left right} $aliases {
    set members [lsort -unique [concat [expr {[dict exists $class $left] ? [dict get $class $left] : $left}] \
      [expr {[dict exists $class $right] ? [dict get $class $right] : $right}]]]
    foreach member $members {
      dict set class $member $members
    }
  }
  set canonical [dict create]
  dict for {member members} $class {
    set bound [lmap name $members {expr {[dict exists $bindings $name] ? $name : [continue]}}]
    if {[llength $bound] > 1} {
      error "ports [join $bound {, }] are joined by assigns"
    }
    dict set canonical $member [expr {[llength $bound] ? [lindex $bound 0] : [lindex $members 0]}]
  }
  return $canonical
}

set mapped [read_mapped $::env(MAPPED)]

# BINDING
# Each module port is a net of the release, a clock, or a net of the change; every other wire becomes a new net.
set touched [dict create]
set new_nets [dict create]
set moved_pins {}

proc change_net {name} {
  set block [ord::get_db_block]
  set full beam_sat_$name
  set net [$block findNet $full]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $full]
    dict set ::new_nets $full $net
  }
  return $net
}

# Spare gates and tie nets are dont_touch. They are opened for the edit and closed again after it.
set opened {}
proc open_spare {inst} {
  regexp {^spare_(\d+)_} [$inst getName] -> group
  set tie [[ord::get_db_block] findNet spare_${group}_tie_lo]
  foreach object [list $inst $tie] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend ::opened $object
    }
  }
  touch $tie
}

proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] $net
  }
}

# One module placed by one region's anchor. bindings maps a port (bit) to a database net, or to a clock's name
# as {clock NAME}; other wires get nets named beam_sat_<prefix>_<wire>. The gates are taken in the order of their
# inputs, each from the group nearest the mean place of its inputs' drivers, so that a chain stays in one or two
# groups, and each flop from the group nearest its D input's driver. An input whose driver is not placed yet counts
# at the anchor. Returns the spare flops with their clocks.
proc place_module {module prefix anchor bindings} {
  lassign [dict get $::mapped $module] cells aliases
  set canonical [wire_classes $aliases $bindings]
  set wire_of {{canonical pins pin} {
    set wire [dict get $pins $pin]
    return [expr {[dict exists $canonical $wire] ? [dict get $canonical $wire] : $wire}]
  }}
  set producer [dict create]
  foreach cell $cells {
    lassign $cell master name pins
    foreach pin {Y QN} {
      if {[dict exists $pins $pin]} {
        dict set producer [apply $wire_of $canonical $pins $pin] $cell
      }
    }
  }

  # Order: the gates fed only by ports and by such gates, then the flops, then the gates behind the flops, each
  # gate once every gate that feeds it is placed.
  set gates [lsearch -all -inline -not -index 0 $cells DFFHQNx1*]
  set flop_cells [lsearch -all -inline -index 0 $cells DFFHQNx1*]
  set order {}
  set placed_wires [dict create]
  foreach phase {ports flops} {
    while {1} {
      set progress 0
      set waiting {}
      foreach cell $gates {
        lassign $cell master name pins
        set ready 1
        dict for {pin -} $pins {
          if {$pin in {Y QN CLK}} continue
          set wire [apply $wire_of $canonical $pins $pin]
          if {[dict exists $producer $wire] && ![dict exists $placed_wires $wire]} {
            set ready 0
          }
        }
        if {$ready} {
          lappend order $cell
          dict set placed_wires [apply $wire_of $canonical $pins Y] 1
          set progress 1
        } else {
          lappend waiting $cell
        }
      }
      set gates $waiting
      if {!$progress} break
    }
    if {$phase eq "ports"} {
      lappend order {*}$flop_cells
      foreach cell $flop_cells {
        dict set placed_wires [apply $wire_of $canonical [lindex $cell 2] QN] 1
      }
    }
  }
  if {[llength $gates]} {
    error "module $module has a loop through its gates"
  }

  set where [dict create]
  set flops {}
  foreach cell $order {
    lassign $cell master name pins
    set points {}
    dict for {pin -} $pins {
      if {$pin in {Y QN CLK}} continue
      set wire [apply $wire_of $canonical $pins $pin]
      if {[dict exists $where $wire]} {
        lappend points [dict get $where $wire]
      } elseif {[dict exists $bindings $wire] && [lindex [dict get $bindings $wire] 0] ne "clock"} {
        set driver [net_driver_iterm [dict get $bindings $wire]]
        lappend points [expr {$driver eq "" ? $anchor : [inst_centre [$driver getInst]]}]
      } else {
        lappend points $anchor
      }
    }
    set target [expr {[llength $points] ? [centroid_of_points $points] : $anchor}]
    lassign [take_spare $master $target] inst pin_map
    open_spare $inst
    foreach pin {Y QN} {
      if {[dict exists $pins $pin]} {
        dict set where [apply $wire_of $canonical $pins $pin] [inst_centre $inst]
      }
    }
    foreach {spare_pin logical_pin} $pin_map {
      set iterm [$inst findITerm $spare_pin]
      if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $spare_pin"
      }
      if {![dict exists $pins $logical_pin]} {
        error "mapped cell $name ($master) has no pin $logical_pin"
      }
      set wire [apply $wire_of $canonical $pins $logical_pin]
      if {[dict exists $bindings $wire]} {
        set target_net [dict get $bindings $wire]
      } else {
        set target_net [change_net ${prefix}_[regsub -all {[^A-Za-z0-9_]} $wire _]]
      }
      if {[lindex $target_net 0] eq "clock"} {
        lappend flops [list $inst [lindex $target_net 1]]
        continue
      }
      $iterm disconnect
      $iterm connect $target_net
      touch $target_net
    }
    lappend ::moved_pins [list $module $name $master [$inst getName] [[$inst getMaster] getName]]
  }
  return $flops
}

proc centroid_of_points {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# CLOCK NETS BEFORE THE CHANGE
# Release 1.2's parasitics give the clock nets' load and clock pin slew before the new flops join them.
foreach corner {ss tt ff} {
  read_spef -corner $corner $::env(INPUT_SPEF)
}

global_route -start_incremental

# The ungated leaf nets of a clock: those reached from its port through clock buffers and inverters only, that
# drive only registers' clock pins and carry no non-default rule. A net that also feeds a buffer or a clock gate
# sits higher in the tree, and so does the head of a register tree, whose driver hangs on the trunk (rule
# clock_trunk): a flop on either would be clocked ahead of its neighbours. On the first ECO run the detect flop took the head of the east
# register tree, which drives only beam_valid's flop, and its setup on the global route was 2.5 ps.
proc fed_from_trunk {driver} {
  foreach iterm [[$driver getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set rule [[$iterm getNet] getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      return 1
    }
  }
  return 0
}

proc ungated_clock_nets {port} {
  set block [ord::get_db_block]
  set nets {}
  set queue [list [[$block findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set registers 0
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        incr others
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {![string match ICG* $master] && [[$inst getMaster] isSequential]
          && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      } else {
        incr others
      }
    }
    set driver [net_driver_iterm $net]
    if {$registers && !$others && $driver ne "" && [$net getNonDefaultRule] eq "NULL" && ![fed_from_trunk $driver]} {
      lappend nets $net
    }
  }
  return $nets
}

# The nearest ungated net to a flop, by its nearest register clock pin. Its driver must be a clock buffer or
# inverter, never a clock gate.
proc nearest_clock_net {inst nets} {
  set point [inst_centre $inst]
  set best ""
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      set cost [distance [inst_centre [$iterm getInst]] $point]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net]
      }
    }
  }
  set net [lindex $best 1]
  set driver [[net_driver_iterm $net] getInst]
  set master [[$driver getMaster] getName]
  if {[string match ICG* $master] || ![regexp {^(BUF|INV|CKINV)} $master]} {
    error "clock net [$net getName] for [$inst getName] is driven by [$driver getName] ($master), not a clock buffer"
  }
  return $net
}

proc clock_net_figures {net} {
  set slews {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend slews [get_property [get_pins [$iterm getName]] slew_max]
  }
  sta::redirect_string_begin
  report_net -digits 3 [$net getName]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([\d.]+)-([\d.]+)} $text -> low high]} {
    error "no capacitance reported for net [$net getName]"
  }
  return [list [llength $slews] $high [tcl::mathfunc::max {*}$slews]]
}

set clock_nets [dict create core_clk [ungated_clock_nets core_clk] ring_clk [ungated_clock_nets ring_clk]]
dict for {clock nets} $clock_nets {
  puts "ungated $clock nets without a rule: [llength $nets]"
}

# PLACING THE LOGIC
set east_bindings [dict create core_clk {clock core_clk} run_n [role_net run_n $east_anchor] \
  valid_a3_n [role_net valid_a3_n $east_anchor] event_n [change_net event_east]]
foreach role {sign_n bit20_n bit19_n bit18_n carry15_n} {
  for {set part 0} {$part < 4} {incr part} {
    dict set east_bindings $role\[$part\] [role_net $role\[$part\] $east_anchor]
  }
}
set east_flops [place_module beam_sat_detect east $east_anchor $east_bindings]

set centre_bindings [dict create core_clk {clock core_clk} ring_clk {clock ring_clk} \
  event_n [change_net event_centre] rdata12_next [change_net rdata12_next] rdata1_next [change_net rdata1_next] \
  rdata0_next [change_net rdata0_next]]
foreach role {core_clear ring_clear ring_rst_n status_write_n wdata12_n read_back addr_status addr_status_n addr_id \
    rdata12_d rdata1_d rdata0_d} {
  dict set centre_bindings $role [role_net $role $centre_anchor]
}
set centre_flops [place_module beam_sat_status centre $centre_anchor $centre_bindings]

# The read data flops take their next state from the new logic.
foreach role {rdata12 rdata1 rdata0} {
  set flop [find_object inst [dict get $design_flops ${role}_d]]
  if {$flop eq "NULL"} {
    error "read data flop [dict get $design_flops ${role}_d] is not in the database"
  }
  set d [$flop findITerm D]
  if {[[$d getNet] getName] ne [[role_net ${role}_d $centre_anchor] getName]} {
    error "[$flop getName]/D is not on the net found for ${role}_d"
  }
  touch [$d getNet]
  $d disconnect
  $d connect [change_net ${role}_next]
}

# SPINE REPEATERS
# The registered event crosses the spine from the east end to the centre as one core_clk path, through a spare
# buffer in about every second group between the two.
set east_driver [[net_driver_iterm [change_net event_east]] getInst]
set start_x [lindex [inst_centre $east_driver] 0]
set end_x [lindex $centre_anchor 0]
set between {}
dict for {group point} $group_points {
  set x [lindex $point 0]
  if {($x - $start_x) * ($x - $end_x) < 0 && abs($x - $end_x) > [dbu 20.0] && abs($x - $start_x) > [dbu 20.0]} {
    lappend between [list [expr {abs($x - $start_x)}] $group]
  }
}
set between [lmap item [lsort -integer -index 0 $between] {lindex $item 1}]
set repeaters {}
set net [change_net event_east]
set hop 0
foreach group $between {
  if {[incr hop] % 2} continue
  lassign [take_spare BUFx2_ASAP7_75t_L [dict get $group_points $group]] inst pin_map
  open_spare $inst
  set out [change_net event_spine[llength $repeaters]]
  foreach {spare_pin logical_pin} $pin_map {
    set iterm [$inst findITerm $spare_pin]
    $iterm disconnect
    $iterm connect [expr {$logical_pin eq "A" ? $net : $out}]
  }
  lappend repeaters $inst
  set net $out
}
# The last repeater drives the centre's event net: its loads move onto the chain's last net.
foreach iterm [[change_net event_centre] getITerms] {
  $iterm disconnect
  $iterm connect $net
}
odb::dbNet_destroy [change_net event_centre]
dict unset new_nets beam_sat_event_centre
puts "spine repeaters: [llength $repeaters] ([join [lmap inst $repeaters {$inst getName}] {, }])"

# CLOCKS
# Each new flop's clock pin leaves its tie net for the nearest ungated net of its clock. The chosen nets' load and
# worst clock pin slew (over the three corners) are taken on release 1.2's parasitics before the pins move.
set clock_choice {}
foreach item [concat $east_flops $centre_flops] {
  lassign $item inst clock
  lappend clock_choice [list $inst $clock [nearest_clock_net $inst [dict get $clock_nets $clock]]]
}
set clock_before [dict create]
foreach item $clock_choice {
  set net [lindex $item 2]
  if {![dict exists $clock_before [$net getName]]} {
    dict set clock_before [$net getName] [clock_net_figures $net]
  }
}
foreach item $clock_choice {
  lassign $item inst clock net
  open_spare $inst
  set clk [$inst findITerm CLK]
  $clk disconnect
  $clk connect $net
  touch $net
  puts "clock: [$inst getName] on $clock net [$net getName], driven by\
    [[[net_driver_iterm $net] getInst] getName] ([[[[net_driver_iterm $net] getInst] getMaster] getName])"
}

foreach object $opened {
  $object setDoNotTouch 1
}

# CONNECTIONS
# Every net of the change has one driver and a load, and no used spare keeps an input on its tie net.
dict for {name net} $new_nets {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads < 1} {
    error "net $name has $drivers drivers and $loads loads"
  }
}
set used {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z]+)\d+$} [$inst getName] -> group kind]} continue
  set tie [$block findNet spare_${group}_tie_lo]
  set on_tie 0
  set moved 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq $tie} {
      incr on_tie
    } elseif {[$iterm getNet] ne "NULL"} {
      incr moved
    }
  }
  if {$moved && $on_tie} {
    error "[$inst getName] is half connected: $on_tie pins still on its tie net"
  }
  if {$moved} {
    lappend used $inst
  }
}
puts "spare cells used: [llength $used], nets of the change: [dict size $new_nets], nets touched: [dict size $touched]"

# TIMING ON THE GLOBAL ROUTE
proc unroute_touched {} {
  dict for {name net} $::touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

proc new_endpoints {} {
  set pins {}
  foreach item $::clock_choice {
    lappend pins [[lindex $item 0] getName]/D
  }
  foreach role {rdata12 rdata1 rdata0} {
    lappend pins [[find_object inst [dict get $::design_flops ${role}_d]] getName]/D
  }
  return $pins
}

proc endpoint_slacks {} {
  set slacks {}
  foreach pin [new_endpoints] {
    set object [get_pins $pin]
    lappend slacks [list $pin [get_property $object slack_max] [get_property $object slack_min]]
  }
  return $slacks
}

unroute_touched
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
estimate_parasitics -global_routing
puts "new endpoints on the global route (setup and hold slack over the corners, ps):"
foreach item [endpoint_slacks] {
  puts [format "  %-60s %8s %8s" {*}$item]
}
# HOLD
# A new endpoint under 10 ps of hold at the global route gets a spare buffer in front of its D pin, nearest
# the flop, up to three in turn. The routed nets come out a few ps different from their estimate.
set hold_buffers {}
for {set round 1} {$round <= 3} {incr round} {
  set short [lmap item [endpoint_slacks] {expr {[lindex $item 2] < 10.0 ? [lindex $item 0] : [continue]}}]
  if {![llength $short]} break
  global_route -start_incremental
  foreach pin $short {
    set iterm [$block findITerm $pin]
    set flop [$iterm getInst]
    lassign [take_spare BUFx2_ASAP7_75t_L [inst_centre $flop]] inst pin_map
    open_spare $inst
    set out [change_net hold[llength $hold_buffers]]
    set in [$iterm getNet]
    touch $in
    $iterm disconnect
    $iterm connect $out
    foreach {spare_pin logical_pin} $pin_map {
      set spare_iterm [$inst findITerm $spare_pin]
      $spare_iterm disconnect
      $spare_iterm connect [expr {$logical_pin eq "A" ? $in : $out}]
    }
    touch $out
    lappend hold_buffers $inst
    puts "hold round $round: [$inst getName] in front of $pin"
  }
  foreach object $opened {
    $object setDoNotTouch 1
  }
  unroute_touched
  global_route -end_incremental
  estimate_parasitics -global_routing
}
puts "hold buffers: [llength $hold_buffers]"
foreach item [endpoint_slacks] {
  puts [format "  %-60s %8s %8s" {*}$item]
}

report_checks -path_delay max -through [get_pins [lmap inst $repeaters {string cat [$inst getName] /A}]] \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/eco_spine_path.rpt
report_checks -path_delay max -to [get_pins [[lindex [lindex $east_flops 0] 0] getName]/D] \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/eco_detect_path.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_global.rpt

# DETAILED ROUTE
# As in the release's own ECO stage: the trunk's rule is lifted for the route and put back after it, and the
# router's first pass takes only the nets without a wire.
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend rules $net $rule
  }
}
foreach {net rule} $rules {
  $net setNonDefaultRule NULL
}

set drc_report $reports/eco_drc.rpt
set start [clock seconds]
route_eco_nets $drc_report 4
puts [format "incremental detailed route: %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}
check_routed $drc_report $::env(OUTPUT_FAILED)

# RULE NETS AFTER THE ROUTE
# The release's check runs with the wires that release 1.2's ECO routed counted as routed, so that its own
# shapes below the rule are reported as they were at the start. Any shape below the rule that the start did not
# have stops the stage.
set kept_for_check $kept
dict for {name -} $release_routed {
  dict set kept_for_check $name "routed by release 1.2's ECO"
}
check_rule_nets $kept_for_check $tapers $reports/eco_rule_nets_drc.rpt $::env(OUTPUT_FAILED)
set channel [open $reports/eco_rule_nets_drc_spacing.rpt]
set end_spacing [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
set added [lmap line $end_spacing {expr {$line in $start_spacing ? [continue] : $line}}]
set gone [lmap line $start_spacing {expr {$line in $end_spacing ? [continue] : $line}}]
puts "rule-carrying nets: [llength $end_spacing] shapes below the rule after the route,\
  [llength $start_spacing] before; [llength $added] added, [llength $gone] gone"
if {[llength $added]} {
  write_db $::env(OUTPUT_FAILED)
  error "the route added [llength $added] shapes below the clock rule: [lindex $added 0]"
}
report_rerouted_nets $kept
check_antennas

# FROZEN CELLS
# No cell is added, removed, moved, flipped or resized.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name]} {
    lappend changed "$name added"
  } elseif {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    lappend changed "$name resized"
  } elseif {[dict get $start_places $name] ne [list {*}[$inst getOrigin] [$inst getOrient]]} {
    lappend changed "$name moved"
  }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $start_masters]} {
  error "cells changed: [llength $changed] ([lrange $changed 0 4]), [llength [$block getInsts]] cells against\
    [dict size $start_masters]"
}
puts "cells: none added, removed, moved or resized ([dict size $start_masters])"

# VIEWS
set out $::env(OUTPUT_DIR)
set ram_lefs [lmap ram $::ram_masters {string cat $::kit_dir/lef/$ram.lef}]
write_final_views bf_top $out [concat $ram_lefs [list [file normalize $::env(TILE_LEF)]]] \
  [list [file normalize $::env(TILE_GDS)]]
extract_and_report $out/final.spef $reports

# SPARES USED
set used {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_[a-z]+\d+$} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend used [$inst getName]
    }
  }
}
set channel [open $out/spares_used.txt w]
puts $channel [join [lsort $used] \n]
close $channel
set left [dict create]
dict for {key insts} $spares {
  lassign [split $key ,] group kind
  dict incr left $group [llength $insts]
}
puts "spare cells used: [llength $used]; left by group: [join [lmap group [lsort [dict keys $left]] {string cat $group: [dict get $left $group]}] { }]"

# RECORD
# Each net of the change with its routed length, load and worst slew, each new flop's clock net with its load and
# clock pin slew before and after, and its clock arrival against the other registers on that net.
set channel [open $reports/eco_record.rpt w]
puts $channel "spare cells used, by mapped cell:"
foreach item $moved_pins {
  puts $channel "  [join $item {  }]"
}
puts $channel "spine repeaters: [join [lmap inst $repeaters {$inst getName}] {, }]"
puts $channel [format "%-32s %10s %8s %10s %10s" net length_um loads load_fF slew_ps]
foreach name [lsort [dict keys $new_nets]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [microns [$wire getLength]]}]
  set figures [clock_net_figures $net]
  puts $channel [format "%-32s %10.1f %8d %10.2f %10.1f" $name $length {*}$figures]
}
puts $channel "clock nets (loads, load fF, worst clock pin slew ps), before and after:"
foreach name [lsort [dict keys $clock_before]] {
  puts $channel [format "  %-36s before %3d %8.2f %6.1f  after %3d %8.2f %6.1f" $name \
    {*}[dict get $clock_before $name] {*}[clock_net_figures [$block findNet $name]]]
}
puts $channel "new flops (clock net, arrival at the flop, lowest and highest arrival of the net's other registers, ps):"
foreach item $clock_choice {
  lassign $item inst clock net
  set others {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} continue
    lappend others [get_property [get_pins [$iterm getName]] arrival_max_rise]
  }
  puts $channel [format "  %-18s %-8s %-32s %7.1f %7.1f %7.1f" [$inst getName] $clock [$net getName] \
    [get_property [get_pins [$inst getName]/CLK] arrival_max_rise] [tcl::mathfunc::min {*}$others] \
    [tcl::mathfunc::max {*}$others]]
}
puts $channel "new endpoints after routing (setup and hold slack over the corners, ps):"
foreach item [endpoint_slacks] {
  puts $channel [format "  %-60s %8s %8s" {*}$item]
}
close $channel
puts [exec cat $reports/eco_record.rpt]
