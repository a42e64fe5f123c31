source flow/top/views.tcl

read_top_libs SS
read_db $::env(INPUT)
read_constraints $::env(SDC_FUNC)
set_kit_rc
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

# The platform's list, plus DFFHQx4, which has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# PORT BUFFERS
# Each port gets a buffer of its own beside its pin. The clock ports' buffers are the trunk's and the ring tree's
# roots, and the scan inputs of the top's own chains get theirs once the chains are stitched.
buffer_ports -inputs -outputs

# RUN FLOP
# run enables every clock gate of the top and the tiles in one period, so its flop is fixed at the spine centre
# before placement. Its fanin from the west ports has the period less the port budget, which is ample.
proc driving_register {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "[$net getName] has no driving cell"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      error "[$inst getName] between [$iterm getName] and its register is not a buffer or an inverter"
    }
    set net [[lindex $inputs 0] getNet]
  }
}

proc place_at_centre {inst} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set x [expr {([$die xMin] + [$die xMax]) / 2}]
  set y [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
    set site_width [[$row getSite] getWidth]
    set site_x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $site_x [$box yMin]
    $inst setPlacementStatus FIRM
    puts [format "fixed %s at %.3f %.3f" [$inst getName] [microns $site_x] [microns [$box yMin]]]
    return
  }
  error "no row at the die centre for [$inst getName]"
}

place_at_centre [driving_register [[$block findInst u_tile0] findITerm run]]

# SPARE CELLS
# Fifteen groups along the spine's centre line, 28.7 um apart, put every free row site of the spine within 30 um
# of one. A group whose point falls on a RAM goes to the nearest free rows beside it.
source flow/common/spares.tcl
set die [$block getDieArea]
set spare_groups 15
set points {}
for {set group 0} {$group < $spare_groups} {incr group} {
  lappend points [list [expr {[$die xMin] + (2 * $group + 1) * [$die dx] / (2 * $spare_groups)}] \
    [expr {([$die yMin] + [$die yMax]) / 2}]]
}
place_spare_groups $points

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# END ZONES
# The port registers belong at the west end and the output registers at the east end, between the die edge and
# the outermost RAM. The placer's regions act as fences and diverge beside the large tiles, so instead each group
# is pressed into its zone in its placed order, held there while everything else is placed again from the
# start, and then released.
proc press_into_zone {prefix zone_min zone_max} {
  set block [ord::get_db_block]
  set members {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && [$inst getPlacementStatus] eq "PLACED"} {
      lappend members $inst
    }
  }
  if {![llength $members]} {
    error "no placed registers named $prefix*"
  }
  set low [tcl::mathfunc::min {*}[lmap inst $members {lindex [$inst getLocation] 0}]]
  set high [tcl::mathfunc::max {*}[lmap inst $members {lindex [$inst getLocation] 0}]]
  set span [expr {max($high - $low, 1)}]
  foreach inst $members {
    lassign [$inst getLocation] x y
    set room [expr {$zone_max - $zone_min - [[$inst getMaster] getWidth]}]
    $inst setLocation [expr {$zone_min + round(double($x - $low) * $room / $span)}] $y
    $inst setPlacementStatus FIRM
  }
  puts [format "%d registers of %s pressed from %.1f..%.1f um into %.1f..%.1f um" [llength $members] $prefix \
    [microns $low] [microns $high] [microns $zone_min] [microns $zone_max]]
  return $members
}

set spine_macros {}
foreach inst [block_instances] {
  if {[[$inst getMaster] getName] ne "bf_tile"} {
    lappend spine_macros [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set die [$block getDieArea]
set ram_halo [dbu 2.0]
set held [concat \
  [press_into_zone u_port. [$die xMin] [expr {[tcl::mathfunc::min {*}$spine_macros] - $ram_halo}]] \
  [press_into_zone u_output. [expr {[tcl::mathfunc::max {*}$spine_macros] + $ram_halo}] [$die xMax]]]
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole design, so each load gets its own beside it.
foreach tie_pin [get_lib_pins {*/TIEHIx1_ASAP7_75t_L/H */TIELOx1_ASAP7_75t_L/L}] {
  set tie_cell [get_property $tie_pin lib_cell]
  repair_tie_fanout [get_name [get_property $tie_cell library]]/[get_name $tie_cell]/[get_name $tie_pin]
}

# SCAN FLOP SWAP
source flow/common/scan_swap.tcl
swap_scan_flops [$block findNet scan_en]

# SCAN CHAINS
# The first stage of each synchronizer (stage1 of bf_sync) is kept out of the last place of its chain.
set chains {
  {core_clk scan_in[16] scan_out[16]}
  {core_clk scan_in[17] scan_out[17]}
  {ring_clk scan_in[18] scan_out[18]}
}
stitch_scan_chains $chains {*.stage1*} $reports/place_scan_chains.txt

# The top's scan inputs had no load when the ports were buffered. insert_buffer crashes in this build unless the
# buffer and net names are given.
foreach port {scan_in[16] scan_in[17] scan_in[18]} {
  lassign [pin_centre [$block findBTerm $port]] x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $port -location [list [microns $x] [microns $y]] \
    -buffer_name scan_in_buffer -net_name scan_in_net
}

# CLOCK GATE CLONES
# A gate with many flops spread wide kept its far flops on a long wire, which the tree stage's resize and split
# could not mend (175.5 ps at TT after routing in run rel-3). Each gate is cloned per cluster of its flops here,
# so that the tree builder reaches and balances every clone.
source flow/common/clock_gates.tcl
clone_clock_gates

# DESIGN REPAIR
# Functional mode holds scan_en at 0, which hides its fanout of every scan flop from repair_design. It is
# freed for this step so that the scan enable gets its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# STALL ENABLE BUDGET
# run and swap have 330 ps from their flop's clock to the tile pins. The tile's Liberty alone would allow more,
# so the budget is held by bounds that exist only while timing is repaired. OpenSTA takes the tile's setup time
# at the pin off a set_max_delay, so each bound adds it back.
set stall_budget 330
set stall_pins [get_pins {u_tile*/run u_tile*/swap}]
foreach pin $stall_pins {
  set end [lindex [find_timing_paths -path_delay max -to $pin] 0]
  set_max_delay [expr {$stall_budget + [sta::time_sta_ui [$end margin]]}] -to $pin
}
repair_timing -setup
unset_path_exceptions -to $stall_pins

# SETUP MARGIN
# Setup is repaired to a margin of 10% of the core_clk period, which the clock tree and routing will take back.
repair_timing -setup -setup_margin [expr {0.1 * [get_property [get_clocks core_clk] period]}]
repair_design -slew_margin 10 -cap_margin 10
connect_supplies

# LEGALIZATION
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# REPORTS
# Standard cells are those of class CORE but the well taps.
proc is_standard_cell {master} {
  return [expr {[string match CORE* [$master getType]] && [$master getType] ne "CORE_WELLTAP"}]
}

proc vt_counts {} {
  set counts [dict create LVT 0 RVT 0 SLVT 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![is_standard_cell $master]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr counts [dict get {L LVT R RVT SL SLVT} $flavour]
    }
  }
  return $counts
}

proc spine_utilization {} {
  set block [ord::get_db_block]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_standard_cell $master]} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cells
  }
  return [list $cells $cell_area [expr {100.0 * $cell_area / $row_area}]]
}

report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup_paths.rpt
report_checks -path_delay max -through [get_pins {u_tile*/run u_tile*/swap}] -group_path_count 4 \
  -format full_clock_expanded -fields {fanout cap} -digits 1 > $reports/place_run_swap.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
proc worst_through {pins} {
  set ends [find_timing_paths -path_delay max -through $pins -sort_by_slack]
  if {![llength $ends]} {
    error "no timed path through [llength $pins] pins"
  }
  set worst [lindex $ends 0]
  return [list [sta::time_sta_ui [$worst slack]] [get_full_name [[$worst path] pin]] \
    [sta::time_sta_ui [$worst data_arrival_time]]]
}
lassign [worst_through [get_pins u_tile*/run]] run_slack run_end run_arrival
lassign [worst_through [get_pins u_tile*/swap]] swap_slack swap_end swap_arrival
lassign [spine_utilization] cells cell_area utilization

set summary [open $reports/place_summary.rpt w]
puts $summary [format "setup WNS at SS          %8.1f ps" $wns]
puts $summary [format "setup TNS at SS          %8.1f ps" $tns]
puts $summary [format "worst slack through run  %8.1f ps (to $run_end, arriving at %.1f ps of %d)" \
  $run_slack $run_arrival $stall_budget]
puts $summary [format "worst slack through swap %8.1f ps (to $swap_end, arriving at %.1f ps of %d)" \
  $swap_slack $swap_arrival $stall_budget]
puts $summary [format "slew and load violations %8d, %d" $slew_violations $capacitance_violations]
puts $summary [format "standard cells           %8d" $cells]
puts $summary [format "cell area                %8.1f um2, %.1f%% of the spine rows" $cell_area $utilization]
dict for {flavour count} [vt_counts] {
  puts $summary [format "%-24s %8d (%.1f%%)" "$flavour cells" $count [expr {100.0 * $count / $cells}]]
}
close $summary
puts [read [open $reports/place_summary.rpt]]
report_design_area

# VERDICT
# Placement is judged at SS against a worst setup slack of 5% of the core_clk period.
set limit [expr {-0.05 * [get_property [get_clocks core_clk] period]}]
if {$wns >= $limit} {
  puts [format "timing at placement: met (%.1f ps against %.1f ps)" $wns $limit]
} else {
  puts [format "timing at placement: missed (%.1f ps against %.1f ps)" $wns $limit]
}

# CHECKS
set failed [catch {
  check_legal_placement
  check_macros
  check_supply_pins
  check_top_constraints
} message]
if {$failed} {
  write_db $::env(OUTPUT_FAILED)
  puts "placement failed: $message"
  exit 1
}
write_db $::env(OUTPUT)
