source flow/top/views.tcl

# ECO ON THE ROUTED TOP
# The routed top is timed on its extracted parasitics. Hold misses get delay buffers, and slew or capacitance
# misses a larger driver or a buffer. Only the new and resized cells move, and the global and detailed routes are
# redone only for the nets they touch.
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
# The route is incremental: the wires of the nets that the ECO touched are gone, every other wire stays, and the
# router's first pass routes only nets without a wire; its repair passes then move what they must around their
# markers. The stage reports how many other nets the router changed.
#
# The clock trunk's rule (double spacing) is lifted from its nets for the route and put back after it. Read back
# from the database, the trunk's own vias onto buffer pins show spacing markers against the supply rails that the
# first route had left clean. On run top-r2's database they stalled the incremental route at 87 markers, 69 of
# them on clock nets, and the repair passes around them reached a tile pin whose net the ECO had not touched
# (DRT-1231 at u_tile3/swap, below). With the rule lifted, the same database routed to no marker in 21 minutes,
# changing 10 kept wires. The trunk's wires are not routed again, but the ECO's new wires beside them are held
# only to the layer's own spacing, not the trunk's double spacing.
#
# DRT-1231: the horizontal gcell line at y = 120.84 um runs 40 nm above the upper tiles' bottom edge, through all
# their pins and 48 nm short of the pins' access points, so the first route stored a wire into such a pin as two
# pieces joined on that line inside the pin; a repair pass that rips up such a net can find the pin without an
# access point. Should it stop so, the net's wire is removed and the route run again, four runs at most; any other
# error, or a fourth stop, ends the stage.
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

set kept [wire_signatures]
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend rules $net $rule
    $net setNonDefaultRule NULL
  }
}
puts "clock nets whose rule is lifted for the route: [expr {[llength $rules] / 2}]"
set drc_report $reports/6_eco_drc.rpt
set start [clock seconds]
route_eco_nets $drc_report 4
puts [format "incremental detailed route: %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}
report_rerouted_nets $kept

check_routed $drc_report $::env(OUTPUT_FAILED)
check_antennas
report_design_area
write_db $::env(OUTPUT)
