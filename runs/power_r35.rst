power_r35: release 1.2 and release 1.3 side by side
===================================================

The power of release 1.2 (route_r33 at 53e2a76, whose final database is
route_r32's byte for byte) beside that of release 1.3 (route_r35 at
a16ac4e). Each column is the sign-off command's own power check, with the
same [power] settings (typical corner, whole run, no window):

* release 1.2, workload: the ``signoff`` folder of route_r33's
  ``make signoff``; idle: its ``signoff_idle`` folder (``make
  power-idle``).
* release 1.3, workload: the record run of signoff_r35 (folder
  ``signoff_record``) on route_r35's final database; idle: the
  ``signoff_idle`` folder of route_r35's ``make signoff``.

The split by owner is ``flow/cell_places.tcl`` and ``flow/power_split.py``
(the steps of ``make power-split``) on each run's ``power/instances.tsv``
and final database. ``power_split.py`` now puts every cell of the spare
islands in one group of its own; the release 1.2 split was made again
with it from route_r33's files, and gives the same table as power_r32.
The tables below were written by ``flow/power_compare.py`` from those
files and are copied here as it printed them.

At the workload release 1.3 draws 66.092 mW against 65.843 mW (+0.38%),
within the bar of 66.50 mW. The 1,416 spare cells draw less than 0.5 uW
together, since every input is tied and no clock reaches them: with
their clock pins on a tie net the spare flip-flops add no load to any
leaf net. On a leaf net each would have drawn a flip-flop's clock-pin
power in every cycle and been a ninth load on a net clustered to eight. The
difference between the releases lies in the tree and the flip-flops'
clock pins, whose tree and placement the synthesis change moved: the
leaf buffers rose from 7.337 mW (555) to 7.783 mW (570) and the tree
buffers fell from 13.864 mW (857) to 13.640 mW (863); sequential power
rose by 0.250 mW, most of it in ``u_scheduler_port``. With no traffic the
block draws 43.667 mW against 43.497 mW. Leakage is 0.014 mW in both
releases. The tree's power stays the open finding R12-7 (design review).

Power by group (mW)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - figure
     - release 1.2, workload
     - release 1.3, workload
     - release 1.2, idle
     - release 1.3, idle
   * - ``power_mw``
     - 65.843
     - 66.092
     - 43.497
     - 43.667
   * - ``clock_power_mw``
     - 25.578
     - 25.748
     - 25.149
     - 25.308
   * - ``sequential_power_mw``
     - 22.597
     - 22.847
     - 18.339
     - 18.350
   * - ``combinational_power_mw``
     - 5.264
     - 5.098
     - 0.007
     - 0.008
   * - ``macro_power_mw``
     - 12.404
     - 12.399
     - 0.001
     - 0.001
   * - ``internal_power_mw``
     - 51.483
     - 51.627
     - 33.788
     - 33.857
   * - ``switching_power_mw``
     - 14.345
     - 14.450
     - 9.695
     - 9.796
   * - ``leakage_power_mw``
     - 0.014
     - 0.014
     - 0.014
     - 0.014

Power by owner (mW, cells in brackets)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - owner
     - release 1.2, workload
     - release 1.3, workload
     - release 1.2, idle
     - release 1.3, idle
   * - clock tree, tree buffers
     - 13.864 (857)
     - 13.640 (863)
     - 13.864 (857)
     - 13.641 (863)
   * - clock tree, leaf buffers
     - 7.337 (555)
     - 7.783 (570)
     - 7.337 (555)
     - 7.783 (570)
   * - macros, write buffer
     - 7.482 (3)
     - 7.477 (3)
     - 0.000 (3)
     - 0.000 (3)
   * - flip-flops, u_scheduler_port
     - 6.100 (2,068)
     - 6.286 (2,068)
     - 3.858 (2,068)
     - 3.859 (2,068)
   * - flip-flops, u_request_table
     - 4.817 (1,524)
     - 4.810 (1,524)
     - 5.016 (1,524)
     - 5.018 (1,524)
   * - macros, read buffer
     - 4.573 (3)
     - 4.573 (3)
     - 0.000 (3)
     - 0.000 (3)
   * - clock tree, clock gates
     - 4.378 (1,786)
     - 4.324 (1,761)
     - 3.949 (1,786)
     - 3.884 (1,761)
   * - flip-flops, u_read_return
     - 4.166 (809)
     - 4.205 (809)
     - 3.002 (809)
     - 3.005 (809)
   * - other cells, band A
     - 2.913 (8,762)
     - 2.778 (8,515)
     - 0.001 (8,762)
     - 0.001 (8,515)
   * - flip-flops, u_check_cache
     - 2.781 (1,629)
     - 2.773 (1,629)
     - 2.686 (1,629)
     - 2.688 (1,629)
   * - flip-flops, u_write_ingress
     - 1.961 (451)
     - 1.978 (451)
     - 1.438 (451)
     - 1.437 (451)
   * - flip-flops, u_registers
     - 1.352 (373)
     - 1.355 (373)
     - 1.349 (373)
     - 1.352 (373)
   * - flip-flops, u_merge
     - 1.255 (271)
     - 1.275 (271)
     - 0.825 (271)
     - 0.826 (271)
   * - other cells, band B
     - 1.094 (22,843)
     - 1.044 (22,696)
     - 0.003 (22,843)
     - 0.004 (22,696)
   * - other cells, pin strip
     - 0.920 (734)
     - 0.931 (772)
     - 0.000 (734)
     - 0.000 (772)
   * - macros, check words
     - 0.349 (4)
     - 0.349 (4)
     - 0.000 (4)
     - 0.000 (4)
   * - other cells, row M2
     - 0.131 (2,734)
     - 0.164 (2,998)
     - 0.000 (2,734)
     - 0.000 (2,998)
   * - other cells, row N
     - 0.132 (2,655)
     - 0.104 (2,637)
     - 0.002 (2,655)
     - 0.002 (2,637)
   * - flip-flops, u_alarms
     - 0.129 (22)
     - 0.130 (22)
     - 0.129 (22)
     - 0.130 (22)
   * - other cells, row M1
     - 0.051 (55)
     - 0.057 (65)
     - 0.000 (55)
     - 0.000 (65)
   * - other cells, row S
     - 0.023 (18)
     - 0.019 (15)
     - 0.000 (18)
     - 0.000 (15)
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
   * - spares, spare islands
     - none
     - 0.000 (1,416)
     - none
     - 0.000 (1,416)

