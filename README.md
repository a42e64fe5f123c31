# Saury-BF

Saury-BF is an eight-input true-time-delay beamformer for a mid-frequency
aperture-array receiver tile, on ASAP7 at 1.0625 GHz. Each input takes two
real 8-bit samples per cycle from a 2.125 GS/s converter, delays them by 0 to
511 cycles in an SRAM ring buffer, mixes them to baseband at fs/4 and
decimates them with a halfband filter. Two 5-tap complex fractional-delay FIR
beams per input are summed into two complex 16-bit beams per cycle. The top
level, `bf_top`, holds ten SRAMs and eight instances of one hardened tile,
`bf_tile`.

![bf_top routed (run rel-5), rendered from its GDS: eight tiles (blue outlines, their cells light blue), delay RAMs fakeregfile_128x64 (orange) and tap SRAMs fakeram_256x64 (red) as LEF outlines, the spine's cells (grey), the clock trunk on its rule (dark green) and its drivers (green squares, enlarged); supply mesh, fill and taps not drawn](runs/bf_top_routed.png)

The design is described in `doc/`: the specification, the interface (ports,
ring frames and registers), the design review table and integration notes.
`runs/` holds the table of runs and their records.

## RTL freeze

The RTL is frozen at commit 41da96f, whose last change gave each column of
tiles its own copy of the core reset register (the top's worst path after the
clock tree, see the record Top clock tree and global route). The tile outline
was set on that RTL: 99.792 x 64.8 um, 58.0% placed utilization, which gives
a die of 431.2 x 189.6 um (2.27:1, 0.0817 mm2). From here on an RTL change
needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from run rel-5, `make signoff THREADS=8` on a clean checkout of
commit 0423dc8, and from its sign-off and `make checks`, unless another run
is named (record Release runs). Its tile and its top up to the routed
database are identical to those of run rel-4 (release 1.0); its top's ECO
routes incrementally (record Top closure, section Incremental ECO route).
runs/signoff.csv holds both rows from rel-5 (`signoff run --record`). SS is
0.63 V and 100 C, with 5% derates and the specified uncertainties. The RAMs
have a typical timing view only, so every figure on a RAM path at SS and FF
(setup, hold and flat timing at the RAM pins) is an estimate. The top's IR
drop and power include the placeholder power of the kit's RAM views
(5.85 mW a delay RAM and 2.98 mW a tap RAM) on top of the specification's
1.5 mW and 1.0 mW.

| target | required | measured | source |
|---|---|---|---|
| tile setup | 941.2 ps period | +82.6 ps at SS, TNS 0; +267.0 at TT, +329.4 at FF | rel-5, sign-off |
| tile hold | SS and FF | +19.3 ps at SS, +12.7 at TT, +6.2 at FF | rel-5, sign-off |
| top setup | 941.2 ps period | +49.0 ps at SS, TNS 0; +186.4 at TT, +252.3 at FF | rel-5, sign-off |
| top hold | SS and FF | +23.7 ps at SS, +14.5 at TT, +6.0 at FF | rel-5, sign-off |
| flat timing, SS | tiles and top together | setup +49.0 ps, hold +19.4 ps | rel-5, `make check-flat-timing` |
| flat timing, FF | tiles and top together | setup +252.3 ps, hold +6.0 ps | rel-5, `make check-flat-timing` |
| stall enables, flat | slack through `run` and `swap` | `run` +136.3 ps setup at SS, +167.5 ps hold at FF; `swap` +452.6 ps and +67.2 ps | rel-5, `make check-flat-timing` |
| core_clk skew, tiles and top | at most 100 ps | 74.6 ps at SS, 50.5 ps at FF | rel-5, `make check-flat-skew` |
| clock pin slew at TT | at most 60 ps, 54 ps held | tile 50.1 ps; top 47.4 ps | rel-5, sign-off |
| static IR drop | tile 1.0%, top 2.0% | tile 0.38% (VDD), 0.43% (VSS); top 1.89% and 1.72% | rel-5, sign-off |
| power on the workload run, TT | | tile 10.28 mW; top 160.3 mW with the tiles and the kit's RAM views | rel-5, sign-off |
| throughput | 2 beam samples a cycle | 2000 per 1000 cycles | bench run workload |
| latency at zero delay | at most 22 cycles | 21 | bench run latency |
| tile cells | 26,000 planned | 27,496 synthesized (NTAPS 5) | rel-5 |
| top cells of its own | 17,000 planned | 12,198 synthesized, 18,471 placed | rel-5 |
| all cells | about 225,000 | 217,225 in all levels (sign-off), 232,127 with taps | rel-5 |
| tile utilization | 58% | 58.0% placed, 58.4% routed | rel-5 |
| channels between tiles | at most 10 um | 7.968 to 8.016 um, tiles snapped to the M5 tracks | rel-5, `make floorplan-top` |
| SLVT share | at most 32% | 14.5% of 232,127 cells (tile 15.5%, top 3.8%) | rel-5, `make check-vt` |
| DRC and LVS | no error beyond a stock block's | both levels pass | rel-5, sign-off |
| mutants caught | 85% and 70% | top 93.3% (28 of 30) and 95%; tile 96.7% and 100% | rel-5, sign-off |
| coverage | 90% of lines and branches | 100% and 100% on both levels | rel-5, sign-off |
| scan chains | 19 at the top ports | 19, all flushed | rel-5, `make check-scan-shift` |

## Release 1.1

Release 1.1 is commit 0423dc8, built by run rel-5: `make signoff THREADS=8`
on a clean checkout of that commit with an empty build folder, 121 minutes
for both levels with their sign-off and `make checks` (record Release runs,
section Run rel-5). Against release 1.0 it adds the tree stage's stop on
clock pin slew, which did not trigger (the same tree as release 1.0), and
the incremental ECO route: 587 nets routed, 34 kept wires changed, 19,244
nets kept, no marker, and the ECO stage in 19.1 minutes against 29.4.

- bf_tile: SIGNOFF PASS (29 passed; frozen, macros, antenna, rebuilt and
  levels not applicable); `signoff run --release` on that build: SIGNOFF
  PASS (29 passed, record 16 of 16).
- bf_top: SIGNOFF PASS (31 passed, record 17 of 17; frozen, antenna and
  rebuilt not applicable); `signoff run --release` on that build:
  SIGNOFF PASS (31 passed, record 17 of 17).
- `make checks`: every own check passed (flat timing and skew, SLVT share,
  four-state simulation, ring reset synchronizer, scan shift, floorplans).
- `make views` built the hand-off of both levels from rel-5 (Saury-BF
  integration notes, section Hand-off views), and `make check-handoff`
  passed on it.
- Open with the release: the tile's hold repair misses one scan net's
  parasitics; the tree stage's split rule can leave a far sink (rel-3
  failed clock pin slew on it); the incremental ECO route lifts the clock
  nets' spacing rules while it routes. Each is under Open and weak points.

Release 1.0 was commit 7a2f7ea, built by run rel-4 (SIGNOFF PASS on both
levels, hold at FF +3.4 ps in the top after a full ECO route). Commits after
0423dc8 change records and documents only.

## Status

Both levels are signed off from one clean-checkout run, rel-5, of commit
0423dc8, and every check of `make checks` passed on the same databases.

Closed:
- The specification, interface document and design review table; the full
  RTL at NTAPS 5, frozen at commit 41da96f; the bit-exact model and the
  testbench, which pass bench, coverage (100% of lines and branches) and
  mutants on both levels in CI.
- The tile from RTL to GDS at its freeze outline, with scan, clock gates
  beside their flops, the tree, routing, a post-route hold stage and fill,
  and its views (LEF with shape-following obstructions, Liberty per corner
  each in a session of its own, netlist, SPEF) from the routed database.
- The top from RTL to GDS: port buffers, 19 scan chains, the core_clk trunk
  with a tap per column balanced to the tile's own latency, each RAM on its
  own clock buffer, routing with no marker, a scripted ECO on the routed
  database (hold and repair buffers, then an incremental detailed route of
  the nets they touch), fill and a GDS merged with the tile's.
- The ECO's timing view: 69 clock nets of the routed top shared their names
  with their buffers, so the ECO read no parasitics for them (STA-1652),
  timed the RAMs' clocks about 70 ps early and repaired hold on the wrong
  paths, which left +0.2 ps at FF in top-r4. The top's route stage renames
  them before writing, and the ECO stops on such a clash
  (`check_unique_names`, seen to stop on top-r4's routed database). Hold at
  FF rose to +3.4 ps (rel-4; record Top closure, section Cause of the hold
  loss), and to +6.0 ps with the incremental ECO route (rel-5).
- Incremental ECO route: only the nets that the ECO touches lose their
  wires (587 in rel-5; 34 kept wires changed by the router's repair
  passes, 19,244 nets kept), no marker, 17.2 minutes of detailed route at 8
  threads against 27.3 for the full route (the router's own totals). The earlier stop (DRT-1231 at
  `u_tile3/swap` and an 87-marker stall on top-r2) came from the clock
  nets' double-spacing rules, whose read-back vias give false markers, and a
  gcell line through the upper tiles' pins; the rules are lifted for the
  route and put back, and a DRT-1231 stop removes that net's wire and routes
  again (record Top closure, section Incremental ECO route).
- RAM supply: each RAM has its own M5 and M7 straps, and the spine's M5
  straps stand at 2.7 um, so the top meets 2.0% with the kit's RAM views as
  installed (1.89% and 1.72%, against 2.73% and 2.79% in run top-r2), and
  sign-off reads those views (record Top closure).
- Clock pin slew: the tree stage sizes and splits the trees' leaves to 40 ps
  estimated; the worst pin at TT is 47.4 ps in the top (59.6 ps in top-r2)
  and 50.1 ps in the tile, both at least 10% under 60 ps.
- The hand-off views of both levels (`make views` on rel-5): GDS, LEF,
  Liberty per corner, netlist, SPEF per corner and a hand-off SDC of each
  mode that reads no other file, with the mean register arrival of each
  corner written in; `make check-handoff` read each with only the hand-off
  files on rel-5 and gave sign-off's slack at SS and FF in every mode
  (record Hand-off constraints).
- The project's own checks: flat timing and flat core_clk skew across the
  hierarchy, SLVT share, floorplan (tile utilization, channels), the
  four-state simulation after reset, the ring reset synchronizer on the RTL
  and a mutant of it, and the scan shift through all chains, each seen to
  fail on a planted fault.

Open and weak points:
- Hold at FF is +6.0 ps in the top, at a delay RAM's write data
  (`u_delay2.u_history.q[31]` to `u_delay2.u_sram.u_ram/wdata_in[31]`). The
  ECO repairs every endpoint to +8.0 ps on its view. The figure is an
  estimate: the RAMs' timing view is typical only.
- The tile's post-route hold repair has the same name fault on one scan net
  (`scan_input1172`), and the release keeps it: with the fix in both route
  stages (run rel-3) the tile's views moved a little, the top came out
  different from the start, and its sign-off failed on setup against the
  record (+28.0 ps against +59.0) and on clock pin slew (next point). Sign-off
  reads its own extraction with the net renamed, so the tile's figures stand.
- The tree stage's split rule places a gate's copy beside the original, so a
  far sink stays far: in rel-3 a flop 110 um from its copy reached 175.5 ps
  at TT. Placing the copies at their sinks' centre moved the miss to the
  leaf buffer above them (107.4 ps estimated), so that change is not in the
  flow. The stage now stops when its worst pin is over 46 ps estimated
  (after the release commit; it stopped on rel-3's placement at 101.6 ps).
- The top's worst data slew at SS is 307.2 ps at `place4525/Y` against
  320 ps (rel-5).
- The incremental ECO route lifts the clock nets' double-spacing rules
  while it routes, so the router holds new wires beside the trunk only to
  the layer's spacing. The router's own check (`check_drc`) on rel-5's
  routed ECO database, with the rules back, found no marker on any of those
  37 nets; that check was run by hand and is not a stage of the flow.
  The router still builds its workers over the whole die in each pass, so
  the incremental route takes two thirds of a full route's time. A DRT-1231
  stop is handled by removing that net's wire (commit 4921a94 saw it work
  on top-r2); no run since has reached it. The gcell line through the upper
  tiles' pins stays: `global_route -grid_origin` did not move the
  database's gcell grid, and moving the tile row would place the top again.
- The top's IR drop on the kit's RAM views is 1.89% on VDD against 2.0%, at
  the clock trees' root buffers beside the west tap RAM; with the
  specification's RAM power alone it was 1.41% and 1.55% (top-r4).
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
| `make signoff` | every level rebuilt from the committed files, `signoff run` on the tile and then the top, then `make checks` |
| `make power-sources` | `signoff/bf_top.power.toml`, the bump array's IR source points, from the top's M9 straps |

A stage is redone when the content of its inputs changes. The figures above
come from `THREADS=8`, which `make signoff THREADS=8` repeats.

## Tests

    make ci

runs what CI runs on every landing: the sign-off groups `lock`, `design`,
`bench`, `mutants` and `coverage` on both levels, the tile's flow through
placement and its placed views, the top's synthesis, the early constraint
checks of both levels, and the floorplan check of the placed tile.
