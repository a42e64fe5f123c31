Top closure
===========

Three runs of the top closed the weak points of run top-r2: its RAM supply,
its clock pin slew margin and its hold margin at FF. Each took the tile of run
tile-r2 and started at the top's power grid, with ``THREADS=8``. Run top-r3
carried the first grid and tree changes (commit 7cd7bcc, not on main), run
top-r4 the fixes below (the flow of commit e52f033), and the clean-checkout
run rel-2 the same flow with the ECO's hold margin at 16 ps (commit 99efa42).
Run top-r5 repeated top-r4's ECO and finish once the cause of the hold loss
was found (commit 96f9457, section Cause of the hold loss), and run top-r6
ran the ECO and finish of run rel-4's routed database with the incremental
ECO route (commit 0423dc8, section Incremental ECO route).

RAM supply
----------

Each RAM takes its supply from M4 pin rails across its width (45 a rail on a
delay RAM, 56 on a tap SRAM). Under the spine's 0.12 um M5 straps at 5.4 um,
one or two straps of each rail crossed a delay RAM, and with the kit's RAM
views the drop reached 2.73% and 2.79% there (run top-r2). Run top-r3 gave
every RAM a macro grid of its own, M5 straps of 0.216 um at 2.016 um (four a
rail on a delay RAM, eight on a tap SRAM) and M7 straps of 0.288 um at
4.032 um down to the spine's M6, sized in the specification (Power grid and
IR drop). The RAMs were then well fed, but the worst drop did not move: it was
on the M1 and M2 rails at the end of the rows beside the west tap RAM, at
x = 187.9 um, where the roots of the register and clock gate trees sit. Those
rows end against the RAM's halo and are fed from one side only, by a spine
strap 4 um away.

We rebuilt the grid on run top-r3's placed and clocked database with each
candidate and solved both rails with sign-off's own IR script and settings
(its bump source points, layer resistances and cell powers, the tiles at
10.28 mW each). Keeping the spine's straps up to the RAM edge (no halo on the
RAM grid) changed little. Halving the spine's M5 pitch to 2.7 um put a strap
1.4 um from those row ends:

.. list-table::
   :header-rows: 1

   * - spine M5 pitch, top-r3 database
     - VDD / VSS, specification's RAM power
     - VDD / VSS, kit's RAM views
   * - 5.4 um, RAM grid halo 2 um
     - 1.76% / 1.88%
     - 2.65% / 2.55%
   * - 5.4 um, RAM grid halo 0
     - 1.69% / 1.87%
     - not run
   * - 2.7 um
     - 1.00% / 0.95%
     - 1.83% / 1.57%

Global routing of run top-r4 with the denser M5 had no overflow, and its
detailed route ended with no marker. Since the top met 2.0% on the kit's RAM
views as installed, sign-off now reads those views, and the derived views
without their placeholder power are gone. The drop and power below include
the views' placeholder power, 5.85 mW for each delay RAM and 2.98 mW for each
tap RAM, on top of the specification's 1.5 mW and 1.0 mW.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - top-r2
     - top-r4
   * - drop VDD / VSS, kit's RAM views
     - 2.73% / 2.79%
     - 1.89% / 1.72%
   * - worst point, kit's RAM views
     - a delay RAM's supply
     - VDD at ``clkbuf_1_1__f_clk_gates_1`` (188.24, 96.39) um, beside the
       west tap RAM; VSS at the pin of ``u_tile3`` (377.26, 152.09) um
   * - drop VDD / VSS, specification's RAM power
     - 1.62% / 1.71%
     - 1.41% / 1.55%
   * - worst point, specification's RAM power
     - a clock buffer of the spine
     - the supply pins of ``u_tile7`` (VDD) and ``u_tile3`` (VSS)
   * - power on the workload run at TT
     - 107.2 mW, specification's RAM power
     - 160.3 mW, kit's RAM views (107 mW with the specification's)

The top-r4 figures on the specification's RAM power come from
``signoff run --only power,ir`` on the same build with the derived RAM views,
run once for this record.

Clock pin slew
--------------

Run top-r2 passed clock pin slew at TT with 59.6 ps against 60 ps, at
``u_column1.u_a1.q[17]`` behind an ICGx4 that drove 24 flops. The leaf
buffers of the clock gates' tree (BUFx12f, 14 and 16 gates over 45 and 65 um)
reached 73.3 and 65.6 ps at the gates' clock inputs before that run's gate
sizing. The tree stage now takes every clock gate and every leaf buffer (one
that drives no buffer or inverter) up its size ladder (ICGx1 to ICGx5, BUFx4
to BUFx24) until the estimated slew at its sinks at TT is at most 40 ps, and
splits it in two by the spread of its sinks when the largest size is not
enough. The check runs again after timing repair. Routing added up to 19% to
the estimate. In run top-r3 the rule also judged the trees' inner buffers and
split their roots several times; from run top-r4 on it judges leaves only.

.. list-table::
   :header-rows: 1

   * - run
     - worst clock pin at TT
     - its driver
   * - top-r2
     - 59.6 ps, ``u_column1.u_a1.q[17]``
     - ICGx4, 24 flops
   * - top-r3
     - 45.1 ps, ``u_pair1.u_a2.q[21]``
     - ICGx5, 24 flops
   * - top-r4
     - 47.6 ps, ``u_delay1.u_history.q[3]``
     - ICGx4 ``u_delay1.u_history.group[0].u_gate.u_icg``, 24 flops

Sign-off judges clock pin slew at TT. The tile's worst is 50.1 ps (run
tile-r2), so both levels are at least 10% below the 60 ps limit.

Hold at FF
----------

Run top-r4 signed off every check except the record (its power had moved with
the RAM views), with hold at FF of +0.2 ps at a delay RAM's write data
(``u_delay6.u_history.q[40]`` to ``u_delay6.u_sram.u_ram/wdata_in[40]``). The
ECO had repaired hold to +8.1 ps on the routed wires, and its full detailed
route then moved the clock and data wires of those paths. Run top-r2's ECO,
with the same margin, ended at +4.4 ps. Run rel-2 repaired hold to 16 ps: it
put in 871 hold buffers, ended at +0.7 ps on the same kind of path, broke one
data slew at SS and grew the cell area 3.7% (record Release runs, section Run rel-2). The
write-data paths of the delay RAMs lose about as much in the full route as
the ECO gives them, so the margin went back to 8 ps and the cause stays open.
The sign-off of top-r4, repeated with ``--record`` once runs/signoff.csv held
the power of the kit's RAM views, gave SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - sign-off slack (ps)
     - top-r2
     - top-r3
     - top-r4
   * - setup SS / TT / FF
     - +53.5 / +177.8 / +245.3
     - +73.3 / +194.7 / +258.0
     - +59.0 / +186.9 / +251.7
   * - hold SS / TT / FF
     - +22.9 / +13.8 / +4.4
     - +22.8 / +11.9 / +0.3
     - +19.6 / +11.4 / +0.2

Cause of the hold loss
----------------------

The routed top's database had 69 nets, all on the clock trees, named as the
buffer that drives them (``clk_trunk_entry``, ``clk_ram_u_delay6_u_sram_u_ram``
and 67 more). The route stage's SPEF then lists each such name twice in its
name map, and the ECO's session read it with STA-1652 warnings past the
message limit of 1,000 (``pin clk_u_tile1:23 not found``): the reader took
each of those nets' nodes for the buffer's pins and left the nets with no
wire. The finish stage renamed
them (``rename_clashing_nets``), so sign-off and the flow's own final report
never showed it. The tile's hold repair had the same fault on one net.

The same routed database of run top-r4, timed at FF on the route stage's
SPEF in a session of its own:

.. list-table::
   :header-rows: 1

   * - ``u_delay6.u_history.q[40]`` to ``u_delay6.u_sram.u_ram/wdata_in[40]``
     - names as routed (the ECO's view)
     - nets renamed
   * - launch clock at the flop
     - 152.1 ps
     - 208.7 ps
   * - capture clock at the RAM's ``wclk``
     - 204.5 ps
     - 280.2 ps
   * - hold slack
     - +14.8 ps
     - +1.9 ps
   * - worst hold, endpoints under 8 ps
     - -2.0 ps, 85 endpoints
     - -1.0 ps, 262 endpoints

So the ECO repaired the paths that its wrong clocks showed, and left the RAM
inputs near zero; the full detailed route was not the cause. The route stages
of both levels now rename such nets before they write the database and the
SPEF, and the ECO and the tile's hold repair stop if a net still shares an
instance's name (``check_unique_names``; it stopped on run top-r4's routed
database with 69 nets and passed on its final one).

Run top-r5 repeated top-r4's ECO and finish on its routed database with the
nets renamed and the SPEF's name map corrected to match, at ``THREADS=6``
(tile-r2's views). The ECO found 262 hold endpoints and put in 286 buffers
(96 in top-r4), and read no STA-1652 warning. Its sign-off, in a build that
held no run of the tile's own, failed only the ``levels`` check and the
recorded power (78.1 mW, without the tiles' 8 x 10.28 mW); every timing,
electrical, clock and IR check passed:

.. list-table::
   :header-rows: 1

   * - sign-off figure, bf_top
     - top-r4
     - top-r5
   * - setup SS / TT / FF (ps)
     - +59.0 / +186.9 / +251.7
     - +51.7 / +183.6 / +249.1
   * - hold SS / TT / FF (ps)
     - +19.6 / +11.4 / +0.2
     - +24.9 / +14.3 / +3.4
   * - worst hold at FF
     - ``u_delay6.u_sram.u_ram/wdata_in[40]``
     - ``u_delay0.u_slot.q[3]`` to ``u_delay0.u_sram.u_ram/waddr_in[1]``
   * - cell area
     - 2,311.5 um2
     - 2,325.4 um2
   * - worst data slew at SS
     - 310.2 ps, ``place4645/Y``
     - 311.5 ps, the same pin

The ECO had repaired every hold endpoint to +8.0 ps on the renamed view; the
RAM inputs still lose up to about 5 ps in the full detailed route, which
changes their wires at the RAMs' M4 pins. The figures at the RAM pins rest on
the RAMs' typical-only timing view and are estimates.

Incremental ECO route
---------------------

Run top-r2's ECO had to detail-route every net again from the guides: an
incremental route that kept the other wires stopped twice with

::

  [ERROR DRT-1231] Pin u_tile3/swap does not have access point

on a net that the ECO had not touched, and with that net's wire removed it
stalled at 87 markers, 69 of them on clock nets at the clock trunk's vias
onto buffer pins, against the supply rails (record Top routing, ECO and
finish).

Cause. The horizontal gcell line at y = 120.84 um runs 40 nm above the upper
tiles' bottom edge, through all 175 signal pins of each upper tile (0.288 um
long on M5, from y = 120.80 um) and 48 nm short of their access points; the
lower tiles' pins lie between two lines. The first route stored a wire into
such a pin as two pieces joined on that line inside the pin, and a repair
pass that rips up the net can then find the pin with no access point in its
window. What made the router rip up nets there were the clock nets'
markers: the trunk and the tree roots carry rules of double spacing, and
read back from the database their own vias onto cell pins measure against
the rails at that spacing, although the first route had left them clean. On run rel-4's routed database
the same incremental route with the rules kept ended its first pass at 1,093
markers against 999 with them lifted, among them 21 more metal-spacing
markers on M1 and 59 more on M2 (stopped in its second pass).

Fix, in the ECO's route setup (commit 0423dc8): only the nets that the ECO
touched lose their wires; the clock nets' double-spacing rules (the
trunk's and the tree builder's, on 37 nets) are lifted for the detailed
route and put back after it; should DRT-1231 still stop the
route, the named pin's net loses its wire and the route runs again, four
runs at most. The gcell grid itself was not moved: ``global_route
-grid_origin {0 465}`` left the database's GCELLGRID at 0, and moving the
upper tile row would re-place the whole top, whose tree stage's split rule
is known to be placement-sensitive (record Release runs, section Run
rel-3). The stage reports the nets it routed and the kept wires that the
router changed (``report_rerouted_nets``, comparing each wire's segments and
vias before and after).

.. list-table::
   :header-rows: 1

   * - ECO detailed route
     - before: full route (rel-4, 8 threads)
     - after: incremental (run top-r6, 7 threads)
     - after, on top-r2's database (7 threads)
   * - wires removed
     - 19,278 (every signal and clock net)
     - 587 (the nets the ECO touched)
     - 157
   * - kept wires that the router changed
     - none kept
     - 34, 2 of them clock nets
     - 10, no clock net
   * - markers after each pass
     - 4,543; 398; 216; 17; 0
     - 999; 76; 48; 0
     - 317; 22; 25; 0
   * - detailed route time
     - 27.3 min (3 h 21 min of CPU)
     - 20.0 min (2 h 10 min of CPU)
     - 20.0 min (2 h 11 min of CPU)
   * - DRT-1231
     - not reached
     - none
     - none

The router still builds its workers over the whole die in each pass, so the
incremental route takes most of a full route's time; what it gains is that
19,244 of the 19,865 nets keep their wires. On the routed ECO databases of
run top-r6 and of the release run rel-5, with the rules put back, the
router's own check (``check_drc``, whole die, run by hand) gave the same 152
markers, none on any of the 37 nets that carry a clock rule. The check
gives as many on rel-4's database after its full route (160, none on those
nets): single-net, end-of-line and corner markers of a database as read
back, which sign-off's DRC passes. That check applies a net's rule only
inside a routing worker, so it could not show a wire closer than double
spacing. Measured on the stored shapes later (record Release 1.2 rebuild,
section ECO route and the clock rule), rel-5's ECO left 60 shapes on 7 of
those nets at the layer's own spacing against wires that the ECO routed.

Run top-r6 ran the ECO and finish of commit 0423dc8 on run rel-4's routed
database (``THREADS=7``, tile and sign-off of the tile from rel-4), then the
top's sign-off: SIGNOFF PASS, record 17 of 17. Against rel-4:

.. list-table::
   :header-rows: 1

   * - sign-off figure, bf_top
     - rel-4 (full route)
     - top-r6 (incremental)
   * - setup SS / TT / FF (ps)
     - +51.7 / +183.6 / +249.1
     - +49.0 / +186.4 / +252.3
   * - hold SS / TT / FF (ps)
     - +24.9 / +14.3 / +3.4
     - +23.7 / +14.5 / +6.0
   * - worst hold at FF
     - ``u_delay0.u_slot.q[3]`` to ``u_delay0.u_sram.u_ram/waddr_in[1]``
     - ``u_delay2.u_history.q[31]`` to ``u_delay2.u_sram.u_ram/wdata_in[31]``
   * - worst data slew at SS
     - 311.5 ps, ``place4645/Y``
     - 307.2 ps, ``place4525/Y``
   * - IR drop VDD / VSS
     - 1.89% / 1.72%
     - 1.89% / 1.72%
   * - clock pin slew at TT
     - 47.5 ps
     - 47.4 ps

The RAM inputs keep their first-route wires now, and hold at FF rose from
+3.4 to +6.0 ps; the figures at the RAM pins rest on the RAMs' typical-only
timing view and are estimates.

Not run
-------

``make checks``, ``make views`` and ``signoff run --release`` ran on the
top-r4 build (record Release runs, section Run rel-2). Runs top-r5 and
top-r6 ran no ``make checks`` or ``make views``; the release-type run of the
incremental route is in the record Release runs.
