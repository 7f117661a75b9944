Trunk patch in the full flow (trunk_r26)
========================================

trunk_r26 is the first full build with the trunk change of trunk_r25
(``runs/trunk_r25/flow.patch``): the ``clk`` pin on Metal4 with the root
buffer under it, a trunk pass on Metal4 and Metal5 before each of the two
detailed routes of ``make route``, and the trunk held as FIXED wire through
the main pass and its antenna rounds. The patch applied without change to
main at a44e285 (commit 1ed7249). ``make route check-trunk
NUM_THREADS=6`` ran in an empty build folder on a machine shared with other
runs (load average 12 to 23 on 15 cores). route_r25 (10 threads) is the
reference.

The build ran through the detailed route and the ECO repair. The trunk
pass of the ECO route crashed, was fixed and ran again, and the ECO route
was stopped at the time limit of the run before it finished. The finish,
the routed timing stage and ``check-trunk`` did not run, so there is no
final database. The trunk report and the two checks
of trunk_r25 were run by hand on ``9_droute.odb`` at one thread after the
build had stopped.

Global route
------------

The first global route was ended by signal 15 after 120 s, sent by a
clean-up of another build on the machine that took its process for that
build's, and the build was started again from the clock tree database.
The second stopped in ``repair_timing`` at its first move:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (34, 72) usage=65535 limit=2800
   Error: groute.tcl, 70 GRT-0229

This is the kind of fault seen in route_r24 (GRT-0228), now in the timing
session instead of the electrical one. With the clock pin and root buffer
moved, the route read -2.648 ns before repair (route_r25: -2.449 ns), so
repair took a different course. From 74449fb,
``flow/groute.tcl`` routes the design again from scratch between
electrical and timing repair, and the stage ran through:

.. code-block:: text

   overflow                     0
   repaired_overflow_gcells     0
   repaired_setup_slow_wns_ns   -0.493
   repaired_hold_slow_wns_ns    0.133
   repaired_hold_fast_wns_ns    0.050

The fresh route runs without ``-verbose`` and prints no usage table, so
its figure ``rerouted_overflow`` reads -1 (not parsed). The overflow
after repair is taken from the congestion report as before.

Detailed route
--------------

The trunk pass routed the 287 trunk nets clean in 198 s with one diode
round. The main pass, with the trunk FIXED, then ended with no marker and
no antenna net, but it took three antenna rounds (284 diodes) where
route_r25 took two (86):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 29617.
   [INFO DRT-0199]   Number of violations = 5177.
   [INFO DRT-0199]   Number of violations = 3893.
   [INFO DRT-0199]   Number of violations = 102.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 148 net violations.
   [INFO GRT-0015] Inserted 261 diodes.
   trunk_wires_fixed            287
   antenna_rounds               3
   antenna_nets                 0
   drc_markers                  0
   unrouted_nets                2

Two trunk nets came out of the main pass with no wire at all. Both were
routed in ``9_1_trunk.odb``, and neither holds a diode. The cause was not
traced. The trunk report on ``9_droute.odb`` fails on these two nets and
on nothing else:

.. code-block:: text

   FAIL clknet_3_7__leaf_clock_tap_a_west_3: not routed
   FAIL clknet_3_2__leaf_clock_tap_a_west_0: not routed
   lower layers: 0 segments, 0.000 um in all, longest 0.000 um
   trunk_report: 287 nets above the leaves, 940 leaf nets, 2622 segments, 2 failed
   tree_connected: 1227 nets, 2 open

No segment of the trunk lies on Metal1 to Metal3, and no via stands off a
pin. No diode went onto a leaf net in the main pass, so no mixed net
appeared (the testbed of trunk_r25 had four).

The spacing check of trunk_r25 on the drawn shapes finds two places where
a signal wire runs 0.12 um from a trunk wire on Metal5, under the layer's
spacing table (0.21 um, or 0.24 um beside a wide shape). Each is listed
twice:

.. code-block:: text

   spacing Metal5 clknet_2_1_0_clock_tap_b_west_3 / net22821 at (1054.36, 942.7) gap 0.12
   spacing Metal5 clknet_3_1__leaf_clock_tap_a_west_3 / net24559 at (1105.72, 405.94) gap 0.12
   trunk_spacing: 77184 shapes on Metal4 and Metal5, shorts 0, below the layer spacing 4, below 0.42 um to other nets 54, below 0.42 um between trunk nets 0

The router reported no marker there. A gap of 0.12 um to the 0.40 um
wire is 0.22 um to the 0.20 um image of it that the router reads from a
FIXED wire, which fits, but it was not checked with the DRC deck.

ECO
---

The ECO repair read the detailed route with the two trunk nets open, so
its starting figures are those of an incomplete clock tree. It moved 7
buffers and resized 43 cells in three rounds and reached +0.044 ns
estimated (route_r25: +0.088 ns).

The trunk pass of the ECO route removed 57,507 wires and routed the trunk
clean (501, 3, 1 and 0 markers, 58,413 um on Metal4 and Metal5), then
crashed while the router wrote its result:

.. code-block:: text

   Signal 11 received
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*) in /usr/local/bin/openroad.bin
    4# drt::io::Writer::updateDb(odb::dbDatabase*, drt::RouterConfiguration*, bool, bool) in /usr/local/bin/openroad.bin

The same pass on ``8_groute.odb`` wrote its result, and it crashed the same
way on a copy of ``9_droute.odb``, so the ECO's cell changes are not the
cause. Both routed databases hold the access points of a full detailed
route, while the trunk pass computes none for the pins of the nets it
holds special. From a841e71, ``flow/eco_route_trunk.tcl`` clears the
preferred access points of every instance pin and the block's access
points before it routes. On ``9_eco_repair.odb`` the pass then ran
through in 116 s (501, 3, 1 and 0 markers, no antenna net, 287 trunk
nets), and the build was started again from the ECO route.

In the build the pass took 102 s. The main pass of the ECO route, with
the trunk FIXED, then ended its first route with no marker after 27 min
16 s, and the build was stopped in its first antenna round at the time
limit of the run:

.. code-block:: text

   eco_wires_removed            57507
   trunk_nets                   287
   drc_markers                  0
   [INFO DRT-0199]   Number of violations = 30208.
   [INFO DRT-0199]   Number of violations = 5446.
   [INFO DRT-0199]   Number of violations = 4026.
   [INFO DRT-0199]   Number of violations = 149.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 10 net violations.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - route_r25
     - trunk_r26
   * - trunk report, final database
     - 1117 of 2862 (5bd79d6), 1131 of 3180 on the first ECO route
     - not reached
   * - failure kinds, final database
     - 230 Metal2, 470 Metal3 and 5 Metal1 segments, 412 vias off pins
       (5bd79d6); 231, 481, 7 and 412 on the first ECO route
     - not reached
   * - trunk report after the detailed route
     - not run
     - 2 of 2622, both trunk nets not routed
   * - lower-layer segments
     - 705 (5bd79d6), 719 on the first ECO route
     - 0 after the detailed route
   * - markers after the detailed route
     - 0
     - 0
   * - antenna rounds and nets left, detailed route
     - 2, 0
     - 3, 0
   * - unrouted nets after the detailed route
     - 0
     - 2
   * - extracted setup WNS and TNS after the detailed route (ns)
     - -0.503, -3.01
     - -0.419, -2.52 (two clock nets open)
   * - extracted hold after the detailed route, slow and fast (ns)
     - +0.089, +0.015
     - +0.102, +0.006 (two clock nets open)
   * - slew pins after the detailed route, slow
     - 0
     - 33
   * - markers after the ECO route
     - 0
     - 0 after its first pass, antenna rounds not finished
   * - extracted setup and hold after the ECO route (ns)
     - -0.094; +0.093, +0.021
     - not reached
   * - cells and utilization after the ECO repair
     - 56,653, 54.5%
     - 56,872, 54.5%

Run times (``/usr/bin/time`` of each stage):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - stage
     - route_r25, 10 threads
     - trunk_r26, 6 threads
   * - synthesis
     - 31 s
     - 46 s
   * - global and detailed placement
     - 380 s, 79 s
     - 395 s, 100 s
   * - clock tree, both modes
     - 71 s, 35 s
     - 84 s, 43 s
   * - global route with repair
     - 323 s
     - 353 s
   * - trunk pass before the detailed route
     - 
     - 198 s
   * - detailed route with antenna rounds
     - 1828 s
     - 3131 s
   * - ECO repair
     - 438 s
     - 514 s
   * - trunk pass before the ECO route
     - 
     - 90 s and crashed, 102 s after the fix
   * - ECO route
     - 1790 s (first), 1889 s (5bd79d6)
     - stopped after 30 min, first pass 27 min 16 s

Not run
-------

The antenna rounds of the ECO route, its extraction and timing, the
finish and GDS, the routed timing stage, ``check-trunk`` with its bad
cases, sign-off, the DRC deck and LVS. The extracted timing after the
detailed route is the ECO stage's own extraction with two clock nets
unrouted. Whether the ECO route also loses trunk wires is not known,
because it did not write a database. The minimum-area patch fix of 5bd79d6 was taken
onto the trial before the ECO stages, and it sits in that file.

The flow changes of the trial, with the two fixes above, are kept as
``runs/trunk_r26/flow.patch`` against the flow of 5bd79d6. They are not
in the flow.
