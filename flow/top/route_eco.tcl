source flow/top/views.tcl

# ECO ON THE ROUTED TOP
# The routed top is timed on its extracted parasitics. Hold misses get delay buffers, and slew or capacitance
# misses a larger driver or a buffer. Only the new and resized cells move, the global route is redone only for
# the nets they touch, and the detailed route is redone in full.
open_top_stage
check_unique_names
foreach corner {ss tt ff} {
  read_spef -corner $corner $::env(INPUT_SPEF)
}
set block [ord::get_db_block]
set reports $::env(REPORTS)

# EXTRACTED TIMING
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach scene {ss ff} {
  report_checks -path_delay min_max -scenes $scene -format end -group_path_count 1 -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_eco_electrical_before.rpt

# REPAIR
# The nets that the ECO routes again come out up to 9% slower in slew and a few ps different in hold than their
# estimate, so the margins cover that. With 5% and 4 ps, two slews and one hold path still failed after routing.
set before [instance_masters]
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 2 -repair_tns 100
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
eco_legalize_and_unroute $before
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt

connect_supplies
check_supply_pins

# DETAILED ROUTE
# Every signal and clock wire is removed, and detailed routing starts again from the guides, which the incremental
# global route updated for the nets that the ECO touched. Routing only those nets on top of the old wires stopped
# twice with DRT-1231 at pin u_tile3/swap, whose net the ECO had not touched; with that net's wire removed as well,
# it stalled at 87 markers for 57 iterations, most of them the clock trunk's double spacing measured at vias onto
# cell pins that the first route had left clean.
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "wires removed for a full detailed route: $removed"
set drc_report $reports/6_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

check_routed $drc_report $::env(OUTPUT_FAILED)
check_antennas
report_design_area
write_db $::env(OUTPUT)
