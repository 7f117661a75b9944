signoff_r35: sign-off of route_r35's final database
====================================================

route_r35's final database (runs/route_r35.rst, the clean build of
a16ac4e) was judged by two sign-off runs beside the last parts of its own
``make signoff``, whose sign-off step failed only the record of release
1.2:

1. ``signoff run signoff/larache_iecc.toml --record --out
   signoff_record`` in a third clone of a16ac4e with its ``build`` folder
   on route_r35's, from 17:18 to 17:55 UTC. It wrote ``runs/signoff.csv``
   (committed in c8e83e2). The lock was not applicable there, since that
   clone lies beside no lock folder.
2. ``signoff run signoff/larache_iecc.toml --release --out
   signoff_release`` from the repository at c8e83e2, with its ``build``
   folder on route_r35's, from 17:56 to 18:07 UTC. It compared the lock
   (3 of 3) and the renewed record (19 of 19).

Record run
----------

.. code-block:: text

   PASS  design size structure placement antenna grid crossings
   PASS  parasitics   3 of 3      PASS  electrical  19 of 19
   PASS  slack       42 of 42     PASS  corners     12 of 12
   PASS  equiv        6 of 6      PASS  bench       15 of 15
   PASS  clocks      13 of 13     PASS  exceptions constrained sdc
   PASS  coverage     3 of 3      PASS  routing      6 of 6
   PASS  macros      19 of 19     PASS  mutants      2 of 2
   PASS  rtl          6 of 6      PASS  gatesim     24 of 24
   PASS  power        3 of 3      PASS  lvs         13 of 13
   PASS  ir           2 of 2      PASS  drc          3 of 3
   PASS  goals        6 of 6
   SIGNOFF PASS larache_iecc: 28 passed; not applicable: lock, frozen,
   rebuilt, levels, faults, record

Release run
-----------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   ... every check of the record run, passing
   PASS  drc          3 of 3 items passed, 670 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS larache_iecc: 30 passed; not applicable: frozen, rebuilt,
   levels, faults

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.2 (signoff_r32)
     - release 1.3 (signoff_r35)
   * - setup slack, slow (ns)
     - +0.260
     - +0.342
   * - hold slack, fast (ns)
     - +0.056
     - +0.055
   * - hold slack, typical / slow (ns)
     - +0.122 / +0.166
     - +0.116 / +0.134
   * - recovery, slow (ns)
     - +1.039
     - +1.087
   * - removal, slow (ns)
     - +0.832
     - +0.833
   * - largest clock-pin transition, typical (ps)
     - 127.0
     - 106.8
   * - power at the workload (mW)
     - 65.843
     - 66.092
   * - clock / sequential power (mW)
     - 25.578 / 22.597
     - 25.748 / 22.847
   * - leakage (mW)
     - 0.014
     - 0.014
   * - cell area (um2)
     - 937,323
     - 957,016 (935,927 without the spares)
   * - wire length (um)
     - 3,686,930
     - 3,660,170
   * - static IR drop, VDD / VSS (mV)
     - 0.576 / 0.655
     - 0.517 / 0.632
   * - coverage, lines / branches (%)
     - 99.648 / 98.973
     - 99.648 / 98.973
   * - mutants, draw / control (%)
     - 86.7 / 100
     - 86.7 / 100

Setup and hold are not negative at any corner in either mode, and the
clock gating checks are part of those figures. The power check used the
same [power] settings as in release 1.2. The mutants that survive are
those of release 1.2 (3, 6, 16 and 23; doc/test_checks.rst).

Ten worst hold paths at the fast corner
---------------------------------------

From the record run's timing table (``timing/func/fast_1p32V_m40C/
sta.tsv``), with the awk of ``make worst-hold``: slack (ns), endpoint,
startpoint.

.. code-block:: text

   0.054514  u_cword_0.u_sram/A_DIN[23]   u_check_cache.hold_word_q[23]$_DFF_PN0_/Q
   0.059050  u_cword_0.u_sram/A_DIN[6]    u_check_cache.hold_word_q[6]$_DFF_PN0_/Q
   0.060618  u_cword_0.u_sram/A_DIN[11]   u_check_cache.hold_word_q[11]$_DFF_PN0_/Q
   0.064052  u_wbuf_par.u_sram/B_ADDR[2]  u_check_cache.writeback_read_address[2]$_DFFE_PN0P_/Q
   0.065638  u_cword_0.u_sram/A_DIN[12]   u_check_cache.hold_word_q[12]$_DFF_PN0_/Q
   0.065991  u_cword_0.u_sram/A_DIN[13]   u_check_cache.hold_word_q[13]$_DFF_PN0_/Q
   0.069990  u_write_ingress.beat_parity[0]$_DFF_PN0_/D  arb_wd_par[0]
   0.070066  u_cword_0.u_sram/A_DIN[39]   u_check_cache.hold_word_q[39]$_DFF_PN0_/Q
   0.072898  u_cword_0.u_sram/A_DIN[5]    u_check_cache.hold_word_q[5]$_DFF_PN0_/Q
   0.075300  u_cword_0.u_sram/A_DIN[1]    u_check_cache.hold_word_q[1]$_DFF_PN0_/Q
