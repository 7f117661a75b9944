signoff_r40: sign-off of route_r40's final database
====================================================

route_r40's final database (runs/route_r40.rst, the clean build of
0bc7aff at twelve threads) was judged by two sign-off runs besides the
one in its own ``make signoff``:

1. ``signoff run signoff/larache_iecc.toml --record -j 8 --out
   so_rec40`` in a second clone of dfb7730 whose ``build`` folder was a
   link to route_r40's, from 16:17 to 17:12 UTC on 2026-12-26, beside the
   end of route_r40's make. It wrote ``runs/signoff.csv``, committed in
   76e143e. The lock was not applicable there, since that clone lies
   beside no lock folder.
2. ``signoff run signoff/larache_iecc.toml --release -j 4 --out
   so_rel40`` from the repository at 76e143e, with its ``build`` folder
   on route_r40's, from 17:13 to 18:03 UTC. It compared the lock (3 of 3)
   and the renewed record (19 of 19).

Record run
----------

.. code-block:: text

   PASS  design size placement structure antenna grid crossings
   PASS  equiv parasitics electrical slack corners coverage clocks
   PASS  exceptions constrained sdc routing lvs bench macros power
   PASS  gatesim rtl ir mutants
   PASS  drc          3 of 3 items passed, 2873 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS larache_iecc: 28 passed; not applicable: lock, frozen,
   rebuilt, levels, faults, record

Release run
-----------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   ... every check of the record run, passing
   PASS  drc          3 of 3 items passed, 2050 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS larache_iecc: 30 passed; not applicable: frozen, rebuilt,
   levels, faults

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.4 (signoff_r38)
     - release 1.5 (signoff_r40)
   * - setup slack, slow (ns)
     - +0.177
     - +0.193
   * - hold slack, fast / typical / slow, functional mode (ns)
     - +0.028 / +0.124 / +0.089
     - +0.053 / +0.114 / +0.146
   * - recovery / removal, slow, functional mode (ns)
     - +1.614 / +0.688
     - +0.995 / +0.881
   * - smallest slack of any minimum check (ns)
     - +0.025, removal of ``rst_n`` at ``u_core_reset_sync.stage1`` in
       shift, fast corner
     - +0.023, output hold of ``axi_rdata[2]`` in shift, fast corner
   * - largest clock-pin transition, typical (ps)
     - 110.3
     - 117.0
   * - power at the workload (mW)
     - 66.562
     - 65.761
   * - clock / sequential power (mW)
     - 26.237 / 22.797
     - 26.158 / 22.600
   * - leakage (mW)
     - 0.014
     - 0.014
   * - cell area (um2)
     - 969,385 (948,296 without the 21,089 of spares)
     - 971,999 (950,911 without the 21,089 of spares)
   * - synthesized cells, flip-flops
     - 42,511, 7,224
     - 42,546, 7,230
   * - wire length (um)
     - 3,735,464
     - 3,716,972
   * - excepted endpoints
     - 26
     - 26
   * - static IR drop, VDD / VSS (mV)
     - 0.534 / 0.594
     - 0.543 / 0.664
   * - coverage, lines / branches (%)
     - 99.653 / 98.500
     - 99.653 / 98.671
   * - mutants, draw / control (%)
     - 86.7 / 100
     - 86.7 / 100

Setup and hold are not negative at any corner in either mode, and the
clock gating checks are part of those figures. The mutants that survive
are 5, 17, 24 and 26, as in release 1.4 (doc/test_checks.rst). The seven
timing exceptions each have a reason and match paths, and none is a
blanket exception.

The power fell by 0.80 mW against release 1.4, 0.08 mW of it in the
clock. Where the rest of the fall comes from was not traced.

Ten worst hold paths at the fast corner
---------------------------------------

From the record run's timing table (``timing/func/fast_1p32V_m40C/
sta.tsv``), with the awk of ``make worst-hold``: slack (ns), endpoint,
startpoint.

.. code-block:: text

   0.052806  u_cword_0.u_sram/A_DIN[22]   u_check_cache.hold_word_q[22]$_DFF_PN0_/Q
   0.059687  u_cword_0.u_sram/A_DIN[33]   u_check_cache.hold_word_q[33]$_DFF_PN0_/Q
   0.060522  u_cword_0.u_sram/A_DIN[15]   u_check_cache.hold_word_q[15]$_DFF_PN0_/Q
   0.061667  u_rbuf_hi.u_sram/A_DIN[23]   rbuf_write_data[55]$_DFF_PN0_/Q
   0.063628  u_cword_0.u_sram/A_DIN[20]   u_check_cache.hold_word_q[20]$_DFF_PN0_/Q
   0.066036  u_cword_0.u_sram/A_DIN[19]   u_check_cache.hold_word_q[19]$_DFF_PN0_/Q
   0.068017  u_cword_0.u_sram/A_DIN[18]   u_check_cache.hold_word_q[18]$_DFF_PN0_/Q
   0.068614  u_rbuf_hi.u_sram/A_DIN[31]   rbuf_write_data[63]$_DFF_PN0_/Q
   0.068803  u_cword_0.u_sram/A_DIN[37]   u_check_cache.hold_word_q[37]$_DFF_PN0_/Q
   0.069416  u_cword_0.u_sram/A_DIN[31]   u_check_cache.hold_word_q[31]$_DFF_PN0_/Q
