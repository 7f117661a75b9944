route_r37: release 1.4's first build, one make signoff from a clean checkout
=============================================================================

``make signoff NUM_THREADS=8`` ran once, from 03:11:38 UTC on 2026-12-26,
in a fresh clone of commit 531319c (the mended RTL of mends_r37) whose
build folder began empty, with an empty home folder (``env -i`` with only
``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE``, ``HOME`` and
``TMPDIR``). Nothing in the clone was changed or moved. Stages to GDS
ended at 05:26 (2 h 14 min, beside route_r36 at eight threads), and the
run ended at 06:46:07 with ``SIGNOFF FAIL`` and make exit status 2. Every
project check passed with its cases. Sign-off passed 27 checks and failed
two:

.. code-block:: text

   FAIL  crossings    2 of 3 items passed, 146 s
         fail reset/rst_n: reg_rst_n to u_reg_reset_seen.stage1: stage 1 of
         2 (u_reg_reset_seen.stage1) must feed one flip-flop of its own
         clock and nothing else, and feeds u_reg_reset_seen.stage2,
         u_reg_reset_sync.stage2
   FAIL  record       17 of 19 items passed, 0 s
         fail excepted_endpoints: 18, recorded as 20 (within 0.02)
         fail wire_length_um: 3.7428e+06, recorded as 3.6602e+06 (within 7.32e+04)

Cause and fix
-------------

``u_reg_reset_seen.stage1`` and ``u_reg_reset_sync.stage1`` are the same
cell in the RTL: clocked by ``reg_clk``, cleared by ``reg_rst_n``, with
a constant 1 as data. Flat synthesis merged them (7,223 flip-flops), so one
first stage fed both second stages. A first fix gave the new stage the
pin as its data (dbc7c3c); its synthesis kept the stages apart, but its
``make ci`` failed the mutants check with 25 of 30, because mutant 16
(that stage never reset) then only delays the view by an edge, which no
testbench run can tell. The merge is a matter of synthesis, so 8b255a7
keeps ``iecc_reset_sync`` and ``iecc_reset_seen`` as modules through
mapping and flattens afterwards, with the RTL of 531319c. Its synthesis
has 42,511 cells and 7,224 flip-flops, with the two first stages apart.
Sign-off's crossings check, run alone on the placed database of each
(``signoff run ... -D final_odb=build/larache_iecc/6_dplace.odb --only
crossings``), fails route_r37's with the line above and passes 8b255a7's
(route_r38, 3 of 3 items). 8b255a7 passed ``.ci/run`` on a clean clone
with an empty home folder (1,062 s), mutants 26 of 30 and 20 of 20 with
survivors 5, 17, 24 and 26. It has not been built to GDS: route_r38 was
stopped before detailed routing (runs/route_r38.rst).

The record is release 1.3's. The mends remove two endpoints of the reset
exceptions (``u_core_reset_reg_sync`` is gone), and the wire length rose by
2.3%, so the record must be renewed from a build of the release commit.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.3 (route_r35, signoff_r35)
     - route_r37
   * - setup, slow corner (ns)
     - +0.342
     - +0.266
   * - hold, fast / typical / slow (ns)
     - +0.055 / +0.116 / +0.134
     - +0.036 / +0.134 / +0.098
   * - recovery / removal, slow (ns)
     - +1.087 / +0.833
     - +1.074 / +0.799
   * - power at the workload / idle (mW)
     - 66.092 / 43.667
     - 65.924 / 43.631
   * - leakage (mW)
     - 0.014
     - 0.014
   * - cell area with spares (um2)
     - 957,016
     - 967,260 (946,170 without the 21,089 of spares)
   * - synthesized cells
     - 42,203
     - 42,453
   * - spares, share of logic area, largest distance
     - 2.25%, 195.2 um
     - 2.23%, 197.5 um
   * - IR drop VDD / VSS (mV)
     - 0.517 / 0.632
     - 0.600 / 0.693
   * - largest clock-pin transition (ps)
     - 106.8
     - 113.1
   * - trunk report
     - 0 of 7,038 segments
     - 0 of 7,168 segments
   * - mutants, coverage
     - 26 of 30, 20 of 20; 99.648 / 98.973 %
     - 26 of 30, 20 of 20; 99.653 / 98.500 %

Project checks in the same make: check-spares-placed 18 of 18 and
check-spares 19 of 19, check-floorplan 36 of 36, clock nets joined 3,241,
scan shift 8 chains, xcheck, upset, core-reset-write, reset crossings,
the write handshake and the table fill, each with its cases caught.
DRC, LVS, antenna, routing (0 of 56,157 nets open), electrical, gate-level
simulation (24 of 24), equivalence and the bench passed in sign-off.

Not run: the hand-off views and ``signoff run --release`` of this
database, since it fails the crossings check.
