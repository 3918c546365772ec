R031: the lane rebuilt on a new machine, signed off again, and its views written with slew tables
=================================================================================================

``make final-lane`` on 2026-12-23 from 23:08 UTC at commit 17a4b23's flow (the makefile's own thread counts: four for
the flow's stages, eight for detailed routing and the repair stage), on a new machine whose build folder started
empty; then ``make lane-views LANE_VIEW_STAGE=6_final`` at commit 44a9d68 (the views' tables) and
``signoff run signoff/pfu_lane.toml -j 3 --record`` (00:51 to 01:25 UTC).

Stage times (end of each stage, UTC)::

    synthesis 23:09:13   floorplan 23:09:32   grid 23:09:51   placement 23:12:07   clock tree 23:13:33
    global route 23:18:59   detailed route 00:05:26   repair stage 00:42:33   final 00:44:03

The detailed route repeats R023's passes to the marker (11,331, 1,986, 1,563, 81, 6 markers). The repair stage does
not repeat R023's: it is the first run of that stage on a clean build since commit 889d269 gave the stage's SPEF the
memory tree's nets (README, "a clean build at this commit runs the lane's repair stage on a SPEF with its memory
tree annotated, which has not been run"). From ``logs/5_3_fix.log``::

    fix: 7 nets in the detailed route's markers
    fix: _31979_ moved 0.054 um, off an M1 marker with _29341_
    fix: clk_memory_root moved -3.348 um to 58.104 um, 0.024 um from the strap at 58.512 um; its row ends 3.912 um past it
    fix: _32018_ NAND4xp25_ASAP7_75t_L to NAND4xp75_ASAP7_75t_SL for the slew at _32020_/A3
    fix: 1 hold buffers, 1 cells resized
    fix: 62 nets routed again                                   (R023: 454)
    [INFO DRT-0199]   Number of violations = 1366, 1029, 1009, 12, 2, 2, 0
    fix: 0 router violations, 0 antenna violations
    fix: 2191 s
    fix: slow setup 37.6 hold 21.6                              (R023: 37.7, 16.6)
    fix: fast setup 226.9 hold 9.8                              (R023: 226.3, 9.8)

The layout picture differs from R020's (MD5 ``ad3845d0...`` against ``441d39c3...``) and is committed as
``img/R031_pfu_lane_final.png``. This database is the lane that the top is now built over, so it was signed off again.

Sign-off
--------

From ``build/signoff/pfu_lane``::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS pfu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    setup/func/SS  0.036227 ns, line[39]_reg/QN to u_reuse_window.entry_valid[21]_reg/D
    hold/func/FF   0.009783 ns, u_line_buffer.fill_word[59]_reg/QN to u_line_buffer.fill_word[54]_reg/SI
    drop/VDD       0.39629 %, 2.77 mV at clk_memory_9
    drop/VSS       0.40643 %, 2.84 mV at place5318

Against R020 (``runs/signoff.csv``, rewritten by ``--record``): setup +36.2 ps (was +36.3), hold +9.8 ps (the same),
cell area 4,195.4 um2 (was 4,198.8), 237,451 um of wire (was 237,447), power 50.191 mW, 20,440 cells from synthesis.
The run took 1,431 s on three threads beside the top's placement and the lane ECO's placement.

The lane's views with slew tables
---------------------------------

``flow/views.tcl`` writes write_timing_model's view and, in the same one-corner session, ``flow/view_checks.tcl``
measures each input's setup and hold margin at input slews of 10, 60, 160 and 320 ps and clock-pin slews of 10 and
80 ps, with the SDC's derates; ``flow/view_tables.py`` writes them as tables. From ``logs/views.6_final.*.log`` and
the make log::

    view checks: 832 inputs (2 without a register) at 4 x 2 slews
    view_tables: 3328 check arcs as tables over 4 x 2 slews, model and plain margins within 0.00029 ps  (slow)
    view_tables: 3328 check arcs ..., within 0.00033 ps  (typical)
    view_tables: 3328 check arcs ..., within 0.00033 ps  (fast)

The two inputs without a register are ``cfg_base[1:0]`` (the line offset), which write_timing_model's view leaves
without an arc too. Margins of two inputs (``views/6_final/pfu_lane.*.checks.tsv``; ps, rising data, clock-pin slew
10 ps unless named; "plain" is write_timing_model's own point, no derates and zero slews)::

                                plain    10 ps    60 ps    320 ps   10 ps, clock 80 ps
    cfg_base[17]   setup SS     -87.0    -67.5             +36.0    -79.7
    cfg_base[17]   hold SS     +122.7   +141.9             +48.4   +155.2
    fill_data[162] hold SS     +114.2   +132.9   +115.6            +146.2
    fill_data[162] hold FF      +92.4   +102.7    +88.0            +109.6

At ``cfg_base[17]``, the northern pin that flat timing read at -74.6 ps in R030 with 290 ps of slew, the setup margin
rises by 123 ps from the old view's value to the 320 ps point; 19.5 ps of it are the derates. At a hold-critical
southern input the derates add 10 ps of hold at FF at a 10 ps slew, and a 60 ps slew takes most of it back. A later
clock pin (80 ps) asks 13 ps more hold and gives 12 ps of setup.

``make view-tables-fault LANE_VIEW_STAGE=3_place`` (on the placed lane's views)::

    caught: shifted (build/checks/faults/view_tables/shifted.log)
    caught: short (build/checks/faults/view_tables/short.log)
    caught: garbled (build/checks/faults/view_tables/garbled.log)

Not run in this record: the flat timing, scan shift and four-state scripts on this lane, and the top over these
views (R032).
