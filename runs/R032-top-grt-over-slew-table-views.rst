R032: the top's global route over the lane's views with slew tables
===================================================================

``make grt-top LANE_VIEW_STAGE=6_final`` (eight threads) at commit 44a9d68, over R031's lane and its final views with
slew-indexed check tables, on an empty build folder: synthesis 23:10, floorplan 00:47 (after the views), grid 00:50,
placement 00:55, clock tree 01:02, global route with its two repair rounds 01:29 UTC. The flow is R026's (commit
c0a2d74's stages with the later repair and closure changes, none of which acts before the detailed route); only the
lane's database (R031) and its views differ.

From ``logs/5_1_grt.log`` and ``logs/5_1_grt_repair.log``::

    route: non-default rules taken off 355 nets
    route: 136 port drivers moved to their ports
    round 1: RSZ-0038 921 buffers in 638 nets; route: repair round 1 645 s
    Total         10534381       2590444           24.59%             4 /  1 / 22
    round 2: RSZ-0038 286 buffers in 229 nets
    route: repair round 2 1339 s, 2 gcell layers over capacity
    global route after repair: 1349 s

``reports/5_1_grt.timing.txt`` against R026 (the same flow over R025's lane and its scalar views)::

                         R026      R032
    slow_setup_wns        9.5      -4.4
    slow_hold_wns        32.0      30.4
    fast_setup_wns      218.2     232.0
    fast_hold_wns         8.9       8.5
    setup_tns             0.0      -4.4
    cells              39,082    39,754

One endpoint misses, ``u_lane7/fill_valid`` (``reports/5_1_grt.setup_paths.txt``)::

                         1389.8 v wire36274/Y (BUFx12f_ASAP7_75t_R)
               169.7   55.8 1445.6 v u_lane7/fill_valid (pfu_lane)
                     -117.8 1441.2   library setup time
                              -4.4   slack (VIOLATED)

The setup time that the lane's table gives at that pin's 169.7 ps of slew is 117.8 ps; the scalar view of R026
gave one value at the lane's own 14 to 23 ps slew. The next endpoints are at +2.9 ps
(``u_index_distributor.entry_data_q[508]_reg/D``), +7.9 ps (``u_lane1/fill_valid``) and +11.0 ps
(``u_lane7/fill_slot[5]``): the repair now prices the northern lanes' slow pins, as flat timing does, and met all
but one by 4.4 ps at global route. Hold at FF is +8.5 ps with the tables' derated margins.

The two gcells over capacity, one track each, again lie in the gcell row at y = 34.77 um that R024 found a track
short (``reports/5_1_grt.repair_congestion.rpt``)::

    (274.17, 34.77) - (274.74, 35.34)   capacity 20, usage 21
    (213.75, 34.77) - (214.32, 35.34)   capacity 22, usage 23

The cut-line table of the placement (``reports/3_place.cut_capacity.txt``) at the first column boundary: 1,272 nets
cross against 5,170 usable tracks. Picture of the global route with its guides: ``img/R032_obelisk_pfu_grt.png``.

Setup is 4.4 ps short on one endpoint (0.4% of the period) and the overflow is the two known single tracks, so the
detailed route was started (``make final-top LANE_VIEW_STAGE=6_final`` from 01:45 UTC, eight threads); the detailed
route's record follows when it ends.

Detailed route and the repair stage's start
-------------------------------------------

The detailed route (``logs/5_2_route.log``, eight threads, 01:45 to 02:59 UTC) took 3,806 s (R027: 9,251 s on the
earlier machine) over five passes::

    [INFO DRT-0199]   Number of violations = 23119, 6328, 4984, 177, 17
    route: 17 router violations, 0 antenna violations

On the route's extraction (``reports/5_3_fix_routed.timing.txt``, the repair stage's first report)::

                         R027 (scalar views)   R032
    slow_setup_wns         -96.0                -131.1
    setup_tns                                   -3,558.8, 138 endpoints
    fast_hold_wns          -15.1                 -14.6

The worst endpoints (``reports/5_3_fix_routed.setup_ends.txt``) are northern lanes' pins and the request slot::

    u_lane7/fill_slot[1]   -131.14      u_lane1/fill_valid     -109.92
    u_lane7/cfg_base[3]    -125.39      u_lane1/fill_slot[5]   -108.25
    u_lane7/fill_slot[5]   -117.99      u_lane5/fill_slot[3]    -99.37
    u_lane7/cfg_base[9]    -117.35      request_slot[1]_reg/D   -90.27

Of the worst 20, 14 end at northern lanes' pins (u_lane1, 3, 5, 7). At ``u_lane1/fill_valid`` the path is
``response_select[49]_reg`` through six gates of the response router (500 ps, BUFx2 drivers of 7 and 8 loads at
112 ps of slew) and 240 ps of repeated wire to the pin, which it reaches with 227.5 ps of slew; the lane's table asks
111.9 ps of setup there. These are the paths that flat timing read at up to -74.6 ps on R030's top, now seen by the
flow itself. The repair stage's setup repair took the worst to -53.9 ps (``u_lane1/fill_valid``, 5 endpoints left,
726 cells resized, 170 widened) and its route was running at this record's landing; its outcome and the closure
stage are not in this record.

Next, from these paths: the response router's fan-out to the northern lanes' ``fill_valid`` and ``fill_slot``
(drive and depth of its logic before the long wire), and ``cfg_base``, which reaches the northern row in one cycle
from one top register.
