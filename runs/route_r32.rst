route_r32: first clean build of release 1.2, stopped in the slew fix
=====================================================================

route_r32 was begun as release 1.2's release build: ``make signoff
NUM_THREADS=8`` from 07:51 UTC on 2026-12-25 in a fresh clone of commit
7f00135, with an empty build folder and an empty home folder. Two faults
stopped it, and each is fixed in the flow.

1. The tree stage's leaf database, ``7_0_leaves.odb``, was not the same
   as route_r31's, although ``1_synth.v`` to ``6_dplace.odb`` were byte
   for byte and the flow files of the stage had not changed. A dump of
   both databases gave the same instances, masters and places, but other
   names for the gate copies and another order of instances: the second
   splitting pass walked the gates in the order of a Tcl array keyed by
   their odb handles, whose text holds an address. The build was stopped
   in its detailed route, and commit b056656 walks the gates by name
   (review row R12-3). The build began again at 08:19 in a fresh clone
   of b056656; run in a folder of its own on that build's placement at
   eight threads, the leaf stage and the upper tree stage gave the same
   MD5 as the build's own ``7_0_leaves.odb`` and ``7_1_func.odb``.
2. At b056656 the slew-fix stage, the last ECO stage, stopped at 10:12 on
   ``eco_fix: clock net u_scheduler_port.g_sch_wd_data_lane\[1\].u_gate.
   gated_clk_clone_1 touched``. The reroute had left 9 pins over the slew
   limit at the slow corner on two drivers: the scan flip-flop
   ``sch_wd_data[15]``, which drives an output buffer, the next
   flip-flop's scan input and an antenna diode, and a buffer on the
   enable of four bank gates of the read-return check shift. Sizing the
   flip-flop up changes the pins on its clock net, a leaf net behind a
   bank gate, and the stage stopped on any clock net. Commit 53e2a76 lets
   it route a leaf net again and still stops on a trunk net; a bad case
   (``tests/cases/eco_fix_trunk_touch.txt``, doc/clock_tree.rst) was run
   by hand on a copy of this build's ``9_eco_clean.odb`` and stopped the
   stage on the trunk net ``clknet_3_7_0_clock_tap_b_east_1``.

The clone was then moved to 53e2a76 and ``make route NUM_THREADS=8`` redid
only the slew-fix stage and what follows it, so route_r32 is a working
build. The release build is route_r33 (runs/route_r33.rst), from a clean
clone of 53e2a76.

Stages
------

.. code-block:: text

   1_synth 26 s, 4_gplace 307 s, 6_dplace 52 s
   7_0_cts_leaves 53 s, 7_1_cts_func 137 s, 7_2_cts_shift 28 s
   8_groute 671 s
   9_1_droute_trunk 332 s, 9_droute 2335 s
   9_eco 489 s, 9_eco_route_trunk 121 s, 9_eco_route 1852 s
   9_eco_clean 285 s, 9_eco_fix_find 78 s, 9_eco_fix 504 s (at 53e2a76)
   10_final 10 s, 10_stream 10 s

Tree and route
--------------

The tree has route_r31's counts but for one buffer: 1,785 gates and
copies (889 of them for the 22 fF bound, largest estimated gate load
22.0 fF), 859 trunk and 2,340 leaf nets, 1,785 gate leaf nets and 463
trunk nets feeding gates (route_r31: 462), free leaves sg13g2_buf_1 / _2
/ _4 / _8 15 / 88 / 205 / 239 (route_r31: 15 / 88 / 206 / 238).
Global-route overflow 0; setup after the global-route repair -0.053 ns
(route_r31: -0.006). The main pass held 859 trunk nets with 10,079
via-stack patches and ended with 0 markers and 0 unrouted nets. The ECO
(with the pin lookup of 7dbdadf) sized 9 cells in its first round and
left no pin over a limit on its estimate; the ECO route ended with 0
markers, and the reroute left the 9 slow-corner slew pins above; the
clean-up pass found 0 markers and changed 0 wires. The slew fix resized
the two drivers (``sch_wd_data[15]`` to sg13g2_sdfrbp_2, ``fanout24682``
to sg13g2_buf_4), routed 9 nets again, one of them the clock leaf net, and
left no pin over a limit at any corner.

Routed figures, the flow's own extraction
-----------------------------------------

.. code-block:: text

   setup WNS slow +0.080 ns, hold WNS fast +0.036 ns
   core_clk register latency slow 1.486 mean, skew 0.395 ns slow,
     0.272 ns typical, 0.212 ns fast
   largest clock transition 0.214 ns slow, 0.164 typical, 0.129 fast
   cells 48,154, cell area 937,323 um2, 53.4% of the core with the macros

``make arrival-ends`` (its script, on the final database) gives the same
ends as route_r31: ``miss_set[0]`` earliest (1.352 ns slow, 0.589 ns
fast), ``sch_wd_data[0]`` to ``[5]`` latest (1.748 and 0.801 ns).

Sign-off, power and views
-------------------------

Sign-off: runs/signoff_r32.rst (record run SIGNOFF PASS, 29 checks).
Power: runs/power_r32.rst.

``make views check-views NUM_THREADS=4`` in route_r32's clone, after its
route (views_r32), exited with status 0:

.. code-block:: text

   views: larache_iecc.lef, 530 pins (528 signal), obstructions on Metal1
     Metal2 Metal3 Metal4 Metal5 TopMetal1
   views: larache_iecc.v, 63 ports, 48164 cells
   views: larache_iecc_supplies.v, 65 ports, 170010 cells, 170010 on both supplies
   views: larache_iecc_{slow,typical,fast}.lib, 1586 tables derated,
     515 of 528 ports with arcs
   views: larache_iecc_shift_{slow,typical,fast}.lib, 1588 tables derated,
     515 of 528 ports with arcs
   views: SDC of func and shift at three corners, 8 derates, 527 ports with delays
   tests/cases/views_axi_false_path.tcl: 1 signal ports without an arc,
     first: axi_araddr[2] (caught)
   tests/cases/views_reg_clk_generated.tcl: 97 signal ports without an arc
     (caught)

The 13 ports without an arc are those of release 1.1: ``scan_en`` and
``scan_mode`` (constant by case analysis), ``axi_bresp[0]`` and
``axi_rresp[0]`` (driven constant), ``axi_wdata[31:24]`` and
``axi_wstrb[3]`` (read by no cell).

Pictures: doc/layout_routed.png (``flow/picture.py`` on ``final.def``)
and doc/clock_gates.png (``make clock-picture``'s scripts on
``final.odb``: 1,785 gates, 555 leaf buffers, 857 trunk buffers).
