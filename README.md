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
come from its database built by the flow of commit 1c26c0c and that database's sign-off run (R020), and a build of
every lane stage from synthesis on an empty build folder at commit 63eb2d4 gives the same layout and the same
sign-off figures (R023), as does a second such build at commit 32c068f (R025); the rest stands
as of commit 2c6bd6d: the top's first routed pass and whole sign-off run (R008), and the top's new floorplan, tree
and global route (R016, R017, R021 and R022), judged before detailed routing, with the global route over the lane's
global-route views of R024 and over its final views of R026 (flow of commit c0a2d74), and the top's first detailed
route on the new floorplan (R027, flow of c0a2d74 to the route, of 889d269 for its repair stage). The lane's
kit-update ECO figures come from R028 (commit 9493660). **The lane is signed off**: its whole
sign-off run (R020) gives SIGNOFF PASS with 28 checks, setup +36.3 ps at SS, hold +9.8 ps, VSS drop 0.41%, no
router marker and clean DRC and LVS. **The top is not signed off.** It is routed only once in full (R008, over
12,943 global-route overflows), and fails routing, DRC, LVS, timing and IR drop there. On its new floorplan, with
port drivers at their ports and a second repair round in the router's incremental mode, the global route meets
timing (setup +7.9 ps at SS, hold +9.8 ps at FF) with one gcell one track over capacity (R022). R026's global route
routes in detail to 10 markers after five passes (R027); on that route's extraction setup is -96.0 ps at SS and hold
-15.1 ps at FF before the repair stage, whose route had not ended when these figures were written.

| target | requirement | measured | run |
|---|---|---|---|
| core clock | 850 MHz at SS, 0.63 V, 100 C | lane +36.3 ps at SS (sign-off, R020); top -425.9 ps at SS (sign-off, first routed pass, no repair after global route, R008), +7.9 ps at global route on the new floorplan (R022), +9.5 ps over the rebuilt lane's final views (R026), -96.0 ps on its detailed route's extraction before repair (R027) | R020, R008, R022, R026, R027 |
| setup margin at SS | 25 ps at sign-off (doc/plan.rst, Timing budgets) | lane met, +36.3 ps (R020); top not met | R020, R022 |
| hold at SS and FF | met | lane +9.8 ps (sign-off, R020; +21.8 ps at SS on the flow's extraction); top -154.2 ps at FF (sign-off, R008), +9.8 ps at FF at global route on the new floorplan (R022), +8.9 ps over the rebuilt lane's final views (R026) | R020, R008, R022, R026 |
| sustained throughput | at least 7.0 elements a cycle | 7.909 | bench `+test=workload`, commit 9e94643 |
| resident throughput | 8 elements a cycle | 8.000 | bench `+test=resident`, commit 9e94643 |
| fill to element | at most 7 cycles | 6 | bench `+test=latency`, commit 9e94643 |
| lane size | about 22,000 cells, 9 SRAMs | 20,449 cells at synthesis (`WINDOW_DEPTH` 48), 24,898 routed | R001, R020 |
| top's own logic | about 17,000 cells | 22,564 cells at synthesis, 38,638 after its tree, slew repair and global route on the new floorplan | R001, R022 |
| partition utilization | 54% (routed) | 54% routed (lane, 7,417 um2 with memories) | R020 |
| outlines | lane 127.008 x 112.32 um, die 570.24 x 285.12 um (2:1) | unchanged (sign-off goals pass on the lane, R020); strip 50.76 um on the new floorplan (36.72 um in R008) | R020, R016 |
| channels | at most 12 um | 11.664 um between columns, 8.64 um between rows on the new floorplan (10.8 um in R008) | R013, R016 |
| top clock | port registers within 5% of the period (58.8 ps) of their mean, 60 ps slew at TT | R008 at sign-off: 199.3 ps, 178.8 ps; new floorplan at the tree stage: 35.7 / 29.5 / 26.4 ps at SS / TT / FF, 53.3 ps at TT, placement parasitics | R008, R016 |
| coverage | 90% of lines and branches | top 99.65% and 99.58%, lane 100% and 100% | `signoff --only coverage`, commit 9ab0b29 |
| mutants | 26 of 30, 14 of 20 in control | top 28 and 20, lane 30 and 19 | `signoff --only mutants`, commit 3c852d3; lane also R007 |
| SLVT share | at most 35% of cells | lane 0.2% (routed, R015), top 0.8% (routed, R008) | R015, R008 |
| static IR drop | 0.5% lane, 2.0% top, 2.5% summed | lane VDD 0.40%, VSS 0.41% (sign-off, R020; 0.528% at a clock root on a row stub in R015 and R018, moved to a strap in R019); top 9.68% VDD and 38.5% VSS at sign-off on its first routed pass (with VDD-to-VSS shorts), 1.61% and 1.64% on the new grid in analyze_power_grid on the placed top | R020, R008, R016 |
| kit update ECO | at most 10% of cells changed | lane 9.35% (2,328 of 24,898) on the frozen lane, routed to one router marker, no banned cell, sign-off setup +33.3 ps and hold +11.5 ps, 129 pins over the slew limit (R028, not signed off); 9.45% on R023's database, whose route stalled at 514 markers (R025); top's replacement plan 9.90%, not run | R028, R025 |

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
`flow/pfu_lane/fix_unwire.txt`. On R009's route it ends with no marker (R020, 6,201 s on eight threads), and the
lane's whole sign-off run gives SIGNOFF PASS (R020). Built from synthesis on an empty build folder at commit
63eb2d4, every stage repeats R020's figures and its layout picture byte for byte, and sign-off passes again (R023,
93 minutes to the final stage). The lane's stamps of its global and detailed route were written
again by hand after the top-only changes of `flow/route.tcl` (commits effde10, 2c6bd6d), as recorded in R020.

Top: the flow faults behind four of R008's sign-off misses are fixed in the flow but not yet in a routed top (the
scan restitch renames a port's old net, R010; repair after the global route runs in a session of its own, R011;
every top stage reads the lane's final views). On the new floorplan (R016) the top has a 320 ps slew limit at the
lane pins, a pin band without rows or M5 straps below every lane, and a placed clock trunk with 16 taps. Its port
drivers now move next to their ports before the global route, and it repairs twice after it: once on the first
route's parasitics with a full route after, then again on that route in the router's incremental mode, since a full
route after each repair lost 53 to 55 ps of setup (R021). So built over R018's final lane views, the tree holds the
port registers within 34.0 / 23.8 / 18.5 ps of their mean at SS / TT / FF and clock-pin slew to 47.9 ps at TT, and
the global route ends with setup +7.9 ps at SS, hold +9.8 ps at FF, one gcell one track over capacity and six pins
over the slew limit (R022). Over the lane's global-route views the second round leaves five gcells one track over,
four of them in one gcell row at y = 34.77 um, 15.4 um below the lanes, with five or fifty overflow iterations in the
incremental update alike (R024): the iteration count is not the cause. That row is where the router's 0.57 um gcells
hold one M4 and one M6 track fewer than their neighbours, since neither pitch divides the gcell, and no grid origin
keeps such a row out of the strip's upper band; the next step is a detailed route judged on its markers in that
row. Over the rebuilt lane's final views the global route meets timing (setup +9.5 ps at SS, hold +8.9 ps at FF)
with two gcells one track over, both in such rows (R026). That global route routes in detail in 9,251 s on eight
threads to 10 markers after five passes (24,874, 6,490, 4,977, 186, 10), none within a gcell of the two gcells over
capacity (R027). Its repair stage first read the route's SPEF without the clock trunk's parasitics (a net named like
the buffer that drives it, which OpenSTA reads as that buffer's pin) and stopped on cells that its setup repair had
widened; both are fixed in the flow (commit 889d269), and on the complete extraction the routed top reads -96.0 ps
of setup at SS (long broadcasts into the far lanes, the NoC request path) and -15.1 ps of hold at FF before
repair. The lane's memory tree has such nets too: its repair stage (R020) read its route's SPEF without their
parasitics, while its final stage and views did not. The lane's stamps of its repair and final stages were written
again by hand for this flow change (recorded in R027), so its signed-off database stays as built; a clean build at
this commit runs the lane's repair stage on the complete SPEF, which has not been run. The independent review of the floorplan and
trunk (doc/design_review.rst, F1 to F9) has F1, F4, F6, F8 and F9 answered at the tree stage, F3 partly, F2
(overflow after repair) open, and F5 and F7 (routed slew, routed IR drop) waiting for a routed top.

Open: the top's repair stage on its detailed route (running at the landing), its final stage and a routed sign-off
run, over the lane's final views of R020;
the scan feedthrough to the far lanes, whose wire took 592 ps against a 400 ps budget on one route (R021); the
project's own checks (flat timing, scan shift, four-state reset, targets) on both routed levels; the kit-update
the top's kit-update ECO. The lane's ECO on its frozen database (R028) opens every net whose M1 or M2 wire lies
over a changed cell and every net of the clock tree's non-default rule, whose kept wires had stalled the route at
400 markers against the rails; it routes to one marker (M2 spacing of a tree net to VDD under the tree's own
rule), changes 9.35% of the cells, leaves no banned cell and meets timing on the flow's extraction with the updated
rules (+35.1 ps setup at SS, +11.5 ps hold at FF). Its sign-off run under `signoff/pfu_lane_eco.toml` passes 28
checks, routing, DRC, LVS, frozen, timing (setup +33.3 ps, hold +11.5 ps) and IR drop (0.41%) among them, and fails
electrical (129 pins over the 320 ps slew limit at SS, worst 455.5 ps: the route lengthened nets that the ECO's repair
at placement had met); its figures are recorded in `runs/signoff.csv` by a second run with `--record`, which fails
on electrical alone: **the lane's ECO is not signed off** (R028). The ECO now runs the flow's repair stage on its
routed database for these misses (commit 81bf823); on the lane it sized 16 drivers up one step and left 59 pins over
on the flow's extraction, and its route had not ended at the landing. Open as well: the hand-off views, which `make handoff` builds only after the ECO of both levels. Three mutants survive the bench, for reasons given in doc/plan.rst. Every open item stands in
[signoff/pending](signoff/pending) with its reason.

## Using the repository

| command | what it does |
|---|---|
| `make sim` | builds the testbench in Verilator and runs all twelve runs (about 20 s) |
| `make checks` | the project's own checks: flat timing, scan shift through all 36 chains, four-state reset check, targets |
| `make model` | runs the Murphi models (rumur, about 3 minutes); `make model-faults` plants protocol faults |
| `make place-lane`, `make place-top` | synthesis, floorplan, power grid and placement of each level under `build/` |
| `make route-lane`, `make fix-lane`, `make final-lane`, `make lane-views` | the clock tree, routing, repair on the routed database (`5_3_fix`) and finishing stages (GDS, netlist, SPEF), and the lane's abstract and Liberty views of a stage (`LANE_VIEW_STAGE`, default `6_final`); the same with `-top` for the top |
| `make eco`, `make handoff` | the kit-update ECO of both levels from their frozen routed databases, and the hand-off views after it under `build/handoff/` |
| `make signoff` | the whole build of both levels to GDS with the sign-off runs and `make checks` |
| `make ci` | what CI runs: sign-off on the sources (lock, design, bench, coverage, mutants), the lane through placement, the early constraint checks of both levels and the floorplan checks |

`.ci/run` installs what CI needs and calls `make ci`. `build/` holds every generated file; nothing in it is
committed.

Tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS signs a level off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, rumur and a C compiler for the models, and
Python 3 with pytest. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`; no kit file is copied into the
repository.
