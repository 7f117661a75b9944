Design review
=============

The plan was reviewed against the requirements before design work began,
by working concrete cases through it, and a second time after the RTL
freeze. Each finding of the first review was fixed in the plan. A finding
of the second review was either already handled by the design or fixed in
the specification and the RTL. Each row names the bench run, the check or
the layout run that covers it.
The plan of release 1.2, clock gates for the register banks, was reviewed
by reading before the RTL changed. Its findings are RV12-1 to RV12-5, and
the findings carried over from release 1.1's layout are R11-1 to R11-4.
The plan of release 1.3, spare islands and a metal revision, was reviewed
by reading before the flow changed. Its findings are RV13-1 to RV13-4, and
those of the review of release 1.2 are R12-5 to R12-7. Faults found in
release 1.3's RTL are R13-1 to R13-4. Release 1.4 mends the first three
and release 1.5 the fourth.
Bench runs are named by their plusargs. The last column gives the state
of that coverage in the current tree, which is one of open, passes or
accepted. Open means that the finding is not yet met or not yet covered.
Passes means that the named test, check or run covers it and passes on
the current tree. Accepted means that the finding is left as it is, with
the reason in the row.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - DR-01
     - A ready input that is registered at the pin acts one cycle late, so
       a beat is skipped or sent twice and the rate halves.
     - serious
     - Each ready drives its own output register's load enable, with a
       two-entry skid buffer behind it. The north-pin to south-register
       paths are budgeted.
     - ``test=ready``; timing of the ready paths. The bench passes.
       Placed timing was not met in the early layouts, and sign-off's
       slack check passes on release 1.2 (signoff_r32, setup +0.260 ns).
     - passes
   * - DR-02
     - Back-to-back reads of one way kept the single-port check-word bank
       busy in every cycle, so a write's check word waited and a later
       read decoded against the old word.
     - serious
     - One check-word read for each line, held for its eight beats.
       Finished check words wait in a write-holding register that every
       check-word read compares and bypasses.
     - ``test=workload``, ``test=order``
     - passes
   * - DR-03
     - The merged beats of a partial write had no storage, and a second
       partial write of the line needed two port-B reads in a cycle.
     - serious
     - The old line lands in a reserved read-return slot. Merged beats are
       written back into the write-buffer slot through port A with ingress
       held. A later partial write of the line joins the merge and takes
       the earlier merged beat from the merge register.
     - ``test=partial``; pipeline model
     - passes
   * - DR-04
     - A full-line write issued ahead of an older read of the same line
       that waited for a read-return slot, so the read returned new data.
     - moderate
     - A write waits until every older read of the same line has been
       issued.
     - ``test=order``; message model
     - passes
   * - DR-05
     - With ``reg_clk_en`` registered before the clock gate, ``reg_clk``
       rose one core cycle late while static timing passed.
     - serious
     - ``reg_clk_en`` drives the gate's enable directly, and the gate's
       latch retimes it. The gating check is timed.
     - every bench run through its AXI master; gating check in sign-off
       timing. The bench passes, and the gating check passes in sign-off
       (signoff_r20).
     - passes
   * - DR-06
     - ``reg_rst_n`` alone returned the check-region base to its reset
       value under traffic, so write-backs overwrote data lines.
     - serious
     - Datapath settings are ``core_clk`` flip-flops reset by ``rst_n``
       only. The register reset reaches ``core_clk`` logic only through a
       synchronizer.
     - ``test=reset_reg``
     - passes
   * - DR-07
     - After ``rst_n`` alone the table reissued an id that the scheduler
       still owed, and a half-sent line absorbed the next line's beats.
     - serious
     - The arbiter and the scheduler are reset with ``rst_n`` and drop
       outstanding work. The block discards ``sch_rd`` beats in reset.
     - ``test=reset_core``
     - passes
   * - DR-08
     - Events at core rate were counted on the register clock, so two
       corrected beats in consecutive cycles counted once.
     - serious
     - Counters and logs are clocked by ``core_clk``.
     - ``test=errors``
     - passes
   * - DR-09
     - A partial write over an uncorrectable beat gave the bad bits a
       fresh check byte, so later reads returned wrong data silently.
     - serious
     - Such a beat is written with a poisoned check byte that decodes as
       uncorrectable, and the event is logged and alarmed.
     - ``test=errors``
     - passes
   * - DR-10
     - Alternating hits on both ways of a set kept each way pinned, so a
       miss to a third check line waited forever.
     - moderate
     - Once a miss waits on a set, no new request pins that set's least
       recently used way.
     - ``test=misses``; message model. The model does not check
       liveness.
     - passes
   * - DR-11
     - Above 32 entries one direction cannot hold full rate, because each
       buffer has 32 line slots.
     - moderate
     - The interface states the bound, and 32 entries is preferred. At
       the 16 entries in use, each kind keeps a quarter of the table in
       reserve instead of a fixed half, so reads may take entries beyond
       half the table, though they are sure only of their reserve
       (R13-4).
     - ``test=workload``. It passes with 1.000 read beats a cycle at 16
       entries (commit 45048c6).
     - passes
   * - DR-12
     - With ``u_cword_0`` and ``u_cpar_0`` side by side, channel C1 of row
       M1 was closed on its north side.
     - serious
     - ``u_cword_0`` is placed flush west so that about 120 um of C1 stays
       open, and ``u_cpar_0`` is placed east of C2.
     - floorplan check in CI; global-route congestion. The floorplan
       check passes, and global route is without overflow with the Metal2
       reserve at 0.5 (route_r20).
     - passes
   * - DR-13
     - A 20 um south pin strip gave too few tracks for the pins under
       ``u_wbuf_lo`` to reach a channel.
     - moderate
     - The pin strip is about 45 um deep.
     - global-route overflow of the first routed run. It passes with no
       overflow in route_r20 (1,440 overflowed edges in groute_r8).
     - passes
   * - DR-14
     - The cycle budget left out scan setup and the clock derates, so a
       path built to 6.30 ns of cell delay missed by about 0.7 ns.
     - moderate
     - 5.9 ns of underated cell delay within a band and 5.7 ns between
       bands.
     - placed slow-corner timing with scan flip-flops. Timing was
       +0.008 ns after the tree (route_r20) and -1.897 ns routed in
       sign-off (signoff_r20). The routed ECO stages closed it, and
       sign-off reads +0.260 ns on release 1.2 (signoff_r32).
     - passes
   * - DR-15
     - Scan replacement after the power grid crashes on this kit, and
       placement never saw the larger flip-flops.
     - moderate
     - Scan flip-flops are mapped in synthesis and chains are stitched by
       location after global placement.
     - floorplan and scan check in CI; scan shift simulation
     - passes
   * - DR-16
     - Macro input hold reaches about 1.2 ns at the grade's 0.4 ns clock
       transition.
     - moderate
     - Hold padding at the macro inputs is sized for 1.2 ns.
     - fast and slow hold after the clock tree and after routing. Routed
       hold is met with +0.107 ns slow and +0.018 ns fast (route_r20), and
       hold passes in sign-off (signoff_r20).
     - passes
   * - DR-17
     - A full-line write of line L, or a merged partial write, issued
       behind an older read of L while the check line stays resident. Its
       check word reaches the bank before the read's first beat returns,
       so the read's old data is decoded against the new check word.
     - serious
     - Already handled. A write issues only once every older read of its
       line has read its check word, which the read then keeps for its
       eight beats. A merged partial write is issued as a full-line write
       under the same rule. The message model holds the rule and the
       check-word contents.
     - ``test=order``; message model. It passes with full-line and
       partial writes behind an issued read at gaps of 0 to 4 cycles and
       behind a held ``sch_cmd``.
     - passes
   * - DR-18
     - Two partial writes to one beat whose old value is uncorrectable in
       DRAM. The second took its old beat from the first's slot or the
       merge register without the poison, and overwrote the poisoned beat
       with a valid check byte.
     - serious
     - Already handled. Within a chain the poison flag travels with the
       merge register. A later partial write waits on its same-line link
       until the first has issued, and then reads the line from DRAM,
       whose beat carries the poisoned check byte. A poisoned beat is
       stored with an all-zero strobe field.
     - ``test=errors``; pipeline model. It passes with the two writes in
       one chain, with the second behind a held ``sch_cmd``, and after the
       first reached DRAM.
     - passes
   * - DR-19
     - Check-line fills keep a bank busy for 8 cycles, or 16 back to
       back, while full-line writes finish a check word every 8 cycles, so
       a second check word could overwrite the first in the write-holding
       register.
     - serious
     - Already handled. The egress reads beat 7 of a line only while the
       holding register is empty. Two fills never follow back to back,
       because the miss engine handles one miss at a time. The bank
       occupancy with fills and write-backs is stated in the
       microarchitecture.
     - ``test=misses``. It passes with fills into way 0 swept over 0 to
       30 cycles against three full-line writes to way 0.
     - passes
   * - DR-20
     - With only ``rst_n`` asserted, the AXI4-Lite slave accepted a write
       of ``CHECK_BASE`` whose ``core_clk`` flip-flop the core reset held,
       so the write was lost and traffic used the default base.
     - serious
     - Fixed. ``axi_awready`` and ``axi_wready`` are also reset by a copy
       of the core reset synchronized to ``reg_clk``, so a write waits
       until the release and is accepted at most 8 core cycles after it.
     - ``test=reset_core``. On the RTL before the fix the write was taken
       during the reset and lost.
     - passes
   * - DR-21
     - A single upset in ``u_wbuf_par`` cleared the strobe of a waiting
       partial write. The merge selected the old byte and its parity under
       the same strobe, the merge parity compare passed, and the new byte
       was lost without an alarm.
     - serious
     - Fixed. Each byte's parity is stored XOR its strobe, and the port-B
       check compares data, strobe and parity together, so a flipped
       strobe raises ``alarm_memory``.
     - ``make upset`` (the testbench cannot reach the macro's bits).
       Cases a, b and e failed on the RTL before the fix.
     - passes

Floorplan change of route_r24
-----------------------------

Route_r24 set the band heights for equal density from the cell area
placed in each band of route_r23, and moved ``u_cpar_0`` from beside C2 to
the east edge of row M2. The change and the plan were reviewed by
working them against the placed databases of both floorplans, before
global routing of the new one.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 13 10

   * - id
     - finding
     - severity
     - action
     - covered by
     - state
   * - DR-22
     - The bands are not at equal density at global placement: band A
       holds 32% and band B 46% with the free parts of rows M2 and N. The
       cell area that set the heights included band B logic that had
       spilled into band A, and the free area counted for band B includes
       the blocked channel parts of row M2, the keep-outs and the gap row.
     - moderate
     - Kept. Measured on route_r28 by ``make band-density`` (cell area
       over free row area): band A 33.4% and band B 47.1% at global
       placement, 35.3% and 48.4% after detailed placement. The band
       heights were not changed, since route_r28 routes with no overflow
       at global route and no marker after the detailed route.
     - route_r28 placement
     - open
   * - DR-23
     - The band areas are typed into the floorplan script, so they do not
       follow a change of ``REQ_ENTRIES``.
     - low
     - Fixed. Synthesis writes the area of every unit
       (``1_synth_units.json``), and the floorplan sums the units of each
       band and scales the sums by one factor a band. The factors give the
       release 1.1 RTL the heights in use (band A 380.89 um). Those
       measured on release 1.1's placement (1.230 and 0.983) lowered
       band A by 79.38 um and left it at 28.1% against 47.2% in band B at
       global placement (bands_r30).
     - floorplan check ``band heights`` and ``units in bands``, with two
       bad cases; bands_r30b. It passes in bands_r30b.
     - passes
   * - DR-24
     - The power grid reports three more missing Metal5 to TopMetal1 vias
       at the east edge, two in the height of ``u_cpar_0``, as it does
       beside ``u_wbuf_hi`` and ``u_rbuf_hi``.
     - low
     - None; ``check_power_grid`` is clean.
     - sign-off grid, drc and ir of route_r24. They pass in
       signoff_r24.
     - accepted
   * - DR-25
     - The address and enable nets of the check-line cache now reach from
       ``u_cword_0`` at the west edge to ``u_cpar_0`` at the east edge, and
       the band B east macro tap of the clock tree sits at one of the two
       macros, 466 um from ``u_cpar_1``.
     - low
     - None at placement: setup into ``u_cpar_0`` has 1.51 ns (1.38 ns
       before) and its output path 0.62 ns, as before.
     - clock skew and routed timing of route_r24. They pass with skew
       0.262 ns slow and no path to ``u_cpar_0`` among the failing ones
       (route_r24, signoff_r24).
     - accepted
   * - R11-1
     - The main detailed-route pass of route_r28 left 18 shorts and 93
       spacing faults beside the trunk's via stacks below Metal4, with no
       marker from the router. Only the clean-up pass after the ECO route
       found them.
     - serious
     - Fixed. The held trunk lacked the minimum-area patches that the
       trunk pass puts at each via stack on Metal2 and Metal3, because
       the path iterator skips them. They are now held as special wiring
       with blockages of the stacks' size. The clean-up pass stays as a
       stage that must change nothing and stops if it does.
     - ``make check-droute-routing`` (sign-off's routing check on the
       main pass's database); ``make check-eco-clean-case``; trunk_r30.
       It passes on release 1.1's global route in trunk_r30, with 0 shorts
       and 0 spacing faults. It passes on route_r30 with the gates (main
       pass, 489 trunk nets) and on the release build route_r33 (main
       pass, 859 trunk nets), where the clean-up pass found 0 markers and
       changed 0 wires.
     - passes
   * - R11-2
     - The band areas are typed into the floorplan script, and clock
       gating moves each unit's area.
     - moderate
     - Fixed as DR-23.
     - floorplan check with its bad cases; bands_r30b. It passes in
       bands_r30b.
     - passes
   * - R11-3
     - The bands are not at equal density (DR-22), and the gates change
       each unit's area.
     - moderate
     - Measured on the gated design (route_r30, ``make band-density``):
       band A 24.1% and band B 46.7% of free row area at global placement,
       25.9% and 48.1% after detailed placement, against 33.4% and 47.1%
       in route_r28. The computed heights give band A one more row than
       release 1.1, but the multiplexers that the gates remove were mostly
       band A logic. Global route has no overflow, so the heights were not
       changed. The placements of route_r31, route_r32 and the release
       build route_r33 are byte for byte route_r30's, so the figures
       stand for them too.
     - route_r30 placement and global route; route_r31 to route_r33
     - open
   * - R11-4
     - Hold at the fast corner was +0.028 ns in the flow and +0.048 ns in
       sign-off on release 1.1, and leaf-level gates change the insertion
       delay of some branches.
     - moderate
     - Hold is repaired at the tree stage with 0.05 ns of margin at every
       corner, and the delay cells count against the area target.
     - route_r30: sign-off's slack check on the final database. It
       passes on route_r30 (so_final_r30) with hold +0.032 ns fast, +0.115
       typical and +0.142 slow, and a cell area of 897,232 um2 routed. It
       passes on route_r32 (signoff_r32) with hold +0.056 ns fast, +0.122
       typical and +0.166 slow, and a cell area of 937,323 um2.
     - passes
   * - RV12-1
     - A gate hung on a tap like a flip-flop adds its delay to every
       register behind it and unbalances the gated branches.
     - serious
     - Each gate stands in place of a leaf buffer. The tree is built in
       two passes, the second with a stand-in flop at each leaf buffer and
       each gate, and free leaf buffers are sized to the gated arrival. A
       gate whose flops spread over more than 120 um (half perimeter) is
       cloned, one copy a cluster, because the placer spreads a lane's
       flops by their data and one gate cell cannot drive the wire.
     - arrival figures of ``flow/backend_timing.tcl``; route_r30. Routed
       route_r30 has a register skew of 0.779 ns slow and 0.338 ns fast
       (flow's extraction), against bars of 0.523 and 0.234 ns, and the
       gated and free means are 1.487 and 1.406 ns slow. Without the early
       leaves and with the capacitance bound of R12-1, the tree stage of
       cts_r31 reads 0.441 and 0.219 ns, and routed route_r31 reads 0.394
       and 0.212 ns (flow's extraction), within the bars. Both ends are
       gated registers (``make arrival-ends``). The bars are met on
       route_r31 and on route_r32, with 0.395 and 0.212 ns and the same
       ends. They are met on the release build route_r33, whose final
       database is route_r32's byte for byte.
     - passes
   * - RV12-2
     - A gate enable that misses one load condition is proved equal to
       the new RTL and may pass the bench.
     - serious
     - Release 1.2 is proved equal to release 1.1 by sign-off's equiv
       against fb50cad's synthesized netlist, which make builds from that
       commit (``make equiv-release-1.1``).
     - ``make equiv-release-1.1``. It passes on route_r30's tree-stage
       and final databases, where 7,155 registers, their clocks and
       resets, 228 outputs and 2,336 macro inputs are proved with nothing
       unproved. It passes on the release build route_r33's final
       database in its ``make signoff``, where every point is proved.
     - passes
   * - RV12-3
     - The gate cell cannot drive a trunk net, so a gate that drives leaf
       buffers needs a buffer and adds trunk nets and via stacks.
     - moderate
     - Every gate drives flip-flops directly. The trunk report fails a
       gate that drives a clock cell (bad case
       ``trunk_gate_drives_buffer``).
     - route_r30: 549 gates and 347 clones, 896 gate output (leaf) nets,
       246 trunk nets feeding gates, 489 trunk and 1,431 leaf nets in all
       (287 and 942 in route_r28), global-route overflow 0. It passes on
       route_r30's final database, where 0 of 4,228 trunk segments failed
       and the gate case was caught.
     - passes
   * - RV12-4
     - Holding the via stacks as fixed wire cannot protect them, since the
       router moves other wires into fixed wire.
     - moderate
     - The stacks are held as special wiring with blockages (R11-1).
     - ``make check-droute-routing``. It passes as R11-1 does.
     - passes
   * - RV12-5
     - A power bar set before any measurement may be out of reach, and a
       gate on a narrow or busy bank costs more than it saves.
     - moderate
     - The bar is 10% (75.6 mW). Release 1.1's power was split first
       (power_r28), with an idle figure from a variant of the sign-off
       configuration, and the saving of each bank estimated with the
       gate's own clock power.
     - power_r28; sign-off power of the routed build. The estimate is
       60.3 mW (55.0 mW with each gate in place of a leaf buffer), and
       idle is 65.244 mW on release 1.1. The final database of route_r30
       draws 55.301 mW at the workload (so_final_r30) and 33.174 mW idle.
       Release 1.2 draws 65.843 mW at the workload against the bar of
       75.6 mW, and 43.497 mW idle (power_r32).
     - passes
   * - R12-1
     - A drive-1 gate driving its lane's flip-flops, and the sg13g2_buf_1
       free leaves sized to arrive with the gates, give clock edges slower
       than sign-off allows.
     - serious
     - Smaller clusters for the gates: every gate whose net is estimated
       over 22 fF at the tree stage is split again with a new copy (1,785
       gates from 549), and free leaf buffers are sized within 0.115 ns of
       estimated transition at the slow corner, a bound read against
       route_r30's routed typical transitions (runs/cts_r31.rst).
     - sign-off's ``clocks`` check on route_r30 (so_final_r30) and on
       route_r31 (signoff_r31); tree-stage estimate of cts_r31. It passes
       on route_r31 (clocks 13 of 13 in signoff_r31) and on route_r32
       (signoff_r32, largest clock-pin transition 127.0 ps at the typical
       corner), where route_r30 read 249 ps at the typical corner against
       at most 150 ps, with 2,909 of 7,155 register clock pins over. The
       extra gates and trunk nets raise the clock tree's power from 15.387
       to 25.534 mW at the workload.
     - passes
   * - R12-2
     - The ECO stage and the slew-fix stage look up the pins that timing
       reports over a limit by name in odb. Flat instance names with
       brackets (the bank clock gates, ``g_slot[18].g_lane[3]``) are kept
       escaped there, and a macro's bus pin is not a name with brackets:
       the ECO skipped such pins without a word, and the slew fix stopped.
     - serious
     - ``flow/pin_names.tcl``: the reported name is tried as it is and
       then with its instance's brackets escaped, and the STA pin of an
       odb pin is found by port name among its instance's pins. Both
       stages stop on a pin that is neither a cell pin nor a port.
     - route_r31's slew-fix stage (stopped at 2b45852 and b79dc98,
       passed at 8c8af81); ``flow/eco.tcl`` on a copy of route_r31's
       main-pass database. The slew fix repaired 3 drivers on route_r31
       and left no pin over a limit. The ECO with the lookup sized 9
       drivers and left 1 slow-corner slew pin, where route_r31's ECO,
       without it, sized 8 and left 5. The ECO fix (7dbdadf) came after
       route_r31's ECO ran.
     - passes
   * - R12-3
     - The tree stage's second splitting pass (R12-1) walked the gates in
       the order of a Tcl array keyed by the gates' odb handles, whose
       text holds their addresses and so changes from run to run. The
       order of the splits named the copies and set the order of the new
       instances in the database, which the tree builder follows, so two
       builds of one commit gave different trees.
     - moderate
     - The pass walks the gates in the order of their names (b056656).
     - two clean builds of 7f00135 (route_r31's flow): equal placements,
       but ``7_0_leaves.odb`` differed (same instances and places, other
       copy names and order); at b056656 the leaf stage and the upper tree
       stage, run twice on one placement at eight threads, gave the same
       MD5. Route_r31 was built before the fix, so release 1.2's clean
       builds have a tree of their own (same counts within 3 buffers).
       Route_r32 and route_r33, two clean builds of the fixed flow, gave
       the same databases byte for byte.
     - passes
   * - R12-4
     - The slew-fix stage, the last ECO stage, stopped on any clock net
       that its changes touched. With the bank gates, a flip-flop that
       drives a long signal net sits on a gated leaf net, so sizing it up
       stopped the stage (route_r32 at b056656: scan flip-flop
       ``sch_wd_data[15]`` behind a copy of the gate of
       ``g_sch_wd_data_lane[1]``).
     - moderate
     - A clock leaf net, which the main pass routes like any signal net,
       may be routed again; a trunk net still stops the stage (53e2a76).
     - route_r32's slew fix after the move; the bad case
       ``tests/cases/eco_fix_trunk_touch.txt`` by hand on a copy of its
       ``9_eco_clean.odb``. Route_r32's stage resized the two drivers,
       routed 9 nets again (1 clock leaf net) and left no pin over a
       limit. The case stopped the stage on the trunk net
       ``clknet_3_7_0_clock_tap_b_east_1``. The release build route_r33
       ran the stage once, from a clean checkout, with the same pins and
       the same database as route_r32.
     - passes
   * - R12-5
     - The clock tree document's section on latency and skew gave release
       1.2's figures and then a table from route_r28 (commit 6a01c74)
       without a heading that said so.
     - minor
     - The route_r28 table stands under a heading of its own for release
       1.1's tree.
     - doc/clock_tree.rst, Latency and skew
     - passes
   * - R12-6
     - The state column of RV12-1 read "open" while its text said the bar
       was met on route_r31 to route_r33.
     - minor
     - Every state is one of open, passes or accepted, and the evidence
       stands in the column before it.
     - this table
     - passes
   * - R12-7
     - The gates split to 22 fF (R12-1) raised the routed power from
       55.301 mW (route_r30) to 65.843 mW (route_r32), and the 857 tree
       buffers draw 13.864 mW against 6.327 mW in release 1.1.
     - moderate
     - Not changed in release 1.3, whose tree is built as in release 1.2.
       The spare flip-flops' clock pins are tied low, so they add no clock
       load and their share of the power is their leakage and the tie
       nets' (power table of release 1.3 in runs/power_r35.rst).
     - ``make power-split`` on the release builds
     - open
   * - RV13-1
     - The scan stage collects every register with ``all_registers
       -cells``, which takes the spare flip-flops too. On a dont_touch
       spare odb refuses to reconnect SCE, and without the mark the spares
       are stitched, while the floorplan and scan check requires every
       ``sg13g2_sdf*`` cell to be chained.
     - serious
     - One name pattern for every spare (``spare_pattern``, ``spare_*``),
       skipped by the scan stage and both scan checks. The floorplan and
       scan check requires every spare flip-flop to be out of the chains
       and off ``scan_en``.
     - scan stage and floorplan and scan check on the placed database with
       the islands; the case ``floorplan_spare_stitched`` (a spare at the
       end of chain 0), which fails "spare flops unchained", "every flop
       chained" and "eight chains"; ``spares_scan_stitched`` of
       ``make check-spares``. The stage stitched 8 chains of 7,155
       flip-flops on route_r34 and route_r35, and the checks passed with
       their cases.
     - passes
   * - RV13-2
     - The scan stage runs ``repair_tie_fanout`` and then destroys every
       tie cell without a load, which would take the unconnected cell of
       every revision pair, and tie repair would replace the connected
       ones.
     - serious
     - The pairs and the islands' ties are FIRM and dont_touch, which tie
       repair leaves alone, and the clean-up skips dont_touch ties and the
       spare pattern.
     - ``make check-spares-placed`` and ``make check-spares`` (revision
       pairs present, fixed, abutting and one connected, revision equal to
       the RTL's), with the cases ``spares_revision_lost`` and
       ``spares_revision_both``. On route_r34's placed database and on
       route_r35's placed and final databases all eight pairs are in place
       and give 0x00, and both cases are caught.
     - passes
   * - RV13-3
     - A tied clock pin is reported unclocked by ``check_setup``, on which
       the flow's constraint reader stops; a pin on ``clk`` would be moved
       by the tree stage, which odb refuses on a dont_touch instance, and
       would cost about 0.5 to 0.7 mW of clock power.
     - serious
     - Clock pins tied low. The reader takes the list of unclocked
       register pins out of ``check_setup``'s report only when every pin
       in it is the clock pin of a spare flip-flop.
     - every stage's constraint check with the islands (route_r34 through
       the tree, route_r35 to GDS); ``make check-constraints-reader`` with the case
       ``constraints_functional_unclocked`` (one functional flip-flop
       clocked from a spare tie net), which stops the reader with 119
       unclocked pins
     - passes
   * - RV13-4
     - The tree stage places rib buffers, taps and macro taps FIRM on the
       rib rows and the row above each, and steps only past clock cells
       placed before it, so an island there would overlap a tap.
     - moderate
     - The islands leave out each rib row and the row above it, computed
       from the macro boxes as the tree stage computes them, and the three
       top rows of the clock root.
     - placement checks of the tree and route stages; the stage's table
       of skipped points. The tree stages of route_r34 and route_r35 and
       the route stages of route_r35 passed with the islands, and so did
       sign-off's placement check on route_r35 (signoff_r35). No grid
       point was skipped; the table lists each island's move from its
       point.
     - passes
   * - R13-1
     - The write readies were cleared at once by the core reset's
       synchronizer on ``reg_clk``. With ``rst_n`` falling up to 1.9 ns
       before a handshake edge and the master seeing the outputs 2 ns
       late, the master took the write and the slave did not, so no B
       response ever came and the write channel hung until
       ``reg_rst_n``.
     - serious
     - The readies, ``CHECK_BASE`` and the arms take ``rst_n`` from
       ``iecc_reset_seen``, whose output changes only at ``reg_clk``
       edges. The one write that can be taken after the fall is held and
       written after the release.
     - ``tests/axi_reset_handshake`` (13 sub-cases; 6 failed on release
       1.3) and its case; the testbench's power-on and ``reset_core``
       writes
     - passes
   * - R13-2
     - When one entry was free, the last entry went to the write port only
       in cycles with ``turn`` set and to the read port only with it
       clear, and an idle port's registered ready locked in phase with
       ``turn``. A port working alone got ``REQ_ENTRIES - 1`` entries, and
       reads alone lost full rate an entry early.
     - moderate
     - The last entry goes to the kind that has a command waiting, and
       alternates only while both have, or neither.
     - ``tests/table_alone`` (15 of 16 and 47 of 48 reads on release 1.3,
       16 and 48 now) and its case
     - passes
   * - R13-3
     - Elsewhere a reset reached, without a clock edge, flip-flops read by
       logic that it does not clear: the logs copied report addresses that
       ``rst_n`` cleared at once, the injection masks of ``sch_wd_data``
       and the read-return parity read ``INJECT_BIT`` and arms that
       ``reg_rst_n`` cleared at once, ``axi_rdata`` read ``CHECK_BASE`` and
       the arms, and ``reg_rst_n`` could make a write pulse for
       ``CHECK_BASE``.
     - moderate
     - Report fields without a reset, copied on enables without a reset;
       logs loaded from the captured event bits and the copies; settings
       and the write toggle pair cleared at clock edges.
     - ``make reset-crossings``: 59 crossings not accepted on release
       1.3's RTL, none now, with 47 accepted and their reasons; two cases
     - passes
   * - R13-4
     - With both ports busy and write commands offered ahead of their
       beats, the freed entries went to reads or writes by the cycle in
       which they met waiting commands, because ``turn`` changed every
       cycle while entries free at the line period. Writes waiting for
       their beats held the rest of the table, and at 16 entries reads
       kept only their reserve in some start cycles (0.372 beats a cycle
       at a round trip of 64 cycles). With the last entry shared, an offer
       that waited for a read-return slot held back writes at 48 entries,
       and write picks moved the round-robin pointer back past reads that
       waited for a slot, so the highest entries starved.
     - moderate
     - ``turn`` passes to the other kind only when the last entry is given
       out. While reads wait, at most three accepted writes may wait for
       their beats. A command is picked only with a slot or queue place
       left for it, and the pointer moves only on picks made while reads
       may be picked.
     - ``tests/table_both``: 44 runs at 16 and 48 entries, rate at a round
       trip of 4 x ``REQ_ENTRIES`` from 12 start cycles, read ages with
       more reads held than slots, and reads at full rate beside write
       beats at half rate; it fails on release 1.4's RTL, and four cases,
       one for each part of the mend, are caught
     - passes
