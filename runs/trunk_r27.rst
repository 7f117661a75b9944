Trunk held as special wiring (trunk_r27, route_r27)
====================================================

trunk_r26 routed the trunk in a pass of its own and held it as FIXED wire
through the main pass. Four faults were left: two trunk nets lost their
wire in the main pass, other nets ran as close as 0.12 um to the trunk,
the ECO route's trunk pass crashed in the router's writer, and setup was
not shown to stay closed. This record covers the change of the flow that
answers the first three (commit 8aa8095), first on the clock tree alone
and then in a full build (route_r27). The fourth is answered by the
early leaves of the release build route_r28 (runs/route_r28.rst).

Cause
-----

The router's source (OpenROAD ``src/drt``, ``io::Parser`` and
``io::Writer``) shows why a FIXED trunk is not held. The parser reads a
regular wire path by path and drops its rule, so every trunk segment is
modelled at the layer's default width of 0.20 um. Other wires are then
kept 0.21 um from that image, which is 0.11 um from the real 0.40 um
wire, and the 0.12 um gaps of trunk_r26 are such places. The trunk's
non-default spacing is checked only for a net that the router routes,
never for a FIXED one. At the end of a run the writer destroys the wire
of every net whose first path is not FIXED and writes back only the nets
of its own model. How the two trunk nets of trunk_r26 lost their wire
was not reproduced, since trunk_r26 kept no database of its main pass.
The hold below no longer depends on how the router treats a FIXED or
routed trunk wire, because the trunk is not a routed net of the main pass
at all.

The crash of the ECO route's trunk pass has its cause in the router's
pin access. It frees the access points that it loaded from the database
and computes new ones only for pins of nets that it routes. Pins of nets
that are special in the session keep pointers to the freed points, which
the writer then follows in ``dbITerm::setAccessPoint``.

Change
------

``flow/trunk.tcl`` holds the steps, and every detailed route of
``make route`` uses them:

- The old access points are removed before every pass.
- The trunk pass routes the 287 trunk nets alone on Metal4 and Metal5
  and repairs their antennas.
- For the main pass each trunk wire is written out as special wiring at
  its drawn size, the net is made special, and a routing blockage 0.21 um
  wider on every side than each trunk shape covers it on Metal4 and
  Metal5. The router never routes a special net, reads its wiring at its
  real size, and keeps other wires 0.21 um from a blockage, so 0.42 um
  from the trunk.
- After the main pass and its antenna rounds the blockages and the
  special wiring go, and the trunk is written back from the wire that
  the trunk pass left.
- After every pass each clock net must have its wire and join all its
  pins by its own wires and vias, or the route stops.
  ``make check-clock-open`` shows the stop on two bad cases.

The trunk report now also fails a trunk shape closer than 0.42 um to a
shape of another net on Metal4 or Metal5, supply stripes included, with
the bad case ``trunk_signal_close.tcl``.

Clock tree testbed
------------------

The clock-tree database of this build (``7_cts.odb``) with only its 1,227
clock nets kept and routed globally (``runs/trunk_r25/prepare.tcl``), then
the scripts in ``runs/trunk_r27/`` at four to six threads:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - step
     - result
   * - trunk pass (``trunk_pass.tcl``)
     - 524, 1, 1 and 0 markers, one antenna round, 287 nets joined
   * - main pass with the trunk held (``main_pass.tcl``)
     - 7,919 blockages, 161 s, 0 markers, 940 leaf nets joined, all
       1,227 clock nets joined after the trunk was written back
   * - trunk report on the result
     - 0 of 2,665 segments failed, no lower-layer segment, 29,808 shapes
       on Metal4 and Metal5, closest gap 0.44 um
   * - ECO trunk pass on that result (``eco_trunk_pass.tcl``)
     - every wire removed, trunk routed again (528, 1, 1 and 0 markers),
       no crash

The bad cases of the trunk report and of the open-net check were run on
the same database: ``trunk_metal3_jog.tcl`` and ``trunk_rule_stripped.tcl``
fail one item each, ``clock_open_no_wire.tcl`` and
``clock_open_pin_apart.tcl`` each stop the check on one net. The first
version of ``clock_open_pin_apart.tcl``, which dropped only the last path
of a net, was not caught and was replaced.

Full build
----------

route_r27 is ``make route NUM_THREADS=10`` in the repository's build
folder from commit 8aa8095, on a machine that also ran the release build
at eight threads (load about 18 on 15 cores).

.. code-block:: text

   9_1_droute_trunk: violations 495, 3, 1, 0; one antenna round (6, 0)
   trunk_nets 287, trunk_antenna_rounds 1, drc_markers 0
   9_droute: violations 28290, 6777, 6331, 159, 2, 0
     antenna rounds: 148 nets (234 diodes), 12 (28), 1 (1), 0
   trunk_nets_held 287, antenna_rounds 3, antenna_nets 0,
   drc_markers 0, unrouted_nets 0
   clock nets joined at the end of the route: 1227

The trunk report on ``9_droute.odb``:

.. code-block:: text

   lower layers: 0 segments, 0.000 um in all, longest 0.000 um
   spacing: 92717 shapes on Metal4 and Metal5, 13019 pairs within reach,
   closest 0.44 um, 0 below twice the layer spacing
   trunk_report: 287 nets above the leaves, 940 leaf nets, 2646 segments, 0 failed

and with ``trunk_signal_close.tcl`` it fails three items, the added wire
at 0.30 um from the spine's Metal5 wire and at 0.40 um from a via.

The ECO read -0.425 ns after the detailed route (35 slew pins at the slow
corner) and ended at +0.051 ns estimated after three rounds (50 cells
resized, 7 moved). The ECO route's trunk pass removed 57,468 wires and
routed the trunk with no marker and no crash in 121 s.

The main pass of the ECO route, with the trunk held, ended with no marker
after two antenna rounds, and all 1,227 clock nets were joined after the
trunk was written back:

.. code-block:: text

   9_eco_route: violations 28676, 6694, 6295, 146, 0
     antenna rounds: 18 nets (938, 276, 297, 10, 0), 3 (145, 22, 21, 0), 0
   trunk_nets_held 287, antenna_rounds 2, antenna_nets 0,
   drc_markers 0, unrouted_nets 0
   eco_routed_setup_slow_wns_ns -0.124, tns -0.43
   eco_routed_hold_slow_wns_ns 0.122, fast 0.013

The reroute lost 0.175 ns of worst slack against the ECO's estimate,
close to the 0.18 ns of route_r25. On ``final.odb`` the trunk report
passes, and the open-net check joins all 1,227 clock nets:

.. code-block:: text

   lower layers: 0 segments, 0.000 um in all, longest 0.000 um
   spacing: 89931 shapes on Metal4 and Metal5, 12615 pairs within reach,
   closest 0.44 um, 0 below twice the layer spacing
   trunk_report: 287 nets above the leaves, 940 leaf nets, 2644 segments, 0 failed

Setup stays open in this build (-0.124 ns in the flow's extraction),
because the tree of route_r27 still clocks ``u_check_cache.hold_hit[1]``
0.43 ns after the read-return registers. That is the fourth fault, and
route_r28 adds the early leaves for it.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - trunk_r26
     - route_r27
   * - trunk report after the detailed route
     - 2 of 2622, two trunk nets not routed
     - 0 of 2646
   * - trunk report, final database
     - not reached
     - 0 of 2644
   * - trunk to other nets on Metal4 and Metal5, closest
     - 0.12 um (54 gaps under 0.42 um)
     - 0.44 um
   * - ECO route trunk pass
     - crashed in the writer until the access points were cleared
     - 121 s, no marker
   * - markers and antenna rounds, detailed route
     - 0, 3
     - 0, 3
   * - markers and antenna rounds, ECO route
     - not reached
     - 0, 2
   * - setup after the detailed route, extracted (ns)
     - -0.419 (two clock nets open)
     - -0.425
   * - setup, ECO estimate and after the ECO route (ns)
     - +0.044, not reached
     - +0.051, -0.124
   * - hold after the ECO route, slow and fast (ns)
     - not reached
     - +0.122, +0.013

Run times: trunk pass 273 s, detailed route 3354 s, ECO 589 s, ECO
trunk pass 121 s, ECO route 2474 s, at ten threads beside the release
build.

Not run and left
----------------

Sign-off, DRC and LVS were not run on route_r27, whose tree is not the
release's. A later ``make check-trunk`` in the same build folder found
the clock tree script changed (the early leaves of 10bbe2f) and began to
rebuild from the tree. It was stopped during the detailed route, which
left the tree, global route and trunk databases of the new tree in the
folder; the checks above were then run directly on route_r27's
``9_droute.odb`` and ``final.odb``, which it had not reached.
