R017: the top's new floorplan over the lane's final views of R015
================================================================

``make grt-top THREADS=6 TOP_THREADS=6 ROUTE_THREADS=6 LANE_VIEW_STAGE=6_final`` on 2026-12-21 at commit 3c868bc
(the flow of R016 on main), in the main build, over R015's final lane views. The lane's views and their stamp were
held with ``-o``, since the lane's repair stage was being run again in the same build. Synthesis to global route
with its repair took 68 minutes. Nothing was routed in detail and no sign-off was run.

The run repeats R016's flow with the lane's final views in place of R007's, so it shows what those views change:

.. list-table::
   :header-rows: 1

   * - figure
     - R016 (R007's views)
     - R017 (R015's views)
   * - port registers from their mean, SS / TT / FF (ps, limit 58.8)
     - 35.7 / 29.5 / 26.4
     - 44.0 / 36.1 / 32.5
   * - worst clock-pin slew at TT (limit 60)
     - 53.3 ps, no pin over
     - 74.5 ps at ``noc_req_tag[6]_reg/CLK``, 8 pins over
   * - ``aclk`` into ``clk``, capture less launch at FF
     - -3.3 ps
     - -7.1 ps
   * - setup / hold after the tree's repair (placement parasitics)
     - -0.7 / +9.7 ps
     - +11.3 / +9.7 ps
   * - overflow, first global route / after repair
     - 0 / 28
     - 37 / 13
   * - setup at SS after repair, first route's parasitics / second route
     - -41.6 / -81.2 ps
     - -35.0 / -57.7 ps
   * - hold at FF at global route after repair
     - -28.2 ps
     - -1.8 ps
   * - pins over the slew limit at global route (at lane pins)
     - 85 (22)
     - 57 (7)
   * - cells after global route
     - 38,799
     - 39,128

From the stage logs::

    clock trunk: lane boundary setup -41.5 in, 75.5 out at SS, hold 9.1 in, 98.4 out at FF (worst -8.3, 93.7); window -125.5 to -1.3 ps, shift -1.3 ps
    clock pin slew: worst 74.5 ps at noc_req_tag[6]_reg/CLK, 8 of 6868 pins over 60 ps
    Total         10534256       2605229           24.73%             3 /  2 / 37
    [INFO RSZ-0038] Inserted 787 buffers in 640 nets.
        final |      19 |     436 |      132 |      0 |    29 |    +0.0% |  -34.962 |    -7937.3 |      -35.0 |      2 | scan_out[28]
    [INFO RSZ-0032] Inserted 405 hold buffers.
    Total         10534253       2585972           24.55%             3 /  2 / 13
    slow_setup_wns -57.7   fast_hold_wns -1.8   setup_tns -489.9

The first global route's 37 overflows lie mostly on M4 (20) and M6 (14), the second's 13 on M4 (7), M6 (3), M5 (2)
and M2 (1). The worst setup endpoints at global route are the fill broadcast's control into the far north lane
(``u_lane7/fill_valid`` -57.7 ps, ``u_lane7/fill_slot[0]`` -46.3 ps), ``idx_ready_reg`` (-54.0 ps) and the request
register (``noc_req_addr[9]_reg`` -49.2 ps). The worst slew is the port net of ``scan_out[34]`` (744.9 ps), one of
the port-buffer nets that ``repair_design`` leaves (R016).

With the final views the lanes' clock pins sit 1.3 ps from the window's edge, which hold into the lanes at FF sets,
and eight register clock pins of the request tag exceed the clock-pin slew limit at TT, where R016's tree had none.
Neither the cause of those eight nor the difference in the first route's overflow has been looked into. The figures
of this run, not R016's, are the ones that a top over the lane's final views starts from.

The global route with its guides on the signal layers and its four overflowing gcells after repair, from ``make
figures-top`` (colours as in R016):

.. image:: img/R017_obelisk_pfu_grt.png

Not checked: the detailed route, sign-off, and flat timing.
