R023: the lane rebuilt from the committed files on an empty build folder
=======================================================================

``make final-lane`` on 2026-12-22 at commit 63eb2d4, with the makefile's own thread counts (four threads for the
flow's stages, eight for detailed routing and the repair stage), on a new machine whose build folder started empty,
then ``make lane-views LANE_VIEW_STAGE=6_final THREADS=4`` and ``signoff run signoff/pfu_lane.toml -j 6 --record``.
R020 had reached the same final stage from R009's routed database, kept from earlier sessions, with the repair
stage's later changes; this run is the first that builds every lane stage from synthesis at one commit.

Stage times (end of each stage, UTC)::

    synthesis 14:22:03   floorplan 14:22:17   grid 14:22:32   placement 14:24:04   clock tree 14:25:06
    global route 14:29:35   detailed route 15:12:36   repair stage 15:53:41 (2,434 s)   final 15:54:18

The repair stage's log repeats R020's lines::

    fix: 454 nets routed again
    [INFO DRT-0199]   Number of violations = 2135.
    [INFO DRT-0199]   Number of violations = 1067.
    [INFO DRT-0199]   Number of violations = 1010.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 0.
    fix: 0 router violations, 0 antenna violations
    fix: slow setup 37.7 hold 16.6
    fix: fast setup 226.3 hold 9.8

The final stage's layout picture (``build/pfu_lane/6_final.png``) has the same MD5 sum as R020's
(``441d39c350da22f47743114743844d29``, ``img/R020_pfu_lane_final.png``), so no new picture is committed.

The repair stage took 2,434 s here against R020's 6,201 s on the same thread count: the machine differs, the
commands do not.

Sign-off
--------

The whole run, on the rebuilt database::

    PASS  slack        36 of 36 items passed, 110 s
    PASS  lvs          7 of 7 items passed, 123 s
    PASS  drc          3 of 3 items passed, 624 s
    PASS  ir           2 of 2 items passed, 561 s
    SIGNOFF PASS pfu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its 18 recorded figures equal R020's in ``runs/signoff.csv`` (the file is unchanged by the run): setup +36.3 ps at SS,
hold +9.8 ps at FF, power 50.191 mW, 20,440 cells from synthesis, 237,450 um of wire. The run took 684 s on six
threads.

Not checked in this record: flat timing, the scan shift and four-state scripts on this database.
