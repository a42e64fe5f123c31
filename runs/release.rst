Release runs
============

Each release run is ``make signoff THREADS=8`` on a clean checkout of one
commit, with an empty build folder and nothing moved in the checkout during
the run.

Run rel-12
----------

Run rel-12 is not a release: ``make signoff THREADS=8`` on a clean checkout
of commit e75b862, release 1.2.2 with the bench's new ring reset case
(record Bench: a ring reset's clear of the core half), on a machine that
held no build of the project. CI's checks (``.ci/run``, 8 minutes) ran
beside its first minutes.

.. list-table::
   :header-rows: 1

   * - level
     - flow
     - sign-off
     - verdict
   * - bf_tile
     - 22.4 min (synthesis to abstract and views)
     - 6.7 min, beside the top's flow
     - SIGNOFF PASS, 29 passed (frozen, macros, antenna, rebuilt and levels not applicable), record 16 of 16
   * - bf_top
     - 46.9 min (synthesis to finish), of which the first route about 22 min and the ECO stage about 18.5 min
     - 15.6 min, beside ``make checks``
     - SIGNOFF PASS, 31 passed (frozen, antenna and rebuilt not applicable), record 17 of 17

The run took 85.6 minutes (17:33:32 to 18:59:09 UTC), against rel-11's
267.4 minutes on the earlier machine. Every sign-off figure of both levels
equals rel-11's, among them setup +60.9/+187.8/+254.4 ps and hold
+19.7/+13.3/+7.8 ps at SS/TT/FF in the top, IR drop 1.89%, power
161.5 mW, 12,116 synthesized and 17,495 placed cells. The ECO put in 207
hold buffers, the router's check over the spine found 171 markers, and
``make rule-net-coupling`` gave rel-11's 15 shapes and largest share of
9.987%. ``make pictures`` on rel-12's GDS drew both layout pictures byte
for byte as committed from rel-11. No database was compared with rel-11's,
whose build did not survive the move to this machine.

Sign-off's gate-level simulation ran the bench run ``resets``, with its new
case, on the synthesized and the final netlists from three random starts
and from all ones, and passed. ``make checks`` passed every check, with
rel-11's figures: SLVT share 14.5% of 233,743 cells; the four-state
simulation; the ring reset synchronizer (passes on the RTL, catches stage2
left unreset); the command crossing bench (92 of 92); the scan shift
through all 19 chains (17,492 flops, the longest chain 1016); both
floorplans; flat timing at SS (setup +60.9 ps, hold +16.8 ps) and FF
(setup +247.8 ps, hold +6.2 ps); flat core_clk skew 48.3 ps at SS and
36.2 ps at FF. Neither ``make views``
nor ``signoff run --release`` ran on rel-12.

Run rel-11
----------

Run rel-11 is release 1.2.2: ``make signoff THREADS=8`` on a clean checkout
of commit 3b97fd3, the ring reset mend of commit dc3c9b3 with the ECO
stage's mend of commit 7837298 and the records after them. Nothing else
ran beside it until the tile's sign-off had passed. ``signoff run
--release`` on the tile then ran beside the top's flow, ``make views``
beside the top's sign-off once ``make checks`` had ended, and ``signoff
run --release`` on the top after the run.

.. list-table::
   :header-rows: 1

   * - level
     - flow
     - sign-off
     - verdict
   * - bf_tile
     - 60.3 min (synthesis to abstract and views)
     - 14.8 min, beside the top's flow
     - SIGNOFF PASS, 29 passed (frozen, macros, antenna, rebuilt and levels not applicable), record 16 of 16
   * - bf_top
     - 162.9 min (synthesis to finish), of which the first route 83.6 min and the ECO stage 64.9 min
     - 44.0 min, beside ``make checks`` and then ``make views``
     - SIGNOFF PASS, 31 passed (frozen, antenna and rebuilt not applicable), record 17 of 17

The run took 267.4 minutes (03:53:42 to 08:21:05 UTC). The top's first
detailed route took 77.6 minutes (9.2 hours of CPU) and the ECO's detailed
route 60.0, against 71.4 and 57.0 minutes in runs rel-10 and top-r9, with
the tile's ``--release`` run beside the first route for 20 minutes.

Every database of both levels, the tile's LEF and Liberty views and both
netlists are byte for byte those that runs rel-10 and top-r9 built, and
``strmcmp`` found both GDS files equal to theirs. So rel-11's figures are
those of top-r9, given in the section Run rel-10 below: the ECO put in 207
hold buffers for 198 endpoints, left 15 shapes below the clock nets' rule
beside wires that it routed, and changed kept wires of 21 nets, and the
router's check over the spine found 171 markers on other nets.

``make checks`` passed every check: SLVT share 14.5% of 233,743 cells; the
four-state simulation; the ring reset synchronizer (passes on the RTL,
catches stage2 left unreset); the command crossing bench (92 of 92); the
scan shift through all 19 chains (17,492 flops, the longest chain 1016);
both floorplans; flat timing at SS (setup +60.9 ps, hold +16.8 ps) and FF
(setup +247.8 ps, hold +6.2 ps); flat core_clk skew 48.3 ps at SS and
36.2 ps at FF over 17,323 registers.

``make views`` wrote the hand-off views from rel-11's build in 8.5 minutes,
and they equal top-r9's but for the run name in the SDC headers and the
date line of the SPEF files (the GDS files by ``strmcmp``). ``make
check-handoff`` passed all eight sessions. ``signoff run --release`` gave
SIGNOFF PASS on the tile (29 passed, 20 minutes) and SIGNOFF PASS on the top
(31 passed, 40 minutes, 08:21 to 09:01 UTC). ``make rule-net-coupling`` on rel-11's sign-off extraction gave the
figures of top-r9:

::

  clknet_0_clk_flops_1         net4196               1      0.024   0.048      0.4826      4.83   9.987
  15 shapes on 6 clock nets beside 9 nets in 10 pairs; largest share 9.987% (clknet_0_clk_flops_1 to net4196, 0.4826 of 4.83 fF)

Run rel-10
----------

Run rel-10 was the attempt at release 1.2.2: ``make signoff THREADS=8`` on
a clean checkout of commit dc3c9b3, release 1.2.1's flow with the ring
reset's three added flops (record Release 1.2.2: ring reset after a posted
command). CI's ``.ci/run`` on a clean clone of commit 8fcf074 ran beside
its first 18 minutes and passed.

The tile took 57 minutes to its abstract, and every database, netlist and
view of it is byte for byte release 1.2's. Its sign-off gave SIGNOFF PASS
(29 passed). The top was synthesized, placed and routed again from the
changed RTL: synthesis to clock tree in 13 minutes, the route stage in 75
(detailed route 71.4 minutes, 8.8 hours of CPU, 0 violations), with
``gcell lines: none through a tile pin``. At global route the top read
+41.3 ps of setup at SS after repair and +5.0 ps of hold at FF.

The ECO stage then stopped, and the run with it, 90 minutes into the top (00:49:56 UTC):

::

  Error: route_eco.tcl, 465 net clk_flops_1_net0 stores no path with its rule CTS_NDR_5

``clk_flops_1_net0`` runs from the root buffer ``clk_flops_1`` (BUFx10) to
``clkbuf_0_clk_flops_1`` (BUFx12f), which the new placement put beside it.
Its wire is a 72 nm M2 hop between the two pins, and the router tapers all
of it, so no shape carries the rule. The ECO stage reads a rule-carrying net
with no rule path as one that has lost its taper marks and stops, since it
could not tell the tapers from the rest. A net that lies within 1 um is now
taken as all taper and named in the log (commit 7837298). On rel-10's
routed top that proc names this net alone (0.100 x 0.022 um) and keeps
the other 34 rule nets as before, and a long signal net given the rule
still stops it.

Run top-r9 continued rel-10's build in the working folder from the ECO
stage, with that commit. Its ECO put in 207 hold buffers for 198
endpoints, routed 432 nets that had lost their wires and changed kept wires
of 21 nets, none of them clock nets. Its detailed route took 57.0 minutes
and ended with no violation. The clock rule check found no router marker
on the rule nets and 15 shapes below the rule beside wires routed there
(22 in release 1.2.1), and the router's check over the spine found 171
markers on other nets (157 in release 1.2.1).

Then ``make signoff THREADS=8`` went on from the ECO's result in the same
folder (01:02 to 02:48 UTC). The tile's sign-off gave SIGNOFF PASS (29
passed) again, the top's gave SIGNOFF PASS (31 passed; frozen, antenna and
rebuilt not applicable) with record 17 of 17 against release 1.2.1's rows,
and ``make checks`` passed every check, the command crossing bench with 92
of 92 cases and the scan shift through all 19 chains (17,492 flops, the
longest chain 1016). ``make rule-net-coupling`` gave at most 0.48 fF a pair
for the 15 shapes below the clock rule, 9.99% of ``clknet_0_clk_flops_1``'s
4.83 fF beside ``net4196``. The trunk net ``clk_trunk_centre_net0`` has the
largest coupling, 2.43 fF beside the same net, which is 8.4% of its
29.0 fF.

.. list-table::
   :header-rows: 1

   * - figure, bf_top
     - release 1.2.1 (rel-9)
     - top-r9
   * - setup SS / TT / FF, func (ps)
     - +61.0 / +190.0 / +254.3
     - +60.9 / +187.8 / +254.4
   * - hold SS / TT / FF, func and shift (ps)
     - +24.0 / +14.8 / +6.4
     - +19.7 / +13.3 / +7.8
   * - setup at SS, shift (ps)
     - +413.1
     - +485.2
   * - clock pin slew at TT
     - 41.4 ps
     - 42.3 ps
   * - drop VDD
     - 1.92%
     - 1.89%
   * - power at TT, workload run
     - 161.6 mW
     - 161.5 mW
   * - cells synthesized / placed, cell area
     - 12,236 / 18,091, 2,319.1 um2
     - 12,116 / 17,495, 2,275.1 um2
   * - routed wire length
     - 210,788 um
     - 210,176 um
   * - ECO hold buffers, shapes below the clock rule, router markers over the spine
     - 254, 22, 157
     - 207, 15, 171

On top-r9's build, ``make views THREADS=4 HANDOFF_TILE_RUN=rel-10
HANDOFF_TOP_RUN=top-r9`` wrote both hand-offs, and ``make check-handoff``
passed all eight sessions (the top: 2275 register clock pins, 45 of them
spare flops on their tie net; shift at FF setup +699.4 ps, hold +7.8 ps).

Top-r9 is not a clean-checkout run, so it does not make release 1.2.2.
Its stages up to the route are those of commit dc3c9b3, which commit
7837298 leaves unchanged, and its ECO and finish are 7837298's. Runs at 8
threads have repeated byte for byte so far (rel-8 and rel-9), so a
clean-checkout run of 7837298 or a later commit with the same flow is
expected to build the same databases. Run rel-11, in the section above, is
that run.

Run rel-9
---------

Run rel-9 is release 1.2.1: ``make signoff THREADS=8`` on a clean checkout of
commit a3e6840, the tree of run rel-8 with the top's slack and exception
rows of runs/signoff.csv recorded on rel-8's build. Nothing else ran beside
it until the tile's sign-off had passed. ``signoff run --release`` on the
tile then ran beside the top's flow, and ``make views`` beside the top's
sign-off once ``make checks`` had ended. ``signoff run --release`` on the
top ran after the run.

.. list-table::
   :header-rows: 1

   * - level
     - flow
     - sign-off
     - verdict
   * - bf_tile
     - 60.5 min (synthesis to abstract and views)
     - 13.8 min, beside the top's flow
     - SIGNOFF PASS, 29 passed (frozen, macros, antenna, rebuilt and levels not applicable), record 16 of 16
   * - bf_top
     - 135.3 min (synthesis to finish), of which the first route 69.0 min and the ECO stage 52.1 min
     - 42.0 min, beside ``make checks`` (about 30 min) and then ``make views``
     - SIGNOFF PASS, 31 passed (frozen, antenna and rebuilt not applicable), record 17 of 17

The run took 239.1 minutes (16:22:59 to 20:22:07 UTC), against 104.5 for
rel-7. The top's first detailed route took 64.8 minutes (7.5 hours of CPU)
and the ECO's detailed route 44.9, against 72 and 49 minutes in rel-8,
whose first two hours shared the cores with a second build. The tile,
whose databases are those of release 1.2, took 60.5 minutes against 31.5 in
rel-7 (its detailed route 24.4 minutes), with the cores to itself, so this
machine now runs the same flow about twice as slowly. We have not found
why.

Every database of both levels, the tile's LEF and Liberty views and both
netlists are byte for byte those of rel-8, and so the tile's are those of
release 1.2. ``strmcmp`` found both GDS files equal to rel-8's. So rel-9's
figures are rel-8's, given in the section Run rel-8 below, and the top's
ECO again found 204 hold endpoints and put in 254 hold buffers, left 22
shapes below the clock nets' rule beside wires that it routed, and changed
kept wires of 19 nets. The router's check over the spine found 157 markers
on other nets, as in rel-8.

``make checks`` passed every check, with the figures of rel-8's ``make
checks-final``: SLVT share 14.4% of 234,339 cells; the four-state
simulation; the ring reset synchronizer (passes on the RTL, catches stage2
left unreset); the command crossing bench (76 of 76); the scan shift through
all 19 chains (17,489 flops); both floorplans; flat timing at SS (setup
+61.0 ps, hold +16.8 ps) and FF (setup +254.3 ps, hold +6.2 ps); flat
core_clk skew 56.7 ps at SS and 39.6 ps at FF over 17,320 registers.

``make views`` wrote the hand-off views from rel-9's build, and they equal
rel-8's but for the run name in the SDC headers and the date line of the
SPEF files (the GDS files by ``strmcmp``). ``make check-handoff`` passed all eight sessions (both levels,
both modes, SS and FF), with the sign-off's slacks to 0.1 ps. ``signoff run
--release`` gave SIGNOFF PASS on the tile (29 passed) and SIGNOFF PASS on the
top (31 passed). ``make rule-net-coupling`` on rel-9's sign-off extraction gave
at most 0.49 fF a pair for the 22 shapes below the clock rule:

::

  clknet_0_clk_flops_0         _01378_               3      0.024   0.048      0.4877      5.00   9.760
  22 shapes on 6 clock nets beside 8 nets in 9 pairs; largest share 9.760% (clknet_0_clk_flops_0 to _01378_, 0.4877 of 5.00 fF)

This is more than release 1.2's 0.063 fF, on the top's new routing. Sign-off
times it as grounded capacitance, and no crosstalk analysis was run.

Run rel-8
---------

Run rel-8 was the attempt at release 1.2.1: ``make signoff THREADS=8`` on a
clean checkout of commit 0e875cb, release 1.2's flow with the two command
crossing mends (record Release 1.2.1: command crossing). For its first two
hours a build of the same tree in the working folder (top-r8) ran beside it
with 8 threads, until it was stopped in the top's detailed route. CI's
``.ci/run`` on a clean clone of the same commit, with an empty HOME, ran
beside it from 13:09 to 13:31 UTC and passed. ``signoff run --release`` on
the tile ran beside the top's flow and gave SIGNOFF PASS (28 passed).
``signoff run --release`` on the top and ``make views`` ran beside the top's
sign-off and ``make checks``. The top's ``--release`` run was stopped in its
DRC, to free the cores for the sign-off, and was not run again, since the
top fails ``record``.

.. list-table::
   :header-rows: 1

   * - level
     - flow
     - sign-off
     - verdict
   * - bf_tile
     - 84.1 min (synthesis to abstract and views), beside top-r8
     - 20.1 min, beside the top's flow
     - SIGNOFF PASS, 28 passed (lock, frozen, macros, antenna, rebuilt and levels not applicable), record 16 of 16
   * - bf_top
     - 155.1 min (synthesis to finish), of which the first route 77.4 min and the ECO stage 56.3 min
     - about 50 min, beside ``make checks``, ``make views`` and a second sign-off
     - SIGNOFF FAIL, 29 passed, failed: record (lock, frozen, antenna and rebuilt not applicable)

The top failed ``record`` on three of its 17 figures, and on nothing else:

::

  fail excepted_endpoints: 692, recorded as 696 (within 0.02)
  fail max_delays_ns: 10.641, recorded as 9.7 (within 0.194)
  fail setup_slack_ns: 0.060957, recorded as 0.08228 (within 0.0188)

The first two are the change itself: the event synchronizer of
``load_abandoned`` is gone, and the constraints carry the new 941.2 ps
bound beside the 9.7 ns one. The SS setup slack is 21.3 ps below release
1.2's, on a new placement of the top. The figures had not been recorded on
a build of the change before the run, since top-r8 was stopped before its
sign-off. They were then recorded on rel-8's build with ``signoff run
--only slack,exceptions,sdc,constrained --record``, which renews those
checks' rows of runs/signoff.csv.

``make checks`` stopped on ``check-scan-shift``: its Verilator build took
longer than the check's 420 s time-out, while the top's sign-off, the second
sign-off and ``make views`` shared the cores, so the floorplan, flat timing
and flat skew checks did not run in the release run. ``make checks-final``
was run again on the same build afterwards (below). The slowness is the
machine's: the top's first detailed route took 72 minutes (8.7 hours of
CPU), against 27 minutes for a whole route in earlier records, and the ECO's
detailed route 48 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - bf_tile
     - bf_top
   * - setup SS / TT / FF, func (ps)
     - +61.3 / +244.8 / +311.6
     - +61.0 / +190.0 / +254.3
   * - hold SS / TT / FF, func and shift (ps)
     - +16.7 / +11.6 / +6.2
     - +24.0 / +14.8 / +6.4
   * - setup SS / TT / FF, shift (ps)
     - +5,642.6 / +5,743.1 / +5,798.6
     - +413.1 / +567.7 / +652.4, on the command paths under the 941.2 ps bound
   * - clock pin slew at TT
     - 46.4 ps
     - 41.4 ps
   * - drop VDD
     - 0.25%
     - 1.92% (kit's RAM views)
   * - power at TT, workload run
     - 10.43 mW
     - 161.6 mW with the tiles
   * - cells synthesized / placed, cell area
     - 27,496 / 27,031, 3,597.3 um2
     - 12,236 / 18,091, 2,319.1 um2
   * - routed wire length
     - 96,501 um
     - 210,788 um

The top's ECO found 204 hold endpoints and put in 254 hold buffers. Its
check of the clock nets' rule found no router marker on those nets and
reported 22 shapes below the rule beside wires that it routed, as in
release 1.2, and the router changed kept wires of 19 nets, which its log
counts as one clock net among them. The router's check over the
spine found 157 markers on other nets. ``make check-handoff`` passed all
eight sessions on rel-8's hand-off views.

``make checks-final``, run again on rel-8's build beside CI, passed every
check: SLVT share 14.4% of 234,339 cells (tile 15.3%, top 4.1%); the
four-state simulation after reset; the ring reset synchronizer; the
command crossing bench (76 of 76); the scan shift through all 19 chains
(17,489 flops, chains 16 and 17 now of 1014 flops each and chain 18 of
173); both floorplans; flat timing at SS (setup +61.0 ps, hold +16.8 ps)
and FF (setup +254.3 ps, hold +6.2 ps), with ``run`` at +123.4 ps setup at
SS and +130.4 ps hold at FF and ``swap`` at +459.9 ps and +69.4 ps; flat
core_clk skew 56.7 ps at SS and 39.6 ps at FF over 17,320 registers.

Run rel-7
---------

Run rel-7 is release 1.2: ``make signoff THREADS=8`` on a clean checkout of
commit 8f89b92, the flow of run rel-6 with the hand-off check corrected.
For its first 20 minutes ``signoff run --release`` on rel-6's two levels
ran beside it.

.. list-table::
   :header-rows: 1

   * - level
     - flow
     - sign-off
     - verdict
   * - bf_tile
     - 31.5 min (synthesis to abstract and views)
     - 7.6 min, beside the top's flow
     - SIGNOFF PASS, 29 passed (frozen, macros, antenna, rebuilt and levels not applicable), record 16 of 16
   * - bf_top
     - 56.1 min (synthesis to finish), of which the ECO stage 21.1 min
     - 16.7 min, beside ``make checks`` (9.3 min)
     - SIGNOFF PASS, 31 passed (frozen, antenna and rebuilt not applicable), record 17 of 17

The run took 104.5 minutes (15:59:50 to 17:44:20 UTC). ``make checks``
passed every check: SLVT share 14.4% of 234,084 cells (tile 15.3%, top
3.9%); the four-state simulation after reset; the ring reset synchronizer
(passes on the RTL, catches stage2 left unreset); the scan shift through
all 19 chains (17,496 flops); both floorplans, with their spare judges (15
groups and 255 cells a level, farthest free row site 14.7 um in the tile
and 29.8 um in the spine); flat timing at SS (setup +61.3 ps, hold
+16.8 ps) and FF (setup +231.3 ps, hold +6.2 ps), with ``run`` at +96.5 ps
setup and +286.3 ps hold at SS and +423.2 ps and +141.3 ps at FF, and
``swap`` at +448.8 ps and +137.2 ps at SS and +631.6 ps and +63.1 ps at FF;
flat core_clk skew 53.5 ps at SS and 36.3 ps at FF over 17,323 registers.

Every database of both levels, the tile's LEF and Liberty views and both
netlists are byte for byte those of rel-6, and so of tile-r3 and top-r7;
the SPEF files differ only in their date line, and ``strmcmp`` found both
GDS files equal to rel-6's. The tile's flow took 31.5
minutes against 25.7 in rel-6, since the two ``--release`` runs shared the
cores with it.

The top's route stage printed ``gcell lines: none through a tile pin``.
Its ECO found 238 hold endpoints and put in 243 hold buffers and 2 repair
buffers, routed 488 nets that had lost their wires, changed 16 kept wires
(no clock net) and made no DRT-1231 retry; its detailed route took
19.3 minutes. Its check of the clock nets' rule found no router marker
on those nets and reported 22 shapes below the rule beside wires that it
routed, as in top-r7. The router's check over the spine found 164 markers
on other nets (116 end-of-line keep-out, 30 spacing, 11 end-of-line
spacing, 5 corner spacing, 2 minimum width, on M2 to M5). A probe ran the
same check on rel-6's first-route database, before any ECO, whose own
detailed route had ended with 0 violations: it found the same 164 markers,
so the ECO did not make them. Sign-off's DRC passes on the GDS; we did not
examine each marker.

.. list-table::
   :header-rows: 1

   * - figure
     - bf_tile
     - bf_top
   * - setup SS / TT / FF, func (ps)
     - +61.3 / +244.8 / +311.6
     - +82.3 / +204.3 / +271.8
   * - hold SS / TT / FF, func and shift (ps)
     - +16.7 / +11.6 / +6.2
     - +24.3 / +15.3 / +7.3
   * - setup SS / TT / FF, shift (ps)
     - +5,642.6 / +5,743.1 / +5,798.6
     - +4,022.5 / +4,218.1 / +4,321.9
   * - worst setup at SS
     - ``active_tap[1]`` to ``beam_fir[0]`` product
     - ``adc_valid[1]`` to ``u_port.run``
   * - worst hold at FF
     - ``word0_tap[3]`` shadow tap to ``u_window.shift[15]`` SI
     - ``ring_in_valid`` to ``u_control.u_ring_if.stage_valid[0]``
   * - clock pin slew at TT
     - 46.4 ps, ``u_window.shift[1].u_sample.q[11]`` behind a clock gate clone (ICGx1, 5 flops)
     - 47.6 ps, ``u_tap_pipeline.out_data[45]`` behind ``clkbuf_3_7_0_clk_flops_2`` (BUFx12f, 12 flops)
   * - drop VDD / VSS
     - 0.25% / 0.27%
     - 1.94% / 1.74% (kit's RAM views)
   * - power at TT, workload run
     - 10.43 mW
     - 161.5 mW with the tiles
   * - cells placed (spares, clock gate clones), cell area
     - 27,031 (255, 54), 3,597.3 um2
     - 17,836 (255, 68), 2,307.9 um2
   * - utilization placed / routed, with and without spares
     - 58.8% and 58.3% / 59.2% and 58.7%
     - not applicable
   * - worst data slew at SS
     - 256.1 ps, a clock gate clone's ``SE``
     - 304.3 ps, ``place4581/Y``

After the run, on its build: ``make views THREADS=4`` built both hand-offs
(``HANDOFF_TILE_RUN=rel-7 HANDOFF_TOP_RUN=rel-7``) in 3.1 minutes, ``make
check-handoff`` passed all eight sessions (each level: 45 spare flops on
their tie net, no other register without a clock), and ``signoff run
--release`` gave SIGNOFF PASS on bf_tile (29 passed, record 16 of 16) and
on bf_top (31 passed, record 17 of 17), each with its own ``--out``.
runs/signoff.csv was not written again: rel-7's sign-off figures equal the
rows that tile-r3 and top-r7 recorded, to the file's six digits. The layout
pictures in runs/ were drawn from tile-r3's and top-r7's GDS, which equal
rel-7's.

Run rel-6
---------

Run rel-6 was the first attempt at release 1.2: ``make signoff THREADS=8`` on
a clean checkout of commit e062d7a, the flow of runs tile-r3 and top-r7
(record Release 1.2 rebuild). Nothing else ran beside it.

.. list-table::
   :header-rows: 1

   * - level
     - flow
     - sign-off
     - verdict
   * - bf_tile
     - 25.7 min (synthesis to abstract and views)
     - 7.4 min, beside the top's flow
     - SIGNOFF PASS, 29 passed (frozen, macros, antenna, rebuilt and levels not applicable), record 16 of 16
   * - bf_top
     - 56.8 min (synthesis to finish), of which the ECO stage 22.8 min
     - 18.3 min, beside ``make checks`` (10.6 min)
     - SIGNOFF PASS, 31 passed (frozen, antenna and rebuilt not applicable), record 17 of 17

The run took 101 minutes (14:03:47 to 15:44:51 UTC), and ``make checks``
passed every check with the figures of the rebuild. Every database of both
levels, the tile's LEF and Liberty views and the top's netlist are byte for
byte those of tile-r3 and top-r7, and ``strmcmp`` found both GDS files equal
to theirs. The top's route stage printed ``gcell lines: none through a tile
pin``, and its ECO made no DRT-1231 retry (0 in the log); its detailed route
took 20.8 minutes (22.8 in top-r7, on the same database).

``make views THREADS=4`` then built both hand-offs in 3.4 minutes, but
``make check-handoff`` failed in all eight sessions:

::

  FAIL  bf_tile func SS: 1956 register clock pins, 45 without a rising clock edge
  FAIL  bf_top func SS: 2279 register clock pins, 45 without a rising clock edge

The 45 are each level's spare flops, whose clock pins are on their group's
tie net by design. The hand-off check had not been run on a build with
spares. It now counts a spare flop on its tie net apart and fails on any
other register clock pin without a clock. A probe showed a second gap: a
clock pin on an undriven net has an arrival of 0 and no clock, so the old
check counted it as clocked; the check now asks for the pin's clock as
well. On rel-6's hand-off the corrected check passed all eight sessions
(``2279 register clock pins, 45 of them spare flops on their tie net, 0
others without a rising clock edge``), and on a copy of the top's netlist
with ``u_port.run``'s clock moved to a tie net and one spare flop's clock
on an undriven net it failed, naming both pins. That correction is commit
8f89b92, and release 1.2 was made again from it as run rel-7. The databases
do not depend on the check, so rel-7 rebuilt the same ones.

``signoff run --release`` on rel-6's build, each level with its own
``--out``, gave ``SIGNOFF PASS bf_tile: 29 passed`` and ``SIGNOFF PASS
bf_top: 31 passed``; both ran beside the first 20 minutes of rel-7.

Run rel-5
---------

Run rel-5 is release 1.1: ``make signoff THREADS=8`` on a clean checkout of
commit 0423dc8, the flow of release 1.0 with the tree stage's stop on clock
pin slew and the incremental ECO route (record Top closure, section
Incremental ECO route). Beside its first 45 minutes ran the top's sign-off
of run top-r6, two router checks of 4 threads and the landing checks
(``.ci/run``) of the same commit, which passed.

.. list-table::
   :header-rows: 1

   * - level
     - flow
     - sign-off
     - verdict
   * - bf_tile
     - 33.8 min (synthesis to abstract and views)
     - 8.1 min
     - SIGNOFF PASS, 29 passed (frozen, macros, antenna, rebuilt and levels not applicable), record 16 of 16
   * - bf_top
     - 50.0 min (synthesis to finish)
     - 18.8 min
     - SIGNOFF PASS, 31 passed (frozen, antenna and rebuilt not applicable), record 17 of 17

The run took 121 minutes, ``make checks`` (10.2 min) included, which passed
every check: SLVT share 14.5% of 232,127 cells; the four-state simulation
after reset; the ring reset synchronizer (passes on the RTL, catches stage2
left unreset); the scan shift through all 19 chains; both floorplans; flat
timing at SS (setup +49.0 ps, hold +19.4 ps) and FF (setup +252.3 ps, hold
+6.0 ps), with ``run`` at +136.3 ps setup (SS) and +167.5 ps hold (FF) and
``swap`` at +452.6 ps and +67.2 ps; flat core_clk skew 74.6 ps at SS and
50.5 ps at FF over 17,323 registers.

The tile's databases, views and GDS, and the top's databases up to the
routed one (``6_1_route.odb``), are byte for byte those of run rel-4; the
SPEF and GDS differ only in their date stamps. The top's ECO found the same
262 hold endpoints and put in the same 286 buffers, and its incremental
route ran as in run top-r6: 587 nets routed, 34 kept wires changed (2 clock
nets), markers 999, 76, 48 and 0 after its four passes, 17.2 minutes of
detailed route by the router's total (27.3 in rel-4); the ECO stage took
19.1 minutes against 29.4 in rel-4.
The top's sign-off figures equal top-r6's:

.. list-table::
   :header-rows: 1

   * - figure
     - bf_tile
     - bf_top
   * - setup SS / TT / FF, func (ps)
     - +82.6 / +267.0 / +329.4
     - +49.0 / +186.4 / +252.3
   * - hold SS / TT / FF, func and shift (ps)
     - +19.3 / +12.7 / +6.2
     - +23.7 / +14.5 / +6.0
   * - worst setup at SS
     - ``active_tap[3]`` to ``beam_fir[1]`` product
     - ``u_port.swap_strobe`` to ``u_delay3.u_b1.q[5]``
   * - worst hold at FF
     - ``beam_taps[0].u_taps.word1_tap.u_shadow_tap.q[2]`` to ``active_tap[4]`` SI
     - ``u_delay2.u_history.q[31]`` to ``u_delay2.u_sram.u_ram/wdata_in[31]`` (an estimate)
   * - clock pin slew at TT
     - 50.1 ps
     - 47.4 ps, ``u_delay1.u_history.q[3]``
   * - drop VDD / VSS
     - 0.38% / 0.43%
     - 1.89% / 1.72% (kit's RAM views)
   * - power at TT, workload run
     - 10.28 mW
     - 160.3 mW with the tiles
   * - cells placed, cell area
     - 26,707, 3,549.3 um2
     - 18,471, 2,325.4 um2
   * - worst data slew at SS
     - 218.0 ps, ``_48947_/B``
     - 307.2 ps, ``place4525/Y``

After the run, on its build: ``make views THREADS=4`` built both hand-offs
(``HANDOFF_TILE_RUN=rel-5 HANDOFF_TOP_RUN=rel-5``), ``make check-handoff``
passed (record Hand-off constraints), and ``signoff run --release`` gave
SIGNOFF PASS on bf_tile (29 passed, record 16 of 16) and on bf_top (31
passed, record 17 of 17), each with its own ``--out``. ``signoff run
--record`` on each level wrote runs/signoff.csv: the tile's row did not
change, and the top's row took rel-5's figures. ``make pictures`` drew the
layout pictures in runs/.

Run rel-4
---------

Run rel-4 is release 1.0: ``make signoff THREADS=8`` on a clean checkout of
commit 7a2f7ea. The tile's flow is that of run tile-r2; the top's is that of
run top-r4 with the route stage's rename of the 69 clock nets and the ECO's
name check (record Top closure, section Cause of the hold loss). Run rel-3
ran beside it at a lower priority for its first 53 minutes.

.. list-table::
   :header-rows: 1

   * - level
     - flow
     - sign-off
     - verdict
   * - bf_tile
     - 32.5 min (synthesis to abstract and views)
     - 8.4 min
     - SIGNOFF PASS, 29 passed (frozen, macros, antenna, rebuilt and levels not applicable), record 16 of 16
   * - bf_top
     - 71.7 min (synthesis to finish)
     - 22.9 min
     - SIGNOFF PASS, 31 passed (frozen, antenna and rebuilt not applicable), record 17 of 17

The run took 147 minutes, ``make checks`` (11.5 min) included, which passed
every check: SLVT share 14.5% of 232,127 cells; the four-state simulation
after reset; the ring reset synchronizer (passes on the RTL, catches stage2
left unreset); the scan shift through all 19 chains; both floorplans; flat
timing at SS (setup +51.7 ps, hold +19.4 ps) and FF (setup +249.1 ps, hold
+3.4 ps), with ``run`` at +135.8 ps setup (SS) and +166.4 ps hold (FF) and
``swap`` at +454.7 ps and +68.0 ps; flat core_clk skew 77.8 ps at SS and
52.5 ps at FF over 17,323 registers.

The tile's figures equal run tile-r2's in every recorded figure. The top
reached its ECO with the same routed database as run top-r4 (clock nets
renamed), and its ECO found the same 262 hold endpoints and put in the same
286 buffers as run top-r5. Its sign-off figures equal top-r5's:

.. list-table::
   :header-rows: 1

   * - figure
     - bf_tile
     - bf_top
   * - setup SS / TT / FF, func (ps)
     - +82.6 / +267.0 / +329.4
     - +51.7 / +183.6 / +249.1
   * - hold SS / TT / FF, func and shift (ps)
     - +19.3 / +12.7 / +6.2
     - +24.9 / +14.3 / +3.4
   * - worst hold at FF
     - ``beam_taps[0].u_taps.word1_tap.u_shadow_tap.q[2]`` to ``active_tap[4]`` SI
     - ``u_delay0.u_slot.q[3]`` to ``u_delay0.u_sram.u_ram/waddr_in[1]`` (an estimate)
   * - clock pin slew at TT
     - 50.1 ps
     - 47.5 ps, ``u_delay1.u_history.q[3]``
   * - drop VDD / VSS
     - 0.38% / 0.43%
     - 1.89% / 1.72% (kit's RAM views)
   * - power at TT, workload run
     - 10.28 mW
     - 160.3 mW with the tiles
   * - cells placed, cell area
     - 26,707, 3,549.3 um2
     - 18,471, 2,325.4 um2
   * - worst data slew at SS
     - 218.0 ps, ``_48947_/B``
     - 311.5 ps, ``place4645/Y``

After the run, on its build: ``make views THREADS=4`` built both hand-offs
(``HANDOFF_TILE_RUN=rel-4 HANDOFF_TOP_RUN=rel-4``), ``make check-handoff``
passed (record Hand-off constraints), and ``signoff run --release`` gave
SIGNOFF PASS on bf_tile (29 passed, record 16 of 16) and on bf_top (31
passed, record 17 of 17), each with its own ``--out``. ``signoff run
--record`` on each level wrote both rows of runs/signoff.csv. ``make
pictures`` drew the layout pictures in runs/.

Run rel-3
---------

Run rel-3 ran the flow of commit 96f9457: the route stages of both levels
renamed the nets that share a buffer's name before writing the database and
SPEF (record Top closure, section Cause of the hold loss). It took 152
minutes, beside other runs for most of that time. The tile's route stage
renamed one scan net (``scan_input1172``), and the tile's views moved a
little (setup at TT +267.4 ps against +267.0 in tile-r2); the tile's sign-off
gave SIGNOFF PASS (29 passed). The top was synthesized and placed again on
those views and came out different from run top-r4 from the start. Its ECO
read no STA-1652 warning, found 149 hold endpoints and put in 179 buffers,
and the flow's final report read +6.4 ps of hold. The top's sign-off failed
two checks:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 175.48 ps (at most 60), u_delay0.u_shadow_delay.q[2]$_DFF_P_/CLK; 9 of 2216 pins over
   FAIL  record       15 of 17 items passed
           fail excepted_endpoints: 692, recorded as 688 (within 0.02)
           fail setup_slack_ns: 0.028005, recorded as 0.05901 (within 0.0188)

- Clock pin slew: the tree stage's slew repair ended at 101.6 ps estimated
  behind the ICGx5 ``u_delay0.u_shadow_delay.group[0].u_gate.u_icg`` after
  its eight rounds, and the stage went on. A split copies a clock gate and
  moves the far half of its sinks to the copy, but the copy stands beside
  the original: the copy ``..._split12_split17`` at (164, 102) um drove one
  flop at (54, 99) um over 30 fF of wire. The stage reported its worst pin
  and went on. The tree stage run again on rel-3's placement with each copy
  placed at the centre of its sinks moved the miss upstream: 107.4 ps
  estimated behind the leaf buffer ``clkbuf_2_1__f_clk_gates_1`` (BUFx24),
  whose net then reached the scattered copies. That change is not in the
  flow. The stage now stops when the worst pin is over 46 ps estimated
  (routing added up to 18%, and 54 ps is the 10% margin). Run on rel-3's
  placement it stopped with 101.6 ps; run top-r4's tree ended at 39.7 ps,
  which passes it. That stop came after commit 7a2f7ea.
- Record: setup at SS was +28.0 ps against the recorded +59.0 ps of top-r4,
  more than 2% of the period away, and the exception count covered 692
  endpoints against 688 in the recorded netlist.
- Hold: +19.3 ps at SS, +11.0 at TT and +3.9 at FF, each at the ring input
  ``ring_in_valid``; power 160.4 mW; drop 1.88% (VDD) and 1.72% (VSS) on the
  kit's RAM views; worst data slew at SS 306.0 ps.

Since the tile's fix alone moved the top's figures past the record, the tile
went back to the flow of run tile-r2 (commit 7a2f7ea), with the top's rename
and the ECO's name check kept.

Run rel-2
---------

Run rel-2 was the attempt at release 1.0: ``make signoff THREADS=8`` on a clean
checkout of commit 99efa42, with an empty build folder and nothing moved in
the checkout during the run. It rebuilt both levels from the committed files
and signed off the tile, but the top's sign-off failed, so ``make checks``,
``make views`` and ``signoff run --release`` were not run on it and release
1.0 was not made.

.. list-table::
   :header-rows: 1

   * - level
     - flow
     - sign-off
     - verdict
   * - bf_tile
     - 26.8 min (synthesis to abstract and views)
     - 8.9 min
     - SIGNOFF PASS, 29 checks passed, record 16 of 16
   * - bf_top
     - 63.7 min (synthesis to finish)
     - 24.5 min
     - SIGNOFF FAIL: electrical and record; 29 checks passed

The whole run took 124 minutes. The tile's figures equal those of run tile-r2
in every recorded figure (setup +82.6 ps at SS, hold +6.2 ps at FF, drop
0.38% and 0.43%, 10.28 mW).

Failures of the top in rel-2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's flow differed from run top-r4 only in the ECO's hold margin, raised
from 8 to 16 ps after top-r4 had ended at +0.2 ps at FF. The ECO then put in
871 hold buffers (96 in top-r4) and touched 1,688 nets:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst place4645/Y 0.3372 ns (at most 0.32)
   FAIL  record       16 of 17 items passed
           fail cell_area_um2: 2368, recorded as 2283.5 (within 45.7)

- ``place4645/Y`` had 310 ps at SS in run top-r4, and the full detailed route
  around the extra buffers gave its net 337 ps.
- The cell area grew 3.7% with the hold buffers.
- Hold at FF did not follow the margin: +0.7 ps, again at a delay RAM's write
  data (``u_delay2.u_history.q[7]`` to ``u_delay2.u_sram.u_ram/wdata_in[7]``),
  behind a chain of six BUFx2 hold buffers. The ECO had repaired every path
  to +16.0 ps on the old wires, and the flow's own report after the finish
  read -2.7 ps at FF. The write-data paths of the delay RAMs lose about as
  much hold in the full detailed route as the ECO gives them, so the margin
  is not the cure; the cause was not found in this run.

.. list-table::
   :header-rows: 1

   * - sign-off figure, bf_top
     - top-r4 (ECO hold margin 8 ps)
     - rel-2 (16 ps)
   * - setup SS / TT / FF (ps)
     - +59.0 / +186.9 / +251.7
     - +49.9 / +184.9 / +250.1
   * - hold SS / TT / FF (ps)
     - +19.6 / +11.4 / +0.2
     - +21.3 / +12.7 / +0.7
   * - worst clock pin slew at TT
     - 47.6 ps
     - 48.5 ps, ``u_pair1.u_a2.q[21]``
   * - worst data slew at SS
     - 310.2 ps, ``place4645/Y``
     - 337.2 ps, the same pin (limit 320)
   * - drop VDD / VSS, kit's RAM views
     - 1.89% / 1.72%
     - 1.89% / 1.72%
   * - power at TT
     - 160.3 mW
     - 160.4 mW
   * - cell area
     - 2,311.5 um2
     - 2,368.0 um2

The ECO's hold margin went back to 8 ps (commit e52f033), which is the flow
of run top-r4. Its sign-off was then repeated with ``--record`` on the same
top-r4 build, and the table of targets gives those figures. Release 1.0 needs
a clean-checkout run of that flow.

``signoff run --release`` then ran on that working build (tile of run tile-r2,
top of run top-r4): SIGNOFF PASS on bf_tile (29 passed; frozen, macros,
antenna, rebuilt and levels not applicable) and on bf_top (31 passed, record
17 of 17; frozen, antenna and rebuilt not applicable). That build is not a
clean checkout, so it does not stand in for the release run.
