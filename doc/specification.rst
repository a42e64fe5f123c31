Saury-BF specification
======================

Saury-BF is an eight-input true-time-delay beamformer for a mid-frequency
aperture-array receiver tile. Each input is a real 2.125 GS/s converter stream
that arrives as two 8-bit samples per cycle of ``core_clk`` (1.0625 GHz,
941.2 ps). Every input gets a programmable bulk delay of 0 to 511 cycles, an
fs/4 mixer and a halfband decimator, and then feeds two fractional-delay FIR
beams. The eight partial beams are summed into two complex 16-bit beams per
cycle. Four of these blocks sit on one chip, and the chip's beam combiner adds
their outputs.

The block is built on ASAP7 as one top level, ``bf_top``, that holds ten
SRAMs and eight instances of one hardened tile, ``bf_tile``. What is seen at
the ports and in the ring registers is specified in the Saury-BF interface
document. This document covers the function, the pipeline, clocking, resets,
the floorplan and the main sizes and margins.

Function
--------

Data flow
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - level
     - function
   * - port stage
     - top, west end
     - registers ``adc_data``, ``adc_valid``, ``adc_phase`` and ``adc_swap``;
       forms ``run``; holds a swap strobe that meets a stalled cycle
   * - bulk delay (x8)
     - top, spine
     - ring buffer of 512 sample pairs in one ``fakeregfile_128x64``, short
       delays from registers, realign mux
   * - DDC
     - tile
     - input register, fs/4 mixer, 23-tap halfband decimator, rounding and
       saturation to 8+8 bits
   * - sample window
     - tile
     - 16-deep complex shift register and one integer select per beam
   * - FIR (x2)
     - tile
     - ``NTAPS``-tap complex FIR per beam, full precision
   * - adder tree
     - top, spine
     - column, pair and final adders, rounding and saturation to 16+16 bits
       per beam
   * - control
     - top, centre
     - ring interface and registers, two ``fakeram_256x64`` tap SRAMs, loader
       and tap bus, swap token pipeline

A cycle advances when all eight ``adc_valid`` bits are high. Every pipeline,
delay and pointer register moves only on an advancing cycle, so a stall
freezes the whole datapath, and the output is the same sequence of beams
that an unstalled run would give. We call the n-th advancing sample pair
after reset slot n. The block is a function of the slot sequence: beam
sample n is computed from slots up to n of all inputs.

Number formats
~~~~~~~~~~~~~~

All values are two's complement integers. A sample is 8 bits. A tap is a
complex Q1.7 number, stored as two signed 8-bit integers (the tap value is the
integer divided by 128). Products and sums are kept at full precision. Only
two points round: the DDC output and the beam output. Both round half to even
and then saturate.

``rne(x, k)`` below is x divided by 2^k, rounded to the nearest integer, ties
to the even integer. ``sat(x, w)`` clamps x to the range of a signed w-bit
integer.

Bulk delay
~~~~~~~~~~

Input i has an active delay ``D_i`` of 0 to 511 slots. The pair that leaves
the bulk delay in slot n is the pair that entered in slot ``n - D_i``. A pair
from before the first slot after reset reads as zero, so the delay line
behaves as if it were filled with zeros at reset.

Four pairs pack into one 64-bit RAM word. Word w holds slots 4w to 4w+3 modulo
512, the earliest in bits 15:0. The packing register is the short history of
the last three pairs, and the word is written in the slot of its fourth pair.
A read is issued in a slot whose needed pair starts a new word, and in the
slot where the swap token passes, so that a change of delay costs no sample.
The RAM holds its read data while no read is issued. Delays 0 to 3 are taken
from the history registers, because their word is not yet written. The unit
has a fixed latency of two cycles at any delay.

Mixer and halfband
~~~~~~~~~~~~~~~~~~

Slot n brings the pair (a, b) out of the bulk delay, with a the earlier
sample. The mixer multiplies the delayed stream by exp(-j pi k / 2), where k
counts samples in the chip's common time base at the mixer, that is after the
delay. Its phase bit p is the ``adc_phase`` of the pair that entered the port
in slot n, carried down the control pipeline with the slot, not the phase of
the delayed pair. The delay therefore acts on the real stream before a common
local oscillator, as true-time delay requires, and inputs with odd and even
delays add coherently. With p the phase bit of slot n:

- real rail ``r[n] = a`` if p = 0, ``-a`` if p = 1;
- imaginary rail ``i[n] = -b`` if p = 0, ``b`` if p = 1.

Both rails are 9 bits, since -(-128) is 128. The mixer takes its phase from
the slot, not from its own counter, so every block on the chip that sees the
same ``adc_phase`` mixes with the same sign (each block would otherwise set its
phase at its own reset release, and one block's beams could be negated
against the others').

The halfband has 23 taps at the input rate. The centre tap and the taps at odd
offsets from it are non-zero. It has a passband gain of two, which restores
what the real-to-complex mix loses. The coefficients, scaled by 512, are:

.. list-table::
   :header-rows: 1

   * - offset from centre
     - 0
     - +-1
     - +-3
     - +-5
     - +-7
     - +-9
     - +-11
   * - coefficient
     - 512
     - 324
     - -98
     - 48
     - -25
     - 12
     - -5

The taps sum to 1024 (a DC gain of exactly two). The filter keeps the output
whose centre tap falls on an earlier sample, which puts every odd-offset tap on
the imaginary rail. At the cycle rate the DDC output of slot n is therefore:

- ``I[n] = sat(r[n-5], 8)``;
- ``Q[n] = sat(rne(sum(g[q] * i[n-q], q = 0..11), 9), 8)``, with
  g = (-5, 12, -25, 48, -98, 324, 324, -98, 48, -25, 12, -5).

Rail values before slot 0 are zero. The earlier sample of a pair reaches the
output only through the centre tap, five slots after the later one. The
passband ripple is within +0.07 and -0.11 dB up to 0.2 of the input rate,
and the stopband rejection is 38 dB from 0.3.

Sample window and FIR
~~~~~~~~~~~~~~~~~~~~~

The DDC output of slot n enters a 16-deep complex shift register,
``w[k] = ddc[n-k]`` for k = 0 to 15. Beam b (0 or 1) has an integer select
``s_b`` and ``NTAPS`` complex taps ``T_b,k``. A select above ``16 - NTAPS`` is
taken as ``16 - NTAPS``. The tile's partial beam of slot n is

``P_b[n] = sum(T_b,k * w[s_b + k], k = 0..NTAPS-1)``

as a complex product in integers, real part ``sum(I*TI - Q*TQ)`` and
imaginary part ``sum(I*TQ + Q*TI)``. One product part reaches 32768 (a sample
of -128-128j times a tap of -128-128j, that is -1-1j), so a partial part
needs 19 bits at 4 and 5 taps and 18 bits at 3 taps.

``NTAPS`` is 5. The plan was 4, with 3 to 5 accepted, and the value was set
after the first synthesis so that the tile comes nearest to its planned
26,000 cells. The synthesized tile had 17,840 cells at 3 taps, 22,792 at 4
and 27,278 at 5 (run record Tap count). A 5-tap window at select 0 to 11
covers the 16-deep shift register.

Beam sum
~~~~~~~~

``S_b[n]`` is the sum of ``P_b[n]`` over the eight tiles, 22 bits per part at
4 and 5 taps (column sums of 20 bits, pair sums of 21). The beam is

``beam_b[n] = sat(rne(S_b[n], 3), 16)`` for each part.

Saturation is reachable with large taps. The output word is
``{beam1 Q, beam1 I, beam0 Q, beam0 I}``.

Pointing sets and the tap bus
-----------------------------

Tap SRAM b (a ``fakeram_256x64``) holds beam b. Sixteen pointing sets are
stored, set k in words 16k to 16k+15. Within a set, words 2t and 2t+1 belong
to tile t (input t).

.. list-table:: Word layout
   :header-rows: 1

   * - word
     - bits
     - field
   * - 2t
     - 16k+7:16k
     - tap k real part (TI), k = 0 to 3
   * - 2t
     - 16k+15:16k+8
     - tap k imaginary part (TQ), k = 0 to 3
   * - 2t+1
     - 15:0
     - tap 4 (5-tap build; ignored otherwise), same layout
   * - 2t+1
     - 19:16
     - integer select of beam b
   * - 2t+1
     - 40:32
     - bulk delay of input t (beam 0's SRAM only)
   * - 2t+1
     - others
     - reserved, ignored

A load copies one set onto the tap bus in 32 cycles: tile 0 to 7, beam 0 then
1, word 0 then 1. A bus word carries ``tap_addr = {tile, beam, word}`` and
``tap_data``. Every tile sees the bus and takes the words of its own
``tile_id``. The bulk delay of input t takes bits 40:32 of word 1 of tile t,
beam 0. All these destinations are shadow registers. The bus is pipelined
in the top.

Swap
~~~~

``adc_swap`` moves every shadow into its active register for one slot of all
inputs. The strobe is registered at the port. If its cycle does not advance,
a pending flop holds it, and it travels with the next advancing slot, N.
A strobe while a swap is already pending or in flight is merged with it.

The token travels down the top's control pipeline with slot N and is stalled
with the data. Each active register switches when the token passes its own
stage:

- the bulk delays switch in the slot that addresses the RAM, so the pair that
  enters the tile in slot N is ``x[N - D_new]``;
- in every tile the integer selects switch one stage ahead of the taps, so
  that beam sample N is the first that uses the new selects and the new taps:
  ``P_b[N] = sum(T_new * w[s_new + k])``.

The token reaches all eight tiles on one wire, ``swap``, so every tile
switches on the same slot. Beam sample N is mixed only in the sense that its
window can hold DDC samples from before the delay switched.

Loads against swaps
~~~~~~~~~~~~~~~~~~~

A swap token is in flight from the moment it is pending until the last tile
switch stage. A load waits for a token in flight before its first word;
once it sends, it goes on to its last word:

- a load command that meets a token waits for it, for at most 64
  ``core_clk`` cycles. If the token is still in flight then (the converters
  are stopped, say), the load ends without sending any word, the command
  completes, and the sticky status bit ``load_abandoned`` is set. Software
  strobes the swap later, or restarts the converters, and repeats the load;
- a swap that enters the port while the loader is sending words, or while a
  word is still in the bus pipeline, takes each shadow as it stands when the
  token passes that register's stage, and sets the sticky status bit
  ``swap_during_load``.

Clocks and stall
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 941.2 ps (1.0625 GHz, half the ADC clock)
     - datapath, tiles, tap SRAMs, delay RAMs, loader, core half of the
       handshakes
   * - ``ring_clk``
     - 10 ns (100 MHz), asynchronous to ``core_clk``
     - ring interface, ring registers, ring half of the handshakes

In scan shift (mode ``shift``) both clocks run at 100 MHz.

``run`` is one flop at the spine centre, the registered AND of the eight
``adc_valid`` inputs. It enables every pipeline, delay and pointer register of
the top and of all eight tiles in the next cycle, so the stall takes exactly
one cycle. Enables reach registers through ASAP7 integrated clock gates
behind the ``bf_clock_gate`` wrapper. ENA carries ``run`` and any local
enable, and SE carries ``scan_en`` or the local reset, so that every gate is
open while its domain is in reset. Each gate serves one unit of the datapath
(one sample, one product part, one half sum, one tap) and drives its flops
with no buffer below it. At placement each gate is cloned for every cluster
of its flops, so that no gate or clone drives more than 16 flops or has a
flop more than 18 um from its cluster's median, on at most 36 um of wire.
That load (about 14 fF) is within reach of ``ICGx4`` at 31 ps at TT, which
leaves the largest size to the tree stage. Shadow registers, the tap bus,
the loader and the ring are not gated by ``run``.

Stall enable budget
~~~~~~~~~~~~~~~~~~~

The ``run`` path crosses the hierarchy in one period at full fanout: one flop,
buffered branches west and east along the spine, and a drop per column to both
tiles and the column's delay logic.

.. list-table::
   :header-rows: 1

   * - part
     - budget
   * - clock to output of ``run``, spine buffers, to the tile pin
     - 330 ps (35%)
   * - tile pin to the furthest clock gate's ENA
     - 330 ps (35%)
   * - gate enable setup at SS (about 55 ps), the gate's early clock (one
       buffer level), 28 ps uncertainty, 5% derates
     - 281 ps (30%)
   * - period
     - 941 ps

``swap`` is budgeted the same way. The tile's SDC therefore gives ``run`` and
``swap`` an input delay of 330 ps. Every other tile boundary is registered on
both sides and gets 40% of the period (376 ps) as its input or output delay,
leaving the top 565 ps for clock to output, the spine wire and the setup of
the receiving register.

Resets
~~~~~~

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each is
synchronized in its own domain by a two-flop synchronizer with asynchronous
assertion and synchronous release, and is then used as a synchronous reset.
``core_rst_n`` reaches the tiles through one register in the top and one in
each tile (``core_rst``, active high at the tile). The top's register has a
copy for each column of tiles, placed near the column; all copies
load on the same edge. ``run`` is held low until every tile is out of reset.

Each reset pin is also synchronized into the other domain, with asynchronous
assertion and synchronous release, followed by two plain flops on the
receiving clock. The live domain uses only the plain flops' output, so that
the clear of its half of each handshake is a synchronous event for every flop
that sees it. While either domain is in reset, both halves of every crossing
are cleared.

A command posted on the last ``ring_clk`` edge before ``ring_rst_n`` falls is
carried out. Its request toggle reaches the core's synchronizer less than two
``core_clk`` periods after the pin, since the path is timed within one period
and the ring clock's insertion delay is shorter than one. With a first stage
that resolves late, the loader takes the request by the sixth ``core_clk``
edge after the pin. The ring reset therefore passes three more plain flops in
the core domain, and the clear of the core half acts first at that sixth edge.

A ring reset clears the request toggle and the command and window registers
on the same ``ring_clk`` edge. The cleared toggle can reach the loader before
the core half is cleared and start a request. Every path from ``ring_clk`` to
``core_clk`` is timed within one ``core_clk`` period, and the loader takes a
request two ``core_clk`` edges after the toggle's first synchronizer stage, so
such a request reads the cleared fields. It is a read of SRAM 0, word 0, and
changes no SRAM word and no shadow register.

A command's outcome crosses with its acknowledge. The loader sets its abandon
flag on the edge that ends an abandoned load and holds it until it takes the
next command. The ring domain sets ``load_abandoned`` from the flag on the
edge where the acknowledge clears ``busy``, as the window registers take a
read word.

A reset clears every register of its domain to zero, apart from the
synchronizers and distribution registers that carry the reset itself. It
does so whether or not the converters are running. ``run`` is low throughout
a core reset, and every gated register still clears, because the SE of its
clock gate carries the local reset. In the datapath a core reset clears:

.. list-table::
   :header-rows: 1

   * - unit
     - registers cleared
   * - port stage
     - port registers (P), ``run``, swap strobe and pending flops, valid
       mismatch flop
   * - bulk delay (x8)
     - slot counter and its wrap flag, packing history, B1, B2, shadow and
       active delay
   * - DDC (x8)
     - input register (T1), mixer register (T2) and the 6 pre-adds, the
       10 imaginary-rail and 5 real-rail history registers, halfband
       register (T3), DDC output register (T4)
   * - sample window and FIR (x8)
     - shift register (T5), select register (T6), product, tap sum and
       output registers (T7 to T9)
   * - taps (x8)
     - shadow and active taps and selects, swap token
   * - spine
     - swap token and valid pipelines, A1 to A4, ``beam_valid``, tap bus
       pipeline

The datapath therefore restarts as if it had been fed zeros. The halfband
sees zero rail values before slot 0, the sample window holds zero in every
position that no slot after the reset has reached, and ``beam_data`` is zero
until the first beam. The active select clears to no sample rather than to
select 0, and the active taps to zero, so every partial beam is zero until
the first swap. The delay RAMs keep their contents, but no word written
before the reset is read as data: delays 0 to 3 read the cleared packing
history, and a longer delay D gives zero for the first D slots, since the slot
counter and its wrap flag restart from zero.

The tap SRAMs keep their contents, and so does the core's read result
register, because a core reset can land while a completed read's acknowledge
is still crossing to the ring domain. A ring reset clears the beat delay
line, the frame decoder, the ring registers and the sticky status bits. The
minimum lengths and what each reset alone does at the ports are given in the
interface document.

Scan
~~~~

Scan flops replace the plain flops after synthesis. Each tile has two chains,
and the top has three (two on ``core_clk`` and one on ``ring_clk``). All 19
chains reach the top's ``scan_in`` and ``scan_out`` ports. No chain mixes
clocks. Synchronizer flops with asynchronous assertion have no scan twin in
the kit and stay out of the chains, and no chain ends on a synchronizer's
first stage. ``scan_en`` is 0 in mode ``func`` and 1 in mode ``shift``.

Pipeline and latency
--------------------

The latency counts clock edges from the edge that registers a sample at the
port to the edge at which the first beam that it changes is seen with
``beam_valid`` high, with every delay and select at zero and every tap
non-zero, at full rate.

.. list-table::
   :header-rows: 1

   * - stage
     - registers
   * - port register
     - 1
   * - bulk delay at any delay (history or RAM read, realign and output)
     - 2
   * - tile input, mixer, halfband sum, round and saturate
     - 4
   * - shift register, beam select
     - 2
   * - complex multiply, tap sum, tile output register
     - 3
   * - column, pair and final add, round and saturate with output register
     - 4
   * - later sample of a pair
     - 16
   * - earlier sample, through the halfband's centre tap (5 more slots)
     - 21

The requirement is at most 22. The bench reports the larger figure.

``beam_valid`` is high for one cycle after each advancing cycle whose beam
reaches the output register, and low during a stall, so the combiner sees
exactly one valid cycle per beam sample. Its flop is not gated by ``run``.
The first valid beam after reset is beam sample 0.

Floorplan
---------

The die is a rectangle of about 2.3:1. A horizontal spine runs across its
middle with the SRAMs, adder tree, ring logic and ``run``. Four tiles sit
above it in orientation R0 and four below it in MX. Column c holds tile c
above and tile c+4 below, from west to east. Channels between tiles are 8 um,
carry routing only and have no rows.

.. list-table::
   :header-rows: 1

   * - item
     - first cut
     - at RTL freeze
   * - tile outline
     - 96 x 58 um
     - 99.792 x 64.8 um, 58.1% placed utilization
   * - spine
     - 52 um high
     - 52 um high
   * - die
     - 416 x 176 um (2.36:1)
     - 431.2 x 189.6 um (2.27:1), 0.0817 mm2
   * - delay RAMs
     - under each column, two per column, one R0 and one MY, pin edges facing
       the delay logic between them
     - as first cut
   * - tap SRAMs, loader, ring, ``run``
     - spine centre, between columns 1 and 2
     - as first cut
   * - ADC port registers, clock and reset entry
     - west end of the spine
     - as first cut
   * - final adder and output registers
     - east end of the spine
     - as first cut

The die width follows from four tile widths, three channels and the two
channel-width margins at the die edge: 4 x 99.792 + 3 x 8 + 2 x 4 = 431.2 um.
The height is two tile heights and the spine: 2 x 64.8 + 52 + 2 x 4 =
189.6 um.

The upper row stands 0.181 um above the spine, so that its pins lie midway
between two lines of the global router's 0.57 um gcell grid. With the row on
the spine's edge a gcell line ran 40 nm inside every upper tile pin, and the
detailed router could lose such a pin's access point. The top edge margin is
3.819 um in place of 4.

The tile outline was set at RTL freeze from the placed tile's cell area of
3,551 um2 (scan flops, taps and repair buffers in), for 58% of its core with a
core margin of 1.08 um on every side. Its width is a whole number of 0.432 um
(eight sites, nine M5 tracks), and its height was chosen so that the die
comes to about 2.3:1.

Tile pins sit on the spine-facing edge only, on M5, with the clock pin at the
edge's centre. Inside the tile the shift register sits at the centre near the
sample pins, beam 0's multipliers take the west half and beam 1's the east
half. Every tile keeps the third of its height next to the spine free of its
own M6 signal routing, so that the top's tap and partial-sum buses can use
those tracks. The tile's abstract has obstructions that follow its shapes, so
the band stays open in its LEF.

Routing layers: tile signals M1 to M6, top signals up to M7, supply only on M8
and M9.

Spare cells
-----------

Both levels carry spare cells in the base layers, so that a logic fix can be
made in the metal layers alone. They stand in groups of 16 cells and one tie
cell, all in LVT, the base flavour:

.. list-table::
   :header-rows: 1

   * - cell
     - in a group
     - use in a fix
   * - ``INVx2``
     - 3
     - invert a term, or a mux select
   * - ``BUFx2``
     - 2
     - drive a moved or added load
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - gate an enable, a strobe or a clear
   * - ``XOR2x1``
     - 1
     - a compare, a sign or a parity bit
   * - ``AO22x1``
     - 1
     - a two-way mux, with an inverter for the select (the kit has no mux)
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a two-level control term
   * - ``DFFHQNx1``
     - 3
     - a missed pipeline stage or state bit

Most of the design is registered datapath whose function follows from the
bit-exact model, so a late fix is most likely in control: the stall and swap
enables, the loader, the ring registers and the reset distribution. Such a fix
is a gate or an inverted term on an enable or a select, or a register to
retime a signal. A datapath fix (a sign, a rounding bit, a saturation
compare) is an XOR or a mux on one bit. One group can take a fix of four or
five gates and a flop, and its neighbours the rest.

Groups are spread so that no fix waits on a long wire. The tile has 15
groups on a 5 x 3 grid over its core, so that every point of the core lies
within 20 um of one. The top has 15 groups along the spine's centre line,
28.7 um apart, so that every free row site of the spine lies within 30 um of
one, the ring registers and the beam output registers included. A group whose
point falls on a RAM takes the nearest free rows beside it. Each level gets
255 cells, ties included, which is about 1% of its cells (0.9% of the
tile's, 1.4% of the top's own).

Every spare input is tied low through its group's ``TIELOx1``, and every
output is left open. The groups are placed before global placement and are
fixed. The combinational cells and the tie nets are marked dont_touch, so
that no repair step resizes, buffers or splits them. The flops are not,
because the clock tree builder stops on a dont_touch flop. Spare flops are
plain flops outside the scan chains, and the scan swap, the scan checks and
the floorplan check pass over them by name (``spare_*``).

Power grid and IR drop
----------------------

The tile has M1 and M2 follow-pins, vertical M5 and horizontal M6 straps, and
its supply pins on M6. The top repeats this in the spine with its M5 straps
at 2.7 um, half the tile's pitch, since the spine's rows end beside the RAMs
and are fed there from one side only, where the clock trees' root buffers
sit. It puts M7 straps over everything down to the tiles' and spine's M6, and
uses M8 and M9 as the main mesh, fed from a bump array on M9 given to IR
analysis as source points.

The M8 and M9 straps are 2 um wide, the kit's widest, at a pitch of 10.8 um
for each rail. The bump array has four rows, 47 um apart, with a bump every
43.2 um along each row over the nearest M9 strap of its rail. The rails
alternate along each row and each column, so that every bump has bumps of the
other rail beside it. A 16 um pad feeds its strap over 16 um, which IR
analysis models as three source points 6 um apart.

Each RAM has a macro grid of its own. Its supply pins are M4 rails across its
width, 0.096 um wide at 0.768 um for each rail (45 a rail on a delay RAM, 56
on a tap SRAM), and they carry the RAM's current sideways to the M5 straps
above them. We size that grid on the kit's RAM views, whose placeholder power
comes on top of the figures below: 7.35 mW (10.5 mA at 0.7 V) for a delay RAM
and 3.98 mW (5.7 mA) for a tap SRAM. A delay RAM's pin rail then carries
0.23 mA, or 0.028 mA for each um of its length. On M4 (5.1 ohm for each um of
a pin) a rail fed from one end over its whole 8.3 um drops j r L^2 / 2 =
4.9 mV, 0.7% at 0.7 V. That is close to a delay RAM under 0.12 um M5 straps
at the tile's 5.4 um pitch, which put one or two of each rail over it.
With straps s um apart the drop is j r s^2 / 8, so 2.016 um gives 0.07 mV.
Each RAM gets:

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - pitch for each rail
     - on a delay RAM
     - on a tap SRAM
   * - M5, over the M4 pins
     - 0.216 um
     - 2.016 um
     - 4 a rail
     - 8 a rail
   * - M7, down to the spine's M6
     - 0.288 um
     - 4.032 um
     - 2 a rail
     - 4 a rail

A delay RAM's M5 strap takes 2.6 mA and hands it to the spine's M6 straps
every 5.4 um, so a 5.4 um length of it (2.1 ohm for each um at 0.216 um)
carries at most 0.44 mA and drops 0.6 mV. The M7 straps join the M6 to the
M8 mesh over the RAM itself, so that the RAM's current does not run along
the M6 to the nearest mesh strap.

The static IR drop of the requirements (3% per rail) is shared between the
levels, since their drops add: 1.0% inside the tile from its pins and 2.0% in
the top from the bumps to the tile pins. A delay RAM is expected to draw
1.5 mW and a tap SRAM 1.0 mW. IR analysis reads the kit's RAM views as
installed, whose placeholder power (5.85 mW for each delay RAM and 2.98 mW for
each tap SRAM at the clock period) comes on top of those figures, so that the
top's drop and power are conservative. Each tile instance
counts with the power of its own level's workload run, applied at its supply
pins.

Timing model
------------

- Setup at SS (0.63 V, 100 C), hold at SS and FF, 5% on-chip variation early
  and late on cells and nets.
- ``core_clk``: 28 ps setup and 8 ps hold uncertainty. ``ring_clk``: 300 ps
  setup and 8 ps hold.
- The fakeram views are typical only. They carry a 10% derate, and every
  figure that rests on them is an estimate.
- LVT is the base flavour for flops, clock buffers and logic. SLVT is used
  only where timing needs it, at most 32% of cells.
- Clock skew over all ``core_clk`` registers of the tiles and top together is
  at most 100 ps. The top's tree allows for each tile's insertion delay.
- Crossings from ``core_clk`` to ``ring_clk`` keep a bound of one
  ``ring_clk`` period less its setup uncertainty, and crossings from
  ``ring_clk`` to ``core_clk`` a bound of one ``core_clk`` period, through
  ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - estimate
   * - tile cells
     - 26,000
   * - top cells of its own
     - 17,000
   * - placed cells in all
     - about 225,000
   * - tile flops
     - about 2,000
   * - top flops
     - about 3,500
   * - delay RAM
     - ``fakeregfile_128x64``, 8.36 x 33.6 um, eight
   * - tap SRAM
     - ``fakeram_256x64``, 16.72 x 42 um, two

Tile interface
--------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - clock, pin at the centre of the spine-facing edge
   * - ``core_rst``
     - in
     - 1
     - synchronous reset, active high, from the column's copy of the top's
       distribution register; registered once more in the tile
   * - ``run``
     - in
     - 1
     - stall enable, straight from the top's ``run`` flop (330 ps budget)
   * - ``swap``
     - in
     - 1
     - swap token, straight from the top's token flop (330 ps budget); high
       in the advancing cycle in which the token's slot is in the tile's
       fourth stage (round and saturate)
   * - ``tile_id``
     - in
     - 3
     - strap, tied in the top
   * - ``sample_data``
     - in
     - 16
     - pair from the bulk delay's output register, earlier sample in bits
       7:0
   * - ``sample_phase``
     - in
     - 1
     - mixer phase of that pair
   * - ``tap_valid``, ``tap_addr``, ``tap_data``
     - in
     - 1, 5, 64
     - tap bus, from the top's bus pipeline
   * - ``partial_data``
     - out
     - 4 x PW
     - {beam1 Q, beam1 I, beam0 Q, beam0 I}, PW = 19 bits each at 4 and 5 taps,
       from the tile's output registers
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan; ``scan_out`` is driven by the chains after scan insertion

All inputs but ``run`` and ``swap`` come from top registers, and all outputs
leave from tile registers. The tile's pipeline registers T1 to T9 are the
input register, two registers inside the mixer and halfband, the DDC output
register (after rounding and saturation), the shift register, the select
register, the product register, the tap sum and the output register. In the top, the port register is P, the
bulk delay's two registers are B1 and B2, and the adder tree's are A1 to A4.

Release 1.3 change: beam saturation status
------------------------------------------

Release 1.3 adds ``STATUS`` bit 12, ``beam_saturated``, and raises the
revision in ``ID`` to 2 (interface notes, Beam saturation status). The change
is made in metal only, on release 1.2's routed top, from its spare cells. The
tile, the ports, the pipelines, the latency and the throughput are those of
release 1.2. The RTL, the bit-exact model and the testbench carry the change
as a patch, ``eco/beam_sat/beam_sat.patch``, which the build applies to a copy
of release 1.2's sources. Release 1.2.1 does not carry the change. It was
laid out again for the command crossing's mends, so the patch and its ECO
stage run at commit 5eead4b, on release 1.2's routed top.

Logic
~~~~~

The output stage A4 decides for each of the four parts whether the value is
clamped high or low, but these decisions are not the clamps of the
interface. To keep the increment and the range compare apart, a quotient of
32767 takes the high clamp whether or not it rounds up, and one of -32769
takes the low clamp even when it rounds up to exactly -32768. The event
therefore takes its own exact decision from the A3 sum of each part (sign s,
quotient bits q17 to q15) and the carry c15 of the round-up into quotient
bit 15, which the increment already computes:

- s = 0: clamped when q17, q16, q15 or c15 is set.
- s = 1: clamped unless q17, q16 and (q15 or c15) are all set.

The OR of the four parts, with ``run`` and ``valid_a3``, is registered in the
detect flop alongside ``beam_valid``, so the event marks exactly the samples
that leave. The detect flop has no reset: ``run`` is low for the whole of a
core reset, so it reads 0 from the first cycle of the reset.

The registered event crosses the spine from the east end to the centre as one
``core_clk`` path, repeated by spare buffers. At the centre it enters an event
synchronizer of its own, the same scheme as the other core events (toggle,
held event and two echo flops on ``core_clk``, two synchronizer flops, seen
and change flops on ``ring_clk``), and sets the sticky bit. The two halves
are cleared by the same ``core_clear`` and ``ring_clear`` as the other
crossings, and the sticky bit by ``ring_rst``. Bit 12 of the read data is
ORed into the read data register's next state for a read of ``STATUS``, and
the ``ID`` read's bits 1:0 go from 01 to 10 in the same register. All of this
is ten flops, as in the RTL.

Mapping onto the spares
~~~~~~~~~~~~~~~~~~~~~~~

Spare flops are ``DFFHQNx1``, with QN only and no reset. Each new flop stores
its register's value, as synthesis does, and every gate after it reads the
complement from QN. Each synchronous clear is a NOR2 of the clear and the
complement of the next state. The centre's 26 gates are written by hand in
spare masters (``eco/beam_sat/logic.v``) and checked against their behaviour
by a bounded equivalence run of 40 cycles from the cleared state, which is
seen to fail on a netlist with one gate changed. The detect logic (32 gates)
is mapped by ABC onto the spare masters. Where a group has no free cell of a
master, a gate of the same function with its inputs tied in pairs takes its
place (a NAND2 as an OAI22 or AOI22, an inverter as a NAND2, NOR2, AOI22 or
OAI22).

The nets that the change taps are found in release 1.2's netlist by their
function, not by name: the netlist is simulated on patterns that set the
registers around them (``eco/beam_sat/find_nets.py``), and each role takes
the nets whose values match the function on every pattern. Registers are
found by their RTL names. The detect logic takes the spare groups nearest the
A3 sum registers, and the centre the groups nearest the existing event
synchronizers. The spine repeaters come from every second group between them.

Clocks
~~~~~~

Each new flop's clock pin leaves its tie net for the nearest ungated leaf net
of its own clock: a net reached from the clock port through clock buffers and
inverters only, driving only registers' clock pins and carrying no
non-default rule. The detect flop and the core half must clock through a
stall and a reset, as their RTL does, so a net behind a clock gate closed by
``run`` must not be used (design review, Release 1.3 change). The ECO stage
checks each chosen net's driver and stops on a clock gate. No clock buffer is
added. The new flops are not scan flops and stay outside the 19 chains.

Places and timing
~~~~~~~~~~~~~~~~~

Each gate is taken from the group nearest the mean place of its inputs'
drivers, in the order of its inputs, and each flop from the group nearest
its D input's driver, so that a chain of gates stays within one or two
groups. The detect logic and flop then lie in groups 10 to 14 and the event
synchronizer and sticky bit in groups 05 to 07, with one spine repeater in
group 08. The registered event is the only new net that crosses the spine,
and its path from the detect flop in group 10 to the centre is one
``core_clk`` path. The change takes 69 spare cells: the ten flops, 58 gates
and the repeater (integration notes, section ECO capacity).

The detect flop's inputs come through release 1.2's output stage (the
all-ones of the low quotient bits and the round-up), so its path is the
longest of the change. On the global route it met setup at SS by 221.8 ps;
every other new ``core_clk`` endpoint by 408 ps or more, and the ring ones by
some ns. Hold on the new endpoints was 17.0 ps or more at every corner, so no
hold buffer was needed. The change has not yet been routed to the end of
its stage (record Release 1.3 change: beam saturation ECO), so no routed or
signed-off figure is given here.
