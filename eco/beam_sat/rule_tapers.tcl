source flow/top/views.tcl

# TAPERED SHAPES OF THE CLOCK TRUNK
# The first route of release 1.2 marks the trunk's wires that carry its rule, and the ECO route after it writes
# them back unmarked, so the tapered pieces are read from the first route's database. The trunk keeps the same
# wires to the end of release 1.2 (its ECO stage stops on a changed one).
source eco/beam_sat/release_checks.tcl

read_top_lefs
read_db $::env(INPUT)
set tapers [rule_net_tapers [ord::get_db_block]]
set channel [open $::env(OUTPUT) w]
puts $channel "# Written by eco/beam_sat/rule_tapers.tcl from $::env(INPUT)"
puts $channel [list set tapers $tapers]
close $channel
puts "rule nets: [dict size $tapers], tapered shapes: [tcl::mathop::+ {*}[lmap {net keys} $tapers {dict size $keys}]]"
