route_r31: gated build with the clock-pin transition bound
==========================================================

route_r31 is the second layout of release 1.2's RTL, with the clock tree
of cts_r31 (gates split until their estimated load is at most 22 fF, free
leaves sized within 0.115 ns, no early leaves, buffer distance 80 um). It
was begun as the release build: ``make signoff NUM_THREADS=8`` from 03:12
UTC in a fresh clone of commit 2b45852 with an empty build folder and an
empty home folder. The run stopped twice in the slew-fix stage of the
route, the last ECO stage, and the clone was moved forward each time
before that stage ran again, so route_r31 is a working build, not a
release build:

1. At 2b45852 the stage stopped at 05:14 on ``u_scheduler_port.g_slot[18].
   g_lane[3].u_gate.u_cell/SCE over its limit at slow is not a cell pin``:
   the stage looked the reported name up in odb, which keeps the brackets
   of flat instance names escaped. Moved to b79dc98.
2. At b79dc98 it stopped on ``no new buffer before
   u_wbuf_hi.u_sram/B_ADDR[3]``: the escaped pattern handed to
   ``insert_buffer`` matched no pin, because a macro's bus pin is a bus
   bit, not a name with brackets. Moved to 8c8af81, which finds the STA
   pin from the odb pin by port name.

Each move changed only ``flow/eco_fix_find.tcl``, ``flow/eco_fix.tcl``,
the new ``flow/pin_names.tcl`` and files that no stage reads (make
targets for pictures and reports, scripts under ``flow/`` that no stage
sources), so ``make`` redid only the slew-fix stage and what follows it.
Every stage before it ran once, at 2b45852.

The ECO stage before the route (``flow/eco.tcl``) had the same name
lookup but skipped a pin it could not find instead of stopping. In
route_r31 it left 5 pins over the slew limit at the slow corner; run on a
copy of route_r31's main-pass database with the lookup of 7dbdadf, it
sized 9 drivers instead of 8 and left 1 pin. route_r31's ECO is the
skipping one; the slew-fix stage repaired what it left (below).

Synthesis and placement
-----------------------

The RTL and the placement are route_r30's: ``1_synth.v`` and
``6_dplace.odb`` came out byte for byte equal to route_r30's (MD5
compared), so band A holds 24.1% and band B 46.7% of free row area at
global placement as there (R11-3 stays open with these figures).

Stages
------

.. code-block:: text

   1_synth 29 s, 4_gplace 368 s, 6_dplace 54 s
   7_0_cts_leaves 63 s, 7_1_cts_func 189 s, 7_2_cts_shift 40 s
   8_groute 818 s
   9_1_droute_trunk 421 s, 9_droute 2175 s
   9_eco 409 s, 9_eco_route_trunk 118 s, 9_eco_route 1870 s
   9_eco_clean 241 s, 9_eco_fix_find 69 s, 9_eco_fix 495 s (third try)
   10_final 9 s, 10_stream 9 s

Clock tree
----------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - figure
     - route_r30
     - route_r31
   * - bank gates with copies (``leaf_gates_with_clones``)
     - 896
     - 1,785
   * - copies made for the 22 fF bound (``gate_capacitance_splits``)
     - none
     - 889
   * - free leaves sg13g2_buf_1 / _2 / _4 / _8
     - 343 / 83 / 42 / 57
     - 15 / 88 / 206 / 238
   * - clock nets, trunk / leaf
     - 489 / 1,431
     - 859 / 2,340
   * - gate leaf nets / trunk nets feeding gates
     - 896 / 246
     - 1,785 / 462
   * - early leaves
     - 2
     - none
   * - tree-stage setup WNS before / after repair (ns)
     - -0.539 / +0.036
     - -0.899 / +0.028
   * - global-route overflow
     - 0
     - 0
   * - global-route setup before / after repair (ns)
     - -1.036 / -0.000
     - -1.411 / -0.006

Every gate output is a leaf net and every gate hangs on a trunk net (the
tree stage stops otherwise). The global router dropped no trunk rule.

The largest typical-corner transition at a register clock pin was read on
the main pass's database with the flow's typical extraction from the ECO
stage (``parasitics_eco/typical.spef``), a row per clock net as for
route_r30 in runs/cts_r31.rst: 0.114 ns behind a gate (1,785 nets), 0.074
behind sg13g2_buf_1 leaves, 0.074, 0.069 and 0.059 ns behind sg13g2_buf_2,
_4 and _8 leaves; no pin over 150 ps.

Detailed route
--------------

The main pass held 859 trunk nets with 10,067 via-stack patches and
46,235 blockages and ended with 0 markers and 0 unrouted nets (2,175 s);
``make check-droute-routing`` passed sign-off's routing check on its
database (6 of 6). The ECO resized 7 cells; the ECO route ended with 0
markers and no antenna net; the clean-up pass found 0 markers and
changed 0 wires. The slew-fix stage found 3 drivers over their limits on
the rerouted design (the write buffer's ``B_ADDR[3]`` net and two scan
enable nets of clock gates), resized 2 and added 2 buffers, rerouted 7
nets, and left no pin over a limit at any corner.

Routed figures, the flow's own extraction
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - figure
     - route_r30
     - route_r31
   * - setup WNS, slow (ns)
     - +0.117
     - +0.140
   * - hold WNS, fast (ns)
     - +0.018
     - +0.034
   * - ``core_clk`` register latency min / mean / max, slow (ns)
     - 1.064 / 1.454 / 1.843
     - 1.360 / 1.486 / 1.754
   * - register skew, slow / fast (ns)
     - 0.779 / 0.338
     - 0.394 / 0.212
   * - gated / free mean latency, slow (ns)
     - 1.487 / 1.406
     - 1.500 / 1.467
   * - ``reg_clk`` skew, slow / fast (ns)
     - 0.115 / 0.051
     - 0.110 / 0.045
   * - largest clock transition, slow (ns)
     - 0.414
     - 0.189
   * - cells / cell area (um2)
     - 46,855 / 897,232
     - 48,184 / 937,132
   * - utilization of the core, macros included
     - 52.1%
     - 53.4%

Release 1.1's bars are met: register skew at most 0.523 ns slow and
0.234 ns fast, cell area at most 972,979 um2.

``make arrival-ends`` (run here as its script, on the final database and
the routed timing's extraction) names the registers at both ends. At the
slow corner the earliest ``core_clk`` register is ``miss_set[0]`` (1.360
ns) behind a copy of the gate of ``u_check_cache.g_engine_lane[3]``, then
slot-address and tag lanes of the scheduler port and the check cache
behind their gates; the latest are ``sch_wd_data[0]`` to ``[5]`` (1.754 ns)
behind the gate of ``u_scheduler_port.g_sch_wd_data_lane[0]``. The fast
corner has the same ends (0.591 and 0.803 ns). Both ends are gated
registers: with the early leaves gone, the skew is the gates' and the
tree's, the spread of gate loads under the 22 fF bound and of tap-tree
depth, not that of a named register. For ``reg_clk`` the ends are
``axi_rdata[23]`` and ``u_registers.arm_value[2]`` (1.069 ns) and the
``u_registers.write_data`` lane behind ``g_write_data_lane[1]``'s second
copy (1.179 ns).

Pictures: runs/route_r31/layout_routed.png (``flow/picture.py`` on
``final.def``) and doc/clock_gates.png (``make clock-picture``'s scripts
on ``final.odb``: 1,785 gates, 555 leaf buffers, 857 trunk buffers).

Views
-----

``make views check-views NUM_THREADS=8`` in route_r31's clone (at
8c8af81, after its ``make signoff``) wrote every view: the GDS, the LEF
(530 pins, 528 signal), both netlists (48,194 cells), the Liberty of each
corner in a session of its own (1,586 tables derated, 515 of 528 ports
with arcs, the 13 others constant, held by case analysis or read by no
cell, as listed by the session), the shift models (1,588 tables), the
SPEF and the constraints of both modes at three corners. ``check-views``
then failed: its case ``views_axi_false_path`` (a false path from
``axi_wdata[5]``) was not caught by the arc check, because with the
write-data lanes gated that port is the only start point of
``u_registers.write_data[5]``, and the session's constraint check stopped
first on the unconstrained endpoint. The case now puts the false path on
``axi_araddr[2]`` (commit b18df2e). Run by
hand with the recipe of ``check-views`` on route_r31's views, since the
clone could not take the new commit without redoing its ECO stage, both
cases were caught: the new case on 1 port without an arc
(``axi_araddr[2]``) and ``views_reg_clk_generated`` on 97. These views
are a working build's and are not handed off.
