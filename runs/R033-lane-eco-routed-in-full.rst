R033: the lane's kit-update ECO with every net routed again in its guides
=========================================================================

``make build/eco/pfu_lane/eco_placed.odb ECO_THREADS=6`` (00:47 to 00:51 UTC), then
``ECO_ROUTE_SCOPE=all make build/eco/pfu_lane/eco_routed.odb ECO_THREADS=6`` at commit 44a9d68 (01:04 to 02:43), then
``make eco-lane ECO_THREADS=6`` at commit 5bce599 (mk/eco.mk now sets both route scopes to ``all`` for the lane),
on R031's frozen lane, beside the top's detailed route and repair stage on eight threads.

Replacement and placement
-------------------------

From ``logs/plan.log`` and ``logs/eco.log``::

    plan: 0 flops swapped, 1111 gates rebuilt: 1076 with a helper of their own, 26 sharing 13 helpers, 9 with an
          existing gate as helper; 2200 instances changed or added
    eco: 2200 of 2486 changes taken by the replacement, 33 buffers added by electrical repair, up to 126 hold buffers
    eco: wires of 6115 nets over changed cells taken off
    eco: each of 7768 unwired nets has guides

Detailed route
--------------

R028 routed the opened nets with every other net's frozen wires kept (14,451 s on six threads, 17,090 markers at the
first pass and one at the ninth). Here every signal net loses its wires and is routed again in the guides that
``eco_placed.odb`` keeps: the frozen global route's for unchanged nets, the update's for the ECO's (``logs/route.log``)::

    eco route: scope all, the wires of 19339 more nets taken off
    eco route: 0 nets keep their frozen wires
    [INFO DRT-0199]   Number of violations = 11147, 1542, 989, 75, 31, 28, 28, 2, 2
    eco route: 2 router violations, 0 antenna violations
    eco route: 4750 s

The two markers are one M4 spacing and one end-of-line spacing of ``_10815_`` to the memory
``u_pending_queue.u_memory.u_macro`` at (63.59, 80.21) um (``reports/eco_route.drc.rpt``).

On the route's extraction with the updated rules (``logs/polish.log``): setup -15.9 ps at SS, hold +22.8 ps at SS
and +9.8 ps at FF; 57 threshold-voltage swaps (``eco/polish.tcl``, ``eco/swap.tcl``) took setup to +40.3 ps on the
same extraction.

Closure round
-------------

The closure stage's round on the swapped route, with ``CLOSE_ROUTE_SCOPE=all``
(``final/build/pfu_lane/logs/5_4_close_route.log``, six threads, 02:56 to 04:17 UTC)::

    close: before slow setup 40.3 hold 22.8
    close: before fast setup 217.7 hold 9.8
    close: 0 hold cells
    close: close_slew_1 (BUFx12f_ASAP7_75t_SL) at 50% of the way for 9 loads of line[41] over 288.0 ps
           (eco_helper_565/A1 345.4 ps, limit 320.0)
    close: close_slew_16815 BUFx12f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL for
           u_reuse_window.g_entry[5].entry_line[41]_reg/D (345.3 ps, limit 320.0)
    close: 2 cells changed, 135 nets routed again
    close: scope all, the wires of 26974 more nets taken off
    [INFO DRT-0199]   Number of violations = 10835, 1505, 979, 59, 23, 23, 0
    close: 0 router violations, 0 antenna violations
    close: 5455 s

R030's round on R028's route, with the other wires kept, had found 16 drivers and 9 repeaters to make and ended at
one M2 short after 11,276 s. Here the full route left one net over the limit, and its round routes to no marker.
The marker step then has nothing to do (``close: 0 router markers on 0 nets``), and the swap step finds no endpoint
under its margin (``close: swapped slow setup 33.5 hold 22.4``, ``fast setup 218.5 hold 10.6``).

Record
------

``reports/eco.txt`` (``eco/count_changes.py`` against the frozen DEF, ``flow/count_banned.py --require-none``)::

    standard_cells 24865   cells_added 1137   cells_removed 0   cells_resized 1168   cells_moved 18
    changed 2323           changed_pct 9.34   macros 9          macros_moved 0
    banned_instances 0
    slow_setup_wns 33.5    slow_hold_wns 22.4   fast_setup_wns 218.5   fast_hold_wns 10.6

(the final stage's flow extraction with the updated rules). Against R028: 2,323 changed cells against 2,328, and
the route ends clean where R028's had one marker and R030's closure round one short. The whole chain from the frozen
lane to the ECO's final stage took 3 h 33 min on six threads (00:47 to 04:20 UTC), where R028 and R030 had taken
about 7 h to their one-marker routes. Layout picture: ``img/R033_pfu_lane_eco_final.png``.

Sign-off
--------

``signoff run signoff/pfu_lane_eco.toml -D frozen=build/pfu_lane -j 6 --record`` (04:24 to 04:38 UTC, after
``make eco-lane-views``)::

    PASS  frozen       5 of 5 items passed      (ports, pins, pin order, outline, clock tree: 0 changes)
    FAIL  electrical   13 of 14 items passed
        fail pending/*: nothing fails under the pending row pfu_lane_eco:electrical: remove the row
    PASS  slack        36 of 36 items passed
    PASS  lvs, drc, routing, ir, equiv, gatesim, mutants, goals, ...
    SIGNOFF FAIL pfu_lane_eco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt,
    levels, faults, record

    setup/func/SS   0.026091 ns, u_index_buffer.read_pointer_reg/QN to u_lane_address.sum_low[16]_reg/D
    hold/func/FF    0.010617 ns, u_lane_address.sum_low[7]_reg/QN to line[3]_reg/D
    slew/func/SS    0 pins over; worst _22989_/A1 0.3049 ns (at most 0.32)
    drop/VDD        0.39686 %, drop/VSS 0.40757 %
    goals           eco_changed_fraction 0.093424 (at most 0.1), die_area_um2 14266

The only failing item is the pending row that R028's 129 slew pins had called for: no pin is over the limit now, so
the row was removed from ``signoff/pending`` and the whole run started again on the same database without
``--record`` (``--out build/signoff/pfu_lane_eco_run2``):

    PASS  frozen       5 of 5 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS pfu_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

(04:38 to 04:51 UTC, beside the first run's last checks and the top's repair stage). **The lane's kit-update ECO is
signed off** under ``signoff/pfu_lane_eco.toml``: setup +26.1 ps at SS and hold +10.6 ps at FF with the updated
extraction rules, 9.34% of cells changed, no banned cell, no macro moved. ``runs/signoff.csv`` holds the first run's
figures (``--record``), which the second run repeats on the same database.

Not run in this record: flat timing, scan shift and the four-state check on the ECO database, and the top's ECO.
