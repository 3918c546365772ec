R007: the lane's second pass, pins spread over the south edge
=============================================================

``make lane-views`` for the stages ``5_1_grt`` and ``6_final`` at commit 1aef1ed on 2026-12-21, four threads, eight
for detailed routing. The lane was rebuilt from its floorplan with the changes below; synthesis is that of R001.

Changes and their causes
------------------------

- Pins: the 926 signal pins and ``clk`` now stand from 2.0 to 125.0 um along the south edge, each on the M5 track
  nearest its share of the edge (two or three tracks apart, 0.133 um on average), where they took 89 um at two tracks
  before. At the top, every lane bus turned in the strip's top rows under those 89 um (R005).
- Placement density 0.52 (was 0.62): the logic fills about 40% of the area that the memories leave, and at 0.62 it
  packed near the south pins, where R004's router left its markers.
- Setup margin 20 ps (was 10): R006 lost 13.6 ps between the repair at global route and sign-off.
- Electrical repair 20% inside the slew limit and 10% inside the load limit: R006 broke the 320 ps slew limit on 73
  pins of the scan-enable tree.
- A buffer between each ``scan_out`` port and its chain's last flop, added when the chains are ordered again after
  the tree: in R006 ``scan_out[3]`` met logic unbuffered.
- Five detailed-route passes (was three).

From ``build/pfu_lane/logs/2_1_floorplan.log``::

    lane: 926 pins on the south edge from 2.016 to 124.992 um, 0.133 um apart on average

Placement to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - R004 setup WNS at SS (ps)
     - R007 setup WNS at SS (ps)
     - R004 hold WNS at FF (ps)
     - R007 hold WNS at FF (ps)
     - R007 cells
   * - placement
     - 
     - +60.5
     - 
     - -14.5 (no tree)
     - 22,908
   * - clock tree and repair
     - +23.7
     - +45.7
     - +11.1
     - +12.1
     - 24,794
   * - global route and repair
     - +23.7
     - +20.1
     - +11.7
     - +11.8
     - 24,968

The clock tree stage took 137 s where R004's took 3,221 s, nearly all of the difference in setup repair. Hold repair
added 673 buffers after the tree and 115 after the global route (R004: 720 in all). The memories' branch reached them
at 156.6 ps against registers at 284.6 ps, 128 ps ahead (the aim was 150 ps; no delay cell was needed). The global
route has no overflow and no antenna violation, in 335 s.

Detailed route
--------------

Five passes on eight threads took 9,614 s. The third pass, which R004 never reached, cleared nearly everything::

    pass            0        1        2        3        4
    markers    11,240    2,202    1,542       47       11
    minutes        33       49       35       18       25

What is left (``build/pfu_lane/reports/5_2_route.drc.rpt``): six M4 spacing markers where the lowest pin of a bank
(``rdata[0]``) meets the obstruction of the bank abutting it below, since the banks are stacked with no gap; four M1
spacing markers at two places; one M3 short (``_16188_`` to ``net4660``). No antenna violation. The next pass stacks
the banks a little apart, and the rest is for an ECO on the routed database.

The route stage's script was edited while this route ran, and OpenROAD read the changed file after writing the
database (``Error: route.tcl, 81 invalid command name "}"``, after ``write_db``). The database was complete, so the
stage's stamps were written again by hand and the finishing stage ran on it; the edit (a repair switch that the lane
leaves on) does not change what the lane's stage does.

Finished database and sign-off
------------------------------

``make lane-views LANE_VIEW_STAGE=6_final`` (finish 97 s), then ``signoff run signoff/pfu_lane.toml -j 8 --record``
at commit 5f06b1a, 1,440 s. The flow's own extraction read ``slow_setup_wns -15.8``, ``fast_hold_wns 6.7``. The
verdict::

    SIGNOFF FAIL pfu_lane (not signed off): 21 passed; failed: drc, clocks, electrical; open: routing, lvs, slack;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

drc, clocks and electrical failed only on their pending rows from R006, which had gone stale: the deck finds nothing
in the rules it judges, the clock slew and every slew, load and port-buffer item pass. Those rows are gone.

.. list-table::
   :header-rows: 1

   * - figure
     - R006
     - R007
   * - router markers
     - 2,230
     - 11
   * - LVS shorts
     - 98
     - 1
   * - deck (judged rules)
     - 125 in 36 windows
     - none
   * - setup slack, func, SS (ps)
     - -13.6 on 2 endpoints
     - -15.8 on 25 endpoints (-0.22 ns in all)
   * - hold slack, FF / SS (ps)
     - +4.9 / +23.9
     - +4.1 / +20.0
   * - slew and port buffers (electrical)
     - 73 slew misses, scan_out[3] unbuffered
     - pass
   * - clock slew
     - one pin at 114.6 ps (TT)
     - pass
   * - static IR drop (typical)
     - 0.47%
     - 0.45% (3.18 mV on VSS)
   * - power (typical, ``test=workload``)
     - 50.16 mW
     - 50.23 mW
   * - wire length
     - 226,929 um
     - 240,200 um
   * - mutants (all, control)
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20

The worst setup paths run from the line registers to the enables of the reuse window's entry clock gates
(``line[23]_reg/QN`` to ``u_reuse_window.g_entry[6].u_gate.u_icg/ENA``). The clock gates are clocked early by the
tree, and the route added 36 ps to what the global route showed. That is left for a scripted repair on the routed
database.

The layout picture (M1 to M5 and the cells; the memories are black boxes):

.. image:: img/R007_pfu_lane_final.png

Not checked here: flat timing with the top, which waits for the top's routed database (R008).
