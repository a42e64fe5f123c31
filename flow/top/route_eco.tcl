source flow/top/views.tcl

# ECO ON THE ROUTED TOP
# The routed top is timed on its extracted parasitics. Hold misses get delay buffers, and slew or capacitance
# misses a larger driver or a buffer; only the new and resized cells move, and only the nets they touch are
# routed again.
open_top_stage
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
# The router can stop with DRT-1231 on a tile pin whose net the ECO did not touch: the pin's old wire then no
# longer meets the pin access that the router computed afresh. The net's wire is destroyed and the route run
# again, four runs at most; any other error, or a fourth stop, ends the stage.
proc route_eco_nets {drc_report tries} {
  set block [ord::get_db_block]
  for {set try 1} {$try <= $tries} {incr try} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} err]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$err ne "DRT-1231" || ![regexp {Pin (\S+) does not have access point} $output -> pin]} {
      error "detailed route stopped: $err"
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "detailed route stopped on pin $pin, which has no net"
    }
    set net [$iterm getNet]
    if {[$net getWire] eq "NULL"} {
      error "detailed route stopped on pin $pin, whose net [$net getName] has no wire left to remove"
    }
    odb::dbWire_destroy [$net getWire]
    puts "route try $try stopped at pin $pin: wire of net [$net getName] removed, routing again"
  }
  error "detailed route still stopped after $tries tries"
}
set drc_report $reports/6_eco_drc.rpt
route_eco_nets $drc_report 4

check_routed $drc_report $::env(OUTPUT_FAILED)
check_antennas
report_design_area
write_db $::env(OUTPUT)
