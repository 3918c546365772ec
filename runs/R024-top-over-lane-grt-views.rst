R024: the top's global route over the lane's global-route views, and the gcell row at y = 34.8 um
==================================================================================================

``make lane-views LANE_VIEW_STAGE=5_1_grt THREADS=6`` and then ``make grt-top LANE_VIEW_STAGE=5_1_grt THREADS=6
TOP_THREADS=6`` on 2026-12-22 (20:35 to 21:47 UTC), on the working tree of commit 32c068f with the ECO changes of
R025 and a trial setting described below, while the lane's detailed route and repair stage ran beside it. The lane's
views come from its global route (timing on the router's estimate), so that the top's floorplan, tree and global
route could be judged before the lane's final stage was rebuilt on this machine. Nothing was routed in detail.

Why this run
------------

Every global route of this floorplan since R021 ends its second repair round, in the router's incremental mode, with
a gcell or two one track over capacity:

- R022 (over R018's final lane views): one gcell, horizontal, x = 204.6 um, y = 34.8 um.
- A run over R023's final lane views at commit 32c068f, on a build folder that did not survive and was not
  recorded then: overflow 8 after round 1's full route (M4 6, M6 2), and two gcells one track over after round 2,
  at (157.32, 34.77) and (209.19, 39.33) um; setup +9.5 ps at SS, hold +8.9 ps at FF (R026 repeats these figures). These figures were read from that run's log at the
  time; the log itself is gone.

The incremental update ran five overflow iterations (``grt_extra_args``), a bound set for the full route's time. For
this run the second round's update was given fifty (``-congestion_iterations 50``), on the reasoning that it routes
only the nets that the round touched.

Global route and repair
-----------------------

From ``logs/5_1_grt.log`` and ``logs/5_1_grt_repair.log``::

    route: non-default rules taken off 415 nets
    route: 142 port drivers moved to their ports
    Total         10633615       2615880           24.60%             2 /  2 / 23      first route (M4 17, M5 2, M6 4)
    round 1: RSZ-0038 924 buffers in 666 nets; full route:
    Total         10633615       2594824           24.40%             3 /  0 / 30      (M2 3, M4 24, M6 3)
    slow_setup_wns -78.3  fast_hold_wns -20.4                                          on that route
    round 2: RSZ-0038 251 buffers in 212 nets; incremental update with 50 overflow iterations
    route: repair round 2 2419 s, 5 gcell layers over capacity
    global route after repair: 2444 s

``reports/5_1_grt.timing.txt`` (global-route parasitics, lane views of the lane's global route)::

    slow_setup_wns -11.6   slow_hold_wns 27.0   fast_setup_wns 194.6   fast_hold_wns 0.1
    setup_tns -11.6        hold_tns 0.0         cells 39829

The one setup miss is ``u_lane7/fill_valid``, a lane input whose required time comes from the lane's timing view of
its global route, not of its final stage.

The five gcells over capacity after round 2 (``reports/5_1_grt.repair_congestion.rpt``), each by one track::

    (274.17, 34.77) - (274.74, 35.34)   horizontal, capacity 22, usage 23
    (157.32, 34.77) - (157.89, 35.34)   horizontal, capacity 22, usage 23  (fill_data[487] and 22 repeater nets)
    (192.09, 34.77) - (192.66, 35.34)   horizontal
    (201.21, 53.01) - (201.78, 53.58)   horizontal
    (187.53, 34.77) - (188.10, 35.34)   horizontal

Finding
-------

Fifty overflow iterations did not clear the incremental update's overflow. The setting was then taken out again, and
``make figures-top LANE_VIEW_STAGE=5_1_grt`` (22:10 to 23:01 UTC, eight threads at low priority) built the tree and
the global route again from the same placement, since ``flow/obelisk_pfu/backend.tcl`` had changed: with five
iterations it gave the same figures to the digit (first route 23, round 1 30, the same five gcells after round 2,
setup -11.6 ps at SS, hold +0.1 ps at FF). The incremental update's result does not depend on the iteration count,
so that bound is not the cause. The flow keeps only a count of the gcells over capacity after each incremental
update, printed in the repair log (``flow/route.tcl``, LATER ROUNDS).

Four of the five gcells, R022's gcell and one of the two of the earlier run lie in one gcell row, y = 34.77 to
35.34 um, in the strip 15.4 um below the lanes' south edge (the lanes start at y = 50.76 um). The M6 supply straps
nearest it lie at y = 28.54 to 29.78 um and 37.18 to 38.42 um, so no strap covers that row. A count of the horizontal guides that span whole gcells at six
x positions (157.4 to 274.3 um) in the rows from y = 33.06 to 36.48 um read 16 to 29 a gcell, 19 to 27 in the row of the overflow, with no
row standing out, so the row's demand is not higher than its neighbours'; its capacity of 22 tracks is the cause.

Capacity: the track grids of the horizontal layers against the 0.57 um gcells, counted on the placed database
(tracks of each layer whose y falls in each gcell row)::

    row 53  y = 30.21 um   M2 14  M4 11  M6 9
    row 58  y = 33.06 um   M2 14  M4 12  M6 9
    row 61  y = 34.77 um   M2 15  M4 11  M6 8     <- four of the five gcells over capacity
    row 62  y = 35.34 um   M2 14  M4 12  M6 9
    row 69  y = 39.33 um   M2 15  M4 11  M6 9     <- the earlier run's second gcell
    row 71  y = 40.47 um   M2 14  M4 12  M6 8
    every other row from 52 to 71:  M2 15  M4 12  M6 9

The gcell height (0.57 um) is not a whole number of track pitches of M4 (0.048 um, 11.875 a gcell) or M6 (0.064 um,
8.906 a gcell), so one gcell row in eight gets a track fewer on M4 and one in about eleven on M6. Row 61 is the one row
of the strip's upper band where both fall together: with the router's adjustments (M2 0.3, M4 0.1, M6 0.15) it has
about 27.2 horizontal tracks against 28.95 in most rows, and the gcells where the fill broadcast, its repeaters and
the tag tracker's nets cross it end one track over. The overflow is an effect of how the router divides the tracks
into gcells: the tracks themselves run on evenly, and the rows above and below row 61 have one to two tracks to
spare in the same columns. The router has no option for the gcell size here (``global_route`` takes
``-grid_origin`` only), and moving the origin does not help: over every origin from 0 to 0.57 um in steps of 6 nm,
counted the same way, at least one row between y = 28 and 50 um loses a track on both M4 and M6. Next step: a
detailed route of such a global route, judged on its markers in the doubly short row, to show whether the router
absorbs these single tracks; else one track less of horizontal demand in the strip's upper band.

The global route of the second run with its guides, and the band below lane 2 (x = 130 to 300 um, y = 0 to 70 um)
with the five gcells over capacity in red (``make figures-top``):

.. image:: img/R024_obelisk_pfu_grt.png

.. image:: img/R024_obelisk_pfu_grt_band.png

Not run: the detailed route of this global route (it has overflow and its lane views are not the final ones), and
every later stage.

Stamps
------

``flow/route.tcl`` changed inside the top's separate repair step only (the count of gcells over capacity), which the
lane does not run. The lane's stamps of its global and detailed route (``build/pfu_lane/5_1_grt.stamp``,
``5_2_route.stamp``) were written again by hand with the file's new hash and their old dates, so that the lane's
routed database of R025, built from the same commands, was not routed again.
