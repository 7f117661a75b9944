route_r38: release 1.4 with the synchronizers kept apart, carried to GDS
========================================================================

``make signoff NUM_THREADS=12`` started at 06:59:25 UTC on 2026-12-26 in
a fresh clone of commit 8b255a7, with an empty build folder and an empty
home folder, as in route_r37. It was stopped by hand at 08:00, in the
detailed-route stage (``9_droute``), before it could reach GDS. Its main
router run had completed with 0 violations (5,696, 1,060, 910 and 0 in
its last four iterations), and the second router run of the stage was in
track assignment.

At 08:18 ``make route NUM_THREADS=12`` ran in the same clone, with the same
environment and nothing changed. The detailed-route recipe runs both of
its sessions, so the trunk route and the main route ran again from the
kept global route, and every later stage followed, to GDS at 09:28 with
exit status 0. Since it was stopped and started again, route_r38 is a
working build. Its final database gave the record (signoff_r38,
runs/signoff_r38.rst), and the release build is route_r39, a clean
``make signoff`` of the commit with that record (runs/route_r39.rst).

Synthesis kept the reset synchronizers apart: 42,511 cells, 7,224
flip-flops (route_r37: 42,453 and 7,223), 820,024.5 um2. Sign-off's
crossings check on this run's placed database passed:

.. code-block:: text

   signoff run signoff/larache_iecc.toml -D final_odb=build/larache_iecc/6_dplace.odb --only crossings
   PASS  crossings    3 of 3 items passed, 27 s

The same command on route_r37's placed database failed with the merged
first stage (runs/route_r37.rst).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - global route (``8_groute.txt``)
     - route_r37
     - route_r38
   * - overflow
     - 0
     - 0
   * - setup slow before repair (ns)
     - -1.211
     - -0.721
   * - setup slow after repair (ns)
     - -0.055
     - -0.040
   * - hold fast / slow after repair (ns)
     - +0.046 / +0.131
     - +0.050 / +0.118

Detailed route and ECO stages (``make route``, 08:18 to 09:28)
-------------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage report
     - figure
     - time at 12 threads
   * - ``9_1_droute_trunk.txt``
     - 863 trunk nets, 0 markers
     - 82 s
   * - ``9_droute.txt``
     - 10,267 trunk patches held, 3 antenna rounds, 0 markers, 0 unrouted
     - 1,514 s
   * - ``9_eco.txt``
     - routed setup +0.040 ns, 40 slow slew pins; after round 1 (3 cells
       sized) setup +0.170 ns, 0 slew pins
     - 387 s
   * - ``9_eco_route_trunk``, ``9_eco_route``
     - detailed route of the repaired database
     - 84 s, 1,356 s
   * - ``9_eco_fix.txt``
     - 2 drivers sized, 4 nets rerouted, 0 markers, 0 slew pins
     - 59 s and 333 s
   * - ``9_eco_clean.txt``
     - 863 trunk nets fixed, 0 markers found, 0 wires changed
     - 167 s

The flow's timing of the final database (its own extraction,
``10_timing_*.txt``): setup +0.140 ns slow and hold +0.068 ns slow in
the functional mode, hold +0.015 ns fast; register skew 0.298 ns slow and
0.153 ns fast (release 1.3: 0.396 and 0.214). In scan shift at the fast
corner the flow reads -0.010 ns, the removal of ``rst_n`` at
``u_core_reset_sync.stage1`` (route_r37: +0.016 ns). Sign-off's own
extraction gives +0.025 ns on that check (signoff_r38), and sign-off is
the judge; the flow's figure is given because it is negative. 49,959
cells, 969,384.9 um2. MD5 of ``final.odb`` 47cf5c4c...,
``final.def`` 00dae2cb... (full sums in runs/route_r39.rst).

Views and pictures
------------------

``make views check-views NUM_THREADS=2`` ran from 10:09 to 10:39 in a
second clone of 66884e2 whose build folder was a copy of this run's
(views_r38), and exited with status 0. It rebuilt no stage and wrote:

.. code-block:: text

   views: larache_iecc.lef, 530 pins (528 signal), obstructions on Metal1
     Metal2 Metal3 Metal4 Metal5 TopMetal1
   views: larache_iecc.v, 63 ports, 49969 cells
   views: larache_iecc_supplies.v, 65 ports, 169628 cells, 169628 on both supplies
   views: larache_iecc_{slow,typical,fast}.lib, 1586 tables derated,
     515 of 528 ports with arcs
   views: larache_iecc_shift_{slow,typical,fast}.lib, 1592 tables derated,
     515 of 528 ports with arcs
   views: SDC of func and shift at three corners, 8 derates, 527 ports with delays
   tests/cases/views_axi_false_path.tcl: 1 signal ports without an arc,
     first: axi_araddr[2] (caught)
   tests/cases/views_reg_clk_generated.tcl: 97 signal ports without an
     arc (caught)

The 13 ports without an arc are those of release 1.3.

doc/layout_routed.png is ``make picture-routed`` on this run's
``final.def``, and doc/clock_gates.png ``make clock-picture`` on its
``final.odb`` (1,833 gates, 547 leaf buffers, 861 trunk buffers).
