signoff_r28: sign-off of route_r28
==================================

Two sign-off runs judged the final database of route_r28 (the clean-up
pass of 6a01c74 included), side by side in the clone that built it:
``signoff run signoff/larache_iecc.toml --record`` with its own output
folder, and ``make signoff NUM_THREADS=8``, which redid the routed timing
and every project check before its own sign-off run. The record run
wrote ``runs/signoff.csv`` before the other compared it. Both clone runs
read the lock as N/A, since the clone lies outside the lock's folder.

Results
-------

``make signoff``:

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
and no stage after it repairs slew.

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
     - SIGNOFF FAIL, 28 checks pass in make signoff
   * - setup, slow corner
     - +0.046 ns
     - +0.201 ns
   * - hold
     - +0.040 ns
     - +0.048 ns
   * - electrical
     - passes
     - 5 pins over
   * - routing, LVS, DRC
     - pass (DRC 2146 s)
     - pass (DRC 2443 s and 2486 s)
   * - power
     - 84.018 mW
     - 83.982 mW
   * - static drop, VDD and VSS
     - 1.191 mV, 0.988 mV
     - 1.172 mV, 0.963 mV
   * - trunk report (project)
     - 1117 of 2862 failed
     - 0 of 2653
   * - cells, cell area
     - 56,682, 971,274 um2
     - 56,923, 972,950 um2

Not run
-------

``signoff run --release`` from the repository was not run on route_r28,
since the electrical check fails. A sizing stage for the slew pins was
tried on a copy of the clean-up database (eco_fix_r28 in the run table).
It sized ``place18068`` up, inserted a buffer before ``A_MEN``, and then
stopped on a wire format that its trunk check did not read, so it is not
in the flow and its result was not signed off.
