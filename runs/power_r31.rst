power_r31: release 1.1 and route_r31 side by side
=================================================

The power of release 1.1 (route_r28 at fb50cad, the tables of power_r28)
beside that of route_r31, release 1.2's second gated layout
(runs/route_r31.rst). Each column is the sign-off command's own power
check, with the same [power] settings (typical corner, whole run, no
window):

* release 1.1, workload: signoff_r28 (``signoff/power`` of route_r28's
  sign-off run); idle: ``make power-idle`` on route_r28's final database
  (power_r28).
* route_r31, workload: the record run of signoff_r31
  (``signoff run signoff/larache_iecc.toml --record``, folder
  ``signoff_record``); idle: ``make power-idle`` in route_r31's
  ``make signoff`` (folder ``signoff_idle``).

The split by owner is ``make power-split`` on each run's
``power/instances.tsv`` and route_r31's ``final.odb`` (flip-flops and
macros by unit, clock-tree cells, the bank clock gates among them, in one
row, other cells by row or band). The tables below were written by
``flow/power_compare.py`` from those files and are copied here as it
printed them.

At the workload route_r31 draws 65.760 mW against 83.982 mW,
21.7% less, and meets the target of at most 75.6 mW. The flip-flops'
clock pins (sequential power) fall from 42.731 to 22.591 mW. The clock tree itself rises from 23.153
to 25.534 mW: 1,785 gates and copies, 859 trunk nets and larger leaf
buffers, which the clock-pin transition bound of route_r31 needed
(route_r30, with 896 gates and sg13g2_buf_1 leaves, drew 15.387 mW in the
tree and 55.301 mW in all, but failed the clocks check). With no traffic
the block draws 43.452 mW against 65.244 mW. Leakage is 0.015 mW in release 1.1
and 0.014 mW in route_r31 at the workload.

Power by group (mW)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - figure
     - release 1.1, workload
     - route_r31, workload
     - release 1.1, idle
     - route_r31, idle
   * - ``power_mw``
     - 83.982
     - 65.760
     - 65.244
     - 43.452
   * - ``clock_power_mw``
     - 23.153
     - 25.534
     - 23.153
     - 25.105
   * - ``sequential_power_mw``
     - 42.731
     - 22.591
     - 42.081
     - 18.339
   * - ``combinational_power_mw``
     - 5.698
     - 5.230
     - 0.009
     - 0.007
   * - ``macro_power_mw``
     - 12.400
     - 12.404
     - 0.001
     - 0.001
   * - ``internal_power_mw``
     - 68.356
     - 51.434
     - 54.415
     - 33.765
   * - ``switching_power_mw``
     - 15.611
     - 14.312
     - 10.815
     - 9.673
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
     - route_r31, workload
     - release 1.1, idle
     - route_r31, idle
   * - clock tree, all bands
     - 23.153 (1,228)
     - 25.534 (3,198)
     - 23.153 (1,228)
     - 25.105 (3,198)
   * - flip-flops, u_scheduler_port
     - 13.306 (2,068)
     - 6.109 (2,068)
     - 12.222 (2,068)
     - 3.858 (2,068)
   * - flip-flops, u_check_cache
     - 9.524 (1,629)
     - 2.783 (1,629)
     - 9.628 (1,629)
     - 2.687 (1,629)
   * - flip-flops, u_request_table
     - 8.261 (1,524)
     - 4.818 (1,524)
     - 9.021 (1,524)
     - 5.017 (1,524)
   * - macros, write buffer
     - 7.478 (3)
     - 7.482 (3)
     - 0.000 (3)
     - 0.000 (3)
   * - flip-flops, u_read_return
     - 5.081 (809)
     - 4.153 (809)
     - 4.782 (809)
     - 3.002 (809)
   * - macros, read buffer
     - 4.574 (3)
     - 4.573 (3)
     - 0.000 (3)
     - 0.000 (3)
   * - other cells, band A
     - 3.608 (14,423)
     - 2.887 (8,762)
     - 0.002 (14,423)
     - 0.001 (8,762)
   * - flip-flops, u_write_ingress
     - 2.591 (451)
     - 1.962 (451)
     - 2.666 (451)
     - 1.438 (451)
   * - flip-flops, u_registers
     - 1.995 (373)
     - 1.352 (373)
     - 1.996 (373)
     - 1.349 (373)
   * - flip-flops, u_merge
     - 1.807 (271)
     - 1.250 (271)
     - 1.602 (271)
     - 0.825 (271)
   * - other cells, band B
     - 1.098 (26,306)
     - 1.092 (22,854)
     - 0.004 (26,306)
     - 0.003 (22,854)
   * - other cells, pin strip
     - 0.714 (484)
     - 0.920 (717)
     - 0.000 (484)
     - 0.000 (717)
   * - macros, check words
     - 0.349 (4)
     - 0.349 (4)
     - 0.000 (4)
     - 0.000 (4)
   * - other cells, row M2
     - 0.157 (3,484)
     - 0.134 (2,762)
     - 0.000 (3,484)
     - 0.000 (2,762)
   * - other cells, row N
     - 0.100 (3,780)
     - 0.131 (2,658)
     - 0.002 (3,780)
     - 0.002 (2,658)
   * - flip-flops, u_alarms
     - 0.130 (22)
     - 0.129 (22)
     - 0.130 (22)
     - 0.129 (22)
   * - other cells, row M1
     - 0.020 (64)
     - 0.042 (59)
     - 0.000 (64)
     - 0.000 (59)
   * - other cells, row S
     - none
     - 0.025 (19)
     - none
     - 0.000 (19)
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
   * - flip-flops, u_core_reset_reg_sync
     - 0.006 (2)
     - 0.006 (2)
     - 0.006 (2)
     - 0.006 (2)
   * - flip-flops, u_reg_reset_sync
     - 0.006 (2)
     - 0.006 (2)
     - 0.006 (2)
     - 0.006 (2)

