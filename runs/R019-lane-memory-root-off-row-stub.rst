R019: the lane's memory clock root moved off a row stub in the repair stage
=========================================================================

``make fix-lane final-lane ROUTE_THREADS=8 THREADS=8`` on 2026-12-22 at commit 0db9dcf, from R009's routed database
(the stage of R018 with one section added), then ``make lane-views LANE_VIEW_STAGE=6_final THREADS=4`` and
``signoff run signoff/pfu_lane.toml -j 6 --record``.

Cause
-----

R015 and R018 read 0.528% VSS drop (3.70 mV against 3.5 mV) at ``clk_memory_root``. The voltage map of R018's
sign-off run has four nodes over 0.5%, all on the rail at y = 85.32 um between x = 61.8 and 62.4 um: the east end of
a row that stops at the pending-queue memory's halo (x = 62.42 um). The row's last M5 strap pair stands at x = 58.32
(VSS) and 58.51 um (VDD); the next pair, at 62.58 um, lies past the row's end, so the M1 and M2 rails carry the
current of the last 4 um to the strap from one side only. ``clk_memory_root`` (BUFx12), placed by the tree stage at
the mean of the memories' clock pins, sat at the very end of that stub and drew 19.4 uW in sign-off's power, the
most of any standard cell; ``delaybuf_14_clk`` (8.3 uW) sat 1.8 um from the strap. The drop falls from 3.70 mV at
the root to 3.08 mV at x = 60.9 um, as for one source at the row's end.

A scratch run of ``analyze_power_grid`` on R009's routed database at a default input activity of 0.2 (not sign-off's
activity, so only the difference counts) put the root's own share at the stub's end at 0.7 mV of 2.0 mV, and showed
that moving the root to the strap takes it away.

Fix
---

The repair stage moves a memory clock root whose row has no strap on one side of it to the free site of its row
nearest the row's last strap (``flow/fix.tcl``, MEMORY CLOCK ROOT AT A ROW STUB), and routes its nets again. The
placement rule of the tree stage is left as it is, since a change there would rebuild the lane from its tree; the
next full run of the lane should place the root on a strap at the tree stage. The stage's log::

    fix: clk_memory_root moved -3.348 um to 58.104 um, 0.024 um from the strap at 58.512 um; its row ends 3.912 um past it
    fix: _32018_ NAND4xp25_ASAP7_75t_L to NAND4xp25_ASAP7_75t_SL for the slew at _32020_/A3
    fix: 34 hold buffers, 0 cells resized
    fix: 411 nets routed again

    pass        0      1      2     3    4
    markers  1985   1054   1004    11    0
    minutes  26.7   26.8   19.3  22.1  0.6
    fix: 0 router violations, 0 antenna violations
    fix: 6309 s
    fix: slow setup 37.6 hold 16.4
    fix: fast setup 226.3 hold 9.8

The route did not stop on a pin without access point (both pins of ``flow/pfu_lane/fix_unwire.txt`` were unwired
up front). The final stage reads +37.6 ps of setup at SS and +21.8 / +9.8 ps of hold at SS / FF.

Sign-off
--------

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 3 pins over; worst _32949_/C 0.3409 ns (at most 0.32), _32020_/A3 0.3408 ns (at most 0.32)
            fail slew/shift/SS: 3 pins over; worst _32949_/C 0.3409 ns (at most 0.32), _32020_/A3 0.3408 ns (at most 0.32)
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row pfu_lane:ir: remove the row
    SIGNOFF FAIL pfu_lane (not signed off): 26 passed; failed: ir, electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The drop now passes: VDD 0.40%, VSS 0.41% (2.85 mV), and the ``pfu_lane:ir`` row is gone from ``signoff/pending``.
Setup +36.2 ps at SS, hold +9.8 ps at FF, port skew 41.8 ps, clock-pin slew 41.6 ps; routing (0 markers), LVS, DRC,
equivalence, gate-level simulation, bench, coverage and mutants pass.

The one new miss is the net ``_17173_`` that R018 mended: its driver ``_32018_`` took the SLVT cell of its own
footprint, which met 320 ps on R009's route (367 ps before), and then the stage's own route, which this time ran
differently near that net, left it at 341 ps. The swap keeps the wires and only the route that it was judged on; the
repair stage now gives such a driver the next larger drive of its function instead and routes its nets again
(commit of R020).

.. image:: img/R019_pfu_lane_final.png

.. list-table::
   :header-rows: 1

   * - figure
     - R018 (sign-off)
     - R019 (sign-off)
   * - setup at SS (ps)
     - +36.9
     - +36.2
   * - hold at FF (ps)
     - +9.8
     - +9.8
   * - IR drop VDD / VSS
     - 0.49% / 0.528%
     - 0.40% / 0.41%
   * - router markers
     - 0
     - 0
   * - pins over 320 ps slew
     - none
     - 3 (one net, 341 ps)
   * - repair stage time
     - 5,461 s
     - 6,309 s

Not checked in this record: flat timing, the scan shift and four-state scripts on this database.
