Hand-off constraints
====================

The hand-off of each level (``bf_tile`` and ``bf_top``) holds its GDS, LEF
abstract, Liberty views at SS, TT and FF, netlist, SPEF at each corner and
the SDC of each mode (func and shift). The sign-off constraint files count
their port budgets from the mean clock arrival at the registers through
``at_mean_arrival``, which they source from the sign-off installation. Copies
of them could not be read outside that installation, so the hand-off now
carries SDC files written from them by ``scripts/handoff_sdc.tcl``. The
constraint files themselves are unchanged.

We read the final databases of run tile-r2 (``build/bf_tile/final.*``) and
run top-r2 (``build/bf_top/final.*``), with the tile views that run top-r2
was signed off with. The sign-off figures below are those of
``build/signoff/bf_tile/report.json`` (run tile-r2) and
``build/signoff/bf_top/report.json`` (run top-r2). Every input that the top's
report hashes matches the files read here, and so does every one of the
tile's except the model package and the testbench, which no timing reads.
The table of results below was made again on the release run rel-5: ``make
views`` and then ``make check-handoff`` on its build, against the sign-off
of that run.

Budget form
-----------

The budgets stay against the register arrival, as the specification derives
them, and that arrival is written into each SDC as a number for each corner.
We first tried the other form, every budget against the clock port as the
Liberty views are written (``-clock core_clk`` alone). On run top-r2 at FF in
func that gave hold slack of -202.9 ps at the ADC inputs and +13.5 ps setup
at ``scan_out[1]`` (against +245.3 ps and +4.4 ps in sign-off). The top's
registers sit 216 to 392 ps behind its clock pin, so that form would hand
over budgets the block does not meet, although it meets the ones specified.

The timer takes a reference pin's late arrival for ``-max`` delays and its
early arrival for ``-min`` delays, for inputs and outputs alike. The
generator therefore runs one openroad session a corner, as sign-off does,
reads the committed SDC after the SPEF with the tree built, and records the
register that ``at_mean_arrival`` picked with its early and late rising
arrival. A second step writes the SDC: the ``source`` and the views-session
branches are taken out, each port delay becomes its budget plus (inputs) or
minus (outputs) the arrival of its clock, and ``set_propagated_clock`` is
added. The arrival differs by corner (on the top, a mean of 362 ps at SS and
233 ps at FF), so each file holds all three and picks one by
``handoff_corner``, which must be SS, TT or FF before the file is read. A
file read without it stops with an error, so that no corner is timed with
another corner's numbers by mistake.

.. list-table:: Reference arrivals in both modes (ps)
   :header-rows: 1

   * - level
     - clock
     - corner
     - reference register
     - early
     - late
     - mean of the registers
   * - bf_tile
     - core_clk
     - SS
     - ``beam_fir[0].u_fir.tap[4].product[1].u_product.q[13]``
     - 132.3
     - 160.9
     - 146.6
   * - bf_tile
     - core_clk
     - TT
     - ``u_ddc.u_input.q[10]``
     - 97.4
     - 117.7
     - 107.6
   * - bf_tile
     - core_clk
     - FF
     - ``beam_fir[1].u_fir.tap[2].product[3].u_product.q[10]``
     - 78.0
     - 92.4
     - 85.2
   * - bf_top
     - core_clk
     - SS
     - ``u_delay2.u_history.q[1]``
     - 332.7
     - 391.7
     - 362.2
   * - bf_top
     - core_clk
     - TT
     - ``u_column1.u_a1.q[32]``
     - 259.2
     - 300.5
     - 279.9
   * - bf_top
     - core_clk
     - FF
     - ``u_delay7.u_b1.q[18]``
     - 216.2
     - 250.4
     - 233.3
   * - bf_top
     - ring_clk
     - SS
     - ``u_control.u_ring_regs.win_addr[0]``
     - 131.8
     - 156.3
     - 136.0
   * - bf_top
     - ring_clk
     - TT
     - ``u_control.u_ring_regs.sticky[2]``
     - 98.4
     - 115.8
     - 102.1
   * - bf_top
     - ring_clk
     - FF
     - ``u_control.u_ring_regs.sticky[2]``
     - 80.2
     - 93.5
     - 84.0

The SS means equal sign-off's ``clock_latency_ns`` (0.1466 and 0.3622 ns),
and the reference registers at SS and FF are those of sign-off's timing
reports. We did not take the tile's ``bf_tile_CORNER.latency`` files: they
come from the views session, which leaves the clock port undriven, and give
129.3 ps at SS instead of 146.6 ps.

Clock gates in shift
--------------------

The kit's ICG cells carry the condition ``(ENA) + (!ENA * SE)`` on their CLK
to GCLK fall arc. With ``scan_en`` held at 1, OpenSTA disables the
unconditional arc beside it, and no rising edge reaches a gated register:
1910 of the tile's 1911 register clock pins have none. Sign-off reads the SEQ
libraries without that condition. The generator and the check read copies
of the kit's SEQ libraries without it as well (``make icg-views``, into
``build/icg_views``). In func the condition is not constant, and the figures
are the same with and without it.

Parasitics
----------

ASAP7 has one set of extraction rules. Sign-off's ``SS.spef``, ``TT.spef``
and ``FF.spef`` of both levels are byte-identical to one another and to the
flow's ``final.spef`` except for the ``*DATE`` line, so the hand-off SPEF of
each corner is a copy of ``final.spef``.

Check
-----

``make check-handoff`` runs one clean ``sta`` session for each level, mode
and corner (SS and FF). Each reads only the hand-off netlist, SPEF and SDC,
the kit's cells at that corner, the kit's RAM views and, for the top, the
tile's hand-off Liberty view. A session fails when a file is missing, the SDC
sources any file or does not read, a name in it matches nothing, a driver is
left without parasitics, a register clock pin gets no rising edge, a setup
or hold report has no timed path, or a slack is negative. A crash or a
time-out (600 s) also fails.

.. list-table:: Worst slack in ps, hand-off SDC beside sign-off (release run rel-5)
   :header-rows: 1

   * - level
     - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - bf_tile
     - func
     - +82.6 (+82.6)
     - +19.3 (+19.3)
     - +329.4 (+329.4)
     - +6.2 (+6.2)
   * - bf_tile
     - shift
     - +5616.0 (+5616.1)
     - +19.3 (+19.3)
     - +5787.1 (+5787.1)
     - +6.2 (+6.2)
   * - bf_top
     - func
     - +49.0 (+49.0)
     - +23.7 (+23.7)
     - +252.3 (+252.3)
     - +6.0 (+6.0)
   * - bf_top
     - shift
     - +4043.1 (+4043.1)
     - +23.7 (+23.7)
     - +4342.7 (+4342.6)
     - +6.0 (+6.0)

Sign-off's figures are in parentheses. TNS is 0 in every case. The worst
paths are sign-off's, for example ``adc_valid[1]`` to ``u_port.run`` for the
top's setup at FF and ``u_delay2.u_history.q[31]`` to the RAM's
``wdata_in[31]`` for its hold at FF. The two differences of 0.1 ps, on the
tile's shift setup at SS and the top's at FF, come from the arrivals being
written to 0.1 ps and sign-off's figures to five digits.

The check failed as intended on three bad inputs:

- the tile's func SDC replaced by the sign-off constraint file:
  ``FAIL  bf_tile func SS: ... the SDC sources /opt/signoff/sdc.tcl, which
  is not part of the hand-off`` (the same at FF);
- ``adc_phase`` misspelt as ``adc_phse`` in the top's func SDC:
  ``FAIL  bf_top func SS: ... 1 names in ... match nothing`` (the same at FF);
- the kit's own SEQ libraries in shift (``ICG_VIEW_DIR`` set to the kit):
  ``FAIL  bf_tile shift SS: 1911 register clock pins, 1910 without a rising
  clock edge``, while hold at SS read +49.1 ps on a reset path.

Open points
-----------

- TT was not checked, and no timer other than OpenSTA has read the files.
- The integration notes should say that the SDC needs ``handoff_corner`` and
  that the SPEF comes per corner.
- ``make views`` builds the final databases first. The SDC and the copies
  above were written by the hand-off rules alone, with the flow stages
  left out, because the working build's top had been taken again through
  power grid, placement and clock tree (09:39 to 10:08) after run top-r2, and
  ``make views`` would have routed it again.
