signoff_r28: sign-off of route_r28
==================================

Four sign-off runs judged the final database of route_r28, each pair side
by side in the clone that built it: ``signoff run
signoff/larache_iecc.toml --record`` with its own output folder, and
``make signoff NUM_THREADS=8``, which redid the routed timing and every
project check before its own sign-off run. The record run wrote
``runs/signoff.csv`` before the other compared it. Every clone run read
the lock as N/A, since the clone lies outside the lock's folder.

The first pair judged the database of 6a01c74 (the clean-up pass after the
ECO route) and failed the electrical check on five slew pins. The second
pair judged the database of fb50cad, in which the last ECO stage had sized
and buffered those pins (runs/route_r28.rst, "Slew fix"), and passed.

Results at fb50cad
------------------

``make signoff NUM_THREADS=8``, log ending on its verdict:

.. code-block:: text

   PASS  design size structure placement crossings antenna parasitics
   PASS  electrical   19 of 19 items passed, 138 s
   PASS  slack        42 of 42 items passed, 142 s
   PASS  grid corners equiv bench exceptions clocks constrained sdc macros
   PASS  coverage routing gatesim rtl mutants power ir lvs
   PASS  drc          3 of 3 items passed, 2909 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: synth_cells=54857 cell_area_um2=9.7298e+05 wire_length_um=4.1222e+06
     power_mw=83.982 setup_slack_ns=0.20117 hold_slack_ns=0.048425
   SIGNOFF PASS larache_iecc: 29 passed; not applicable: lock, frozen,
   rebuilt, levels, faults

No error from make follows the verdict in the log, which holds make's
error output as well (the first pair's log ends with make's ``Error 1``);
the exit status itself was not written down. The record run gave SIGNOFF
PASS with 28 checks passing and the record written, not compared (DRC
2990 s). Its record differs from the first pair's in the cell area
(972,979 against 972,950 um2) and in power by less than 0.001 mW; setup
and hold are the same, since the worst paths do not pass the changed
nets.

Project checks in the same ``make signoff``: the floorplan and scan check
(33 passed), the trunk report (0 of 2,653 failed), the open-net check of
the clock (1,229 nets joined), the scan shift simulation (8 chains, 3,228
shift cycles), the four-state reset check (19 control outputs known in
79 samples), the upset check and the core-reset write check pass, and
every bad case was caught. The static drop is 1.17 mV on ``VDD`` and
0.963 mV on ``VSS``.

Earlier runs at 6a01c74 and 9f26de8
-----------------------------------

``make signoff`` at 6a01c74:

.. code-block:: text

   PASS  design size structure antenna placement parasitics
   FAIL  electrical   15 of 19 items passed, 108 s
   PASS  corners      12 of 12 items passed
   PASS  slack        42 of 42 items passed, 110 s
   PASS  grid crossings equiv bench exceptions clocks constrained sdc macros
   PASS  gatesim      24 of 24 items passed, 444 s
   PASS  coverage routing rtl mutants power ir lvs
   PASS  drc          3 of 3 items passed, 2443 s
   PASS  goals        6 of 6 items passed
   PASS  record       19 of 19 items passed
   figures: synth_cells=54857 cell_area_um2=9.7295e+05 wire_length_um=4.1222e+06
     power_mw=83.982 setup_slack_ns=0.20117 hold_slack_ns=0.048425
   SIGNOFF FAIL larache_iecc (not signed off): 28 passed; failed: electrical;
   not applicable: lock, frozen, rebuilt, levels, faults

The record run gave the same figures and the same failure, with 27 checks
passing and the record written, not compared (DRC 2486 s).

The electrical check fails on five pins:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 4 pins over; worst place18067/A 0.9304 ns (at most 0.9),
     _092291_/A1 0.9301 ns (at most 0.9)
   fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_cword_1.u_sram/A_MEN 0.3955 ns (at most 0.38)

The four pins at the slow corner are the output of repair buffer
``place18068`` and three of its loads. ``A_MEN`` of ``u_cword_1`` is
driven by ``place17022``, an sg13g2_buf_16, over a long wire. The flow's
extraction after the ECO route counted the same pins (4 slow, 1 fast),
and at 6a01c74 no stage after it repaired slew.

Project checks in the same ``make signoff``: the floorplan and scan check
(33 passed), the trunk report (0 of 2,653 failed), the open-net check of
the clock (1,229 nets joined), the scan shift simulation (8 chains), the
four-state reset check, the upset check and the core-reset write check
pass, and every bad case was caught. The static drop is 1.172 mV on
``VDD`` and 0.963 mV on ``VSS``.

A first ``make signoff`` at 9f26de8, before the clean-up pass, failed its
routing check on 19 shorts and 104 spacing faults beside the trunk's via
stacks (runs/route_r28.rst). It and a record run beside it were stopped
during DRC.

Against signoff_r25
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - check
     - signoff_r25 (route_r25)
     - signoff_r28 (route_r28)
   * - verdict
     - SIGNOFF PASS, 28 checks (29 in make signoff)
     - SIGNOFF PASS, 28 checks (29 in make signoff) at fb50cad
   * - setup, slow corner
     - +0.046 ns
     - +0.201 ns
   * - hold
     - +0.040 ns
     - +0.048 ns
   * - electrical
     - passes
     - passes at fb50cad (5 pins over at 6a01c74)
   * - routing, LVS, DRC
     - pass (DRC 2146 s)
     - pass (DRC 2909 s and 2990 s at fb50cad)
   * - power
     - 84.018 mW
     - 83.982 mW
   * - static drop, VDD and VSS
     - 1.191 mV, 0.988 mV
     - 1.17 mV, 0.963 mV
   * - trunk report (project)
     - 1117 of 2862 failed
     - 0 of 2653
   * - cells, cell area
     - 56,682, 971,274 um2
     - 56,924, 972,979 um2

Release run
-----------

``signoff run signoff/larache_iecc.toml --release --out
build/larache_iecc/signoff_release`` from the repository at fcd7470 (a
commit that changes only run records and documents after fb50cad), with
its build folder on route_r28's final database, read the lock and the
record as well:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 122 s
   PASS  slack        42 of 42 items passed, 127 s
   PASS  drc          3 of 3 items passed, 958 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS larache_iecc: 30 passed; not applicable: frozen, rebuilt,
   levels, faults

Every other check passed as in the runs above, and the command exited
with status 0.

Earlier trial
-------------

The sizing stage first tried on a copy of the clean-up database
(eco_fix_r28 in the run table) stopped on a wire format that its trunk
check did not read; the stage of d3a2e25 finds the pins in a session of
its own and is the one in the flow.
