Timing models of the tree database of cts_r27 (views_cts_r27)
=============================================================

The Liberty and SDC views of 49ebb52 and the check cases of 56d5fed ran
on a copy of ``7_cts.odb`` of cts_r27 (MD5 75e6787f...), taken as
``final.odb``, since no routed database of that build exists yet. The
database has no wires, so the parasitics are estimated from placement
(``VIEWS_PARASITICS=placement``) and written as each corner's SPEF.
Make was told to take the route as done (``-o``). The GDS, LEF and
netlist views did not run, and no figure here is of a routed design.

.. code-block:: text

   make -j3 NUM_THREADS=1 VIEWS_PARASITICS=placement -o build/larache_iecc/final.gds \
     build/larache_iecc/views/lib/larache_iecc_{slow,typical,fast}.lib \
     build/larache_iecc/views/lib/larache_iecc_shift_{slow,typical,fast}.lib \
     build/larache_iecc/views/sdc/larache_iecc_{func,shift}_{slow,typical,fast}.sdc
   make NUM_THREADS=3 VIEWS_PARASITICS=placement -o build/larache_iecc/final.gds check-views

Each model session took 160 to 320 s, each SDC session 18 to 26 s, and
the two cases 6.5 min together. A second make ran nothing.

Models
------

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - model
     - tables
     - ports with arcs
     - ports without
   * - ``larache_iecc_ROLE.lib`` (func)
     - 1,586
     - 515 of 528
     - 13
   * - ``larache_iecc_shift_ROLE.lib``
     - 1,588
     - 515 of 528
     - 13

The figures are the same at all three corners. Every table matched the
model underated within 0.01 ps. The ports without an arc are ``scan_en``
and ``scan_mode`` (0 in function, 1 in shift, by case analysis),
``axi_bresp[0]`` and ``axi_rresp[0]`` (0, driven by tie-low cells), and
``axi_wdata[31:24]`` and ``axi_wstrb[3]``, which no cell reads. In
views_r25 110 ports had no arc: the 106 ``axi_`` ports, ``scan_en``,
``scan_mode``, ``scan_in[7]`` and ``scan_out[7]``.

The shift model differs from the functional one only at the resets:
``rst_n`` has a setup arc of 0.014 ns in function, through its
synchronizer, and a setup of 2.529 ns and a hold of 0.207 ns in shift,
to the flip-flops' reset pins (slow, underated). The two tables more
are those hold arcs.

.. code-block:: text

   views: .../lib/larache_iecc_slow.lib, 1586 tables derated, 515 of 528 ports with arcs, 13 without: scan_en: 0 by case analysis; scan_mode: 0 by case analysis; axi_bresp[0]: 0, driven constant; axi_rresp[0]: 0, driven constant; axi_wdata[31]: read by no cell; ...
   views: .../lib/larache_iecc_shift_slow.lib, 1588 tables derated, 515 of 528 ports with arcs, 13 without: scan_en: 1 by case analysis; scan_mode: 1 by case analysis; ...
   views: .../sdc/larache_iecc_func_slow.sdc, clocks core_clk reg_clk, 8 derates, 527 ports with delays

Slow corner, underated and with the grade (ns):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - arc
     - without derates
     - with the grade
   * - ``clk`` latest tree latency, rise
     - 1.438
     - 1.601
   * - ``axi_awvalid`` setup, rise
     - 1.588
     - 1.909
   * - ``axi_rdata[0]`` clock to output, rise
     - 1.547
     - 1.734
   * - ``scan_in[7]`` setup, rise
     - 0.238
     - 0.392

Check cases
-----------

.. code-block:: text

   tests/cases/views_axi_false_path.tcl: views: .../larache_iecc_slow.lib: 1 signal ports without an arc, neither constant nor unread in func, first: axi_wdata[5]
   tests/cases/views_reg_clk_generated.tcl: views: .../larache_iecc_slow.lib: 97 signal ports without an arc, neither constant nor unread in func, first: axi_arready

Chip exception
--------------

The two lines of the integration document were tried in OpenSTA on a
test chip of two ``sg13g2_dfrbp_1`` on ``clk`` and the slow functional
model: the setup requirement at ``axi_awvalid`` moved from 4.63 ns to
11.92 ns and at the flip-flop after ``axi_awready`` from 7.09 ns to
14.39 ns, one core period, and hold stayed at the launching edge.
