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

The picture shows the routed design of run route_r25 (flow/picture.py,
`make picture-routed`), north at the top: the second check-word bank in
row N, band B, the first bank in row M2 (`u_cword_0` west, `u_cpar_0`
east), the read-return buffer in row M1 one row below it, band A, and the
write buffer in row S at the bottom.

**The design is not signed off.** The whole sign-off run on route_r25
(signoff_r25, runs/signoff_r25.rst) ends SIGNOFF PASS with 28 checks passing, with setup, hold,
recovery, the electrical limits, routing, LVS and DRC all passing. The
project's own trunk report still fails (1,117 of 2,862 trunk segments on
Metal2 and Metal3 at buffer pin access) after three attempts on the clock
tree alone (trunk_r22, trunk_r25) and one in the full flow (trunk_r26),
and it stands in `signoff/pending` with its figure and cause. Every other project check passes with its bad
cases caught.

## Targets and results

| target | required | measured | commit, run |
|---|---|---|---|
| core clock, slow corner with the grade | 7.299 ns, setup slack >= 0 | +0.046 ns (sign-off); -0.094 ns in the flow's extraction | 5bd79d6 on route_r25, signoff_r25 |
| reset recovery and removal | >= 0 | passes (flow: recovery +2.84 ns slow, release 4.75 ns after the edge) | 5bd79d6, signoff_r25; route_r25 |
| hold | >= 0 at every corner | +0.040 ns (sign-off); +0.093 ns slow, +0.025 ns fast (flow) | 5bd79d6, signoff_r25; route_r25 |
| estimate against extraction | within about 0.15 ns on the worst paths | -0.515 ns estimated after global-route repair, -0.503 ns extracted after the detailed route | c0c73aa, route_r25 (fit: bf334e3, rc_fit_r22) |
| electrical limits | no slew, capacitance or fanout failure | passes | 5bd79d6, signoff_r25 |
| routing, LVS, DRC | clean | pass | 5bd79d6, signoff_r25 |
| size | about 31,000 cells | 42,106 cells without buffers at `REQ_ENTRIES` = 16, the lowest allowed (54,857 with buffers after synthesis, 56,682 routed) | 1_synth and final of route_r25 |
| utilization | 52% | 54.5% routed (cells 971,274 um2, macros 742,723 um2) | 5bd79d6, route_r25 |
| outline | die at most 3,225,000 um2, aspect 1.55 to 1.65 | die 2268.96 x 1421.28 um, 3,224,810 um2 (1.60:1); core 2249.76 x 1398.60 um | route_r25; goals pass in signoff_r25 |
| global routing | no overflow | 0 overflow in 12 extra iterations | c0c73aa, route_r25 |
| write throughput | >= 1.0 beat a cycle | 1.000 | signoff_r25 bench `test=workload` |
| read throughput | >= 1.0 beat a cycle | 1.000 | signoff_r25 bench `test=workload` |
| read hit latency | <= 5 cycles | 5 | signoff_r25 bench `test=workload` |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 18 of 20 in control (90%); survivors answered in doc/test_checks.rst | signoff_r25 |
| coverage | 90% of lines and branches | 99.61% of lines, 98.79% of branches | signoff_r25 |
| gate-level simulation | every run from every start | 24 of 24 | signoff_r25 |
| power | reported | 84.018 mW | signoff_r25 |
| static IR drop | 3% per rail | VDD 1.191 mV (0.099%), VSS 0.988 mV (0.082%) | signoff_r25 |
| clock trunk | Metal4 and Metal5 at double width, trunk report 0 failures | 1117 of 2862 segments fail on Metal2 and Metal3 pin access; a trunk pass with the trunk held as FIXED wire leaves none below Metal4, but lost two trunk wires in the full flow, not in the flow | 5bd79d6, route_r25; trunk_r22, trunk_r25, trunk_r26 |

## Closed and open

Closed: the interface and specification documents, the Murphi models of
the protocol and the merge pipeline (`make model`, rerun at 530f1f0 with
the same state counts, doc/protocol.rst), the RTL at full size, the
testbench with its twelve runs and a reference check in every run that no
register write is taken during a core reset, coverage, mutants, the flow
through detailed placement with its own stops, the floorplan and scan
check (also the pin table and the macro spacing), the scan shift
simulation, the four-state reset check, the upset check, the core-reset
write check, the routed ECO as a stage of `make route`, the hand-off views
(`make views`) and the integration document.

**RTL freeze** is declared from commit 5a6a958 on: from then on an RTL
change needs a reason from a report, a review or a failing test. The RTL
has changed once since, at commit 0a0967c, for the two faults of the
second design review (DR-20 and DR-21).

Closed since signoff_r20: the estimates fitted to extraction (rc_fit_r22),
repair without `sg13g2_buf_1` and with margins at three corners, reset
recovery, the electrical limits, the supply short, LVS and DRC (the one-row
gap between rows M1 and M2), the congestion at C2 (bands at equal
density, `u_cpar_0` flush east, route_r24), and setup: the routed ECO moves
repair buffers next to single-size drivers and sizes with extracted
parasitics, which took route_r25 from -0.503 ns to +0.046 ns in sign-off
(runs/route_r25.rst).

Open: the trunk report (1117 failures), with the cause and the attempts
in runs/trunk_r22.rst, runs/trunk_r25.rst and runs/trunk_r26.rst. Holding
the trunk as FIXED wire after a trunk pass of its own leaves no trunk
segment below Metal4 in the full flow's detailed route, but two trunk nets
lost their wire there, so the change is kept as a patch outside the flow. The design review
table (doc/design_review.rst) gives the state of each review finding, with
DR-22 and DR-23 on the floorplan change still open.

`make signoff` builds from synthesis to GDS, runs the project's own checks
and then the whole sign-off run.

## Release 1.0

Release 1.0 is made from route_r25, the best routed database of the
closure work, and **the design is not signed off**: the sign-off command
passes, but the project's trunk report does not (1,117 of 2,862 trunk
segments on Metal2 and Metal3, pending with its cause after three
attempts).

The flow, RTL and constraints of the release are those of commit 5bd79d6.
route_r25 was built by `make` with `NUM_THREADS=10` in a clean clone whose
build folder began empty, in three invocations at c0c73aa, 74d6f09 and
5bd79d6, each redoing only the stages whose inputs had changed (the ECO
and its route). A second clean clone rebuilt the whole route at 38a3688,
5bd79d6 and ddad6f7, whose flow files are the same, bit for bit: the
netlist, the placed, tree, global-route, detailed-route, repair and ECO
databases and the final DEF have the same MD5 (the GDS differs only in its
time stamps). On the route_r25 databases:

| run | verdict |
|---|---|
| `signoff run signoff/larache_iecc.toml --record` (signoff_r25) | SIGNOFF PASS, 28 checks passing; lock N/A (the clone lies outside the lock's folder), record written |
| `signoff run signoff/larache_iecc.toml --release` from this repository | SIGNOFF PASS, 30 checks passing, lock and record included |
| `make signoff NUM_THREADS=10` at ddad6f7, second clean clone | SIGNOFF PASS, 29 checks passing, record compared; make fails on `check-trunk` |
| project checks | floorplan and scan check, scan shift simulation, four-state reset check, upset check and core-reset write check pass with their bad cases caught; the trunk report fails |

`make signoff NUM_THREADS=10` at ddad6f7 in the second clean clone (its
route stages already built there by `make` at the same flow files, see
above) ran every project check and the whole sign-off run. The run ended
SIGNOFF PASS with 29 checks passing, the record compared (19 of 19 items)
and lock N/A outside the lock's folder; make exits with status 1 because
`check-trunk` fails (1117 of 2862). Every other project check passed with
its bad cases caught.

## Use

The test command, which `.ci/run` calls on a clean checkout:

    make -j3 ci

It runs `signoff run signoff/larache_iecc.toml --only lock,design,bench,mutants,coverage`,
the write-buffer upset check and the core-reset write check with their bad cases, the flow through detailed placement, which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply, the floorplan and scan check with its bad cases, and
`signoff run --early` on the placed database. With `-j3` the function
checks run beside the flow; on a clean clone with an empty HOME this took
10 min 7 s at commit c0c73aa (8 flow threads).

Other targets: `make synth floorplan pdn gplace scan dplace place` for the
flow stages, `make cts groute droute eco finish route check-trunk pin-table` for the
later stages, `make scan-sim xcheck upset core-reset-write` for the project's own checks, `make rc-fit rc-check` to fit the estimates to a routed run,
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
