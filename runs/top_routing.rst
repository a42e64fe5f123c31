Top routing, ECO and finish
===========================

Runs top-r1 and top-r2 took the top from synthesis to GDS with ``make
top-finish``, on the views of the routed tile of run tile-r2. Run
top-r1 used the scripts of commit cc93341 with the trunk fix of commit
9b46154, and went through a full ``signoff run``. Run top-r2 carries the
fixes that this run called for and is described at the end.

Clock tree
----------

With the routed tile's views, the tree's balance target is the tile pin
arrival plus the tile's own mean register latency (129.3 ps at SS), and the
delay stages ahead of the register trees fell from 5 to 9 a tree (run top-g1,
placed tile views) to 1 to 5.

An experimental run on the placed tile's views showed the spine's registers
spread from 458 to 578 ps at SS after global route, against 448 to 512 ps on
the placement estimate. Two leaves caused it:

::

  clkbuf_1_0__f_clk_gates_1  18 loads  101.8 fF  slew 114.2 ps  -> gate delay 170 ps
  clkbuf_3_7__f_clk_flops_2  13 loads  123.5 fF  slew 144.4 ps

Both carried RAM clock pins (25 fF each), which the stage had hung on the
nearest leaf of either tree. Each RAM now gets a buffer of its own, driven
from the net that feeds the nearest ungated leaf, after the balance. The
spread at global route is now 377 to 427 ps at SS (run top-r2).

Detailed routing
----------------

The first detailed route of top-r1 stalled at 69 markers after 20
iterations, all of them rect-only markers on M4 and M5 (the kit allows only
rectangles on M2 to M7):

::

  Viol/Layer          M4     M5     M6
  Rect Only           42     72      0

Every RAM and tile pin was on its track, at the track width. The trunk's
non-default rule was double width, and a 48 nm wire meeting a 24 nm pin or
via enclosure makes an L or a T. A detailed route of the same global route
with the rule's width taken back (double spacing kept) had no rect-only
marker after its first pass, and the rerun from the clock tree routed to
zero markers in 5 iterations.

ECO on the routed database
--------------------------

On the extracted parasitics, top-r1 had setup +52.5 ps at SS and hold -1.4
ps at FF (14 endpoints). The ECO stage added 14 hold buffers and 4 repair
buffers, rerouted 38 nets and ended with no marker. Sign-off then found:

::

  FAIL  slack        hold/func/FF: -0.0016 ns, u_swap_pipeline.u_token.q[1] to u_control.u_loader.tap_addr[2]/SI
  FAIL  electrical   slew/func/SS: 2 pins over; worst place4619/Y 0.3324 ns (at most 0.32)
  FAIL  clocks       slew/func/TT: 74.097 ps (at most 60), u_column3.u_a1.q[48]/CLK; 29 of 2216 pins over
  FAIL  ir           drop/VDD: 4.7136 % (at most 2), 33 mV at u_delay2.u_sram.u_ram

- The rerouted nets came out up to 9% slower in slew and a few ps off in
  hold. The ECO's margins are now 15% on slew and capacitance and 8 ps on
  hold.
- The slow clock pins were behind one gate at the largest size, whose 24
  flops spread over 54 um. The clock tree stage now splits a gate that is
  still above its target at the largest size, and the copy takes the far
  half of the flops.
- The drop was 17 to 33 mV over the whole spine and 17 to 24 mV at the tile
  pins, so the M8 and M9 mesh carried most of it. Its straps went from
  1.6 um at a 21.6 um pitch a rail to the kit's widest, 2 um, at 10.8 um.

Every other group passed on top-r1, among them equivalence, structure,
crossings, gate-level simulation, routing and LVS.

Results of run top-r1
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - global route, repaired
     - extracted, before the ECO
     - sign-off
   * - setup WNS at SS (ps)
     - +64.1
     - +31.6
     - +52.5
     - +54.0
   * - hold WNS at SS (ps)
     - +18.9
     - +16.1
     - not read
     - +11.5
   * - hold WNS at FF (ps)
     - -1.3
     - -1.4
     - -1.4
     - -1.6
   * - flat core_clk skew at SS (ps, limit 100)
     - 68.6, estimated
     - 82.7, estimated
     - not read
     - 73.6, ``make check-flat-skew``
   * - IR drop, VDD (limit 2.0%)
     - not run
     - not run
     - not run
     - 4.71%

The sign-off run also gave 160 mW on the workload run at TT (the tiles at
10.28 mW each and the RAMs at the specification's figures included), DRC with
no marker beyond the 20 rules that stock blocks break, LVS with the RAMs as
black boxes, and port skew of 26.3 ps at SS against 47.1 ps.

Run top-r2
----------

Run top-r2 carries the four fixes above and was rebuilt from the power grid
with ``THREADS=8``. It placed at +99.0 ps, split two clock gates in the tree
stage, and reached +43.2 ps setup and -2.8 ps hold at FF after global route,
with an estimated flat skew of 72.9 ps. Detailed routing ended with no
marker. On its extracted parasitics setup was +56.9 ps and hold +0.3 ps.

ECO
~~~

The ECO resized 4 cells and added 71 hold buffers and 4 repair buffers, and
the incremental global route took the 157 nets that they touch. Its first
detailed route, on top of the old wires of every other net, stopped twice in
the second pass:

::

  [ERROR DRT-1231] Pin u_tile3/swap does not have access point

The net on that pin (net4481) was not among those touched. The stage then
caught the error, took the pin from the router's output, removed that net's
wire and routed again (commit 4921a94, ``THREADS=7``). That route ran to the
end but stalled at 87 markers for 57 passes:

::

  Viol/Layer          M1     M2     V5
  CutSpcTbl            0      0     10
  Metal Spacing       21     48      0
  Short                0      8      0

All 69 spacing markers lay on clock nets (the trunk, the column taps, the
tile clock nets, the roots of the trees and their delay stages), most of
them against a supply rail at the vias onto clock buffer pins; the first
route had left these nets clean, and the ECO had not touched them. The ECO stage then
removed every signal and clock wire and routed in full from the guides, which
the incremental global route had updated for the touched nets (commit
b6a4cf4). That route ended with no marker, and the final report gave +69.2
ps setup and +4.4 ps hold. Since commit 0423dc8 the ECO routes incrementally
again, with the clock nets' spacing rules lifted for the route (record Top
closure, section Incremental ECO route).

IR drop and the RAMs' power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the wider mesh, the first sign-off run of top-r2 passed every group but
IR drop: 2.73% on VDD and 2.79% on VSS against 2.0%, worst at the delay RAMs.
Its power report gave each delay RAM 7.35 mW, not the specification's 1.5 mW:
the kit's RAM views carry placeholder power (1.345 pJ on each clock edge and
128.9 uW of leakage, 5.85 mW a delay RAM and 2.98 mW a tap RAM at the clock
period), and ``[power] macro_mw`` adds the specification's figure on top of
it. The RAMs made 59 of the 160 mW.

OpenROAD's ``analyze_power_grid`` on the final database, with the same
source points and instance powers, placed the drop by halving the resistance
of one group of layers at a time (worst drop 19.1 mV with none halved):

.. list-table::
   :header-rows: 1

   * - layers halved
     - worst drop (mV)
   * - M8, M9 and V8
     - 15.4
   * - M7 to M9, V7 and V8
     - 14.9
   * - M5, M6, V5 and V6
     - 15.3
   * - V2 to V4, M3 and M4
     - 17.5
   * - M1, M2 and V1
     - 19.1

Each delay RAM draws its supply from one 0.12 um M5 strap of each rail over
it, through VIA45 at its M4 pins and single V5 vias at each M6 strap, so
7.35 mW in 8.4 x 33.6 um made the spine's worst point. Sign-off now reads RAM
views with the placeholder power taken out (``make ram-views``,
``scripts/ram_power_view.py``), so that the specification's figures are the
RAMs' whole power. With them the same database read 1.62% on VDD and 1.71%
on VSS, worst at a clock buffer beside column 1's clock gates, and 107.2 mW.
The RAM supply is a weakness that this figure does not show: a RAM that draws
the kit's placeholder power would break the 2.0% limit on this grid.

Sign-off of run top-r2
~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/bf_top.toml --record`` on run top-r2 gave SIGNOFF PASS
(30 groups passed; frozen, antenna, rebuilt and record not applicable, the
last since the run wrote the record). In every mode and corner the timing
met with TNS 0:

.. list-table::
   :header-rows: 1

   * - check, mode func
     - SS
     - TT
     - FF
   * - setup WNS (ps)
     - +53.5
     - +177.8
     - +245.3
   * - hold WNS (ps)
     - +22.9
     - +13.8
     - +4.4
   * - output setup (ps)
     - +106.0
     - +205.4
     - +263.9
   * - output hold (ps)
     - +112.0
     - +75.0
     - +55.0

Mode shift has the same hold figures and setup of +4013 ps at SS. Worst
paths: setup adc_valid[1] to u_port.run at SS; hold at FF
u_delay7.u_slot.q[1] to u_delay7.u_sram.u_ram/wen_in. Clock pin slew at TT
was 59.6 ps against 60 ps (u_column1.u_a1.q[17], 0.4 ps of margin), core_clk
port skew 25.3 ps at SS against 47.1 ps, the worst data slew 307 ps at SS
against 320 ps, and the router's checker, DRC and LVS found nothing. The
project's checks on the same databases (``make checks``) passed: flat setup
+53.5 ps at SS and hold +4.4 ps at FF; through ``run`` +172.8 ps setup at SS
and +157.3 ps hold at FF, through ``swap`` +464.6 ps and +69.8 ps; flat
core_clk skew 73.7 ps at SS and 48.3 ps at FF; SLVT 14.6% of 231,629 cells;
channels 7.968 to 8.016 um; all 19 scan chains shifted; no control output unknown
after reset.

The picture is rendered from run top-r2's GDS (``make pictures``): tiles in
blue, delay RAMs in orange, tap SRAMs in red, the spine's cells in grey and
the clock trunk and its drivers in green.

.. image:: bf_top_routed.png
