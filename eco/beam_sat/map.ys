# The new logic on the spare cells' masters. The flops store their register's value and drive only QN.
read_liberty -lib build/eco/beam_sat/spare.lib
read_verilog eco/beam_sat/logic.v
delete beam_sat_status_reference
hierarchy -check
synth
dfflibmap -liberty build/eco/beam_sat/spare.lib
abc -liberty build/eco/beam_sat/spare.lib
opt_clean
stat -liberty build/eco/beam_sat/spare.lib
check -assert
write_verilog -noattr -noexpr build/eco/beam_sat/logic_mapped.v
