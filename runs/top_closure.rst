Top closure
===========

Run top-r3 took the top from its power grid to sign-off with three changes to
the flow, kept on branch ``closure-wip`` (commit 7cd7bcc) and not on main, because
the run did not sign off. The tile was that of run tile-r2, and the ECO stage
still routed every net again from the guides. ``THREADS=8`` throughout.

Changes
-------

- RAM macro grids: each RAM got its own M5 straps (0.216 um, 2.016 um for
  each rail, four a rail on a delay RAM and eight on a tap SRAM) and M7
  straps (0.288 um at 4.032 um) down to the spine's M6 and up to the M8
  mesh, in place of the spine's 0.12 um M5 straps at 5.4 um, which put one
  or two of each rail over a delay RAM.
- Clock pin slew in the tree stage: every clock gate and every leaf buffer
  of the register trees is taken up its size ladder until the estimated slew
  at its sinks at TT is at most 40 ps, and split when the largest size is not
  enough; the check is repeated after timing repair.
- ECO detailed route kept the routed wires (tried on a copy of run top-r2's
  routed database, see below).

Results
-------

The top's sign-off read a build in which the tile had no sign-off of its own,
so ``levels`` failed and the tiles' power (8 x 10.28 mW) was missing from
power and IR drop. Those two figures are therefore low, and the run does not
count as signed off.

.. list-table::
   :header-rows: 1

   * - figure
     - top-r2 (signed off)
     - top-r3
   * - setup at SS / TT / FF (ps)
     - +53.5 / +177.8 / +245.3
     - +73.3 / +194.7 / +258.0
   * - hold at SS / TT / FF (ps)
     - +22.9 / +13.8 / +4.4
     - +22.8 / +11.9 / +0.3
   * - worst clock pin slew at TT (ps)
     - 59.6, ``u_column1.u_a1.q[17]``, behind an ICGx4 with 24 flops
     - 45.1, ``u_pair1.u_a2.q[21]``, behind an ICGx5 with 24 flops
   * - IR drop VDD / VSS, RAM power of the specification
     - 1.62% / 1.71%, tiles counted
     - 1.52% / 1.88%, tiles not counted
   * - IR drop VDD / VSS, kit's RAM views
     - 2.73% / 2.79%, tiles counted
     - 2.40% / 2.55%, tiles not counted
   * - worst IR point
     - a clock buffer of the spine
     - ``clkbuf_1_1__f_clk_gates_1_split19`` at (187.92, 96.12) um, beside
       the west tap SRAM

Before the tree's fix, the worst clock pins were behind two leaf buffers of
the clock gates' tree (BUFx12f, 14 and 16 gates over 45 and 65 um, 73.3 and
65.6 ps at the gates' clock inputs) and behind ICGx4 gates with 24 flops
(59.6 ps). After it, every clock pin at TT was at most 45.1 ps on the routed
top, 25% below the 60 ps limit. The repair also split the root buffers of the
register trees several times, because their long nets were over the target
too; the rule should judge only leaf nets.

The drop got worse next to the RAMs, although the RAMs themselves are now
well fed. pdngen takes the spine's M5 straps out over each RAM and its 2 um
halo, and removed the M2 to M5 vias at the halo edges (17 PDN-0195 warnings),
so the cells beside a RAM lost their nearest M5 strap. The next grid keeps the
spine's straps up to the RAM edge, or adds straps in the halo.

Incremental ECO route
---------------------

On a copy of run top-r2's routed database, DRT-1231 at ``u_tile3/swap`` came
from a bus wire into a tile pin stored as two pieces joined on the gcell line
at y = 120.84 um, which runs through the upper tiles' bottom pins 48 nm short
of their access points. The ECO then cleared the wires of 157 touched nets,
37 clock nets on the trunk's rule and 80 nets joined on a tile pin (273 nets
without a wire), kept the rest and routed:

.. list-table::
   :header-rows: 1

   * - pass
     - markers
     - time at 4 threads
   * - 0
     - 443
     - 20.6 min
   * - 1
     - 187
     - 79.4 min
   * - 2
     - 6
     - 1.6 min
   * - 3
     - 0
     - 0.9 min

It ended with no marker and no antenna violation, but in 102 minutes against
31.6 minutes for the full route from the guides on the same copy, so the full
route stays in the flow. The kept wires made the router's second pass cover
the whole die; a routing box limited to the cleared nets is the next step.

Not run
-------

The tile's sign-off in the top-r3 build, the top's flat checks, DRC beyond
sign-off's own run, the release run and ``make views`` on run top-r3.
