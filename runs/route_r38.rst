route_r38: release 1.4 with the synchronizers kept apart, stopped in detailed routing
=====================================================================================

``make signoff NUM_THREADS=12`` started at 06:59:25 UTC on 2026-12-26 in
a fresh clone of commit 8b255a7, with an empty build folder and an empty
home folder, as in route_r37. It was stopped by hand at 08:00, in the
detailed-route stage (``9_droute``), because the session's landing time
came before it could reach GDS and sign-off. Its main router run had
completed with 0 violations (5,696, 1,060, 910 and 0 in its last four
iterations), and the second router run of the stage was in track
assignment.

Synthesis kept the reset synchronizers apart: 42,511 cells, 7,224
flip-flops (route_r37: 42,453 and 7,223), 820,024.5 um2. Sign-off's
crossings check on this run's placed database passed:

.. code-block:: text

   signoff run signoff/larache_iecc.toml -D final_odb=build/larache_iecc/6_dplace.odb --only crossings
   PASS  crossings    3 of 3 items passed, 27 s

The same command on route_r37's placed database failed with the merged
first stage (runs/route_r37.rst).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - global route (``8_groute.txt``)
     - route_r37
     - route_r38
   * - overflow
     - 0
     - 0
   * - setup slow before repair (ns)
     - -1.211
     - -0.721
   * - setup slow after repair (ns)
     - -0.055
     - -0.040
   * - hold fast / slow after repair (ns)
     - +0.046 / +0.131
     - +0.050 / +0.118

Not reached: GDS, the project checks of ``make signoff`` and the sign-off
run. The release needs this build carried to GDS, ``signoff run
--record`` on it (route_r37 showed that release 1.3's record no longer
holds), and one clean ``make signoff`` of the commit with the renewed
record.
