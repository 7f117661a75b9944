Larache-IECC clock tree
=======================

One tree carries ``clk`` to every register, to the clock pins of the ten
SRAM macros, to the register clock gate and to the clock gates of the
register banks. Its upper part is built by the flow as a fixed trunk that
follows the floorplan: a root buffer under the clock pin, a Metal4 spine
down channel C2, and four Metal5 arms (the ribs) across bands A and B,
west and east of the spine. Taps on the ribs each take a share of the
registers, and the tree builder of OpenROAD adds the buffers between each
tap and its registers. The trunk is placed by the flow rather than left
to the tree builder, because the builder knows nothing of the channels.
Its upper levels would cross the macro rows, where Metal4 is blocked, at
whatever place its clusters fall. Every net above the leaves carries a
non-default rule of double width and double spacing and is given Metal4
and Metal5 as its routing layers.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 16 22 16 46

   * - level
     - cell
     - net driven
     - placement and loads
   * - root
     - ``clock_root_buffer``, sg13g2_buf_16
     - ``clock_spine``
     - top row, under the ``clk`` pin above channel C2. Loads: the four
       rib drivers and the register clock gate.
   * - rib driver
     - ``clock_rib_<arm>_buffer``, sg13g2_buf_16
     - ``clock_rib_<arm>``
     - at the rib's height, 20 um west or east of the spine. The arms
       are ``a_west``, ``a_east``, ``b_west`` and ``b_east``.
   * - register tap
     - ``clock_tap_<arm>_<n>_buffer``, sg13g2_buf_8
     - ``clock_tap_<arm>_<n>``
     - on the rib, at the median x of its registers
   * - macro tap
     - ``clock_tap_<arm>_macros_buffer``, sg13g2_buf_8
     - ``clock_tap_<arm>_macros``
     - one row above the rib, at the median x of the arm's macro clock
       pins
   * - tap tree
     - ``clkbuf_*``, sg13g2_buf_2, _4 or _8
     - ``clknet_*``
     - built by ``clock_tree_synthesis`` below each tap net, above the
       leaf buffers and the bank clock gates
   * - leaf buffer
     - ``clock_leaf_buffer_<n>``, sg13g2_buf_1, _2, _4 or _8
     - ``clock_leaf_<n>``
     - up to eight registers within 80 um. Sized so that its registers
       arrive with those behind the bank clock gates, within the
       transition bound below.
   * - bank clock gate
     - ``<unit>.<gate>.u_cell`` and copies ``..._clone_<n>``,
       sg13g2_slgcp_1
     - the gate's own clock net, ``..._clone_<n>`` for a copy
     - placed with a group of registers of its byte lane, which it
       drives directly, at most 25 fF of estimated load. It stands in
       place of a leaf buffer, on the same nets as the leaf buffers.
   * - clock gate
     - ``u_clock_divider.u_gate.u_cell``, sg13g2_slgcp_1
     - ``reg_clk``
     - second row from the top, under the ``reg_clk_en`` pin. Its clock
       comes from ``clock_spine``.
   * - gate buffer
     - ``clock_gate_buffer``, sg13g2_buf_16
     - ``clock_gated``
     - third row from the top, beside the gate. The register clock's
       tree is built below ``clock_gated``.

The spine runs at x = 1404.5 um, midway between ``u_rbuf_par`` and
``u_rbuf_hi``, which is the middle of channel C2 and lies between the
TopMetal1 straps at 1389 um and 1427 um, so that the spine meets no
via stack of the power grid. The ribs run at the middle height of their
bands, y = 410.6 um in band A and y = 1064.5 um in band B (die
coordinates). Sinks in rows S and M1 and in the pin strip hang on band A,
and sinks in rows M2 and N on band B. A sink west of the spine belongs to
a west arm.

Every arm drives at most eight taps, the kit's fanout limit: up to seven
register taps and one macro tap. The registers of an arm are sorted by x
and cut into groups of equal count. One share is used for all arms, the
largest arm's register count divided by seven and rounded up, so that the
trees below the taps have the same depth. The macros get taps of their
own because the tree builder otherwise splits a mixed tap into a macro
tree and a register tree and adds a level above the registers.

Below the taps the tree builder clusters registers in groups of at most
eight within 80 um and uses sg13g2_buf_2, sg13g2_buf_4 and sg13g2_buf_8.
A buffer distance of 80 um makes it place a buffer at every H-tree
level. At 300 um it skipped the buffers of short levels and drove 32
buffers from one; with the gate copies of the capacitance bound (below),
100 um and 120 um left two and four nets with 16 loads, so the clock tree
stage stops if any net of the tree drives more than eight loads.

Releases 1.0 and 1.1 hung the two hit-select registers of the check cache
(``u_check_cache.hold_hit``) on early leaves of their own, about 0.4 ns
ahead of the mean register arrival, because 92 of the failing setup paths
of route_r27's global route started at ``hold_hit[1]``. Release 1.2 has
none. With the gates under a capacitance bound of 25 fF, the tree stage was
built both ways from the same placement (run cts_r31): with the early leaves the worst
setup slack before repair was -0.891 ns and +0.028 ns after it, without
them -0.893 ns and +0.018 ns, while the early leaves set the minimum
register latency (1.299 against 1.481 ns at the slow corner) and so the
register skew (0.613 against 0.432 ns). The registers are no longer
named in the flow.

Trunk rule
----------

Every net of the tree whose loads are all clock buffers or clock gates is
a trunk net, so a net that feeds bank clock gates is a trunk net and the
output of a bank clock gate is a leaf net. The rule ``trunk`` gives these
nets 0.40 um width and
0.42 um spacing on Metal4 and Metal5, twice the minimum of each layer.
Leaf nets, whose loads are register or macro clock pins, keep the default
rule and may use any layer. The tree builder can leave a register on a net
of buffers. The clock tree stage gives such registers a buffer of their
own (``clock_split_buffer_*``), so that every net of the tree is one kind
or the other.

Under congestion the global router drops non-default rules from nets
(GRT-0273), so the global route stage checks the rule on every trunk net
after routing and stops if the router has dropped any.

The global router takes Metal4 and Metal5 as its clock layer range. It
applies that range to every net that it counts as a clock net, leaf nets
included, so leaf nets also run on Metal4 and Metal5 and drop to their
register pins through via stacks.

The detailed router reaches a pin through short Metal2 and Metal3 jogs
wherever its guides allow, and it reads a routed wire back at the layer's
default width, whatever the wire's rule. The trunk is therefore routed in
a pass of its own before each detailed route of ``make route``, with
Metal4 and Metal5 as the only routing layers and every other net set
aside, so that each trunk pin is reached by a plain via stack. For the
main pass that follows, the trunk is turned into special wiring at its
drawn size, which the router never reroutes. The special wiring holds
every shape of the trunk wire: segments, vias with their enclosures, and
the minimum-area patches that the trunk pass added beside the vias. Each
via stack carries one patch on Metal2 and one on Metal3, and some carry
one on Metal4 or Metal5 too. Routing blockages then cover the trunk. On
Metal4 and Metal5 each blockage is 0.21 um wider on every side than the
trunk shape, which keeps other wires at twice the layer spacing. On
Metal2 and Metal3 each via enclosure and patch of a stack gets a blockage
of its own size, because the router keeps only a spacing cost around
special wiring that is not a supply net, while it never routes into a
blockage and keeps the layer's spacing from one. Metal1 gets no blockage,
since the stack's Metal1 enclosure lies on the buffer's own pin. After
the main pass and its antenna rounds the blockages go, and the trunk is
written back as the wire that the trunk pass left. Every pass is
followed by a check that
each clock net has its wire and that its wires and vias join all its
pins, and the route stops on the first that fails. Antenna diodes on
trunk nets are placed and routed in the trunk pass. The clock pin is a
Metal4 pin at the trunk width, with the root buffer's input pin under
it.

At 0.40 um the spine and the ribs have 0.26 ohm/um (Metal4 and Metal5
are 0.103 ohm per square). The spine is about 950 um long, and the
longest arm about 1,250 um, or 320 ohm, which a sg13g2_buf_16 drives with
a transition well under the 0.4 ns clock limit (0.168 ns at the slow
corner is the largest in the tree of run be_real_2).

Register clock gate
-------------------

``reg_clk_en`` goes straight to the GATE pin of the integrated clock gate,
whose latch retimes it (DR-05). The gate is fixed under the
``reg_clk_en`` pin, so that the enable's path is a short wire, and its
clock pin hangs on the spine next to the root. The gate's setup and hold
check on GATE is Liberty's integrated-gate check, timed against
``core_clk`` with the half-period input delay of ``reg_clk_en``. The
sg13g2_slgcp_1 drives only the gate buffer beside it, because its own
output, with 0.3 pF of maximum load, gave a transition of 0.63 ns into
the long net down to the register tree.

Bank clock gates
----------------

The register banks are clock gated by byte lane. Each lane of up to eight
flip-flops has its own sg13g2_slgcp_1, instantiated through
``rtl/iecc_clock_gate.sv`` in the unit that owns the bank, and the gate's
output drives the lane's flip-flops directly. The flow finds the gates by
their master: every sg13g2_slgcp_1 except ``u_clock_divider.u_gate.u_cell``
is a bank clock gate. A gate is a clock cell, not a register. It takes the
place of one leaf buffer, at the same depth, on a trunk net beside the
leaf buffers, and its output is a leaf net.

The tree builder does not put a gate there. Given the gates' clock pins
on the taps, it builds a tree of its own for them under each tap, with
mostly four gates to a buffer, and every net between such a buffer and
its gates becomes a trunk net (456 trunk nets in the stock run of
cts_r30, against 287 in release 1.1). The depth of a gate then has no
relation to that of the leaf buffers, and a gate adds its own delay, 0.29
to 0.42 ns at the slow corner for loads of 30 to 60 fF, to every register
behind it. The tree is therefore built in two passes, in two sessions,
because a second ``clock_tree_synthesis`` in one session stops in its
characterization (CTS-0065):

1. The gates are sorted into the arms and taps with the registers, each
   counted as the registers behind it, and their clock pins are then
   taken off the taps. The first pass builds the tap trees of the free
   registers. Every register tap tree keeps its leaf buffers, and every
   buffer above them is removed.
2. Each leaf buffer and each gate is represented by a stand-in flip-flop
   (sg13g2_dfrbpq_1) at its place on its tap net. The second pass builds
   the tree above the stand-ins with the same settings, clusters of up to
   eight within 80 um, so that gates and leaf buffers come out at the same
   depth under nets of at most eight loads. The stand-ins are then
   replaced by the leaf buffers' inputs and the gates' clock pins.

The placer spreads a lane's flip-flops by their data, up to 850 um apart
in route_r30, and a drive-1 gate reaches the clock transition limit at
about 65 fF. Before the first pass, the flip-flops of each gate are
therefore split into clusters of at most 120 um half perimeter, cut at the
widest gap along the longer side, and every cluster after the first gets a
copy of the gate (``<gate>_clone_<n>``) on the same clock, enable and test
enable nets. Each gate and copy is then placed at the centre of its
cluster. In route_r30 this cloned 270 of the 549 gates with 347 copies and
took the largest clock transition at the tree stage from 1.159 ns to
0.392 ns. A limit of 80 um made 706 copies and changed the register skew
by 12 ps only, so the limit stays at 120 um. The copies are proved as
clock enables by the equivalence check like the gates.

The 120 um clusters still failed sign-off's clock-pin transition, 150 ps
at the typical corner: route_r30 read 249 ps, 2,909 of 7,155 pins over,
behind gates with up to eight flip-flops and 55 fF of routed load, and
behind sg13g2_buf_1 leaves sized to match them. On route_r30, the
placement estimate of a clock net's capacitance at the tree stage was
within 3% of extraction at the median, and the routed typical transition
behind a gate stayed under 128 ps wherever that estimate was under
25 fF (256 ps at 55 fF). After the 120 um split, the clocks are
therefore propagated for a moment so that the clock nets get estimates,
and every gate whose net is estimated over 25 fF is split once more at
the widest gap of its registers, with a new copy for the second part,
until none is over; the stage stops if one still is after six rounds.
The bound was first 25 fF; after legalization and the tree the largest
gate net was estimated at 26.3 fF, so the bound is 22 fF. From
route_r30's placement this made 889 more copies, 1,785 gates in all, with
every gate net at most 24.0 fF and every register clock pin at most
0.112 ns estimated at the slow corner after the tree (run cts_r31).

The gates carry the kit's ``dont_touch``. Where the database marks a gate
as well, odb refuses to move its clock pin, so the mark is lifted in the
first session and not set again: repair must be able to buffer an enable
net that fans out to a gate and its copies, and the kit has one size of
the cell, so nothing can be swapped for it. The register clock gate and
the macro taps are built as before.

The gate's clock-to-output delay follows sg13g2_buf_1's under the same
load, about 40 ps later at the slow corner (18 ps at the fast corner),
while the tree builder puts sg13g2_buf_8 at the leaves, which is 0.15 to
0.2 ns faster. Leaf buffers are therefore sized after the tree is built.
Every free leaf buffer gets the size, from sg13g2_buf_1 to sg13g2_buf_8,
whose registers arrive nearest the mean arrival of the gated registers of
its clock, among the sizes that keep the estimated transition at its
registers within 0.115 ns at the slow corner. On route_r30 that estimate
came within 24% of the routed typical transition (median ratio 1.00),
and sg13g2_buf_1 leaves of eight registers had reached 241 ps; the bound
leaves 12 leaves of sg13g2_buf_1, against 343 in route_r30. The buffers that drive leaf buffers and gates are then
sized from sg13g2_buf_2 to sg13g2_buf_8, so that the mean arrival of the
registers below each comes nearest the mean of its clock, and the leaves
are sized once more. Each size is timed on all the buffers of a level at
once, because the estimate of a net is dropped when its driver changes
master and is made again only for the whole design.

The clock tree stage stops if a gate drives anything but registers, or
hangs on a net that is not a trunk net. Run cts_r30 gives the figures of
a testbed of 374 gates at the tree stage. ``reports/7_cts.txt`` gives the
number of gates (``leaf_gates``), the leaf nets that the gates drive
(``gate_leaf_nets``), the trunk nets that feed gates
(``gate_trunk_nets``), the counts of trunk and leaf nets in all, the free
leaf buffers by size and the targets of each sizing round. The timing
reports give the latency of the gated and the free registers of each clock
apart (``*_gated_latency_*`` and ``*_free_latency_*``).

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - script
     - checkpoint
     - work
   * - ``flow/cts.tcl``
     - ``7_0_leaves.odb``
     - register clock gate and trunk placed and fixed, sinks and bank
       clock gates moved to the taps, leaves of the free registers built,
       registers on a net of buffers given a buffer of their own, the
       buffers above the leaves removed, a stand-in flop put at each leaf
       buffer and each bank clock gate
   * - ``flow/cts_upper.tcl``
     - ``7_1_func.odb``
     - tree built above the stand-ins, stand-ins replaced, leaf buffers
       and their drivers sized, fanout and gates checked,
       trunk rule assigned, constraints read again, setup repair, then
       hold repair at both corners
   * - ``flow/cts_shift.tcl``
     - ``7_cts.odb``
     - hold repair of scan shift at both corners
   * - ``flow/groute.tcl``
     - ``8_groute.odb``
     - trunk rule checked, global route, antenna diodes, repair with
       global-route parasitics, incremental route
   * - ``flow/droute_trunk.tcl``
     - ``9_1_trunk.odb``
     - filler cells, detailed route of the trunk nets alone on Metal4 and
       Metal5, antenna repair of the trunk, clock nets checked
   * - ``flow/droute.tcl``
     - ``9_droute.odb``
     - filler cells, trunk held as special wiring with its patches and
       its blockages on Metal2 to Metal5, detailed route, up to three
       rounds of antenna repair, trunk written back, clock nets checked
       after every pass
   * - ``flow/eco.tcl``
     - ``9_eco_repair.odb``
     - extraction at three corners into SPEF, fillers out, a full global
       route for fresh guides, then three rounds in an incremental session:
       drivers of slew and capacitance violations sized up, setup repair
       by sizing alone (margin 0.18 ns), hold repair (no margin), SPEF read
       back, repair buffers far from a single-size driver moved next to
       it, a buffer after each violating driver that has no larger size,
       changed cells legalised with the others locked, nets that the
       round created estimated from the global route
   * - ``flow/eco_route_trunk.tcl``
     - ``9_eco_trunk.odb``
     - every signal wire and the old access points removed, trunk routed
       again as before the detailed route
   * - ``flow/eco_route.tcl``
     - ``9_eco.odb``
     - trunk held, detailed route of the whole design from the guides, up
       to three rounds of antenna repair, trunk written back, clock nets
       checked, extraction again for the stage's report
   * - ``flow/eco_clean.tcl``
     - ``9_eco_clean.odb``
     - one more detailed-route pass with the trunk as FIXED wire and its
       blockages kept, which must find and change nothing; stops on a
       marker in any iteration, on any wire that differs afterwards and on
       a changed trunk wire, clock nets checked
   * - ``flow/eco_fix_find.tcl``, ``flow/eco_fix.tcl``
     - ``9_eco_fix.odb``
     - pins over a slew or capacitance limit found at three corners in a
       session of their own; then each driver sized up, or a buffer put
       beside the pin where the driver has no larger size, changed cells
       legalised, only their nets routed again with the trunk FIXED and
       its blockages kept, trunk and clock nets checked
   * - ``flow/finish.tcl``, ``flow/stream.py``
     - ``final.odb``, ``final.def``, ``final.gds``
     - placement and antenna checks, DEF and GDS
   * - ``flow/backend_timing.tcl``
     - ``reports/7_timing_*``, ``reports/10_timing_*``
     - one mode and one corner a session, extracted after routing

After the tree is built, ``clock_tree_built`` is set and the mode's
constraints are read again. They then propagate the clocks and count the
port budgets from the tree's mean arrival.

Both corners are read into one mode for repair. The kit's set-up gives
each corner a mode of its own, but with propagated clocks that loses the
register clock's source latency in this OpenSTA (STA-1062), and a second
mode of the shift constraints left the flops unclocked. The grade's
derates belong to a corner and ``set_timing_derate`` has none, so the slow
corner's derates then apply at both. For hold at the fast corner they are
the tighter ones (capture clock cells late by 1.1235 against 1.092). Scan
shift is repaired in a session of its own after the functional repair,
and its hold buffers land on chain links that the functional constraints
do not time. Hold is repaired with 0.05 ns of margin. The resizer chooses
sg13g2_dlygate4sd3_1 for nearly every hold buffer, so the macros' input
hold of up to about 1.2 ns at a 0.4 ns clock transition (DR-16) is padded
with delay cells.

Latency and skew
----------------

Release 1.2's tree, as built in route_r33 (runs/route_r33.rst, a clean
build of 53e2a76), on its final database with the flow's extraction, one
corner a session (``10_timing_func_slow``, ``10_timing_func_fast``, and
the typical corner by the same script): 7,080 registers on ``core_clk``,
4,169 of them behind bank clock gates, 75 on ``reg_clk`` (56 gated) and 16
macro clock pins, with 3,199 clock nets, 859 of them trunk nets.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - slow
     - fast
   * - ``core_clk`` registers, latency (ns)
     - 1.352 to 1.748
     - 0.589 to 0.801
   * - ``core_clk`` registers, mean latency (ns)
     - 1.486
     - 0.664
   * - gated / free registers, mean latency (ns)
     - 1.500 / 1.467
     - 0.668 / 0.657
   * - register skew (ns)
     - 0.395
     - 0.212
   * - macro clock pins, latency (ns)
     - 0.817 to 1.117
     - 0.385 to 0.507
   * - port registers (163), largest offset from the mean (ns)
     - 0.103
     - 0.065
   * - ``reg_clk`` registers, latency (ns)
     - 1.070 to 1.184
     - 0.452 to 0.499
   * - ``reg_clk`` port registers (9), largest offset (ns)
     - 0.036
     - 0.016
   * - largest clock transition (ns)
     - 0.214
     - 0.129
   * - gating check on the register clock gate's GATE, setup / hold
       slack (ns)
     - 1.841 / 1.129
     - 2.729 / 0.486

The register skew is within release 1.1's 0.523 ns and 0.234 ns (0.272 ns
at the typical corner). ``make arrival-ends`` names the registers at both
ends: at both corners the earliest ``core_clk`` register is
``miss_set[0]``, behind a copy of the gate of
``u_check_cache.g_engine_lane[3]``, and the latest are ``sch_wd_data[0]``
to ``[5]`` behind the gate of ``u_scheduler_port.g_sch_wd_data_lane[0]``.
Both ends are gated registers, so the skew is that of the gates and the
tree (gate loads from a few fF to 22 fF, and tap trees of unequal depth),
not that of a named register as with the early leaves of release 1.1.
route_r31, built before the fix of R12-3, had the same ends and figures
within 8 ps.

Releases 1.3 and 1.4 build the same tree on their own placements, with
the spare islands fixed among the cells and their clock pins tied low, so
no spare is a sink. On route_r38's final database (release 1.4, 8b255a7,
flow's extraction) the ``core_clk`` registers see 1.359 to 1.657 ns at
the slow corner (mean 1.497 ns) and 0.599 to 0.752 ns at the fast one
(mean 0.672 ns). That is a register skew of 0.298 and 0.153 ns, port
registers within 0.119 and 0.067 ns of the mean, and a largest clock
transition of 0.181 and 0.137 ns. The tree has 3,243 clock nets, 863 of
them trunk nets, and 1,833 gates and copies. Release 1.3 (route_r35,
a16ac4e) had a register skew of 0.396 and 0.214 ns, and 3,195 clock
nets, 865 trunk nets and 1,760 gates and copies.

Power of the tree
~~~~~~~~~~~~~~~~~

``make power-split`` sums the sign-off power of the tree's cells by kind
(power_r32): at the bench workload the tree draws 25.578 mW in release
1.2 against 23.153 mW in release 1.1. The 857 tree buffers, which drive
only other clock cells, draw 13.864 mW (release 1.1: 285 of them,
6.327 mW), the 555 free leaf buffers 7.337 mW (release 1.1: 942 leaf
buffers, 16.818 mW) and the 1,786 clock gates 4.378 mW. The gates save
their registers' clock pins (sequential power 22.597 against 42.731 mW),
but each copy is one more load on the trunk, and the fanout limit of 8
then needs about three times the tree buffers. A leaf buffer behind
fewer, larger gates would trade gate copies for leaf buffers; it was not
tried.

.. image:: clock_gates.png

The picture (``make clock-picture``, ``flow/clock_places.tcl`` and
``flow/clock_picture.py`` on release 1.4's final database, route_r38)
shows where the 1,833 bank clock gates (red), 547 leaf buffers (green)
and 861 trunk buffers (blue) sit, each drawn as an 8 um square, with the macros in
grey. North is at the top: band B, between rows N and M2, holds most of
the gates; band A, between rows M1 and S, holds fewer cells, a larger
share of its clock cells being free leaves; a row of gates sits in the
pin strip along the south edge, and the trunk buffers of the spine run
up the channel between the macros of rows M1 and S.

Release 1.1's tree
~~~~~~~~~~~~~~~~~~

Release 1.1 had no bank clock gates, and its tree hung two early leaves
on the hit-select registers. Its figures are from route_r28 (commit
6a01c74), on its final database with extracted parasitics, one corner a session (``make route``,
``10_timing_func_slow`` and ``10_timing_func_fast``): 7,080 registers on
``core_clk``, 75 on ``reg_clk`` and 16 macro clock pins, under 20 register
taps, with 1,229 clock nets, 287 of them above the leaves. Latency is the
late arrival of the rising edge at the register clock pins. The port
offset is the largest distance of a port register's latency from the
mean, against the sign-off bound of 300 ps (500 ps with macros).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - slow
     - fast
   * - ``core_clk`` registers, latency (ns)
     - 0.918 to 1.441
     - 0.438 to 0.672
   * - ``core_clk`` registers, mean latency (ns)
     - 1.266
     - 0.572
   * - register skew (ns)
     - 0.523
     - 0.234
   * - macro clock pins, latency (ns)
     - 0.827 to 1.153
     - 0.390 to 0.533
   * - port registers (162), largest offset from the mean (ns)
     - 0.128
     - 0.061
   * - ``reg_clk`` registers, latency (ns)
     - 1.061 to 1.075
     - 0.446 to 0.451
   * - ``reg_clk`` port registers (9), largest offset (ns)
     - 0.006
     - 0.002
   * - largest clock transition (ns)
     - 0.169
     - 0.127
   * - gating check on GATE, setup / hold slack (ns)
     - 1.923 / 1.064
     - 2.764 / 0.458
   * - setup / hold WNS, functional mode (ns)
     - +0.102 / +0.146
     - +2.466 / +0.028

Sign-off reads +0.201 ns of setup and +0.048 ns of hold on the same
database (signoff_r28). The register skew is larger than in route_r25
(0.270 ns); which registers set that minimum was not examined on
route_r28's database. In the first gated build (route_r30, global route,
estimated parasitics) the earliest ``core_clk`` registers are the two
hit-select registers on their early leaves (1.211 ns) and the latest a
lane of ``u_write_ingress.beat_data`` behind its gate under the deepest
part of a band A tap tree (1.979 ns). Without the early leaves 98% of
the registers arrive between 1.352 and 1.933 ns, so the skew is the early
leaves' at one end and the tap trees' depth plus the gate delay at the
other. In the shift mode the 7,155 flip-flops on ``scan_clk`` see the same latencies, with a port
offset of 0.201 ns at the slow corner and 0.125 ns at the fast one.

Most of the register skew comes from the depth of the tap trees, which
ranges from three to five buffers for the same share of registers,
because the tree builder adds repeaters on the longer branches. The
register clock arrives within the spread of the core clock, because the
gate and its buffer stand in for the rib driver and the tap. The macros
are clocked early, which gives the read path from a macro to its capture
flop extra time and makes the macros' input hold easier.

Trunk report
------------

``tests/trunk_report.tcl`` reads a routed database (``CHECK_DB``) and
finds the tree from the ``clk`` port through every cell that is not a
register or a macro. For every net above the leaves it lists the rule,
the wire length on Metal4 and Metal5, the narrowest segment on each, the
wire length on lower layers and the number of vias below Metal4, and it
sums the lower-layer segments at the end. Integrated clock gates are
clock cells in the report. It lists every gate with its output net and
whether it counts that net as trunk or leaf.
The register clock gate drives its buffer, so its output is a trunk net.
A bank clock gate must drive flip-flops alone, so its output is a leaf
net. The report fails when:

- a bank clock gate's output net drives a clock buffer or another clock
  cell
- a net above the leaves lacks the ``trunk`` rule, or is not routed
- a wire segment of such a net lies on a layer other than Metal4 or
  Metal5, whatever its length
- a Metal4 or Metal5 segment is narrower than twice the layer's minimum
  width, measured as the smaller side of the drawn shape
- a via whose lower layer is below Metal4 lies more than 0.5 um from
  every pin of the net
- a net drives clock buffers and sinks together
- a shape of the net on Metal4 or Metal5, wire or via, lies closer than
  twice the layer's spacing (0.42 um) to a shape of another net on the
  same layer, supply stripes included

Vias are not wire segments. A via stack from Metal4 down to a buffer's
Metal1 pin is allowed, and its enclosures on Metal1 to Metal3 are part of
the via, so the report counts the stack but does not measure it. The
spacing is measured between the drawn rectangles, corner to corner where
they do not face each other. ``make check-trunk`` runs the report on
``final.odb`` and then runs it once for each case under
``tests/cases/trunk_*.tcl``, each of which must make it fail:
``trunk_metal3_jog.tcl`` adds a single-width Metal3 segment to the spine,
``trunk_rule_stripped.tcl`` takes the rule off one rib,
``trunk_signal_close.tcl`` runs a signal wire 0.3 um beside a trunk wire,
and ``trunk_gate_drives_buffer.tcl`` puts a bank clock gate above a leaf
buffer, on the buffer's routed single-width leaf net, so that the gate
drives the buffer.

``make check-clock-open`` runs the route's own check of the clock nets
(``tests/clock_open.tcl``) on ``final.odb`` and then on two cases that it
must stop on: ``clock_open_no_wire.tcl`` removes the wire of one rib, and
``clock_open_pin_apart.tcl`` removes the paths that reach one pin of the
clock net with the most pins.

``make check-droute-routing`` runs sign-off's routing check on the main
pass's own database, ``9_droute.odb``, through the configuration
``signoff/larache_iecc_droute.toml``, so that a fault beside the trunk is
seen before any later pass can clear it. ``make check-eco-clean-case``
runs the clean-up pass once for each case under
``tests/cases/eco_clean_*.tcl``, which must stop it:
``eco_clean_signal_across_stack.tcl`` lays a Metal3 wire of a signal net
across the Metal3 patch of a trunk via stack. ``make signoff`` runs both.

The slew-fix stage (``flow/eco_fix.tcl``), the last ECO stage, may route
a clock leaf net again when it resizes a flip-flop on it, and stops if a
trunk net would change. The case ``tests/cases/eco_fix_trunk_touch.txt``
is a list of drivers to size up, in the stage's own format, that names
the trunk buffer ``clkbuf_5_31__f_clock_tap_b_east_1``. Run by hand in a
build folder of its own, with a copy of release 1.2's ``9_eco_clean.odb``
and the case as ``reports/9_eco_fix_pins.txt``, the stage sized the
buffer up and stopped on the touched trunk net
``clknet_3_7_0_clock_tap_b_east_1``. No make target runs it.
