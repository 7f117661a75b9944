signoff_r38: sign-off of route_r38's final database
====================================================

route_r38's final database (runs/route_r38.rst, 8b255a7 carried to GDS
at twelve threads) was judged by two sign-off runs, one after the other:

1. ``signoff run signoff/larache_iecc.toml --record -j 14 --out
   so_rec38`` in route_r38's own clone, from 09:29 to 10:04 UTC on
   2026-12-26. It wrote ``runs/signoff.csv``, committed in 66884e2. The
   lock was not applicable there, since that clone lies beside no lock
   folder.
2. ``signoff run signoff/larache_iecc.toml --release -j 3 --out
   so_rel38`` from the repository at 66884e2, with its ``build`` folder
   on route_r38's, from 10:06 to 10:42 UTC, beside the start of route_r39.
   It compared the lock (3 of 3) and the renewed record (19 of 19).

Record run
----------

.. code-block:: text

   PASS  design size placement structure antenna grid parasitics
   PASS  electrical  19 of 19     PASS  crossings    3 of 3
   PASS  slack       42 of 42     PASS  corners     12 of 12
   PASS  equiv        6 of 6      PASS  bench       15 of 15
   PASS  coverage     3 of 3      PASS  exceptions   3 of 3
   PASS  clocks      13 of 13     PASS  constrained 19 of 19
   PASS  sdc         22 of 22     PASS  routing      6 of 6
   PASS  macros      19 of 19     PASS  power        3 of 3
   PASS  rtl          6 of 6      PASS  ir           2 of 2
   PASS  gatesim     24 of 24     PASS  mutants      2 of 2
   PASS  lvs         13 of 13     PASS  drc          3 of 3
   PASS  goals        6 of 6
   SIGNOFF PASS larache_iecc: 28 passed; not applicable: lock, frozen,
   rebuilt, levels, faults, record

Release run
-----------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   ... every check of the record run, passing
   PASS  drc          3 of 3 items passed, 1954 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS larache_iecc: 30 passed; not applicable: frozen, rebuilt,
   levels, faults

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3 (signoff_r35)
     - release 1.4 (signoff_r38)
   * - setup slack, slow (ns)
     - +0.342
     - +0.177
   * - hold slack, fast / typical / slow, functional mode (ns)
     - +0.055 / +0.116 / +0.134
     - +0.028 / +0.124 / +0.089
   * - recovery / removal, slow, functional mode (ns)
     - +1.087 / +0.833
     - +1.614 / +0.688
   * - smallest slack of any minimum check (ns)
     - +0.055, hold
     - +0.025, removal of ``rst_n`` at ``u_core_reset_sync.stage1`` in
       shift, fast corner
   * - largest clock-pin transition, typical (ps)
     - 106.8
     - 110.3
   * - power at the workload (mW)
     - 66.092
     - 66.562
   * - clock / sequential power (mW)
     - 25.748 / 22.847
     - 26.237 / 22.797
   * - leakage (mW)
     - 0.014
     - 0.014
   * - cell area (um2)
     - 957,016 (935,927 without the spares)
     - 969,385 (948,296 without the 21,089 of spares)
   * - synthesized cells, flip-flops
     - 42,203
     - 42,511, 7,224
   * - wire length (um)
     - 3,660,170
     - 3,735,464
   * - excepted endpoints
     - 20
     - 26
   * - static IR drop, VDD / VSS (mV)
     - 0.517 / 0.632
     - 0.534 / 0.594
   * - coverage, lines / branches (%)
     - 99.648 / 98.973
     - 99.653 / 98.500
   * - mutants, draw / control (%)
     - 86.7 / 100
     - 86.7 / 100

Setup and hold are not negative at any corner in either mode, and the
clock gating checks are part of those figures. The power check used the
same [power] settings as in release 1.3. The mutants that survive are 5,
17, 24 and 26 (doc/test_checks.rst).

The two reset exceptions (set_max_delay and set_false_path -hold from
``rst_n`` and ``reg_rst_n``) each cover 13 endpoints in the timing
audit, against 9 on route_r37. The two first stages on ``reg_clk`` are
now separate flip-flops, and the rest of the difference was not traced
endpoint by endpoint.

Against route_r37 (531319c, the same RTL with the merged first stage),
the power rose by 0.64 mW, 0.54 mW of it in the clock. The tree stage
made 1,834 gates and gate copies against 1,811 there, from a different
placement; whether those copies account for the whole rise was not
measured. Cell area rose by 2,126 um2, of which synthesis gave 1,737.

Ten worst hold paths at the fast corner
---------------------------------------

From the record run's timing table (``timing/func/fast_1p32V_m40C/
sta.tsv``), with the awk of ``make worst-hold``: slack (ns), endpoint,
startpoint.

.. code-block:: text

   0.027883  u_rbuf_hi.u_sram/A_DIN[30]   rbuf_write_data[62]$_DFF_PN0_/Q
   0.030367  u_rbuf_hi.u_sram/A_DIN[26]   rbuf_write_data[58]$_DFF_PN0_/Q
   0.049390  u_rbuf_hi.u_sram/A_DIN[31]   rbuf_write_data[63]$_DFF_PN0_/Q
   0.055041  u_rbuf_hi.u_sram/A_DIN[24]   rbuf_write_data[56]$_DFF_PN0_/Q
   0.060094  u_cword_0.u_sram/A_DIN[15]   u_check_cache.hold_word_q[15]$_DFF_PN0_/Q
   0.061654  u_rbuf_hi.u_sram/A_DIN[25]   rbuf_write_data[57]$_DFF_PN0_/Q
   0.062612  u_wbuf_par.u_sram/A_DIN[4]   u_merge.merge_poison$_DFFE_PN0P_/Q_N
   0.063850  u_cword_0.u_sram/A_DIN[26]   u_check_cache.hold_word_q[26]$_DFF_PN0_/Q
   0.065535  u_cword_0.u_sram/A_DIN[18]   u_check_cache.hold_word_q[18]$_DFF_PN0_/Q
   0.066616  u_registers.g_check_base[2].u_gate.u_cell_clone_2/GATE  u_registers.write_strobe[2]$_DFFE_PP_/Q
