include = ["signoff/bf_top.limits.toml", "signoff/bf_top.power.toml", "signoff/bf_top.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/bf_top/1_synth.v"
odb = "build/bf_top/final.odb"
gds = "build/bf_top/final.gds"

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
python3 tests/faults/scale_net_resistance.py build/bf_tile/final.spef run 10000
'''
command = "make check-flat-timing FLAT_CORNERS=SS"
says = "FAIL  setup through run at SS"
needs = ["build/bf_tile/final.v", "build/bf_tile/final.spef", "build/bf_top/final.v", "build/bf_top/final.spef"]

# The top's clock wire into u_tile3 gets 1000 times its resistance, so that tile's registers fall a few
# hundred ps behind the rest.
[[fault]]
name = "flat_tile_clock_stretched"
build = '''
python3 tests/faults/scale_net_resistance.py build/bf_top/final.spef u_tile3:core_clk 1000
'''
command = "make check-flat-skew"
says = "FAIL  core_clk skew"
needs = ["build/bf_tile/final.v", "build/bf_tile/final.spef", "build/bf_top/final.v", "build/bf_top/final.spef"]
