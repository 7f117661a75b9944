route_r36: release 1.3 signed off by one make signoff from a clean checkout
===========================================================================

``make signoff NUM_THREADS=8`` ran once, from 02:31:58 UTC on 2026-12-26,
in a fresh clone of commit b9b5451 whose build folder began empty, with
an empty home folder (``env -i`` with only ``PATH``, ``PDK_ROOT``,
``FLOW_HOME``, ``PYTHON_EXE``, ``HOME`` and ``TMPDIR``). Nothing in the
clone was changed or moved while it ran. b9b5451 holds release 1.3's
flow, RTL and constraints as at a16ac4e (route_r35), and the record
renewed from route_r35's final database (c8e83e2). The run ended at
05:52:58 with SIGNOFF PASS and make exit status 0. Stages to GDS took
2 h 05 min, against route_r35's 1 h 43 min, because release 1.4's build
(route_r37) ran beside it at eight threads.

route_r35's databases are not on this machine, so they were not compared
file by file. Every figure that the sign-off run records came out equal
to route_r35's record (c8e83e2), to the digits written:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=42203 ... cell_area_um2=9.5702e+05
   wire_length_um=3.6602e+06 power_mw=66.092 period_ns=7.299
   setup_slack_ns=0.34217 hold_slack_ns=0.054514 timed_endpoints=47806
   exceptions=7 excepted_endpoints=20 ...
   SIGNOFF PASS larache_iecc: 29 passed; not applicable: lock, frozen,
   rebuilt, levels, faults

The lock is not applicable in the clone, as in every clean build. The
release run with the lock on route_r35's database is signoff_r35. MD5 of
this run's ``final.odb``: ``1b38054c3827c4d50fcb55429841ecec``, of
``final.def``: ``439f9fd3de2a17aed902340aa4eed867``.

Project checks in the same make
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - part
     - result
   * - ``check-spares-placed``, ``check-spares``
     - 18 of 18 and 19 of 19, with their cases
   * - ``equiv-release-1.2``, ``equiv-release-1.1``
     - every point proved against 53e2a76 and fb50cad
   * - ``power-idle``
     - 43.667 mW
   * - ``check-floorplan``
     - 36 of 36, every case caught
   * - ``check-trunk``
     - 865 nets above the leaves, 2,330 leaf nets, 7,038 segments, 0
       failed; every case caught
   * - ``check-clock-open``
     - 3,195 clock nets joined, cases caught
   * - ``scan-sim``
     - 8 chains pass (4,244 flip-flops behind clock gates), cases caught
   * - ``xcheck``, ``check-upset-case``, ``check-core-reset-write-case``
     - pass, every case caught
   * - ``check-constraints-reader``, ``check-droute-routing``,
       ``check-eco-clean-case``
     - pass, cases caught

Sign-off figures are route_r35's (signoff_r35): setup +0.342 ns, hold
+0.055 ns at the fast corner, power 66.092 mW, cell area 957,016 um2 with
the spares. Mutants 26 of 30 and 20 of 20, with survivors 3, 6, 16 and 23,
as in route_r35.
