[[mode]]
name = "func"
sdc = ["constraints/bf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bf_top.shift.sdc"]

# The RAMs are the kit's, with its views as installed: timing from the typical view only, and power from the
# views' own tables, to which sign-off adds the specification's 1.5 mW for each delay RAM and 1.0 mW for each
# tap RAM below.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "bf_tile"
lef = "build/bf_tile/bf_tile.lef"
gds = "build/bf_tile/final.gds"
lib = { slow = "build/bf_tile/bf_tile_ss.lib", typical = "build/bf_tile/bf_tile_tt.lib", fast = "build/bf_tile/bf_tile_ff.lib" }

# The specification's RAM power (section Power grid and IR drop), which sign-off adds to the kit views' own.
[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram_256x64 = 1.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Scan ports carry no data in func, where scan_en is 0, so they get the tile
# boundary's 40% of the core_clk period (40% of ring_clk for the ring chain);
# in shift every scan port gets 40% of the 10 ns period. The ADC and beam
# ports keep their functional budgets in shift.
[[timing.port]]
name = ["scan_in[18]", "scan_out[18]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["adc_*"]
modes = ["shift"]
input_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["beam_*"]
modes = ["shift"]
output_ns = [0.0, 0.375]
load_ff = 10.0

[[timing.port]]
name = ["core_clk", "ring_clk", "core_rst_n", "ring_rst_n"]
driver = "BUFx4_ASAP7_75t_L"

# RESET PINS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_control.u_core_reset_sync.stage1", "u_control.u_core_reset_sync.rst", "u_control.u_core_reset_ring_sync.stage1", "u_control.u_core_reset_ring_sync.rst"]
modes = ["func"]
reason = "asynchronous pin, asserted at once and released through a two-flop synchronizer on core_clk and another on ring_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_control.u_ring_reset_sync.stage1", "u_control.u_ring_reset_sync.rst", "u_control.u_ring_reset_core_sync.stage1", "u_control.u_ring_reset_core_sync.rst"]
modes = ["func"]
reason = "asynchronous pin, asserted at once and released through a two-flop synchronizer on ring_clk and another on core_clk"

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_command_sync.request_toggle", "u_control.u_command_sync.acknowledge_toggle"]
reason = "request and acknowledge toggles of the command handshake, each moved once per command and held until answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_valid_mismatch_sync.event_toggle", "u_control.u_swap_during_load_sync.event_toggle", "u_control.u_valid_mismatch_sync.event_seen", "u_control.u_swap_during_load_sync.event_seen"]
reason = "event toggles to the ring and their echoes back to the core; a toggle moves again only after its echo has returned"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.swap_in_flight_core"]
reason = "slow status level, registered on core_clk so that the synchronizer has a single source"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ring_regs.command_op", "u_control.u_ring_regs.command_set", "u_control.u_ring_regs.win_addr", "u_control.u_ring_regs.u_win_data_lo.q", "u_control.u_ring_regs.u_win_data_hi.q"]
reason = "command fields and window registers are held while busy, and the loader reads them only when the synchronized request toggle differs from the taken one; a ring reset clears them on the edge that clears the toggle, and they are timed within one core_clk period, so a request that the reset starts reads them cleared"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_loader.u_read_data.q", "u_control.u_loader.load_abandoned"]
reason = "read result and abandon flag move with the acknowledge and are held until the next command; the window registers and the load_abandoned bit take them on the synchronized acknowledge"
