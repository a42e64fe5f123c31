Release 1.2.2: ring reset after a posted command
================================================

Release 1.2.1 could lose a command that was posted on the last ``ring_clk``
edge before ``ring_rst_n`` fell. The interface promises the opposite
(interface notes, Where requests meet: a word access completes and a load
runs to its end). Nothing reported the loss, since the reset also cleared
the ring's half of the handshake.

Cause
-----

The frame that writes ``COMMAND`` is executed at the ``ring_clk`` edge that
samples its last beat (R0), and ``request_toggle`` moves there. A ring reset
reaches the core through ``u_ring_reset_core_sync``, which asserts as soon
as the pin arrives, and the two plain flops of ``u_ring_reset_core_hold``.
Its clear therefore emptied ``u_request_sync`` at the third ``core_clk``
edge after the pin. The toggle may reach the synchronizer's first stage up
to one period after R0 (the 941.2 ps ring-to-core bound), and the ring
clock's insertion delay comes on top of that. With the pin 0.05 to 0.6 ns
after R0 and a long toggle path, the clear came before the request had
reached the second stage, and the loader never saw it. Zero-delay RTL
simulation takes the toggle before the reset, so the main testbench cannot
show it.

Mend
----

Three plain flops (``ring_reset_delay``) now follow
``u_ring_reset_core_hold`` in ``bf_control``, so the clear of the core half
acts first at the sixth ``core_clk`` edge after the pin. Let the pin reach
the core at p and take T as the core period. The toggle reaches the first
stage before p + 2T, since its path is bounded at T and the ring clock's
insertion delay is less than T. The second stage then holds the request by
the fourth edge after the pin, or by the fifth when the first stage resolves
late, and the loader takes it at the next edge at the latest. A clear that
acts on the same edge as the take does not stop it, because the loader
samples the request before the edge. The loader runs the command to its
end, since only the core reset stops it.

Everything else about a ring reset stays as it was. The reset clears the
request toggle and the command and window registers on one ring edge, the
cleared toggle can still start a request, and that request still reads
the cleared fields, a read of SRAM 0, word 0 (specification, Resets). The
core half now leaves reset three core cycles later after the pin rises,
about 2.8 ns later. A four-beat frame taken from the third ring edge after
the rise is executed no earlier than the sixth, about 50 ns after it, and the
core half is out of reset within 9.7 ns of pin path and seven core cycles.

The argument needs the ring clock's insertion delay at ``request_toggle``,
with the skew of ``core_clk`` between ``u_request_sync`` and
``u_ring_reset_core_hold``, below 941.2 ps. A probe read them with OpenSTA
from sign-off's SS extraction and the func constraints, without the
derates: 114 to 137 ps and 2 ps on the mended layout (run top-r9), 112 to
134 ps and 8 ps on release 1.2.1's. No check of the flow or of sign-off
holds this bound.

Other handshakes
----------------

We looked for other places where a reset's clear can overtake a toggle that
moved before it:

- The acknowledge toggle under a ring reset: the ring's half is cleared and
  the interface reports no completion, so nothing is owed.
- The request and acknowledge toggles under a core reset: the loader is
  reset, and the interface gives the command as lost with ``command_lost``
  set. A write word that had reached the SRAM is reported lost too, which
  the interface allows.
- The event toggles of ``valid_mismatch`` and ``swap_during_load``: a core
  reset clears every ``core_clk`` register, the toggles among them, so an
  event still crossing is dropped, and a ring reset clears the sticky bits
  anyway. The interface states that drop in its notes on ``STATUS``, as it
  does for ``beam_saturated``.

The command crossing is the only place where the interface promises the
outcome that the race takes away, so the mend stays there.

Bench
-----

The command crossing bench (``tests/crossing``) has two new scenarios,
``ring_reset_during_write_word`` and ``ring_reset_during_load``. Each posts
the ``COMMAND`` frame alone on an idle ring, so that R0 is known, and
lowers ``ring_rst_n`` 0.05 to 2.5 ns after it (from 1 ps in the aperture
cases) for 55 ns with both clocks running. The first ``core_clk`` edge after R0 takes ten phases, and the
request toggle is low or high before the command. A word write must reach
the word that it addresses and change no other. A load must send exactly
32 tap words, in order, with its set's data.

The cases put the path into ``u_request_sync`` at none, 300 ps, 600 ps or
the bound, or make its first stage late. Three more cases reach the corner
that the mend's argument ends in. In these, the first stage resolves late
only when an edge comes less than 20 ps after the toggle, as a flop whose
setup window the toggle hits (the library flop's setup is up to about
36 ps at SS), and 930 ps of ring clock insertion delay can be added to the
bound.

.. list-table::
   :header-rows: 1

   * - case, both scenarios
     - release 1.2.1 (a3e6840), points lost
     - one flop
     - two flops
     - three flops (release 1.2.2)
   * - path none
     - 0 of 100
     - 0
     - 0
     - 0
   * - path 300 ps
     - 4 of 100
     - 0
     - 0
     - 0
   * - path 600 ps
     - 16 of 100
     - 0
     - 0
     - 0
   * - path at the bound
     - 40 of 100
     - 0
     - 0
     - 0
   * - first stage late
     - 40 of 100
     - 0
     - 0
     - 0
   * - bound, late within the aperture
     - 40 of 60
     - 10 of 60
     - 0
     - 0
   * - bound and 930 ps insertion delay
     - 78 of 100
     - 40 of 100
     - 0
     - 0
   * - bound, insertion delay, late within the aperture
     - 50 of 60
     - 40 of 60
     - 4 of 60
     - 0

``make check-command-crossing`` runs 92 cases on this tree, all passing,
in about 20 s with 4 jobs. ``make check-command-crossing-mutants`` builds
the one-flop and two-flop copies from the tree's RTL and passes only when
each fails exactly the cases above, and ``make
check-command-crossing-release-1.2.1`` passes only when release 1.2.1 fails
exactly its 14. CI runs the first two.

Weak points of these cases:

- The two-flop copy fails on 4 points a scenario, all with the pin 1 ps
  after R0 and the edge 14 or 18 ps into the aperture. The three-flop
  design has the same kind of margin at its own corner, where the insertion
  delay nears a full period.
- The insertion delay is added to the request toggle's path alone. The
  other ring flops and the pin's path into the ring domain keep ideal
  clocks.
- The reset hold flop is never made late, which would only delay the
  clear.
- ``STATUS`` after the reset is not checked.

Layout
------

Commit dc3c9b3 was laid out by the clean-checkout run rel-10. Its tile is
release 1.2's, byte for byte, and gave SIGNOFF PASS. The top's ECO stage
stopped on a clock net that the new placement made short enough to be all
taper, and the stage was mended (commit 7837298). Run top-r9 went on from
rel-10's routed top in the working folder and gave SIGNOFF PASS at both
levels, the top with record 17 of 17 against release 1.2.1's rows (record
Release runs, section Run rel-10). Release 1.2.2 is run rel-11, a clean
checkout of commit 3b97fd3 with both changes. It built the databases of
rel-10 and top-r9 again, byte for byte, and gave SIGNOFF PASS at both levels
(record Release runs, section Run rel-11).
