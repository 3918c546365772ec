R018: the lane's repair stage with the slew swap and the abutment move
=====================================================================

``make fix-lane`` on 2026-12-21 from R009's routed database, eight threads, commit 12e5545 (the repair stage of
R015 with commits 9461f2b and 12e5545), then ``make final-lane``, ``make lane-views LANE_VIEW_STAGE=6_final`` and
``signoff run signoff/pfu_lane.toml -j 12 --record``. The lane's stamps from the tree on were written again by hand
after commit 2662e98, whose change to ``flow/cts.tcl`` and ``flow/backend.tcl`` leaves the lane's commands as they
were (runs/R016); the stage itself ran on the new contents.

The stage read R009's markers and route extraction and made, before its route::

    fix: _31979_ moved 0.054 um, off an M1 marker with _29341_
    fix: _32018_ NAND4xp25_ASAP7_75t_L to NAND4xp25_ASAP7_75t_SL for the slew at _32020_/A3
    fix: 34 hold buffers, 0 cells resized
    fix: 403 nets routed again

Its route did not stop on a pin without access point (both of R015's pins were listed) and ended with no marker::

    pass        0      1      2     3    4
    markers  1997   1071   1027     7    0
    minutes    23     24     18    17    0.4
    fix: 0 router violations, 0 antenna violations
    fix: 5461 s
    fix: slow setup 36.6 hold 15.0
    fix: fast setup 226.2 hold 9.8

The final stage reads +38.4 ps of setup at SS and +21.7 / +9.8 ps of hold at SS / FF (``6_final.timing.txt``).

Sign-off
--------

The verdict::

    SIGNOFF FAIL pfu_lane (not signed off): 25 passed; failed: routing, electrical; open: ir; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

routing and electrical failed only on their pending rows, which this run made stale: the layout has no router
marker and no pin over the slew limit. Those rows are gone. Setup is +36.9 ps at SS and hold +9.8 ps; LVS, DRC,
clocks, equivalence, the bench and the rest pass. The one open item is VSS drop, 0.528% against 0.5% at
``clk_memory_root`` (61.88, 85.32 um), unchanged from R015, since neither change touched that corner of the lane.

.. image:: img/R018_pfu_lane_final.png

.. list-table::
   :header-rows: 1

   * - figure
     - R015 (sign-off)
     - R018 (sign-off)
   * - setup at SS (ps)
     - +36.3
     - +36.9
   * - hold (ps)
     - +9.8
     - +9.8
   * - router markers
     - 1
     - 0
   * - slew over 320 ps
     - 3 pins
     - none
   * - IR drop VSS
     - 0.528%
     - 0.528%
   * - repair stage time
     - 7,592 s (second run), after a first run stopped in its third pass
     - 5,461 s, one run

Not checked in this record: the lane inside the top over these views, flat timing, the scan shift and four-state
scripts on this database.
