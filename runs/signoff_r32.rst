signoff_r32: sign-off of route_r32's final database
====================================================

route_r32's final database (runs/route_r32.rst: a clean build of b056656
whose clone was moved to 53e2a76 for the slew-fix stage alone) was judged
by two sign-off runs, both from the repository with its ``build`` folder
on route_r32's:

1. ``signoff run signoff/larache_iecc.toml --record -j 6 --out
   build/larache_iecc/signoff_record`` at 53e2a76, from 10:29 to 11:13
   UTC. It wrote ``runs/signoff.csv`` (committed in a2c111d). The lock was
   compared (3 of 3), since the repository lies beside the lock's folder.
2. ``signoff run signoff/larache_iecc.toml --release -j 6 --out
   build/larache_iecc/signoff_release`` at a2c111d, which compared that
   record.

The machine ran the release build route_r33 (runs/route_r33.rst) beside
them, so their run times are those of a shared machine.

Record run
----------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design size placement structure antenna grid crossings
   PASS  equiv        6 of 6 items passed, 289 s
   PASS  lvs          13 of 13 items passed, 713 s
   PASS  electrical   19 of 19 items passed, 939 s
   PASS  parasitics slack corners routing
   PASS  power        3 of 3 items passed, 1266 s
   PASS  bench        15 of 15 items passed, 1266 s
   PASS  coverage ir exceptions clocks constrained sdc macros
   PASS  gatesim      24 of 24 items passed, 1832 s
   PASS  rtl          6 of 6 items passed, 1843 s
   PASS  mutants      2 of 2 items passed, 2021 s
   PASS  drc          3 of 3 items passed, 2622 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS larache_iecc: 29 passed; not applicable: frozen,
   rebuilt, levels, faults, record

Figures of the record run:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - route_r31 (signoff_r31)
     - route_r32 (signoff_r32)
   * - setup slack, slow (ns)
     - +0.286
     - +0.260
   * - hold slack, fast (ns)
     - +0.054
     - +0.056
   * - power at the workload (mW)
     - 65.760
     - 65.843
   * - clock / sequential power (mW)
     - 25.534 / 22.591
     - 25.578 / 22.597
   * - cell area (um2)
     - 937,132
     - 937,323
   * - wire length (um)
     - 3,689,680
     - 3,686,933
   * - largest clock-pin transition, typical (ps)
     - 115.7
     - 127.0
   * - static drop VDD / VSS (mV)
     - not copied here
     - 0.576 / 0.655
   * - mutants, all / control
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - lines / branches covered
     - 99.648% / 98.973%
     - 99.648% / 98.973%

Recovery +1.039 ns and removal +0.832 ns at the slow corner; the
equivalence check proved 228 of 228 outputs and 7,155 of 7,155 registers'
next states, clocks and resets, and 2,336 macro inputs, against the
synthesized netlist. The electrical check's worst slew is
``u_wbuf_lo.u_sram/A_DIN[28]`` at 0.5815 ns against 0.5952 ns at the slow
corner.

The ten worst hold paths of the functional mode at the fast corner
(``make worst-hold``'s filter on the record run's timing table: slack in
ns, endpoint, start point):

.. code-block:: text

   0.055880  u_cword_0.u_sram/A_DIN[6]   u_check_cache.hold_word_q[6]$_DFF_PN0_/Q
   0.056277  u_cword_0.u_sram/A_DIN[4]   u_check_cache.hold_word_q[4]$_DFF_PN0_/Q
   0.058518  u_cword_0.u_sram/A_DIN[24]  u_check_cache.hold_word_q[24]$_DFF_PN0_/Q
   0.059164  u_cword_0.u_sram/A_DIN[15]  u_check_cache.hold_word_q[15]$_DFF_PN0_/Q
   0.061940  u_cword_0.u_sram/A_DIN[13]  u_check_cache.hold_word_q[13]$_DFF_PN0_/Q
   0.062085  u_cword_0.u_sram/A_DIN[25]  u_check_cache.hold_word_q[25]$_DFF_PN0_/Q
   0.062109  u_cword_0.u_sram/A_DIN[5]   u_check_cache.hold_word_q[5]$_DFF_PN0_/Q
   0.070336  u_registers.g_check_base[2].u_gate.u_cell_clone_2/GATE
             u_registers.write_strobe[2]$_DFFE_PP_/Q
   0.070584  u_cword_0.u_sram/A_DIN[31]  u_check_cache.hold_word_q[31]$_DFF_PN0_/Q
   0.071107  u_cword_0.u_sram/A_DIN[27]  u_check_cache.hold_word_q[27]$_DFF_PN0_/Q

As in route_r31, the worst are the check-word macro's data inputs, whose
fast view is characterized at -55 C (Larache-IECC integration, Macro
corners), and one bank gate's enable.

Release run
-----------

``signoff run signoff/larache_iecc.toml --release -j 6`` from the
repository at a2c111d, from 11:18 to 11:43 UTC, exit status 0:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design size placement structure antenna crossings grid
   PASS  parasitics electrical slack corners equiv exceptions clocks
   PASS  constrained sdc routing bench power ir coverage
   PASS  drc          3 of 3 items passed, 1346 s
   PASS  macros
   PASS  gatesim      24 of 24 items passed, 1370 s
   PASS  rtl
   PASS  lvs          13 of 13 items passed, 1458 s
   PASS  mutants      2 of 2 items passed, 1502 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS larache_iecc: 30 passed; not applicable: frozen,
   rebuilt, levels, faults

Its figures are the record run's to the last digit printed (setup
+0.25984 ns, hold +0.05588 ns, power 65.843 mW, cell area 9.3732e+05
um2).
