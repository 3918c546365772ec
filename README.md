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

Figures come from the run or commit named beside them (records in [runs/](runs/README.rst)); this table stands as of
commit 68a8197 (the lane's second whole sign-off run, R007, and the top's first routed pass with its whole sign-off
run, R008). The design is **not signed off**: the lane's second routed pass leaves 11 router markers, one short and a
15.8 ps setup miss open (R007); the top is routed once over 12,943 global-route overflows and fails routing, DRC,
LVS, timing and IR drop (R008).

| target | requirement | measured | run |
|---|---|---|---|
| core clock | 850 MHz at SS, 0.63 V, 100 C | lane -15.8 ps at SS on 25 of 12,700 endpoints, +137.9 ps at TT (sign-off, second routed pass); top -425.9 ps at SS (sign-off, first routed pass, no repair after global route), flat across both levels -563.9 ps | R007, R008 |
| hold at SS and FF | met | lane +4.1 ps at FF, +20.0 ps at SS (sign-off, both modes); top -154.2 ps at FF (sign-off), flat -154.2 ps at FF | R007, R008 |
| sustained throughput | at least 7.0 elements a cycle | 7.909 | bench `+test=workload`, commit 9e94643 |
| resident throughput | 8 elements a cycle | 8.000 | bench `+test=resident`, commit 9e94643 |
| fill to element | at most 7 cycles | 6 | bench `+test=latency`, commit 9e94643 |
| lane size | about 22,000 cells, 9 SRAMs | 20,449 cells at synthesis (`WINDOW_DEPTH` 48), 24,968 after its tree and global route | R001, R007 |
| top's own logic | about 17,000 cells | 22,564 cells at synthesis, 32,835 after its tree | R001, R008 |
| partition utilization | 54% (routed) | 54% routed (lane, 7,425 um2 with memories) | R007 |
| top outline | 2:1 | 570.24 x 285.12 um, strip 36.72 um | R002, R008 |
| coverage | 90% of lines and branches | top 99.65% and 99.58%, lane 100% and 100% | `signoff --only coverage`, commit 9ab0b29 |
| mutants | 26 of 30, 14 of 20 in control | top 28 and 20, lane 30 and 19 | `signoff --only mutants`, commit 3c852d3; lane also R007 |
| channels | at most 12 um | 11.664 um between columns, 10.8 um between rows | commit ba074ba |
| SLVT share | at most 35% of cells | lane 0.3%, top 0.8% (routed) | R007, R008 |
| static IR drop | 0.5% lane, 2.0% top, 2.5% summed | lane 0.45% (3.18 mV on VSS, typical, supplies at its M5 pins); top 9.68% VDD and 38.5% VSS from the bumps on its first routed pass, with VDD-to-VSS shorts; sums 10.08% and 38.99% | R007, R008 |
| kit update ECO | at most 10% of cells changed | not started; banned cells 5.43% (lane), 7.29% (top) of the first netlists | R001 |

## What is closed and what is open

Closed: the specification and review table, the Murphi models of the tag, fill and credit protocol and of the
lane pipeline (`make model`), the reference model and its case files, the RTL of both levels, the self-checking
testbench with twelve runs that all pass with coverage and mutants above their bars (its assertions are built in
sign-off's bench and gate-level runs too, and held off until the power-on reset has acted), and the constraints
of both modes.

RTL freeze: the RTL is frozen at commit 9ab0b29 (its RTL last changed in 35edafd). A later change to `rtl/` needs a
reason from a report, a review finding or a failing test, given in its commit. The frozen lane's outline at 54%
utilization is 127.008 x 112.32 um, and the die is 570.24 x 285.12 um (doc/plan.rst, RTL freeze).

In progress: the lane's second pass spreads its pins over the whole south edge and routes in five passes to 11
markers ([runs/R007](runs/R007-lane-spread-pins.rst)). Its whole sign-off run passes everything but routing (11
markers), LVS (one short) and setup (-15.8 ps at SS on 25 endpoints into the reuse window's clock gate enables); the
deck, slew, port buffers, clock slew, IR drop (0.45%) and mutants (30 of 30) pass. The top's second pass
([runs/R008](runs/R008-top-second-pass.rst)) takes a 36.72 um strip over the lanes' spread pins: its global route
overflow fell from 53,732 to 12,943, and its setup after the tree from -91.3 to -25.2 ps. Its register tree still
spreads its registers over 222 ps, which leaves hold misses that repair could not mend, and a step that delays the
early leaves is written and tried but not yet in a run. Repair after the global route stalls on its parasitics and
crashes the legalizer on placement parasitics, so the top is routed once without it, over its overflow: 34,044
router markers, a GDS and a whole sign-off run that fails routing, DRC, LVS (856 shorts), timing (-425.9 ps setup,
-154.2 ps hold), clock skew at its ports, slew and IR drop, and one register (``read_data[19]_reg``) whose next state
the equivalence check finds different from the synthesized netlist while gate-level simulation passes. On both
routed levels the scan shift passes through all 36 chains, the four-state reset check passes, and flat timing reads
-563.9 ps of setup and -154.2 ps of hold.

Open: the top's timing and route (register tree, fill-bus congestion, repair after the global route, the
``scan_out[32]`` net name, the ``read_data[19]`` equivalence difference, the grid's drop from the bumps), the lane's
last markers, short and setup miss (a scripted repair on the routed database), and the kit-update ECO. Three mutants survive the bench, for reasons given in
doc/plan.rst. Every open item stands in
[signoff/pending](signoff/pending) with its reason.

## Using the repository

| command | what it does |
|---|---|
| `make sim` | builds the testbench in Verilator and runs all twelve runs (about 20 s) |
| `make checks` | the project's own checks: flat timing, scan shift through all 36 chains, four-state reset check, targets |
| `make model` | runs the Murphi models (rumur, about 3 minutes); `make model-faults` plants protocol faults |
| `make place-lane`, `make place-top` | synthesis, floorplan, power grid and placement of each level under `build/` |
| `make route-lane`, `make final-lane`, `make lane-views` | the clock tree, routing and finishing stages (GDS, netlist, SPEF), and the lane's abstract and Liberty views of a stage (`LANE_VIEW_STAGE`, default `6_final`) |
| `make signoff` | the whole build of both levels to GDS with the sign-off runs and `make checks` |
| `make ci` | what CI runs: sign-off on the sources (lock, design, bench, coverage, mutants), the lane through placement, the early constraint checks of both levels and the floorplan checks |

`.ci/run` installs what CI needs and calls `make ci`. `build/` holds every generated file; nothing in it is
committed.

Tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS signs a level off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, rumur and a C compiler for the models, and
Python 3 with pytest. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`; no kit file is copied into the
repository.
