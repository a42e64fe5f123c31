include = ["signoff/bf_top.limits.toml", "signoff/bf_top.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/bf_top/1_synth.v"
odb = "build/bf_top/final.odb"
gds = "build/bf_top/final.gds"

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
from = ["u_control.u_valid_mismatch_sync.event_toggle", "u_control.u_swap_during_load_sync.event_toggle", "u_control.u_load_abandoned_sync.event_toggle", "u_control.u_valid_mismatch_sync.event_seen", "u_control.u_swap_during_load_sync.event_seen", "u_control.u_load_abandoned_sync.event_seen"]
reason = "event toggles to the ring and their echoes back to the core; a toggle moves again only after its echo has returned"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.swap_in_flight_core"]
reason = "slow status level, registered on core_clk so that the synchronizer has a single source"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ring_regs.command_op", "u_control.u_ring_regs.command_set", "u_control.u_ring_regs.win_addr", "u_control.u_ring_regs.u_win_data_lo.q", "u_control.u_ring_regs.u_win_data_hi.q"]
reason = "command fields and window registers are held while busy, and the loader reads them only when the synchronized request toggle differs from the taken one"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_loader.u_read_data.q"]
reason = "read result has no reset and is held until the next read; the window registers load it on the synchronized acknowledge"

[[fault]]
name = "slvt_overuse"
build = '''
openroad -no_init -no_splash -exit /dev/stdin <<'SWAP'
read_db build/bf_tile/4_place.odb
set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || ![regsub {_L$} [$master getName] _SL fast]} continue
  if {[incr count] % 2} {
    $inst swapMaster [$db findMaster $fast]
  }
}
write_db build/bf_tile/4_place.odb
SWAP
'''
command = "make check-vt"
says = "FAIL  SLVT share"
needs = ["build/bf_tile/4_place.odb", "build/bf_top/4_place.odb"]

[[fault]]
patch = "tests/faults/gate_closed_in_reset.patch"
command = "make check-xprop"
says = "FAIL  control outputs unknown after reset"

[[fault]]
name = "clock_gate_closed_in_shift"
build = '''
openroad -no_init -no_splash -exit /dev/stdin <<'GATE'
read_db build/bf_tile/4_place.odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set test_enable [$inst findITerm SE]
    $test_enable disconnect
    $test_enable connect [[$inst findITerm ENA] getNet]
    break
  }
}
write_db build/bf_tile/4_place.odb
GATE
'''
command = "make check-scan-shift"
says = "FAIL  scan shift: chain "
needs = ["build/bf_tile/4_place.odb", "build/bf_top/4_place.odb"]

# The tile's input wire from run gets 10000 times its resistance, which puts several hundred ps on the path
# from the top's run flop to the tiles' clock gates. Setup is judged at SS only.
[[fault]]
name = "flat_run_wire_stretched"
build = '''
python3 - build/bf_tile/final.spef run 10000 <<'STRETCH'
import re, sys
path, pin, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(path).read()
names = dict(re.findall(r"^(\*\d+) (\S+)$", text.split("\n*D_NET", 1)[0], re.M))
lines = text.split("\n")
def resolve(token):
    head, colon, tail = token.partition(":")
    return names.get(head, head) + colon + tail
net = None
for number, line in enumerate(lines):
    fields = line.split()
    if line.startswith("*D_NET"):
        start = number
    elif fields[:1] in (["*P"], ["*I"]) and resolve(fields[1]) == pin:
        net = start
        break
changed = 0
section = None
for number in range(net + 1 if net is not None else len(lines), len(lines)):
    fields = lines[number].split()
    if fields and fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
        section = fields[0]
        if section == "*END":
            break
    elif section == "*RES" and len(fields) == 4:
        fields[3] = f"{float(fields[3]) * factor:g}"
        lines[number] = " ".join(fields)
        changed += 1
if not changed:
    sys.exit(f"no resistor on the net at {pin} in {path}")
open(path, "w").write("\n".join(lines))
print(f"{changed} resistors on the net at {pin} scaled by {factor:g}")
STRETCH
'''
command = "make check-flat-timing FLAT_CORNERS=SS"
says = "FAIL  setup through run at SS"
needs = ["build/bf_tile/final.v", "build/bf_tile/final.spef", "build/bf_top/final.v", "build/bf_top/final.spef"]

# The top's clock wire into u_tile3 gets 1000 times its resistance, so that tile's registers fall a few
# hundred ps behind the rest.
[[fault]]
name = "flat_tile_clock_stretched"
build = '''
python3 - build/bf_top/final.spef u_tile3:core_clk 1000 <<'STRETCH'
import re, sys
path, pin, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(path).read()
names = dict(re.findall(r"^(\*\d+) (\S+)$", text.split("\n*D_NET", 1)[0], re.M))
lines = text.split("\n")
def resolve(token):
    head, colon, tail = token.partition(":")
    return names.get(head, head) + colon + tail
net = None
for number, line in enumerate(lines):
    fields = line.split()
    if line.startswith("*D_NET"):
        start = number
    elif fields[:1] in (["*P"], ["*I"]) and resolve(fields[1]) == pin:
        net = start
        break
changed = 0
section = None
for number in range(net + 1 if net is not None else len(lines), len(lines)):
    fields = lines[number].split()
    if fields and fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
        section = fields[0]
        if section == "*END":
            break
    elif section == "*RES" and len(fields) == 4:
        fields[3] = f"{float(fields[3]) * factor:g}"
        lines[number] = " ".join(fields)
        changed += 1
if not changed:
    sys.exit(f"no resistor on the net at {pin} in {path}")
open(path, "w").write("\n".join(lines))
print(f"{changed} resistors on the net at {pin} scaled by {factor:g}")
STRETCH
'''
command = "make check-flat-skew"
says = "FAIL  core_clk skew"
needs = ["build/bf_tile/final.v", "build/bf_tile/final.spef", "build/bf_top/final.v", "build/bf_top/final.spef"]
