R021: the top with its port drivers at the ports and two repair rounds at global route
=====================================================================================

``make grt-top THREADS=6 TOP_THREADS=6 ROUTE_THREADS=6 LANE_VIEW_STAGE=6_final`` on 2026-12-22 on branch top6
(commits 07244a0 and effde10, merged into main as 1f41ac6), in a build folder of its own that holds copies of R018's
final lane database and views, held with ``-o`` so that the lane's repair stage could run in the main build at the
same time. Then ``make route-top ROUTE_THREADS=7`` from its global route. The lane views of R018 and R019 differ
only inside the lane (one clock buffer moved, one net resized), so the top's figures stand for either; a top for
sign-off is rebuilt over the lane's last final views by make.

What changed, and why
---------------------

- Port drivers (``flow/route.tcl``, global step; ``max_port_driver_distance`` 20 um in
  ``flow/obelisk_pfu/backend.tcl``). A cell that drives an output port and nothing else, farther than 20 um from it,
  moves to the port's nearest point of the core before the global route. R017's worst slew was such a net
  (``scan_out[34]``, 745 ps), which ``repair_design`` does not buffer. 125 drivers moved.
- A second repair round (``grt_repair_rounds`` 2): after the route that follows the repair, the repair runs again on
  that route's parasitics and the design is routed a third time. R017 had lost 22.7 ps of setup between the repair's
  own estimate and the route after it.
- Detailed route: five passes (``route_end_iteration`` 4) in place of one.

A first try moved the port drivers in the repair step, after the global route. Their nets then had routes that no
longer reached their pins, and ``repair_design`` stopped::

    [WARNING EST-0026] Missing route to pin scan_out_33_buffer/Y in net scan_out_33_net.
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'axi_rdata\[14\]_reg/QN' and net '_06961_' ...
    Error: route.tcl, 175 RSZ-0074

The move now comes before the first global route (commit effde10).

Tree
----

The tree stage (placement parasitics) holds the port registers within 34.0 / 23.8 / 18.5 ps of their mean at SS /
TT / FF (limit 58.8) and clock-pin slew to 47.9 ps at TT (52.4 at SS), no pin over 60 ps: R017's eight request-tag
pins at 74.5 ps are gone on this placement. ``aclk`` into ``clk``, capture less launch: -72.8 / -30.8 / -3.4 ps at
SS / TT / FF.

Global route and repair
-----------------------

From ``logs/5_1_grt.log`` and ``logs/5_1_grt_repair.log``::

    Total         10534305       2619798           24.87%             4 /  1 / 27      first route
    slow_setup_wns -618.0  fast_hold_wns -47.9                                      before repair
    round 1: RSZ-0038 1002 buffers in 687 nets (693 slew misses); setup repair to +10.0 ps; 15 hold buffers
    Total         10534306       2582837           24.52%             0 /  0 /  0      second route
    slow_setup_wns -54.9  fast_hold_wns -3.6                                        on the second route
    round 2: RSZ-0038 282 buffers in 243 nets (243 slew misses); setup repair to +10.3 ps; 78 hold buffers
    Total         10534304       2597849           24.66%             2 /  1 / 13      third route
    slow_setup_wns -53.1  fast_hold_wns -1.6  setup_tns -174.9  cells 38,639

The -618 ps before repair is the long internal nets that the moved port drivers left for repair to buffer. The
route after the first round has no overflow. The second round did not hold either: each full global route after a
repair routes every net again, and the repair's 1,002 and 282 buffers came out 55 and 53 ps short on the next route.
A full route after each round does not converge; the next step is to route only the nets that the repair touched
(the router's incremental mode, which crashed on R008's 13,000 overflows but has not been tried on a route without
overflow).

Worst setup endpoints on the third route (propagated clocks, global-route parasitics, SS)::

    u_lane7/scan_in[0]        -53.1    scan_in[28] -> eight repeaters, 592 ps of wire and buffers to the far lane
    scan_out[28]              -45.9
    u_lane1/fill_slot[1]      -26.8
    u_lane7/scan_in[3]        -20.3
    noc_req_addr[14]_reg/D     -8.8
    miss_credit[7]_reg/D       -7.0
    u_lane7/fill_slot[2]       -6.2

The scan ports have 300 ps of input delay, and the budget left the wire to the farthest lane 400 ps
(``constraints/obelisk_pfu.common.sdc``). The route gives it 592 ps, with repeaters driving 25 to 33 fF each; most of
the top's wire lies on M2 to M4 (guides: M2 195,008, M3 115,586, M4 45,611, M6 14,829, M7 4,471), so long nets are not
kept on M6 and M7. 55 pins stand over the 320 ps slew limit after the third route (worst ``place26420/A`` 460 ps,
``u_lane3/fill_data[310]`` 451 ps).

The global route with its guides and the three gcells still over capacity (``make figures-top``):

.. image:: img/R021_obelisk_pfu_grt.png

Repair in the router's incremental mode
---------------------------------------

A scratch session on six threads (``/var/cache`` script, not part of the flow) loaded this third route
(``5_1_grt.odb``), opened the router's incremental mode, repaired as the flow does (slew, setup, hold),
legalized and closed the incremental mode, then timed on the updated routes::

    incr: start setup -53.1 hold_fast -1.6 tns -174.9
    [INFO RSZ-0038] Inserted 174 buffers in 142 nets.
    [INFO RSZ-0094] Found 14 endpoints with setup violations.
        final | ... |  -57.633 | ... |  -66.7 |  2 | u_lane7/scan_in[3]
    [INFO RSZ-0032] Inserted 12 hold buffers.
    incr: repaired setup -57.6 hold_fast 10.0 tns -66.7
    incr: 104 s
    incr: rerouted setup -57.6 hold_fast 10.0 tns -66.7

The incremental update did not crash here (it did on R008's 13,000 overflows), took 104 s, and the timing after it
equals the repair's own: nothing was lost. Two pins remain over the slew limit (``wire35031/A`` 390 ps,
``place30252/A`` 332 ps). Setup is left with two endpoints, ``u_lane7/scan_in[0]`` and ``[3]``, the scan
feedthrough to the far lane, which repair cannot buffer to its budget. The flow's later repair rounds now use the
incremental mode (``flow/route.tcl``); no flow run has used it yet.

Detailed route
--------------

``make route-top ROUTE_THREADS=7`` ran from 04:01 on the third route (13 overflows left, setup -53.1 ps), as a first
detailed route on the new floorplan. The first pass took 62 minutes and left 23,751 markers (peak 19.9 GB)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    286      0    269      0     68      0     24      0
    EOL                  0   1122      0    306      0    313      0     18      0      3      0      0
    Metal Spacing      159    536      0   1524      0   1062      0     45      0     11      0     31
    Recheck              9   2249      0   1732      0    892      0    271      0     66      0      8
    Short                0   1890     94    540     38   1506     34    248     22    217      7      4
    eolKeepOut           0   5511      0   1053      0   1464      0     93      0     26      0      0

The second pass had 16,298 markers open at 40% after 31 minutes; at that pace the five passes would not have ended
within the session, and the run was stopped to free its threads for the experiment above. No routed database was
written. Most markers lie on M2 (end-of-line keep-out 5,511, shorts 1,890) and on M3 and M4 (spacing, shorts), where
most of the top's wire runs.

Not run: the repair stage, final stage and sign-off of this top.
