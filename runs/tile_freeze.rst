Tile at the freeze outline
==========================

Run tile-r2 built the tile from its RTL (unchanged since commit ab68d3b) to
GDS with ``make tile-finish THREADS=8``, on the outline set at RTL freeze,
then wrote the tile's views from the routed database (``make tile-abstract``)
and ran ``signoff run signoff/bf_tile.toml`` in full. The flow scripts are
those of commit 5472054.

Outline
-------

Run tile-r1's placement held 3,551 um2 of cells (scan flops, taps and repair
buffers in) on a 102.4 x 62.6 um outline, 58.6% of its core, and gave a die
of 2.38:1. The freeze outline of 99.792 x 64.8 um puts the same cells at
58.0% of the core after placement and 58.4% after routing, and with the 52 um
spine and 8 um channels it gives a die of 431.2 x 189.6 um (2.27:1).

Views for the top
-----------------

The LEF and Liberty views now come from the routed and extracted tile, one
corner a session, from the SDC without a driver on the clock port. The
Liberty arcs therefore hold the tile's own clock tree, and each session also
writes the register latency behind the clock pin, which the top's tree
matches:

.. list-table::
   :header-rows: 1

   * - corner
     - register latency behind the clock pin (ps)
     - mean (ps)
   * - SS
     - 102.9 to 170.9
     - 129.3
   * - TT
     - 77.3 to 128.8
     - 95.9
   * - FF
     - 62.6 to 105.1
     - 77.0

The abstract's obstructions follow the routed shapes on M1 to M6 (3,214
rectangles after OpenROAD merged them at ten track pitches). A first version
kept the tile's own M6 routing blockage and the implant layers in the
obstructions, which would have closed the band that the top owns. The
blockage is now removed before the abstract is written, and the supply pins
are cut out of the obstructions so that the top's supply vias land on them.
The floorplan check passes on the routed tile and this abstract (no M6
obstruction in the south third).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - after the tree
     - sign-off
   * - setup WNS at SS (ps)
     - +109.6
     - +87.3
     - +82.6
   * - hold WNS at SS (ps)
     - +11.1
     - not timed
     - +19.3
   * - hold WNS at FF (ps)
     - not timed
     - +5.0
     - +6.2
   * - port skew at SS (ps, limit 47.1)
     - not timed
     - not timed
     - 42.2
   * - clock pin slew at TT (ps, limit 60)
     - not timed
     - not timed
     - 50.1
   * - static IR drop, VDD and VSS (limit 1.0%)
     - not run
     - not run
     - 0.38%, 0.43%
   * - power on the workload run at TT
     - not run
     - not run
     - 10.28 mW

The post-route hold stage added 8 buffers and routed 16 nets again. The
sign-off run ended with:

::

  PASS  routing      6 of 6 items passed, 246 s
  PASS  drc          3 of 3 items passed, 488 s
  PASS  ir           2 of 2 items passed, 539 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS bf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals

DRC ran on 36 of the die's 70 windows, as the tool samples them, and its
10,266 markers lie in the 12 rules that stock blocks break too. One mutant
survives: a clock gate's test enable stuck at 0 (``rtl/bf_gated_reg.sv``
line 18), because the bench never raises ``scan_en``. The scan shift check
fails on the same fault planted in the netlist (fault
``clock_gate_closed_in_shift``), but a bench run with ``scan_en`` high is
still open.

The picture is rendered from run tile-r2's GDS (``make pictures``): the
cells in light blue, the clock root and delay chain in dark green, the rest
of the clock tree in green and the pins on the south edge:

.. image:: bf_tile_routed.png
