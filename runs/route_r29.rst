route_r29: release 1.1 rebuilt by one make signoff from a clean checkout
========================================================================

``make signoff NUM_THREADS=8`` ran once, from 14:40 UTC on 2026-12-24,
in a fresh clone of commit fb50cad whose build folder began empty, with
an empty home folder. Nothing in the clone was changed or moved while it
ran. The machine also ran ``signoff run --release`` (signoff_r28) and a
local run of ``.ci/run`` beside it for the first hour, so run times are
those of a shared machine.

Same databases as route_r28
---------------------------

Every stage's database came out byte for byte the same as route_r28's
(MD5 of each file compared): ``1_synth.v``, ``2_floorplan.odb`` to
``8_groute.odb`` and ``8_groute.guide``, ``9_1_trunk.odb``,
``9_droute.odb``, ``9_eco_repair.odb``, ``9_eco_trunk.odb``,
``9_eco.odb``, ``9_eco_clean.odb``, ``9_eco_fix.odb``, ``final.odb`` and
``final.def``. ``final.gds`` differs only in the dates of its library and
structure headers (474 records): with those fields blanked, both files
give the same MD5. route_r28 was built in a clone moved forward three
times (runs/route_r28.rst); this run shows that its database is the one
that fb50cad builds from nothing at eight threads.

Stages
------

.. code-block:: text

   1_synth 49 s, cells 54857 (42106 without buffers), cell area 898891.6 um2
   4_gplace 501 s, 6_dplace 127 s, 7_1_cts_func 121 s, 7_2_cts_shift 56 s
   8_groute 515 s
   9_1_droute_trunk 245 s, 9_droute 2870 s
   9_eco 601 s, 9_eco_route_trunk 131 s, 9_eco_route 2985 s
   9_eco_clean 436 s, 9_eco_fix_find 88 s, 9_eco_fix 557 s
   10_final 15 s, 10_stream 15 s
   all stages to GDS and the routed timing: 9,598 s (2 h 40 min)

Routed timing, the flow's own extraction:

.. code-block:: text

   10_timing_func_slow    setup 0.102  hold 0.146
   10_timing_func_fast    setup 2.466  hold 0.028
   10_timing_shift_slow   setup 14.406 hold 0.146
   10_timing_shift_fast   setup 17.768 hold 0.028

Project checks
--------------

.. code-block:: text

   check_floorplan: 33 passed, 0 failed
   trunk_report: 287 nets above the leaves, 942 leaf nets, 2653 segments, 0 failed
   clock nets joined in the routed database: 1229
   SCAN SHIFT PASS: 8 chains, 3228 shift cycles
   XCHECK PASS: 19 control outputs known in all 79 samples
   upset check and core-reset write check: design passes

Every bad case of each check was caught: the floorplan cases, the three
trunk cases (a Metal3 jog, a stripped rule, a signal wire 0.30 um from the
trunk), the two scan cases, the unreset valid, the upset check run with
the upset switched off (5 of 6 cases fail as they must) and the core-reset
write patch.

Sign-off
--------

``signoff run`` in the same ``make signoff``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 123 s
   PASS  slack        42 of 42 items passed, 127 s
   PASS  routing      6 of 6 items passed, 515 s
   PASS  lvs          13 of 13 items passed, 810 s
   PASS  drc          3 of 3 items passed, 2475 s
   PASS  record       19 of 19 items passed, 0 s
   figures: synth_cells=54857 cell_area_um2=9.7298e+05 wire_length_um=4.1222e+06
     power_mw=83.982 setup_slack_ns=0.20117 hold_slack_ns=0.048425
   SIGNOFF PASS larache_iecc: 29 passed; not applicable: lock, frozen,
   rebuilt, levels, faults
   make_rc=0
   end=2026-12-24T18:11:35Z

The other 23 checks passed as well. The lock reads N/A, since the clone
lies outside the lock's folder; the release run from the repository
compared it (signoff_r28). The record compared against
``runs/signoff.csv`` of fb50cad, which holds the figures of signoff_r28's
record run. From start to make's exit status 0 the run took 3 h 31 min.

Views
-----

``make views check-views NUM_THREADS=8`` then ran in the same build
folder (views_r29) and exited with status 0:

.. code-block:: text

   views: larache_iecc.lef, 530 pins (528 signal)
   views: larache_iecc.v, 63 ports, 56934 cells
   views: larache_iecc_slow.lib, 1586 tables derated, 515 of 528 ports with arcs
   views: larache_iecc_typical.lib, 1586 tables derated, 515 of 528 ports with arcs
   views: larache_iecc_fast.lib, 1586 tables derated, 515 of 528 ports with arcs
   views: larache_iecc_shift_{slow,typical,fast}.lib, 1588 tables derated,
     515 of 528 ports with arcs
   views: SDC of func and shift at three corners, 527 ports with delays
   tests/cases/views_axi_false_path.tcl: 1 signal ports without an arc (caught)
   tests/cases/views_reg_clk_generated.tcl: 97 signal ports without an arc (caught)

The 13 ports without an arc in each model are ``scan_en`` and
``scan_mode`` (constant by case analysis in the mode), ``axi_bresp[0]``
and ``axi_rresp[0]`` (driven constant) and ``axi_wdata[31:24]`` and
``axi_wstrb[3]`` (read by no cell).
