Release 1.2 rebuild
===================

Release 1.1 (run rel-5) had no spare cell at either level, so it could not
take a metal-only ECO, and it kept four faults that any rebuild meets. Spare
cells place both levels again, so every fix went into that one rebuild:
spare cells, the tile's post-route name clash, clock gates bounded before
the tree, a checked ECO route on the clock nets' rule, and the upper tile
row clear of the router's gcell lines. This record gives each failing case
before and after. The rebuilt levels were run as tile-r3 and top-r7, both at
``THREADS=8`` in one build folder, each stage restarted from the one that
changed. Release 1.2 was made from the same flow by run rel-7 (record
Release runs), whose databases equal these byte for byte.

Spare cells
-----------

Each level has 15 groups of 16 cells and a tie cell (the mix and count are
derived in the specification, section Spare cells). The groups are made and
fixed in the placement stage ahead of global placement
(``flow/common/spares.tcl``), every input on the group's ``TIELOx1``.

The first trial placed them in the tile at 4 threads, before the clock gate
clones were added. ``global_connect``
leaves dont_touch cells alone, and the stage stopped on 420 unconnected
supply pins (the 210 combinational spares), so the supplies are connected
before the marks are set. The project's constraint check then stopped on 45
unclocked register pins, the spare flops, whose clocks are tied low. It now
lets spare flops alone stand unclocked. The top's tie repair
(``repair_tie_fanout``) left the dont_touch tie nets whole: 34 pins each.

On that placed tile, with its one clashing net renamed, ``signoff run
--only equiv,rtl,structure,gatesim`` passed every check with no entry for
the spares:

::

  PASS  structure    6 of 6 items passed, 17 s
  PASS  equiv        5 of 5 items passed, 27 s
  PASS  rtl          6 of 6 items passed, 70 s
  PASS  gatesim      16 of 16 items passed, 258 s

``signoff run --early`` on the placed tile passed as well (``constrained``
19 of 19). The own checks treat the spares by name: the scan swap leaves
spare flops plain, so the chains, the scan shift and the scan flop count
never see them; the floorplan check excludes them from its scan flop rule
and holds each one FIRM, tied and unloaded, and measures the farthest free
row site from a group. In the top a single line of 13 groups left a site
31.1 um from the nearest one, 15 groups 29.8 um.

CI runs the floorplan check on the placed tile, and ``make checks`` on both
final levels. Its spare judges failed on rel-5's placed databases, which
have no spares (``spare cells: 0 groups``, and every distance infinite), and
on a copy of the placed tile with one spare input untied and one spare flop
left PLACED:

::

  FAIL  every spare is FIRM, tied and unloaded (2 not: {spare_03_flop0 PLACED} {spare_07_nand1/A untied})

That copy needed both marks cleared first: the database refuses to
disconnect a pin of a dont_touch cell or net (ODB-0370, ODB-0372), which an
ECO that takes a spare must do as well (integration notes, section ECO
capacity).

Tile name clash
---------------

``insert_buffer`` gave a scan buffer's net the name of another buffer
(``scan_input1172`` in rel-5). The route stage wrote that name into the
database and the SPEF, the hold repair read no parasitics for the net
(STA-1652) and timed it as a bare pin. The tile's route stage now renames
such nets before it writes, and its hold repair checks the names first
(``check_unique_names``) and stops on a clash: on rel-5's routed tile it
stopped with ``1 nets share a name with an instance, so their parasitics
would not read back: scan_input1172``.

We ran the hold repair on rel-5's routed tile twice, as it was and with the
net renamed and the parasitics extracted again, so that the name is the only
difference:

.. list-table::
   :header-rows: 1

   * - hold repair, rel-5's routed tile
     - as released (name clash)
     - net renamed
   * - worst hold before repair (ps)
     - -18.0 (the unannotated scan net)
     - +3.7
   * - endpoints under the 6 ps margin
     - 10
     - 10
   * - hold buffers
     - 8
     - 7
   * - worst hold after repair, resizer (ps)
     - +6.1
     - +6.1
   * - router markers after the route
     - 0
     - 0

One buffer of the released tile went to the falsely timed scan net.

Clock gates before the tree
---------------------------

The top's tree stage split a clock gate that its largest size could not
bring under 40 ps by placing a copy beside it, which left the far flops on
their long wire. On run rel-3's placement that stopped the stage at 101.6 ps
estimated, and in rel-3's routed top a flop 110 um from its copy reached
175.5 ps at TT.

The placement stage of both levels now clones each clock gate per cluster of
its flops (``clone_clock_gates``): at most 16 flops, each within 18 um of the
cluster's median and on at most 36 um of wire, which bounds a gate's load to
about 14 fF, within reach of ``ICGx4`` at 31 ps at TT. Each clone is placed
on its cluster, on the gate's own CLK, ENA and SE nets, before the tree is
built, so the tree builder reaches and balances every clone. The tree
stage's post-tree resize stays, with its stop above 46 ps estimated. Its
split rule no longer copies clock gates, only leaf buffers.

The new tree stage on rel-3's placement (clones applied to rel-3's placed
database, then the committed ``flow/top/cts.tcl`` with rel-3's tile views,
4 threads) and on release 1.1's:

.. list-table::
   :header-rows: 1

   * - tree stage
     - rel-3 as run
     - rel-3 with clones
     - rel-5 as run
     - rel-5 with clones
   * - clock gates
     - 99
     - 167 (68 clones)
     - 99
     - 168 (69 clones)
   * - worst gate fanout, farthest flop
     - 24, 112.6 um
     - 16, 16.2 um
     - 24, 50.6 um
     - 16, 10.5 um
   * - slew repair: steps, splits
     - 232, 20
     - 177 and 11, 4 and 0 (leaf buffers)
     - 236 and 12, 15 and 1
     - 177 and 11, 5 and 0
   * - worst clock pin at TT, estimated
     - 101.6 ps, ICGx5, stage stopped
     - 39.7 ps, ICGx2
     - 39.7 ps
     - 39.5 ps

The rel-5 columns ran the stage with the gate split still in place (no gate
was split with clones). In the rebuilt top (top-r7) the stage added 68
clones, made 170 and 12 size steps and 3 buffer splits, and ended at 39.9 ps
estimated behind ``u_delay0.u_history.group[1].u_gate.u_icg``, an
``ICGx2``, and the estimated flat skew at SS fell from 69.9 ps (rel-5) to
45.4 ps. In
the tile, 54 clones took the farthest flop of any gate from 31.6 um to
17.2 um.

ECO route and the clock rule
----------------------------

The first route gives 37 clock nets a rule of double spacing: the trunk's
``clock_trunk`` and the tree builder's rules on the trees' roots (35 in
top-r7). The ECO stage reads that database back and routes the nets it
touched incrementally. With the rules kept, its route stalled on markers at
the trunk's vias onto cell pins (top-r2), so it lifts them for its route.

Are the read-back markers real? We ran the router's first pass on rel-5's
routed database unchanged, rules kept, 4 threads: 81 markers (21 on M1, 59
on M2, 1 on M3), all on rule-carrying nets, and every one on a piece that
the first route had tapered at a cell pin. Within three tracks of a pin the
router keeps only the layer's spacing, and it stores those pieces as paths
without the rule. Read back, the router applies the net's rule to them as
well. The pieces stand 25 nm (M1 pads to the rails) and 27 nm (M2 pads to
the rails) from their neighbours against a rule of 36 nm and a layer
minimum of 18 nm. Every one of the 1,156 shapes stored with the rule meets
double spacing. The markers are therefore false, the first route kept its
rule, and route.tcl did not change.

``drt::check_drc`` applies a net's rule only inside a routing worker, so it
cannot see a wire closer than double spacing: with a planted wire 36 nm from
the trunk against a 48 nm rule it still gave the same markers, none on the
planted net. The ECO stage therefore measures the rule itself. It takes each
rule net's tapered pieces from its input (the route with the rules lifted
writes every wire back without its rule), and after the route, with the
rules back, it measures every other shape of those nets against all other
wires, supplies, pins, ports and obstructions at the rule's spacing, and
runs ``check_drc`` in a window round them. A router marker on a rule net, a
rule net whose wire changed, or a shape below the rule stops the stage
(``check_rule_nets``). It takes about 2.5 minutes, most of it in
``check_drc``.

Planted on rel-5's routed database before its ECO, a 0.3 um M4 wire on
``clk_trunk_west_net0`` 36 nm from a kept wire (legal at 24 nm, below the
rule's 48 nm) stopped the step as committed:

::

  rule-carrying net: clk_trunk_west_net0: 0.036 um from net _00616_ on M4, rule 0.048 um (1 on the net)
  check step stopped: 1 problem on rule-carrying nets clk_trunk_west_net0

and without the plant the step passed (``below the rule: 0``). The harness
takes the stage's procs from ``flow/top/route_eco.tcl`` and the tapered
pieces and wire signatures from the ECO's input, as the stage does; it is
not committed. On rel-5's ECO output it found what
the hand-run check had missed: 60 shapes on 7 rule nets at exactly the
layer minimum (18 nm on M3, 24 nm on M4 and M5, 32 nm on M6) against wires
of 20 nets that the ECO had routed. The first ECO of top-r7 stopped the same
way, on 22 shapes of 10 rule nets beside 9 routed nets:

::

  rule-carrying nets: 35, shapes held to the rule: 1083, below the rule: 22, measured in 13 s
  router check in (2.8 67.8) - (405.5 189.6) um: 164 markers, 164 of them on other nets, 73 s
  rule-carrying net: clk_trunk_west_net0: 0.018 um from net _01124_ on M3, rule 0.036 um (2 on the net)

We then tried clearance rounds: the 9 nets lost their wires and were routed
once more under the trunk's own rule, whose double spacing should have held
them clear. The second route took 24.2 minutes and left the same 22 shapes
on the same 9 nets. The places are pin access: most lie within 0.7 um of a
pin of the rerouted net (a flop's QN pin 22 nm from the place, for
``_01124_``), where the router tapers a rule, and where the trunk runs over
the cell. The rounds were taken out.

The stage therefore stops on a router marker on a rule-carrying net, on a
rule-carrying net whose wire changed, and on a shape below the rule beside
anything that the ECO did not route (supplies, pins, obstructions and kept
wires). Shapes below the rule beside wires that the ECO routed are counted,
listed in ``reports/6_eco_rule_nets_drc_spacing.rpt`` and left open. A fix
needs the ECO to route with the rules kept, which needs the router to keep
its taper marks on read-back. We did not find a way to do that here.

Gcell lines at the tile pins
----------------------------

The global router's gcells are 0.57 um square from the die origin. In
release 1.1 the upper tile row stood on the spine's top edge at
y = 120.80 um, and the gcell line at y = 120.84 um ran through all 175 pins
of each upper tile (0.288 um long on M5), 48 nm short of their access
points. That line was the source of DRT-1231 in the ECO route (record Top
closure, section Incremental ECO route).

The floorplan now lifts the upper row to the first gcell line above the
spine plus half the space that a pin leaves between two lines:
120.84 + (0.57 - 0.288) / 2 = 120.981 um. Its pins then lie 0.141 um from
the lines on either side. The tiles keep their x, so they stay on the M5
tracks and the channels stay 7.968 to 8.016 um, and the top edge margin
becomes 3.819 um, so the die is unchanged. The route stage checks the
grid after the first global route and stops when any line runs through a
tile pin. That check, run on rel-5's routed database, stopped with

::

  700 tile pins have a gcell line through them: u_tile0/core_clk u_tile0/core_rst ...

and on top-r7's it printed ``gcell lines: none through a tile pin``. The
ECO route's retry on DRT-1231 stays as a guard.

Sign-off of the rebuild
-----------------------

Both levels were signed off on their final databases (``signoff run
--record``), and ``make checks`` passed on them.

.. list-table::
   :header-rows: 1

   * - figure
     - bf_tile, rel-5
     - bf_tile, tile-r3
     - bf_top, rel-5
     - bf_top, top-r7
   * - setup SS / TT / FF (ps)
     - +82.6 / +267.0 / +329.4
     - +61.3 / +244.8 / +311.6
     - +49.0 / +186.4 / +252.3
     - +82.3 / +204.3 / +271.8
   * - hold SS / TT / FF (ps)
     - +19.3 / +12.7 / +6.2
     - +16.7 / +11.6 / +6.2
     - +23.7 / +14.5 / +6.0
     - +24.3 / +15.3 / +7.3
   * - clock pin slew at TT (ps)
     - 50.1
     - 46.4
     - 47.4
     - 47.6
   * - IR drop VDD / VSS
     - 0.38% / 0.43%
     - 0.25% / 0.27%
     - 1.89% / 1.72%
     - 1.94% / 1.74%
   * - power at TT
     - 10.28 mW
     - 10.43 mW
     - 160.3 mW
     - 161.5 mW
   * - placed cells
     - 26,707
     - 27,031
     - 18,471
     - 17,836
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 passed (first run: ``faults`` failed, below)

The tile's setup fell by 21 ps: its worst path, from an active tap register
through a net of fanout 12 into a product register, landed on a new
placement with the spares fixed; it is within the period with 61 ps to
spare. The tile's hold repair after routing found 10 endpoints under its
margin with the worst at +4.6 ps and added 12 buffers; no net was unread.

Flat timing across the levels (``make checks`` on top-r7 and tile-r3): setup
+61.3 ps and hold +16.8 ps at SS, setup +231.3 ps and hold +6.2 ps at FF;
``run`` +96.5 ps setup at SS and +141.3 ps hold at FF, ``swap`` +448.8 ps
and +63.1 ps; core_clk skew over all 17,323 registers 53.5 ps at SS and
36.3 ps at FF (74.6 and 50.5 in rel-5).

The top's ECO added 243 hold buffers and 2 repair buffers, routed 488 nets
again in 22.8 minutes with no marker and no DRT-1231 retry, changed 16 kept
wires (no clock net) and reported 22 shapes below the clock rule beside
wires that it routed.

The top's ``faults`` check failed on two of its five planted faults, both
written before the spares and the clones:

- ``clock_gate_closed_in_shift`` ties the test enable of the placed tile's
  first clock gate to its enable, and ``make check-scan-shift`` must fail.
  It did fail, but on the odd chains (chain 1 had 201 of 361 bits wrong),
  since with clones the first gate found drives flops of chain 1, and the
  fault's expected line named chain 0. The line now names any chain
  (``FAIL  scan shift: chain``).
- ``slvt_overuse`` swaps every other LVT cell of the placed tile to SLVT,
  and its build stopped on a spare (``ODB-0368 Attempt to change master of
  dont_touch instance spare_00_inv1``), which is no catch. The build now
  passes over dont_touch cells.

With both corrected, ``signoff run --only faults`` passed 5 of 5, and the
top's whole sign-off on the same databases gave ``SIGNOFF PASS bf_top: 31
passed; not applicable: frozen, antenna, rebuilt``, record 17 of 17.

