R020: the lane's repair stage with the slew driver upsized; whole sign-off
=========================================================================

``make fix-lane final-lane ROUTE_THREADS=8 THREADS=8`` on 2026-12-22 at commit 1c26c0c, from R009's routed database
(the stage of R019, whose slew section now upsizes), then ``make lane-views LANE_VIEW_STAGE=6_final THREADS=4`` and
``signoff run signoff/pfu_lane.toml -j 8 --record``, twice on the same database (below).

Change
------

R019 left the net ``_17173_`` at 341 ps against 320: the SLVT twin of its driver's own footprint had met the limit
on R009's route, and the stage's own route then took it over again. The stage now gives a driver over the limit the
next larger drive of its function in SLVT, outside the don't-use list, legalizes it with the hold buffers and routes
its nets again (``flow/fix.tcl``, SLEW). The log::

    fix: clk_memory_root moved -3.348 um to 58.104 um, 0.024 um from the strap at 58.512 um; its row ends 3.912 um past it
    fix: _32018_ NAND4xp25_ASAP7_75t_L to NAND4xp75_ASAP7_75t_SL for the slew at _32020_/A3
    fix: 34 hold buffers, 1 cells resized
    fix: 454 nets routed again

    pass        0      1      2     3    4
    markers  2004   1047   1010    12    0
    minutes  25.6   28.5   20.4  15.4   <1
    fix: 0 router violations, 0 antenna violations
    fix: 6201 s
    fix: slow setup 37.7 hold 16.6
    fix: fast setup 226.3 hold 9.8

The stage's own drive report after its route lists no pin over a limit (``5_3_fix.drv.txt`` empty). The final
stage reads +37.7 ps of setup at SS and +21.8 / +9.8 ps of hold at SS / FF.

The lane's stamps of its global and detailed route were written again by hand after commits effde10 and 2c6bd6d,
which change only the top's repair step of ``flow/route.tcl``: the lane repairs in its global-route session
(``grt_repair`` 1) and sets no ``max_port_driver_distance``, so its commands are unchanged. The stamp of the repair
stage was written again by hand after the commit that moves the stage's stop on a pin without access point into
``flow/route_stop.tcl``, shared with the ECO's route: the same commands, the same messages.

Sign-off
--------

The first run::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row pfu_lane:electrical: remove the row
    SIGNOFF FAIL pfu_lane (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Every check passed on the layout; electrical failed only on its pending row, which this run made stale. With the
row removed, the second run on the same database::

    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS pfu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lane is signed off on this database: setup +36.3 ps at SS (above the 25 ps margin), hold +9.8 ps at FF, no pin
over the slew limit, VDD and VSS drop 0.40% and 0.41%, no router marker, DRC and LVS clean, equivalence,
gate-level simulation, bench, coverage and mutants pass.

.. image:: img/R020_pfu_lane_final.png

.. list-table::
   :header-rows: 1

   * - figure
     - R019 (sign-off)
     - R020 (sign-off)
   * - setup at SS (ps)
     - +36.2
     - +36.3
   * - hold at FF (ps)
     - +9.8
     - +9.8
   * - IR drop VDD / VSS
     - 0.40% / 0.41%
     - 0.40% / 0.41% (2.85 mV)
   * - pins over 320 ps slew
     - 3 (one net, 341 ps)
     - none
   * - router markers, DRC
     - 0, 0
     - 0, 0
   * - port skew, clock-pin slew
     - 41.8 ps, 41.6 ps
     - 42.0 ps, 42.0 ps
   * - power (sign-off workload, TT)
     - 50.19 mW
     - 50.19 mW
   * - repair stage time
     - 6,309 s
     - 6,201 s

Not checked in this record: flat timing, the scan shift and four-state scripts on this database.
