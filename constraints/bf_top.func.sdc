# CORE CLOCK
create_clock -name core_clk -period 941.2 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# RING CLOCK
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The RAM macros have a typical view only, so their delays carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# MODE
# Functional mode holds the scan multiplexers and the test inputs of the clock gates on their functional side.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# write_timing_model counts a clock port's driver into every arc, so the session that writes the hand-off
# Liberty views sets top_views and leaves the clock ports undriven.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
if {![info exists ::top_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk ring_clk}]
}
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built. The Liberty views
# measure their arcs from the clock ports themselves.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]
if {[info exists ::top_views]} {
  set core_outside [list -clock core_clk]
  set ring_outside [list -clock ring_clk]
}

# ADC INTERFACE
set adc_ports [get_ports {adc_data[*] adc_valid[*] adc_phase adc_swap}]
set_input_delay {*}$core_outside -max 425 $adc_ports
set_input_delay {*}$core_outside -min 0 $adc_ports

# BEAM INTERFACE
set beam_ports [get_ports {beam_data[*] beam_valid}]
set_output_delay {*}$core_outside -max 375 $beam_ports
set_output_delay {*}$core_outside -min 0 $beam_ports

# RING INTERFACE
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid ring_in_sof}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid ring_out_sof}]
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# SCAN PORTS
# Scan data has no function in this mode. The ports keep the tile boundary's share of their clock's period
# (40%) each way, so that every scan path stays timed.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 376 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 376 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[18]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[18]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[18]}]

# RESETS
# Both reset pins assert asynchronously and are released through a synchronizer in each domain.
# Their paths are bounded by one ring_clk period less its setup uncertainty.
set_max_delay 9700 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# The reset pins have no clock, so their hold check is removed with the bound above in place.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# CLOCK CROSSINGS
# Status and handshake bits from core_clk reach ring_clk through synchronizers, and the data that a
# handshake carries is held stable. The bound is one ring_clk period less its setup uncertainty.
set_max_delay 9700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Commands and event echoes from ring_clk reach core_clk the same way, but within one core_clk period. A ring reset clears the
# request toggle and the command and window registers on one ring_clk edge, and the cleared toggle can start a
# request that the loader takes at the second core_clk edge after its first synchronizer stage. Held to one period,
# the cleared fields are at the loader a period before that edge, so the request is a read of SRAM 0, word 0.
# A command posted on the last ring_clk edge before the reset pin falls is taken by the sixth core_clk edge after the
# pin, which this bound and a ring clock insertion delay below one period ensure; the reset's clear acts first there.
set_max_delay 941.2 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
