source flow/common/asap7.tcl
source flow/common/checks.tcl
source flow/common/stages.tcl

set build $::env(TILE_BUILD)
set reports $build/reports

read_kit_lefs
read_kit_libs SS TT FF
read_db $build/6_1_route.odb
check_unique_names
set ::clock_tree_built 1
read_constraints $::env(TILE_SDC)
set_kit_rc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}

# The extracted hold at FF came out up to 9 ps below the global route estimate, on short paths whose
# capture clock is late. Those endpoints get their buffers here, on the extracted parasitics.
foreach corner {ss tt ff} {
  read_spef -corner $corner $build/6_1_route.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# HOLD BUFFERS

set before [instance_masters]
global_route -start_incremental
repair_timing -hold -hold_margin 6
eco_legalize_and_unroute $before
global_route -end_incremental -congestion_report_file $reports/6_route_congestion_hold.rpt

connect_supplies
check_supply_pins

# DETAILED ROUTE

set drc_report $reports/6_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

check_routed $drc_report $build/6_route.failed.odb
check_antennas
report_design_area

rename_clashing_nets
write_db $build/6_route.odb
