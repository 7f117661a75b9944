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

The picture shows the routed design of run route_r24 (flow/picture.py,
`make picture-routed`), north at the top: the second check-word bank in
row N, band B, the first bank in row M2 (`u_cword_0` west, `u_cpar_0`
east), the read-return buffer in row M1 one row below it, band A, and the
write buffer in row S at the bottom.

**The design is not signed off.** The last whole sign-off runs
(signoff_r24, runs/signoff_r24.rst), on route_r24, leave one design check
open: setup at the slow corner misses by 0.362 ns on 9 of 14,787
endpoints. Reset recovery, electrical limits, routing, LVS and DRC now
pass, and the trunk report still fails. The plain run ended SIGNOFF FAIL
with 26 checks passing, because it also failed on the limits file, which
had not yet been copied from the lock, and on the pending row of the
electrical check, which now passes; both are corrected, and
`signoff run --only lock` passes. The run record is not written
because no run passes. `signoff/pending` lists what is open with its
figure.

## Targets and results

| target | required | measured | commit, run |
|---|---|---|---|
| core clock, slow corner with the grade | 7.299 ns, setup slack >= 0 | -0.362 ns, 9 of 14,787 endpoints (sign-off); -0.503 ns in the flow's extraction | 57ad509 on route_r24, signoff_r24 |
| reset recovery and removal | >= 0 | passes (flow: recovery +2.84 ns slow) | 57ad509, signoff_r24; route_r24 |
| hold | >= 0 at every corner | +0.038 ns (sign-off); +0.089 ns slow, +0.020 ns fast (flow) | 57ad509, signoff_r24; route_r24 |
| estimate against extraction | within about 0.15 ns on the worst paths | -0.515 ns estimated after global-route repair, -0.503 ns extracted | 57ad509, route_r24 (fit: bf334e3, rc_fit_r22) |
| electrical limits | no slew, capacitance or fanout failure | passes | 57ad509, signoff_r24 |
| routing, LVS, DRC | clean | pass | 57ad509, signoff_r24 |
| size | about 31,000 cells | 42,106 cells without buffers at `REQ_ENTRIES` = 16 | 1_synth of route_r24 |
| utilization | 52% | 52.8% placed, 54.5% routed (cells 970,862 um2, macros 742,723 um2) | 57ad509, route_r24 |
| outline | die at most 3,225,000 um2, aspect 1.55 to 1.65 | die 2268.96 x 1421.28 um, 3,224,810 um2 (1.60:1); core 2249.76 x 1398.60 um | 57ad509, route_r24; goals pass in signoff_r24 |
| global routing | no overflow | 0 overflow in 12 extra iterations | 57ad509, route_r24 |
| write throughput | >= 1.0 beat a cycle | 1.000 | signoff_r24 bench `test=workload` |
| read throughput | >= 1.0 beat a cycle | 1.000 | signoff_r24 bench `test=workload` |
| read hit latency | <= 5 cycles | 5 | signoff_r24 bench `test=workload` |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 18 of 20 in control (90%); survivors answered in doc/test_checks.rst | signoff_r24 |
| coverage | 90% of lines and branches | 99.61% of lines, 98.79% of branches | a409201 |
| gate-level simulation | every run from every start | 24 of 24 | signoff_r24 (plain run) |
| power | reported | 84.009 mW | signoff_r24 |
| static IR drop | 3% per rail | passes | signoff_r24 |
| clock trunk | Metal4 and Metal5 at double width, trunk report 0 failures | 1122 of 2854 segments fail on Metal2 and Metal3 pin access; a trunk pass of its own left 495 of 1096 on the clock tree alone | 57ad509, route_r24; trunk_r22 |

## Closed and open

Closed: the interface and specification documents, the Murphi models of
the protocol and the merge pipeline (`make model`, rerun at 530f1f0 with
the same state counts, doc/protocol.rst), the RTL at full size, the
testbench with its twelve runs and a reference check in every run that no
register write is taken during a core reset, coverage, mutants, the flow
through detailed placement with its own stops, the floorplan and scan
check (now also the pin table and the macro spacing), the scan shift
simulation, the four-state reset check, the upset check, the core-reset
write check, the hand-off views (`make views`) and the integration
document.

**RTL freeze** is declared from commit 5a6a958 on: from then on an RTL
change needs a reason from a report, a review or a failing test. The RTL
has changed once since, at commit 0a0967c, for the two faults of the
second design review (DR-20 and DR-21).

Closed since signoff_r20: the estimates fitted to extraction (rc_fit_r22),
repair without `sg13g2_buf_1` and with margins at three corners, reset
recovery, the electrical limits, the supply short, LVS and DRC (the one-row
gap between rows M1 and M2), and the congestion at C2 (bands at equal
density, `u_cpar_0` flush east, route_r24).

Open: setup (-0.362 ns, 9 endpoints), the trunk report (1122 failures),
and the sign-off record. The routed ECO is now part of `make route`: on a
copy of route_r22 it took extracted setup from -1.684 ns to -0.732 ns and
left 129 slew pins and one antenna net (eco_r22, runs/eco_r22.rst), and it
has not run on route_r24. The design review table (doc/design_review.rst)
gives the state of each review finding, with DR-22 to DR-25 on the
floorplan change.

`make signoff` builds from synthesis to GDS, runs the project's own checks
and then the whole sign-off run.

## Release 1.0

Release 1.0 is not made: the design is not signed off. No `make signoff`
has been run from a clean checkout of a release commit. The latest
figures are those of route_r24 (commit 57ad509, `make groute` at 8
threads after placement at 4 and 6, `make droute NUM_THREADS=10`) and of
the sign-off runs signoff_r24 on its databases. `signoff run
signoff/larache_iecc.toml --release` on route_r24 ended SIGNOFF FAIL with
25 checks passing and lock (the limits file before the outline goals were
copied), gatesim (its build was killed for memory beside another run's),
slack (setup -0.362 ns), electrical (a stale pending row) and record
failing. What is open is listed above with its figure.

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
abstract, Verilog with and without supply pins, and Liberty, SPEF and SDC
at the slow, typical and fast corners. They go to `views/` in the build
folder (`build/larache_iecc/views`), and they come from the routed
database that `make route` leaves in that same build folder, so the target
routes first when the route is not up to date. Each script checks its
view and fails the target on a wrong one. The views, their checks and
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
