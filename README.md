# obelisk-pfu

obelisk-pfu is the indirect stream prefetcher of one compute cluster of a sparse linear-algebra accelerator. It
takes a stream of 32-bit column indices for eight compute tiles, fetches the 64-byte lines they name over the NoC,
keeps recent lines in a 128-line reuse buffer per lane and returns the 32-bit vector elements in index order, up
to eight a cycle. It is built in ASAP7 at 850 MHz as eight copies of one hardened lane partition (`pfu_lane`, nine
SRAMs) under a top level (`obelisk_pfu`) that holds the coalescer, the tag tracker, the response router, the index
distributor, the AXI4-Lite registers and the element ports.

![top level, first routed pass](runs/img/R008_obelisk_pfu_final.png)

The specification is [doc/plan.rst](doc/plan.rst), with ports and registers in
[doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and
notes for chip integration in [doc/integration.rst](doc/integration.rst).

## Targets and results

Figures come from the run or commit named beside them (records in [runs/](runs/README.rst)). The lane's figures
come from its database built from synthesis on an empty build folder by the flow of commit 17a4b23 and that
database's sign-off run (R031); R020 (flow of commit 1c26c0c) and its rebuilds R023 and R025 gave an earlier layout,
since their repair stage ran on a SPEF without the memory tree's nets. The lane's timing views carry setup and hold
tables over the input's and the clock pin's slew with the lane's derates (commit 44a9d68, R031). The top is being
built again over those views (R032: global route and detailed route, commit 44a9d68); its last whole sign-off run
(R030) was on a database over the lane's earlier scalar views, built by the flow of commit ff024a6, and R029 and R008
are earlier ones. The lane's kit-update ECO figures come from R033 (commits 44a9d68 and 5bce599, on R031's
lane). `make signoff` on an empty build folder at commit 73519fa (R034) built the lane again with R031's figures and
layout picture byte for byte and signed it off again with R031's figures; built the lane's ECO again with R033's figures
and layout picture and signed it off again (SIGNOFF PASS); the top repeated R032 to its detailed route, and its repair
stage ended with no router marker at -60.8 ps of setup at SS on 8 endpoints and +7.2 ps of hold at FF. Its closure
stage was routing its first round when these figures landed, so the top's branch of `make signoff` has not been seen
to its end. **The lane is signed off**: SIGNOFF PASS with 28 checks, setup +36.2 ps at SS, hold +9.8 ps, VSS
drop 0.41%, no router marker and clean DRC and LVS (R031). **The top is not signed off.** Over the scalar views its
sign-off run after the closure stage (R030) passed 25 checks and met setup (+8.6 ps at SS), while the project's flat
timing check read -74.6 ps of setup at the northern lanes' pins, which those views did not show. Over the views
with slew tables the flow sees those paths: the rebuilt top's global route reads -4.4 ps at SS on one endpoint and
its detailed route -131.1 ps on 138 endpoints, 14 of the worst 20 at northern lanes' pins (R032); its repair and
closure stages and its sign-off have not run to the end.

| target | requirement | measured | run |
|---|---|---|---|
| core clock | 850 MHz at SS, 0.63 V, 100 C | lane +36.2 ps at SS (sign-off, R031); top over the slew-table views -4.4 ps at global route, -131.1 ps on the detailed route's extraction (R032) and -60.8 ps after the repair stage (R034); over the scalar views +8.6 ps at SS (sign-off after the closure stage, R030); -2.95 ps after the repair stage (R029); -425.9 ps on the first routed pass (R008); flat timing -74.6 ps at the lanes' inputs (R030) | R031, R032, R034, R030, R029, R008 |
| setup margin at SS | 25 ps at sign-off (doc/plan.rst, Timing budgets) | lane met, +36.2 ps (R031); top not met (-131.1 ps on the rebuilt top's route, R032; -60.8 ps after its repair stage, R034; +8.6 ps over the scalar views, R030) | R031, R032, R034, R030 |
| hold at SS and FF | met | lane +9.8 ps (sign-off, R031); top over the slew-table views +8.5 ps at FF at global route, -14.6 ps on the detailed route's extraction (R032), +7.2 ps at FF after the repair stage (R034); over the scalar views -1.44 ps at FF on 1 of 20,470 endpoints at lane 2's inputs (sign-off after the closure stage, R030); -15.3 ps on 3 after the repair stage (R029); -154.2 ps at FF on the first routed pass (R008); flat timing -4.3 ps at FF (R030) | R031, R032, R034, R030, R029, R008 |
| sustained throughput | at least 7.0 elements a cycle | 7.909 | bench `+test=workload`, commit 9e94643 |
| resident throughput | 8 elements a cycle | 8.000 | bench `+test=resident`, commit 9e94643 |
| fill to element | at most 7 cycles | 6 | bench `+test=latency`, commit 9e94643 |
| lane size | about 22,000 cells, 9 SRAMs | 20,449 cells at synthesis (`WINDOW_DEPTH` 48), 24,898 routed | R001, R020 |
| top's own logic | about 17,000 cells | 22,564 cells at synthesis, 39,493 routed and closed (tree, port and slew buffers, hold cells) | R001, R030 |
| partition utilization | 54% (routed) | 54% routed (lane, 7,417 um2 with memories) | R020 |
| outlines | lane 127.008 x 112.32 um, die 570.24 x 285.12 um (2:1) | unchanged (sign-off goals pass on the lane, R020); strip 50.76 um on the new floorplan (36.72 um in R008) | R020, R016 |
| channels | at most 12 um | 11.664 um between columns, 8.64 um between rows on the new floorplan (10.8 um in R008) | R013, R016 |
| top clock | port registers within 5% of the period (58.8 ps) of their mean, 60 ps slew at TT | after the closure stage (sign-off, R030): port skew met at every corner, clock-pin slew 116.4 ps at TT on 16 of 6,860 pins (the request tag's registers); after the repair stage 74.0 ps and 215.0 ps (R029); R008: 199.3 ps, 178.8 ps | R030, R029, R008 |
| coverage | 90% of lines and branches | top 99.65% and 99.58%, lane 100% and 100% | `signoff --only coverage`, commit 9ab0b29 |
| mutants | 26 of 30, 14 of 20 in control | top 28 and 20, lane 30 and 19 | `signoff --only mutants`, commit 3c852d3; lane also R007 |
| SLVT share | at most 35% of cells | lane 0.3% (routed, R020), top 2.3% (routed and closed, R030) | R020, R030 |
| static IR drop | 0.5% lane, 2.0% top, 2.5% summed | lane VDD 0.40%, VSS 0.41% (sign-off, R031); top VDD 1.602% (11.2 mV at u_lane6), VSS 1.719% (12.0 mV at u_lane1) at sign-off with 423.85 mW (R030; R029 read 0.477% and 0.544%); summed by the project's targets check on R030: VDD 1.998%, VSS 2.125% against 2.5%; R008: 9.68% and 38.5% with VDD-to-VSS shorts | R020, R030, R029, R008 |
| kit update ECO | at most 10% of cells changed | lane 9.34% (2,323 of 24,865) on R031's frozen lane, every net routed again in its guides, no router marker, no banned cell, no macro moved, setup +33.5 ps at SS and hold +10.6 ps at FF on the flow's extraction with the updated rules, sign-off setup +26.1 ps and hold +10.6 ps, SIGNOFF PASS under `signoff/pfu_lane_eco.toml` (R033); 9.35% with one router marker and 129 slew pins (R028); top's replacement plan 9.90%, not run | R033, R028 |

## What is closed and what is open

Closed: the specification and review table, the Murphi models of the tag, fill and credit protocol and of the
lane pipeline (`make model`), the reference model and its case files, the RTL of both levels, the self-checking
testbench with twelve runs that all pass with coverage and mutants above their bars (its assertions are built in
sign-off's bench and gate-level runs too, and held off until the power-on reset has acted), and the constraints
of both modes.

RTL freeze: the RTL is frozen at commit 9ab0b29 (its RTL last changed in 35edafd). A later change to `rtl/` needs a
reason from a report, a review finding or a failing test, given in its commit. The outlines fixed at freeze are
sign-off goals of both levels: the lane 127.008 x 112.32 um, the die 570.24 x 285.12 um.

Lane: the third pass (runs/R009) stacks the banks 48 nm apart, which removes the six M4 markers at the banks, and
repairs to 40 ps at the tree and the global route; it routes to 6 markers with +19.4 ps of setup at SS. The repair
stage on the routed database (`5_3_fix`) swaps threshold voltages for setup, gives a driver over the slew limit the
next larger drive of its function in SLVT, moves a cell one site off an M1 marker between abutting cells, moves the
memories' clock root off a row stub to the row's last M5 strap, buffers hold with the other cells locked and routes
again what it touched. When its route stops on a pin without an access point (DRT-1231), the stage starts again
from the routed database with that pin's net unwired (`flow/fix_loop.sh`), and the pins found so far are listed in
`flow/pfu_lane/fix_unwire.txt`. The closure stage and the ECO's route do the same; all three find the pin, and the
nets that router markers name, by the name that the router wrote, escaped brackets and all (`pin_net` and
`marker_net` in `flow/route_stop.tcl`, looked up by `make check-pin-lookup` in CI). On R009's route it ends with no
marker (R020, 6,201 s on eight threads), and the lane's whole sign-off run gives SIGNOFF PASS (R020). Built from synthesis on an empty build folder at commit
63eb2d4, every stage repeats R020's figures and its layout picture byte for byte, and sign-off passes again (R023,
93 minutes to the final stage). Built again from synthesis on a new machine's empty build folder at commit 17a4b23
(R031), the repair stage runs for the first time on a SPEF with the memory tree's nets (commit 889d269): it routes
62 nets again where R023 routed 454, the layout differs, and the new database passes a whole sign-off run of its
own (SIGNOFF PASS, setup +36.2 ps, hold +9.8 ps, R031). The lane's timing views are written with setup and hold
tables over the input's slew (10 to 320 ps) and the clock pin's (10 and 80 ps), measured with the lane's derates
(`flow/view_checks.tcl`, `flow/view_tables.py`); their point without derates at zero slew repeats
write_timing_model's value at every one of 3,328 arcs within 0.00033 ps, and `make view-tables-fault` shows the
writer stopping on a shifted value, a missing point and a garbled line (R031).

Top: on the new floorplan (R016) the top has a 50.76 um strip, a 320 ps slew limit at the lane pins, a pin band
without rows or M5 straps below every lane and a placed clock trunk with 16 taps; its port drivers move next to
their ports before the global route, and it repairs twice after it, the second time in the router's incremental
mode (R021, R022). Over the rebuilt lane's final views the global route meets timing (setup +9.5 ps at SS, hold
+8.9 ps at FF) with two gcells one track over, in gcell rows whose 0.57 um gcells hold one M4 and one M6 track fewer
than their neighbours (R024, R026); zero global-route overflow is not met, and the route is not held up there: the
detailed route ends at 10 markers after five passes (R027), and the repair stage (setup swaps, one drive step for
slew, hold buffers, 10,360 nets routed again) ends with no router marker and no antenna violation (R029). Two flow
faults were found and fixed on the way (commit 889d269, R027): nets named like an instance lost their parasitics in
every SPEF that a stage read back, and cells widened by the setup repair were left overlapping. The lane's repair
and final stamps were written again by hand for those flow changes and for the final stage's input (commits 889d269
and 4099e9d, recorded in R027 and R029); the clean build of R031 has since run that stage on the annotated SPEF.

The top's whole sign-off run on that route (R029) passes the review's items 1 (a clean route), 4 (IR drop), 5 and 6
(equivalence and the scan port's drivers) and 7 (the lane's final views). Its misses: setup -2.95 ps at SS on
`noc_req_addr[14]`, hold -15.3 ps at FF on three of lane 2's fill inputs, one clock leaf of the request clock that
stands 110 um from its eight registers (port skew and clock-pin slew), and 65 slew pins, mostly fill and index bits
that cross the southern row to the northern row's pins and long nets in the strip. The closure stage
(`flow/close.tcl`, `make close-top`) puts delay cells at the hold misses, takes each slew driver to the smallest
larger drive that meets the limit with 10% to spare or inserts a repeater outside the lanes, moves the far clock
leaf to its registers under the nearer branch of its tree, routes what it touched, then swaps threshold voltages for
setup. Its first round (R029) cured the clock leaf but left setup behind the hold cells that the late leaf had called
for and two hold misses behind its own repeaters; a second round on that route (R030) repairs slew first, sizes
those delay cells down to what hold allows, and repairs hold last, and the swap step then swaps threshold voltages
cell by cell (the resizer's swap crashed in `grt::GlobalRouter::addDirtyNet`). Both rounds route to no marker; the
closed top's sign-off figures are above. Three broadcast bits to the northern row (`u_lane1/fill_data[152]`,
`u_lane5/fill_data[58]`, `u_lane3/fill_slot[1]`) stay over 320 ps on the repair's extraction even with a BUFx24
driver, since their whole path lies over a lane where no repeater can stand. The independent review of the
floorplan and trunk (doc/design_review.rst, F1 to F9) has F1, F4, F6, F7, F8 and F9 answered, F3 partly, F2
(overflow) and F5 (routed clock slew) open.

Over the lane's views with slew tables the top was built again from synthesis (R032, commit 44a9d68). Its global
route with the same two repair rounds misses one endpoint by 4.4 ps (`u_lane7/fill_valid`, 169.7 ps of slew at the
pin, where the table asks 117.8 ps of setup) with the same two single-track overflows; its detailed route (3,806 s,
17 markers) reads -131.1 ps at SS on 138 endpoints on its extraction, 14 of the worst 20 at the northern lanes'
`fill_valid`, `fill_slot` and `cfg_base` pins, and -14.6 ps of hold at FF. These are the paths that flat timing had
read on R030's top. The repair stage's setup repair takes the worst to -53.9 ps, and its route ends with no router
marker at -60.8 ps on 8 endpoints (`u_lane1/fill_valid`, `u_lane7/cfg_base[31]`, `u_lane7/scan_in[1]`,
`noc_req_addr[29]`) and +7.2 ps of hold at FF (R034); the closure stage and sign-off had not ended when these figures
landed.

The project's checks: on R029's routed top scan shift through all 36 chains and the four-state reset check pass
(R029; not run again on R030's database). Flat timing now sets its port budgets over the lane's views as sign-off
does (the flat netlist's mean clock arrival had taken in the lanes' own registers, 100 ps later), and reads -74.6 ps
of setup at SS and -4.3 ps of hold at FF on R030's top: the lane's views give each input one constraint at the lane's
own 14 to 23 ps input slew, while the top brings up to 290 ps to the northern lanes' pins, where the lane's delay
cells then take up to 93 ps more (R030, doc/plan.rst). The targets check passes every item, the IR sum among them
(R030).

Open: the top over the slew-table views (R032): setup at the northern lanes' pins (-131.1 ps on the detailed
route, -60.8 ps on 8 endpoints after the repair stage, R034), its closure stage, sign-off and flat timing, which make
signoff's top branch has not yet been seen to reach on a clean build (R034: 3 h 20 min from the lane's views to the
closure stage's first route, beside the lane's ECO);
the response router's logic before the long wire to those pins and the one-cycle `cfg_base` path to the northern
row are where the misses lie; from R030 over the scalar views, the last hold endpoint (-1.44 ps), the request tag's
clock-pin slew and six slew pins at sign-off; zero global-route overflow at the top (two single tracks); the top's 25 ps
setup margin at SS; the scan feedthrough to the far lanes, whose wire took 592 ps against a 400 ps budget on one
route (R021); the flat-timing misses above; the top's kit-update ECO and the hand-off views, which `make handoff`
builds only after the ECO of both levels. The lane's ECO on R031's frozen lane routes every signal net again in its
guides, in its route and in its closure round, since with the frozen wires kept both stalled on one marker (R028,
R030): it ends with no router marker after 3 h 33 min on six threads, changes 9.34% of the cells and leaves no banned
cell, and its whole sign-off run under `signoff/pfu_lane_eco.toml` gives SIGNOFF PASS with 30 checks (setup
+26.1 ps at SS, hold +10.6 ps at FF; **the lane's ECO is signed off**, R033). Before that, the lane's ECO on its frozen database (R028) opened every net whose M1 or
M2 wire lies over a changed cell and every net of the clock tree's non-default rule, whose kept wires had stalled
the route at 400 markers against the rails; it routes to one marker (M2 spacing of a tree net to VDD under the
tree's own rule), changes 9.35% of the cells, leaves no banned cell and meets timing with the updated rules (sign-off
setup +33.3 ps at SS, hold +11.5 ps at FF), and its sign-off run under `signoff/pfu_lane_eco.toml` passes 28 checks
and failed electrical (129 pins over the 320 ps slew limit at SS, worst 455.5 ps, R028). The flow's repair stage, run on it first, took one drive step a pin and left 59 pins over, and its
route had not converged after three passes; the ECO now runs the closure stage instead (R029), whose route ends on
one M2 short, and a route of its two nets again did not converge and was stopped (R030). Three mutants survive
the bench, for reasons given in doc/plan.rst. Every open item stands in [signoff/pending](signoff/pending) with its
reason.

## Using the repository

| command | what it does |
|---|---|
| `make sim` | builds the testbench in Verilator and runs all twelve runs (about 20 s) |
| `make checks` | the project's own checks: flat timing, scan shift through all 36 chains, four-state reset check, targets, and the lookup of the top's router-named pins (`flow/obelisk_pfu/access_pins.txt`) |
| `make model` | runs the Murphi models (rumur, about 3 minutes); `make model-faults` plants protocol faults |
| `make place-lane`, `make place-top` | synthesis, floorplan, power grid and placement of each level under `build/` |
| `make route-lane`, `make fix-lane`, `make final-lane`, `make lane-views` | the clock tree, routing, repair on the routed database (`5_3_fix`) and finishing stages (GDS, netlist, SPEF), and the lane's abstract and Liberty views of a stage (`LANE_VIEW_STAGE`, default `6_final`); the same with `-top` for the top, whose closure stage on the routed database (`5_4_close`, `make close-top`) comes between repair and finish |
| `make eco`, `make handoff` | the kit-update ECO of both levels from their frozen routed databases, and the hand-off views after it under `build/handoff/` |
| `make signoff` | the lane to GDS with its final views, then three branches under `make -k` (side by side with `-j`): the lane's sign-off; the lane's kit-update ECO with its views and its sign-off (`signoff/pfu_lane_eco.toml`, six threads as in R033); the top to GDS with its sign-off and `make checks`. A failed build or sign-off of one branch leaves the others run; it ends with each verdict line and fails when any branch fails. `SIGNOFF_CORES` (default 4) and `SIGNOFF_FLAGS` (such as `--record`) go to each `signoff run` |
| `make ci` | what CI runs: sign-off on the sources (lock, design, bench, coverage, mutants), the lane through placement, the early constraint checks of both levels, the floorplan checks and the lookup of the router-named pins (`make check-pin-lookup`), each project check with its faults |

`.ci/run` installs what CI needs and calls `make ci`. `build/` holds every generated file; nothing in it is
committed.

Tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS signs a level off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, rumur and a C compiler for the models, and
Python 3 with pytest. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`; no kit file is copied into the
repository.
