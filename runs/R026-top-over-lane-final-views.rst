R026: the top's global route over the rebuilt lane's final views
=================================================================

``make lane-views LANE_VIEW_STAGE=6_final THREADS=4`` and then ``make grt-top LANE_VIEW_STAGE=6_final`` (eight
threads) from 2026-12-22 23:10 to 2026-12-23 00:27 UTC, at commit c0a2d74's flow, over the lane's final database of R025's
build (rebuilt from synthesis, R025, the same layout as R020 and R023). The lane's views are the final ones that
sign-off reads. Nothing was routed in detail.

From ``logs/5_1_grt.log`` and ``logs/5_1_grt_repair.log``::

    route: non-default rules taken off 343 nets
    route: 125 port drivers moved to their ports
    Total         10534297       2594074           24.63%             3 /  0 / 25      first route
    round 1: RSZ-0038 976 buffers in 687 nets; full route:
    Total         10534298       2579928           24.49%             2 /  0 /  8      (M4 6, M6 2)
    round 2: RSZ-0038 309 buffers in 258 nets; incremental update
    route: repair round 2 1941 s, 2 gcell layers over capacity
    global route after repair: 1963 s

``reports/5_1_grt.timing.txt`` (global-route parasitics)::

    slow_setup_wns 9.5   slow_hold_wns 32.0   fast_setup_wns 218.2   fast_hold_wns 8.9
    setup_tns 0.0        hold_tns 0.0         cells 39082

The two gcells over capacity (``reports/5_1_grt.repair_congestion.rpt``), one track each::

    (157.32, 34.77) - (157.89, 35.34)   capacity 22, usage 23     gcell row 61: M4 11 and M6 8 tracks
    (209.19, 39.33) - (209.76, 39.90)   capacity 23, usage 24     gcell row 69: M4 11 tracks

Both lie in the gcell rows that R024 found short of a track by the router's division of the tracks into 0.57 um
gcells, and these figures equal those of the run over R023's views that R024 quotes from that run's log
(+9.5 ps, +8.9 ps, the same two gcells): the flow and the lane's layout repeat.

Timing is met at global route (setup +9.5 ps at SS, hold +8.9 ps at FF, no negative slack), and the overflow is two
single tracks in gcell rows whose capacity the router undercounts. The detailed route of this global route was not
started for this record (its first pass alone took 62 minutes in R021); it is the next run, judged on its markers in
those two rows.

Not run: the detailed route and every later stage of the top, and its sign-off.

The global route with its guides, and the band below lane 2 (x = 130 to 300 um, y = 0 to 70 um) with the two gcells
over capacity in red (``make build/obelisk_pfu/reports/5_1_grt.png build/obelisk_pfu/reports/5_1_grt.band.png``):

.. image:: img/R026_obelisk_pfu_grt.png

.. image:: img/R026_obelisk_pfu_grt_band.png
