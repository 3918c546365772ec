R016: the top's new floorplan through its clock tree and global route
=====================================================================

The top was built on 2026-12-21 from its floorplan of commit e63a063 (R013) with the clock trunk of commit ed0fcc6
(R012), over R007's final lane views (``LANE_VIEW_STAGE=6_final``), to a global route with its repair. Every stage
ran through make on six threads (``THREADS=6 TOP_THREADS=6 ROUTE_THREADS=6``), with the four lane views and
``build/lib/dont_use.txt`` held with ``-o``, since the lane's views would otherwise be rebuilt from its database.
Nothing was routed in detail and no sign-off run was made.

Three chains were run. The first (placement at density 0.45) showed three faults of the clock trunk on the new
placement and left 558 global-route overflows in the strip. The second carries the fixes below and repaired after
the global route on the route's own parasitics, but kept 363 overflows. The third routed the second's tree again
with the router's shares of M2 and M4 changed, and gives the global-route figures of this record:

.. list-table::
   :header-rows: 1

   * - stage
     - command
     - wall time
   * - synthesis to placement
     - ``make place-top``
     - 18 min 26 s (placement 694 s)
   * - clock tree, then its repair in a session of its own
     - ``make cts-top``
     - 15 min 41 s (tree 575 s, repair 159 s)
   * - global route, repair in a session of its own, second route (second chain)
     - ``make grt-top -o build/obelisk_pfu/4_cts.odb``
     - 56 min 14 s (route 559 s, repair 2,277 s, second route 507 s)
   * - the same with the new M2 and M4 shares (third chain)
     - ``make grt-top -o build/obelisk_pfu/4_cts.odb``
     - 28 min 43 s (route 436 s, repair 1,019 s, second route 245 s)

The global routes ran with ``-o build/obelisk_pfu/4_cts.odb`` because only global-route settings and comments of
``flow/obelisk_pfu/backend.tcl`` changed after the tree was built, and make would have built the tree again. Two
comments of that file were reworded while the second chain's route ran, and comments of that file and of
``flow/obelisk_pfu/clock.tcl`` after the third; no setting or command changed.

Slew limit at the lane pins
---------------------------

The lanes' timing views give their pins no ``max_transition``, and the top's constraints set none, so nets into the
lanes got no repeaters (R012: 846 ps at ``u_lane7/scan_in[2]``). The limit now stands in
``constraints/obelisk_pfu.common.sdc`` as ``set_max_transition 320 [current_design]``, the kit cells' own limit. It
binds where no Liberty limit does, at the lane pins and the ports, and the flow reads it through the flow SDC and
sign-off through both modes. We put it there rather than into the views that ``flow/views.tcl`` writes, because the
views are the lane's and are rebuilt with it, and a limit in the top's SDC leaves them and the lane's stamps alone.
Sign-off checks the SDC's limit as it checks Liberty's.

Timing-driven global placement then repaired 1,672 slew misses with 8,713 buffers in its first pass. At the tree stage
one lane pin is left over the limit, the scan feedthrough again (``u_lane7/scan_in[2]``, 349.9 ps on placement
parasitics), and 27 output ports and nets (``scan_out[34]`` 796.0 ps, ``elem_data[125]`` 394.6 ps). Each of those nets
runs from a port buffer to a far pin or port, which ``repair_design`` did not buffer in any pass.

Pin band
--------

Every lane pin leaves the lane downwards on M5. The strip's M5 strap pairs ended 0.54 um below each lane, under 76
to 84 of its 926 pins, which could not drop there and escaped on M6 over the lane: the trial route of R013
overflowed there. The rows below each lane's halo are now cut for the depth of the band (2.16 um), so that no cell or
tap stands in it, and the lanes' grid halo stops the strip's M5 straps at the band's lower edge, where they still
meet the last rail. ``scripts/cut_capacity.py`` counts the pins over a strap and the nets across the middle of the
band (``make build/obelisk_pfu/reports/3_place.cut_capacity.txt``):

.. code-block:: text

    pin row of u_lane2 (south row, x = 150.98 to 280.15 um, y = 49.14 um): 926 pins, 0 over an M5 strap that crosses the cut, 1759 nets cross
      usable 6302, demand 1759

On R013's placement the same count gives 84, 76, 84 and 76 pins over a strap in the four columns. The placed
analysis of the grid (``scripts/grid_ir.tcl``, lanes at 50.23 mW) reads 11.3 mV (1.61%, ``u_lane6``) on VDD and 11.5 mV
(1.64%, ``u_lane1``) on VSS, as in R013, and the strip's cells at most 3.2 and 4.8 mV.

Global-route overflow
---------------------

The first chain's global route (five overflow iterations) overflowed 574 times before repair and 558 after, no
longer under the lanes but inside the strip, horizontally over the tag tracker (x = 160 to 200 um) and the coalescer
(x = 260 to 280 um). There the placed cells filled 45 to 55% of the strip's area in 20 x 10 um bins, while the east
third of the strip stood nearly empty. The placement density is therefore 0.35 (was 0.45), and a soft blockage now
keeps the global placer out of the row channel, where it had put the north lanes' element registers, 140 um above the
clock taps. No bin of the new placement holds more than 38%.

The second chain's route overflowed 455 times before repair and 363 after, all horizontally. After repair 228 of its 272
overflowing gcells lie at x = 140 to 220 um over the whole height of the strip, the rest at 260 to 320 um, each over by
one or two tracks. The nets there are the fill broadcast (531 nets cross x = 146 um), the repeater chains of the
broadcasts and the tag tracker's own wiring. The overflow sits where those share the strip with the tracker, not where
the strip lacks area. The router kept 45% of M2 and 20% of M4 for the cells' pin access, shares sized for dense
placement, while the strip's cells fill at most 38% of its area. In scratch trials of the second chain's tree, fifteen
overflow iterations with those shares still left overflow, and with 30% of M2 and 10% of M4 kept the tree routed without
overflow in five iterations, at most 35.5% of M4 used::

    M2             1287877        359392           27.91%             0 /  0 /  0
    M4             1499631        532140           35.48%             0 /  0 /  0
    M6             1752255        298180           17.02%             0 /  0 /  0
    Total         10516071       2577025           24.51%             0 /  0 /  0

The third chain routes with those shares (``layer_adjustments`` in ``flow/obelisk_pfu/backend.tcl``).

Clock trunk
-----------

- Tap rule: the code now takes the power of two whose pitch comes nearest the strip's height, as the plan says. On
  the 49.68 um of rows it keeps 16 taps 34.7 um apart (eight would stand 69.3 um apart)::

      clock trunk: 16 taps 34.7 um apart on y = 25.92 um, 2266 sinks moved to them (1 23 22 134 540 684 417 182 195 5 0 18 15 1 0 29)

- Lift: in the first chain the lift moved 235 leaf buffers up, all but a few onto their clock gate's own output
  (with the fix below, two on the same placement). The ICGx1 of the response router's word 2 then drove nine cells
  with 216 ps of slew, and its 64 registers came 80 ps after the others (port registers 81.0 ps from their mean at
  SS). A gate's output is now no place for a lifted branch.
- Leaves: with clusters of 40 um the tree builder strung the index distributor's registers, which lie along the
  strip's lowest rows, on leaf nets up to 120 um long (94 ps of slew at TT). Clusters are now 20 um and 12 sinks.
- A register that the tree builder left on a tap gets a ladder buffer as its root, so that the ladders reach it.
- Lanes: the fixed 272.8 ps is gone. The lanes are placed by their views, read at build time: the stage times the
  paths between the top's registers and the lane pins and moves the lane pins by the shift that balances the worst
  setup at SS into and out of the lanes, within the window that keeps hold at FF at the margin (read at the 20th
  worst endpoint each way)::

      clock trunk: lane boundary setup -39.0 in, 5.9 out at SS, hold -6.8 in, 129.6 out at FF (worst -19.9, 125.2); window -169.7 to -23.9 ps, shift -23.9 ps
      cts: 1 delay cells ahead of clk_trunk/A
      clock trunk: lane boundary setup -58.8 in, 23.3 out at SS, hold 3.9 in, 117.4 out at FF (worst -9.1, 113.0); window -152.4 to -8.6 ps, shift -8.6 ps

  Hold into the lanes at FF bounds the window here, on a few dozen short paths from per-lane control registers
  (``lane_elem_credit``, ``miss_credit``, ``cfg_base``) placed next to the lane pins.
- ``aclk``: matched at FF on the registers where its data enter ``clk``, with a chain of BUFx4. A chain of delay
  cells matched at FF came 84 ps late at SS in the first chain. With buffers::

      cts: 19 delay cells ahead of aclk_root31685/A
      clock trunk: aclk to clk at slow, 55 launching registers at 610.9 ps, 83 capturing at 550.5 ps, capture less launch -60.4 ps
      clock trunk: aclk to clk at fast, 55 launching registers at 359.6 ps, 83 capturing at 358.9 ps, capture less launch -0.7 ps
      clock trunk: clk to aclk at slow, 32 launching registers at 555.5 ps, 217 capturing at 617.2 ps, capture less launch 61.7 ps
      clock trunk: clk to aclk at fast, 32 launching registers at 361.5 ps, 217 capturing at 362.7 ps, capture less launch 1.2 ps

  ``aclk`` stays about 60 ps late at SS, because the ``clk`` tree carries long wires whose delay changes little
  between corners. On placement parasitics that keeps the ``aclk`` to ``clk`` paths, among them the base copy that
  missed hold in R008, on the safe side at both corners, and leaves the 32 ``clk`` registers that feed ``aclk`` to
  hold repair at SS.
- ``repair_design`` crashed in the session that had built the tree and restitched the chains (``Signal 11`` in
  ``rsz::RepairDesign::repairDriver``, below ``sta::dbNetwork::findFlatDbNet``), while the same repair of the saved
  ``4_1_cts_tree.odb`` in a fresh session ran through. The top now repairs its tree in a session of its own
  (``cts_repair separate``), as it does after the global route.

From ``build/obelisk_pfu/reports/4_cts.clock.CORNER.txt`` (one corner loaded at a time, placement parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - corner
     - R008
     - R012 (R008's placement)
     - first chain
     - this run
   * - port registers from their mean (limit 58.8, aim 45)
     - SS / TT / FF
     - 136.1 / 124.1 / 116.7
     - 29.0 / 21.0 / 19.7
     - 81.0 / 51.2 / 36.3
     - **35.7 / 29.5 / 26.4**
   * - ``clk`` registers, min to max
     - SS
     - 665.6 to 888.0
     - 685.7 to 749.8
     - 572.9 to 682.7
     - 576.6 to 626.2
   * - worst clock-pin slew (limit 60 at TT)
     - SS / TT / FF
     - 101.0 at TT
     - 66.6 / 58.6 / 57.0
     - 105.8 / 93.8 / 88.7
     - **58.2 / 53.3 / 51.7**, no pin over 60
   * - ``aclk`` capture less launch, ``aclk`` into ``clk``
     - SS / FF
     - not reported
     - matched at SS only, 14.1 late
     - -71.2 / -8.7
     - -66.0 / **-3.3**
   * - hold buffers at the tree stage, cells after it
     -
     - 11, 32,835
     - 1,927, 33,638
     - 283, 36,640
     - 209, 37,006
   * - setup / hold after repair, placement parasitics (``4_cts.timing.txt``)
     - SS / FF
     - -25.2 / -17.9
     - -52.6 / +9.2
     - +2.3 / +8.5
     - -0.7 / +9.7
   * - buffers and delay cells of the trees
     -
     - 938
     - 1,120
     - 1,123
     - 1,151 (163 BUFx2 ladders, 19 BUFx4 on ``aclk``)

Of the 1,458 hold misses at the tree stage, most are the input ports' paths to their first registers (the 512 bits
of ``noc_rsp_data`` and of ``idx_data``), which a minimum input delay of 0 at the mean clock arrival and 5% of
clock derate leave a few picoseconds short.

Repair after the global route
-----------------------------

The first chain repaired on placement parasitics, as R011 set. The route's parasitics then showed what that repair
could not see: 612 slew misses up to 951.7 ps (``scan_out[33]``) and 156 of them at lane pins, and setup at
-246.3 ps (TNS -6,135.9 ps) on ``miss_credit[7]_reg``, with hold at -79.1 ps at FF. A scratch session repaired the
first chain's unrepaired route on its own parasitics: ``repair_design`` took 418 s and mended 898 slew misses with
1,225 buffers, and ``repair_timing`` took the worst setup from -223.4 to -88.8 ps in 370 iterations and 20 minutes,
where it stopped on the scan feedthrough ``u_lane7/scan_in[2]``. The session was ended there. The top now repairs
on the route's parasitics (``grt_repair_parasitics global_routing``).

In the second chain the repair session read the route's parasitics. From ``logs/5_1_grt_repair.log``::

    [INFO RSZ-0034] Found 830 slew violations.
    [INFO RSZ-0038] Inserted 1053 buffers in 826 nets.
    [INFO RSZ-0094] Found 250 endpoints with setup violations.
        final |      30 |     587 |      171 |      0 |    37 |    +0.0% |  -43.037 |    -8164.0 |      -43.0 |      1 | miss_credit\[7\]_reg/D
    [INFO RSZ-0046] Found 1013 endpoints with hold violations.
        final |       2 |     640 |            0 |    +0.1% |  10.011 |   0.000 | cfg_base[20]_reg/D
    route: repair 2277 s

Repair took setup from -233.6 to -43.0 ps on the first route's parasitics, and hold from -80.8 ps at FF to +10.0 ps.
The worst hold endpoint was ``cfg_base[25]_reg``, the base copy that takes ``aclk`` data: the match of ``aclk`` to
``clk`` is made on placement parasitics, and how the route's parasitics move it was not looked into. The second route
kept 363 overflows, and on its parasitics setup read -157.7 ps at SS on ``scan_out[28]``, the port of lane 7's scan
feedthrough, and -76.6 ps on the worst register (``noc_req_addr[14]_reg``), with hold at -18.4 ps at FF.

In the third chain the first route had no overflow::

    M2             1287877        360628           28.00%             0 /  0 /  0
    M4             1499631        533108           35.55%             0 /  0 /  0
    M6             1752255        295595           16.87%             0 /  0 /  0
    Total         10516071       2576636           24.50%             0 /  0 /  0
    global route: 436 s

On its parasitics setup read -131.4 ps at SS (TNS -3,537.9 ps) and hold -36.4 ps at FF, against -233.6 and -80.8 ps
on the second chain's route. Repair mended 615 slew misses with 736 buffers, took setup to -41.6 ps with two
endpoints left and inserted 183 hold buffers, in 1,019 s. The second route, of every net over the repaired
placement, overflowed in four gcells, two over the tag tracker (x = 179 and 201 um, y = 35 um) and two on M6 over
the lowest rows of lane 2 (x = 175 and 223 um, y = 53 um). From ``logs/5_1_grt_repair.log`` and
``reports/5_1_grt.timing.txt``::

    [INFO RSZ-0034] Found 615 slew violations.
    [INFO RSZ-0038] Inserted 736 buffers in 612 nets.
    [INFO RSZ-0094] Found 89 endpoints with setup violations.
        final |       6 |     345 |       77 |      0 |    10 |    +0.0% |  -41.602 |    -8119.5 |      -41.6 |      2 | miss_credit\[7\]_reg/D
    [INFO RSZ-0046] Found 1061 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 183 hold buffers.
    route: repair 1019 s
    Total         10516066       2582045           24.55%             4 /  2 / 28
    slow_setup_wns -81.2
    fast_hold_wns -28.2
    setup_tns -918.4
    hold_tns -349.1

The worst setup endpoints on the second route are the request register (``noc_req_addr[15]_reg`` -81.2 ps,
``request_slot[1]_reg`` -68.9 ps), which the coalescer's issue decision feeds, then the fill
broadcast's control to the far north lane (``u_lane7/fill_slot[5]`` -42.9 ps, ``u_lane1/fill_valid`` -37.5 ps) and the
scan feedthrough (``u_lane7/scan_in[1]`` -26.9 ps). The repair sees the first route's parasitics, and the second
route, which routes every net again after legalization, gives each of those nets a route of its own, so part of what
was repaired is lost (-41.6 ps on the first route, -81.2 ps on the second). 85 slew misses stand on the second route,
22 of them at lane pins (``u_lane3/fill_data[332]`` 548.3 ps), and the port nets above (``scan_out[34]`` 939.8 ps).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R008 (first routed pass)
     - R013 (trial route, no tree)
     - first chain
     - this run
   * - global-route overflow
     - 12,943
     - 299 (clock net left out)
     - 574, 558 after repair
     - 0, 28 after repair (four gcells)
   * - lane pins over an M5 strap, per lane
     - 
     - 76 to 84
     - 0
     - 0
   * - worst setup at SS at global route, after repair (ps)
     - -231.1 (R011)
     - -313.9 (no repair)
     - -246.3
     - -81.2 (-131.4 before repair)
   * - worst hold at FF at global route, after repair (ps)
     - -75.5 (R011)
     - 
     - -79.1
     - -28.2 (-36.4 before repair)
   * - slew misses at global route (lane pins)
     - 3,160 (3,157) at the tree with the limit, scratch session of R012
     - 
     - 612 (156)
     - 85 (22)
   * - cells after global route
     - 34,457
     - 
     - 36,661
     - 38,799

Pictures
--------

The global route with its guides on the signal layers (M2 blue, M3 green, M4 purple, M5 cyan, M6 orange, M7 olive)
and its overflowing gcells in red, from ``make figures-top`` (``scripts/route_picture.tcl`` and
``scripts/route_picture.py``); the north row's pins are reached by M7 over the south row:

.. image:: img/R016_obelisk_pfu_grt.png

The strip and the pin band below lane 2, with the column channels either side of it (x = 130 to 300 um, y = 0 to 70 um):

.. image:: img/R016_obelisk_pfu_grt_band.png

What is open
------------

- Zero overflow is met on the first route of the third chain but not on the route after repair, which keeps 28
  overflows in four gcells (two on M6 over the lowest rows of lane 2, two over the tag tracker). The margin on the
  first route is thin where it counts: the cut-line count gives the strip 33% at x = 284.9 um, and the new M2 and M4
  shares leave the cells less room for pin access, which only a detailed route can judge. None was started.
- Setup at global route is -81.2 ps at SS against the aim of about -24 ps, and hold -28.2 ps at FF. The repair works
  on the first route's parasitics and the second route undoes part of it. In a scratch session, a second round of
  the same repair on the second route's parasitics, without legalization or a further route, took setup to +4.0 ps
  and hold to -0.9 ps in 361 s (270 slew misses mended with 245 buffers, 47 buffers and 112 resized cells for
  setup, 13 hold buffers). With the new cells legalized and every net routed a third time in the same scratch
  session, setup read -128.7 ps and hold -76.6 ps with 25 overflows: each full route moves the parasitics of the
  nets that repair did not touch as much as repair mends the others. Routing only the nets that repair touched
  (the router's incremental mode, which crashed after legalization in R008) and moving the request register nearer
  the coalescer's issue logic were not tried.
- Nets from a port buffer to a far pin or port get no repeater from ``repair_design``: the scan feedthroughs to the
  lanes, ``scan_out[33]`` and ``scan_out[34]``, and the east ``elem_data`` ports (28 slew misses at the tree stage,
  ``u_lane7/scan_in[2]`` among them). In a scratch session on the tree's database, moving the 108 output drivers
  that stood more than 40 um from their ports next to them and running ``repair_design`` again left no slew miss
  (112 before, 157 buffers added) with setup at +0.3 ps on placement parasitics. That step belongs after placement in ``flow/place.tcl``, a shared file, and is
  not in the flow.
- The window for the lanes is bounded by hold into the lanes at FF on a few dozen short paths from per-lane control
  registers, while setup into the lanes is the harder side (-58.8 ps in, +23.3 ps out at the tree, before repair).
  Reading hold only at endpoints that cannot take a hold buffer without missing setup was not tried.
- The lanes' views are R007's. R009's final views were not received during this run; the trunk reads them at build
  time when they arrive, and its figures will move.
- Every clock figure above rests on placement parasitics. The routed port-register spread and clock-pin slew (F5),
  and the ``aclk`` match on routed parasitics, are open; on the second chain's route the worst hold before repair was
  on the base copy (``cfg_base[25]_reg``, -80.8 ps at FF).
- The cause of the crash of ``repair_design`` in the tree's session was not found; the separate session avoids it.
- 1,458 hold misses at the tree stage are mostly the input ports' paths to their first registers; they took 209 hold
  buffers there and 183 after the global route.
- The grid's drop is the placed analysis only; sign-off's ``ir`` and a shorts check (F7) have not run.
