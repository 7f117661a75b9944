route_r33: release 1.2 built by one make signoff from a clean checkout
======================================================================

``make signoff NUM_THREADS=8`` ran once, from 10:14 UTC on 2026-12-25,
in a fresh clone of commit 53e2a76 whose build folder began empty, with
an empty home folder (``env -i`` with only ``PATH``, ``PDK_ROOT``,
``FLOW_HOME``, ``PYTHON_EXE``, ``HOME`` and ``TMPDIR``). Nothing in the
clone was changed or moved while it ran. The machine ran route_r32's
last stages, its views, its sign-off runs (signoff_r32) and a local run
of ``.ci/run`` (at 36fbf01) beside it, so run times are those of a
shared machine.

Same databases as route_r32
---------------------------

Every stage's database came out byte for byte the same as route_r32's
(MD5 of each file compared): ``1_synth.v``, ``2_floorplan.odb`` to
``8_groute.odb`` and ``8_groute.guide``, ``9_1_trunk.odb``,
``9_droute.odb``, ``9_eco_repair.odb``, ``9_eco_trunk.odb``,
``9_eco.odb``, ``9_eco_clean.odb``, ``9_eco_fix.odb``, ``final.odb`` and
``final.def``, and the list of pins that the slew fix found. ``final.gds``
differs only in the dates of its library and structure headers (476
records): with those fields blanked (``flow/gds_nodate.py``) both files
give the same MD5. route_r32 was built in a clone moved once, before its
slew-fix stage (runs/route_r32.rst); this run shows that its database is
the one that 53e2a76 builds from nothing at eight threads, with the
repeatable tree of R12-3. So the sign-off runs, views, power split and
pictures made on route_r32's final database (signoff_r32, views_r32,
power_r32) hold for this one, and the routed timing reports of both
builds are the same files. The routed figures are in runs/route_r32.rst.

Stages
------

.. code-block:: text

   1_synth 47 s, 4_gplace 478 s, 6_dplace 78 s
   7_0_cts_leaves 72 s, 7_1_cts_func 191 s, 7_2_cts_shift 40 s
   8_groute 993 s
   9_1_droute_trunk 429 s, 9_droute 2941 s
   9_eco 549 s, 9_eco_route_trunk 137 s, 9_eco_route 1742 s
   9_eco_clean 277 s, 9_eco_fix_find 64 s, 9_eco_fix 481 s
   10_final 15 s, 10_stream 15 s
   all stages to GDS: 10:14 to 12:37 UTC (2 h 23 min)

Routed timing, the flow's own extraction:

.. code-block:: text

   10_timing_func_slow    setup 0.080  hold 0.134
   10_timing_func_fast    setup 2.429  hold 0.036
   10_timing_shift_slow   setup 14.687 hold 0.134
   10_timing_shift_fast   setup 17.730 hold 0.036

Project checks
--------------

In the order that ``make signoff`` ran them:

.. code-block:: text

   check-droute-routing: sign-off's routing check on 9_droute.odb, 6 of 6
   check-eco-clean-case: eco_clean_signal_across_stack stops the
     clean-up pass (2 markers found, 1 wire changed)
   equiv-release-1.1: fb50cad synthesized here at REQ_ENTRIES = 16
     (54,857 cells); sign-off's equiv against it passes 6 of 6, every
     point proved against fb50cad
   power-idle: 43.497 mW with no traffic (sign-off's power check, 3 of 3)
   check_floorplan: 35 passed, 0 failed; every floorplan case fails as
     it must
   trunk_report: 859 nets above the leaves, 2340 leaf nets, 7092
     segments, 0 failed; every trunk case caught
   check-clock-open: 3199 clock nets joined; both cases open
   SCAN SHIFT PASS: 8 chains, 3228 shift cycles, 4244 flip-flops behind
     550 clock gates; the four scan cases caught
   XCHECK PASS: 19 control outputs known in all 79 samples; case caught
   upset check with the upset switched off: 5 of 6 cases fail as they must
   core-reset write check: design passes; core_reset_write_unheld
     caught (12 of 12 bench runs fail with the expected message)

Sign-off
--------

``signoff run`` in the same ``make signoff``:

.. code-block:: text

   PASS  design size structure placement antenna grid parasitics
   PASS  electrical   19 of 19 items passed, 113 s
   PASS  crossings corners
   PASS  slack        42 of 42 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 257 s
   PASS  constrained exceptions sdc
   PASS  clocks       13 of 13 items passed, 305 s
   PASS  bench        15 of 15 items passed, 336 s
   PASS  macros coverage routing rtl power
   PASS  mutants      2 of 2 items passed, 617 s
   PASS  ir           2 of 2 items passed, 657 s
   PASS  gatesim      24 of 24 items passed, 660 s
   PASS  lvs          13 of 13 items passed, 736 s
   PASS  drc          3 of 3 items passed, 2464 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: synth_cells=42273 cell_area_um2=9.3732e+05
     wire_length_um=3.6869e+06 power_mw=65.843 setup_slack_ns=0.25984
     hold_slack_ns=0.05588
   SIGNOFF PASS larache_iecc: 29 passed; not applicable: lock, frozen,
   rebuilt, levels, faults
   exit 0
   end 2026-12-25 13:46:40

The lock reads N/A, since the clone lies outside the lock's folder; the
release run from the repository compared it (signoff_r32). The record
compared against ``runs/signoff.csv`` of 53e2a76, which still held
route_r31's record run (signoff_r31); the figures lie within its bounds.
The renewed record (a2c111d) holds signoff_r32's figures, which this run
repeated to the last digit printed. From start to make's exit status 0
the run took 3 h 32 min.
