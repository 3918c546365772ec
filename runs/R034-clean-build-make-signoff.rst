R034: make signoff on an empty build folder, with the closure stage's pin lookup fixed
=====================================================================================

Runs of 2026-12-26 on a new machine whose build folder started empty: ``make final-lane`` (10:46 UTC, the makefile's
own thread counts: four for the flow's stages, eight for detailed routing and the repair stage) at commit a89922c's
flow with the repair stage's lookups of commits 7f5a833 and 73519fa (the lane's route stopped on no pin and its M1
markers name no net with escaped brackets, so these lookups take the same nets as before), then
``make -j3 signoff SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record`` at commit 73519fa (from 12:34 UTC), whose three branches
ran side by side: the lane's sign-off, the lane's ECO on six threads with its sign-off, and the top over the lane's
final views on eight threads.

The lane: R031 again
--------------------

Stage ends (UTC)::

    synthesis 10:46:48   floorplan 10:47:08   grid 10:47:29   placement 10:49:22   clock tree 10:50:43
    global route 10:57:28   detailed route 11:49:41   repair stage 12:31:16   final 12:32:10

The detailed route repeats R031's passes (11,331, 1,986, 1,563, 81, 6 markers), the repair stage its log
(``fix: 7 nets in the detailed route's markers``, ``_31979_ moved 0.054 um``, 62 nets routed again, passes 1,366 to
0, ``fix: slow setup 37.6 hold 21.6``, ``fix: fast setup 226.9 hold 9.8``; 2,452 s against R031's 2,191 s beside the
other branches), and the final stage's layout picture is R031's byte for byte (MD5 ``ad3845d0...``). The views'
writer gives R031's margins (3,328 check arcs within 0.00029 ps at SS and 0.00033 ps at TT and FF).

Sign-off (``build/signoff/logs/pfu_lane.log``, 12:36 to 12:58 UTC)::

    SIGNOFF PASS pfu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=20440 cell_area_um2=4195.4 wire_length_um=2.3745e+05 power_mw=50.191 period_ns=1.176
             setup_slack_ns=0.036227 hold_slack_ns=0.009783 timed_endpoints=31678

``--record`` wrote the same 18 figures that R031 had written: ``runs/signoff.csv`` is unchanged.

The top's pin without access point
----------------------------------

``make check-pin-lookup-top`` on the top's placed database (``build/obelisk_pfu/3_place.odb``, 12:46 UTC), with the
pin on which the closure stage's first round had stopped in clean builds at commit a89922c::

    pass lookup/u_tag_tracker.owner_q\[75\]_reg/SE: net net30414
    check_pin_lookup: 1 of 1 pins and 7 of 7 nets of their cells found in build/obelisk_pfu/3_place.odb

The same check with the closure stage's old lookup (the copy of ``flow/route_stop.tcl`` that
``make check-pin-lookup-fault`` writes, which looks the name up only without its escapes)::

    FAIL lookup/u_tag_tracker.owner_q\[75\]_reg/SE: check: no pin u_tag_tracker.owner_q\[75\]_reg/SE in the database, ...

That is the stop that make signoff met at a89922c: the name that the router wrote is the database's, and only the
name without its escapes had been looked up.

The top over the lane's final views
-----------------------------------

Stage ends (UTC; synthesis ran ahead, since it does not read the lane's views)::

    synthesis 10:47:45   floorplan 12:36:49   grid 12:39:56   placement 12:46:41   clock tree 12:55:44
    global route with its two repair rounds 13:25:38   detailed route 14:37 (4,272 s)

Every figure repeats R032: the global route reads -4.4 ps at SS on one endpoint and +8.5 ps of hold at FF with
39,754 cells (``reports/5_1_grt.timing.txt``); the detailed route passes 23,119, 6,328, 4,984, 177 and 17 markers
and ends at 17; on its extraction (``reports/5_3_fix_routed.timing.txt``) setup reads -131.1 ps at SS with
-3,558.8 ps in all, hold -14.6 ps at FF. None of the route's markers lies on M1, so the repair stage's move of cells
off M1 markers, whose lookup changed, has nothing to do here.

The repair stage started at 14:38 UTC (R029's, over the scalar views, took 9,794 s); it ended at 15:52 UTC after
4,429 s with no router marker and no antenna violation (``logs/5_3_fix.log``)::

    [INFO RSZ-0051] Resized 726 instances: 243 up, 2 up match, 0 down, 481 VT
    fix: 170 cells widened by the setup repair
    fix: 73 hold buffers, 271 cells resized
    fix: 8973 nets routed again
    [INFO DRT-0199]   Number of violations = 33565, 3677, 2271, 158, 20, 12, 12, 0
    fix: 0 router violations, 0 antenna violations
    fix: slow setup -60.8 hold 17.5
    fix: fast setup 187.6 hold 7.2

Setup misses on 8 endpoints, -220.2 ps in all (``reports/5_3_fix.setup_ends.txt``): ``u_lane1/fill_valid`` -60.8,
``u_lane7/cfg_base[31]`` -40.1, ``u_lane7/scan_in[1]`` -35.7, ``noc_req_addr[29]_reg/D`` -33.5,
``u_lane7/cfg_base[33]`` -30.2, ``noc_req_addr[22]_reg/D`` -12.3, ``u_lane7/scan_in[0]`` -6.5,
``u_lane7/scan_in[3]`` -1.1 ps.

The closure stage's first round (``logs/5_4_close_route.log.1``) found no hold miss, sized 26 slew drivers up and put
in 13 repeaters, left two pins over the limit on this extraction (``u_lane5/fill_data[13]``, ``u_lane1/cfg_base[22]``,
whose drivers lie over a lane), moved no clock leaf, and routes 2,348 nets again from 15:56 UTC. Its first pass
ended at 13,244 markers (R030's second round: 13,344) without a stop on a pin, and at this record's landing (16:30
UTC) its second pass was running. Whether this build meets the pin of the clean builds at a89922c, the rest of
the closure stage, the top's final stage, its sign-off and make checks are not in this record.

The lane's kit-update ECO
-------------------------

The branch's ECO on this lane (six threads, beside the top's stages on eight): placement 12:37 to 12:40 UTC, route
to 14:06 (5,155 s), closure round to 15:35 (5,159 s). Each step repeats R033: ``plan: 0 flops swapped, 1111 gates
rebuilt ...; 2200 instances changed or added``; the route's passes 11,147 to 2 markers and its two markers; 57
threshold-voltage swaps to +40.3 ps; the closure round's one repeater and one drive step on ``line[41]`` and its
passes 10,835 to 0; and ``reports/eco.txt``::

    standard_cells 24865   cells_added 1137   cells_removed 0   cells_resized 1168   cells_moved 18
    changed 2323   changed_pct 9.34   macros 9   macros_moved 0   slow_setup_wns 33.5

with hold +10.6 ps at FF on the flow's extraction, no banned cell, and R033's layout picture byte for byte (MD5
``c1d9689e...``).

Its views and sign-off (``build/signoff/logs/pfu_lane_eco.log``, 15:39 to 15:58 UTC)::

    PASS  frozen       5 of 5 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS pfu_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=4293.3 wire_length_um=2.4202e+05 power_mw=50.282 setup_slack_ns=0.026091
             hold_slack_ns=0.010617 eco_changed_fraction=0.093424

R033's figures again (``--record`` left ``runs/signoff.csv`` unchanged). R033's second run counted 30 passed with
``record`` among them; with ``--record`` that check writes and does not compare, and is not applicable.
