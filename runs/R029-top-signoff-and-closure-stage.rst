R029: the top's repair stage routes clean, its first sign-off on the new floorplan, and a closure stage
=====================================================================================================

Runs of 2026-12-23: the top's repair stage at commit 889d269 (``make final-top``, eight threads, from R027's route),
the top's final stage, a whole sign-off run of the top (``signoff run signoff/obelisk_pfu.toml -j 8``, 08:37 to
10:09 UTC), a whole sign-off run of the lane (``signoff run signoff/pfu_lane.toml -j 4 --record``, 10:24 to 10:50),
probes of the top's misses on its final database, and the closure stage ``5_4_close`` (``flow/close.tcl``) on the
top and on the lane's kit-update ECO.

Repair stage: no router marker
------------------------------

``logs/5_3_fix.log`` (second run, flow of 889d269)::

    [INFO RSZ-0051] Resized 526 instances: 186 up, 0 up match, 0 down, 340 VT
    fix: 130 cells widened by the setup repair
    [INFO RSZ-0032] Inserted 120 hold buffers.
    fix: 379 hold buffers, 226 cells resized
    fix: 10360 nets routed again

    pass   markers   elapsed
    1       39,326   01:00:02
    2        4,036   00:58:17
    3        2,516   00:17:41
    4          215   00:08:30
    5           34   00:01:56
    6           15   00:01:05
    7            6   00:00:29
    8            6   00:00:29
    9            0   00:02:43
    fix: 0 router violations, 0 antenna violations
    fix: 9794 s

The stage's "hold buffers" count is every cell that its hold repair added (``RSZ-0032`` counts 120 of them as hold
buffers). Timing on the flow's extraction before and after the stage (``reports/5_3_fix_routed.timing.txt``,
``reports/5_3_fix.timing.txt``)::

                      routed (R027)   after repair
    setup WNS at SS   -96.0 ps        -3.0 ps
    setup TNS         -1,570.3 ps     -3.0 ps
    hold WNS at SS    +31.0 ps        +29.7 ps
    hold WNS at FF    -15.1 ps        -15.3 ps
    hold TNS          -607.5 ps       -18.7 ps
    cells             39,082          39,461
    SLVT share        1.2%            2.2%

The final stage (``logs/6_final.log``, 205 s) renamed no net, so the repair stage had renamed them all, and repeated
these figures.

Sign-off of the top
-------------------

``signoff run signoff/obelisk_pfu.toml -j 8`` on that final database: SIGNOFF FAIL, 17 checks pass. From
``build/signoff/obelisk_pfu/report.json``:

* pass: lock, design, bench, coverage, mutants, gatesim, size, crossings, placement, grid, power (22.23 mW at TT on
  the workload), corners, parasitics, sdc, constrained, exceptions, goals.
* pass in every item, failing only on a pending row that nothing fails under any more: equiv (6,860 of 6,860
  registers and 6,696 macro inputs proved equal to the synthesized netlist), rtl (6,873 registers proved equal to the
  RTL), structure (no driver fight), macros (the lane's final LEF), routing (0 of 40,692 nets open, 0 violations, 0
  shorts), ir (VDD 0.477%, 3.34 mV at clk_lanes_0; VSS 0.544%, 3.81 mV at clk_lanes; limit 2.0%), drc (258 rules
  run, 0 violations), lvs (0 shorts, 0 unlabelled ports). Their eight rows are gone from ``signoff/pending``: review
  items 1 (a clean route), 4 (the top's grid), 5, 6 and 7 are now met on a routed top.
* open, on pending rows:

  - slack: setup -2.95 ps at SS, 1 of 20,472 endpoints, ``u_coalescer.entry_line_q[25]_reg/QN`` to
    ``noc_req_addr[14]_reg/D``; hold -15.32 ps at FF on 3 endpoints, ``fill_data[297]_reg/QN`` to
    ``u_lane2/fill_data[297]``.
  - clocks: port skew 74.0 ps at SS (limit 58.8) on 5 of 1,851 port registers, ``noc_req_addr[7]_reg/CLK`` at
    729.2 ps against a mean of 655.1 ps; clock-pin slew 215.0 ps at TT (limit 60) on 24 of 6,860 pins, worst
    ``noc_req_addr[7]_reg/CLK``.
  - electrical: 65 pins over the 320 ps slew limit at SS (worst ``place29239/A`` 563.6 ps, then
    ``u_lane1/fill_data[152]`` 379.9 ps), 25 at TT, 14 at FF; no pin over its load limit.
  - levels: "pfu_lane: no run of its own has judged this GDS". The lane's GDS was rebuilt in R025.
  - record: the figures differ from R008's row in ``runs/signoff.csv`` (the run was made without ``--record``).

Sign-off of the lane
--------------------

``signoff run signoff/pfu_lane.toml -j 4 --record`` on the lane's GDS of R025: SIGNOFF PASS, 28 checks pass, setup
+36.3 ps, hold +9.8 ps, 31,678 timed endpoints. It wrote the same 18 figures to ``runs/signoff.csv`` that R020 had
written (no line changed). So the rebuilt lane is signed off on its own, which the top's ``levels`` check asked for.

What lies behind the top's misses
---------------------------------

Probes on the top's final database with the flow's extraction (which gives the same 65 slew pins as sign-off, worst
564.6 ps against sign-off's 563.6):

* **Slew.** The pins fall into three kinds. (a) Fill and index broadcast bits from the strip to the northern row's
  lane pins (``u_lane1``, ``3``, ``5``, ``7``), which run about 125 um over the southern row, where no cell can
  stand: net25963 from ``place25963`` (BUFx4, at 37.7, 47.2 um) to ``u_lane1/fill_data[152]``. The repair stage had
  taken each such driver one drive step up (BUFx3 to BUFx4), which is not enough. (b) Long nets inside the strip:
  net31261 runs 250 um from ``wire31265`` (BUFx24, in the column channel at 287.9, 87.2 um) to ``place29239``
  (89.7, 32.7 um), where no larger drive exists. (c) Flip-flop outputs on long scan or data nets
  (``u_index_distributor.entry_data_q[255]_reg/QN``, 90 um), where the kit has no stronger scan flop.
* **Clock.** The request clock's gated tree (``u_coalescer.request_clk``) has two branches. Its leaf
  ``clkbuf_3_3__f_u_coalescer.request_clk`` stands at (181.0, 47.4) um under the western branch
  (``clkbuf_1_0_0``, at 205.3, 47.1 um), while its eight registers (``noc_req_addr[1,4,7,14]``, ``request_lane``,
  ``request_slot``) stand at x = 260 to 277 um, beside the eastern branch's buffer ``clkbuf_1_1_0`` (261.4,
  32.8 um). The leaf's net is 110 um to its farthest register: 64.1 ps of wire delay from the leaf's output to
  ``noc_req_addr[7]_reg/CLK`` and 214.5 ps of slew there at SS. Sizing the leaf buffer up (BUFx12 to BUFx24, or to
  SLVT) gained at most 12.7 ps of arrival on the same extraction, since the wire dominates. No other leaf of the
  top lies more than 80 um from a register it drives (the next, ``clkbuf_3_1__f`` of the same tree, 62.7 um).
* **Setup.** The one failing path ends at ``noc_req_addr[14]_reg`` on that leaf and passes a hold buffer of
  147.3 ps (``hold36240``, HB4xp67): the leaf's late clock, 729 ps against a mean of 655, made the hold repair pad
  the paths into its registers.
* **Hold.** ``u_lane2/fill_data[297]``, ``[88]`` and ``[176]`` at FF, where the lane asks 87.8 ps of hold. The
  repair stage's slew step had taken ``_21956_``, the driver of fill_data[297], from INVx8 (RVT) to INVx11 (SLVT),
  and its hold repair left the three pins (``RSZ-0064``).

Closure stage
-------------

``flow/close.tcl`` (stage ``5_4_close``, the top only; the lane's final stage still reads its repair stage) fixes
each kind at its cause on the routed database, with the flow's extraction loaded, in the router's incremental mode:

* hold first, while every net still has its extraction: a delay cell before each missing endpoint alone, each of
  nine HB cells tried in place and the one kept that meets 10 ps of hold at FF with the most setup slack at SS;
* slew, aiming 10% under the limit: the smallest larger SLVT drive of the driver that meets it on the net's own
  extraction; else a BUFx12f (SLVT) at the first point from halfway along the net's L-shaped paths that lies outside
  the lanes, or beside the driver where the driver is a lane's pin; else, for a net whose whole path lies over a lane,
  the drive with the least slew, and the pin listed;
* clock: a leaf whose farthest register lies over 80 um away moves to its registers' centre and hangs from the
  buffer of the level above in its own tree that lies nearest to them;
* legalization with every other cell locked, the route of every net of a changed cell and of its neighbours within
  one micron, the route's extraction in a session of its own, then threshold-voltage swaps for setup (no footprint
  change, no wire moved).

``logs/5_4_close_route.log``::

    close: close_hold_1 HB3xp67_ASAP7_75t_L before u_lane2/fill_data[297] (hold -15.320412 ps before; ...)
    close: close_hold_2 HB4xp67_ASAP7_75t_R before u_lane2/fill_data[88] (hold -3.157752 ps before; ...)
    close: close_hold_3 HB4xp67_ASAP7_75t_R before u_lane2/fill_data[176] (hold -0.197786 ps before; ...)
    close: slew: 42 drivers sized up, 22 buffers inserted
    close: slew over the limit at u_lane1/fill_data[152] on this extraction after its repair
    close: slew over the limit at u_lane5/fill_data[58] on this extraction after its repair
    close: slew over the limit at u_lane3/fill_slot[1] on this extraction after its repair
    close: clkbuf_3_3__f_u_coalescer.request_clk moved from (181.0, 47.4) to its 8 registers at (266.5, 34.7) um,
           farthest 110.0 um; it hangs from clkbuf_1_1_0_u_coalescer.request_clk (was clkbuf_1_0_0_u_coalescer.request_clk)
    close: 84 cells changed, 3317 nets routed again

The hold cells' trial figures are not exact: a net that insert_buffer splits loses its extraction, so the slack read
for ``fill_data[88]`` and ``[176]`` with a cell in place (-37.5 ps with HB1xp67) was below the slack without one
(-3.2 ps); the cell kept (HB4xp67) leaves over 700 ps of setup slack at SS on those pins, and the route's extraction
judges the result. Three broadcast bits to the northern row keep over 320 ps on this extraction even with a BUFx24
driver (335.5, 338.3 and 324.6 ps): their whole path lies over the southern row's lane, where no repeater can stand.

Six earlier starts of the stage were stopped before its route and give no figures. (1) ``insert_buffer`` with one
load pin ignores ``-net`` and its ``-buffer_name`` (``RSZ-0069``), and the script's check stopped on the missing
name: the script now finds the new buffer as the driver of the load pin. (2) Stopped by hand after its slew step put
a BUFx12f beside each driver whose net lies wholly over a lane, which only repeats a larger drive: such a net now
takes the drive with the least slew. (3) Stopped by hand after it reported no hold endpoint while the worst hold at
FF was -15.3 ps: the endpoint report read through ``with_output_to_variable`` had come back without the report's
lines (the command's flags were lost). A guard now stops the stage when hold misses exist and none is read, and the
hold step runs first, while every net still has its extraction. (4) and (6) stopped on that guard; the endpoints now
come from ``find_timing_paths``. (5) Stopped by hand at its start to read path slack in the design's unit (ps)
rather than through ``sta::format_time``.

The lane's kit-update ECO runs the same stage in place of the repair stage (``mk/eco.mk``), on four threads beside
the top's: 16 drivers sized up, 9 repeaters, no hold cell and no clock leaf moved, 25 cells changed and 1,180 nets
routed again (``build/eco/pfu_lane/final/build/pfu_lane/logs/5_4_close_route.log``).

Route of the closure stage on the top (eight threads; ``logs/5_4_close_route.log``)::

    pass   markers   elapsed
    1       20,852   00:51:45
    2          984   00:43:05
    3          471   00:07:34
    4           22   00:03:41
    5            2   00:02:37
    6            2   00:00:54
    7            0   00:01:21
    close: 0 router violations, 0 antenna violations
    close: 6932 s

The route's extraction (``flow/extract.tcl`` on ``5_4_close_route.odb``), then the swap step's first lines
(``logs/5_4_close.log``)::

    close: routed slow setup -87.0 hold 16.5
    close: routed fast setup 205.1 hold -19.4
    [INFO RSZ-0094] Found 21 endpoints with setup violations.

A probe on that database with that extraction (``report_checks``, ``report_check_types``)::

                                  repair stage (5_3_fix)        closure route (5_4_close_route)
    setup WNS at SS               -3.0 ps, 1 endpoint           -87.0 ps: noc_req_addr[14] -87.0, [4] -55.5,
                                                                [7] -38.2, [1] -31.2, request_slot[0] -28.3
    hold WNS at FF                -15.3 ps, 3 endpoints         -19.4 ps: u_lane2/fill_data[437], [455] -10.7
    slew pins over 320 ps at SS   65 (worst 564.6 ps)           14 (worst place29792/A 355.6 ps)
    noc_req_addr[14]_reg/CLK      1,857.1 ps, slew 214.5 ps     1,793.8 ps, slew 22.0 ps (SS, setup path's
                                                                capture clock)

So the clock leaf is cured: its registers are clocked 63 ps earlier with a tenth of the slew. Each new miss follows
from the stage's own order:

* setup: the moved leaf's registers now capture 63 ps earlier through the hold cells that the late leaf had called
  for (``hold36240``, HB4xp67, 146.5 ps on the path into ``noc_req_addr[14]``); the stage did not revisit them.
* hold: ``u_lane2/fill_data[437]`` and ``[455]`` were not misses before. The slew step put repeaters on those two
  broadcast nets (``close_slew`` cells at half the net), which left lane 2's pins on a short branch with less wire
  delay; the hold step had run before the slew step, on the nets as they were. The three pins that the hold step
  delayed are no longer among the misses.
* slew: 14 pins stay over the limit, three of them the broadcast bits over the southern row that the stage listed.

The swap step's threshold-voltage repair was still running at this commit, and the final stage and a sign-off run of
the closed top come after it. The next round has to put the hold step after the slew and clock steps, size down the
hold cells on the paths into a moved leaf's registers by their new hold slack, and judge the result on the route's
extraction again.

The lane's ECO route of the same stage (four threads) went 5,834 and 1,231 markers in its first two passes and was
still running at this commit.

``duplicates`` finds ``drive_strength`` and the SLVT master search of ``flow/close.tcl`` again in ``flow/fix.tcl``
(13 lines, returning a list here and one master there). They are kept apart: moving them to a shared file would
change the repair stage's inputs and rerun it on both levels.

Pictures
--------

The repaired route before the closure stage (``5_3_fix``), whole die and the band below lane 2 (x = 130 to 300 um,
y = 0 to 70 um), drawn as in R027 (``scripts/route_picture.tcl`` with ``STAGE=5_3_fix``, then
``scripts/route_picture.py`` with R026's congestion report, whose two gcells over capacity are in red):

.. image:: img/R029_obelisk_pfu_fix.png

.. image:: img/R029_obelisk_pfu_fix_band.png
