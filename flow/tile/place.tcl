source flow/common/asap7.tcl
source flow/common/checks.tcl
source flow/common/scan_swap.tcl
source flow/common/clock_gates.tcl
source flow/common/spares.tcl

set build $::env(TILE_BUILD)
set reports $build/reports

read_kit_lefs
read_kit_libs SS
read_db $build/3_pdn.odb
read_constraints $::env(TILE_SDC)
set_kit_rc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}

# TIES AND PORT BUFFERS

foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}
buffer_ports -inputs -outputs

# SPARE CELLS
# Fifteen groups on a 5 x 3 grid over the core put every point of it within 15 um of a group.
set block [ord::get_db_block]
set core [$block getCoreArea]
set points {}
for {set column 0} {$column < 5} {incr column} {
  for {set row 0} {$row < 3} {incr row} {
    lappend points [list [expr {[$core xMin] + (2 * $column + 1) * [$core dx] / 10}] \
      [expr {[$core yMin] + (2 * $row + 1) * [$core dy] / 6}]]
  }
}
place_spare_groups $points

# GLOBAL PLACEMENT

global_placement -timing_driven -routability_driven -density 0.70

# SCAN FLOPS

swap_scan_flops [[$block findBTerm scan_en] getNet]

# CLOCK GATES
# Each gate is cloned per cluster of its flops and placed on them, before the chains are stitched by location.

clone_clock_gates

# SCAN CHAINS

# The tile has no synchronizers, so no flop is kept from the end of a chain.
set chains {
  {core_clk scan_in[0] scan_out[0]}
  {core_clk scan_in[1] scan_out[1]}
}
stitch_scan_chains $chains {} $reports/4_place_scan_chains.txt

# The scan inputs had no load when the ports were buffered, so their buffers are added here, at the pins.
# insert_buffer crashes in this build (SIGSEGV naming the cell) unless the buffer and net names are given.
set micron [$block getDbUnitsPerMicron]
foreach port {scan_in[0] scan_in[1]} {
  lassign [pin_centre [$block findBTerm $port]] x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $port -location [list [expr {$x / $micron}] [expr {$y / $micron}]] \
    -buffer_name scan_input -net_name scan_input
}

# REPAIR AND LEGALIZATION

# scan_en is held at 0 in functional mode, which hides its fanout from repair_design. It is freed
# for this step so that the scan enable gets its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_legal_placement

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_legal_placement

# CHECKS

connect_supplies
estimate_parasitics -placement
check_supply_pins
check_constraints

# REPORTS

report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 1 > $reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $reports/4_place_hold.rpt
report_checks -path_delay max -from [get_ports {run swap}] -group_path_count 4 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/4_place_enable.rpt
report_design_area

# CELLS BY FLAVOUR

set flavours [dict create]
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    incr physical
    continue
  }
  regexp {_([A-Z]+)$} [$master getName] -> flavour
  dict incr flavours $flavour
}
set logic [tcl::mathop::+ {*}[dict values $flavours]]
dict for {flavour count} $flavours {
  puts [format "cells in %sVT: %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $logic}]]
}
puts "cells: $logic, with $physical taps"

# CLOCK GATES

report_clock_gates

write_db $build/4_place.odb
