# Larache-IECC

Larache-IECC is the inline-ECC datapath of the DRAM controller of an
automotive SoC. It sits between the port arbiter and the DDR2 scheduler,
adds a (72,64) SEC-DED check byte to every 64-bit beat, keeps the check
bytes inline in DRAM and caches 64 check lines on chip, so full-line
writes and reads that hit the cache cost no extra DRAM traffic. Byte
parity is predicted through the encoder, the decoder and the merge and
compared at each stage. The block is implemented on IHP SG13G2 for
137 MHz at the slow corner under the fifteen-year grade, with ten SRAM
macros.

![routed layout](doc/layout_routed.png)

The picture shows the routed design of release 1.7, route_r43
(flow/picture.py, `make picture-routed`), north at the top: the second
check-word bank in row N, band B, the first bank in row M2 (`u_cword_0`
west, `u_cpar_0` east), the read-return buffer in row M1 one row below
it, band A, and the write buffer in row S at the bottom.

**Release 1.7 is signed off.** A `make signoff NUM_THREADS=12` from a
clean checkout of 315bd9b, with empty build and home folders, built the
layout and passed the project checks before the new strict antenna
check with their bad cases. That check failed for a fault of its own
script (KLayout wrote no report to a relative path and still exited with
0), and the make was stopped during the parts after it. The same clone, at 347c999, which changes only that
script and a document, ran the whole make again: no stage was rebuilt,
every part passed, and sign-off gave SIGNOFF PASS, 29 checks, record 19
of 19 (release 1.5's), with make exit status 0 (route_r43,
runs/route_r43.rst).
The record was then renewed from route_r43's final database (398daa6),
and `signoff run --release` from this repository at 398daa6 on that
database gives SIGNOFF PASS, 30 checks, with the lock (3 of 3) and the
renewed record (19 of 19). `signoff/pending` is empty.

Release 1.7 mends antenna faults at the SRAMs that sign-off does not
show. The router's antenna check reads an SRAM through its abstract, so
it sees neither the macro's own wires and gates nor which metal layer
joins a driver to a net. In release 1.6 the net into
`u_cpar_0.u_sram/A_ADDR[5]` breaks the kit's antenna limit in the GDS,
227 against 200 on Metal4 (measured with the strict deck below on a
clean build of 71ca2bc; that build was not repeated here). The
flow now puts an `sg13g2_antennanp` beside every signal input of the ten
SRAMs and beside every cell input that an SRAM output drives, before the
global route and again after every repair that can add such a pin
(`flow/macro_diodes.tcl`): 2,637 diodes for 2,650 pins, each pin with one
of its net within 60 um (59.34 um at most, 2,255 pins within 30 um;
`doc/diodes.png`, `doc/diodes_cpar0.png`). Two new project checks in `make
signoff` judge it. `check-macro-diodes` finds every such pin served on
the final database, and both its cases are caught. `check-antenna-strict`
runs the kit's antenna deck, made strict so that a driver or diode counts
only from the layer that joins it, on the GDS with the SRAMs' layout
inside: 0 markers. Its plate case is flagged and the same plate with a
diode passes. The same check on a copy of the final layout with the
2,637 diodes taken out gives 246 markers (52 at Metal5, 32 of them inside
`u_wbuf_lo.u_sram`). The RTL is release 1.6's.

| release 1.7 target | required | measured | commit, run |
|---|---|---|---|
| antennas at the SRAMs | no net breaks the kit's antenna rule in the GDS with the macros' layout inside, each driver or diode counted only from the layer that joins it | `check-antenna-strict`: 0 markers on 31 rules (246 with the block diodes taken out); `check-macro-diodes`: 2,650 of 2,650 pins with a diode within 60 um; cases caught; sign-off's antenna check 0 nets | 347c999, route_r43 |
| setup | not below +0.16 ns in sign-off, slow corner | +0.293 ns (release 1.6: +0.289) | 347c999, route_r43 |
| hold, recovery, removal | not negative at every corner | hold +0.050 ns fast, +0.143 typical, +0.152 slow; output hold +0.041 ns (`axi_rdata[2]`, shift, fast); removal +0.247 ns fast, recovery +0.883 ns slow | 347c999, route_r43 |
| register skew | at most 0.523 ns slow, 0.234 ns fast | 0.384 ns and 0.198 ns (release 1.6: 0.387 and 0.200) | 347c999, route_r43 (`make arrival-ends`) |
| power at the workload | at most 66.50 mW | 64.685 mW (release 1.6: 64.643); idle 42.987 mW; leakage 0.014 mW | 347c999, route_r43 |
| standard-cell area | logic cells without spares at most 946,696 um2 (release 1.3's bar) | not met: 961,537.6 um2 without the 21,088.8 um2 of spares, of which 14,344.7 um2 are the 2,637 block diodes; 947,192.9 um2 without them, 497 um2 (0.05%) over; 982,626.4 um2 in all (release 1.6: 969,279.7), 54.8% of the core with the macros | 347c999, route_r43 |
| outline, pins, macros, layers, static drop | as locked | unchanged; IR 0.594 mV VDD, 0.701 mV VSS | 347c999, route_r43 |
| trunk report and project checks | pass, every bad case caught | trunk 0 of 7,067 segments; every part of `make signoff` passed with its cases | 347c999, route_r43 |
| bench, mutants, coverage, gate-level simulation | locked bench, locked bars | bench 15 of 15; 26 of 30 mutants (survivors 5, 17, 24, 26), 20 of 20 in control; 99.655% of lines, 98.680% of branches; gate-level 24 of 24 | 347c999, route_r43 |
| sign-off | clean `make signoff` gives SIGNOFF PASS, make exits 0; `--release` passes with lock and renewed record | route_r43: SIGNOFF PASS, 29 checks, record 19 of 19 (release 1.5's), make exit 0; `--release` with the lock and the renewed record: SIGNOFF PASS, 30 checks, lock 3 of 3, record 19 of 19 | 347c999, route_r43; 398daa6, release_r43 |

The logic area misses release 1.3's bar by more than in release 1.6,
since the 2,637 block diodes are standard cells. Without them it misses
by 497 um2. No change was made to recover it.

Release 1.6, below, carries that antenna fault and stays buildable from
c509d9a.

**Release 1.6 passes sign-off.** `signoff run --release` from this
repository at c509d9a, on the final database of route_r41 with its ECO,
gives SIGNOFF PASS, 30 checks, with the lock (3 of 3) and the record
(19 of 19) (runs/route_r41.rst). The record is release 1.5's and was not
renewed. Unlike release 1.5, release 1.6 has no single clean `make
signoff` behind it. Its make began from a clean checkout of 6ac2e0f
with empty build and home folders and stopped in the global route, whose
incremental session reported congestion without writing its report. From
54d135d the stage routes again from scratch after timing repair and
counts the overflow there (none), and the same clone resumed the make at
54d135d from the global route, the earlier stages keeping their hashes.
Every project check of that make passed with its bad cases caught. Its
sign-off then failed one design-rule check, a Metal2 notch of 0.205 um
(M2.b, 0.21 um) in the net `u_check_cache.tag[964]`, where the ECO route
had stepped 5 nm sideways into a via and the router's own check saw
nothing. From c509d9a the ECO stage routes the nets named in
`flow/eco_fix_nets.txt` again, and on a copy of the build folder it
rerouted that one net, with no marker and unchanged timing. The four
project checks that read the final database (spares, trunk, open clock
nets, idle power) passed again on the ECO's result. `signoff/pending` is
empty.

Release 1.6 mends the read rate alone at 48 entries (runs/mends_r41.rst).
Release 1.5 held reads alone at one beat per cycle only up to a round
trip of 241 cycles at 48 entries, one below the 242 that release 1.4
stated and met, because a read-return slot counted only from the cycle of
its release while a pick is offered a cycle later. The read return and
the merge now give the table each release one cycle ahead, when it is
certain, so the next read is taken in the cycle after the release and
still never waits at the offer (Larache-IECC microarchitecture, Lookups,
pins and issue). `tests/read_rate` in `make ci` and `make signoff`
asserts full rate at 107 cycles at 16 entries and 242 at 48. It fails on
release 1.5's RTL (5 of 6 sub-cases, 5,976 beats of 6,000 at 242 cycles)
and passes on 6ac2e0f (6 of 6), and its case is caught. The layout is a
new run from RTL. The one ECO is part of the flow and runs in every build,
and no metal change was made. Release 1.5 still builds from 0bc7aff.

| release 1.6 target | required | measured | commit, run |
|---|---|---|---|
| read rate alone | one beat per cycle up to a round trip of 107 cycles at 16 entries and 242 at 48 (release 1.4's bound) | `tests/read_rate` 6 of 6 (release 1.5: 5 of 6), case caught; `rate.sh` 107 and 242 cycles, 0.817 beats a cycle at 300 | 6ac2e0f, route_r41; mends_r41 |
| request table with both ports busy | as release 1.5 | `tests/table_both` 188 of 188, four cases caught; both directions at full rate up to 74 cycles at 16 entries and 242 at 48 (release 1.5: 240) | 6ac2e0f, route_r41; mends_r41 |
| request table with one port alone, write handshake, reset crossings | as release 1.5 | `tests/table_alone` 8 of 8; `tests/axi_reset_handshake` 13 of 13; 47 crossings, all accepted; crossings 3 of 3 | 6ac2e0f, route_r41 |
| setup | not below +0.16 ns in sign-off, slow corner | +0.289 ns (release 1.5: +0.193) | c509d9a, release_r41 |
| hold, recovery, removal | not negative at every corner | hold +0.037 ns fast, +0.123 typical, +0.109 slow; output hold +0.039 ns (`axi_rdata[2]`, shift, fast); removal +0.251 ns fast, recovery +0.866 ns slow | c509d9a, release_r41 |
| register skew | at most 0.523 ns slow, 0.234 ns fast | 0.387 ns and 0.200 ns (release 1.5: 0.453 and 0.207), before the ECO | 54d135d, route_r41 |
| power at the workload | at most 66.50 mW | 64.643 mW (release 1.5: 65.761); idle 42.992 mW (44.125); leakage 0.014 mW | c509d9a, release_r41, eco41 |
| standard-cell area | logic cells without spares at most 946,696 um2 (release 1.3's bar) | not met: 948,190.9 um2 without the 21,088.8 um2 of spares (release 1.5: 950,910.7), 969,279.7 um2 in all; 54.4% of the core with the macros | route_r41, release_r41 |
| outline, pins, macros, layers, static drop | as locked | unchanged; IR 0.574 mV VDD, 0.713 mV VSS | c509d9a, release_r41 |
| trunk report and project checks | pass, every bad case caught | trunk 0 of 7,024 segments; 3,188 clock nets joined; every part of `make signoff` passed with its cases before the ECO, and the four that read the final database passed again after it | 54d135d, route_r41; c509d9a, eco41 |
| bench, mutants, coverage, gate-level simulation | locked bench, locked bars | bench 15 of 15; 26 of 30 mutants (survivors 5, 17, 24, 26), 20 of 20 in control; 99.655% of lines, 98.680% of branches; gate-level 24 of 24 | c509d9a, release_r41 |
| sign-off | SIGNOFF PASS with lock and record | `--release`: SIGNOFF PASS, 30 checks, lock 3 of 3, record 19 of 19 (release 1.5's); no clean `make signoff` of c509d9a was run | c509d9a, release_r41 |

The logic area still misses release 1.3's bar, by 1,495 um2 (0.16%).
Synthesis gave 860 um2 more than release 1.5 (822,065.5 against 821,205.1
um2), and placement and repair gave less. No change was made to recover
it.

Release 1.5, below, carries the read-rate fault that release 1.6 mends,
and stays buildable from 0bc7aff.

**Release 1.5 is signed off.** One `make signoff NUM_THREADS=12` from a
clean checkout of 0bc7aff, with an empty build folder and an empty home
folder, gave SIGNOFF PASS, 29 checks with the record (19 of 19), every
project check passing with its bad cases caught, and make exit status 0
(route_r40, runs/route_r40.rst). The record it compared was release
1.4's, and every figure lay within its 2%. The record was then renewed
from route_r40's final database (76e143e), and `signoff run --release`
from this repository on that database gives SIGNOFF PASS, 30 checks, with
the lock (3 of 3) and the renewed record (19 of 19) (runs/signoff_r40.rst).
`signoff/pending` is empty.

Release 1.5 mends the request table with both command ports busy
(runs/mends_r40.rst, doc/design_review.rst R13-4). With write commands
offered ahead of their beats, release 1.4 held reads to their quarter
reserve in some start cycles, 0.37 beats a cycle at a round trip of
4 x `REQ_ENTRIES` cycles. Reads and writes now both move one beat per
cycle at that round trip from any start cycle, at 16 and at 48 entries
(doc/interface.rst, Throughput and latency), and `tests/table_both` in
`make ci` asserts it. It fails on release 1.4's RTL (30 of 188
sub-cases) and passes on 0bc7aff (188 of 188). The layout is a new run
from RTL. No ECO or metal change was made for this fault, so none is
kept. Release 1.4 still builds from 66884e2.

| release 1.5 target | required | measured | commit, run |
|---|---|---|---|
| request table with both ports busy | one beat per cycle in each direction at a round trip of 4 x `REQ_ENTRIES`, from every start cycle, with writes offered ahead of their beats, at 16 and 48 entries; reads live with more held than read-return slots | `tests/table_both` 188 of 188 (release 1.4: 158 of 188), four cases caught; full rate in both directions up to 74 cycles at 16 entries and 240 at 48 (`rate_both.sh`) | 0bc7aff, route_r40; mends_r40 |
| request table with one port alone | every entry; reads alone at full rate for an entry lifetime of 8 x `REQ_ENTRIES` cycles | 16 of 16 and 48 of 48 reads, 16 of 16 writes (32 of 48 at the write buffer's slots); full rate up to a round trip of 107 cycles at 16 entries, 241 at 48 (release 1.4: 242) | 0bc7aff, route_r40; mends_r40 |
| write handshake, reset crossings | as release 1.4 | `tests/axi_reset_handshake` 13 of 13; 47 crossings, all accepted; crossings 3 of 3 | 0bc7aff, route_r40, signoff_r40 |
| setup | not below +0.16 ns in sign-off, slow corner (release 1.3's bar) | +0.193 ns (release 1.4: +0.177) | 0bc7aff, signoff_r40 |
| hold, recovery, removal, clock gating | not negative at every corner | hold +0.053 ns fast, +0.114 typical, +0.146 slow in the functional mode; smallest +0.023 ns, output hold of `axi_rdata[2]` in shift at the fast corner; removal +0.261 ns fast, recovery +0.995 ns slow | 0bc7aff, signoff_r40 |
| register skew | at most 0.523 ns slow, 0.234 ns fast (routed, flow's extraction) | 0.453 ns and 0.207 ns (release 1.4: 0.298 and 0.153) | 0bc7aff, route_r40 |
| power at the workload | at most 66.50 mW (release 1.3's bar) | 65.761 mW (release 1.4: 66.562); idle 44.125 mW (44.171); leakage 0.014 mW | 0bc7aff, signoff_r40, route_r40 |
| standard-cell area | logic cells without spares at most 946,696 um2 (release 1.3's bar) | not met: 950,911 um2 without the spares, 21,089 um2 of spares, 971,999 um2 in all (release 1.4: 948,296 without); 54.5% of the core with the macros | 0bc7aff, route_r40, signoff_r40 |
| outline, pins, macros, layers, static drop | as locked | unchanged; IR 0.543 mV VDD, 0.664 mV VSS | 0bc7aff, signoff_r40 |
| trunk report and project checks | pass, every bad case caught | trunk 0 of 7,169 segments; 3,296 clock nets joined; every part of `make signoff` passed with its cases | 0bc7aff, route_r40 |
| bench, mutants, coverage, gate-level simulation | locked bench, locked bars | bench 15 of 15; 26 of 30 mutants (survivors 5, 17, 24, 26), 20 of 20 in control; 99.653% of lines, 98.671% of branches; gate-level 24 of 24 | 0bc7aff, signoff_r40 |
| sign-off | clean `make signoff` gives SIGNOFF PASS, make exits 0; `--release` passes with lock and renewed record | route_r40: SIGNOFF PASS, 29 checks, record 19 of 19, make exit 0; `--release` with the lock: SIGNOFF PASS, 30 checks | 0bc7aff, route_r40; 76e143e, signoff_r40 |

The logic area misses release 1.3's bar by 4,215 um2 (0.45%). Synthesis
of the mended table gave 1,181 um2 more than release 1.4's (821,205
against 820,024 um2), and the rest came from placement, the tree and the
repair stages. No change was made to recover it.

Release 1.4, below, carries the request-table fault that release 1.5
mends, and stays buildable from 66884e2.

**Release 1.4 is signed off.** One `make signoff NUM_THREADS=12` from a
clean checkout of 66884e2, with an empty build folder and an empty home
folder, gave SIGNOFF PASS, 29 checks with the record (19 of 19), every
project check passing with its bad cases caught, and make exit status 0
(route_r39, runs/route_r39.rst). Every stage database and the final
database are byte for byte those of route_r38, and the GDS differs only
in its header dates. The record is that of route_r38, a working build of
8b255a7 (the same flow and RTL) carried to GDS, and
`signoff run --release` from this repository on route_r38's final
database gives SIGNOFF PASS, 30 checks, with the lock (3 of 3) and the
record (19 of 19) (runs/signoff_r38.rst). `signoff/pending` is empty.

Release 1.4 mends three faults of release 1.3's RTL, each with a check in
`make ci` that fails on release 1.3 and passes now (runs/mends_r37.rst,
doc/design_review.rst R13-1 to R13-3): a fall of `rst_n` just before a
register write's handshake edge could hang the AXI4-Lite write channel,
a command port working alone got only `REQ_ENTRIES - 1` entries of the
request table, and resets reached the logs, the injection masks and
`axi_rdata` between clock edges. Synthesis keeps the reset synchronizers
as modules until they are mapped, so that the first stages of two
synchronizers on `reg_clk` stay apart, as sign-off's crossings check
requires. The first build of the mends, route_r37 at 531319c, failed that
check because flat synthesis had merged them (runs/route_r37.rst).

The table holds release 1.4 to release 1.3's bars. Two of them are
missed: power at the workload by 0.062 mW (0.09%) and the logic area
without spares by 1,600 um2 (0.17%). Against route_r37, which had the
same RTL, synthesis gave 1,737 um2 more and the tree stage 23 more gate
copies, and the clock power rose by 0.54 mW (runs/signoff_r38.rst).
No change was made to recover either figure.

| release 1.4 target | required | measured | commit, run |
|---|---|---|---|
| write handshake across a core reset | master and slave see the same handshake, one B response per write, outputs only at `reg_clk` edges | `tests/axi_reset_handshake` 13 of 13 (release 1.3: 7 of 13), case caught | 66884e2, route_r39; mends_r37 |
| request table with one port alone | every entry; reads alone at full rate for an entry lifetime of 8 x `REQ_ENTRIES` cycles | 16 of 16 and 48 of 48 reads, 16 of 16 writes (32 of 48 at the write buffer's slots); full rate up to a round trip of 107 cycles at 16 entries (release 1.3: 99) | 66884e2, route_r39 (entries); 531319c, mends_r37 (rate) |
| reset crossings | none but those accepted with a reason; sign-off's crossings check passes | 47, all accepted (release 1.3: 59 not accepted); crossings 3 of 3 | 66884e2, route_r39, signoff_r38 |
| setup | not below +0.16 ns in sign-off, slow corner (release 1.3's bar) | +0.177 ns (release 1.3: +0.342) | 8b255a7, signoff_r38; route_r39 |
| hold, recovery, removal, clock gating | not negative at every corner | hold +0.028 ns fast, +0.124 typical, +0.089 slow; recovery +1.614 ns, removal +0.688 ns slow; smallest +0.025 ns, removal of `rst_n` in shift at the fast corner; ten worst hold paths in runs/signoff_r38.rst | 8b255a7, signoff_r38; route_r39 |
| register skew | at most 0.523 ns slow, 0.234 ns fast (routed, flow's extraction) | 0.298 ns and 0.153 ns (release 1.3: 0.396 and 0.214) | 8b255a7, route_r38; route_r39 |
| power at the workload | at most 66.50 mW (release 1.3's bar) | not met: 66.562 mW (release 1.3: 66.092); idle 44.171 mW (43.667); leakage 0.014 mW | 8b255a7, signoff_r38; route_r39 |
| standard-cell area | logic cells without spares at most 946,696 um2 (release 1.3's bar) | not met: 948,296 um2 without the spares, 21,089 um2 of spares, 969,385 um2 in all; 54.4% of the core with the macros against the outline's 52% | 8b255a7, route_r38; route_r39 |
| outline, pins, macros, layers, static drop | as locked | unchanged; IR 0.534 mV VDD, 0.594 mV VSS | 8b255a7, signoff_r38 |
| trunk report and project checks | pass, every bad case caught | trunk 0 of 7,022 segments; every part of `make signoff` passed with its cases | 66884e2, route_r39 |
| bench, mutants, coverage, gate-level simulation | locked bench, locked bars | bench 15 of 15; 26 of 30 mutants, 20 of 20 in control; 99.653% of lines, 98.500% of branches; gate-level 24 of 24 | 66884e2, route_r39, signoff_r38 |
| sign-off | clean `make signoff` gives SIGNOFF PASS, make exits 0; `--release` passes with lock and renewed record | route_r39: SIGNOFF PASS, 29 checks, record 19 of 19, make exit 0; `--release` with the lock: SIGNOFF PASS, 30 checks | 66884e2, route_r39; signoff_r38 |

Release 1.3, below, carries the faults that release 1.4 mends, and stays
buildable from b9b5451.

**Release 1.3 is signed off.** One `make signoff NUM_THREADS=8` from a
clean checkout of b9b5451, with an empty build folder and an empty home
folder, gave SIGNOFF PASS, 29 checks with the record (19 of 19), every
project check passing with its bad cases caught, and make exit status 0
(route_r36, runs/route_r36.rst). Release 1.3 adds 59 spare islands and a
metal revision field to the base layers of release 1.2, so that a later
functional fix can be made in metal alone. Its first clean build
(route_r35, a16ac4e) failed the record alone, which was still release
1.2's; the record was renewed from that build (c8e83e2), and
`signoff run --release` from this repository on it gives SIGNOFF PASS,
30 checks, with the lock (3 of 3) and the record (19 of 19)
(runs/signoff_r35.rst). Every recorded figure of route_r36 equals
route_r35's. `signoff/pending` is empty.

The one RTL change of this release is `iecc_metal_revision`: the low
byte of `ID` (still `0x1ECC_0100`) now comes from eight pairs of tie
cells that synthesis keeps, one cell of each pair connected, so that a
metal-only change can set the byte. The islands are added by the flow,
not by the RTL, so they bring no function and no mutant into the RTL
(doc/floorplan.rst, Spare islands and Metal revision;
doc/integration.rst, Spare cells and metal revision). Release 1.2 still
builds from 53e2a76 and keeps its section.

| release 1.3 target | required | measured | commit, run |
|---|---|---|---|
| function | equiv against 53e2a76's netlist, nothing unproved; equiv and rtl pass | `make equiv-release-1.2`: every point proved (also against fb50cad); sign-off's equiv and rtl pass | a16ac4e, route_r35, signoff_r35 |
| spare islands | every island complete on the final database; 1.5% to 2.5% of the cell area; no logic cell more than 200 um from an island | `make check-spares` 19 of 19 with 8 cases caught: 59 islands of 24 cells, 21,088.8 um2, 2.25% of 935,927 um2; largest distance 195.2 um | a16ac4e, route_r35 |
| metal revision | eight tie pairs, 0x00, read back as `0x1ECC_0100` by the locked bench | eight pairs FIRM and abutted, connections give 0x00; bench 15 of 15 | a16ac4e, route_r35, signoff_r35 |
| setup | not below +0.16 ns in sign-off, slow corner | +0.342 ns (release 1.2: +0.260) | a16ac4e, signoff_r35 |
| hold, recovery, removal, clock gating | not negative at every corner | hold +0.055 ns fast, +0.116 typical, +0.134 slow; recovery +1.087 ns, removal +0.833 ns slow; ten worst hold paths in runs/signoff_r35.rst | a16ac4e, signoff_r35 |
| register skew | at most 0.523 ns slow, 0.234 ns fast (routed, flow's extraction) | 0.396 ns and 0.214 ns (release 1.2: 0.395 and 0.212) | a16ac4e, route_r35 |
| power at the workload | at most 66.50 mW | 66.092 mW (release 1.2: 65.843); idle 43.667 mW (43.497); leakage 0.014 mW (0.014); spares under 0.5 uW | a16ac4e, signoff_r35, power_r35 |
| standard-cell area | logic cells without spares at most 946,696 um2 | 935,927 um2 without the spares, 21,089 um2 of spares, 957,016 um2 in all; 54.0% of the core with the macros against the outline's 52% | a16ac4e, route_r35 |
| outline, pins, macros, layers, static drop | as locked | unchanged; IR 0.517 mV VDD, 0.632 mV VSS | a16ac4e, signoff_r35 |
| trunk report and project checks | pass, every bad case caught | trunk 0 of 7,038 segments; every part of `make signoff` passed with its cases | a16ac4e, route_r35 |
| bench, mutants, coverage, gate-level simulation | locked bench, locked bars | bench 15 of 15; 26 of 30 mutants, 20 of 20 in control; 99.648% of lines, 98.973% of branches; gate-level 24 of 24 | a16ac4e, signoff_r35 |
| sign-off | clean `make signoff` gives SIGNOFF PASS, make exits 0; `--release` passes with lock and renewed record | route_r36: SIGNOFF PASS, 29 checks, record 19 of 19, make exit 0; `--release` with the lock: SIGNOFF PASS, 30 checks (route_r35's first clean build failed release 1.2's record alone) | b9b5451, route_r36; c8e83e2, signoff_r35 |

## Targets and results of release 1.2

**Release 1.2 is signed off.** One `make signoff NUM_THREADS=8` from a
clean checkout of 53e2a76, with an empty build folder and an empty home
folder (route_r33, runs/route_r33.rst), gives SIGNOFF PASS with 29 checks
passing and the record compared (19 of 19); every project check passes
with its bad cases caught, and make exits with status 0. Its databases
are byte for byte those of route_r32, on which the record run and
`signoff run --release` from this repository (SIGNOFF PASS, 30 checks,
lock and renewed record included) ran (runs/signoff_r32.rst).
`signoff/pending` is empty.

Release 1.1's power report (power_r28, runs/power_r28.rst) found 65.24 of
its 83.98 mW drawn with no traffic at all, 42.08 mW of it in the clock
pins of flip-flops that every register bank clocks in every cycle and
holds through a feedback multiplexer. This report is the reason the RTL
changed after the freeze: from commit 512f46d, 157 register banks (4,225
of the 7,155 flip-flops) are clocked through 549 integrated clock gates,
one for each byte lane, and the multiplexers are gone
(doc/microarchitecture.rst, Clock gating). The aim is dynamic power, at
most 75.6 mW at the sign-off workload, 10% below release 1.1; leakage is
reported, not targeted. The tree, the flow and the checks have followed:
gates at the leaf level of the clock tree, each split by the tree stage
until its estimated load is at most 22 fF (1,785 gates and copies), free
leaves sized for the clock-pin transition, no early leaves
(doc/clock_tree.rst), band heights computed from synthesis, the trunk's
via stacks held through the main route pass, and the scan shift through
the gates. Release 1.1 still builds from fb50cad and keeps its sections.

| release 1.2 target | required | measured | commit, run |
|---|---|---|---|
| power at the sign-off workload | at most 75.6 mW | 65.843 mW, sign-off's power check (clock 25.578 and sequential 22.597 mW, against 23.153 and 42.731 mW in release 1.1); leakage 0.014 mW | 53e2a76, route_r33, signoff_r32; power_r32 |
| idle power | reported beside release 1.1's | 43.497 mW against 65.244 mW (`make power-idle`, the same on route_r32 and in route_r33's `make signoff`) | 53e2a76, power_r32, power_r28 |
| standard-cell area | at most 972,979 um2 | 937,323 um2 routed, 48,154 cells, 53.4% of the core with the macros | 53e2a76, route_r33 |
| proof against release 1.1 | equiv against fb50cad's netlist, nothing unproved | passes on route_r33's final database in its `make signoff` (`make equiv-release-1.1`: every point proved against fb50cad) | 53e2a76, route_r33 |
| register skew | at most 0.523 ns slow, 0.234 ns fast (routed) | 0.395 ns and 0.212 ns (flow's extraction); both ends behind bank gates | 53e2a76, route_r33 |
| setup, hold, recovery, removal, clock gating | not negative at every corner in sign-off | setup +0.260 ns slow, hold +0.056 ns fast, recovery +1.039 ns slow; the ten worst hold paths at the fast corner in runs/signoff_r32.rst | 53e2a76, signoff_r32 |
| clock-pin slew | sign-off's `clocks` check | passes, 13 of 13; largest clock-pin transition 127.0 ps against 150 ps | 53e2a76, signoff_r32 |
| main route pass | sign-off's routing check passes | passes on route_r33's main pass (6 of 6; 859 trunk nets held with 10,079 via-stack patches, 0 markers); the clean-up pass after the ECO route changed 0 wires | 53e2a76, route_r33, `make check-droute-routing` |
| trunk report | passes, with every bad case caught | 0 of 7,092 segments failed on route_r33's final database (859 trunk, 2,340 leaf nets); 3,199 clock nets joined; every case caught | 53e2a76, route_r33 |
| bench, coverage, mutants, gate-level simulation | locked bench at the locked bars | bench 15 of 15 items; 99.648% of lines, 98.973% of branches; 26 of 30 mutants (bar 85%), 20 of 20 in control; gate-level 24 of 24 | 53e2a76, signoff_r32 |
| sign-off | `make signoff` from a clean checkout, SIGNOFF PASS, make exits 0 | SIGNOFF PASS, 29 checks, record compared (19 of 19, against route_r31's record of that commit), every project check passes with its bad cases caught, make exits 0 (3 h 32 min) | 53e2a76, route_r33 |
| release run | `signoff run --release` with the lock and the renewed record | SIGNOFF PASS, 30 checks, lock (3 of 3) and record (19 of 19) included, exit 0, on route_r32's final database, which route_r33 rebuilt byte for byte | a2c111d, signoff_r32 |

**Release 1.1 is signed off.** One `make signoff NUM_THREADS=8` from a
clean checkout of fb50cad, with an empty build folder and an empty home
folder (route_r29, runs/route_r29.rst), gives SIGNOFF PASS with 29 checks
passing and the record compared (19 of 19); every project check passes
with its bad cases caught, and make exits with status 0. It rebuilt the
databases of route_r28, the release build, byte for byte, and
`signoff run --release` from this repository at fcd7470 on that database
passes 30 checks with the lock included (signoff_r28, runs/signoff_r28.rst). The trunk report passes on the final
database with no clock segment off Metal4 and Metal5 and no other shape
within twice the layer spacing of the trunk. `signoff/pending` is empty.
Release 1.0 (route_r25) stays as it was, not signed off.

## Targets and results of release 1.1

| target | required | measured | commit, run |
|---|---|---|---|
| core clock, slow corner with the grade | 7.299 ns, setup slack >= 0 | +0.201 ns (sign-off); +0.102 ns in the flow's extraction | fb50cad, route_r28 and route_r29, signoff_r28 |
| reset recovery and removal | >= 0 | passes | fb50cad, signoff_r28 |
| hold | >= 0 at every corner | +0.048 ns (sign-off); +0.146 ns slow, +0.095 ns typical, +0.028 ns fast (flow) | fb50cad, signoff_r28; route_r28 |
| estimate against extraction | within about 0.15 ns on the worst paths | -0.154 ns estimated after global-route repair, -0.191 ns extracted after the detailed route | 10bbe2f, route_r28 |
| electrical limits | no slew, capacitance or fanout failure | passes (five pins over their limits after the ECO route, repaired by the last ECO stage) | fb50cad, signoff_r28 |
| routing, LVS, DRC | clean | pass | fb50cad, signoff_r28 |
| clock trunk | Metal4 and Metal5 at double width and spacing, trunk report 0 failures | 0 of 2,653 segments fail, none below Metal4, closest other shape 0.44 um | fb50cad, route_r28 |
| size | about 31,000 cells | 42,106 cells without buffers at `REQ_ENTRIES` = 16, the lowest allowed (54,857 with buffers after synthesis, 56,924 routed) | 1_synth and final of route_r28 |
| utilization | 52% | 54.5% routed (cells 972,979 um2, macros 742,723 um2) | fb50cad, route_r28 |
| outline | die at most 3,225,000 um2, aspect 1.55 to 1.65 | die 2268.96 x 1421.28 um, 3,224,810 um2 (1.60:1); core 2249.76 x 1398.60 um | route_r28; goals pass in signoff_r28 |
| global routing | no overflow | 0 overflow | 10bbe2f, route_r28 |
| write throughput | >= 1.0 beat a cycle | 1.000 | signoff_r28 bench `test=workload` |
| read throughput | >= 1.0 beat a cycle | 1.000 | signoff_r28 bench `test=workload` |
| read hit latency | <= 5 cycles | 5 | signoff_r28 bench `test=workload` |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 18 of 20 in control (90%); survivors answered in doc/test_checks.rst | signoff_r28 |
| coverage | 90% of lines and branches | 99.61% of lines, 98.79% of branches | signoff_r28 |
| gate-level simulation | every run from every start | 24 of 24 | signoff_r28 |
| power | reported | 83.982 mW | signoff_r28 |
| static IR drop | 3% per rail | VDD 1.17 mV (0.10%), VSS 0.963 mV (0.08%) | signoff_r28 |

## Closed and open

Closed: the interface and specification documents, the Murphi models of
the protocol and the merge pipeline (`make model`, doc/protocol.rst), the
RTL at full size, the testbench with its twelve runs, coverage, mutants,
the flow through detailed placement with its own stops, the floorplan and
scan check, the scan shift simulation, the four-state reset check, the
upset check, the core-reset write check, the routed ECO, the hand-off
views (`make views`) with arcs for every port that is not constant or
unread, and the integration document.

**RTL freeze** is declared from commit 5a6a958 on. The RTL has changed
once since, at commit 0a0967c, for the two faults of the second design
review (DR-20 and DR-21). Release 1.1 changed no RTL. Release 1.2
changed it for the bank clock gates (from 512f46d), release 1.3 for
the metal revision (173e2a6), release 1.4 for the reset and
request-table mends (ef20930, 531319c), release 1.5 for the request
table with both command ports busy (0bc7aff), and release 1.6 for the
count of read-return slots ahead of their release (6ac2e0f). Release 1.7
changed no RTL.

Closed since release 1.0:

- the clock trunk. It is routed first on Metal4 and Metal5 alone, held as
  special wiring with a blockage 0.21 um around it through the main
  passes, written back afterwards, and followed by a pass with the trunk
  as FIXED wire for its via stacks. The route stops on any clock net left
  open (`make check-clock-open`, two bad cases), and the trunk report
  measures the spacing too (runs/trunk_r27.rst, runs/route_r28.rst).
- setup. The two hit-select registers of the check cache, where the worst
  paths of release 1.0 started, hang on early leaves of their own, so
  they launch when the read-return registers capture (doc/clock_tree.rst).
  Release 1.2 has no early leaves.
- Liberty arcs for the `axi_` ports against `clk` and a shift model for
  the scan ports (doc/integration.rst).
- congestion reports under their own names, and DR-22 and DR-23 with the
  figures of route_r28 (still open, doc/design_review.rst).

- the electrical limits after the whole reroute of the ECO route: a last
  ECO stage sizes up the driver of each pin still over a limit, or
  buffers the pin where no larger size exists, and routes only those nets
  again (runs/route_r28.rst).

Open: nothing of the specification. DR-22 and DR-23 (band densities and
typed-in band areas) stay open in the design review table with the
figures of route_r28, as accepted findings.

`make signoff` builds from synthesis to GDS, runs the project's own checks
and then the whole sign-off run.

## Release 1.3

Release 1.3 is made from route_r35 with the flow, RTL and constraints of
commit a16ac4e; its record is that of c8e83e2, and route_r36 rebuilt it
from b9b5451 with the same recorded figures.

| run | release 1.2 (53e2a76) | release 1.3 (a16ac4e) |
|---|---|---|
| `signoff run --record` | SIGNOFF PASS, 29 checks with the lock (signoff_r32) | SIGNOFF PASS, 28 checks, in a clone without the lock (signoff_r35) |
| `make signoff` from a clean checkout | route_r33: SIGNOFF PASS, record 19 of 19, make exits 0 | route_r36 (b9b5451): SIGNOFF PASS, 29 checks, record 19 of 19, make exits 0; route_r35 (a16ac4e): record failed (release 1.2's record) |
| `signoff run --release` from this repository | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks, lock 3 of 3, record 19 of 19 (c8e83e2) |
| setup / hold, sign-off (ns) | +0.260 / +0.056 | +0.342 / +0.055 |
| power at the workload / idle (mW) | 65.843 / 43.497 | 66.092 / 43.667 |
| cell area (um2) | 937,323 | 935,927 without the spares, 957,016 with them |
| trunk report, final database | 0 of 7,092 | 0 of 7,038 |

The spare stage (`make spares`, flow/spares.tcl) places the islands on a
staggered grid of 190 um pitch and adds islands where the grid leaves
rows more than 195 um from one, all FIRM and dont_touch before global
placement, and places the revision pairs over the `axi_rdata` pins.
The scan stage, the tie clean-up and the scan checks skip the spares, and
the constraint reader accepts unclocked register pins only when all of
them are spare clock pins (`make check-constraints-reader`, with its
case). The working build route_r34 found two faults of the first spare
stage through `make check-spares` before the release build: the table's
revision rows lacked a column, and the spares' supplies were left open
because `global_connect` skips dont_touch cells (runs/route_r34.rst).
A first start of the release build was stopped in global placement
because the idle variant's design description lacked the new RTL file.
Stages to GDS took 1 h 43 min at eight threads.

Open in release 1.3: R11-3, band A 24.1% and band B 46.7% of free row area at
global placement, heights not changed; mutant 6 (`wbuf_access` never
reset) survives, and the bench stays locked; R12-7, the clock tree's
power: the gates split to 22 fF raised the routed power from 55.301 mW
(route_r30) to 65.843 mW in release 1.2, and the 857 tree buffers drew
13.864 mW against 6.327 mW in release 1.1. The tree is unchanged in
release 1.3 (863 tree buffers, 13.640 mW), and the spares, with their
clocks tied low, add no clock power (runs/power_r35.rst).

## Release 1.2

Release 1.2 is made from route_r33 with the flow, RTL and constraints of
commit 53e2a76.

| run | release 1.1 (route_r28, fb50cad) | release 1.2 (53e2a76) |
|---|---|---|
| `signoff run --record` | SIGNOFF PASS, 28 checks (signoff_r28) | SIGNOFF PASS, 29 checks with the lock, on route_r32's final database (signoff_r32) |
| `make signoff` from a clean checkout | route_r29: SIGNOFF PASS, 29 checks, record 19 of 19, make exits 0 | route_r33: SIGNOFF PASS, 29 checks, record 19 of 19, every project check with its cases, make exits 0 |
| `signoff run --release` from this repository | SIGNOFF PASS, 30 checks, lock and record included | SIGNOFF PASS, 30 checks, lock (3 of 3) and record (19 of 19) included, exit 0, at a2c111d on route_r32's final database (signoff_r32) |
| setup / hold, sign-off (ns) | +0.201 / +0.048 | +0.260 / +0.056 |
| power at the workload / idle (mW) | 83.982 / 65.244 | 65.843 / 43.497 |
| standard-cell area (um2) | 972,979 | 937,323 |
| trunk report, final database | 0 of 2,653 | 0 of 7,092 |

route_r32 was begun as the release build, from a clean checkout, and
found two faults of the flow. Its tree stage did not repeat route_r31's
database: the second splitting pass walked the gates in an order that
followed the addresses of their handles, so the copies' names and the
order of instances changed from run to run (review row R12-3, fixed in
b056656, and the build begun again). At b056656 its slew-fix stage then
stopped on a clock leaf net when it sized up a scan flip-flop behind a
bank gate (R12-4, fixed in 53e2a76); the clone was moved to 53e2a76 for
that stage alone. route_r33 then ran `make signoff NUM_THREADS=8` once in
a fresh clone of 53e2a76, with an empty build folder and an empty home
folder and nothing moved, and rebuilt route_r32's databases byte for
byte (the GDS differs only in its header dates), so the sign-off runs,
views, power split and pictures made on route_r32's database hold for
the release build (runs/route_r33.rst, runs/signoff_r32.rst,
runs/power_r32.rst). Stages to GDS took 2 h 23 min at eight threads on a
shared machine.

Open in release 1.2, each written in the design review table or the
test checks: band A holds 24.1% and band B 46.7% of free row area at
global placement (R11-3, heights not changed, global route without
overflow); mutant 6 (`wbuf_access` never reset) survives, and the bench
is locked for this release; the clock tree draws 25.578 mW against
23.153 mW in release 1.1, because 857 tree buffers feed the 1,785 gates
and copies (doc/clock_tree.rst, Power of the tree), and a leaf buffer
behind fewer, larger gates was not tried. `signoff/pending` is empty.

## Release 1.1

Release 1.1 is made from route_r28 with the flow, RTL and constraints of
commit fb50cad, and it is signed off.

| run | release 1.0 (route_r25, 5bd79d6) | release 1.1 (route_r28, fb50cad) |
|---|---|---|
| `signoff run --record` | SIGNOFF PASS, 28 checks (signoff_r25) | SIGNOFF PASS, 28 checks, record written (signoff_r28, second record run) |
| `make signoff` | SIGNOFF PASS, 29 checks, record compared; make fails on `check-trunk` (second clean clone, ddad6f7) | from a clean checkout of fb50cad (route_r29): SIGNOFF PASS, 29 checks, record compared (19 of 19); every project check passes with its bad cases caught; make exits 0. In route_r28's own clone: the same verdict |
| `signoff run --release` from this repository | SIGNOFF PASS, 30 checks, lock and record included | SIGNOFF PASS, 30 checks, lock (2 of 2) and record (19 of 19) included, exit 0, at fcd7470 on route_r28's final database |
| trunk report, final database | 1117 of 2862 fail | 0 of 2653 |
| setup, sign-off (ns) | +0.046 | +0.201 |
| hold, sign-off (ns) | +0.040 | +0.048 |
| electrical | passes | passes |
| project checks | pass but the trunk report | all pass with bad cases caught |

route_r28 was built by `make signoff NUM_THREADS=8` in a clean clone at
10bbe2f whose build folder began empty. The clone was moved forward three
times, each time after a run had shown a fault and before the stage that
the new files feed: to 9f26de8 (the trunk report's handling of antenna
diodes), to 6a01c74 (the clean-up pass after the ECO route, after sign-off
failed on routing) and to fb50cad (the slew fix and the empty pending
list, after sign-off failed on five slew pins). No move changed the files
of a stage that had already run, and `make` redid every stage whose
inputs had changed, then the routed timing, every project check and the
whole sign-off run. The record of runs/signoff.csv is the record run's on
the final database.

route_r29 then ran `make signoff NUM_THREADS=8` once in a fresh clone of
fb50cad, with nothing moved while it ran. Every stage database, the final
database and the DEF came out byte for byte as in route_r28, and the GDS
differs only in the dates of its headers. Stages to GDS took 2 h 40 min
and the whole make 3 h 31 min at eight threads on a shared machine.
`make views check-views` in the same build folder wrote every view
(views_r29).

## Release 1.0

Release 1.0 is made from route_r25 with the flow, RTL and constraints of
commit 5bd79d6, and **it is not signed off**: the sign-off command passes,
but the project's trunk report fails (1,117 of 2,862 trunk segments on
Metal2 and Metal3). It stays buildable from that commit.

| run | verdict |
|---|---|
| `signoff run signoff/larache_iecc.toml --record` (signoff_r25) | SIGNOFF PASS, 28 checks passing; lock N/A (the clone lies outside the lock's folder), record written |
| `signoff run signoff/larache_iecc.toml --release` from this repository | SIGNOFF PASS, 30 checks passing, lock and record included |
| `make signoff NUM_THREADS=10` at ddad6f7, second clean clone | SIGNOFF PASS, 29 checks passing, record compared; `check-trunk` fails |

In that `make signoff` the recipe ended with status 1 because
`check-trunk` failed, and make itself exited with status 2. A second
clean clone rebuilt route_r25 bit for bit through the final DEF
(runs/signoff_r25.rst).

## Use

The test command, which `.ci/run` calls on a clean checkout:

    make -j3 ci

It runs `signoff run signoff/larache_iecc.toml --only lock,design,bench,mutants,coverage`,
the write-buffer upset check and the core-reset write check, the reset
crossings of the RTL, the register write with `rst_n` falling around its
handshake, the request table filled by one port alone and its rates
and read ages with both ports busy (`tests/table_both`), and the read
rate alone at the documented round trips (`tests/read_rate`), each with its
bad cases, the constraint reader's check of the spare flip-flops' tied
clock pins with its bad case, the flow through detailed placement, which
stops on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply, the floorplan and scan check and
the spare-island check on the placed database, each with its bad cases,
and `signoff run --early` on the placed database. With `-j3` the function
checks run beside the flow; on a clean clone with an empty HOME this took
12 min 13 s at commit a16ac4e (8 flow threads, at nice 19 beside a
release build).

Other targets: `make synth floorplan pdn spares gplace scan dplace place` for the
flow stages, `make cts groute droute eco finish route check-trunk check-clock-open check-spares pin-table` for the
later stages, `make check-macro-diodes check-antenna-strict` for the
diodes at the SRAMs and the strict antenna check of the GDS (both in `make
signoff`; the second takes about 15 minutes), `make spare-picture` and
`make diode-picture` for the pictures of the spare islands and of the
diodes,
`make equiv-release-1.2 equiv-release-1.1` for the proofs against the
earlier releases (they hold at b9b5451, release 1.3, and not after the
reset and request-table mends, so `make signoff` no longer runs them),
`tests/table_alone/rate.sh` and `rate_both.sh` for the read rate against
the round trip (the bench that `tests/read_rate/run.sh` builds measures
one round trip with `+round_trip=R`), `make band-density` for the cell density of each band, `make scan-sim xcheck upset core-reset-write reset-crossings` for the project's own checks, `make rc-fit rc-check` to fit the estimates to a routed run,
`make power-split power-idle bank-slack gating-estimate` for the power
by owner and with no traffic (after a sign-off run), `make arrival-ends
worst-hold clock-picture picture-routed` for the ends of the register
skew, the ten worst hold paths, and the clock-gate and routed pictures,
`make model` for the protocol models (outside CI). `REQ_ENTRIES` and
`NUM_THREADS` are make variables (16 and 8). Build products go under
`build/`.

## Views

`make views` builds the hand-off views for chip integration: GDS, LEF
abstract, Verilog with and without supply pins, SPEF and SDC at the slow,
typical and fast corners, and Liberty of the functional and the shift mode
at each corner. They go to `views/` in the build
folder (`build/larache_iecc/views`), and they come from the routed
database that `make route` leaves in that same build folder, so the target
routes first when the route is not up to date. Each script checks its
view and fails the target on a wrong one, a Liberty model with a port
without an arc included; `make check-views` shows that check failing on
its bad cases. The views, their checks and
their limits are described in the Larache-IECC integration, Views and
Timing model.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | the testbench, its neighbour models and the reference model |
| model/ | Murphi models of the protocol and of the merge pipeline |
| constraints/ | SDC of the functional and shift modes |
| tech/ | kit set-up and the grade |
| flow/ | one Tcl script per stage, driven by the Makefile |
| tests/ | the project's own checks, with bad cases in tests/cases |
| signoff/ | sign-off configuration, locked limits and pending items |
| doc/ | specification, interface, microarchitecture, protocol, floorplan, clock tree, integration, checks and review |
| runs/ | the run table and a record of each run that decided something |

## Tools

`signoff` (the project's sign-off command), Yosys with read_slang,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python
module, Rumur (Debian package, for `make model` only), GNU make and
Python 3. The kit is IHP SG13G2 from `$PDK_ROOT`.
