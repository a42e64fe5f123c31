source flow/top/views.tcl

open_top_stage
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

# Worst slack and total negative slack of setup and hold at SS and FF, in ps.
proc slack_table {label} {
  set rows {}
  foreach scene {ss ff} {
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0]
      set tns 0.0
      foreach end $ends {
        set tns [expr {$tns + [sta::time_sta_ui [$end slack]]}]
      }
      set worst [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0]
      set line [format "%-14s %-2s %-5s WNS %8.1f ps  TNS %10.1f ps  (%d endpoints)" $label $scene $check \
        [sta::time_sta_ui [$worst slack]] $tns [llength $ends]]
      puts $line
      lappend rows $line
    }
  }
  return $rows
}

# Clock arrival at the tile clock pins and at the top's own core_clk registers, in ps. The tile's registers
# follow their pin by the latency that the tile's views give.
proc clock_latency_summary {} {
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  foreach scene {ss ff} {
    lassign [tile_latency $scene] tile_low tile_high
    set pins {}
    for {set tile 0} {$tile < 8} {incr tile} {
      set arrivals [::clock_arrival::at_vertex [lindex [[get_pins u_tile$tile/core_clk] vertices] 0] rise]
      lappend pins [expr {[dict get $arrivals core_clk $scene] * 1e12}]
    }
    set top [lmap {pin by_corner} $registers {expr {[dict get $by_corner $scene] * 1e12}}]
    set low [tcl::mathfunc::min {*}$top [expr {[tcl::mathfunc::min {*}$pins] + $tile_low}]]
    set high [tcl::mathfunc::max {*}$top [expr {[tcl::mathfunc::max {*}$pins] + $tile_high}]]
    puts [format "clock %s: tile pins %.1f to %.1f ps, top registers %.1f to %.1f ps, flat skew %.1f ps" $scene \
      [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] [tcl::mathfunc::min {*}$top] \
      [tcl::mathfunc::max {*}$top] [expr {$high - $low}]]
  }
}

# AFTER THE CLOCK TREE
estimate_parasitics -placement
set summary [slack_table "clock tree"]
clock_latency_summary

# LAYERS
# Signals route up to M7, and M8 and M9 carry only the supply mesh. The tiles' abstracts keep the band of M6
# next to the spine open, so the top's buses may cross it. The trunk and local trees use M4 to M7.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
set congestion $reports/6_route_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose

# GCELL LINES AT THE TILE PINS
# A gcell line inside a tile pin split the first route's wire into that pin, and a later repair pass could then find
# the pin without an access point (DRT-1231). The floorplan keeps the lines clear of the pins, and this holds it.
set gcell_lines [[$block getGCellGrid] getGridY]
set crossed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bf_tile"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    foreach line $gcell_lines {
      if {$line > [$box yMin] && $line < [$box yMax]} {
        lappend crossed [$iterm getName]
        break
      }
    }
  }
}
if {[llength $crossed]} {
  error "[llength $crossed] tile pins have a gcell line through them: [lrange $crossed 0 4]"
}
puts "gcell lines: none through a tile pin"
estimate_parasitics -global_routing
lappend summary {*}[slack_table "global route"]

# REPAIR ON GLOBAL ROUTE PARASITICS
# Setup is repaired at SS and hold at SS and FF. The hold margin covers the step to extracted parasitics.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_route_congestion_repair.rpt -allow_congestion
check_legal_placement
connect_supplies
check_supply_pins

estimate_parasitics -global_routing
lappend summary {*}[slack_table "repaired"]
clock_latency_summary
report_clock_skew -setup -scenes ss -digits 1
report_clock_skew -hold -scenes ff -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 1 > $reports/6_global_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/6_global_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_global_electrical.rpt
report_design_area
set channel [open $reports/6_global_summary.rpt w]
puts $channel [join $summary \n]
close $channel
write_db $::env(OUTPUT_GLOBAL)

# ROUTING VERDICT
# Detailed routing starts only from a global route without overflow and with setup within 5% of the period.
set overflow [expr {[file exists $reports/6_route_congestion_repair.rpt]
  && [file size $reports/6_route_congestion_repair.rpt] > 0}]
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set limit [expr {-0.05 * [get_property [get_clocks core_clk] period]}]
if {$overflow || $wns < $limit} {
  error [format "no detailed route: overflow %d, setup WNS %.1f ps against %.1f ps" $overflow $wns $limit]
}

# DETAILED ROUTE
set drc_report $reports/6_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

check_routed $drc_report $::env(OUTPUT_FAILED)
check_antennas
report_design_area

# NET NAMES
# The tree's buffers and their nets share names (clk_trunk_entry and 68 more in run top-r4). Their parasitics
# would not read back in the ECO, which then timed those clock nets as bare pins: the RAMs' clocks came 70 ps
# early there, and hold repair worked on the wrong paths. The names are made unique before anything is written.
rename_clashing_nets
write_db $::env(OUTPUT)

# EXTRACTION
# The ECO stage reads these parasitics in a session of its own, because extraction drops the router's patches
# from the database in memory.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
