Saury-BF integration notes
==========================

Saury-BF is delivered as one hard macro, ``bf_top``, of 431.168 x 189.6 um.
It holds eight instances of the hardened tile ``bf_tile``, eight delay RAMs
and two tap RAMs. Four copies sit on the beamforming chip, and the chip's
beam combiner adds their beams. The ports, ring frames and registers are
specified in the Saury-BF interface document, whose section Ring holds the
register map.

Figures in these notes come from the release run rel-11 (release 1.2.2) and
its sign-off, unless another source is named. Releases 1.2.1 and 1.2.2
change only the command crossing and the ring reset inside the top, so their
ports, views and budgets are those described here. The top of release 1.2.2
was placed and routed again, and the figures below that follow the layout
are rel-11's. The tile is that of release 1.2, and its figures are
unchanged. The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C).

Hand-off views
--------------

``make views`` writes the views of each level into ``build/handoff/bf_tile/``
and ``build/handoff/bf_top/``, from the finished databases of the build. The
views described here were built from run rel-11 (release 1.2.2, commit
3b97fd3). In the table, LEVEL stands for ``bf_tile`` or ``bf_top``.

.. list-table::
   :header-rows: 1
   :widths: 12 24 10 54

   * - view
     - file
     - corner
     - what it rests on
   * - layout
     - ``LEVEL.gds``
     - all
     - The finished layout with fill. The top's GDS holds the tile's layout.
       Its RAM cells (``fakeram_256x64``, ``fakeregfile_128x64``) are empty,
       since the kit has no layout for them, and the memories' own layout
       must be merged in their place. LVS took the RAMs as black boxes.
   * - abstract
     - ``LEVEL.lef``
     - all
     - The routed database. The tile has its signal pins on M5 along its
       south edge, its supply pins on its M6 straps, and obstructions that
       follow its shapes, so the south third of its M6 is open. The top has
       its signal pins on M4 (west and east edges) and M5 (north and south),
       and its supply pins on the M9 straps.
   * - timing
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - SS, TT, FF
     - The routed and extracted database with its clock tree propagated,
       each corner written on its own. The clock ports are left undriven, so every arc
       counts from the clock port and holds the block's insertion delay. The
       RAMs have a typical timing view only, which is used at every corner
       with a 10% derate, so RAM paths at SS and FF are estimates. The top's
       views take the tile's views of the same corner. The views carry no
       power.
   * - netlist
     - ``LEVEL.v``
     - all
     - The finished netlist, scan chains and ECO cells included, with no
       supply ports or physical-only cells. The top's netlist instantiates
       ``bf_tile`` and the RAMs as cells.
   * - parasitics
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - SS, TT, FF
     - One extraction with the kit's RC rules, written once for each corner.
       The kit has a single rule set for all corners, so the three files are
       the same and equal the parasitics that sign-off read.
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - SS, TT, FF
     - Mode ``func`` at the functional clocks with ``scan_en`` low, and mode
       ``shift`` with both clocks at 100 MHz and ``scan_en`` high. Both use
       5% derates and the clock uncertainties of the specification.

Each hand-off SDC is standalone: it reads no other file, and the variable
``handoff_corner`` (SS, TT or FF) must be set before it is read, since the
mean register arrival that its budgets count from differs by corner. Every
port budget counts from that arrival, written into the file as a number for
each corner (Hand-off constraints record in runs/).

The top's supply grid was signed off for IR drop with the kit's RAM views as
installed, whose placeholder power comes on top of the specification's RAM
power (section Supply and IR drop below).

Supply and IR drop
------------------

The requirement allows 3% of static drop on each rail, from the bumps to the
cells. Since the drops of the two levels add, it is split between them:

.. list-table::
   :header-rows: 1

   * - level
     - from
     - to
     - limit per rail
     - VDD
     - VSS
   * - tile
     - its M6 supply pins
     - its cells
     - 1.0% (7 mV)
     - 0.25%
     - 0.27%
   * - top
     - the bump points on M9
     - the tile pins and the spine's cells
     - 2.0% (14 mV)
     - 1.89%
     - 1.76%
   * - both
     - the bump points on M9
     - the tile's cells
     - 3% (21 mV)
     - 2.14%
     - 2.03%

The measured drops are the sign-off figures of rel-11, and the
last row is their sum. Both analyses take their sources as ideal supplies at
0.70 V. Any drop ahead of the bumps (package, bumps and redistribution) is not
in these figures and must be held by the chip.

The top's analysis counts each tile with the 10.43 mW of the tile's workload
run (rel-11) at its supply pins, and each RAM with the power of the kit's
view as installed plus the specification's figure: 7.35 mW for each delay RAM
(5.85 mW and 1.5 mW) and 3.98 mW for each tap RAM (2.98 mW and 1.0 mW). That
is more than the memories are expected to draw, so the top's drop is
conservative. On the workload run at TT the top drew 161.5 mW (rel-11). With
the specification's RAM power alone run top-r4's database read 1.41% on VDD
and 1.55% on VSS. Each RAM has its own M5 and M7 straps over its supply pins
(specification, section Power grid and IR drop).

The top's analysis feeds the grid at the bumps below, and the chip's bump map
must match them. The bumps stand in four rows 47.4 um apart, a quarter of the
die height. Along each row they follow a 43.2 um pitch, each over the nearest
M9 strap of its rail (2 um straps, 10.8 um apart for each rail), and the rails
alternate along every row and column. Each rail has 20 bumps. A 16 um pad is
modelled as three source points on its strap, at the row's y and 6 um either
side. ``make power-sources`` writes these points from the top's M9 straps.
Coordinates are from the block's lower left corner:

.. list-table::
   :header-rows: 1

   * - rows
     - y (um)
     - VDD bumps, x (um)
     - VSS bumps, x (um)
   * - 0 and 2
     - 23.7 and 118.5
     - 10.8, 86.4, 172.8, 259.2, 345.6
     - 48.6, 135.0, 221.4, 307.8, 394.2
   * - 1 and 3
     - 71.1 and 165.9
     - 43.2, 129.6, 216.0, 302.4, 388.8
     - 5.4, 91.8, 178.2, 264.6, 351.0

Clocks
------

``core_clk`` runs at 1.0625 GHz (941.2 ps), half the ADC sample clock, and
``ring_clk`` at 100 MHz, asynchronous to it. The block was closed with a
``BUFx4_ASAP7_75t_L`` driving each input, the clock ports included, and
10 fF on every output. The port budgets of the Saury-BF interface (section
Ports) count from the mean clock arrival at the top's registers:

.. list-table::
   :header-rows: 1

   * - corner
     - mean register arrival, core_clk / ring_clk (ps)
     - port skew, core_clk / ring_clk (ps)
     - transition at the port, core_clk / ring_clk (ps)
     - port capacitance, core_clk / ring_clk (fF)
   * - SS
     - 364.5 / 118.5
     - 13.7 / 9.7
     - 18.1 / 55.4
     - 3.10 / 14.44
   * - TT
     - 282.0 / 89.2
     - 10.1 / 7.7
     - 12.8 / 37.0
     - 3.28 / 14.80
   * - FF
     - 235.2 / 73.6
     - 8.2 / 7.8
     - 10.0 / 25.9
     - 3.56 / 15.36
   * - limit
     -
     - 47.1 / 500
     -
     -

The arrivals are the sign-off figures ``clock_arrival_core_clk_func_*_ns``
and ``clock_arrival_ring_clk_func_*_ns`` of rel-11, counted from the clock edge
at the driver's input. Port skew is sign-off's spread of the port registers'
clock around that mean. The transitions are the largest rising ones that sta
gives at the port from the hand-off netlist, SPEF and SDC of mode ``func``
(the ``BUFx4_ASAP7_75t_L`` driver and the port's wire), and the
capacitances those of the clock pins in the hand-off Liberty views. Both
were read on the hand-off of run rel-11.

The chip's clock tree must give the converter receivers and the combiner's
registers their edge at the block's mean register arrival, or the offset comes
out of the port budgets. Counted from the edges at the ``core_clk`` port, at
SS an ADC input launched on one edge must reach the pins by 789.5 ps after it
(364.5 + 425) and hold until 364.5 ps after the next edge. A beam output
launched on one edge settles by 930.7 ps after it (941.2 + 364.5 - 375) and
changes no earlier than 364.5 ps after it.

Every ``core_clk`` register of the tiles and the top together lies within
48.3 ps at SS and 36.2 ps at FF, against the limit of 100 ps (``make
check-flat-skew`` on rel-11, over 17,323 registers). Sign-off gives the top's
own registers a skew of 34.2 ps (rel-11) and each tile's 45.0 ps.

The kit limits the clock transition at a register pin to 60 ps at TT. The top
reached 42.3 ps in rel-11, at ``u_control.u_ring_regs.u_win_data_hi.q[19]``
behind the clock gate ``u_control.u_ring_regs.u_win_data_hi.group[0].u_gate.u_icg``
(``ring_clk``), and the tile 46.4 ps, at
``u_window.shift[1].u_sample.q[11]`` behind a clock gate clone. The clocks
must reach the ports no slower than the transitions in the table.

Inside the top each tile's clock pin is driven by a ``BUFx24_ASAP7_75t_L``
from its column's tap. The tile's registers are clocked 149.6 ps (SS),
109.4 ps (TT) and 86.7 ps (FF) after the edge at its clock port on average,
with a port skew of 25.0 ps at SS against 47.1 ps (rel-11).

Converter inputs of the four blocks
-----------------------------------

The fs/4 mixers take their sign from ``adc_phase``, the parity of each pair's
index in the chip's common sample count. Every block must see the same
``adc_phase`` with the same pair, since a block that sees the opposite phase
mixes with the opposite sign and its beams subtract in the combiner. The bit
travels with its pair, so the blocks need no common reset release for it, but
it is registered with ``adc_data`` and must be timed as the data is.

A block advances only in a cycle in which all eight of its ``adc_valid`` bits
are high, and its beams leave a fixed number of cycles after their pair
(Saury-BF interface, section Beam interface). Blocks that take the same pairs
therefore deliver matching beams in the same cycle. ``adc_swap`` takes effect
on the first pair taken in its cycle or after it, so it must be strobed at all
four blocks in the same cycle for their pointing sets to change on the same
pair.

Resets
------

``core_rst_n`` (west edge) and ``ring_rst_n`` (north edge) are asynchronous
and active low. Each must stay low for at least 50 ns with both clocks
running, and either may be asserted alone. Assertion acts at once, so a glitch
on either pin resets its domain. Release is synchronized inside, in both
domains. The block times the pins only with a bound of 9.7 ns from the pin to
its synchronizers, and the chip's constraints should treat them as
asynchronous. What each reset clears, and when the block takes pairs and
beats again, is given in the Saury-BF interface, section Resets.

Ring
----

The blocks of a chip are chained ``ring_out_*`` to ``ring_in_*``, from the
controller's output through the four blocks and back to its input, all on one
``ring_clk``. Every beat leaves a block four ``ring_clk`` cycles after it
entered, so a frame passes the four blocks in 16 cycles (160 ns) plus the
chip's wiring.

.. list-table::
   :header-rows: 1

   * - block, counted from the controller's output
     - hop count of a request
   * - first
     - 0
   * - second
     - 1
   * - third
     - 2
   * - fourth
     - 3

The ring ports have 5 ns each way, counted from the mean ``ring_clk`` arrival
at the block's registers. Between two blocks the two budgets fill the whole
period, so a direct connection rests on the margin beyond them. The sign-off
of rel-11 left 4.50 ns of setup on the ring outputs and 3.96 ns on the ring
inputs at SS (mode ``shift``, whose ring budgets are those of ``func``), and
that margin must cover the wire between neighbours and the ``ring_clk`` skew
between them.

Scan
----

The block has 19 scan chains, each on one clock. In shift both clocks run at
100 MHz with ``scan_en`` high, which opens every clock gate. In functional
use ``scan_en`` must be low. Mode ``func`` gives the scan ports of chains 0
to 17 a budget of 376 ps each way and chain 18 one of 4 ns, and mode
``shift`` gives every scan port 4 ns.

======  ============  =============  ========  =====  ===================================================
chain   scan_in       scan_out       clock     flops  contents
======  ============  =============  ========  =====  ===================================================
0       scan_in[0]    scan_out[0]    core_clk    955  ``u_tile0`` chain 0, west half of the tile
1       scan_in[1]    scan_out[1]    core_clk    956  ``u_tile0`` chain 1, east half of the tile
2       scan_in[2]    scan_out[2]    core_clk    955  ``u_tile1`` chain 0
3       scan_in[3]    scan_out[3]    core_clk    956  ``u_tile1`` chain 1
4       scan_in[4]    scan_out[4]    core_clk    955  ``u_tile2`` chain 0
5       scan_in[5]    scan_out[5]    core_clk    956  ``u_tile2`` chain 1
6       scan_in[6]    scan_out[6]    core_clk    955  ``u_tile3`` chain 0
7       scan_in[7]    scan_out[7]    core_clk    956  ``u_tile3`` chain 1
8       scan_in[8]    scan_out[8]    core_clk    955  ``u_tile4`` chain 0
9       scan_in[9]    scan_out[9]    core_clk    956  ``u_tile4`` chain 1
10      scan_in[10]   scan_out[10]   core_clk    955  ``u_tile5`` chain 0
11      scan_in[11]   scan_out[11]   core_clk    956  ``u_tile5`` chain 1
12      scan_in[12]   scan_out[12]   core_clk    955  ``u_tile6`` chain 0
13      scan_in[13]   scan_out[13]   core_clk    956  ``u_tile6`` chain 1
14      scan_in[14]   scan_out[14]   core_clk    955  ``u_tile7`` chain 0
15      scan_in[15]   scan_out[15]   core_clk    956  ``u_tile7`` chain 1
16      scan_in[16]   scan_out[16]   core_clk   1015  top, west half of the spine, from the ADC port registers
17      scan_in[17]   scan_out[17]   core_clk   1016  top, east half of the spine, from the output registers
18      scan_in[18]   scan_out[18]   ring_clk    173  top, ring interface and registers at the spine centre
======  ============  =============  ========  =====  ===================================================

The lengths are those that ``make check-scan-shift`` traced in the final
netlists of rel-11, where every chain was shifted through. Eight
synchronizer flops of the top have no scan twin in the kit and are left out
of the chains. The ten flops of the beam saturation change (spare
``DFFHQNx1`` cells, specification, section Release 1.3 change) stay outside
the chains too, so that change leaves the chains and their lengths as they
are, and these ten flops are neither loaded nor observed by scan. A full
load takes 1016 shift cycles. Every link runs from a flop's QN to the next
flop's SI, so a bit leaves a chain of N flops after N shifts, inverted when
N is odd (chains 0, 2 and so on to 14, 16 and 18).

The placement stage of each level writes the order of every chain, from
``scan_in`` at position 0, with each flop's location and inversion, to
``build/bf_tile/reports/4_place_scan_chains.txt`` and
``build/bf_top/reports/place_scan_chains.txt``. The tile's chains end near
its pins at the middle of its south edge, and chains 16 and 17 end in the
middle of the spine.

ECO capacity
------------

Both levels carry spare cells for a metal-only fix from release 1.2 on;
release 1.1 has none. Each group holds three
``INVx2``, two ``BUFx2``, two ``NAND2x1``, two ``NOR2x1``, one ``XOR2x1``,
one ``AO22x1`` (a mux with an inverter on its select), one ``AOI22x1``, one
``OAI22x1`` and three ``DFFHQNx1``, all in LVT, with one ``TIELOx1`` that
holds every input of the group low. The mix and count are derived in the
Saury-BF specification, section Spare cells.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - placed on
     - cells with ties
     - farthest free row site from a group
   * - ``bf_tile``
     - 15
     - a 5 x 3 grid over the core
     - 255
     - at most 20 um
   * - ``bf_top``
     - 15
     - the spine's centre line, 28.7 um apart
     - 255
     - at most 30 um

The distances are held by ``make floorplan-tile`` and ``make
floorplan-top`` on every placement, and the top's check also measures them
at each ring register and beam output register. The groups are fixed before
global placement, so their places are the same in every build of a
release.

An ECO finds its cells by name. Group NN (00 to 14, numbered west to east
and, in the tile, south to north within a column) holds
``spare_NN_inv0`` to ``inv2``, ``buf0`` and ``buf1``, ``nand0`` and
``nand1``, ``nor0`` and ``nor1``, ``xor0``, ``mux0``, ``aoi0``, ``oai0`` and
``flop0`` to ``flop2``, with the tie cell ``spare_NN_tie`` on the net
``spare_NN_tie_lo``. The nearest free cell of a kind is the one whose
location lies nearest the logic being changed. The combinational spares
and the tie nets are marked dont_touch, and the database refuses to
disconnect a pin of either (ODB-0370, ODB-0372), so the ECO first clears
the mark on the cell it takes and on its group's tie net. It then
disconnects each input that the fix needs from the tie net, connects it to
the fix's net, connects the output, and sets the tie net's mark again.
Inputs that the fix does not use stay tied. The nets whose pins
changed then lose their wires and are routed again (incremental global
route, then detailed route), and ``signoff`` judges the result against the
routed database with ``[frozen]`` keeping ``base_layers``, so that no
transistor or cell moves. A spare flop needs a clock: in the tile, from the
gated net of the nearest clock gate or the port net's tree, and in the top,
from the nearest leaf of the register tree. Its clock pin slew must stay
under the 60 ps limit at TT with the added wire.

Every spare cell of both levels is free in release 1.2.2. The beam
saturation change (specification, section Release 1.3 change), as mapped by
run eco-r4 onto release 1.2's routed top, took 69 of the top's 240 spare
cells: the ten flops, 58 gates and one spine repeater, 34 of them in groups
05 to 07 beside the ring registers and the event synchronizers at the spine
centre. After that change a later fix there takes its gates from groups 04
and 08, about 29 um away. The change has not been mapped onto releases
1.2.1 and 1.2.2, whose tops are new layouts.
