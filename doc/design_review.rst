Design review
=============

The plan was reviewed before any design work by reads that had only the
requirements and the plan, and again later with a second set of cases. Each
row is a case that failed on the plan as it stood, with the fix that the
specification now carries and the test or run that must show it.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - Latency. An impulse on the earlier sample of a pair reaches the beam
       only through the halfband's centre tap, five slots late. With a
       six-cycle bulk delay at zero this gave 25 cycles against 22.
     - high
     - Delays 0 to 3 come from history registers, so the bulk delay costs two
       cycles at any delay. The budget counts the centre tap and totals 21.
     - bench run ``latency``, both samples of a pair;
       ``FIGURE latency_cycles`` against the goal of 22
   * - Partial-sum width. Window samples of -128-128j times taps of -1-j give
       a product part of 32768, and four taps sum to 131072, which wraps in
       18 bits and flips the beam's sign.
     - medium
     - 19 bits per part at 4 and 5 taps (18 at 3), 76 bits a tile, sums of
       20, 21 and 22 bits.
     - bench run ``saturation``, this exact case
   * - A load right after a swap. The bulk delays switch at the RAM read
       stage, so a load that starts before the token reaches the tiles
       overwrites some tiles' shadows first, and the beams run on a mixed
       set with no status raised.
     - high
     - A load waits for a token in flight before its first word, and once
       it sends, it goes on to its last word. A swap that enters while words
       are being sent, counting the bus pipeline, takes each shadow as it
       stands when the token passes that register's stage and sets
       ``swap_during_load``.
     - bench run ``swap``: a load 0 to 10 cycles after a swap, with and
       without a stall between
   * - A swap strobe in a cycle that does not advance is overwritten in the
       next cycle, so no tile switches and nothing records it.
     - medium
     - A pending flop holds the strobe for the next taken pair.
     - bench runs ``swap`` and ``stalls``: strobes on stalled and on
       mismatched cycles
   * - Selects and taps switching on one edge. The window of the first sample
       after a swap was chosen by the old select, so that sample uses the old
       window with the new taps and matches neither set.
     - low
     - Each active register switches as the token passes its own stage; the
       selects switch one stage ahead of the taps.
     - bench run ``swap``: selects 0 to 12 with new taps, every beam checked
       against the model
   * - Synchronous reset behind ``run`` clock gates. With the core in reset
       the inputs are ignored, ``run`` stays 0, and gated pointers and tokens
       leave reset in their old state.
     - high
     - Every gate is open while its domain is in reset (SE is ``scan_en`` or
       the local reset). The minimum reset length covers the synchronizers,
       the distribution registers and the gated pipelines.
     - bench run ``resets`` with a token in flight; four-state simulation
       after power-up
   * - Each domain learned of the other's reset only through a late status
       synchronizer. A ring write 10 ns after ``core_rst_n`` fell was
       answered as done and then lost.
     - high
     - Each reset pin is synchronized into the other domain as well, and
       gates command acceptance and request detection. A command lost to a
       core reset sets ``command_lost``.
     - bench run ``resets``: each reset in each cycle of a ring-to-core
       transfer, an access in the first cycle after each reset, and two
       ring resets, each after one ``valid_mismatch`` event, with the bit
       clear after both
   * - Ring framing by beat count alone. After this block's ring reset in
       back-to-back traffic the count restarts mid-frame, and every later
       frame is decoded out of phase.
     - high
     - A start-of-frame bit on the ring. After any reset a block waits for a
       marked beat.
     - bench runs ``ring`` and ``resets``: a ring reset in each beat of
       back-to-back frames
   * - The ``run`` budget. With 45% of the period to the tile pin and 45%
       inside, 94 ps remained for the gate's enable setup, its early clock,
       the uncertainty and the derates, and flat timing failed by about
       130 ps.
     - high
     - 35% to the tile pin, 35% inside, 30% for the rest. Gates sit with
       their flops, drive at most 24 and have no buffer below them.
       ``swap`` is budgeted the same way.
     - tile SDC input delay of 330 ps on ``run`` and ``swap``; flat timing of
       both at SS and FF
   * - The reserved M6 band. The stock abstract step puts one obstruction over
       all of M6 of every tile, so the top gets none of the third of M6 that
       the requirements give it.
     - medium
     - Our own abstract step writes obstructions that follow the shapes.
     - floorplan check on the tile LEF; the top's M6 use over the tiles
   * - A swap that changes the bulk delay. With one RAM read every four
       cycles, a new delay whose word boundary falls elsewhere takes up to
       three pairs from a stale word.
     - high
     - A read is also issued in the slot where the token passes, and reads
       follow the word boundary of the new delay from then on.
     - bench run ``swap``: delay changes at all four word offsets
   * - The top's IR analysis had no current for the eight tiles, which hold
       most of the cells.
     - medium
     - Each tile counts with the power of its own level's workload run,
       applied at its supply pins, which is what sign-off does for a
       hardened block unless a figure is given.
     - top IR analysis in the full sign-off run (not yet run)
   * - Asserting one reset drove an asynchronous edge into the other,
       running domain, where plain flops used it as a synchronous clear and
       some could miss it.
     - high
     - Each asynchronously asserted stage is followed by two plain flops on
       the receiving clock, and the live domain uses only their output.
     - crossing check of the netlist; bench run ``resets``
   * - The fs/4 mixer's phase was set by reset release, so one block of the
       chip could mix with the opposite sign to the others and its beams
       would subtract.
     - high
     - A new input, ``adc_phase``, gives every pair's phase from the chip's
       common sample count, and travels with the slot to the mixers.
     - bench runs ``workload`` and ``resets``: the model mixes by
       ``adc_phase`` only
   * - ``beam_valid`` stayed high during a stall, so the combiner took the
       same beam twice.
     - medium
     - ``beam_valid`` is high once per new beam sample, from a flop that
       ``run`` does not gate.
     - bench run ``stalls``: counts valid cycles against beam samples
   * - A swap strobed while the converters are stopped held the token in the
       pending flop, so the next load waited for ever and kept ``busy`` set.
     - medium
     - A load waits for a token at most 64 cycles and then ends without
       words, setting ``load_abandoned``.
     - bench run ``swap``: a load with the converters stopped after a strobe

Release 1.3 change
------------------

The plan of the beam saturation status (specification, section Release 1.3
change) was read once more for faults across operation, resets, mode
changes and budgets, with only the requirements and the plan. Two cases
failed on it and the plan carries both fixes. A third came up while the
change was mapped onto the output stage.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - The nearest ``core_clk`` leaf at the east end is a clock gate output
       closed by ``run``. After a clamp the converters pause and
       ``ring_rst_n`` is pulsed alone: the ring half and bit 12 clear, but
       the toggle flop sees no edge and keeps 1, so after the reset the ring
       half sees a change and bit 12 reads 1 with no sample sent. With only
       the detect flop gated, it holds 1 through a stall, the toggle sends
       again every round trip, and a write of 1 to bit 12 is undone within
       about 35 cycles.
     - high
     - Every new flop is clocked from an ungated net of its own clock,
       driven by a clock buffer or inverter and never by a clock gate, as
       its RTL is ungated. The ECO stage checks the driver of each chosen
       net and stops on a clock gate.
     - bench run ``beam_saturated``: a clamp, then a stall with a ring reset
       alone and a read of ``STATUS``, and a write of 1 during a stall;
       equiv on the ECO netlist (clock of each new flop); the ECO record's
       clock net and driver of each new flop
   * - With the core half at the east end and the ring half at the centre,
       the toggle, the echo and the ring reset cross 145 to 230 um of spine
       from x1 outputs with no repeater: about 25 to 45 fF and several
       hundred ps of transition at SS, over the 320 ps limit, with no
       repair cell in a metal-only change.
     - medium
     - Only the registered event crosses the spine, as one ``core_clk`` path
       repeated by spare buffers. The whole event synchronizer and the
       sticky bit sit at the centre beside the existing synchronizers.
     - sign-off slew, capacitance and setup on ``bf_top_beam_sat``; the ECO
       record's length, load and slew of each new net
   * - The output stage's clamp decisions are not the clamps of the
       interface. To keep the increment and the range compare apart, a
       quotient of 32767 takes the high clamp whether or not it rounds up,
       and one of -32769 takes the low clamp when it rounds up to exactly
       -32768. OR-ing the eight decisions would set bit 12 on values that
       round to exactly full scale.
     - medium
     - The event takes each decision with its exact-full-scale case removed
       (high: also a quotient above 32767 or a round-up; low: not the
       round-up of -32769), which costs more spare gates at the east end
       than the plan's one group.
     - bench run ``beam_saturated``: values that round to exactly 32767 and
       -32768 in every part leave the bit clear; equiv and rtl on
       ``bf_top_beam_sat``
