signoff_r31: sign-off of route_r31
==================================

Three sign-off runs judged route_r31's final database (runs/route_r31.rst,
flow of 8c8af81, every stage before the route's slew fix run at
2b45852):

1. ``signoff run signoff/larache_iecc.toml --record -j 6 --out
   build/larache_iecc/signoff_record`` in route_r31's clone, from 05:37
   UTC, beside the project checks of ``make signoff``. It wrote
   ``runs/signoff.csv``, which was copied into the repository.
2. The whole sign-off run at the end of that clone's ``make signoff
   NUM_THREADS=8`` (the third start of the make, after the two moves of
   the clone), from about 06:02 UTC, which compared the record written
   by run 1.
3. ``signoff run signoff/larache_iecc.toml --release --out
   build/larache_iecc/signoff_release`` from the repository at bff348e with the record run's
   ``runs/signoff.csv`` in its working tree (committed next, in 41c9812),
   with its build folder on route_r31's, from 06:24 UTC, which read the
   lock.

The machine ran them side by side, so their run times are those of a
shared machine.

Record run
----------

.. code-block:: text

   PASS  design size structure placement antenna crossings grid parasitics
   PASS  electrical   19 of 19 items passed, 146 s
   PASS  corners      12 of 12 items passed, 158 s
   PASS  slack        42 of 42 items passed, 160 s
   PASS  equiv lvs exceptions constrained sdc routing bench macros power
   PASS  clocks       13 of 13 items passed, 720 s
   PASS  coverage ir rtl
   PASS  gatesim      24 of 24 items passed, 1279 s
   PASS  mutants      2 of 2 items passed, 1812 s
   PASS  drc          3 of 3 items passed, 2734 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS larache_iecc: 28 passed; not applicable: lock, frozen,
   rebuilt, levels, faults, record

Figures of the record run:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.1 (signoff_r28)
     - route_r31 (signoff_r31)
   * - setup slack, slow (ns)
     - +0.201
     - +0.286
   * - hold slack, fast (ns)
     - +0.048
     - +0.054
   * - power at the workload (mW)
     - 83.982
     - 65.760
   * - cell area (um2)
     - 972,979
     - 937,132
   * - cells after synthesis
     - 54,857
     - 42,273
   * - wire length (um)
     - 4,122,150
     - 3,689,680
   * - timed endpoints
     - 44,286
     - 47,856
   * - largest clock-pin transition (ps)
     - not recorded
     - 115.7
   * - port skew, sign-off's measure (ns)
     - not recorded
     - 0.384
   * - static drop, VDD / VSS
     - 1.17 / 0.963 mV
     - 0.617 / 0.653 mV
   * - mutants, control
     - 27 of 30, 18 of 20
     - 26 of 30, 20 of 20
   * - lines, branches
     - 99.61%, 98.79%
     - 99.648%, 98.973%

The worst setup path at the slow corner runs from ``engine_line[16]`` to
``u_request_table.prev[52]``. The worst hold paths at the fast corner
(``make worst-hold`` on the record run's timing table) are the check-word
SRAM's data inputs from the hold-word register, a scan-data link and one
bank gate's enable:

.. code-block:: text

   0.054037  u_cword_0.u_sram/A_DIN[5]     u_check_cache.hold_word_q[5]$_DFF_PN0_/Q
   0.060996  u_cword_0.u_sram/A_DIN[15]    u_check_cache.hold_word_q[15]$_DFF_PN0_/Q
   0.061578  u_write_ingress.beat_data[11]$_DFF_PN0_/SCD
                                           u_write_ingress.beat_data[74]$_DFF_PN0_/Q
   0.062323  u_cword_0.u_sram/A_DIN[13]    u_check_cache.hold_word_q[13]$_DFF_PN0_/Q
   0.064156  u_rbuf_hi.u_sram/A_ADDR[0]    corrected_beat[0]$_DFF_PN0_/Q
   0.064327  u_cword_0.u_sram/A_DIN[24]    u_check_cache.hold_word_q[24]$_DFF_PN0_/Q
   0.065355  u_cword_0.u_sram/A_DIN[4]     u_check_cache.hold_word_q[4]$_DFF_PN0_/Q
   0.066169  u_cword_0.u_sram/A_DIN[6]     u_check_cache.hold_word_q[6]$_DFF_PN0_/Q
   0.066702  u_cword_0.u_sram/A_DIN[27]    u_check_cache.hold_word_q[27]$_DFF_PN0_/Q
   0.067109  u_registers.g_check_base[2].u_gate.u_cell_clone_1/GATE
                                           u_registers.write_strobe[2]$_DFFE_PP_/Q

The kit's SRAM fast view is characterized at -55 C against -40 C for the
cells (Larache-IECC integration, Macro corners).

make signoff
------------

The third start of ``make signoff NUM_THREADS=8`` in route_r31's clone
(05:24 to 06:42 UTC, clone at 8c8af81) redid the slew-fix stage and what
follows it, every project check and the whole sign-off run. Every part
passed, and the log ends:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 116 s
   PASS  slack        42 of 42 items passed, 124 s
   PASS  clocks       13 of 13 items passed, 330 s
   PASS  drc          3 of 3 items passed, 2583 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS larache_iecc: 29 passed; not applicable: lock, frozen,
   rebuilt, levels, faults
   exit 0

(``exit 0`` is make's status, written by the wrapper that ran it.) Every
other check passed as in the record run. Project checks in the same
make: the main pass's routing check (6 of 6 on ``9_droute.odb``), the
clean-up case (the pass stopped on the signal drawn across a via stack),
the proof against release 1.1 (``equiv`` 6 of 6, nothing unproved), the
idle power (43.452 mW), the floorplan and scan check (35 passed, every
case failed), the trunk report (859 nets above the leaves, 2,340 leaf
nets, 7,082 segments, 0 failed, every case caught), the open-net check of
the clock (3,199 nets joined, both cases caught), the scan shift
simulation (8 chains, 3,228 shift cycles, 4,244 flops behind 550 clock
gates shifted; four cases caught, among them the gate with its test
input tied low), the four-state reset check (19 control outputs known in
79 samples, case caught), the upset check and the core-reset write check
(12 of 12 bench runs failed with the expected message).

Release run
-----------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design size placement structure antenna grid crossings parasitics
   PASS  electrical   19 of 19 items passed, 106 s
   PASS  corners      12 of 12 items passed, 111 s
   PASS  slack        42 of 42 items passed, 112 s
   PASS  equiv exceptions clocks constrained bench sdc macros coverage
   PASS  routing mutants rtl gatesim power lvs ir
   PASS  drc          3 of 3 items passed, 759 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS larache_iecc: 30 passed; not applicable: frozen, rebuilt,
   levels, faults

This run applies the release bars, with the lock (3 of 3) and the record
(19 of 19) compared; the log ends on this verdict, and the exit status
was not captured. It judged route_r31, a working build whose clone
was moved forward twice; release 1.2 still needs the one ``make
signoff`` from a clean checkout with nothing moved.
