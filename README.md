# Saury-BF

Saury-BF is an eight-input true-time-delay beamformer for a mid-frequency
aperture-array receiver tile, on ASAP7 at 1.0625 GHz. Each input takes two
real 8-bit samples per cycle from a 2.125 GS/s converter, delays them by 0 to
511 cycles in an SRAM ring buffer, mixes them to baseband at fs/4 and
decimates them with a halfband filter. Two 5-tap complex fractional-delay FIR
beams per input are summed into two complex 16-bit beams per cycle. The top
level, `bf_top`, holds ten SRAMs and eight instances of one hardened tile,
`bf_tile`.

![bf_top routed (run top-r2), rendered from its GDS: eight tiles (blue outlines, their cells light blue), delay RAMs fakeregfile_128x64 (orange) and tap SRAMs fakeram_256x64 (red) as LEF outlines, the spine's cells (grey), the clock trunk on its rule (dark green) and its drivers (green squares, enlarged); supply mesh, fill and taps not drawn](runs/bf_top_routed.png)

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

Figures come from run tile-r2 (flow of commit 5472054) and run top-r2, and
from their `signoff run`. Run top-r2 ran the top's stages to the detailed
route with the flow of commit 4c5eebc and `THREADS=8`, its ECO and finish
with the flow of commit b6a4cf4 and `THREADS=7`, and its sign-off with the
configuration of commit 1d2e594; its sign-off figures are the bf_top rows of
runs/signoff.csv (commit 86db094). SS is 0.63 V and 100 C, with 5% derates and
the specified uncertainties. The RAMs have a typical timing view only, so
every figure on a RAM path at SS and FF (setup, hold and flat timing at the
RAM pins) is an estimate.

The flow at this commit adds the closure changes of the record Top closure:
RAM macro grids and spine M5 straps at 2.7 um, sign-off on the kit's RAM views
as installed, clock pin slew repair on the trees' leaves, and the ECO's hold
margin at 16 ps. Run top-r4 (this flow with the ECO's hold margin at 8 ps)
passed every sign-off check but the record; the table below still gives runs
tile-r2 and top-r2 until the release run of this commit.

| target | required | measured | source |
|---|---|---|---|
| tile setup at SS | 941.2 ps period | +82.6 ps, TNS 0 | tile-r2, sign-off |
| tile hold | SS and FF | +19.3 ps at SS, +6.2 ps at FF | tile-r2, sign-off |
| top setup at SS | 941.2 ps period | +53.5 ps, TNS 0 | top-r2, sign-off |
| top hold | SS and FF | +22.9 ps at SS, +4.4 ps at FF | top-r2, sign-off |
| flat timing, SS | tiles and top together | setup +53.5 ps, hold +19.4 ps | top-r2, `make check-flat-timing` |
| flat timing, FF | tiles and top together | setup +245.3 ps, hold +4.4 ps | top-r2, `make check-flat-timing` |
| stall enables, flat | slack through `run` and `swap` | `run` +172.8 ps setup at SS, +157.3 ps hold at FF; `swap` +464.6 ps and +69.8 ps | top-r2, `make check-flat-timing` |
| core_clk skew, tiles and top | at most 100 ps | 73.7 ps at SS, 48.3 ps at FF | top-r2, `make check-flat-skew` |
| clock pin slew at TT | at most 60 ps | tile 50.1 ps; top 59.6 ps | tile-r2, top-r2, sign-off |
| static IR drop | tile 1.0%, top 2.0% | tile 0.38% (VDD), 0.43% (VSS); top 1.62% and 1.71% | tile-r2, top-r2, sign-off |
| power on the workload run, TT | | tile 10.28 mW; top 107.2 mW with the tiles and the RAMs at the specification's figures | tile-r2, top-r2, sign-off |
| throughput | 2 beam samples a cycle | 2000 per 1000 cycles | bench run workload |
| latency at zero delay | at most 22 cycles | 21 | bench run latency |
| tile cells | 26,000 planned | 27,496 synthesized (NTAPS 5) | tile-r2 |
| top cells of its own | 17,000 planned | 12,198 synthesized, 17,973 placed | top-r2 |
| all cells | about 225,000 | 217,225 in all levels (sign-off), 231,629 with taps | top-r2 |
| tile utilization | 58% | 58.0% placed, 58.4% routed | tile-r2 |
| channels between tiles | at most 10 um | 7.968 to 8.016 um, tiles snapped to the M5 tracks | top-r2, `make floorplan-top` |
| SLVT share | at most 32% | 14.6% of 231,629 cells (tile 15.5%, top 3.9%) | `make check-vt` on tile-r2, top-r2 |
| DRC and LVS | no error beyond a stock block's | both levels pass | tile-r2, top-r2, sign-off |
| mutants caught | 85% and 70% | top 93.3% (28 of 30) and 95%; tile 96.7% and 100% | `signoff run --only bench,mutants,coverage` on this commit's bench |
| coverage | 90% of lines and branches | 100% and 100% on both levels | sign-off coverage |
| scan chains | 19 at the top ports | 19, all flushed | `make check-scan-shift` |

## Status

Both levels are signed off in the working build: `signoff run` gave SIGNOFF
PASS on run tile-r2 (28 checks passed, the rest not applicable) and on run
top-r2 (30 passed; frozen, antenna, rebuilt and record not applicable, the
last since that run wrote the record), and the project's own checks passed
on the same databases.

`make signoff THREADS=8` on a clean checkout (run rel-1) rebuilt both levels
from the committed files, ECO stage included, and gave SIGNOFF PASS on
bf_tile (28 passed, record 16 of 16) and on bf_top (31 passed, record 17 of
17), and then passed every check of `make checks`. Its slack, IR drop and power
figures of both levels equal those above. The checkout was of commit 1d2e594 and was fast-forwarded to commit
86db094 while the tile's sign-off ran; that commit changed only
runs/signoff.csv (the bf_top row), signoff/pending and the layout picture,
which no flow stage reads, so the top's sign-off compared against the
recorded row.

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
  updated guides), fill and a GDS merged with the tile's. Every miss of run
  top-r1 (hold at FF, data and clock slew, IR drop) is closed on run top-r2;
  the record Top routing, ECO and finish gives each cause and fix.
- The hand-off views of both levels (`make views` on runs tile-r2 and
  top-r2): GDS, LEF, Liberty per corner, netlist, SPEF per corner and a
  hand-off SDC of each mode that reads no other file, with the mean register
  arrival of each corner written in. `make check-handoff` reads them in a
  clean sta session and gave sign-off's slack to 0.1 ps (record Hand-off
  constraints).
- The project's own checks: flat timing and flat core_clk skew across the
  hierarchy, SLVT share, floorplan (tile utilization, channels), the
  four-state simulation after reset and the scan shift through all chains,
  each seen to fail on a planted fault.

Open and weak points:
- The ECO stage still detail-routes every net again from the guides. An
  incremental route that kept the other wires reached no marker on a copy of
  run top-r2 with 273 nets cleared, but took 102 minutes against 32 for the
  full route (record Top closure), so a metal-only ECO after release has no
  quick route yet.
- The full route moves hold by up to 8 ps after the ECO's repair, which is
  why the ECO repairs hold to 16 ps. Run top-r4, repaired to 8 ps, ended at
  +0.2 ps at FF on a delay RAM's write data; the RAMs' timing is the kit's
  typical view, so that figure is an estimate.
- The top's IR drop on the kit's installed RAM views is 1.89% on VDD (run
  top-r4) against 2.0%, at the clock trees' root buffers beside the west tap
  RAM; the views' placeholder power (5.85 mW a delay RAM and 2.98 mW a tap
  RAM) stands on top of the specification's figures.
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
