Larache-IECC floorplan
======================

Larache-IECC is placed as one flat level on IHP SG13G2. The ten SRAM
macros stand in four rows across the full width of the core, with two bands
of logic between them. The wide buses enter and leave on the south edge and
the bit-sliced datapath in band A sits right above them. The request table,
the check-line cache, the registers and the north-edge port logic fill
band B. Every macro faces its pins towards the band that uses them, and
vertical nets between the bands pass through two channels that stay open
through rows S, M1 and M2.

Outline
-------

The core is 2249.76 x 1398.60 um (1.61:1) and the die 2268.96 x
1421.28 um, 3,224,810 um2, with 9.60 um at each side and 11.34 um at the
top and the bottom for the pins. The width follows row S: 702.83 + 239.89
+ 419.95 + 183.89 + 702.83 um, rounded up to the site grid of 0.48 um.
The height of 370 rows of 3.78 um holds the placed cell area of
``REQ_ENTRIES`` = 16 at 52% utilization: at placement (place_r12) the
cells took 887,096 um2 and the macros 742,723 um2, which need
3,134,267 um2 of core at 52%, and the core has 3,146,514 um2. The outline
is a locked limit of sign-off (die area at most 3,225,000 um2, aspect
between 1.55 and 1.65).

Rows and bands
--------------

Macros are never rotated. In R0 their pins lie on the lower edge on
Metal2, and they block Metal1 to Metal4, so rows S and M2 are mirrored
(MX) to face up and rows M1 and N stay in R0 to face down.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - row or band
     - y in core (um)
     - height (um)
     - contents
   * - pin strip
     - 0 to 45.36
     - 45.36
     - 12 rows under row S, where the south pins and their registers are
       reached over the full width
   * - row S (MX)
     - 45.36 to 182.33
     - 136.97
     - ``u_wbuf_lo``, ``u_wbuf_par``, ``u_wbuf_hi``
   * - band A
     - 182.33 to 563.22
     - 380.89
     - the datapath in eight byte columns, byte 0 west
   * - row M1 (R0)
     - 563.22 to 700.19
     - 136.97
     - ``u_rbuf_lo``, ``u_rbuf_par``, ``u_rbuf_hi``
   * - gap
     - 700.19 to 703.97
     - 3.78
     - one row, closed to Metal1 to Metal4 where macros lie on both sides
   * - row M2 (MX)
     - 703.97 to 822.75
     - 118.78
     - ``u_cword_0`` flush west, ``u_cpar_0`` flush east
   * - band B
     - 822.75 to 1279.82
     - 457.07
     - request table, check-line cache, registers, alarms, north port
       registers, and the free parts of rows M2 and N
   * - row N (R0)
     - 1279.82 to 1398.60
     - 118.78
     - ``u_cword_1`` flush west, ``u_cpar_1`` east of the clock spine

The bands share the 841.74 um that the pin strip, the macro rows and the
gap leave. Band A takes the share A / (A + B) of that height plus the free
parts of rows M2 and N spread over the core width (129.72 um), where A and
B are the cell areas expected in band A and in band B with those free
parts, so that both bands are filled to the same density. The top of
band A is then rounded to the row grid.

Rows M1 and M2 stand one row apart. Abutted, the Metal4 supply pins of
one row's macros met those of the other net in the next row (one VDD-VSS
short), and their wells broke NW.b1 (signoff_r12 to signoff_r20). The
floorplan check fails any two macros closer than one row.

Band areas
~~~~~~~~~~

The band areas follow the RTL. Synthesis writes ``1_synth_units.json``
with the area at the slow corner, the cell, flip-flop, buffer, clock gate
and macro counts, and the output nets of every unit instance ``u_*``. These
come from a second elaboration of the RTL that keeps the hierarchy,
flattens each unit below itself and maps its logic for area alone. It runs
beside the flat synthesis and leaves its netlist unchanged. The floorplan
adds up the units of each band as the plan places them, scales each sum by
the factor of its band, and writes both in ``2_floorplan.txt``. It stops if
a unit has no band or a listed unit is missing from the statistics.

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 18 18

   * - unit
     - share in band A
     - synthesis area (um2)
     - flip-flops in band A
     - flip-flops in band B
   * - ``u_write_ingress``
     - 1
     - 50,814
     - 390
     - 61
   * - ``u_merge``
     - 1
     - 19,690
     - 213
     - 58
   * - ``u_read_return``
     - 1
     - 85,514
     - 766
     - 43
   * - ``u_scheduler_port``
     - 0.3
     - 225,055
     - 625
     - 1,442
   * - ``u_request_table``
     - 0
     - 217,756
     - 44
     - 1,478
   * - ``u_check_cache``
     - 0
     - 199,568
     - 354
     - 1,274
   * - ``u_registers``
     - 0
     - 40,770
     - 0
     - 373
   * - ``u_alarms``
     - 0
     - 1,735
     - 0
     - 22
   * - four reset synchronizers, ``u_clock_divider``, SRAM wrappers of
       rows M2 and N
     - 0
     - 742
     - 0
     - 8
   * - SRAM wrappers of rows S and M1
     - 1
     - 218
     - 0
     - 0

Synthesis areas are those of the release 1.1 RTL at ``REQ_ENTRIES`` = 16,
and the flip-flop counts are those of release 1.1 after detailed placement
(route_r28, ``make band-density``, which maps each flip-flop to its unit by
name or by the unit output that it drives). Every unit lies mostly in the
band that the plan gives it. The scheduler port is the one unit that the
plan splits, with its beat half in band A. That half is taken at the share
of its flip-flops in band A (625 of 2,068), since flip-flops are about two
thirds of the unit's area. The SRAM wrappers hold only the enable gates
of their macro and go with the band that the macro faces.

The units of band A add up to 223,752.5 um2 and those of band B to
618,108.3 um2. The factors are

* band A: 375,000 / 223,752.5 = 1.6760
* band B: 577,000 / 618,108.3 = 0.9335

where 375,000 um2 and 577,000 um2 are the cell areas that route_r23 placed
in each band, with the same RTL, and that set the heights in use. The
release 1.1 RTL therefore gives band A 382.67 um before rounding and the
same bands as before (380.89 um and 457.07 um), and a change of a unit's
area moves its band by the factor of that band.

The factors measured on release 1.1 itself differ. Global
placement of route_r28 put 275,210 um2 in band A and 607,898 um2 in band B,
which is 1.230 and 0.983 times the synthesis area of their units. Band A
holds more than its units because band B logic is placed there: 354 of the
1,629 flip-flops of the check-line cache. With those factors band A comes
out at 301.51 um, 79.38 um lower. Placed in that floorplan (bands_r30),
band A held only 181,534 um2, 28.1% of its free row area, and band B
692,800 um2, 47.2%, against 33.4% and 47.1% in route_r28. The check-line
cache moved back to band B, but the band A units followed it north, and
207 flip-flops of the write ingress went to band B and 73 to the pin strip.
Lowering band A therefore did not bring the bands to equal density, so the
factors keep the heights in use (design review DR-22).

Macros
------

The floorplan script finds each macro by its instance name and checks its
master, then places it from the queried sizes.

.. list-table::
   :header-rows: 1
   :widths: 16 34 8 14 14 14

   * - instance
     - master
     - orient
     - x in core (um)
     - y in core (um)
     - size (um)
   * - ``u_wbuf_lo``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - MX
     - 0
     - 45.36
     - 702.83 x 136.97
   * - ``u_wbuf_par``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - MX
     - 942.72
     - 45.36
     - 419.95 x 136.97
   * - ``u_wbuf_hi``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - MX
     - 1546.56
     - 45.36
     - 702.83 x 136.97
   * - ``u_rbuf_lo``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - R0
     - 0
     - 563.22
     - 702.83 x 136.97
   * - ``u_rbuf_par``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - R0
     - 942.72
     - 563.22
     - 419.95 x 136.97
   * - ``u_rbuf_hi``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - R0
     - 1546.56
     - 563.22
     - 702.83 x 136.97
   * - ``u_cword_0``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - MX
     - 0
     - 703.97
     - 784.48 x 118.78
   * - ``u_cpar_0``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - MX
     - 2012.64
     - 703.97
     - 236.80 x 118.78
   * - ``u_cword_1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - R0
     - 0
     - 1279.82
     - 784.48 x 118.78
   * - ``u_cpar_1``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - R0
     - 1546.56
     - 1279.82
     - 236.80 x 118.78

The flow stops at the floorplan if a macro lies outside the core, off the
5 nm manufacturing grid, in an orientation other than R0 or MX, or over
another macro.

Channels
--------

C1 lies between core x 702.83 and 942.72 (239.89 um) and C2 between
1362.67 and 1546.56 (183.89 um), aligned in rows S and M1. Because
``u_cword_0`` ends at x 784.48, the east 158.24 um of C1 stay open through
row M2 to band B. ``u_cpar_0`` stands flush east, so row M2 is free from
x 784.48 to 2012.64, over the east part of C1, ``u_rbuf_par``, C2 and the
west part of ``u_rbuf_hi``, and band B logic placed there reaches band A
through C1 and C2 directly below it.

Every net between band A and band B crosses rows M1 and M2 in C1 or C2 on
Metal2 and Metal4, since the macros block Metal1 to Metal4 and Metal3 and
Metal5 run horizontally. With ``u_cpar_0`` beside C2, as before route_r24,
row M2 left a pocket of 466 um east of it above ``u_rbuf_hi``, whose band B
cells reached band A only over ``u_cpar_0`` and ``u_rbuf_hi`` on Metal5.
Global routing then needed 50 extra iterations (route_r19, route_r23, and
route_r19k was stopped after 47), and in route_r19, 806 of 1,037 congested
gcells had no capacity, on Metal4 over ``u_rbuf_hi`` and in C2. With
``u_cpar_0`` flush east and the bands at equal density, global routing
converged in 12 extra iterations (route_r24). The router keeps 0.5 of
Metal2 and 0.4 of Metal3 in reserve; with 0.65 on Metal2 it did not
converge (route_r19).

The pin strip gives 108 horizontal tracks on Metal3 and on Metal5 each. The
90 or so south pins under ``u_wbuf_lo`` reach channel C1 along it with
Metal5 crossed by at most one strap pair.

Keep-outs
---------

Rows are cut 7.56 um (two rows) around every macro, so no cell stands
against a macro edge, and the macro pins, which lie about 1.9 um apart on
Metal2, have room for their vias and jogs. Soft blockages cover C1 and C2 in
rows S, M1 and M2, so global placement puts no logic there. Repair buffers
may still be placed in them later. Soft blockages over the free parts of row
M2 as well were tried and dropped: global routing then kept overflow
through all 50 extra iterations and gave up the trunk rule of the clock
spine (groute_r13).

Spare islands
-------------

From release 1.3 the base layers carry spare cells, so that a later fix
can be made in Metal1 to Metal5 and their vias alone. A spare island is
the same group of 24 cells everywhere:

.. list-table::
   :header-rows: 1
   :widths: 40 10 15

   * - cell
     - count
     - area (um2)
   * - ``sg13g2_sdfrbp_1``
     - 2
     - 137.9
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 4 each
     - 58.1
   * - ``sg13g2_inv_2``
     - 2
     - 14.5
   * - ``sg13g2_mux2_1``
     - 2
     - 36.3
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 2 each
     - 36.3
   * - ``sg13g2_xor2_1``
     - 2
     - 29.0
   * - ``sg13g2_buf_4``
     - 1
     - 14.5
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - 16.3
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 1 each
     - 14.5
   * - island
     - 24
     - 357.4

The cells of an island stand in two abutted rows about 47 um wide. The
``spares`` stage places them after the power grid and before global
placement, FIRM (FIXED in DEF) and ``dont_touch``, so the placer, the
tree, repair, the ECO stages and the filler leave them in place and at
their size. Every spare cell and its island's two tie nets are named
``spare_NN_*`` (``spare_pattern`` in ``tech/kit.tcl``), which no cell or
net of the design matches. Every input is tied to the island's own tie
cells (``RESET_B`` of the flip-flops high, every other input low,
including ``CLK``, ``SCE`` and ``SCD``), and every output is left open.
The scan stage, the floorplan and scan check and the tie clean-up skip the
pattern, so the spare flip-flops are in no chain.

The islands lie on a staggered grid with a pitch of 190 um: rows 190 um
apart from the middle of the south pin strip, points 380 um apart along a
row, every other row offset by 190 um, columns centred on the core. Each
point then has four neighbours 190 um away (Manhattan). An island that
does not fit at its point takes the nearest free place within half a
pitch in each direction. Macros and their halos, a strip of 40 um on
either side of the clock spine (the trunk's channel in C2) and the rows
that the tree stage reserves leave no room. Those rows are each rib row
and the row above it, computed from the macro boxes as the tree stage
computes them, and the three top rows, which hold the root buffer, the
register clock gate and its buffer. The placement blockages of C1 and C2
keep global placement out, not fixed cells, so islands may stand there.
The stage then samples every row at 10 um steps and, while a sample lies
more than 195 um from the nearest island cell (the 200 um bound less half
a step), adds one island at the free place nearest to the furthest
sample. All rows, macros and blockages are found by query.

The stage writes every spare's place to ``reports/3_spares.tsv``, and
``make check-spares`` (final database) and ``make check-spares-placed``
(detailed placement) hold the layout to it: every island complete, each
cell at its place and master, FIRM and ``dont_touch``, inputs on the
island's tie nets, outputs open, the spare area between 1.5% and 2.5% of
the logic cell area (final database only), and no logic cell centre more
than 200 um from the nearest island cell. Eight bad cases must each fail
it (a resized, a moved and a connected spare, a missing island, a cell
too far, both cells of a revision pair connected, a lost revision cell
and a spare stitched into a chain).

.. image:: spares.png

The picture (``make spare-picture``, ``flow/spare_picture.py`` on the
placed database of route_r35 and its ``3_spares.tsv``) shows the 59
islands in red over the placed cells, the grid points as blue crosses and
the revision pairs in green, north at the top. Of the 59 islands, 48 stand
at or near their grid points (those inside a macro moved to its edge) and
11 were added where the grid left rows more than 195 um from an island: at
the east and west edges of the core, below the three top rows, at the
east end of the pin strip and in channel C2 beside the spine. The spares take 21,088.8 um2 (1,416 cells).

A change that uses a spare flip-flop must route its clock from the
nearest leaf net of its domain, disconnect ``CLK``, ``D`` and, where the
change needs reset, ``RESET_B`` from the tie nets, and leave ``SCE`` and
``SCD`` tied, since the spare is in no chain. The leaf nets are clustered
to eight loads, so the clock must come from a leaf net with fewer, or
from its own new leaf buffer made of the island's ``sg13g2_buf_4``.

Metal revision
--------------

The low byte of ``ID`` is the metal revision, 0x00 in release 1.3. Each
bit comes from its own pair of ``sg13g2_tiehi`` and ``sg13g2_tielo`` in
``iecc_metal_revision``, of which only the cell that gives the bit's value
is connected. The sixteen cells stand side by side in one row, bit 0 west
and each bit's ``tiehi`` first, in the first free row below the top rows
over the mean x of the ``axi_rdata`` pins, so they lie next to the
register read logic. They are FIRM and ``dont_touch``, so tie repair and
the tie clean-up of the scan stage leave both cells of every pair. A
later revision moves a bit's connection to the other cell of its pair.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 18 12 30 40

   * - ports
     - edge
     - range in die x (um)
     - order
   * - ``arb_wd_data``, ``arb_wd_strb``, ``arb_wd_par``,
       ``arb_rr_data``, ``arb_rr_par``, ``sch_rd_data``,
       ``sch_wd_data`` (280 pins)
     - south
     - 13.44 to 2255.52, about 8.04 um apart
     - byte 0 at the west end; within each byte ``arb_wd_data``,
       ``arb_wd_strb``, ``arb_wd_par``, ``arb_rr_data``, ``arb_rr_par``,
       ``sch_rd_data``, ``sch_wd_data``
   * - other ``arb_`` and ``sch_`` ports (116 pins)
     - north
     - 804.00 to 1369.92, about 4.9 um apart
     - by name
   * - ``clk``, ``reg_clk_en``
     - north
     - 1464.00 and 1474.08
     - above C2, where the clock trunk comes down
   * - resets, ``scan_``, ``alarm_``, ``axi_`` (130 pins)
     - north
     - 1802.40 to 2257.44, about 3.5 um apart
     - by name

All pins but ``clk`` are on Metal2, 0.2 x 0.72 um (the minimum area of
Metal2), on its 0.48 um track grid. ``clk`` is a Metal4 pin of 0.4 x
0.72 um, the trunk width, on the same grid, so that the clock net reaches
the root buffer below it without Metal2. North pins keep out of the x
ranges of ``u_cword_1`` and ``u_cpar_1``, because the macros block Metal2
there.

The place of every signal port is listed in the Larache-IECC pin table,
one row per port with its direction, edge, layer, centre along and across
the edge, bus and byte lane. ``make pin-table`` writes it into
``doc/pins.rst`` with ``flow/pin_table.tcl`` from the routed database
(``final.odb``), and the table is committed with the floorplan. Pins are
placed at the floorplan and do not move afterwards, so the table must be
written again whenever the floorplan script moves a pin.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 18 14 16 14 38

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - use
   * - Metal1
     - horizontal
     - 0.44
     - one a row
     - cell rails
   * - Metal5
     - horizontal
     - 2.0
     - 52.92
     - straps over the cells
   * - Metal5
     - horizontal
     - 2.0
     - 25.2
     - straps over the macros, joined to their Metal4 pins ``VDD!``,
       ``VDDARRAY!`` and ``VSS!``
   * - TopMetal1
     - vertical
     - 4.0
     - 75.6
     - straps, which are the block's supply pins
   * - TopMetal2
     -
     -
     -
     - empty, for the chip

Each rail meets every TopMetal1 strap of its net through a via stack of 10
cuts on each of Via1 to Via4 and 4 cuts of TopVia1. The macros' supply
pins run upright on Metal4, and some cover only the lower or the upper
third of the macro (38.8 um of the single-port macros, 47.0 um of the
two-port ones), so the macro straps are 25.2 um apart to cross every pin.
``VDD!`` and ``VDDARRAY!`` both join ``VDD``. The flow stops at the power
grid if any supply pin has no net or if ``check_power_grid`` finds an
unconnected shape on ``VDD`` or ``VSS``.

The static drop is sized from the TopMetal1 pins inward. A rail between two
straps of pitch p carries a current i per um of its length, and drops
i R1 p^2 / 8 at its middle, where R1 = 0.135 / 0.44 = 0.307 ohm/um. Each
via stack carries i p, through 4 x 20 / 10 + 4 / 4 = 9 ohm with the kit's
cut resistances. At p = 75.6 um the drop is therefore
i (0.307 x 714 + 75.6 x 9) = i x 900 ohm um. The limit of 3% of 1.2 V
(36 mV) is reached at i = 40 uA/um, or a current density of
40 uA / 3.78 um = 10.6 A/mm2 under the cells (12.7 W/mm2). A power density
of 0.5 W/mm2 would drop 1.7 mV (0.14%), so the grid is not what limits the
block's drop. The drop of the chip's supply above the TopMetal1 pins is
outside this budget, and the IR check at sign-off measures the drop at the
workload's power. The Metal5 straps add a horizontal
path between the TopMetal1 straps and carry the macros' current to them.

Scan chains
-----------

Every flip-flop is mapped to ``sg13g2_sdfrbp_1`` in synthesis with SCE and
SCD tied low (placement may later size it up to ``sg13g2_sdfrbp_2``), because scan replacement crashes on this kit once the power
grid exists. After global placement the scan stage connects every SCE to
``scan_en`` and stitches eight chains, ``scan_in[k]`` to ``scan_out[k]``,
replacing the ties that the RTL puts on ``scan_out``.

Flip-flops on ``reg_clk`` form their own chains, as many of the eight as
their share of all flip-flops, with at least one. Each domain's flip-flops
are ordered along a serpentine through horizontal stripes of 40 um,
alternating west and east, and cut into equal consecutive pieces, so chains
of one domain differ by at most one flip-flop. A chain never ends on a
synchronizer's first stage (a flip-flop whose D is a constant or a port),
because its output would then reach ``scan_out`` directly. The order of
every chain is written to ``5_scan_chains.txt`` for the shift simulation.

Technology set-up
-----------------

``tech/kit.tcl`` holds the kit's paths and settings apart from the design,
and ``tech/grade.tcl`` applies the fifteen-year grade. Both read the
installed kit and copy none of its files.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - role
     - cells
     - SRAMs
   * - slow
     - slow_1p08V_125C
     - slow_1p08V_125C
   * - typical
     - typ_1p20V_25C
     - typ_1p20V_25C
   * - fast
     - fast_1p32V_m40C
     - fast_1p32V_m55C

The kit characterizes its SRAMs at -55 C for the fast corner, against
-40 C for the cells. The fast views are used as shipped, so every fast
hold figure on a macro pin rests on a macro that is 15 C colder than the
cells around it.

The grade only tightens the kit, on top of the sign-off OCV of 5% early
and late on every cell and net.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - role
     - late cell derate
     - other derates
   * - slow
     - 1.05 x 1.07 = 1.1235 on every cell
     - early 0.95 on cells and nets, late 1.05 on nets
   * - typical
     - 1.05
     - as slow
   * - fast
     - 1.05 x 1.04 = 1.092 on clock cells, 1.05 on data cells
     - as slow

The grade also sets a maximum transition of 0.9 ns on data and 0.4 ns on
clocks, and defines the trunk rule at twice the minimum width and spacing
of Metal4 and Metal5 (0.4 um and 0.42 um) for the clock tree stage.
``set_timing_derate`` has no corner of its own, so a session that loads
one corner names its role (``SIGNOFF_ROLE`` at sign-off, ``grade_role`` in
the flow), and a session that loads several gives each corner a scene with
a mode of its own and reads the constraints once for each.

Tracks are laid on the cells' grid at 0.48 um in x and 0.42 um in y on
Metal1 to Metal5. Signals and clocks route on Metal1 to Metal5. Wire
parasitics before routing come from the kit's extraction rules for a
minimum-width wire with one neighbour at minimum spacing (0.44 ohm/um and
0.135 fF/um on Metal2 to Metal5). Vias are left out of that estimate, so
placed timing reads better than extracted timing.

Flow
----

The flow is a Tcl script for each stage, run by make. Each stage writes a
checkpoint in ``build/larache_iecc`` (``BUILD_DIR`` moves it) and reruns
only when the content of one of its inputs changes. A touched file that is
unchanged reruns nothing.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - target
     - script
     - checkpoint
     - work
   * - ``synth``
     - ``flow/synth.tcl``
     - ``1_synth.v``
     - Yosys on the files of ``design.json`` at ``REQ_ENTRIES`` (default
       32), macros as black boxes, flattened, scan flip-flops, a
       delay-driven ABC script; beside it the unit statistics
       (``reports/1_synth_units.json``)
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - ``2_floorplan.odb``
     - ABC buffers removed, outline, band heights from the unit
       statistics, macros, keep-outs, pins
   * - ``pdn``
     - ``flow/pdn.tcl``
     - ``3_pdn.odb``
     - supply connections and the power grid
   * - ``spares``
     - ``flow/spares.tcl``
     - ``3_spares.odb``
     - spare islands and the metal revision's tie pairs, fixed, with their
       table (``reports/3_spares.tsv``)
   * - ``gplace``
     - ``flow/gplace.tcl``
     - ``4_gplace.odb``
     - timing- and routability-driven global placement, whose timing
       passes keep their buffering and sizing
   * - ``scan``
     - ``flow/scan.tcl``
     - ``5_scan.odb``
     - chains stitched by location, tie cells spread to their loads
   * - ``dplace``
     - ``flow/dplace.tcl``
     - ``6_dplace.odb``
     - port buffers, electrical repair and detailed placement
   * - ``place``
     - ``flow/timing.tcl``
     - ``reports/6_timing_*.rpt``
     - placed timing in both modes at the slow and fast corners, one
       session each

The scan enable and test mode are constant under the functional case
analysis, which hides their fanout from repair, so the detailed placement
stage lifts that case analysis in its own session before it buffers the
ports and repairs slew and fanout.

The floorplan, placement and scan stages read the functional constraints
at the slow corner, and the floorplan and scan checkpoints are also read
with the shift constraints. A stage
stops when a constraint command warns (most often an object that matches
nothing) or when ``check_setup`` reports anything, such as an
unconstrained endpoint. ``make check-floorplan`` holds the placed design to
the targets of this document (utilization, rows and orientations, band
heights, channels, keep-outs, macro spacing, pin sides and order, the pin
table, chains and layers) and must also fail on each case under
``tests/cases``. The floorplan stage hashes the unit statistics with the
netlist, so a change of any unit's area runs it again.
``NUM_THREADS`` (default 8) sets the threads of every OpenROAD stage.

Macros must stand at least one row height (3.78 um) apart in any
direction. The SRAMs bring their Metal4 supply pins up to their upper and
lower edges, with ``VSS!`` between ``VDD!`` and ``VDDARRAY!``, so stacked
macros that touch short VDD to VSS, and the n-wells at their corners break
NW.b1 (signoff_r20). The LEFs show no wells, so the check is decided by
distance alone, and the facing pairs of VDD and VSS pins are only counted
for its message. The pin table check compares each signal port of the
placed database with its row by direction, edge, layer and centre within
0.01 um, and also fails on a port that the table lacks or a row without a
port. The bad cases move ``u_cword_0`` down onto ``u_rbuf_lo``
(``floorplan_abutted_rows``) and ``arb_wd_par[3]`` two tracks east
(``floorplan_moved_pin``), which the south pin order check lets pass.

The band check reads the unit statistics of the build, sums the units of
each band with the shares and factors of the section Band areas, and fails
when the height of band A differs from the computed one by more than half
a row (1.89 um), which is all that rounding to the row grid allows. It
also fails when a unit has no band or a listed unit is missing. Its cases
change the statistics before the check: ``floorplan_band_unit_dropped``
leaves out ``u_registers`` (band A 398.60 um expected against 380.89 um),
and ``floorplan_band_area_scaled`` doubles the area of ``u_merge``.
