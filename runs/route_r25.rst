route_r25: the release build and the routed ECO that closes setup
=================================================================

route_r25 is ``make signoff NUM_THREADS=10`` in a clean clone, first at
commit c0c73aa and, after the ECO change below, at commit 74d6f09. The
build folder began empty. Make redoes a stage only when the content of its
inputs changes, so the second invocation kept synthesis through the
detailed route of the first (their inputs are the same in both commits) and
redid the ECO from the detailed route.

Through the detailed route
--------------------------

The stages repeat route_r24 figure for figure: global route 0 overflow in
12 extra iterations, -0.515 ns after repair, and -0.503 ns extracted after
the detailed route (TNS -3.01 ns, hold +0.089 ns slow, +0.015 ns fast). So
c0c73aa's flow is route_r24's, whose commit 57ad509 lay on a run branch
that did not land. On this machine global routing with repair took 5 min
23 s and the detailed route 30 min 28 s (2 antenna rounds, 0 markers, 0
antenna nets).

The worst paths
---------------

The ECO of c0c73aa repairs by sizing only. It resized 8 cells and stopped at
-0.450 ns estimated (``RSZ-0062 Unable to repair all setup violations``),
so its reroute was stopped. All 13 failing endpoints lie behind the check
word of ``u_check_cache`` on its way into the read return's decoder:

.. code-block:: text

   u_check_cache.hold_hit[1]/Q      sg13g2_sdfrbp_2   clock arrival 1.390 ns
   _054606_  sg13g2_mux2_2    (240, 862)  0.505 ns  79 fF
   wire29392 sg13g2_buf_16    (468, 862)  0.256 ns
   wire29391 sg13g2_buf_16    (774, 692)  0.284 ns
   _054609_  sg13g2_nand3_1   (248, 548)  0.342 ns
   _054610_  sg13g2_o21ai_1   (340, 522)  0.531 ns  49 fF, slew 0.769 ns
   place19559 sg13g2_buf_8    (520, 518)  0.396 ns
   ...
   u_read_return.uncorrectable_event/D      clock arrival 0.995 ns
   slack -0.503 ns

Twenty logic levels, a clock that reaches the capture register 0.395 ns
before the launch register, and, at the cause, single-drive cells
(``o21ai``, ``nand3``, ``nand4`` and ``xnor2`` come only in size 1 in the
kit) driving long wires into repair buffers that global placement left up
to 180 um away from them. Sizing cannot help there, and setup repair at
global route had not found it either (-0.515 ns).

The fix
-------

``flow/eco.tcl`` now moves such a buffer next to its driver: on every path
within the setup margin, a buffer that is the only load of a driver with no
larger size, more than 15 um from it, goes beside the driver's pin, so the
buffer drives the wire. Moved cells are legalised with the others, and their
nets take the global route's estimate in place of the extracted parasitics.
Setup repair now keeps a margin of 0.15 ns, since the whole reroute of
eco_r22 lost 0.11 ns against the estimate.

.. code-block:: text

   routed_setup_slow_wns_ns     -0.503
   eco_round1_pulled            4
   eco_round1_setup_slow_wns_ns -0.156
   eco_round2_pulled            5
   eco_round2_setup_slow_wns_ns 0.035
   eco_round3_pulled            3
   eco_round3_setup_slow_wns_ns 0.088
   eco_round3_hold_fast_wns_ns  0.015
   eco_cells_resized            44
   eco_cells_moved              8

The ECO's whole reroute (29 min 50 s at 10 threads, 57,474 wires removed,
2 antenna rounds) ended with no marker and no antenna net. Extracted setup
came out 0.18 ns below the repair's estimate, more than the margin, and
sign-off read 0.140 ns better than the flow's extraction:

.. code-block:: text

   eco_routed_setup_slow_wns_ns -0.094
   eco_routed_setup_tns_ns      -0.34
   eco_routed_hold_slow_wns_ns  0.093
   eco_routed_hold_fast_wns_ns  0.021
   eco_routed_slew_pins_slow    0   (typical 0, fast 0; capacitance 0 at all three)

   signoff run --only slack,electrical
   PASS  electrical   19 of 19 items passed, 87 s
   figures: period_ns=7.299 setup_slack_ns=0.046038 hold_slack_ns=0.039538

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - detailed route
     - after repair, estimated
     - after the ECO route
   * - setup WNS, slow (ns)
     - -0.503
     - +0.088
     - -0.094 (sign-off +0.046)
   * - setup TNS (ns)
     - -3.01
     - 0.00
     - -0.34
   * - hold, slow and fast (ns)
     - +0.089, +0.015
     - +0.089, +0.015
     - +0.093, +0.021
   * - cells
     - 56,682
     - 56,682
     - 56,682
   * - cell area (um2)
     - 970,862 (route_r24)
     -
     - 971,274
   * - utilization
     - 54.5%
     -
     - 54.5%

The ECO resized 44 cells and moved 8 buffers; it added and removed none.
Its 12 pulls count some buffers twice, because legalisation left them
just over 15 um away again. The flow's own checks on route_r25 all pass
(floorplan and scan check, scan shift simulation, four-state reset check,
upset and core-reset write checks, each with its bad cases caught) except
the trunk report, 1117 of 2862 segments on the final database (1122 of
2854 on route_r24): 230 Metal2 and 470 Metal3 segments, 5 on Metal1 and
412 vias that stand on no pin.

Lost patches
------------

The first whole sign-off run on this route (stopped once the fault was
clear) passed every check up to LVS but routing:

.. code-block:: text

   FAIL  routing      5 of 9 items passed, 490 s
         fail rules/Metal_Spacing/Metal2: 19 in .../routing/violations.txt
         fail rules/Min_Area/Metal2: 7919 in .../routing/violations.txt
         fail rules/Min_Area/Metal3: 1295 in .../routing/violations.txt
         fail rules/Min_Area/Metal4: 492 in .../routing/violations.txt

The DEF of the detailed route holds 97,958 minimum-area patches (``RECT``
in the routing of a net) and that of the ECO route 542. A via stack such
as ``Via1_YY Via2_YX`` then leaves a Metal2 landing below the layer's
minimum area. The router had placed the patches. ``extract_parasitics``
orders the wires of the database again and drops them: read from the
detailed route and extracted, the same database writes 542 patches. The
ECO route wrote its database after the extraction of its timing report,
so from 5bd79d6 on it writes the database first. The detailed route stage
never extracts, which is why route_r24 passed the routing check and DRC.
The ECO route was redone from the same repair at 5bd79d6 (31 min 29 s at
10 threads, 2 antenna rounds, no marker, no antenna net). It gives the same
timing as before (-0.094 ns extracted, hold +0.093 ns slow and +0.025 ns
fast in the final timing stage) and writes 97,588 patches.

Noticed: every ``global_route -end_incremental`` with
``-congestion_report_file`` wrote its report under a garbled file name in
the folder where make runs (three such files after the ECO), which looks
like a fault of the router's incremental session in this OpenROAD build.
The reports themselves are written. Not run here: a second ECO pass.

Trunk report excerpt
--------------------

The report on the final database (``make check-trunk``) lists every net
above the leaves with its rule, its wire on each trunk layer, the
narrowest width there and its lower-layer length. All 287 rows carry the
rule ``trunk``, and every trunk wire is 0.4 um wide on Metal4 and Metal5
(``-`` where a net has no wire on that layer). The failures are 705
lower-layer segments (longest 108.06 um) and 412 vias off pins. The first
rows, the first failures and the summary:

.. code-block:: text

   net                                      role   loads rule    Metal4 um  Metal5 um   M4 w   M5 w  lower um   vias
   clk                                      trunk      1 trunk       0.000      0.000      -      -    16.820      3
   clknet_0_clock_gated                     trunk      4 trunk      46.200    167.520    0.4    0.4     2.400     15
   clknet_0_clock_tap_a_east_0              trunk      4 trunk     128.520    139.680    0.4    0.4     1.920     15
   clknet_0_clock_tap_a_east_1              trunk      2 trunk       0.000     75.360      -    0.4     0.000      9
   clknet_0_clock_tap_a_east_macros         trunk      2 trunk     190.740      0.000    0.4      -     1.920      9
   clknet_0_clock_tap_a_west_0              trunk      2 trunk       4.200     74.880    0.4    0.4     0.840      9
   clknet_0_clock_tap_a_west_1              trunk      4 trunk     143.640    150.240    0.4    0.4     0.000     15
   clknet_0_clock_tap_a_west_2              trunk      2 trunk      45.360     22.080    0.4    0.4     3.360     10
   ...
   FAIL clk: Metal2 segment (1463.900, 1420.340) to (1464.100, 1420.860), width 0.200
   FAIL clk: Metal3 segment (1463.900, 1420.340) to (1468.420, 1420.540), width 0.200
   FAIL clk: Metal2 segment (1468.220, 1408.160) to (1468.420, 1410.100), width 0.200
   FAIL clk: Metal2 segment (1468.220, 1409.900) to (1468.420, 1420.540), width 0.200
   FAIL clk: via Via2_YX at (1468.320, 1420.440) stands on no pin
   FAIL clock_spine: Metal3 segment (1461.500, 1407.740) to (1462.180, 1407.940), width 0.200
   ...
   lower layers: 705 segments, 2414.215 um in all, longest 108.060 um
   trunk_report: 287 nets above the leaves, 940 leaf nets, 2862 segments, 1117 failed

Rebuilt in a second clone
-------------------------

A second clean clone ran ``make route NUM_THREADS=10`` at 38a3688 and
5bd79d6 and then ``make signoff NUM_THREADS=10`` at ddad6f7 (the same
flow files). Every database came out the same as route_r25's: the MD5 of
``1_synth.v``, ``6_dplace.odb``, ``7_cts.odb``, ``8_groute.odb``,
``9_droute.odb``, ``9_eco_repair.odb``, ``9_eco.odb`` and ``final.def``
match, and the two GDS files differ only in 474 time-stamp records
(BGNLIB and BGNSTR) of 7,973,163.
