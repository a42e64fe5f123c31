# Saury-BF

Saury-BF is an eight-input true-time-delay beamformer for a mid-frequency
aperture-array receiver tile, on ASAP7 at 1.0625 GHz. Each input takes two
real 8-bit samples per cycle from a 2.125 GS/s converter, delays them by 0 to
511 cycles in an SRAM ring buffer, mixes them to baseband at fs/4 and
decimates them with a halfband filter. Two 5-tap complex fractional-delay FIR
beams per input are summed into two complex 16-bit beams per cycle. The top
level, `bf_top`, holds ten SRAMs and eight instances of one hardened tile,
`bf_tile`.

![bf_top of release 1.2.2 (run rel-11, rendered from its GDS by `make pictures`): eight tiles (blue outlines, their cells light blue), delay RAMs fakeregfile_128x64 (orange) and tap SRAMs fakeram_256x64 (red) as LEF outlines, the spine's cells (grey), the clock trunk on its rule (dark green) and its drivers (green squares, enlarged), spare cell groups of both levels (magenta marks); supply mesh, fill and taps not drawn](runs/bf_top_routed.png)

The design is described in `doc/`: the specification, the interface (ports,
ring frames and registers), the design review table and integration notes.
`runs/` holds the table of runs and their records.

## RTL freeze

The RTL is frozen at commit 41da96f, whose last change gave each column of
tiles its own copy of the core reset register (the top's worst path after the
clock tree, see the record Top clock tree and global route). The tile outline
was set on that RTL: 99.792 x 64.8 um, 58.0% placed utilization, which gives
a die of 431.2 x 189.6 um (2.27:1, 0.0817 mm2). From here on an RTL change
needs a reason from a report, a review or a failing test. The spare cells
of release 1.2 are a layout addition, and the RTL did not change for them.
Release 1.2.1 changes the loader and the ring registers for two faults that
the command crossing bench shows (record Release 1.2.1: command crossing).
Release 1.2.2 adds three flops that hold the ring reset's clear of the core
domain back, so that a command posted just before the reset is carried out
(record Release 1.2.2: ring reset after a posted command).

## Targets and results

Release 1.2.2 is run rel-11, `make signoff THREADS=8` on a clean checkout
of commit 3b97fd3 (record Release runs, section Run rel-11). Beside it
stand the figures of release 1.2.1, run rel-9 of commit a3e6840. The tile
of both releases is release 1.2's, byte for byte. runs/signoff.csv holds
release 1.2.1's rows, against which release 1.2.2 passed `record`. SS is
0.63 V and 100 C, with 5% derates and the specified uncertainties. The RAMs
have a typical timing view only, so every figure on a RAM path at SS and FF
is an estimate. The top's IR drop and power include the placeholder power of
the kit's RAM views (5.85 mW a delay RAM and 2.98 mW a tap RAM) on top of
the specification's 1.5 mW and 1.0 mW.

| target | required | release 1.2.2 (rel-11) | release 1.2.1 (rel-9) | source |
|---|---|---|---|---|
| tile setup | 941.2 ps period | +61.3 ps at SS, TNS 0; +244.8 at TT, +311.6 at FF | +61.3 ps at SS, TNS 0; +244.8 at TT, +311.6 at FF | sign-off |
| tile hold | SS and FF | +16.7 ps at SS, +11.6 at TT, +6.2 at FF | +16.7 ps at SS, +11.6 at TT, +6.2 at FF | sign-off |
| top setup | 941.2 ps period | +60.9 ps at SS, TNS 0; +187.8 at TT, +254.4 at FF | +61.0 ps at SS, TNS 0; +190.0 at TT, +254.3 at FF | sign-off |
| top hold | SS and FF | +19.7 ps at SS, +13.3 at TT, +7.8 at FF | +24.0 ps at SS, +14.8 at TT, +6.4 at FF | sign-off |
| shift mode setup, tile and top | 10 ns | +5,642.6 and +485.2 ps at SS (the top's from `command_op` to the loader under the 941.2 ps bound) | +5,642.6 and +413.1 ps at SS (the top's on a command path under its new 941.2 ps bound) | sign-off |
| flat timing, SS | tiles and top together | setup +60.9 ps, hold +16.8 ps | setup +61.0 ps, hold +16.8 ps | `make check-flat-timing` |
| flat timing, FF | tiles and top together | setup +247.8 ps, hold +6.2 ps | setup +254.3 ps, hold +6.2 ps | `make check-flat-timing` |
| stall enables, flat | slack through `run` and `swap` | `run` +132.8 ps setup at SS, +147.5 ps hold at FF; `swap` +461.8 ps and +70.0 ps | `run` +123.4 ps setup at SS, +130.4 ps hold at FF; `swap` +459.9 ps and +69.4 ps | `make check-flat-timing` |
| core_clk skew, tiles and top | at most 100 ps | 48.3 ps at SS, 36.2 ps at FF | 56.7 ps at SS, 39.6 ps at FF | `make check-flat-skew` |
| clock pin slew at TT | at most 60 ps, 54 ps held | tile 46.4 ps, as in release 1.2; top 42.3 ps at `u_control.u_ring_regs.u_win_data_hi.q[19]` behind its clock gate (ICGx1, 6 flops) | tile 46.4 ps behind the clone `u_window.shift[1].u_sample.group[0].u_gate.u_icg_clone2` (ICGx1, 5 flops); top 41.4 ps | sign-off |
| static IR drop | tile 1.0%, top 2.0% | tile 0.25% (VDD), 0.27% (VSS); top 1.89% and 1.76% | tile 0.25% (VDD), 0.27% (VSS); top 1.92% and 1.74% | sign-off |
| power on the workload run, TT | | tile 10.43 mW; top 161.5 mW with the tiles and the kit's RAM views | tile 10.43 mW; top 161.6 mW with the tiles and the kit's RAM views | sign-off |
| throughput | 2 beam samples a cycle | 2000 per 1000 cycles | 2000 per 1000 cycles | bench run workload |
| latency at zero delay | at most 22 cycles | 21 | 21 | bench run latency |
| tile cells | 26,000 planned | 27,496 synthesized; 27,031 placed with 255 spares and 54 clock gate clones | 27,496 synthesized; 27,031 placed with 255 spares and 54 clock gate clones | sign-off |
| top cells of its own | 17,000 planned | 12,116 synthesized; 17,495 placed | 12,236 synthesized; 18,091 placed | sign-off |
| all cells | about 225,000 | 217,144 in all levels (sign-off's count of the synthesized cells), 233,743 placed with taps | 217,243 in all levels (sign-off's count of the synthesized cells), 234,339 placed with taps | sign-off, `make check-vt` |
| spare cells | about 1% of each level | 15 groups of 16 and a tie cell a level (255 cells); farthest free row site from a group 14.7 um in the tile, 29.8 um in the spine | as in release 1.2.2 (the floorplan is the same) | `make floorplan-tile`, `floorplan-top` |
| tile utilization | 58% | placed 58.8% with the spares, 58.3% without; routed 59.2% and 58.7% | placed 58.8% with the spares, 58.3% without; routed 59.2% and 58.7% | `make floorplan-tile` |
| channels between tiles | at most 10 um | 7.968 to 8.016 um, tiles snapped to the M5 tracks; upper row lifted 0.181 um off the gcell lines | 7.968 to 8.016 um, tiles snapped to the M5 tracks; upper row lifted 0.181 um off the gcell lines | `make floorplan-top` |
| SLVT share | at most 32% | 14.5% of 233,743 cells (tile 15.3%, top 4.4%) | 14.4% of 234,339 cells (tile 15.3%, top 4.1%) | `make check-vt` |
| DRC and LVS | no error beyond a stock block's | both levels pass | both levels pass | sign-off |
| mutants caught | 85% and 70% | top 93.3% (28 of 30) and 95%; tile 96.7% and 100% | top 93.3% and 95%; tile 96.7% and 100% | sign-off |
| coverage | 90% of lines and branches | 100% and 100% on both levels | 100% and 100% on both levels | sign-off |
| scan chains | 19 at the top ports | 19, all flushed (17,492 flops) | 19, all flushed (17,489 flops) | `make check-scan-shift` |

## Releases

Release 1.2.2 is the latest release: commit 3b97fd3, built by run rel-11,
`make signoff THREADS=8` on a clean checkout with an empty build folder,
267.4 minutes for both levels with their sign-off and `make checks`
(record Release runs, section Run rel-11). Its tile and top both gave
SIGNOFF PASS, `make views` and `make check-handoff` passed on its build, and
`signoff run --release` gave SIGNOFF PASS on both levels. It mends one
fault, and nothing else changes (record Release 1.2.2: ring reset after a
posted command):
- A word access or a load posted on the last `ring_clk` edge before
  `ring_rst_n` falls is carried out, as the interface states (Where
  requests meet). Three flops after the ring reset's synchronizer in the
  core domain hold its clear back until the loader has taken the request. In
  release 1.2.1 the clear could reach the request synchronizer first, and
  the command was not carried out.

The tile of release 1.2.2 is release 1.2's, byte for byte. The top was
placed and routed again from the changed RTL. Run rel-10, of commit
dc3c9b3, stopped in the top's ECO stage on a clock net that the new
placement had made short enough for the router to taper whole. The stage
takes such a net as all taper since commit 7837298 (record Release runs,
section Run rel-10).

Release 1.2.1 was commit a3e6840 (run rel-9, 239 minutes). It mends two
faults of release 1.2's command crossing (record Release 1.2.1: command
crossing):
- An abandoned load's outcome crosses with the command's acknowledge, so
  the `STATUS` read that first shows `busy` clear also shows
  `load_abandoned` (interface notes, Commands). In release 1.2 it crossed
  on an event toggle of its own, and with 0.5 ns of skew between the two
  paths `busy` read clear one ring cycle ahead of the bit.
- Every path from `ring_clk` to `core_clk` is timed within one `core_clk`
  period, so a request that a ring reset starts after a finished command
  reads the cleared command and window registers, a read of SRAM 0, word 0
  (specification, Resets). With release 1.2's 9.7 ns bound such a request
  could replay a write word or a load with half-cleared fields.

Release 1.2 was commit 8f89b92 (run rel-7, 104.5 minutes), with spare cells
at both levels. Release 1.1 was commit 0423dc8 (run rel-5, 121 minutes),
with no spare cell, and release 1.0 commit 7a2f7ea (run rel-4).

## Status

Release 1.2.2 gives SIGNOFF PASS at both levels from its clean-checkout
run rel-11: bf_tile with 29 passed and record 16 of 16, bf_top with 31
passed and record 17 of 17. Its figures are those of this README's table.
Commit e75b862, release 1.2.2 with one more bench case, gave SIGNOFF PASS
at both levels from the clean-checkout run rel-12, with every sign-off
figure equal to rel-11's (record Release runs, section Run rel-12).

Closed:
- `make check-command-crossing` runs the project's own bench of the crossing
  (Icarus, the real `bf_control` with path delays, late synchronizer
  stages within the constraints' bounds, and first stages that resolve late
  only inside a 20 ps aperture). It passes all 92 cases on main. `make
  check-command-crossing-release-1.2.1` passes only when release 1.2.1 fails
  exactly its 14 cases of a command met by a ring reset, and `make
  check-command-crossing-release-1.2` shows release 1.2 failing 53 of 102.
  `make check-command-crossing-mutants` passes only when copies of the mend
  with one or two of its three flops fail exactly their cases (6 and 2).
  CI runs the first and the last.
- Bench, coverage (100% of lines and branches) and mutants (top 93.3% and
  95%, the three known survivors) pass on main's RTL, as do `check-xprop`
  and `check-reset-sync`.
- `make checks` passed every check in rel-11, and `make views` and `make
  check-handoff` (8 sessions) passed on its build.
- The bench run `resets` holds the ring reset's clear of the core half at
  the ports: one `valid_mismatch` event before each of two ring resets, and
  the bit clear after both. It fails on a copy of the RTL whose
  `ring_reset_delay` never sets its last flop, which passed the bench before
  (record Bench: a ring reset's clear of the core half). The change is to
  the bench alone, after release 1.2.2, and sign-off's gate-level runs of
  `resets` passed with it in run rel-12.
- The integration notes and the layout picture give rel-11's figures, those
  of release 1.2.2.
- The interface's notes on `STATUS` state that a core reset can drop a
  `valid_mismatch` or `swap_during_load` event that has not set its bit when
  `core_rst_n` falls, as they state for `beam_saturated`, since the reset
  clears the event's toggle. That change to the documents came after
  release 1.2.2, and the build reads none of them.

Open:
- The mend's argument needs the ring clock's insertion delay at
  `request_toggle` below one `core_clk` period. A probe read 114 to 137 ps
  at SS on top-r9's layout, which rel-11 built again byte for byte, and no
  check holds it.
- Releases 1.2.2 and 1.2.1 read ID revision 1, as release 1.2 does, so
  software cannot tell the three apart by `ID`.
- The command crossing bench rebuilds copies of the registers that it
  forces, sweeps the path delays at discrete points, and leaves out the
  top's own `swap_in_flight` logic. Its ring clock insertion delay is added
  to the request toggle's path alone, and the two-flop copy fails on 4
  points a scenario only.
- The bench holds the ring reset's clear of the core half through the
  `valid_mismatch` crossing only; `swap_during_load`'s crossing has the same
  clear and no case of its own.

### Beam saturation change

The beam saturation status (`STATUS` bit 12 and ID revision 2, planned as
release 1.3) is not in release 1.2.2. Its patch, its bench and its
metal-only ECO stage under `eco/beam_sat/`, `flow/eco.mk`,
`signoff/bf_top_beam_sat.toml` and `designs/bf_top_beam_sat.json` work on
release 1.2's sources and routed top, and run at commit 5eead4b (`make
eco-source`, `eco`, `signoff-eco` and `checks-eco` there). Neither `make
signoff` nor CI runs them any more. Where that change stood is given in the
record Release 1.3 change: beam saturation ECO. It stops on its own clock
rule check (65 new shapes below the clock nets' double spacing in run
eco-r4), and equiv and rtl fail on the spare flops' names. On release
1.2.2 it needs its patch and its ECO stage redone on the new layout.

### Design and flow

Releases 1.2, 1.2.1 and 1.2.2 share the tile, the floorplan and the flow,
apart from the ECO stage's mend of commit 7837298 in release 1.2.2.
Release 1.2 gave SIGNOFF PASS at both levels from its clean-checkout run
rel-7: bf_tile with 29 passed and record 16 of 16, bf_top with 31 passed
and record 17 of 17. The points below hold for all three, with release
1.2.2's figures where the top's new layout changed them.

Closed:
- The specification, interface document and design review table; the full
  RTL at NTAPS 5, frozen at commit 41da96f; the bit-exact model and the
  testbench, which pass bench, coverage (100% of lines and branches) and
  mutants on both levels in CI.
- The tile and the top from RTL to GDS, with scan, clock gates, the trunk
  and trees, routing, a scripted ECO on the routed top, fill and views, as
  in release 1.1 (records Tile clock tree, routing and sign-off, Top
  routing, ECO and finish, and Top closure).
- Spare cells at both levels: 15 fixed groups a level of three INVx2, two
  BUFx2, two NAND2x1, two NOR2x1, an XOR2x1, an AO22x1, an AOI22x1, an
  OAI22x1 and three DFFHQNx1, every input on the group's tie cell, named
  `spare_NN_*` (specification, section Spare cells; integration notes,
  section ECO capacity). `signoff run --only equiv,rtl,structure,gatesim`
  passed on the placed tile with no entry for them, and the floorplan check
  holds their count, ties, fixing and reach.
- The tile's route stage renames nets that share a buffer's name before it
  writes, and its hold repair stops on such a clash. On rel-5's routed tile
  the repair had read `scan_input1172` as a bare pin (worst hold -18.0 ps,
  8 buffers); renamed, +3.7 ps and 7 buffers.
- Clock gates are cloned per cluster of at most 16 flops within 18 um at
  placement, and the tree stage no longer splits gates. On rel-3's
  placement the tree stage stopped at 101.6 ps estimated; with clones it
  ends at 39.7 ps. Routed, the worst clock pin at TT is 46.4 ps in the tile
  and 42.3 ps in the top (rel-11).
- The upper tile row stands midway between the router's gcell lines, which
  the route stage checks (700 pins crossed on rel-5's database, none on
  top-r7, rel-7, rel-9 and rel-11). The ECO routes of top-r7, rel-6,
  rel-7, rel-9 and rel-11 met no DRT-1231 and made no retry.
- The ECO stage checks the clock nets' double-spacing rule itself after its
  route, since the router's `check_drc` does not apply it. It stops on a
  router marker on those nets, on a changed clock wire and on a shape below
  the rule beside anything that the ECO did not route; it stopped on a
  planted wire and passes without it.
- The ECO stage takes a rule-carrying clock net that lies within 1 um and
  has no path under its rule as all taper, and names it. Such a net stopped
  run rel-10's ECO (`clk_flops_1_net0`, a 72 nm hop between abutting
  buffers); a long net without a rule path still stops the stage.
- `make check-handoff` counts the spare flops, whose clocks are tied, apart
  from the other registers, and fails on a register clock pin without a
  clock, an undriven one included (record Release runs, section Run
  rel-6).

Open and weak points:
- The ECO route leaves wires that it routed at the layer's own spacing
  beside the clock nets' double-spacing rule: 15 shapes on 6 clock nets
  beside 9 nets in release 1.2.2, 22 in releases 1.2.1 and 1.2, and 60 in
  rel-5, which the hand-run check had missed. In release 1.2, routing those
  nets again under the trunk's rule left the same 22 places, most of them at
  pin access. The stage reports them and goes on (record Release 1.2
  rebuild, section ECO route and the clock rule). A fix needs the ECO to
  route with the rules kept, and the router loses its taper marks on
  read-back, which gives false markers. In rel-11's sign-off extraction at
  SS (`make rule-net-coupling`) the largest share is 9.99% of
  `clknet_0_clk_flops_1`'s 4.83 fF (0.48 fF beside `net4196`), and the
  largest coupling is 2.43 fF, on the trunk net `clk_trunk_centre_net0`
  beside the same net (8.4% of 29.0 fF). Every other pair is under 1%.
  Sign-off times these as grounded capacitance, and no crosstalk analysis
  was run on them.
- The top's IR drop on the kit's RAM views is 1.89% on VDD against 2.0%,
  at the delay RAM `u_delay5.u_sram.u_ram`.
- The top's worst data slew at SS is 293.7 ps at `place4532/Y` against
  320 ps.
- Hold at FF is +7.8 ps in the top, at the delay RAM pin
  `u_delay1.u_sram.u_ram/waddr_in[3]`, and +6.2 ps in the tile. RAM paths
  are estimates on the RAMs' typical view.
- The ECO route took 60.0 minutes in rel-11 for 207 hold buffers,
  since the router builds its workers over the whole die in each pass.
- The router's own check (`drt::check_drc`), which the ECO stage runs over
  the spine, finds 171 markers on signal nets in rel-11 (157 in release
  1.2.1, 164 in release 1.2). The ECO's detailed route ended with no
  violation, and sign-off's DRC reports no error. We have not examined each
  of them.
- Mutants that survive the bench:
  - top: the ring reset synchronizer's second stage left without its reset.
    The sign-off command's mutation simulation (its Yosys netlist in
    Verilator) never updates the asynchronous set net of that stage, so the
    unmutated design already clears the ring one edge late there, and a case
    that catches the mutant fails the design in that simulation (tried again
    with signoff 1.6d: the same error). The `ring_reset_edge` run catches it
    in a plain simulation of the RTL, and `make check-reset-sync` runs it on
    the RTL and on a copy with that reset removed; the run is left out of
    sign-off's run list.
  - top: a clock gate's test enable held at 0 on a window select register;
    its stale value meets taps that the same reset cleared and is overwritten
    on the first advancing cycle, so no port shows it (the scan shift check
    catches a stuck test enable in the netlist);
  - top: a bit of the DDC's saturation compare, which cannot change the
    result (equivalent);
  - tile: a test enable held at 0 on an active tap register, which only meets
    a cleared select.

## Tools

The project needs the tools of the machine image: OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, and the sign-off command `signoff`, which is the
project's sign-off. Only its SIGNOFF PASS counts as signed off.

## Flow targets

| target | what it builds |
|---|---|
| `make tile-place`, `tile-cts`, `tile-route`, `tile-finish` | the tile's stages, to GDS |
| `make tile-abstract` | the tile's LEF, Liberty per corner and register latency, from the routed tile |
| `make top-place`, `top-cts`, `top-route`, `top-eco`, `top-finish` | the top's stages, the ECO on the routed database included, to GDS |
| `make views` | the hand-off views of both levels in `build/handoff`: GDS, LEF, Liberty and SPEF per corner, netlist, hand-off SDC of each mode |
| `make check-handoff` | the hand-off SDC read with only the hand-off views, at SS and FF |
| `make pictures` | the layout pictures in runs/, from the routed GDS of both levels |
| `make checks` | the project's own checks on the final databases and the RTL |
| `make signoff` | every level rebuilt from the committed files; `signoff run` on the tile beside the top's flow, then on the top beside `make checks` |
| `make power-sources` | `signoff/bf_top.power.toml`, the bump array's IR source points, from the top's M9 straps |
| `make gds-diff` | the GDS layers that differ between two GDS files, by a layer-by-layer XOR |
| `make check-command-crossing` | the command crossing bench on this tree; `check-command-crossing-release-1.2` and `-release-1.2.1` run it on those releases, which must fail, and `check-command-crossing-mutants` on two weakened copies of the ring reset mend, which must fail |
| `make rule-net-coupling` | the coupling of the clock nets' shapes below their spacing rule, from sign-off's SPEF |

A stage is redone when the content of its inputs changes. The figures above
come from `THREADS=8`, which `make signoff THREADS=8` repeats. The project
also needs the Debian packages that `.ci/run` installs when they are
missing.

## Tests

    make ci

runs what CI runs on every landing: the sign-off groups `lock`, `design`,
`bench`, `mutants` and `coverage` on both levels, the command crossing
bench and its two mutants, the tile's flow through placement and its placed views, the top's
synthesis, the early constraint checks of both levels, and the floorplan
check of the placed tile.
