R008: the top's second pass, a taller strip over the lanes' spread pins
======================================================================

The top was rebuilt from its floorplan on 2026-12-21, four threads, six for detailed routing, against the lane views
of R007's global route (``build/pfu_lane/views/5_1_grt``), with the flow of commits 1aef1ed to 5f06b1a. Its finishing
and sign-off read the lane's final views and GDS (R007).

Strip and pins
--------------

R005's global route overflowed in the strip's top rows under the south-row lanes. Two changes went in at once:

- The strip is 36.72 um tall (was 28.08 um), the height that the 2:1 outline left above the north row less a 12 um
  edge margin. The die stays 570.24 x 285.12 um, with channels of 11.664 and 10.8 um.
- The lane's pins are spread over its whole south edge (R007).

A trial global route of the placed top with two overflow iterations (a scratch script with the flow's layer
adjustments) judged them. With the taller strip over R006's lane (pins packed), placement read -211.0 ps and the
trial 15,625 overflows; with R007's lane (pins spread), -100.2 ps and 15,770. R005's trial on the old floorplan had
417,099 (after the tree). Nearly all that is left is horizontal, at y = 0 to 50 um and x = 150 to 200 and 250 to
300 um, and most of its nets are the 512-bit fill bus (``fill_data`` and its repeaters), broadcast from the router to
all eight lanes.

Clock tree
----------

The register tree was to start from a buffer at the middle of its loads instead of the west-edge port. A first
attempt with a BUFx12 at the loads' mean location (x = 185 um) was stopped: the tree builder took that buffer's nets
for trees already built and skipped them::

    [WARNING CTS-0105] Net "clk" already has clock buffer clk_middle_root26480. Skipping...
    [WARNING CTS-0105] Net "net26476" already has clock buffer clk_middle_root26480. Skipping...

The root is now a BUFx16f, which is not on the tree builder's list, at the middle of the loads' bounding box
(281.1, 75.7 um). From ``build/obelisk_pfu/logs/4_cts.log``::

    cts: registers at 745.4 ps, 225.9 ps inside the blocks, latest branch 515.1 ps
    cts: block clock pins aimed at 519.5 ps
    cts: aclk at 731.4 ps, clk at 718.5 ps
    [INFO RSZ-0046] Found 1583 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 11 hold buffers.
    cts: 1547 s

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - TNS (ps)
     - hold WNS at FF (ps)
     - cells
   * - placement
     - -100.2
     - -272.9
     - -4.9 (no tree)
     - 
   * - clock tree and repair
     - -25.2
     - -322.9
     - -17.9
     - 32,835

Setup after the tree is 66 ps better than R005's, but the register tree did not narrow. An analysis of its leaves
at SS (a scratch script over ``4_1_cts_tree.odb``) puts the top's 6,646 register clock pins between 666 and 888 ps,
14 to 22 cells deep: the gated branches at 666 to 807 ps, the free ones at 743 to 888 ps. The hold misses that repair
left are of that kind: ``u_event_counters.counter_q[351]_reg`` at 401.6 ps (FF) into ``read_data[31]_reg`` at
516.8 ps, -17.9 ps. A new step delays the early leaves to the 90th percentile of the leaves' latencies
(``leaf_balance``, commit 8fdb68d). A scratch run on this tree put 908 delay cells ahead of 456 of 579 leaves in 117 s
and narrowed the leaves' means from 666-863 ps to 766-861 ps. It is not in this run.

Global route
------------

The global route with five overflow iterations ends at 12,943 overflows (R005: 53,732)::

    Total         10558756       2392576           22.66%            27 / 12 / 12943

With its parasitics, before repair::

    slow_setup_wns -291.5
    fast_hold_wns -100.6
    setup_tns -37801.4

Repair on those parasitics sat in its first iteration for 35 minutes with 981 failing endpoints (-375.3 ps), as in
R005. On placement parasitics it took two minutes (77 failing endpoints), but the legalizer that follows crashed in
the global router's incremental update::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     6# dpl::Opendp::updateDbInstLocations() in /usr/local/bin/openroad.bin

This pass therefore routes without repair after the global route (``grt_repair 0`` for the top), in 672 s, with no
antenna violation.

Detailed route and finished database
------------------------------------

A first attempt with two passes on six threads had its first pass at 80% with 19,307 markers after 55 minutes and
was stopped. One pass on ten threads (commit 68a8197) took 2,429 s::

    route: 34044 router violations, 0 antenna violations

Nearly all the markers lie in the strip (y below 40 um) between x = 100 and 300 um, where the global route
overflowed, mostly on M2 to M4 (13,131, 7,515 and 6,885): shorts (6,311), end-of-line keep-outs and spacing. The
finishing stage (236 s) wrote the database, netlist, SPEF and GDS; the GDS holds the lane's layout from R007's GDS
(310,244 shapes in ``pfu_lane``). The streamer warned that it found no LEF macro for ``pfu_lane``, since the lane's
LEF is passed by a relative path that KLayout reads from the DEF's folder; the merged GDS supplies the cell. With the
flow's extraction (``build/obelisk_pfu/reports/6_final.timing.txt``)::

    slow_setup_wns -425.9
    fast_hold_wns -171.7
    setup_tns -70340.2
    hold_tns -18590.4

Sign-off
--------

``signoff run signoff/obelisk_pfu.toml -j 10 --record`` at commit 68a8197 on 2026-12-21, with the lane's final views
and GDS of R007, and the bump feed points written by ``scripts/bump_sources.py`` from this database. The verdict::

    SIGNOFF FAIL obelisk_pfu (not signed off): 6 passed; failed: gatesim, size, crossings, placement, grid, antenna,
    power, corners, parasitics, sdc, constrained, exceptions, record; open: equiv, rtl, structure, macros, routing,
    ir, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, rebuilt, faults

The run took 6,986 s on ten jobs (drc 337 of the die's 1,682 windows, routing in tiles)

Checks that failed only on a pending row from before the route, which had gone stale, pass on this layout: size,
antenna (the kit has no antenna rules), gate-level simulation of the synthesized and final netlists (24 items),
grid, placement, power (422.0 mW at TT, each lane at its own run's 50.23 mW), parasitics, corners, crossings, sdc,
constrained, exceptions and record. Those rows are gone. What fails, each now in
signoff/pending:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - structure
     - ``scan_out[32]`` has drivers that can fight; the AXI response codes (constant) and address bits 1:0 (unread),
       which the specification defines so, are now listed under ``[[allow]]``
   * - equiv, rtl
     - 1 of 6,860 registers, ``read_data[19]_reg``, has a next state that differs from the synthesized netlist and
       the RTL; 58 lane inputs are undecided beside it. Gate-level simulation of the same netlist passes every run.
       The cause is not found yet.
   * - macros
     - the lane's LEF that the top was built with (global route of R007) differs from the final one in its
       implant-layer obstructions (11 items)
   * - lvs
     - 856 shorts, the router's among them (VDD to VSS too)
   * - electrical
     - slew over 320 ps on 609 pins at SS (worst 734 ps), one pin 0.2 fF over its load limit
   * - slack
     - setup -425.9 ps at SS (718 of 20,472 endpoints, ``noc_req_addr[20]_reg`` to ``noc_req_addr[4]_reg``), hold
       -154.2 ps at FF (641 endpoints, ``base[33]_reg`` to ``cfg_base[33]_reg``), output hold to ``scan_out[35]``
       -91.7 ps at FF
   * - routing
     - 39 of 43 rule items: shorts, cut spacing, end-of-line and corner spacing from the router's markers
   * - drc
     - 22 of 25 judged rule items in 337 windows, mostly M4 bends and spacing (1,800, 1,412 and 904) in the strip at
       x = 130 to 305 um
   * - ir
     - VDD 9.68% (67.8 mV at ``u_lane1``), VSS 38.5% (270 mV in the strip at 207.8, 35.6 um), from 264 and 220 feed
       points, on a layout with VDD-to-VSS shorts
   * - clocks
     - port skew 199.3 ps at SS on 70 of 1,850 port registers (``elem_valid[4]_reg`` at 1,074 ps against a mean of
       874 ps), clock slew 178.8 ps at TT on 44 pins: the tree's late leaves
   * - levels
     - the lane has not passed a whole run at its own level (R007)

Project checks on both routed levels (``make checks``): scan shift passes through all 36 chains of the final
netlists (1,474 flops in each lane chain, 2,216, 2,216, 2,214 and 214 in the top's), the four-state reset check
passes, and the targets pass (SLVT 0.3% lane and 0.8% top, utilization 54.0%, channels 10.80 to 11.66 um, 2:1,
pin sides and orders), except the IR-drop sum: VDD 10.08% and VSS 38.99% against 2.5%. Flat timing across both levels with sign-off's extraction of each and propagated
clocks reads -563.9 ps of setup at SS and -154.2 ps of hold at FF, and 5 nets on ``scan_out[32]`` lack parasitics:
the netlist holds an internal net named like the port beside the port's own net, which is also why structure
finds two drivers there.

The layout picture of the GDS (M6 to M9 hidden):

.. image:: img/R008_obelisk_pfu_final.png

Next pass, from these figures: the leaf balance in the tree (commit 8fdb68d), repair after the global route on a
route that the legalizer does not crash, the fill bus's congestion at x = 100 to 300 um, a unique name for the
chain's old port net, and the lane LEF of the final stage for the top's build.
