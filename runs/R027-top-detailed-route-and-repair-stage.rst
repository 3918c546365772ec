R027: the top's first detailed route on the new floorplan, and its repair stage
===============================================================================

``make route-top LANE_VIEW_STAGE=6_final ROUTE_THREADS=8`` from 2026-12-23 02:35 to 05:10 UTC on R026's global
route (flow of commit c0a2d74, over the rebuilt lane's final views), then ``make final-top`` (eight threads), whose
repair stage stopped on its first run and ran again at commit 889d269 after two flow faults were fixed. The lane's
ECO route (R028) ran beside it on six threads.

Detailed route over two single-track overflows
----------------------------------------------

R026's global route met timing and left two gcells one track over capacity, both in gcell rows where the router's
0.57 um gcells hold 11 M4 tracks instead of 12 (R024). The tracks themselves run on evenly there, so the route was
started on that global route, to be judged on its markers in and next to those two gcells. From
``logs/5_2_route.log`` (``DRT-0199`` and ``DRT-0267`` of each pass)::

    pass   markers   elapsed    peak memory
    1       24,874   00:50:19   20.5 GB
    2        6,490   01:03:18   21.3 GB
    3        4,977   00:24:30
    4          186   00:11:41
    5           10   00:01:53
    route: 10 router violations, 0 antenna violations
    detailed route: 9251 s

Markers within one gcell of the two gcells over capacity (``reports/5_2_route.drc.rpt-N.rpt``)::

    gcell (157.32, 34.77)   pass 2: 1 (M3)   pass 3: 1 (M4)   pass 4: 0   pass 5: 0
    gcell (209.19, 39.33)   pass 2: 1 (M3)   pass 3: 1 (M3)   pass 4: 0   pass 5: 0

The ten markers left after pass 5 lie elsewhere: M3 spacing to VDD at (183.84, 35.35) and (114.72, 35.39) um, and
M2 shorts and end-of-line spacing at (277.9 to 278.2, 32.5) um, on eight nets. Pass 2's 6,490 markers lay in two
clusters of the strip, x = 140 to 220 um and x = 260 to 320 um at y = 10 to 40 um, where the placed cells fill 36 to
46% of the area with about ten signal pins per square micron (the tag tracker and the coalescer), against 2 to 5 in
the east third of the strip. So the two gcells over capacity did not hold the route up; the dense logic did, and the
router cleared it by pass 5. R021's route of a global route with 13 overflows left 23,751 markers after pass 1 and
was stopped during pass 2.

Repair stage, first run: two flow faults
----------------------------------------

The first run of ``5_3_fix`` read the route's extraction with 1,001 warnings (``logs/5_3_fix.log.1``)::

    [WARNING STA-1652] build/obelisk_pfu/5_2_route.spef line 1979530, pin u_lane6_clock_1:30 not found.
    [WARNING STA-1652] build/obelisk_pfu/5_2_route.spef line 1980238, pin clk_trunk_0_1_0_0:14 not found.

    slow_setup_wns -135.1   slow_hold_wns -166.1   fast_hold_wns -111.7      (reports/5_3_fix_routed.timing.txt)

Cause: the clock trunk (``flow/obelisk_pfu/clock.tcl``) names each buffer and the net that it drives alike, 60 nets
in all. OpenSTA reads a SPEF node ``name:index`` of such a net as a pin of the instance of that name, so those nets
lost their parasitics: the trunk had no wire delay, and the clk registers that launch into the aclk register block
(``axi_rdata[2]_reg/D``, -166.1 ps of hold at SS) were clocked early. The final stage already renamed such nets for
the Verilog netlist, after the last extraction that a stage reads back. The lane's memory tree has 11 such nets
(``clk_memory_root``, ``clk_memory_0`` to ``_9``); its repair stage read its route's SPEF with the same 1,001
warnings (``build/pfu_lane/logs/5_3_fix.log``), while its final stage and its views read a SPEF written after the
renaming, without any.

The same run then stopped in legalization::

    [INFO RSZ-0051] Resized 373 instances: 110 up, 0 up match, 0 down, 263 VT
    [WARNING DPL-0005] Overlap check failed (6).
     place22237 (BUFx6f_ASAP7_75t_L) overlaps _24243_ (OAI221xp5_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

Cause: the stage's setup repair (``repair_timing -match_cell_footprint``) also sizes cells up within their Liberty
footprint, and here that widened cells (``place22237`` was a BUFx5 in the routed database), which stayed locked while
the hold buffers were legalized. The lane's repair stage had sized nothing up (``0 up`` in R020's and R025's logs).

Fixes (commit 889d269): the renaming moved into ``flow/names.tcl``, run by ``flow/extract.tcl`` before it extracts,
by ``flow/fix.tcl`` before it reads that extraction and by ``flow/finish.tcl`` as before; and the repair stage
legalizes every cell whose width its setup repair changed, with the hold buffers, and routes its nets again.

The lane's stamps of its repair and final stages were written again by hand for these changes, without running the
lane (the lane's 5_2_route.spef was touched to keep make from extracting it again): its signed-off final database
(R020, R023, R025) stays as built. A clean build at this commit runs the lane's repair stage on a SPEF whose memory
tree has its parasitics, which has not been run.

Repair stage, second run
------------------------

On the route's extraction with every net annotated (``STA-1652``: none; ``fix: 60 nets renamed apart``)::

    5_3_fix_routed: slow_setup_wns -96.0   slow_hold_wns 31.0   fast_hold_wns -15.1
                    setup_tns -1570.3      hold_tns -607.5      cells 39082

    worst setup at SS (reports/5_3_fix_routed.setup_ends.txt), 20 endpoints listed as violated:
    u_lane7/fill_slot[5] -96.0   u_lane1/fill_valid -74.6   request_slot[2]_reg/D -62.1   scan_out[16] -61.4
    u_lane7/fill_slot[0] -58.0   noc_req_addr[16]_reg/D -52.5   u_lane5/fill_valid -46.0

At global route the same database read +9.5 ps at SS (R026): the route's extraction is about 100 ps slower on the
long broadcasts into the far lanes and on the request path to the NoC than the global route's estimate.

    [INFO RSZ-0051] Resized 526 instances: 186 up, 0 up match, 0 down, 340 VT
    fix: 130 cells widened by the setup repair
    [INFO RSZ-0032] Inserted 120 hold buffers.       (final hold -11.4 ps at u_lane2/fill_data[297])

The stage then routes again 10,360 nets: those of the 379 new and 226 resized cells and of every cell within a
micron of a new buffer. Its first pass stood at 80% with 29,717 markers at 06:37, about the size of a full route of
the strip, and the stage had not ended when this record was written; its outcome, the final stage and sign-off of
the top are not in this record.

Pictures
--------

The detailed route (pass 5), whole die and the band below lane 2 (x = 130 to 300 um, y = 0 to 70 um), with R026's
two gcells over capacity in red. Drawn from ``5_2_route.odb``'s DEF (``scripts/route_picture.tcl`` with
``STAGE=5_2_route``, which writes an empty guide file for a detailed route) by ``scripts/route_picture.py`` with
R026's ``5_1_grt.repair_congestion.rpt``. The pictures were first drawn from a DEF written by the same ``write_def`` in
a scratch session; the script's DEF is the same file byte for byte:

.. image:: img/R027_obelisk_pfu_route.png

.. image:: img/R027_obelisk_pfu_route_band.png
