source flow/top/views.tcl
source flow/common/clock_gates.tcl

read_top_scenes
read_db $::env(INPUT)
read_constraints $::env(SDC_FUNC)
set_kit_rc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS)
file mkdir $reports

# The platform estimates clock wire at the M2 to M4 average. The trunk and the local trees run on M4 to M7.
set_wire_rc -clock -layer M5


# Worst rising or falling slew at the sinks of a driver pin's net at one corner, in ps.
proc sink_slew {driver_pin corner} {
  set scenes [sta::find_scenes $corner]
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $driver_pin]]] {
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
      }
    }
  }
  return $worst
}

# The site nearest a point, on the closest row that spans it.
proc site_location {x y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax]} continue
    set distance [expr {abs($y - ([$box yMin] + [$box yMax]) / 2)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  if {$best eq ""} {
    error "no row at x = [microns $x] um"
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  return [list [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}] [$box yMin] [$row getOrient]]
}

# A clock buffer at a point of the spine, driving a new net.
proc clock_buffer {name master input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [site_location $x $y] site_x site_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block $name]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# SPINE GEOMETRY
# Column c holds tile c above the spine and tile c+4 below it. The spine centre line is the die's.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  set tile [$block findInst u_tile$column]
  lassign [[$tile findITerm core_clk] getAvgXY] -> pin_x pin_y
  lappend column_x $pin_x
}
puts "column clock pins at x = [lmap x $column_x {format %.1f [microns $x]}] um"

proc nearest_column {x} {
  set best 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $::column_x $column]) < abs($x - [lindex $::column_x $best])} {
      set best $column
    }
  }
  return $best
}

# SINKS OFF THE PORT NET
# The tiles go on the column taps and the RAMs are hung on the register tree after it is built, because the
# tree builder would put every macro on one tree of its own, apart from the registers.
set port_net [[$block findBTerm core_clk] getNet]
set ram_clock_pins {}
set column_sinks [dict create]
foreach iterm [$port_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "bf_tile"} {
    $iterm disconnect
  } elseif {[$master isBlock]} {
    lappend ram_clock_pins $iterm
    $iterm disconnect
  } else {
    lassign [$iterm getAvgXY] -> x y
    set kind [expr {[string match ICG* [$master getName]] ? "gates" : "flops"}]
    dict lappend column_sinks "[nearest_column $x] $kind" $iterm
    $iterm disconnect
  }
}
puts "clock sinks: [llength $ram_clock_pins] RAM clock pins set aside"
dict for {group sinks} $column_sinks {
  puts "clock sinks: column $group [llength $sinks]"
}

# TRUNK
# The port is at the west end of the spine centre line. One driver takes the clock to the spine centre, which
# feeds a west and an east branch, and each branch feeds the taps of its two columns at equal distance.
set spine_net [clock_buffer clk_trunk_entry BUFx16f_ASAP7_75t_L $port_net [expr {[$die xMin] + [dbu 6.0]}] \
  $centre_y]
set centre_net [clock_buffer clk_trunk_centre BUFx16f_ASAP7_75t_L $spine_net $centre_x $centre_y]
set west_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set east_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]
set west_net [clock_buffer clk_trunk_west BUFx16f_ASAP7_75t_L $centre_net $west_x $centre_y]
set east_net [clock_buffer clk_trunk_east BUFx16f_ASAP7_75t_L $centre_net $east_x $centre_y]

# COLUMN TAPS
# Each tap drives the clock pins of both tiles of its column, through a buffer at each pin because a tile's clock
# pin carries 278 fF, and two register trees, one for the clock gates and
# one for the ungated flops. Each register tree starts behind a delay chain that later makes up for the tiles'
# own insertion delay and for the clock gates' delay.
set tap_nets {}
set tile_nets {}
set group_nets {}
for {set column 0} {$column < 4} {incr column} {
  set branch_net [expr {$column < 2 ? $west_net : $east_net}]
  set x [lindex $column_x $column]
  set tap_net [clock_buffer clk_tap_$column BUFx24_ASAP7_75t_L $branch_net $x $centre_y]
  foreach tile [list u_tile$column u_tile[expr {$column + 4}]] {
    set pin [[$block findInst $tile] findITerm core_clk]
    lassign [$pin getAvgXY] -> pin_x pin_y
    set inward [expr {$pin_y > $centre_y ? -[dbu 1.5] : [dbu 1.5]}]
    set tile_net [clock_buffer clk_$tile BUFx24_ASAP7_75t_L $tap_net $pin_x [expr {$pin_y + $inward}]]
    $pin connect $tile_net
    lappend tile_nets $tile_net
  }
  foreach kind {gates flops} {
    set head_y [expr {$centre_y + ($kind eq "gates" ? -1 : 1) * [dbu 2.2]}]
    set group_net [clock_buffer clk_${kind}_$column BUFx10_ASAP7_75t_L $tap_net $x $head_y]
    foreach iterm [dict get $column_sinks "$column $kind"] {
      $iterm connect $group_net
    }
    dict set group_nets "$column $kind" $group_net
  }
  lappend tap_nets $tap_net
}

# The trunk nets are double spaced. At double width they met the 24 nm pins and via enclosures of M4 and M5 in
# shapes that were not rectangles, which the kit forbids on M2 to M7, and detailed routing stalled at 114 such
# markers.
create_ndr -name clock_trunk -spacing *2
foreach net [concat [list $spine_net $centre_net $west_net $east_net] $tap_nets $tile_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement
check_legal_placement

# LOCAL TREES
# Only the register tree nets and ring_clk get trees. Their sinks are the clock gates and the ungated flops, and the
# gated nets keep no buffer below their gate. With the default clusters, a leaf drove 18 gates over some 400 um of
# wire, whose 100 fF took the gates' input slew to 114 ps and their delay to 170 ps at global route.
set ring_net [[$block findBTerm ring_clk] getNet]
clock_tree_synthesis -clk_nets [concat [lmap net [dict values $group_nets] {$net getName}] [$ring_net getName]] \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 30 \
  -repair_clock_nets
detailed_placement
check_legal_placement

# PROPAGATED CLOCK
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK PIN SLEW
# Every clock driver that feeds registers or clock gates is taken up its size ladder until the slew at its sinks
# at TT is at most 40 ps, and a leaf buffer is split when the largest size is not enough. Routing added up to 18%
# to the estimate (59.6 ps at a flop behind an ICGx4 that drove 24 flops), and sign-off allows 60 ps, so 40 ps
# leaves at least 10% of the limit after routing. The tree's leaf buffers drove up to 16 clock gates over 65 um and
# reached 73 ps. Clock gates are not split, since a copy beside its gate left the far flops far (run rel-3). Their
# flops are clustered at placement instead, and a gate still over 46 ps at ICGx5 stops the stage.
set ::size_ladders {
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
}
set ::split_count 0

# Only the leaves of the trees are judged: clock gates, and buffers that drive no other buffer. The trunk, the
# column taps, the tile pin buffers, the delay stages and the trees' inner buffers keep their sizes and their
# count, since the balance rests on them and their sinks are buffer inputs, not clock pins.
proc clock_drivers {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^clk_(trunk|tap|u_tile|delay|gates|flops)_} [$inst getName]]} continue
    if {[string match ICG* $master]} {
      lappend drivers [list $inst GCLK]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [is_leaf_net $net $inst]} {
        lappend drivers [list $inst Y]
      }
    }
  }
  return $drivers
}

# A leaf net drives no buffer or inverter.
proc is_leaf_net {net driver} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $driver || [$iterm getIoType] ne "INPUT"} continue
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# The next size of a driver, or an empty string at the top of its ladder.
proc next_size {master} {
  if {![regexp {^([A-Z]+x[0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} $master -> size suffix]} {
    return ""
  }
  foreach ladder $::size_ladders {
    set step [lsearch $ladder $size]
    if {$step >= 0 && $step < [llength $ladder] - 1} {
      return [lindex $ladder [expr {$step + 1}]]_$suffix
    }
  }
  return ""
}

# A copy of a driver beside it, on the same inputs, takes the half of its sinks on the far side of their spread.
proc split_clock_driver {inst output} {
  set block [ord::get_db_block]
  set net [[$inst findITerm $output] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst && [$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] -> x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if {[llength $sinks] < 2} {
    return 0
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ordered [lsort -real -index $axis $sinks]
  set far [lrange $ordered [expr {[llength $ordered] / 2}] end]

  incr ::split_count
  set name [$inst getName]_split$::split_count
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  lassign [$inst getLocation] x y
  $copy setOrient [$inst getOrient]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set copy_net [odb::dbNet_create $block $name]
  $copy_net setSigType CLOCK
  [$copy findITerm $output] connect $copy_net
  foreach sink $far {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $copy_net
  }
  return 1
}

proc repair_clock_slew {target} {
  set db [ord::get_db]
  set resized 0
  set split 0
  for {set round 0} {$round < 8} {incr round} {
    set changed 0
    foreach driver [clock_drivers] {
      lassign $driver inst output
      if {[sink_slew [$inst getName]/$output tt] <= $target} continue
      set larger [next_size [[$inst getMaster] getName]]
      if {$larger ne ""} {
        $inst swapMaster [$db findMaster $larger]
        incr resized
        incr changed
      } elseif {[regexp {^clk(buf|_ram)_} [$inst getName]]} {
        set done [split_clock_driver $inst $output]
        incr split $done
        incr changed $done
      }
    }
    if {!$changed} break
    detailed_placement
    estimate_parasitics -placement
  }
  set worst {0.0 none}
  foreach driver [clock_drivers] {
    lassign $driver inst output
    set slew [sink_slew [$inst getName]/$output tt]
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew "[$inst getName] ([[$inst getMaster] getName])"]
    }
  }
  puts [format "clock pin slew: %d size steps, %d splits, worst %.1f ps at TT behind %s" $resized $split \
    {*}$worst]
  # Routing adds up to 18%, so a pin above 46 ps here could pass the 54 ps that the 10% margin allows.
  if {[lindex $worst 0] > 46.0} {
    error [format "clock pin slew of %.1f ps at TT behind %s is over 46 ps after the repair" {*}$worst]
  }
}

repair_clock_slew 40.0
check_legal_placement

# TILE LATENCY BALANCE
# The tile's registers are clocked some 130 to 190 ps (SS) after its clock pin, and each column's top registers
# must be clocked as late. Buffers are added ahead of each register tree until its mean latency at SS
# is within half a stage of the tile pin arrival plus the middle of the tile's range.
proc latency_ps {pin corner} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $arrivals core_clk $corner]} {
    error "no $corner clock arrival at $pin"
  }
  return [expr {[dict get $arrivals core_clk $corner] * 1e12}]
}

# Latencies of the top's core_clk registers at one corner in ps, by column and by kind of tree.
proc group_latencies {corner} {
  set found [dict create]
  dict for {pin by_corner} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set box [$inst getBBox]
    set kind flops
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set kind gates
      }
    }
    if {![dict exists $by_corner $corner]} {
      error "no $corner latency at [get_full_name $pin]"
    }
    dict lappend found "[nearest_column [expr {([$box xMin] + [$box xMax]) / 2}]] $kind" \
      [expr {[dict get $by_corner $corner] * 1e12}]
  }
  return $found
}

proc summary {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
}

lassign [tile_latency ss] tile_low tile_high
set tile_middle [expr {($tile_low + $tile_high) / 2.0}]
puts [format "tile register latency at ss: %.1f to %.1f ps behind its clock pin" $tile_low $tile_high]
set stage_estimate 20.0
set stages [dict create]
for {set round 0} {$round < 12} {incr round} {
  set latencies [group_latencies ss]
  set added 0
  dict for {group net} $group_nets {
    lassign $group column kind
    lassign [summary [dict get $latencies $group]] low high mean
    set target [expr {[latency_ps u_tile$column/core_clk ss] + $tile_middle}]
    puts [format "round %d column %d %s: %.1f to %.1f ps (mean %.1f), target %.1f ps" $round $column $kind \
      $low $high $mean $target]
    if {$target - $mean < $stage_estimate / 2} continue
    set head [$block findInst clk_${kind}_$column]
    set input_net [[$head findITerm A] getNet]
    lassign [[$block findInst clk_tap_$column] getLocation] x y
    [$head findITerm A] disconnect
    dict incr stages $group
    set delay_net [clock_buffer clk_delay_${kind}_${column}_[dict get $stages $group] BUFx4_ASAP7_75t_L \
      $input_net $x $y]
    [$head findITerm A] connect $delay_net
    incr added
  }
  if {!$added} break
  detailed_placement
  estimate_parasitics -placement
}
puts "delay stages ahead of the register trees: $stages"
check_legal_placement

# RAM CLOCK PINS
# Each RAM gets a buffer of its own beside its clock pins, driven from the net that feeds the nearest leaf of the
# ungated register tree, so that the RAM is clocked with the registers around it. This follows the balance, so that
# the buffer sits behind the register tree's delay stages. Hung on a leaf itself, the RAMs'
# 25 fF pins took that leaf's slew to 144 ps and its registers 80 ps late at global route.
set leaf_drivers {}
dict for {group sinks} $column_sinks {
  if {[lindex $group 1] ne "flops"} continue
  foreach iterm $sinks {
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        lappend leaf_drivers [$candidate getInst]
      }
    }
  }
}
set leaf_drivers [lsort -unique $leaf_drivers]
set ram_pins [dict create]
foreach pin $ram_clock_pins {
  dict lappend ram_pins [[$pin getInst] getName] $pin
}
dict for {ram pins} $ram_pins {
  set x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex [$pin getAvgXY] 1}]] / [llength $pins]}]
  set y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex [$pin getAvgXY] 2}]] / [llength $pins]}]
  set best ""
  foreach driver $leaf_drivers {
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $driver]
    }
  }
  if {$best eq ""} {
    error "no register tree leaf for $ram"
  }
  set leaf [lindex $best 1]
  set feed [[$leaf findITerm A] getNet]
  set ram_net [clock_buffer clk_ram_[string map {. _} $ram] [[$leaf getMaster] getName] $feed $x $y]
  foreach pin $pins {
    $pin connect $ram_net
  }
  puts [format "%s: own buffer from %s, beside leaf %s %.1f um away" $ram [$feed getName] [$leaf getName] \
    [microns [lindex $best 0]]]
}
detailed_placement
check_legal_placement

# PROPAGATED CLOCK AND PORT BUDGETS
# The port budgets count from the mean clock arrival, so the SDC is read again once the tree exists.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement

# CLOCK REPORT
proc report_clock_balance {file} {
  set channel [open $file w]
  foreach corner {ss ff} {
    lassign [tile_latency $corner] tile_low tile_high
    set pins {}
    set flat_low {}
    set flat_high {}
    for {set tile 0} {$tile < 8} {incr tile} {
      set arrival [latency_ps u_tile$tile/core_clk $corner]
      lappend pins $arrival
      lappend flat_low [expr {$arrival + $tile_low}]
      lappend flat_high [expr {$arrival + $tile_high}]
    }
    set top {}
    dict for {group values} [group_latencies $corner] {
      lappend top {*}$values
    }
    lassign [summary $top] top_low top_high top_mean
    lassign [summary $pins] pin_low pin_high pin_mean
    set low [tcl::mathfunc::min $top_low {*}$flat_low]
    set high [tcl::mathfunc::max $top_high {*}$flat_high]
    puts $channel [format "%s top registers      %4d  %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps" $corner \
      [llength $top] $top_low $top_high $top_mean [expr {$top_high - $top_low}]]
    puts $channel [format "%s tile clock pins       8  %6.1f to %6.1f ps, mean %6.1f" $corner $pin_low $pin_high \
      $pin_mean]
    puts $channel [format "%s tile registers (est.)    %6.1f to %6.1f ps" $corner \
      [tcl::mathfunc::min {*}$flat_low] [tcl::mathfunc::max {*}$flat_high]]
    puts $channel [format "%s all core_clk registers   %6.1f to %6.1f ps, flat skew %5.1f ps" $corner $low $high \
      [expr {$high - $low}]]
  }
  set ring {}
  dict for {pin by_corner} [dict get [::clock_arrival::latencies] ring_clk] {
    lappend ring [expr {[dict get $by_corner ss] * 1e12}]
  }
  lassign [summary $ring] ring_low ring_high ring_mean
  puts $channel [format "ss ring_clk registers   %4d  %6.1f to %6.1f ps, mean %6.1f" [llength $ring] $ring_low \
    $ring_high $ring_mean]
  close $channel
  puts [read [open $file]]
}
report_clock_balance $reports/5_cts_clock.rpt

# TIMING REPAIR
# Setup is repaired at SS, hold at SS and FF. The hold margin covers the step from the placement estimate
# to global route parasitics. The RAMs' inputs need about 70 ps of hold each, which takes more buffers than
# the resizer's default cap of 20% of the cells.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 60
detailed_placement
optimize_mirroring
check_legal_placement

# Timing repair moves cells beside the clock drivers, so the clock pin slew is checked again.
estimate_parasitics -placement
repair_clock_slew 40.0
check_legal_placement

# CHECKS
connect_supplies
estimate_parasitics -placement
check_supply_pins
check_top_constraints

# REPORTS
report_clock_balance $reports/5_cts_clock.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach scene {ss ff} {
  report_checks -path_delay min_max -scenes $scene -format end -group_path_count 1 -digits 1
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_clock_gates

write_db $::env(OUTPUT)
