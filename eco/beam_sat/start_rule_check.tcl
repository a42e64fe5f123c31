source flow/top/views.tcl

# CLOCK RULE AT THE START
# Release 1.2's check of the clock nets' double spacing, on its final database. It stops on the shapes that the
# release's own ECO left below the rule, beside wires that this session did not route, so its verdict is not
# kept: its spacing report is the list that the ECO must not add to.
source eco/beam_sat/release_checks.tcl

read_top_lefs
read_db $::env(INPUT)
source $::env(RULE_TAPERS)
set reports $::env(REPORTS)
file mkdir $reports
if {[catch {check_rule_nets [wire_signatures] $tapers $reports/start_rule_nets_drc.rpt \
    $reports/start_rule_nets.failed.odb} err]} {
  puts "release check: $err"
}
file copy -force $reports/start_rule_nets_drc_spacing.rpt $::env(OUTPUT)
