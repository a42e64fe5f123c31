source flow/common/asap7.tcl
source flow/common/checks.tcl
source flow/common/stages.tcl

set build $::env(TILE_BUILD)
set reports $build/reports

read_kit_lefs
read_kit_libs SS TT FF
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_constraints $::env(TILE_SDC)
set_kit_rc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}

# LAYERS

# M1 carries only the cells' own pins. The top owns M7 and up, and the M6 blockage over the south
# third is already in the database.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# GLOBAL ROUTE

pin_access
global_route -congestion_report_file $reports/6_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON GLOBAL ROUTE PARASITICS

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_route_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 6
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_route_congestion_timing.rpt
check_legal_placement

connect_supplies
check_supply_pins
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# DETAILED ROUTE

set drc_report $reports/6_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# ANTENNAS

# The kit has no diode cell, so a net that breaks an antenna rule gets a jumper to a higher layer.
# The ASAP7 technology LEF gives no antenna rules, so this normally finds nothing.
for {set round 0} {$round < 3 && [check_antennas -report_file $reports/6_route_antennas.rpt]} {incr round} {
  repair_antennas -jumper_only
  detailed_route -output_drc $drc_report -verbose 1
}

# CHECKS

check_routed $drc_report $build/6_1_route.failed.odb
check_antennas
report_design_area

# NET NAMES
# insert_buffer can give a net the name of another buffer (scan_input1172 in run rel-5). Its parasitics would then
# not read back in the hold repair, which timed it as a bare pin, so names are made unique before anything is written.
rename_clashing_nets
write_db $build/6_1_route.odb

# EXTRACTION

# The hold repair after routing reads these parasitics from a session of its own, because extraction
# drops the router's patches from the database in memory.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
write_spef $build/6_1_route.spef
