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
     - detailed route 22.0 min (28 violations after the first pass, then
       0), and the trunk kept its wires (1,083 shapes held to the rule, as at
       the start). The stage then stopped on its own rule: 65 shapes below
       the clock nets' double spacing beside the nets that it routed, 87 in
       all against the start's 22
   * - eco-r5
     - the change's nets under a double-spacing rule of their own
       (``create_ndr -spacing *2``, ``assign_ndr``) for the route
     - OpenROAD stopped with signal 11 right after ``create_ndr``, at the
       first ``assign_ndr``, before any route; the rule was taken out of the
       stage again, which is eco-r4's as committed

Where the change stands
-----------------------

Run eco-r4 placed and routed the change with no router violation and the
clock trunk's wires as release 1.2 left them, but its new wires stand below
the trunk's and trees' double spacing in 65 places, beside 28 of the nets
that it routed, most at the spine centre, where the spares lie under the
trunk:

::

  rule-carrying nets: 35, shapes held to the rule: 1083, below the rule: 87, measured in 17 s
  rule-carrying nets: no marker, and no spacing below the rule but 87 beside wires routed here
  rule-carrying nets: 87 shapes below the rule after the route, 22 before; 65 added, 0 gone

  clk_trunk_centre_net0 22, clknet_0_clk_gates_3 17, clknet_0_clk_flops_1 9, clknet_0_ring_clk 6,
  clk_trunk_west_net0 6, clk_tap_3_net0 4, clknet_0_ring_clk_regs 3, clk_u_tile6_net0 3, ...
  spacing: 27 at 0.018 um (M3 minimum), 36 at 0.024 um, 17 at 0.032 um, 7 others, against 0.036 to 0.064 um

The route runs with the rules lifted from the rule nets, as release 1.2's
ECO did, so the router holds the new wires to each layer's own spacing only.
A double-spacing rule of the change's own on its nets, so that the router
keeps them clear of the trunk, is the next step; run eco-r5, which set one
with ``assign_ndr``, crashed before its route, so the rule must be set
another way (through the database, as ``$net setNonDefaultRule``). The
stage keeps its stop on any added shape. ``bf_top_beam_sat`` has not been
signed off.

On eco-r4's routed database (the stage's failed database, taken as the
ECO'd top for this), ``signoff run --only
equiv,rtl,frozen,crossings,structure`` gave:

::

  PASS  structure    6 of 6 items passed, 27 s
  PASS  crossings    10 of 10 items passed, 38 s
  FAIL  equiv        5 of 6 items passed, 54 s
          fail registers: 1 of 2216 registers' next states differ from the synthesised netlist: u_control.u_ring_if.stage_data[0][28]
  FAIL  frozen       5 of 18 items passed, 58 s
          fail layer/M1: 117 changes: _00198_ (VIA12 new at 406.431 90.837), ...
  FAIL  rtl          5 of 6 items passed, 75 s
          fail registers: 117 of 2183 registers' next states differ from the RTL: u_control.u_command_sync.request_toggle, ...

- crossings: the new entry (toggle ``spare_07_flop2``, seen flop
  ``spare_07_flop0``) passed with the others.
- frozen: ``[frozen] layers`` names the layers that must not change, not
  those that may. With it removed, frozen passed 5 of 5 on the same
  database (base layers, placement, ports, pins and outline kept), so the
  change is metal-only. The configuration now keeps no routing layer and
  names M1 to M7 and V1 to V6 in its reason.
- equiv and rtl: both pair registers by name, and the ten spare flops keep
  their ``spare_NN_flopN`` names, so the RTL's ten new registers have no
  partner, and ``stage_data[1][12]`` (read data bit 12, which reads the
  sticky bit) cannot be proved. In rtl's random runs the unpaired flops
  start at random and the difference spreads along the ring delay line to
  117 registers. A trial with the ten registers under ``[[retimed]]`` passed
  rtl (7 of 7) but only because 84 registers behind them never changed in
  its random cycles, and equiv still failed on the same register; the
  entry was taken out. The next step is to give each used spare flop its
  RTL register's name in the ECO (a rename, with no change to the layout),
  with frozen's ``except`` and its reason for the renamed cells if it counts
  them.
