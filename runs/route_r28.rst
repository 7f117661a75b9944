Release build with the trunk in the flow (route_r28)
====================================================

route_r28 is the build for release 1.1: ``make signoff NUM_THREADS=8`` in
a clean clone of the repository at 10bbe2f, whose build folder began
empty. It is the flow of route_r27 (runs/trunk_r27.rst) with the early
leaves of the hit-select registers. The machine also ran route_r27 at ten
threads until 07:26, so run times are those of a shared machine.

The clone was moved forward three times while the build ran, each time
before the step that the new files feed:

- to 9f26de8 after the detailed route, for the trunk report's handling of
  antenna diodes (below). The route stages' input files are the same at
  both commits, so nothing was rebuilt.
- to 6a01c74 after the first sign-off run had failed on routing, for the
  clean-up pass (below). ``make finish`` then ran the new stage and the
  finish, and ``make signoff`` was started again. It redid the routed
  timing and every project check, and ran sign-off on the new database.
- to fb50cad after that run had failed its electrical check on five slew
  pins, for the last ECO stage (below) and the empty pending list. ``make
  finish`` ran the stage and the finish, and ``make signoff`` was started
  again.

Tree and global route
---------------------

The early leaves clock ``u_check_cache.hold_hit[1]`` at 1.20 ns instead of
1.60 ns at the tree stage (placement estimate). At the global route the
slack after repair is -0.154 ns with a total of -0.39 ns, where route_r27
read -0.493 ns and -6.15 ns with 92 of its failing paths from that
register.

.. code-block:: text

   early_u_check_cache.hold_hit\[0\]$_DFF_PN0_ clknet_0_clock_tap_b_west_1, 3 levels up
   early_u_check_cache.hold_hit\[1\]$_DFF_PN0_ clknet_1_0_0_clock_tap_b_west_0, 3 levels up
   overflow 0, rerouted_overflow 0, repaired_overflow_gcells 0
   repaired_setup_slow_wns_ns -0.154, tns -0.39
   repaired_hold_slow_wns_ns 0.140, fast 0.052

No congestion report was written, since no call of the global router
met congestion, and no file appeared in the folder that make ran in.

Detailed route and trunk report
-------------------------------

The trunk pass routed the 287 trunk nets with one antenna round (501, 3,
1, 0 markers) in 283 s. The main pass with the trunk held took 3,530 s
with three antenna rounds (149, 12 and 2 nets) and ended with no marker,
no antenna net, no open net and all 1,229 clock nets joined.

The first trunk report on ``9_droute.odb`` failed 26 items, all on one
macro clock leaf net, ``clknet_1_0_0_clock_tap_b_east_macros``, which
had received an antenna diode in the main pass. The report counted the
diode as a clock cell and so took the net for a mixed net above the
leaves. A diode propagates no clock, and from 9f26de8 the report counts
it as neither kind of load. The same database then passed:

.. code-block:: text

   lower layers: 0 segments, 0.000 um in all, longest 0.000 um
   spacing: 92521 shapes on Metal4 and Metal5, 13514 pairs within reach,
   closest 0.44 um, 0 below twice the layer spacing
   trunk_report: 287 nets above the leaves, 942 leaf nets, 2655 segments, 0 failed

ECO and ECO route
-----------------

.. code-block:: text

   routed_setup_slow_wns_ns -0.191 (extracted), slew pins 15 slow, 1 fast
   eco_round1_setup_slow_wns_ns 0.135
   eco_round2_setup_slow_wns_ns 0.184
   eco_round3_setup_slow_wns_ns 0.184
   eco_cells_resized 37, eco_cells_moved 4
   9_eco_route_trunk: 57521 wires removed, 501, 3, 1, 0 markers, 150 s
   9_eco_route: 29072, 6771, 6126, 106, 0; antenna rounds 26, 3, 1, 0 nets
   eco_routed_setup_slow_wns_ns 0.104, hold 0.146 slow, 0.023 fast
   eco_routed_slew_pins_slow 4, fast 1

The ECO reached its margin of 0.18 ns in two rounds, and the reroute lost
0.08 ns of it.

Routing faults beside the trunk's via stacks
--------------------------------------------

The first sign-off run on the ECO route failed its routing check with 19
shorts on Metal3, 95 spacing faults on Metal2, one on Metal3 and eight on
Metal4, each between a trunk net and a signal or leaf net beside a via
stack of the trunk. The router had reported no marker. While the trunk is
held as special wiring the main pass does not see its vias below Metal4.
Where exactly the router drops them was not traced. The blockages kept
Metal4 and Metal5 apart except for those eight places.

From 6a01c74 the flow runs one more pass after the ECO route
(``flow/eco_clean.tcl``), with the trunk as FIXED wire, which the router
reads as part of the design and checks other wires against but never
rips up, and with the blockages beside it kept. The pass stops if any
trunk wire comes out changed. It found and cleared the faults:

.. code-block:: text

   9_eco_clean: violations 123, 123, 123, 2, 0 in 383 s
   trunk_nets_fixed 287, drc_markers 0, antenna_nets 0
   clock nets joined after the clean-up pass: 1229

The detailed route's own database keeps such faults, because the ECO
route removes every wire of it. The second sign-off run passed routing.

Slew fix
--------

The second sign-off run failed its electrical check on five pins: the
output of repair buffer ``place18068`` (sg13g2_buf_2) and three of its
loads at up to 0.930 ns against 0.9 ns at the slow corner, and ``A_MEN``
of ``u_cword_1`` at 0.396 ns against the macro's 0.38 ns at the fast
corner, driven by ``place17022``, an sg13g2_buf_16, over a long wire. The
flow's extraction after the ECO route had counted the same pins.

From d3a2e25 a last ECO stage finds such pins in a session of its own
(``flow/eco_fix_find.tcl``), because extraction drops the router's
minimum-area patches from the database it reads. ``flow/eco_fix.tcl``
then sizes each driver up, or puts an sg13g2_buf_8 beside the pin where
the driver has no larger size, legalises the changed cells with the others
locked and routes their nets again with the trunk FIXED and its blockages
in place. A first version extracted in the same session and stopped on
the reordered wires. The stage:

.. code-block:: text

   eco_fix_find: 5 pins over their limits, 2 drivers
   eco_fix: place18068 to sg13g2_buf_4
   eco_fix: buffer eco_fix_buffer_029579 before u_cword_1.u_sram/A_MEN on net17022
   cells_resized 1, buffers_added 1, nets_rerouted 4
   violations 74, 5, 4, 0; drc_markers 0, antenna_nets 0
   fixed_setup_slow_wns_ns 0.102, hold 0.146 slow, 0.023 fast
   slew_pins_slow 0, slew_pins_typical 0, slew_pins_fast 0

Final database
--------------

.. code-block:: text

   10_timing_func_slow    setup 0.102  hold 0.146
   10_timing_func_fast    setup 2.466  hold 0.028
   10_timing_func_typical setup 1.772  hold 0.095
   check_floorplan: 33 passed, 0 failed
   trunk_report: 287 nets above the leaves, 942 leaf nets, 2653 segments, 0 failed
   clock nets joined in the routed database: 1229

Every bad case of the project's checks was caught (trunk, open clock net,
floorplan, scan shift, four-state reset, upset and core-reset write). The
typical-corner reports were made afterwards in a copy of the final
database by ``make build/larache_iecc/reports/10_timing_func_typical.rpt``
and its shift twin.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - route_r25 (release 1.0)
     - route_r28
   * - trunk report, final database
     - 1117 of 2862 failed
     - 0 of 2653
   * - trunk segments below Metal4
     - 705
     - 0
   * - closest other shape to the trunk on Metal4 and Metal5
     - not measured (0.12 um in trunk_r26)
     - 0.44 um
   * - setup after global-route repair (ns)
     - -0.515
     - -0.154
   * - setup after the detailed route, extracted (ns)
     - -0.503
     - -0.191
   * - ECO estimate, then after the ECO route (ns)
     - +0.088, -0.094
     - +0.184, +0.104 (+0.102 after the clean-up pass)
   * - hold after the route, slow and fast (ns)
     - +0.093, +0.025
     - +0.146, +0.028
   * - slew pins after the ECO route, slow and fast
     - 0, 0
     - 4, 1 (0, 0 after the slew fix)
   * - markers, detailed route and ECO route
     - 0, 0
     - 0, 0 (123 found by the clean-up pass and cleared)
   * - antenna rounds, detailed route and ECO route
     - 2, 2
     - 3, 3
   * - register skew, slow corner (ns)
     - 0.270
     - 0.523
   * - cells, routed
     - 56,682
     - 56,924
   * - cell area and utilization
     - 971,274 um2, 54.5%
     - 972,979 um2, 54.5%

The registers that set the new minimum latency (0.918 ns) were not
examined.

Run times (``/usr/bin/time`` of each stage, eight threads):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - stage
     - route_r25, 10 threads
     - route_r28
   * - synthesis, global and detailed placement
     - 31, 380, 79 s
     - 51, 638, 113 s
   * - clock tree, both modes
     - 71, 35 s
     - 131, 61 s
   * - global route with repair
     - 323 s
     - 557 s
   * - trunk pass and detailed route
     - 1828 s
     - 283 s and 3530 s
   * - ECO repair
     - 438 s
     - 547 s
   * - ECO trunk pass and ECO route
     - 1889 s
     - 150 s and 2536 s
   * - clean-up pass
     -
     - 383 s
   * - slew fix, finding and fixing
     -
     - 72 s and 457 s

Left open
---------

The detailed route's database keeps the faults beside the trunk's via
stacks, which only the pass after the ECO route clears. Where the main pass
drops the trunk's vias below Metal4 while the trunk is special was not
traced in the router.
