power_r32: release 1.1 and release 1.2 side by side
===================================================

The power of release 1.1 (route_r28 at fb50cad, the tables of power_r28)
beside that of release 1.2 (route_r32's final database; the release build
route_r33 is the same database, runs/route_r33.rst). Each column is the
sign-off command's own power check, with the same [power] settings
(typical corner, whole run, no window):

* release 1.1, workload: signoff_r28 (``signoff/power`` of route_r28's
  sign-off run); idle: ``make power-idle`` on route_r28's final database
  (power_r28).
* release 1.2, workload: the record run of signoff_r32 (folder
  ``signoff_record``); idle: ``signoff run
  signoff/larache_iecc_idle.toml --only power`` (the command of ``make
  power-idle``) on route_r32's final database, folder ``signoff_idle``.

The split by owner is ``flow/cell_places.tcl`` and ``flow/power_split.py``
(the steps of ``make power-split``, at 3074e0d, which splits the clock
tree by kind) on each run's ``power/instances.tsv`` and final database:
flip-flops and macros by unit, the clock tree by kind (clock gates, leaf
buffers that clock flip-flops or macros, tree buffers that drive only
clock cells), other cells by row or band. Release 1.1's split was made
again with these scripts from the same files as power_r28. The tables
below were written by ``flow/power_compare.py`` from those files and are
copied here as it printed them.

At the workload release 1.2 draws 65.843 mW against 83.982 mW, 21.6%
less, and meets the target of at most 75.6 mW. The flip-flops' clock
pins (sequential power) fall from 42.731 to 22.597 mW. The clock tree
rises from 23.153 to 25.578 mW: its 857 tree buffers draw 13.864 mW
against 6.327 mW for release 1.1's 285, because each of the 1,785 gates
and copies is a load on the trunk under the fanout limit of 8, while the
leaf buffers fall from 16.818 mW (942) to 7.337 mW (555) and the gates
draw 4.378 mW. With no traffic the block draws 43.497 mW against 65.244
mW. Leakage is 0.015 mW in release 1.1 and 0.014 mW in release 1.2 at
the workload.

Power by group (mW)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - figure
     - release 1.1, workload
     - release 1.2, workload
     - release 1.1, idle
     - release 1.2, idle
   * - ``power_mw``
     - 83.982
     - 65.843
     - 65.244
     - 43.497
   * - ``clock_power_mw``
     - 23.153
     - 25.578
     - 23.153
     - 25.149
   * - ``sequential_power_mw``
     - 42.731
     - 22.597
     - 42.081
     - 18.339
   * - ``combinational_power_mw``
     - 5.698
     - 5.264
     - 0.009
     - 0.007
   * - ``macro_power_mw``
     - 12.400
     - 12.404
     - 0.001
     - 0.001
   * - ``internal_power_mw``
     - 68.356
     - 51.483
     - 54.415
     - 33.788
   * - ``switching_power_mw``
     - 15.611
     - 14.345
     - 10.815
     - 9.695
   * - ``leakage_power_mw``
     - 0.015
     - 0.014
     - 0.014
     - 0.014

Power by owner (mW, cells in brackets)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - owner
     - release 1.1, workload
     - release 1.2, workload
     - release 1.1, idle
     - release 1.2, idle
   * - clock tree, leaf buffers
     - 16.818 (942)
     - 7.337 (555)
     - 16.818 (942)
     - 7.337 (555)
   * - clock tree, tree buffers
     - 6.327 (285)
     - 13.864 (857)
     - 6.327 (285)
     - 13.864 (857)
   * - flip-flops, u_scheduler_port
     - 13.306 (2,068)
     - 6.100 (2,068)
     - 12.222 (2,068)
     - 3.858 (2,068)
   * - flip-flops, u_check_cache
     - 9.524 (1,629)
     - 2.781 (1,629)
     - 9.628 (1,629)
     - 2.686 (1,629)
   * - flip-flops, u_request_table
     - 8.261 (1,524)
     - 4.817 (1,524)
     - 9.021 (1,524)
     - 5.016 (1,524)
   * - macros, write buffer
     - 7.478 (3)
     - 7.482 (3)
     - 0.000 (3)
     - 0.000 (3)
   * - flip-flops, u_read_return
     - 5.081 (809)
     - 4.166 (809)
     - 4.782 (809)
     - 3.002 (809)
   * - macros, read buffer
     - 4.574 (3)
     - 4.573 (3)
     - 0.000 (3)
     - 0.000 (3)
   * - clock tree, clock gates
     - 0.008 (1)
     - 4.378 (1,786)
     - 0.008 (1)
     - 3.949 (1,786)
   * - other cells, band A
     - 3.608 (14,423)
     - 2.913 (8,762)
     - 0.002 (14,423)
     - 0.001 (8,762)
   * - flip-flops, u_write_ingress
     - 2.591 (451)
     - 1.961 (451)
     - 2.666 (451)
     - 1.438 (451)
   * - flip-flops, u_registers
     - 1.995 (373)
     - 1.352 (373)
     - 1.996 (373)
     - 1.349 (373)
   * - flip-flops, u_merge
     - 1.807 (271)
     - 1.255 (271)
     - 1.602 (271)
     - 0.825 (271)
   * - other cells, band B
     - 1.098 (26,306)
     - 1.094 (22,843)
     - 0.004 (26,306)
     - 0.003 (22,843)
   * - other cells, pin strip
     - 0.714 (484)
     - 0.920 (734)
     - 0.000 (484)
     - 0.000 (734)
   * - macros, check words
     - 0.349 (4)
     - 0.349 (4)
     - 0.000 (4)
     - 0.000 (4)
   * - other cells, row M2
     - 0.157 (3,484)
     - 0.131 (2,734)
     - 0.000 (3,484)
     - 0.000 (2,734)
   * - other cells, row N
     - 0.100 (3,780)
     - 0.132 (2,655)
     - 0.002 (3,780)
     - 0.002 (2,655)
   * - flip-flops, u_alarms
     - 0.130 (22)
     - 0.129 (22)
     - 0.130 (22)
     - 0.129 (22)
   * - other cells, row M1
     - 0.020 (64)
     - 0.051 (55)
     - 0.000 (64)
     - 0.000 (55)
   * - other cells, row S
     - none
     - 0.023 (18)
     - none
     - 0.000 (18)
   * - flip-flops, u_reg_reset_core_sync
     - 0.012 (2)
     - 0.012 (2)
     - 0.012 (2)
     - 0.012 (2)
   * - flip-flops, u_core_reset_sync
     - 0.012 (2)
     - 0.012 (2)
     - 0.012 (2)
     - 0.012 (2)
   * - flip-flops, u_reg_reset_sync
     - 0.006 (2)
     - 0.006 (2)
     - 0.006 (2)
     - 0.006 (2)
   * - flip-flops, u_core_reset_reg_sync
     - 0.006 (2)
     - 0.006 (2)
     - 0.006 (2)
     - 0.006 (2)

