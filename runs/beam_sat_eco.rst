Release 1.3 change: beam saturation ECO
=======================================

Release 1.3 adds ``STATUS`` bit 12 and ID revision 2 by a metal-only ECO of
release 1.2's routed top (specification, section Release 1.3 change). The
runs below were made on a build of commit d3df338's flow (release 1.2's
sources and scripts), whose tile and top came out with SIGNOFF PASS (29 and
31 passed) and ``make checks`` passing, so their databases are release 1.2's
as built here.

Nets of the release
-------------------

``find_nets.py`` simulated release 1.2's final netlist on 4,096 patterns for
each group of roles. The output stage patterns put each part's A3 sum at the
clamp edges (quotients of 32,765 to 32,769, -32,767 to -32,770, 65,535 and
the extremes, with every low remainder) in 70% of the patterns. All 64 inputs
of the A4 register matched the rounded and clamped sums, which confirms the
simulation and the flops' polarity (each stores its register's value, and QN
is the complement). The ring patterns held a whole frame in the delay line in
60% of them, with addresses of 0 to 6 and 0x8001 in 80%, and gave 495 read
backs and 79 writes to ``STATUS``.

::

  A4 inputs: 64 of 64 match the rounded and clamped sums of the patterns
  carry15_n[0]         3 nets: _08962_ _10258_ _10259_
  read_back            2 nets: _08565_ net4244
  addr_status          1 nets: _05014_
  status_write_n       1 nets: _05015_
  ring_rst_n           3 nets: _02207_ net4829 net4830

The A4 decisions were found too (above and below of each part), but no net
carries the exact clamp, so the detect logic takes the register bits and the
round-up carry, the one internal net that it needs.

Mapping and places
------------------

The centre's logic is written in spare masters by hand (26 gates and nine
flops) and checked against its behaviour from the cleared state for every
input sequence of 40 cycles (``check_logic.ys``, SAT, 28 s). With the change
flop's NOR2 turned into a NAND2 the check failed (``SAT proof finished -
model found: FAIL!``); temporal induction does not close on the two state
encodings, so the check is bounded. ABC maps the detect logic onto the spare
masters in 32 gates and a buffer. A plain ABC mapping of the centre took 37
gates, 13 of them NOR2, of which a group holds two.

The first placement took every cell from the group nearest the region's
anchor (the A3 sum registers, and the existing event synchronizers). The
detect logic's chain then ran back and forth between groups 11 and 14, and
on the global route of run eco-r1 the detect flop had 2.5 ps of setup at SS:

::

  u_output.u_a3.q[68]/QN            83.9  329.6  (A3 sum, behind a clock gate)
  _13617_ .. _20632_ (OR3, x4)      219.8  549.4  (release 1.2's all-ones of q[14:0])
  spare_13_nand0 .. spare_11_nor1   590.0 1139.4  (7 spare gates, slews 76 to 220 ps)
  slack                                      2.5

Each gate now comes from the group nearest the mean place of its inputs'
drivers, in the order of its inputs, and each flop from the group nearest
its D input's driver. The same logic then sits in groups 10 to 14, the
detect flop in group 10, and its setup on the global route is 221.8 ps.
The registered event then reaches the centre through one repeater
(``spare_08_buf0``): the detect flop stands 117 um from the centre's anchor
rather than the 216 um of the east end.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - result
   * - eco-r1
     - first ECO run, 4 threads beside release 1.2's top sign-off
     - global route as above (detect setup +2.5 ps); detailed route 52.5
       min, no violation; the stage then stopped on a parse error, because
       its script had been edited while it ran
   * - eco-r2
     - gates placed by their inputs; detect flop's clock chosen among leaf
       nets not fed from the trunk
     - detect setup +221.8 ps at global route; detailed route 31.8 min, no
       violation; the rule check then stopped: the router had reworked the
       trunk's pin access on 34 of its 35 nets, with the fill in place
   * - eco-r3
     - fill taken out for the route and put back after it, as release 1.2
       routed its own ECO before its fill
     - detailed route 28.5 min, the same passes as eco-r2 (392, 115, 99, 1,
       1, 0 violations) and the same stop on 33 trunk and tree nets, so the
       fill was not the cause. The one thing that this stage did and
       release 1.2's did not was the router's ``check_drc`` before the
       route (the start measurement), which loads the design into the
       router with the rules on. The fill step was taken out again
   * - eco-r4
     - the start measurement in a session of its own
       (``start_rule_check.tcl``)
     - see below
