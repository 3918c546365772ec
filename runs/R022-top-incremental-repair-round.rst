R022: the top's second repair round in the router's incremental mode
====================================================================

``make grt-top THREADS=6 TOP_THREADS=6 ROUTE_THREADS=6 LANE_VIEW_STAGE=6_final`` on 2026-12-22 at commit 738de66
(the flow of commit 2c6bd6d), in R021's build folder over R018's final lane views, held with ``-o``. The tree stage
ran again, since ``flow/obelisk_pfu/backend.tcl`` had changed, and gave R021's figures (port registers within 34.0 /
23.8 / 18.5 ps of their mean at SS / TT / FF, clock-pin slew 47.9 ps at TT). Synthesis to placement were not run
again. Nothing was routed in detail and no sign-off was run.

Change
------

R021 routed every net again after each of its two repair rounds, and each full route undid part of the repair
before it (-54.9 and -53.1 ps at SS after repairs to +10.0 and +10.3 ps). A scratch session on R021's third route
showed that the router's incremental mode, which crashed on R008's 13,000 overflows, runs on this floorplan and
keeps the repair's timing. The second round now repairs on the first full route's parasitics inside the incremental
mode, so that only the nets that it touched are routed again (``flow/route.tcl``, LATER ROUNDS).

Global route and repair
-----------------------

From ``logs/5_1_grt.log`` and ``logs/5_1_grt_repair.log``::

    Total         10534305       2619798           24.87%             4 /  1 / 27      first route
    route: 125 port drivers moved to their ports
    round 1: RSZ-0038 1002 buffers in 687 nets; setup repair to +10.0 ps; 15 hold buffers; full route:
    Total         10534306       2582837           24.52%             0 /  0 /  0
    slow_setup_wns -54.9  fast_hold_wns -3.6                                   on that route (5_1_grt_round2)
    round 2: RSZ-0038 282 buffers in 243 nets; setup repair to +10.3 ps; 78 hold buffers; incremental route
    global route after repair: 2288 s

``reports/5_1_grt.timing.txt`` (global-route parasitics)::

    slow_setup_wns 7.9   slow_hold_wns 28.4   fast_setup_wns 206.1   fast_hold_wns 9.8
    setup_tns 0.0        hold_tns 0.0         cells 38638

The incremental update's congestion report names one gcell one track over capacity (horizontal, at x = 204.6 um,
y = 34.8 um in the strip, capacity 23, usage 24). Six pins stand over the 320 ps slew limit (``place27438/A`` 482 ps,
``u_lane0/idx_data[237]`` 480 ps, ``place24831/A`` 479 ps, ``place26081/A`` 408 ps, ``miss_credit[7]_reg/D`` 348 ps,
``output1255/A`` 336 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - R017
     - R021 (full route after each round)
     - R022 (second round incremental)
   * - setup at SS after the last route (ps)
     - -57.7
     - -53.1
     - +7.9
   * - hold at FF (ps)
     - -1.8
     - -1.6
     - +9.8
   * - setup TNS (ps)
     - -489.9
     - -174.9
     - 0
   * - overflow after the last route
     - 13
     - 13
     - one gcell, one track
   * - pins over 320 ps slew
     - 57
     - 55
     - 6

This global route is within the rule for starting a detailed route (one track of overflow, timing met); the detailed
route was not started in this session, since the five passes take several hours (R021's first pass alone 62
minutes). The figures rest on R018's final lane views; the lane's signed-off views of R020 differ inside the lane
only, and a top for sign-off is rebuilt over them by make.

The global route with its guides and the one gcell over capacity (``make figures-top``):

.. image:: img/R022_obelisk_pfu_grt.png

Not run: the detailed route, repair stage, final stage and sign-off of this top; flat timing.
