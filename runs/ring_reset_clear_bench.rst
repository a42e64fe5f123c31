Bench: a ring reset's clear of the core half
============================================

While either domain is in reset, both halves of every crossing are cleared
(specification, Resets). In the core domain the ring reset's clear is the
last flop of ``ring_reset_delay`` in ``bf_control``. This record gives the
bench case that holds that clear at the ports of ``bf_top``, and the runs
that show it failing on a copy of the RTL without the clear.

What shows the clear at the ports
---------------------------------

A ring reset alone clears the ring half of each crossing at once. Where the
core half keeps its state, the ports show it only when that half holds a
set toggle:

- The event crossings (``valid_mismatch``, ``swap_during_load``). With the
  core half's event toggle set, the ring half leaves reset with a cleared
  copy, reads the toggle as a new event and sets the sticky bit, with no
  event since the reset.
- The command crossing. With the request toggle set before the reset, the
  core half reads the cleared toggle as a request. The correct design takes
  the same request before its clear arrives (specification, Resets): a read
  of SRAM 0, word 0, which changes no SRAM word and no shadow register, and
  whose acknowledge the ring's half, in reset, does not report. No port
  tells the two apart.
- ``swap_in_flight``'s register follows its input on every edge, so its
  clear shows at no port.

The bench run ``resets`` had one ring reset alone after random traffic, and
checked ``valid_mismatch`` clear after it. How often that traffic moves the
event toggle is left to the draw, so a core half that kept its state passed
whenever the count was even, as in run clear-b1 below.

The case
--------

After its other ring resets, the run ``resets`` drives two rounds. Each
round drives one mismatched cycle (``adc_valid`` 0x0F) between full ones,
which moves the ``valid_mismatch`` toggle once, waits 40 ns, expects the bit
set, clears it, lowers ``ring_rst_n`` for 50 ns a quarter period after a
falling ``ring_clk`` edge, waits 80 ns and expects the bit clear. With the
clear, both rounds start from a cleared toggle. Without it, the toggle is
set before one of the two resets, whatever the earlier traffic left.

Runs
----

``signoff run signoff/bf_top.toml --only bench`` (signoff 1.6d) ran three
times. The copy is the tree's RTL with one line of ``bf_control``
changed, so that ``ring_reset_delay`` shifts its first flop and the held
reset and its last flop stays 0:
``ring_reset_delay <= {ring_reset_delay[0:0], ring_reset_held};``.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - bench
     - result
   * - clear-b1
     - copy
     - before the case (commit 24e76a3)
     - 12 of 12 items passed
   * - clear-b2
     - tree
     - with the case
     - 12 of 12 items passed, 20 s
   * - clear-b3
     - copy
     - with the case
     - run ``resets`` fails, one mismatch at 12,823.3 ns: ``STATUS bit 8
       (valid_mismatch after ring reset 0, one mismatched cycle after the
       last) expected 0, STATUS 00000100``; the other 7 runs pass

In clear-b3 the first round meets the set toggle. Its reset sets the bit
again, the ring half's echo makes the core half ready, and the second
round's mismatched cycle clears the toggle, so the second round passes, as
the case expects.

Run clear-m1, ``signoff run signoff/bf_top.toml --only mutants,coverage``
on the tree with the case, caught 28 of 30 mutants (93.3%) and 19 of 20 in
control logic (95%), with the three survivors that the README lists, and
covered 305 of 305 lines and 133 of 133 branches.

Run rel-12, ``make signoff THREADS=8`` on a clean checkout of commit
e75b862, which holds the case, gave SIGNOFF PASS at both levels. Its
gate-level simulation ran ``resets`` on the synthesized and the final
netlists of the top, from three random starts and from all ones, and passed
(record Release runs, section Run rel-12).

Weak points
-----------

- The case holds the clear through the ``valid_mismatch`` crossing only.
  ``swap_during_load``'s crossing has the same clear and no case of its
  own.
- It checks the clear's effect, not when it acts. The command crossing
  bench (record Release 1.2.2: ring reset after a posted command) holds the
  edge at which it acts.
