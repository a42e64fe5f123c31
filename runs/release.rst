Release run rel-2
=================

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

Failures of the top
-------------------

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
