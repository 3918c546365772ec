R015: the lane's repair stage on R009's route, and its whole sign-off run
========================================================================

``make fix-lane`` on 2026-12-21 from R009's routed database (``5_2_route.odb`` and its extraction), eight threads,
commit ac12a7b with the pin list of commit d97c582, then ``make final-lane``, ``make lane-views
LANE_VIEW_STAGE=6_final`` and ``signoff run signoff/pfu_lane.toml -j 6 --record``.

Restart on a pin without access point
-------------------------------------

R009's stage went on in the same session after its route stopped on DRT-1231, and the next attempt inherited the
stopped route's wiring (1,164 markers at its start, 3,128 after its first pass). The stage now stops with status 3,
names the pin in ``build/pfu_lane/5_3_fix.unwire``, and ``flow/fix_loop.sh`` starts it again from the routed
database with that pin's net unwired up front. ``flow/pfu_lane/fix_unwire.txt`` lists the pins that earlier runs of
the same inputs found, so that a rebuild does not stop on them again.

The first run, with R009's pin listed, stopped in the third pass of its route on another scan-enable pin of an
untouched flop::

    [ERROR DRT-1231] Pin u_slot_table.g_slot\[95\].count\[1\]_reg/SE does not have access point
    fix: u_slot_table.g_slot\[95\].count\[1\]_reg/SE has no access point; the stage starts again with its net unwired

The second run, with both pins' nets unwired, finished. Its first two passes ended close to the first run's (1,964
and 1,079 markers there)::

    fix: 7 nets in the detailed route's markers
    fix: 34 hold buffers
    fix: 398 nets routed again
    pass        0      1      2     3    4 to 7
    markers  1961   1079   1027     9    1
    minutes    33     31     26    19    4 each
    fix: 1 router violations, 0 antenna violations
    fix: 7592 s
    fix: slow setup 36.7 hold 14.9
    fix: fast setup 226.2 hold 9.8

Both pins are scan-enable pins of flops that the stage did not touch, whose nets the router ripped up around
a marker in a late pass. We have not found out why their access points are missing then. A route that starts
with every net unwired would avoid the case, since the level's own route never met it, but a trial of that
(every signal net unwired, guides kept, six threads) stood at 11,002 markers after its first pass (55 minutes) and
2,044 after its second, the pace of a whole route, and was stopped once the stage above had finished.

While that trial ran, a second extraction of R009's route in its folder rewrote the lane's ``5_2_route.spef``
through a hard link. A third extraction in a scratch folder differs from it only in the header's ``*DATE`` line,
so the stage's input was unchanged in content; the stage's stamp was written again with the new file and its
outputs dated after it by hand, so that make does not run the stage again.

Sign-off
--------

The final stage reads +37.9 ps of setup at SS and +21.7 / +9.8 ps of hold at SS / FF on the flow's extraction
(``6_final.timing.txt``). The sign-off verdict::

    SIGNOFF FAIL pfu_lane (not signed off): 23 passed; failed: ir, lvs, slack, electrical; open: routing;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

lvs and slack failed only on their pending rows, which this run made stale (setup +36.3 ps, hold +9.8 ps, LVS
clean); those rows are gone. drc, clocks, equiv, rtl, bench, gatesim, power and the rest pass. Three checks miss:

- routing: one M1 spacing marker between ``_15223_`` and ``_17134_`` at (75.05, 60.15 um), where the output pins of
  a MAJIxp5 (``_29341_``) and a NAND5xp2 (``_31979_``) abut. R009's route left the same marker, and the stage
  routed both nets again without clearing it, so it comes from the two cells' pins, not from the route.
- electrical: slew 364.4 ps at SS on the three loads of ``_17173_``, a NAND4xp25 driving about 27 um. The route's
  extraction before the stage read 367 ps, so the repair at global route met it only on its estimate.
- ir: VSS 0.528% (3.70 mV) against 0.5% at ``clk_memory_root`` (61.88, 85.32 um), among the pending-queue memory's
  clock gates and buffers at the end of a row stub (R007: 0.45%). VDD passes.

.. image:: img/R015_pfu_lane_final.png

Fixes that followed (not yet run as a whole stage)
--------------------------------------------------

- Commit 9461f2b: the stage moves one of two abutting cells at an M1 marker of the input route one site away
  (east if that site is free). A scratch session on R009's route moved ``_31979_`` 0.054 um east and marked its six
  nets for the route. A trial that routed them on R015's database was stopped at 30% of its first pass to free the
  cores, so whether the marker clears is not yet known.
- Commit 12e5545: a net over the slew limit on the route's extraction gets the SLVT cell of its driver's footprint,
  which keeps every wire. repair_design cannot run there: in the router's incremental mode it stopped with::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin '_25587_/Y' and net '_12499_' at grid
      (101745, 16245): found route to 1 pins, expected 2

  In a scratch session on R009's route the swap (``_32018_`` NAND4xp25 LVT to SLVT) left no pin over the limit.
- The IR miss needs a change to the lane's grid or to where its clock roots are placed, which a new placement
  takes; it is open.

.. list-table::
   :header-rows: 1

   * - figure
     - R007 (sign-off)
     - R009 (route extraction)
     - R015 (sign-off)
   * - setup at SS (ps)
     - -15.8
     - +19.4
     - +36.3
   * - hold (ps)
     - +4.1 (FF)
     - -5.1 (SS), +9.6 (FF)
     - +9.8
   * - router markers
     - 11
     - 6
     - 1
   * - LVS
     - 1 short
     - not run
     - clean
   * - slew over 320 ps
     - none
     - 3 pins
     - 3 pins
   * - IR drop VSS
     - 0.45%
     - not run
     - 0.528%
   * - cells / utilization
     - 24,794 / 54%
     - 24,864 / 54%
     - 24,898 / 54%

Not checked in this record: the lane inside the top (the top was not rebuilt over these views), flat timing, the
scan shift and four-state scripts on this database.
