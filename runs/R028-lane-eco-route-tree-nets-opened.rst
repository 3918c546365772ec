R028: the lane's ECO route with the tree's nets routed again
============================================================

``make eco-lane ECO_THREADS=6`` from 2026-12-23 02:52 UTC at commit 9493660, on the ECO's placed database of R025
(``build/eco/pfu_lane/eco_placed.odb``, unchanged: frozen lane under the updated kit, 2,255 changed cells, 7,781 nets
opened, +47.6 ps setup at SS and +12.0 ps hold at FF after placement). Only the route stage ran again. The top's
detailed route (R027) ran beside it on eight threads.

Diagnosis of R025's stall
-------------------------

R025's route on the frozen lane stalled at about 400 markers from pass 5 on (17,430, 1,426, 959, 435, 401, 400).
Pass 5's markers (``reports/eco_route.drc.rpt-4.rpt`` of that run): 400 metal spacing and 1 short; M1 115, M2 284,
M3 2; 287 of them between a net and VDD or VSS. Their signal side was mostly the gated clock nets of the slot table,
the reuse window and the pending queue, which carry the tree's non-default rule (``CTS_NDR_*``: M1 to M3 width 18,
spacing 36 nm; M4 and M5 width 24, spacing 48 nm), lie on no changed cell and had kept their frozen wires. In a
scratch session on the frozen ``6_final.odb`` and on ``eco_placed.odb``, ``clknet_0_u_slot_table.g_slot[42]
.count_clock`` has the same wire in both; its marker (M2, (25.330, 57.204) to (25.367, 57.231) um) is the M2 landing
of its VIA12 at (25.339, 57.184) to (25.367, 57.206), 22 nm from the VSS rail where its rule asks 36 nm. The frozen
route made that via itself and ended with no marker, and sign-off's DRC passes on the frozen lane (R023): the rule is
the router's, not the kit's. On a kept wire the router measures it and cannot move the wire.

Fix (commit 9493660, ``eco/route.tcl``): every wired net with a non-default rule is routed again under its rule,
from the guides that ``eco_placed.odb`` keeps::

    eco route: 365 nets with a non-default rule routed again
    eco: guides taken off 18995 wired nets
    eco: each of 8147 unwired nets has guides
    eco route: 18995 nets keep their frozen wires

Route
-----

From ``logs/route.log.1`` (``DRT-0199``, ``DRT-0267``), against R025's run::

    pass     R025     R028    elapsed (R028)
    1      17,430   17,090    00:37:33
    2       1,426    1,075    00:57:39
    3         959      533    00:35:24
    4         435       52    00:14:45
    5         401       32    00:06:22
    6         400       24    00:04:50
    7          --       22    00:05:59
    8          --       22    00:04:56

    9           --        1    01:11:30
    eco route: 1 router violations, 0 antenna violations
    eco route: 14451 s

The one marker left (``reports/eco_route.drc.rpt``) is the router's rule again, on a net that it routed itself::

    violation type: Metal Spacing
        srcs: net:VDD net:clknet_0_u_slot_table.g_slot\[121\].count_clock
        bbox = (88.5630, 63.9990) - (88.6290, 64.0260) on Layer M2

It names no net that kept its frozen wires, so the route did not start again and wrote ``eco_routed.odb``. Make went
on through the rest of the ECO (threshold-voltage swaps, final stage, record).

Timing and changes
------------------

Flow extraction with the updated rules (``reports/eco_N_*.timing.txt``; the final stage's own extraction last)::

    stage                        setup SS   hold SS   hold FF   setup TNS
    eco_1_placed                   +47.6     +24.1     +12.0       0
    eco_2_routed                  -137.0     +25.4     +11.5    -6,468.4
    eco_3_polished (58 swaps)      +35.1     +25.4     +11.5       0
    6_final (ECO database)         +35.1     +25.4     +11.5       0

The route cost 185 ps of setup at SS: the worst path after it (``reports/eco_2_routed.setup_paths.txt``) runs from
``line[28]_reg`` through an OR4x1 at 257.7 ps of slew into ``pending_queue_full_reg/D``, and the reuse window's
clock-gate enables follow at -117 to -85 ps. ``eco/polish.tcl`` found 58 swaps, all to SLVT (9 NOR4xp25, 8 BUFx2, 4
HB1xp67 among them), and the final stage, which extracts again, reads the same figures as the polished session.

``reports/eco.txt`` (``eco/count_changes.py`` against the frozen DEF) and ``reports/banned.txt``::

    count_changes: 2328 of 24898 standard cells changed (9.35%): 1137 added, 0 removed, 1173 resized, 18 moved;
    0 of 9 macros moved
    count_banned: 0 of 27713 instances (0.00%) banned by the kit update

The earlier ECO of R025 counted 2,352 (9.45%: 1,137 added, 1,197 resized, 18 moved); here the 1,173 resized cells
include the 58 swaps. Both stay under the 10% limit.

The ECO database's layout (``build/eco/pfu_lane/final/build/pfu_lane/6_final.png``):

.. image:: img/R028_pfu_lane_eco_final.png

Sign-off
--------

``make signoff-eco-lane ECO_THREADS=6`` (the ECO's views, one corner a session, then ``signoff run
signoff/pfu_lane_eco.toml -D frozen=build/pfu_lane``) from 06:41 to 07:07::

    PASS  placement    4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 129 pins over; worst _23226_/A2 0.4555 ns (at most 0.32), _23219_/B1 0.4553 ns (at most 0.32)
            fail slew/func/TT: 61 pins over; worst _23226_/A2 0.4176 ns (at most 0.32), _23219_/B1 0.4175 ns (at most 0.32)
            fail slew/func/FF: 60 pins over; worst _23226_/A2 0.4043 ns (at most 0.32), _23219_/B1 0.4041 ns (at most 0.32)
    PASS  goals        2 of 2 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for pfu_lane_eco: run once with --record, and commit it
    figures: ... setup_slack_ns=0.033346 hold_slack_ns=0.011455 ... eco_changed_fraction=0.093501
    SIGNOFF FAIL pfu_lane_eco (not signed off): 28 passed; failed: electrical, record; not applicable: antenna,
    rebuilt, levels, faults

Routing, DRC, LVS, frozen (pins, pin order, outline, clock tree), timing (setup +33.3 ps, hold +11.5 ps), the change
goal and the IR drop pass: the router's one marker under the tree's own spacing rule is no kit rule. The slew misses
are new with the route: the ECO's repair at placement left no pin over the limit on its estimate
(``reports/eco_1_placed.drv.txt`` is empty), and the route's extraction shows 129 (``reports/eco_2_routed.drv.txt``,
the same list as the final stage's), on nets whose route the ECO opened (``eco_helper_*`` replacement cells and
their neighbours among them). The ECO repairs no slew after its route; that is the next change (a driver upsized
after the route, as the flow's repair stage does, with its nets routed again, or a slew margin on the repair at
placement). Listed in ``signoff/pending`` as ``pfu_lane_eco:electrical``. The record item asks for a run with
``--record``: ``signoff run signoff/pfu_lane_eco.toml -D frozen=build/pfu_lane -j 6 --record`` from 07:08 to 07:34 on
the same database wrote 19 figures to ``runs/signoff.csv`` (committed) and ended::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 129 pins over; worst _23226_/A2 0.4555 ns (at most 0.32), _23219_/B1 0.4553 ns (at most 0.32)
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL pfu_lane_eco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt,
    levels, faults, record

Repair stage on the ECO (started)
---------------------------------

The ECO now runs the flow's repair stage on its routed database in the final folder (``mk/eco.mk``: the swapped
database as ``5_2_route.odb``, ``flow/extract.tcl`` with the updated rules, ``flow/fix.tcl``). ``make eco-lane
ECO_THREADS=4`` from 07:11 (``build/eco/pfu_lane/final/build/pfu_lane/logs/5_3_fix.log.1``)::

    fix: 0 nets renamed apart from instances of the same name
    fix: 1 nets in the detailed route's markers
    fix: _20610_ INVx4_ASAP7_75t_R to INVx5_ASAP7_75t_SL for the slew at _23226_/A2
    ... 16 drivers to the next larger drive in SLVT
    fix: slew still over the limit at place4889/A        (59 pins still over on the flow's extraction)
    fix: 0 cells widened by the setup repair
    fix: 0 hold buffers, 16 cells resized
    fix: 715 nets routed again

So one step to the next larger drive leaves 59 of the pins over the limit on the flow's extraction: the nets need
more than one step of drive, or a buffer. The stage's route had not ended when this record was written; its outcome
is not in this record.
