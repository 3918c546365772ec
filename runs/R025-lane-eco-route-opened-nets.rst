R025: the lane ECO's route, with the wires over changed cells opened and a global route first
============================================================================================

Runs of 2026-12-22 on the working tree of commit c0a2d74 with the ECO changes that land with this record. The
lane's ECO had not been recorded since its trial on the first routed lane (R014); this record starts with the run
that showed where its route fails.

Before: the ECO route stalls
----------------------------

``make eco-lane ECO_THREADS=6`` on R023's final database (the flow of commit 63eb2d4), on a build folder that did
not survive and was not recorded then; the figures below were read from its logs at the time and the logs are gone:

- replacement plan: 2,200 instances (1,111 banned gates rebuilt, no flop swapped); 0 of 27,713 instances banned
  after the ECO;
- ``eco/count_changes.py``: 2,352 of 24,898 standard cells changed (9.45%: 1,137 added, 1,197 resized, 18 moved),
  no macro moved;
- flow extraction with the updated rules: setup +41.4 ps at SS, hold +7.6 ps at FF, no negative slack;
- the detailed route of the opened nets (4,071 s) ended its five passes at 14,462, 1,387, 935, 578 and 514 markers:
  133 M1 spacing, 337 M2 spacing and 17 M2 shorts. The database was not clean and was not signed off.

Diagnosis
---------

Three causes, each read in a scratch OpenROAD session on the lane databases built for this record:

1. **Kept wires cannot move.** ``eco/eco.tcl`` took the wires off the nets of the changed cells only, and the route
   took the guides off every net that kept its wires, so that the router would work on the opened nets alone
   (with every guide in place the route had taken 9 GB by a fifth of its first pass, as eco/common.tcl records). A net without guides is fixed for the
   router: a frozen net's M1 or M2 wire over a new cell's pins, or beside them, leaves the router no way to reach
   those pins without a marker, and no pass can clear it. The stall at 514 markers, all on M1 and M2, fits that.
2. **The incremental update routed over an empty grid.** A session started from a saved database holds no global
   routes. On the lane's saved global route, ``global_route -start_incremental`` then ``-end_incremental -verbose``
   with no edit printed a congestion table with no demand at all, on every layer. The ECO's update therefore guided
   its opened nets as if no other net existed, through gcells that the kept wires fill.
3. **Two tool facts** that shaped the fix: in a fresh session, a net whose guides were cleared and whose pin was
   taken off and put back got no guides from the incremental update (``GRT-0009 rerouting 0 nets``), while a net on
   a moved cell got new ones; and the Tcl API has no wire shape iterator, nor does the Python one
   (``odb.dbWireShapeItr`` is missing), though ``odb.dbWirePathItr`` gives every wire and via shape.

Fix
---

- ``eco/eco.tcl`` runs the level's full global route (its layer adjustments, pin access) before the incremental
  update, so that the update routes the opened nets against every other net's demand.
- ``eco/crossing.py`` (a session of its own on the legalized database) names every net with a wire or via on M1 or M2
  over a changed cell or within two sites (0.108 um) of it on the west or east; ``eco/eco.tcl`` takes their wires off
  too. Their pins have not moved, so the full global route's guides serve them.
- ``eco_placed.odb`` keeps every net's guides; ``eco/route.tcl`` takes the guides off the wired nets in its own
  session, so that a route started again can open a frozen net. Both stages fail when an unwired net has no guides
  (``check_guides``); on the lane's global route with one net's guides taken off it failed as it should::

      eco: each of 25971 unwired nets has guides
      check_guides failed as it should: eco: 1 of 25971 unwired nets have no guides, _00052_

- The route runs to the repair stage's last iteration (8) instead of the level's 4. A marker left on a net that kept
  its frozen wires stops it with status 3; ``flow/fix_loop.sh`` starts it again from ``eco_placed.odb`` with those
  nets opened (at most four runs in all, as for a pin without access).
- The pins of ``flow/pfu_lane/fix_unwire.txt``, which the repair stage opens from the start, are opened by the ECO's
  route too (see the trial below).

Trial on the lane's detailed route
----------------------------------

To judge the fix before the lane's final stage was rebuilt on this machine, the ECO ran up to its route in a copy of
the working tree (``make build/eco/pfu_lane/eco_routed.odb ECO_THREADS=4``), with the lane's
``build/pfu_lane/5_2_route.odb`` of this record's build (six router markers, before the repair stage), its flow extraction and its DEF
standing in for the frozen database. Its figures are not those of the ECO on the frozen lane.

From ``logs/eco.log``::

    eco: 0 flops swapped, 1111 gates rebuilt with 1076 helpers of their own and 13 shared (162 s)
    eco: 2200 of 2486 changes taken by the replacement, 36 buffers added by electrical repair, up to 125 hold buffers
    RSZ-0032 Inserted 50 hold buffers.
    slow_setup_wns 48.7   slow_hold_wns 13.7   fast_hold_wns 12.1        (frozen wiring's updated extraction)
    crossing: 6157 of 25971 wired nets cross 2294 changed cells on M1 M2 (halo 0.108 um, 360712 shapes read)
    eco: wires of 6157 nets over changed cells taken off
    eco: 5757 nets on changed cells, 92 of them had wires
    eco: each of 7893 unwired nets has guides
    eco: placed (317 s)

So 492 nets are opened for lying over changed cells alone (6,157 crossing nets, of which 5,665 are also on a changed
cell), and 7,893 nets are routed in all, against 5,757 before the fix.

From ``logs/route.log.1``, the first route::

    eco: guides taken off 19253 wired nets
    eco route: 19253 nets keep their frozen wires
        Completing 70% with 8365 violations.     elapsed time = 00:37:47
    [ERROR DRT-1231] Pin u_index_buffer.entry_data\[466\]_reg/SE does not have access point
    eco route: u_index_buffer.entry_data\[466\]_reg/SE has no access point; the stage starts again with its net unwired

This is the first pin of ``flow/pfu_lane/fix_unwire.txt``, on which the repair stage's route stopped twice in R009.
The second run stopped at once (``logs/route.log.2``)::

    Error: route.tcl, 41 eco route: no net on u_index_buffer.entry_data\[466\]_reg/SE, which had no access point

The route looked the pin up only without the router's escapes, while the database holds the name with them; the
repair stage looks up the name as written first, and so does the ECO's route now (a scratch session on the final
lane database found both pins of the list, on nets ``net5478`` and ``net5575``). With that, and with the nets of the
list's pins opened from the start, the trial was not run again: the ECO on the frozen lane itself was started
instead (below).

The ECO on the frozen lane
--------------------------

``make eco-lane ECO_THREADS=8`` from 23:11 UTC, on the lane's final database of this record's build (the lane rebuilt at commit
32c068f with the hand-restamped route stages of R024; its repair stage gave R023's lines, 2135, 1067, 1010, 12 and 0
markers, setup +37.7 ps at SS and hold +9.8 ps at FF, and its final layout picture has R020's MD5 sum).

Its steps up to the route (``logs/start.log``, ``logs/eco.log``, ``reports/eco_*.timing.txt``, flow extraction; the
opened nets are timed without wires there)::

    frozen lane, old kit:      slow_setup_wns 37.7   fast_hold_wns 9.8
    frozen lane, updated kit:  slow_setup_wns 15.9   fast_hold_wns 10.1
    eco: 0 flops swapped, 1111 gates rebuilt with 1076 helpers of their own and 13 shared (124 s)
    eco: 2200 of 2489 changes taken by the replacement, 34 buffers added by electrical repair, up to 127 hold buffers
    RSZ-0032 Inserted 14 hold buffers.
    crossing: 6126 of 26005 wired nets cross 2255 changed cells on M1 M2 (halo 0.108 um, 361582 shapes read)
    eco: wires of 6126 nets over changed cells taken off
    eco: 5679 nets on changed cells, 65 of them had wires
    eco: each of 7781 unwired nets has guides
    eco: placed (287 s)
    after placement:  slow_setup_wns 47.6   slow_hold_wns 24.1   fast_hold_wns 12.0   no negative slack

Its detailed route started at 23:18 UTC on eight threads and had not ended at the commit of this record; its
markers, the swaps after it and the change count of the final database are not part of this record.

Not run in this record: the ECO's later steps (threshold-voltage swaps, final stage) and its sign-off, on either
database.
