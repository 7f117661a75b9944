route_r39: release 1.4's release build, one make signoff from a clean checkout
==============================================================================

``make signoff NUM_THREADS=12`` ran once, from 10:05:51 UTC on 2026-12-26,
in a fresh clone of commit 66884e2 (the flow and RTL of 8b255a7 with the
record of signoff_r38) whose build folder began empty, with an empty home
folder (``env -i`` with only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``,
``PYTHON_EXE``, ``HOME`` and ``TMPDIR``). Nothing in the clone was changed
or moved. Stages to GDS ended at 11:45:00 (1 h 39 min, beside
signoff_r38's release run and views_r38 for the first half hour), and the
run ended at 12:52:07 (2 h 46 min in all) with ``SIGNOFF PASS`` and make exit status 0.

Every stage database, ``final.odb`` and ``final.def`` are byte for byte
those of route_r38, the working build of 8b255a7 at the same thread count,
and ``final.gds`` differs only in the dates of its 476 library and
structure headers (``flow/gds_nodate.py`` gives 4451200647267ba9... for
both). So signoff_r38 (record and release runs) and views_r38, made on
route_r38's final database, hold for this build.

.. code-block:: text

   final.odb    47cf5c4cffcbd43d09758a509eb190b5
   final.def    00dae2cb47d5035d2d9c5b060acbf489
   9_droute.odb 26c39eda18ea284af6f0f248187423ee
   6_dplace.odb cd187d6f5d3abd47df6cf19a27fe6c52

Sign-off
--------

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design size structure placement antenna grid crossings
   PASS  parasitics   3 of 3      PASS  electrical  19 of 19
   PASS  slack       42 of 42     PASS  corners     12 of 12
   PASS  equiv        6 of 6      PASS  exceptions   3 of 3
   PASS  clocks      13 of 13     PASS  constrained 19 of 19
   PASS  sdc         22 of 22     PASS  bench       15 of 15
   PASS  routing      6 of 6      PASS  coverage     3 of 3
   PASS  macros      19 of 19     PASS  power        3 of 3
   PASS  rtl          6 of 6      PASS  gatesim     24 of 24
   PASS  mutants      2 of 2      PASS  ir           2 of 2
   PASS  lvs         13 of 13     PASS  drc          3 of 3 (2,295 s)
   PASS  goals        6 of 6      PASS  record      19 of 19
   SIGNOFF PASS larache_iecc: 29 passed; not applicable: lock, frozen,
   rebuilt, levels, faults

Project checks in the same make
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - part
     - result
   * - ``check-constraints-reader``
     - functional constraints read clean on the spare database; the case
       of a functional flip-flop clocked from a spare tie caught
   * - ``check-spares-placed``, ``check-spares``
     - 18 of 18 and 19 of 19; 59 islands, 1,416 cells, 21,088.8 um2,
       2.22% of 948,296.2 um2 of logic cells, largest distance 193.9 um;
       revision 0x00; every case caught
   * - ``check-droute-routing``
     - sign-off's routing check on the main pass, 6 of 6
   * - ``check-eco-clean-case``
     - the clean-up pass fails on a signal across a trunk via stack (it
       changed 1 wire), as required
   * - ``power-idle``
     - 44.171 mW (release 1.3: 43.667; route_r37: 43.631)
   * - ``check-floorplan``
     - 36 of 36, every case caught
   * - ``check-trunk``
     - 863 trunk nets, 2,380 leaf nets, 7,022 segments, 0 failed; every
       case caught
   * - ``check-clock-open``
     - 3,243 clock nets joined; both cases caught
   * - ``scan-sim``, ``check-scan-sim-case``
     - 8 chains, 3,255 shift cycles, 4,308 of 4,308 gated flip-flops
       shifted; four cases caught
   * - ``xcheck``, ``check-xcheck-case``
     - 19 control outputs known in all 79 samples; case caught
   * - ``check-upset-case``
     - with ``+upset=off``, 5 of the 6 cases fail, as required
   * - ``check-core-reset-write-case``
     - design: 12 of 12 bench runs pass; on the case, 12 of 12 fail with
       the expected message
   * - ``check-reset-crossings-case``
     - design: 7,349 flip-flop bits, 47 crossings, none not accepted;
       both cases fail as expected
   * - ``check-axi-reset-handshake-case``
     - design: 13 of 13; the case: 7 passed and 6 failed, as expected
   * - ``check-table-alone-case``
     - design: 8 of 8 (16 of 16 and 48 of 48 reads, 16 of 16 writes and
       32 of 48 at the write buffer's slots); the case: 15 of 16, 15 of
       16 and 47 of 48, as expected

Figures
-------

Every one of the 90 figures of this run's sign-off report equals
signoff_r38's but the RTL simulation time (4.1 s against 3.1 s), so the
figures and the ten worst hold paths of runs/signoff_r38.rst stand for
this build: setup +0.177 ns, hold +0.028 ns fast in the
functional mode, smallest slack of a minimum check +0.025 ns (removal of
``rst_n`` at ``u_core_reset_sync.stage1`` in shift, fast corner), power
66.562 mW, cell area 969,385 um2. The flow's own extraction reads
-0.010 ns on that removal check, where sign-off reads +0.025 ns
(runs/route_r38.rst).
