# Saury-BF

Saury-BF is an eight-input true-time-delay beamformer for a mid-frequency
aperture-array receiver tile, on ASAP7 at 1.0625 GHz. Each input takes two
real 8-bit samples per cycle from a 2.125 GS/s converter, delays them by 0 to
511 cycles in an SRAM ring buffer, mixes them to baseband at fs/4 and
decimates them with a halfband filter. Two 5-tap complex fractional-delay FIR
beams per input are summed into two complex 16-bit beams per cycle. The top
level, `bf_top`, holds ten SRAMs and eight instances of one hardened tile,
`bf_tile`.

![bf_top routed (run top-r4), rendered from its GDS: eight tiles (blue outlines, their cells light blue), delay RAMs fakeregfile_128x64 (orange) and tap SRAMs fakeram_256x64 (red) as LEF outlines, the spine's cells (grey), the clock trunk on its rule (dark green) and its drivers (green squares, enlarged); supply mesh, fill and taps not drawn](runs/bf_top_routed.png)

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

Figures come from run tile-r2 and run top-r4 and from their `signoff run`.
Run tile-r2 is the tile of the flow at this commit: the clean-checkout run
rel-2 rebuilt it with equal figures, and its row in runs/signoff.csv was
recorded from rel-2. Run top-r4 ran the top from its power grid to GDS with
the flow files of commit e52f033 (the flow at this commit) and `THREADS=8`,
on the tile of tile-r2; its sign-off with `--record` wrote the bf_top row. SS is 0.63 V and 100 C, with 5% derates and the specified
uncertainties. The RAMs have a typical timing view only, so every figure on a
RAM path at SS and FF (setup, hold and flat timing at the RAM pins) is an
estimate. The top's IR drop and power include the placeholder power of the
kit's RAM views (5.85 mW a delay RAM and 2.98 mW a tap RAM) on top of the
specification's 1.5 mW and 1.0 mW.

| target | required | measured | source |
|---|---|---|---|
| tile setup | 941.2 ps period | +82.6 ps at SS, TNS 0; +267.0 at TT, +329.4 at FF | tile-r2, sign-off |
| tile hold | SS and FF | +19.3 ps at SS, +12.7 at TT, +6.2 at FF | tile-r2, sign-off |
| top setup | 941.2 ps period | +59.0 ps at SS, TNS 0; +186.9 at TT, +251.7 at FF | top-r4, sign-off |
| top hold | SS and FF | +19.6 ps at SS, +11.4 at TT, +0.2 at FF | top-r4, sign-off |
| flat timing, SS | tiles and top together | setup +59.0 ps, hold +19.4 ps | top-r4, `make check-flat-timing` |
| flat timing, FF | tiles and top together | setup +251.7 ps, hold +0.2 ps | top-r4, `make check-flat-timing` |
| stall enables, flat | slack through `run` and `swap` | `run` +136.9 ps setup at SS, +167.2 ps hold at FF; `swap` +461.2 ps and +66.3 ps | top-r4, `make check-flat-timing` |
| core_clk skew, tiles and top | at most 100 ps | 75.0 ps at SS, 50.5 ps at FF | top-r4, `make check-flat-skew` |
| clock pin slew at TT | at most 60 ps, 54 ps held | tile 50.1 ps; top 47.6 ps | tile-r2, top-r4, sign-off |
| static IR drop | tile 1.0%, top 2.0% | tile 0.38% (VDD), 0.43% (VSS); top 1.89% and 1.72% | tile-r2, top-r4, sign-off |
| power on the workload run, TT | | tile 10.28 mW; top 160.3 mW with the tiles and the kit's RAM views | tile-r2, top-r4, sign-off |
| throughput | 2 beam samples a cycle | 2000 per 1000 cycles | bench run workload |
| latency at zero delay | at most 22 cycles | 21 | bench run latency |
| tile cells | 26,000 planned | 27,496 synthesized (NTAPS 5) | tile-r2 |
| top cells of its own | 17,000 planned | 12,198 synthesized, 18,281 placed | top-r4 |
| all cells | about 225,000 | 217,225 in all levels (sign-off), 231,937 with taps | top-r4 |
| tile utilization | 58% | 58.0% placed, 58.4% routed | tile-r2 |
| channels between tiles | at most 10 um | 7.968 to 8.016 um, tiles snapped to the M5 tracks | top-r4, `make floorplan-top` |
| SLVT share | at most 32% | 14.6% of 231,937 cells (tile 15.5%, top 3.8%) | `make check-vt` on tile-r2, top-r4 |
| DRC and LVS | no error beyond a stock block's | both levels pass | tile-r2, top-r4, sign-off |
| mutants caught | 85% and 70% | top 93.3% (28 of 30) and 95%; tile 96.7% and 100% | sign-off of top-r4 and rel-2 |
| coverage | 90% of lines and branches | 100% and 100% on both levels | sign-off |
| scan chains | 19 at the top ports | 19, all flushed | top-r4, `make check-scan-shift` |

## Release 1.0

Release 1.0 has not been made. Run rel-2, `make signoff THREADS=8` on a clean
checkout of commit 99efa42, signed off the tile (SIGNOFF PASS, 35.7 minutes
with its sign-off) and failed the top's sign-off after 88 minutes on two
checks (record Release run rel-2):

- electrical: one data slew at SS, 337.2 ps at `place4645/Y` against 320 ps;
- record: the cell area, 2,368 um2 against the recorded 2,283.5 um2.

Both came from the ECO's hold margin of 16 ps in that commit, which added 871
hold buffers and still left +0.7 ps at FF. The margin is back at 8 ps, the
flow of run top-r4, which passed every check on the same tile. `make checks`
and `make views` ran on runs tile-r2 and top-r4, and `signoff run --release`
on that build gave SIGNOFF PASS on bf_tile (29 passed) and on bf_top (31
passed, record 17 of 17). That build was made stage by stage, not from a
clean checkout, so release 1.0 still needs a clean-checkout run of this
commit.

## Status

Both levels are signed off in the working build with the flow at this commit:
`signoff run` gave SIGNOFF PASS on run tile-r2 (29 checks passed, the rest
not applicable; the same in run rel-2) and on run top-r4 (with `--record`:
30 passed; frozen, antenna and rebuilt not applicable, and record, which that run wrote), and every check of `make checks` passed on the same databases.
No clean-checkout run of this commit exists.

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
  database (hold and repair buffers, then a full detailed route from the
  updated guides), fill and a GDS merged with the tile's.
- RAM supply: each RAM has its own M5 and M7 straps, and the spine's M5
  straps stand at 2.7 um, so the top meets 2.0% with the kit's RAM views as
  installed (1.89% and 1.72%, against 2.73% and 2.79% in run top-r2), and
  sign-off reads those views (record Top closure).
- Clock pin slew: the tree stage sizes and splits the trees' leaves to 40 ps
  estimated; the worst pin at TT is 47.6 ps in the top (59.6 ps in top-r2)
  and 50.1 ps in the tile, both at least 10% under 60 ps.
- The hand-off views of both levels (`make views` on runs tile-r2 and
  top-r4): GDS, LEF, Liberty per corner, netlist, SPEF per corner and a
  hand-off SDC of each mode that reads no other file, with the mean register
  arrival of each corner written in (record Hand-off constraints, whose
  figures are from tile-r2 and top-r2).
- The project's own checks: flat timing and flat core_clk skew across the
  hierarchy, SLVT share, floorplan (tile utilization, channels), the
  four-state simulation after reset, the ring reset synchronizer on the RTL
  and a mutant of it, and the scan shift through all chains, each seen to
  fail on a planted fault.

Open and weak points:
- Release 1.0 (above).
- Hold at FF is +0.2 ps in the top (top-r4), at a delay RAM's write data
  (`u_delay6.u_history.q[40]` to `u_delay6.u_sram.u_ram/wdata_in[40]`). Cause:
  69 clock nets of the routed top shared their names with their buffers, so
  the ECO's session read no parasitics for them (STA-1652) and timed the
  RAMs' clocks about 70 ps early; it repaired hold on the wrong paths. The
  top's route stage now renames such nets before it writes the database and
  SPEF, and the ECO stops on a clash (`check_unique_names`). Run top-r5
  (top-r4's routed database renamed, ECO at 6 threads) ended at +3.4 ps at
  FF (record Top closure, section Cause of the hold loss). The figure is an
  estimate: the RAMs' timing view is typical only.
- The tile's post-route hold repair has the same fault on one scan net
  (`scan_input1172`), and keeps it: the fix changes the tile's views, which
  moved the top's setup at SS by about 30 ps in run rel-3 against the
  recorded figure, so the tile stays at the flow of run tile-r2. Sign-off
  reads its own extraction with the net renamed, so the tile's figures stand.
- The top's worst data slew at SS is 310.2 ps at `place4645/Y` against
  320 ps (top-r4); rel-2 reached 337.2 ps there.
- The ECO stage still detail-routes every net again from the guides. An
  incremental route that kept the other wires reached no marker on a copy of
  run top-r2 with 273 nets cleared, but took 102 minutes against 32 for the
  full route (record Top closure), so a metal-only ECO after release has no
  quick route yet.
- The top's IR drop on the kit's RAM views is 1.89% on VDD against 2.0%, at
  the clock trees' root buffers beside the west tap RAM; with the
  specification's RAM power alone it is 1.41% and 1.55% (top-r4).
- Mutants that survive the bench:
  - top: the ring reset synchronizer's second stage left without its reset.
    The sign-off command's mutation simulation (its Yosys netlist in
    Verilator) never updates the asynchronous set net of that stage, so the
    unmutated design already clears the ring one edge late there, and a case
    that catches the mutant fails the design in that simulation. The
    `ring_reset_edge` run catches it in a plain simulation of the RTL, and
    `make check-reset-sync` runs it on the RTL and on a copy with that reset
    removed; the run is left out of sign-off's run list.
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
