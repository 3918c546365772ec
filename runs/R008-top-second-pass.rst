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

Not done at this record's commit: the detailed route, the finished database and GDS, and the sign-off run of this
pass.
