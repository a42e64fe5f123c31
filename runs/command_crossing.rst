Release 1.2.1: command crossing
===============================

Release 1.2 kept two faults in the crossing that carries ring commands to
the core. Zero-delay RTL simulation takes both synchronizers of a crossing
on one edge and gives every crossing path no delay, so the main testbench
never showed them. Both show in the command crossing bench
(``tests/crossing``), which runs the real ``bf_control`` in Icarus with
path delays and late first synchronizer stages inside the bounds that
``constraints/bf_top.func.sdc`` gives. The bench reads the bounds from the
constraints file of the RTL under test.

Abandoned load read as finished
-------------------------------

An abandoned load moved the acknowledge toggle and the event toggle of
``u_load_abandoned_sync`` on the same ``core_clk`` edge. Each crossed
through its own synchronizer and change register, and they met again only
in ``STATUS``. With the event's path 500 ps longer than the acknowledge's
and the edge just under 500 ps before a ring edge, ``command_done`` came one
ring cycle ahead of the event, and ``STATUS`` read ``busy`` clear with
``load_abandoned`` clear (0x00000004). A first stage resolving one cycle
late gave the same.

The loader now keeps an abandon flag. It is set on the edge that ends the
wait abandoned, which also moves the acknowledge, and it holds until the
next take. The ring registers set bit 10 from it on ``command_done`` and
``busy``, as the window registers take a read word, and the event
synchronizer is gone. The flag is listed with the read result as a
qualified crossing. A first version reset the flag with the core. The
bench's case of an abandoned load met by a core reset while the acknowledge
crosses failed 12 of 12 points on it (``STATUS`` 0x00000002, neither
``load_abandoned`` nor ``command_lost``), since the ring still took the
acknowledge after the flag had cleared. Release 1.2 passes that case
without added delay, so the flag has no reset, like the read result.

Ring reset after a finished command
-----------------------------------

After a finished command ``request_toggle`` and ``request_taken`` are both
1. A ring reset alone clears the toggle and the command and window
registers on the first ring edge, but the core half is cleared only two
``core_clk`` edges after the pin has passed its synchronizer, so the cleared
toggle reaches the loader first and it takes a request. The loader decodes
the fields straight from the ring registers, over paths bounded only at
9.7 ns, against the two core periods that the race leaves. With the
operation and address late and the data not, a write word wrote SRAM 1 word
0xa5 with zero, and a load with some set bits late sent 32 words of another
set on the tap bus.

Every path from ``ring_clk`` to ``core_clk`` is now bounded at one
``core_clk`` period (941.2 ps, ``set_max_delay -ignore_clock_latency``).
The request that the reset starts is still taken, but its fields are the
cleared ones, a read of SRAM 0, word 0. A command posted before the reset
is taken within four core periods, ahead of the clear. The bound also
keeps a core reset of the minimum length ahead of the request toggle that
the ring clears for it, which the 9.7 ns bound left without margin.

Bench results
-------------

.. list-table::
   :header-rows: 1

   * - case group
     - release 1.2 (8f89b92)
     - release 1.2.1
   * - abandoned load, each ring-side synchronizer delayed 500 ps, to the
       bound, or one edge late, and the held flag delayed
     - fails with ``u_load_abandoned_sync`` delayed 500 ps (4 points), to
       the bound (7 of 32) or late (8 of 32)
     - 18 of 18 pass
   * - command lost to a core reset
     - pass
     - 11 of 11 pass
   * - abandoned load met by a core reset
     - fails only with the event synchronizer delayed or late
     - 12 of 12 pass
   * - ring reset after a write word, six field patterns and each
       core-side synchronizer
     - fails 4 field patterns with no synchronizer delay
     - 18 of 18 pass
   * - ring reset after a load
     - fails 4 field patterns with no synchronizer delay
     - 17 of 17 pass

``make check-command-crossing`` ran 76 cases on release 1.2.1's tree in
5.2 s, all passing, and ``make check-command-crossing-release-1.2`` ran 86
cases on release 1.2's RTL and constraints, of which 39 failed, the
expected groups among them. The bench rebuilds the ring registers' field
values and the abandon flag from their own enables to delay them, since
Icarus forces a port together with its source net. The rebuilt copies are
compared with the real ones while nothing is forced, but that is the
extent of their check. The sweeps use discrete points, and the top's own
``swap_in_flight`` logic is not in the bench.

Layout
------

Commit 0e875cb was laid out once, by the clean-checkout run rel-8 (record
Release runs, section Run rel-8). The tile is release 1.2's, byte for byte.
On the top, crossings (9 of 9), equiv, rtl, timing in both modes at every
corner, DRC and LVS passed, and sign-off failed only on ``record``, whose
rows were release 1.2's. The worst ring-to-core path met its 941.2 ps bound
with 413.1 ps to spare at SS.

The top's slack and exception rows were then recorded on rel-8's build.
Run rel-9, a clean checkout of commit a3e6840, built the same databases
byte for byte and gave SIGNOFF PASS at both levels, which made release
1.2.1 (record Release runs, section Run rel-9).
