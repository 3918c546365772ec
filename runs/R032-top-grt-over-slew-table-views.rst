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
