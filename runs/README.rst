Runs
====

One row per run that decided something. Figures at the slow corner (SS, 0.63 V, 100 C) unless the record says
otherwise. WNS and TNS are setup slack in ps, hold is the worst hold slack in ps, overflow is global-route overflow,
area is standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - R001
     - 46e9156
     - pfu_lane
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 6,252 (20,449 cells)
   * - R001
     - 46e9156
     - obelisk_pfu
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 3,498 (22,564 cells)
   * - R002
     - 46e9156
     - pfu_lane
     - placement
     - +26.8
     - 0
     - -14.0 (no tree)
     - 0 (trial route)
     - 
     - 22,853 cells
   * - R002
     - 46e9156
     - obelisk_pfu
     - placement
     - -0.7
     - -0.7
     - -5.2 (no tree)
     - not measured
     - 
     - 29,860 cells
   * - R003
     - baff849
     - pfu_lane
     - clock tree
     - +12.5
     - 0
     - +10.6
     - 
     - 
     - 27,103 cells
   * - R003
     - baff849
     - pfu_lane
     - global route
     - +20.2
     - 0
     - +11.6
     - 0
     - 
     - 27,195 cells
   * - R003
     - baff849
     - pfu_lane
     - detailed route, second pass (not finished)
     - 
     - 
     - 
     - 
     - 2,159
     - 
   * - R004
     - 6288c4c
     - pfu_lane
     - clock tree
     - +23.7
     - 0
     - +11.1
     - 
     - 
     - 24,760 cells
   * - R004
     - 6288c4c
     - pfu_lane
     - global route
     - +23.7
     - 0
     - +11.7
     - 0
     - 
     - 24,979 cells
   * - R004
     - cdd3cda
     - pfu_lane
     - detailed route, three passes
     - 
     - 
     - 
     - 
     - 2,230
     - 7,426 um2 with memories, 54%
   * - R005
     - 6288c4c
     - obelisk_pfu
     - clock tree (lane views of R004's global route)
     - -91.3
     - -2,646.7
     - +9.4
     - 
     - 
     - 33,092 cells
   * - R005
     - b85b0f8
     - obelisk_pfu
     - global route, overflow left in (stopped in repair)
     - -517.7
     - -76,355.7
     - -195.2
     - 53,732
     - 
     - 
   * - R006
     - 1a96b9c
     - pfu_lane
     - finished database, whole sign-off run
     - -13.6
     - -23.1
     - +4.9
     - 
     - 2,230 markers, 98 LVS shorts
     - 4,207.5 um2 cells, 54.0%
   * - R007
     - 1aef1ed
     - pfu_lane
     - clock tree
     - +45.7
     - 0
     - +12.1
     - 
     - 
     - 24,794 cells
   * - R007
     - 1aef1ed
     - pfu_lane
     - global route
     - +20.1
     - 0
     - +11.8
     - 0
     - 
     - 24,968 cells
   * - R007
     - 5f06b1a
     - pfu_lane
     - detailed route (five passes), finished database, whole sign-off run
     - -15.8
     - -220
     - +4.1
     - 
     - 11 markers, 1 LVS short
     - 7,425 um2 with memories, 54%
   * - R008
     - 4bf7c58
     - obelisk_pfu
     - placement (lane views of R007's global route)
     - -100.2
     - -272.9
     - -4.9
     - 15,770 (trial)
     - 
     - 
   * - R008
     - 4bf7c58
     - obelisk_pfu
     - clock tree
     - -25.2
     - -322.9
     - -17.9
     - 
     - 
     - 32,835 cells
   * - R008
     - 5f06b1a
     - obelisk_pfu
     - global route, overflow left in, no repair
     - -291.5
     - -37,801.4
     - -100.6
     - 12,943
     - 
     - 
   * - R008
     - 68a8197
     - obelisk_pfu
     - detailed route (one pass), finished database, whole sign-off run
     - -425.9
     - -58,660
     - -154.2
     - 
     - 34,044 markers, 856 LVS shorts
     - 
   * - R009
     - 7f4b043
     - pfu_lane
     - detailed route (five passes) and its extraction; repair stage not finished
     - +19.4
     - 0
     - -5.1
     - 0
     - 6 markers
     - 24,864 cells, 54%
   * - R010
     - 5078528
     - obelisk_pfu
     - clock tree (scan restitch fix), sign-off equiv, rtl and structure on R008's final database with the old port net renamed
     - -22.4
     - 
     - +9.8
     - 
     - equiv 6,860 of 6,860, rtl and structure pass
     - 34,432 cells
   * - R011
     - 5078528
     - obelisk_pfu
     - global route with repair in a session of its own (on R010's tree)
     - -231.1
     - -7,396.6
     - -75.5
     - 13,710
     - 
     - 34,457 cells
   * - R012
     - ed0fcc6
     - obelisk_pfu
     - clock tree with the placed trunk (on R008's placement)
     - -52.6
     - 
     - +9.2
     - 
     - port registers within 29.0 ps of their mean at SS
     - 1,120 tree cells
   * - R013
     - e63a063
     - obelisk_pfu
     - placement on the new floorplan, trial global route (no tree, no repair)
     - -313.9
     - -9,457.5
     - 
     - 299 (trial)
     - IR 1.61% VDD, 1.64% VSS (placed, analyze_power_grid)
     - strip 15.5% used
   * - R014
     - 778f27d
     - both
     - kit-update ECO to its placed database (lane), replacement trial (top)
     - -42.7 (lane, frozen under the updated kit)
     - -1,058.7
     - +7.6
     - 
     - 
     - lane 2,308 changes (9.24%), top plan 3,251 (9.90%)
   * - R015
     - d97c582
     - pfu_lane
     - repair stage on R009's route, finished database, whole sign-off run
     - +36.3
     - 0
     - +9.8
     - 
     - 1 marker, LVS clean
     - 24,898 cells, 4,198.7 um2, 54% with memories
   * - R016
     - 2662e98
     - obelisk_pfu
     - clock tree and global route with repair on the new floorplan (R007's lane views)
     - -81.2
     - -918.4
     - -28.2 (FF)
     - 0 first route, 28 after repair
     - 
     - 38,799 cells
   * - R017
     - 3c868bc
     - obelisk_pfu
     - as R016, over R015's final lane views
     - -57.7
     - -489.9
     - -1.8 (FF)
     - 37 first route, 13 after repair
     - 
     - 39,128 cells
   * - R018
     - 12e5545
     - pfu_lane
     - repair stage with slew swap and abutment move, finished database, whole sign-off run
     - +36.9
     - 0
     - +9.8
     - 
     - 0 markers, LVS clean
     - 24,898 cells, 4,198.7 um2, 54% with memories
   * - R019
     - 0db9dcf
     - pfu_lane
     - repair stage with the memory clock root moved off its row stub, whole sign-off run
     - +36.2
     - 0
     - +9.8
     - 
     - 0 markers, LVS clean; IR 0.40% / 0.41%; slew 341 ps on one net
     - 24,898 cells, 54% with memories
   * - R020
     - 1c26c0c
     - pfu_lane
     - repair stage with the slew driver upsized, whole sign-off run: SIGNOFF PASS
     - +36.3
     - 0
     - +9.8
     - 
     - 0 markers, LVS and DRC clean; IR 0.40% / 0.41%
     - 24,898 cells, 54% with memories
   * - R021
     - effde10
     - obelisk_pfu
     - port drivers at their ports, two repair rounds at global route, over R018's final lane views; first detailed-route pass 23,751 markers (stopped in the second)
     - -53.1
     - -174.9
     - -1.6 (FF)
     - 27 first route, 0 after round 1, 13 after round 2
     - 
     - 38,639 cells
   * - R022
     - 738de66
     - obelisk_pfu
     - as R021 with the second repair round in the router's incremental mode; global route
     - +7.9
     - 0
     - +9.8 (FF)
     - 27 first route, 0 after round 1, one gcell by one track after round 2
     - 
     - 38,638 cells
   * - R023
     - 63eb2d4
     - pfu_lane
     - every stage from synthesis on an empty build folder, whole sign-off run: SIGNOFF PASS, the same layout as R020
     - +36.3
     - 0
     - +9.8
     - 
     - 0 markers, LVS and DRC clean; IR 0.40% / 0.41%
     - 24,898 cells, 54% with memories
   * - R024
     - 32c068f+
     - obelisk_pfu
     - global route over the lane's global-route views (not the final ones); 50 overflow iterations for the second round's incremental update, then 5 again: the same figures
     - -11.6
     - -11.6
     - +0.1 (FF)
     - 23 first route, 30 after round 1, five gcells by one track after round 2, four in the row y = 34.77 um
     - 
     - 39,829 cells
   * - R025
     - 32c068f+
     - pfu_lane
     - kit-update ECO: on R023's database 9.45% of cells changed and the route stalled at 514 M1/M2 markers; fix (wires over changed cells opened, full global route first); trial on the lane's detailed route stopped on a known pin without access; the ECO on the frozen lane started
     - +41.4 (stalled route)
     - 0
     - +7.6 (FF)
     - 
     - 514 router markers (stalled route)
     - 2,352 of 24,898 cells changed
   * - R026
     - c0a2d74
     - obelisk_pfu
     - global route over the rebuilt lane's final views; not routed in detail
     - +9.5
     - 0
     - +8.9 (FF)
     - 25 first route, 8 after round 1, two gcells by one track after round 2, both in gcell rows short of a track
     - 
     - 39,082 cells
   * - R027
     - c0a2d74, 889d269
     - obelisk_pfu
     - detailed route of R026's global route (five passes, 9,251 s); repair stage stopped on two flow faults (SPEF names, widened cells), fixed, and started again
     - -96.0 (route's extraction, before repair)
     - -1,570.3
     - -15.1 (FF)
     - two gcells by one track (R026)
     - 10 router markers after pass 5
     - 39,082 cells
   * - R028
     - 9493660
     - pfu_lane
     - kit-update ECO on the frozen lane with the tree's nets routed again: route to 1 marker, 58 swaps, final stage; sign-off: 28 checks pass, electrical fails (129 slew pins); figures recorded by a second run
     - +35.1
     - 0
     - +11.5 (FF)
     - 
     - 1 router marker (the tree's spacing rule)
     - 2,328 of 24,898 cells changed (9.35%)
   * - R029
     - 889d269
     - obelisk_pfu
     - repair stage on R027's route (10,360 nets routed again: 39,326 to 0 markers in nine passes), final stage, whole sign-off run: 17 checks pass, routing, DRC, LVS, IR and equivalence met; slack, clocks, electrical fail
     - -2.95 (sign-off)
     - -2.95
     - -15.3 (FF, 3 endpoints)
     - two single tracks (R026)
     - 0 router markers, sign-off DRC clean
     - 39,461 cells
   * - R029
     - 9955ecd
     - pfu_lane
     - whole sign-off run on R025's rebuilt GDS: SIGNOFF PASS, 28 checks, figures as R020's
     - +36.3 (sign-off)
     - 0
     - +9.8
     - 
     - clean
     - 24,898 cells
   * - R029
     - 4099e9d
     - obelisk_pfu
     - closure stage, first round, on the repaired route: 3 delay cells, 42 drives up, 22 repeaters, one clock leaf moved to its registers (63 ps earlier, 22 ps slew), 3,317 nets routed again to 0 markers in seven passes (6,932 s); flow extraction before its swaps; 14 slew pins
     - -87.0
     - 
     - -19.4 (FF, new misses at two lane-2 inputs)
     - 
     - 0 router markers
     - 
   * - R030
     - ff024a6
     - obelisk_pfu
     - closure stage, second round on the first round's route (9 drives up, 5 repeaters, 14 delay cells trimmed, 2 hold cells, 2,236 nets routed again to 0 markers in seven passes), 24 threshold-voltage swaps, final stage, whole sign-off run: 25 checks pass, DRC, LVS, routing, IR and port skew met; hold (one endpoint), clock-pin slew (16 pins at TT) and 6 slew pins at SS open
     - +8.6 (sign-off)
     - 0
     - -1.44 (FF, 1 endpoint at a lane-2 input)
     - 
     - 0 router markers
     - 39,493 cells
   * - R030
     - ff024a6
     - pfu_lane
     - kit-update ECO through the closure stage (16 drives up, 9 repeaters, 1,180 nets routed again): eight passes to one M2 short; the route of its two nets again did not converge (554, 542, 545 markers) and was stopped
     - 
     - 
     - 
     - 
     - 1 router marker
     - 
   * - R031
     - 17a4b23, 44a9d68
     - pfu_lane
     - rebuilt from synthesis on a new machine; the repair stage on its SPEF with the memory tree routes 62 nets again (R023: 454), a new layout; whole sign-off run: SIGNOFF PASS, 28 checks; final views written with slew tables (3,328 check arcs, plain point within 0.00033 ps of write_timing_model's)
     - +36.2 (sign-off)
     - 0
     - +9.8 (FF)
     - 
     - 0 router markers, DRC clean
     - 4,195
   * - R032
     - 44a9d68
     - obelisk_pfu
     - global route with two repair rounds over R031's lane views with slew tables (921 and 286 buffers); one endpoint misses at a northern lane pin whose 169.7 ps slew the table now prices; detailed route started
     - -4.4
     - -4.4
     - +8.5 (FF)
     - 2 gcells, one track each
     - 
     - 39,754 cells
   * - R033
     - 44a9d68, 5bce599
     - pfu_lane
     - kit-update ECO on R031's frozen lane with every signal net routed again in its guides (route 4,750 s to 2 markers; closure round: 1 drive up, 1 repeater, 0 markers in 5,455 s); 9.34% of cells changed, no banned cell, no macro moved; whole sign-off run under signoff/pfu_lane_eco.toml (see the record)
     - +33.5 (flow extraction, updated rules)
     - 0
     - +10.6 (FF)
     - 
     - 0 router markers
     - 2,323 of 24,865 cells changed
   * - R034
     - 73519fa
     - pfu_lane, pfu_lane_eco, obelisk_pfu
     - make signoff on an empty build folder: the lane repeats R031 (same passes, figures and layout picture) and signs off again (SIGNOFF PASS, 28 checks); the lane's ECO repeats R033 (9.34%, same layout picture) and signs off again (SIGNOFF PASS, 29 checks with --record); the top repeats R032 to its detailed route (17 markers), its repair stage ends with no marker at -60.8 ps setup on 8 endpoints and +7.2 ps hold at FF, and the closure stage's first route was running at the record's landing; the top's router-named pin of the closure stage found in its placed database (see the record)
     - +36.2 (lane, sign-off); +26.1 (ECO, sign-off); -60.8 (top, after the repair stage)
     - 0 (lane, ECO); -220.2 (top)
     - +9.8 (lane, FF); +10.6 (ECO, FF); +7.2 (top, FF)
     - 
     - 0 (lane, ECO, top's repair stage)
     - as R031, R033, R032
