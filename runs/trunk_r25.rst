Trunk pin access, second and third attempts (trunk_r25)
=======================================================

The trunk report fails on route_r24 because the detailed router reaches
trunk pins through Metal2 and Metal3. The first attempt (trunk_r22) routed
the trunk nets in a pass of their own on Metal4 and Metal5 and then the
other nets in a second pass, which rerouted half of the trunk on all
layers. The two attempts recorded here change the order of the passes and
the way the nets of the other pass are held. Both were measured on the
clock tree alone, as in trunk_r22, with the trunk report unchanged.

Testbed
-------

The clock tree database is ``7_cts.odb`` of the build made on 23 December,
copied at 20:49 UTC (MD5 ``b9ff1f80aad398c8ad49adf2d9cfdbb9``). That
build is route_r25 at commit c0c73aa. ``runs/trunk_r25/prepare.tcl`` moves the
``clk`` pin to Metal4 with the root buffer under it (``move_clk.tcl`` of
trunk_r22), keeps the 1,227 nets of the tree (287 trunk nets, 940 leaf
nets), destroys the other 62,735 signal nets, routes globally with the
flow's layer range and adjustments (0 overflow) and places the fillers.
Every OpenROAD run used 4 threads. The scripts read ``TEST_DB`` and write
``TEST_OUT``, and the checks read ``CHECK_DB``.

One main pass (``main_pass.tcl``) gives the reference:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1847.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.
   main pass 159 s
   lower layers: 634 segments, 1924.665 um in all, longest 41.280 um
   trunk_report: 287 nets above the leaves, 940 leaf nets, 2869 segments, 1003 failed

The 1003 failures are 184 Metal2 segments, 450 Metal3 segments and 369
vias away from any pin, on 215 of the 287 trunk nets.

Besides the report and the router's own markers, two checks were run on
every result. ``trunk_spacing.tcl`` measures the drawn Metal4 and Metal5
shapes of the trunk against every other net's shapes and counts shorts,
gaps under the layer's spacing table (0.21 um, or 0.24 um along 1 um or
more of a 0.39 um wide shape) and gaps under the rule's 0.42 um.
``tree_connected.tcl`` checks that the wires and vias of each net of the
tree join all its pins (a pin is taken as its bounding box on the layers
of its master pin). On some results ``check_markers.tcl`` also read the
routed database in a session of its own and let the router check it
without routing (``-droute_end_iter 0``).

How the router treats routed wires
----------------------------------

The attempts rest on the following points of the OpenROAD source
(``src/drt``), which this build (26Q2) bore out where it was tested.

- ``io::Parser::updateNetRouting`` (``io/io.cpp``) reads every path of a
  routed or fixed wire at the layer's default width and skips the rule of
  the path. ``io::Writer::updateDbConn`` writes a net with a non-default
  rule through the rule's layer widths. A trunk wire that a pass wrote at
  0.40 um is therefore 0.20 um wide to every later session.
  ``io::Writer::updateDb`` keeps a FIXED wire as it is and rewrites every
  other wire. A special net's routed wire is not read at all, only its
  special wires.
- ``FlexDRWorker::canRipup`` (``dr/FlexDR_maze.cpp``) keeps a net out of
  the rip-up by markers when its wire is FIXED or when it has no guides.
  The iterations in RipUpMode ALL (0 to 2, 17, 25, 33, 41, 49 and 57 of
  ``strategy()`` in ``dr/FlexDR.cpp``) reroute every net of a tile without
  that test. ``FlexDR::main`` turns them into incremental iterations, which
  route only unrouted nets, for iterations 0 to 2 once any net is routed,
  and for all of them once any net is FIXED.
- ``GuideProcessor::isValidGuideLayerNum`` (``io/GuideProcessor.cpp``)
  stops the router (DRT-0155) on a guide below the bottom routing layer
  that spans more than one gcell.
- ``GuideProcessor::patchGuides`` joins a pin that no guide covers to the
  net's nearest guide with one-gcell guides on every layer in between.

The first point was measured on the reference. Read again in a session of
its own, the result that ended with no marker has 75:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 75.
   check_markers: 75

All 75 are Metal Spacing on Metal4 (47) or Metal5 (28), each between shapes
of one trunk net (55 nets). The session that drew these wires found no
marker on them, so they come from the reader's narrower image. Such
markers make a later pass reroute the trunk of an earlier one, as the
main pass of trunk_r22 did.

Attempt 2: trunk repair after the main pass
-------------------------------------------

The main pass runs first, as in the flow. ``trunk_repair.tcl`` then
destroys the wire of every trunk net, passing ones included, so that
every trunk wire of the result is drawn and checked in one session at its
rule width. It takes the guides of every other net away, which DRT-0155
requires with Metal4 as the bottom routing layer and which keeps those
nets out of the rip-up by markers. With Metal4 and Metal5 as the routing
layers, a trunk pin can only be reached by a via stack. The other nets
were held in two ways.

With the guides alone (``TEST_END_ITER=20``), the pass ends with 10
markers and a clean trunk:

.. code-block:: text

   trunk wires cleared: 287 of 287, other nets held: 940
   [INFO DRT-0199]   Number of violations = 627.
   [INFO DRT-0199]   Number of violations = 52.
   [INFO DRT-0199]   Number of violations = 45.
   [INFO DRT-0199]   Number of violations = 39.
   [INFO DRT-0195] Start 17th optimization iteration.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 10.
   trunk repair 948 s
   lower layers: 0 segments, 0.000 um in all, longest 0.000 um
   trunk_report: 287 nets above the leaves, 940 leaf nets, 2801 segments, 0 failed

The count stayed at 39 from iteration 3 to 16, while only trunk nets could
move. Iteration 17 rerouted the leaf nets of its tiles as well. Of the 10
markers left (7 Metal Spacing, 2 Cut Spacing, 1 Short), 7 lie within leaf
nets or between a leaf net and VSS, and 3 between a trunk net and a leaf
net. The spacing check sees the same short and 4 gaps under the layer
spacing, and every net of the tree is connected.

Held as FIXED (``HOLD_FIXED=1``, ``TEST_END_ITER=30``), the other nets
come back as they were. All 940 leaf wires decode the same as after the
main pass, where the guides alone let iteration 17 reroute 73 of them. The
trunk is again clean:

.. code-block:: text

   trunk wires cleared: 287 of 287, other nets held: 940
   [INFO DRT-0199]   Number of violations = 627.
   [INFO DRT-0199]   Number of violations = 39.
   [INFO DRT-0195] Start 23rd guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0195] Start 30th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 6.
   trunk repair 1179 s
   lower layers: 0 segments, 0.000 um in all, longest 0.000 um
   trunk_report: 287 nets above the leaves, 940 leaf nets, 2804 segments, 0 failed
   trunk_spacing: 21680 shapes on Metal4 and Metal5, shorts 0, below the layer spacing 8, below 0.42 um to other nets 15, below 0.42 um between trunk nets 0

The count stayed at 39 from iteration 3 to 21 and fell in the NEARDRC
iteration 23. The 6 markers left are Metal Spacing on Metal4, each between
a trunk net and a leaf net that the pass could not move. On the drawn shapes
the spacing check counts 8 gaps under the layer spacing. The difference
between the two counts was not traced.

Attempt 3: trunk held through the main pass
-------------------------------------------

The trunk pass of trunk_r22 (``trunk_first.tcl``) routes the trunk alone
on Metal4 and Metal5, and ``main_pass.tcl`` with ``HOLD_TRUNK=1`` then
routes the leaf nets in a session of its own with the guides of the trunk
nets taken away, so that the markers of the main pass cannot rip them up.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 534.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   trunk pass 125 s, 287 trunk nets
   trunk nets held without guides: 287
   [INFO DRT-0199]   Number of violations = 1526.
   [INFO DRT-0199]   Number of violations = 151.
   [INFO DRT-0199]   Number of violations = 141.
   [INFO DRT-0195] Start 17th optimization iteration.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0195] Start 41st optimization iteration.
   [INFO DRT-0199]   Number of violations = 0.
   main pass 387 s
   lower layers: 336 segments, 3205.105 um in all, longest 71.520 um
   trunk_report: 287 nets above the leaves, 940 leaf nets, 2433 segments, 507 failed
   tree_connected: 1227 nets, 118 open

The 141 markers that stayed from iteration 4 to 16 could not be cleared
while the trunk stayed put. The 3 left in a run stopped after iteration 20
are all of the reader's kind, Metal Spacing within one trunk net.
Iteration 17 rerouted the trunk nets of the tiles with markers, on all
layers and without guides, and iteration 41 cleared the last two markers
the same way. The 507 failures are 139 Metal2 and 197 Metal3 segments and
171 vias off the pins, on 109 trunk nets. The router ended with no marker,
but 118 trunk nets are open, which neither the router nor the trunk report
shows. The run stopped after iteration 20 had the same 507 failures, so the
trunk was lost in iteration 17.

Held as FIXED instead (``TRUNK_FIXED=1``, the trunk wires rewritten by
``wire_type.tcl`` before the main pass and back to ROUTED after it), the
trunk is neither rerouted nor seen as images, and the main pass converges
as fast as the reference:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1333.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   main pass 132 s
   lower layers: 0 segments, 0.000 um in all, longest 0.000 um
   trunk_report: 287 nets above the leaves, 940 leaf nets, 2660 segments, 0 failed
   trunk_spacing: 21390 shapes on Metal4 and Metal5, shorts 0, below the layer spacing 0, below 0.42 um to other nets 1, below 0.42 um between trunk nets 0
   tree_connected: 1227 nets, 0 open

All 287 trunk wires decode the same after the main pass as after the
trunk pass. Read again in a session of its own with the trunk FIXED, the
result has no marker (``check_markers: 0``, against 75 images on the
reference read with its trunk ROUTED). One leaf wire runs 0.375 um from a
trunk wire, under the rule's 0.42 um and over the layer spacing. That fits
the 0.20 um image the router sees of a FIXED trunk, but it was not traced.

The rewrite reads each wire with ``dbWireDecoder``. Its ``getRect``
takes output arguments that the Tcl interface cannot pass, which stopped
the FIXED trunk of trunk_r22, so the offsets of a patch rectangle are read
from the wire's own data at the opcode (``dbWire::getData``). Every one of
the 1,227 wires of the reference came back from FIXED with the same
opcodes and values.

Flow change
-----------

Attempt 3 with the FIXED trunk reached 0 failures and 0 markers, so its
flow change is kept as ``runs/trunk_r25/flow.patch``. It was written
against c0c73aa and also applies to main at 74d6f09, and it is not in the
flow. It places the ``clk`` pin on Metal4 with the root buffer under it
(the floorplan and clock tree hunks of trunk_r22), adds
``flow/droute_trunk.tcl`` and ``flow/eco_route_trunk.tcl``, which route the
trunk alone before each of the two detailed routes of ``make route``, and
makes ``flow/droute.tcl`` and ``flow/eco_route.tcl`` keep the trunk FIXED
through their main pass and antenna rounds.

A first run of the patched ``droute`` stage on the testbed (fillers
removed from the testbed database) showed that the antenna rounds must not
touch the trunk. One trunk net, ``clknet_3_5_0_clock_tap_a_west_2``, fails
the antenna check on the testbed, in the reference as well. Its diode was
inserted in the main pass, and the net was left with no wire at all
(``unrouted_nets 1``). The patch therefore repairs antennas on the trunk in
the trunk session, where the trunk is still routed normally. The second
run of the stage:

.. code-block:: text

   trunk_nets                   287
   trunk_antenna_rounds         1
   trunk_antenna_nets           0
   drc_markers                  0
   271.55 s elapsed, 1841856 kB peak
   trunk_wires_fixed            287
   antenna_rounds               1
   antenna_nets                 0
   drc_markers                  0
   unrouted_nets                0
   322.82 s elapsed, 1942472 kB peak
   lower layers: 50 segments, 2128.685 um in all, longest 217.560 um
   trunk_report: 291 nets above the leaves, 936 leaf nets, 2714 segments, 70 failed
   tree_connected: 1227 nets, 0 open

Every trunk net passes. The 70 failures lie on the four leaf nets to the
macro clock pins that got a diode in the main pass's antenna round. The
report counts a diode as a clock cell, so these nets turn into mixed nets
above the leaves without the rule, as one net of route_r22 did. That is
a second cause of the report's failures, apart from pin access, and the
patch does not address it.

In a full route the patch adds two OpenROAD sessions, one before each
detailed route. Each reads the whole design, computes pin access and
routes the 287 trunk nets, with diode rounds for them where needed. On the
testbed, which holds every cell but only the clock nets, that session took
125 s without a diode round and 272 s with one, at 4 threads. The main
pass turns every rip-up-all iteration into incremental routing once a
wire is FIXED. On the testbed it converged in 3 iterations and did not
need them, and whether the detailed routes of route_r24 (66 min at 10
threads) did is not recorded.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 12 12 16

   * - run
     - failures
     - lower segments
     - markers at end
     - open nets
     - time at 4 threads
   * - reference, one main pass
     - 1003
     - 634
     - 0
     - 0
     - 2.7 min
   * - attempt 2, other nets held by their guides
     - 0
     - 0
     - 10
     - 0
     - 2.7 + 15.8 min
   * - attempt 2, other nets held as FIXED
     - 0
     - 0
     - 6
     - 0
     - 2.7 + 19.7 min
   * - attempt 3, trunk pass, then main pass with the trunk held by its
       guides
     - 507
     - 336
     - 0
     - 118
     - 2.1 + 6.5 min
   * - attempt 3, trunk pass, then main pass with the trunk FIXED
     - 0
     - 0
     - 0
     - 0
     - 2.1 + 2.2 min
   * - patched ``droute`` stage, with antenna rounds
     - 70 (none on the trunk)
     - 50
     - 0
     - 0
     - 4.5 + 5.4 min

Not checked
-----------

The testbed holds the clock tree alone. In the full design the repair
pass of attempt 2 would hold some 56,000 signal nets, whose Metal2 and
Metal3 wires near trunk pins can block a via stack in places that the
testbed does not show, and it would read and write the whole design once
more. Of the patch, only the ``droute`` stage ran, on the testbed.
``flow/eco_route_trunk.tcl`` and the changed ``flow/eco_route.tcl`` did
not run, and on the testbed the Metal4 pin was placed by ``move_clk.tcl``
rather than by the patched floorplan and clock tree stages. The full
route, timing of the tree after routing, sign-off DRC and the floorplan
check were not run. The spacing and connectivity checks work on
rectangles and on pin bounding boxes, so they can miss a fault that needs
the true polygons, and the spacing check does not look within a net. The
main pass of trunk_r22
(``pass2.tcl``) calls procedures that are in neither the flow nor its
patch, so it was not rerun.
