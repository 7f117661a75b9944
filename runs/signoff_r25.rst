signoff_r25: whole sign-off run on route_r25
============================================

The run is ``signoff run signoff/larache_iecc.toml --record`` on the
databases of route_r25 in the clone that built them (commit 5bd79d6, with
the pending list of 40a1264, which holds only the trunk report), started
once the ECO route had been redone. The limits file there is the lock's,
but the clone lies outside the folder of the lock, so the lock item reads
N/A. ``--record`` wrote the run's figures to ``runs/signoff.csv``, which
is committed as written. A first whole run on the ECO route that had lost
its minimum-area patches, and a plain ``make signoff`` at 74d6f09 whose
sign-off part still listed setup as pending, were stopped (route_r25).

Results
-------

.. code-block:: text

   PASS  design size placement structure antenna crossings equiv parasitics grid
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        42 of 42 items passed, 129 s
   PASS  bench exceptions constrained clocks sdc coverage routing macros
   PASS  gatesim      24 of 24 items passed, 485 s
   PASS  rtl power mutants ir lvs
   PASS  drc          3 of 3 items passed, 2146 s
   PASS  goals        6 of 6 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_write_beats_per_cycle=1 bench_read_beats_per_cycle=1
     bench_read_hit_latency_cycles=5 synth_cells=54857 die_area_um2=3.2248e+06
     core_area_um2=3.1465e+06 cell_area_um2=9.7127e+05 wire_length_um=4.1233e+06
     power_mw=84.018 period_ns=7.299 setup_slack_ns=0.046038
     hold_slack_ns=0.039538 timed_endpoints=44286 exceptions=7
     excepted_endpoints=20 max_delays_ns=7.299 die_aspect_ratio=1.5964
   SIGNOFF PASS larache_iecc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The worst setup path is still the check word of ``u_check_cache`` into
the read return's decoder (+0.046 ns), and the worst hold slack is
+0.040 ns. The static drop is 1.191 mV on ``VDD`` and 0.988 mV on ``VSS``.

The project's own checks on the same databases, from ``make signoff`` at
74d6f09 (placement, netlists and the RTL are the same) and ``make
check-trunk`` on the final database: the floorplan and scan check (33
passed, each of its 7 bad cases caught), the scan shift simulation
(8 chains, 3,228 shift cycles, both bad cases caught), the four-state
reset check (19 control outputs known, bad case caught), the upset check
(bad case caught, cases a to e) and the core-reset write check (12 of 12
runs caught) pass. The trunk report fails on 1,117 of 2,862 segments.

Release run
-----------

``signoff run signoff/larache_iecc.toml --release`` from the repository at
1f61d57, whose flow files are those of 5bd79d6, on the same databases and
with the recorded figures committed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 635 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS larache_iecc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Against signoff_r20
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - check
     - signoff_r20 (route_r20)
     - signoff_r25 (route_r25)
   * - setup, slow corner
     - -1.897 ns, 834 endpoints
     - +0.046 ns
   * - reset recovery
     - -0.519 ns, 304 endpoints
     - passes (flow: +2.84 ns)
   * - hold
     - +0.030 ns
     - +0.040 ns
   * - electrical
     - 1694 slew pins, 10 outputs over 300 fF, an SRAM output over 64 fF
     - passes
   * - routing and LVS
     - one VDD-VSS short where rows M1 and M2 abut
     - pass
   * - DRC
     - 2 NW.b1
     - passes (2146 s, with the kit's extra rules)
   * - power
     - 84.469 mW
     - 84.018 mW
   * - trunk report (own check)
     - 1244 of 3055 segments fail
     - 1117 of 2862 segments fail
   * - verdict
     - SIGNOFF OPEN, 23 checks passing
     - SIGNOFF PASS, 28 checks passing

The build came from three ``make`` invocations in one clean clone
(c0c73aa, 74d6f09, 5bd79d6), each redoing only the stages whose inputs had
changed.

make signoff in a second clone
------------------------------

``make signoff NUM_THREADS=10`` at ddad6f7, which holds the recorded
figures, in a second clean clone whose route stages ``make route`` had
built at 38a3688 and 5bd79d6 (same flow files, every database the same as
route_r25's, runs/route_r25.rst). It redid the ECO and its route, ran the
project's checks and the whole sign-off run:

.. code-block:: text

   trunk_report: 287 nets above the leaves, 940 leaf nets, 2862 segments, 1117 failed
   == check-trunk failed
   check_floorplan: 33 passed, 0 failed
   SCAN SHIFT PASS: 8 chains, 3228 shift cycles
   XCHECK PASS: 19 control outputs known in all 79 samples
   bench runs: 12 of 12 failed with the expected message, 0 failed otherwise
   PASS  drc          3 of 3 items passed, 2113 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS larache_iecc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   make: *** [Makefile:156: signoff] Error 1

Every bad case of the project's checks was caught. make ends with status 1
because of the trunk report alone.
