cts_r31: clock-pin transition bound on the gates and leaves
===========================================================

Runs of the clock tree stage alone (``make cts``, 7 then 3 and 8
threads), each in a build folder holding route_r30's databases up to
detailed placement (commit e885f26's netlist and placement, unchanged),
with the flow files changed as below. The aim was sign-off's clock-pin
transition, 150 ps at the typical corner, which route_r30 failed (249 ps,
2,909 of 7,155 pins; R12-1 in the design review), and the register skew
of release 1.1 (RV12-1).

Cause, read on route_r30
------------------------

route_r30's final database was read with the typical Liberty and the
typical SPEF of its sign-off run, a row per clock net that drives
register clock pins:

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20

   * - driver
     - nets
     - nets over 150 ps
     - pins over 150 ps
   * - sg13g2_slgcp_1 (gate)
     - 896
     - 344
     - 2,505
   * - sg13g2_buf_1 (free leaf)
     - 343
     - 93
     - 615
   * - sg13g2_buf_2
     - 83
     - 3
     - 20
   * - sg13g2_buf_4, sg13g2_buf_8
     - 101
     - 0
     - 0

The same nets on route_r30's tree-stage database, with the flow's wire
model and the placement estimate, gave a capacitance within 3% of the
extracted one at the median (p90 +13%), and a slow-corner transition
whose ratio to the routed typical transition had a median of 1.00, p90
1.09 and largest 1.24. Behind a gate, the routed typical transition stayed
under 128 ps where the estimated load was under 25 fF and reached 256 ps
at 55 fF.

Changes tried
-------------

1. ``flow/cts.tcl``: after the 120 um clusters, every gate whose net is
   estimated over a bound is split again at the widest gap of its
   registers with a new copy, until none is over (clocks propagated for
   the estimate, since an ideal clock net gets none).
2. ``flow/cts_upper.tcl``: free leaf buffers sized within 0.115 ns of
   estimated transition at the slow corner at their registers, in place
   of 0.35 ns; the buffers above them keep 0.35 ns.
3. With or without the early leaves of the two hit-select registers.
4. Buffer distance of the second tree pass.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - figure (tree stage)
     - 25 fF, early leaves
     - 25 fF, none
     - 22 fF, none
     - route_r30
   * - gates with copies
     - 1,610
     - 1,610
     - 1,785
     - 896
   * - stand-ins in the second pass
     - 2,142
     - 2,142
     - 2,332
     - 1,421
   * - free leaves buf_1 / _2 / _4 / _8
     - 12 / 70 / 229 / 221
     - 12 / 70 / 234 / 216
     - 15 / 88 / 204 / 240
     - 343 / 83 / 42 / 57
   * - largest estimated gate load (fF)
     - 26.3
     - not read
     - 24.0
     - 55
   * - largest estimated register clock transition, slow (ns)
     - 0.130
     - not read
     - 0.112
     - 0.244
   * - setup WNS before / after repair, slow (ns)
     - -0.891 / +0.028
     - -0.893 / +0.018
     - -0.899 / -0.008
     - -0.539 / +0.036
   * - register latency min / mean / max, slow (ns)
     - 1.299 / 1.647 / 1.912
     - 1.481 / 1.647 / 1.912
     - 1.471 / 1.642 / 1.912
     - 1.211 / 1.612 / 1.978
   * - register skew, slow / fast (ns)
     - 0.613 / 0.257
     - 0.432 / 0.211
     - 0.441 / 0.219
     - 0.768 / not read
   * - trunk / leaf nets
     - 827 / 2,152
     - 827 / 2,150
     - 859 / 2,340
     - 489 / 1,431

At a buffer distance of 100 um the second pass gave two nets 16 loads
(``clknet_1_1_0_clock_tap_b_east_1`` first), at 120 um four, and the
stage stopped on its fanout check in both; 80 um gave none, in all three
columns above.

The second column went on to global route (``make groute``, 8 threads,
611 s): no overflow, no trunk rule dropped, setup -1.243 ns before the
repair and -0.004 ns after it (route_r30: -1.036 and -0.000), hold
+0.051 ns at the fast corner.

Kept: the 22 fF bound (the 25 fF bound left two gate nets at 26.3 fF and
0.130 ns after legalization), the 0.115 ns leaf bound, no early leaves,
and 80 um. The largest estimated transition of 0.112 ns at the slow
corner predicts at most about 0.139 ns routed at the typical corner, by
the largest ratio above. Whether sign-off's clocks check passes is for
the routed build to show.
