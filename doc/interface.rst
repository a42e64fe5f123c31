Saury-BF interface
==================

This is what is seen at the ports of ``bf_top`` and in its ring registers.
It is meant to be enough to verify the block from. The function behind it is
in the Saury-BF specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - datapath clock, 1.0625 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - core domain reset, active low
   * - ``adc_data``
     - in
     - 128
     - core_clk
     - west
     - input i in bits 16i+15:16i, the earlier sample in bits 16i+7:16i
   * - ``adc_valid``
     - in
     - 8
     - core_clk
     - west
     - bit i marks input i's pair as valid
   * - ``adc_phase``
     - in
     - 1
     - core_clk
     - west
     - parity of the pair's index in the chip's common sample count
   * - ``adc_swap``
     - in
     - 1
     - core_clk
     - west
     - swap strobe, one cycle
   * - ``beam_data``
     - out
     - 64
     - core_clk
     - east
     - {beam1 Q, beam1 I, beam0 Q, beam0 I}, 16 bits each
   * - ``beam_valid``
     - out
     - 1
     - core_clk
     - east
     - one cycle per new beam sample
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - north
     - ring domain reset, active low
   * - ``ring_in_data``, ``ring_in_valid``, ``ring_in_sof``
     - in
     - 16, 1, 1
     - ring_clk
     - north
     - ring beats from the previous block
   * - ``ring_out_data``, ``ring_out_valid``, ``ring_out_sof``
     - out
     - 16, 1, 1
     - ring_clk
     - north
     - ring beats to the next block
   * - ``scan_en``
     - in
     - 1
     - shift
     - south
     - scan shift enable, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19, 19
     - shift
     - south
     - chain i on bit i: tile t on bits 2t and 2t+1, the top's
       ``core_clk`` chains on 16 and 17, its ``ring_clk`` chain on 18

All inputs are sampled on the rising edge of their clock, and all outputs
change after it. ``adc_*`` has 425 ps of input delay, ``beam_*`` 375 ps of
output delay, and the ring ports 5 ns each way, counted from the mean clock
arrival at the registers.

Sample interface
----------------

A pair is taken in a cycle when all eight ``adc_valid`` bits are high. Such a
cycle advances the whole datapath by one slot. A cycle with all valids low
advances nothing. A cycle whose valids disagree advances nothing and sets the
sticky status bit ``valid_mismatch``. There is no backpressure.

``adc_phase`` must alternate from one taken pair to the next, in step with
the converters' common sample count, and must be the same at every block of
the chip. It sets the sign of the fs/4 mixer for that pair.

``adc_swap`` high in any cycle requests a swap. It takes effect on the first
pair taken in that cycle or after it. Strobes before that pair merge into one.

The first pair taken after a core reset is slot 0.

Beam interface
--------------

``beam_valid`` is high for exactly one cycle for each beam sample, and the
beam samples come in slot order, starting with slot 0 after a core reset.
During a stall ``beam_valid`` is low and ``beam_data`` holds its last value.
At full rate ``beam_valid`` is high in every cycle, two beam samples a cycle.

The beam sample of a slot is seen 16 cycles after the later sample of its
pair was registered at the port, and the earlier sample's contribution
through the halfband's centre tap is seen 21 cycles after it was registered.

Ring
----

The ring joins the four blocks of a chip and the chip's controller. It is 16
bits wide, with a valid and a start-of-frame bit, on ``ring_clk``.

Frames
~~~~~~

A frame is four beats on consecutive ``ring_clk`` cycles. The first has
``ring_in_sof`` high.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0 (command)
     - 3:0
     - hop count
   * - 0
     - 5:4
     - operation: 0 read, 1 write, 2 and 3 reserved
   * - 0
     - 6
     - reserved, 0
   * - 0
     - 7
     - response flag: 0 on a request, set by the block that executes it
   * - 0
     - 10:8
     - response code (below)
   * - 0
     - 15:11
     - reserved, 0
   * - 1 (address)
     - 15:0
     - register address
   * - 2 (data low)
     - 15:0
     - data bits 15:0
   * - 3 (data high)
     - 15:0
     - data bits 31:16

Every beat, valid or not, leaves ``ring_out_*`` exactly four ``ring_clk``
cycles after it entered. A frame is handled as follows:

- response flag set: forwarded unchanged;
- hop count not zero: forwarded with the count less one;
- hop count zero: executed, and forwarded with the response flag and code
  set. A read's data beats carry the register's value; a write's carry the
  written data unchanged. A frame with a reserved operation carries its data
  beats unchanged.

A frame is only decoded from a beat with ``ring_in_sof`` high. A frame whose
four beats are not all valid, or in which a new start-of-frame arrives before
its fourth beat, is forwarded unchanged and not executed. After a ring reset
the block forwards beats unchanged until it sees a start-of-frame.

.. list-table:: Response codes
   :header-rows: 1

   * - code
     - meaning
   * - 0
     - done
   * - 1
     - refused: a command is outstanding (busy)
   * - 2
     - refused: the core domain is in reset
   * - 3
     - refused: no register at this address
   * - 4
     - refused: reserved operation

Where several apply, code 4 comes first, then 3, 1 and 2. A refused access
changes nothing, and a refused read returns zero data.

Register map
~~~~~~~~~~~~

Registers are 32 bits wide and live in the ``ring_clk`` domain, so every
frame completes at once. A frame is executed at the ``ring_clk`` edge that
samples its last beat: a read returns the register's value from before that
edge, and a write takes effect at it. SRAM accesses and loads are posted
commands that the core domain carries out.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ``ID``
     - read (a write is done and changes nothing)
     - 0xBF01_0000 plus ``NTAPS`` in bits 7:4 and the revision in bits
       3:0: 1 up to release 1.2.1 (0xBF01_0051), 2 from release 1.3
       (0xBF01_0052)
   * - 0x0001
     - ``STATUS``
     - read, write 1 to clear sticky bits
     - see below
   * - 0x0002
     - ``WIN_ADDR``
     - read, write
     - bit 8: SRAM (beam), bits 7:0: word address, bits 31:9 read as zero
   * - 0x0003
     - ``WIN_DATA_LO``
     - read, write
     - word bits 31:0
   * - 0x0004
     - ``WIN_DATA_HI``
     - read, write
     - word bits 63:32
   * - 0x0005
     - ``COMMAND``
     - write (reads 0)
     - bits 1:0: 0 none, 1 write word, 2 read word, 3 load set; bits 7:4:
       set number for a load

.. list-table:: STATUS
   :header-rows: 1

   * - bit
     - name
     - kind
     - meaning
   * - 0
     - ``busy``
     - live
     - a command is outstanding
   * - 1
     - ``core_reset``
     - live
     - the core domain is in reset
   * - 2
     - ``swap_in_flight``
     - live
     - a swap is pending or travelling down the pipeline
   * - 8
     - ``valid_mismatch``
     - sticky
     - a cycle had disagreeing ``adc_valid`` bits
   * - 9
     - ``swap_during_load``
     - sticky
     - a swap entered while the loader was sending words
   * - 10
     - ``load_abandoned``
     - sticky
     - a load ended without words because a swap stayed in flight for 64
       cycles
   * - 11
     - ``command_lost``
     - sticky
     - an outstanding command was lost to a core reset
   * - 12
     - ``beam_saturated``
     - sticky, from release 1.3
     - a beam sample that left with ``beam_valid`` high had a part clamped by
       the output saturation (below); reads 0 up to release 1.2.1

Other bits read as zero. Live bits from the core domain are seen through
synchronizers, a few ``ring_clk`` cycles late. A sticky bit is set by an event
in either domain and cleared by writing 1 to it in ``STATUS``.
``valid_mismatch``, ``swap_during_load`` and ``load_abandoned`` read set
within the same bound as ``beam_saturated``, counted from the ``core_clk``
edge that registers their cause (the disagreeing valids or the strobe at the
port, the end of the load's wait). Where the event and the write of 1 fall in
the same ``ring_clk`` cycle, the event wins and the bit stays set. A ring
reset clears every sticky bit. A core reset clears none, but a
``valid_mismatch`` or ``swap_during_load`` event that has not set its bit
when ``core_rst_n`` falls can be dropped.

Beam saturation status
~~~~~~~~~~~~~~~~~~~~~~

From release 1.3, ``STATUS`` bit 12, ``beam_saturated``, tells the controller
that a beam clipped, so that it can lower the beam gain through the taps.

- Set: by a beam sample that leaves with ``beam_valid`` high and has any of
  its four 16-bit parts (beams 0 and 1, real and imaginary) clamped by the
  output saturation, that is, whose rounded value lies outside -32768 to
  32767. A part whose value rounds to exactly 32767 or -32768 is not clamped
  and does not set it.
- Clear: by writing 1 to bit 12 of ``STATUS``; writing 0 leaves it. An event
  in the same ``ring_clk`` cycle as the clearing write wins.
- Delay: the event crosses from ``core_clk`` to ``ring_clk`` through an event
  toggle of its own, of the same scheme as those of ``valid_mismatch`` and
  ``swap_during_load``. With the crossing idle, the bit reads set at most five
  ``ring_clk`` cycles plus two ``core_clk`` cycles after the clamped sample
  leaves. Events closer together than the crossing's round trip (at most six
  ``ring_clk`` and three ``core_clk`` cycles) merge into one, and a merged
  event waits up to one round trip more. For a sticky bit this changes
  nothing, except that an event merged with one that set the bit before a
  clearing write sets it again when it crosses.

.. list-table:: Where a saturation meets other events
   :header-rows: 1

   * - case
     - outcome
   * - clamped sample and a write of 1 to bit 12 in the same ``ring_clk``
       cycle (the crossed event, that is)
     - the bit stays set
   * - stall (the converters pause, every ``adc_valid`` low)
     - no sample leaves, so none sets the bit: a clamped value held in the
       output register during a stall does not set it again, and a write of 1
       during a stall clears it for good. The crossing is clocked through the
       stall, so an event already on its way still arrives
   * - swap
     - no effect of its own: each sample sets the bit or not as it leaves,
       whichever pointing set made it
   * - core reset
     - bit 12 keeps its value. An event whose toggle no ``ring_clk`` edge has
       taken before the reset reaches the crossing is dropped; samples stop
       leaving, so no new event comes until the core has left reset
   * - ring reset
     - bit 12 clears, and the crossing's core half is cleared too, so an event
       in flight is dropped and the bit reads 0 after the reset until a new
       clamped sample leaves

Commands
~~~~~~~~

Writing ``COMMAND`` with a non-zero operation sets ``busy`` and posts the
command to the core domain. ``busy`` clears when the core domain has finished
it, which for a word access is a few ``ring_clk`` cycles later, and for a
load is about 32 ``core_clk`` cycles more.
The ``STATUS`` read that first shows ``busy`` clear also shows
``load_abandoned`` and ``command_lost`` for that command.

- Write word: ``WIN_DATA_HI:WIN_DATA_LO`` goes to word ``WIN_ADDR`` of the
  chosen SRAM.
- Read word: the chosen SRAM word goes to ``WIN_DATA_HI:WIN_DATA_LO``.
- Load set k: the loader copies set k onto the tap bus (specification,
  Pointing sets and the tap bus).

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - access to ``WIN_*`` or ``COMMAND`` while ``busy``
     - refused with code 1; ``ID`` and ``STATUS`` stay accessible
   * - command while the core domain is in reset
     - refused with code 2; ``WIN_*`` stay accessible
   * - loader against a ring access on a tap SRAM
     - cannot meet: both are commands, and a second command is refused while
       the first is outstanding
   * - load command while a swap is in flight
     - the load waits for the token for at most 64 ``core_clk`` cycles; if it
       is still in flight, the load ends without words and sets
       ``load_abandoned``
   * - swap strobe while the loader is sending words
     - the swap takes each shadow as it stands when the token passes that
       register's stage and sets ``swap_during_load``
   * - swap strobe on a stalled or mismatched cycle
     - held, and applied to the next taken pair
   * - core reset while a command is outstanding
     - ``busy`` clears as the ring domain sees the reset, the command is lost
       and ``command_lost`` is set. A lost read word leaves
       ``WIN_DATA_HI:WIN_DATA_LO`` unchanged, and a lost write word may or may
       not have reached the SRAM
   * - ring reset while a command is outstanding
     - a word access completes, a load runs to its end; no completion is
       reported, since the ring's half of the handshake was cleared

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what the other domain sees
   * - ``core_rst_n``
     - 50 ns with both clocks running
     - all ``core_clk`` registers: datapath, delays, taps, selects, swap
       state, loader; ``beam_valid`` low and ``beam_data`` zero within three
       ``core_clk`` edges
     - ``STATUS.core_reset`` set; commands refused with code 2; an
       outstanding command is lost
   * - ``ring_rst_n``
     - 50 ns with both clocks running
     - all ``ring_clk`` registers: beat delay line, frame decoder, ring
       registers and sticky bits; ``ring_out_*`` zero from the first
       ``ring_clk`` edge
     - the core clears its half of the handshake; a running load completes

Both minimum lengths cover the two synchronizer stages and two plain flops
of the crossing into the slower domain (four ``ring_clk`` edges) with a margin
of one period. The core domain's own synchronizer, distribution registers and
gated pipelines need eight ``core_clk`` cycles, which is less.

After ``core_rst_n`` rises, the first pair that can be taken is the one
registered at the fifth rising edge of ``core_clk``, unless the rise falls
inside a synchronizer flop's setup or hold window, which can add one cycle.
Pairs, swap strobes and disagreeing valids at earlier edges are ignored. The
ring refuses commands until it sees the core out of reset, which takes up to
four ``ring_clk`` edges.

After ``ring_rst_n`` rises, beats are taken from the third rising edge of
``ring_clk`` (one cycle more inside the synchronizer's window). The block then
waits for a start-of-frame.
