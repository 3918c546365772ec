==========================================
obelisk-pfu: kit update by ECO
==========================================

After freeze the kit was updated in two ways. AND-OR and OR-AND cells with more than four inputs, in every Vt and
with their inverting and compound forms, and the smallest drive of every SLVT flip-flop family may no longer be used.
Wire capacitance rises by 8% on M1 to M3 and 5% on M4 to M7. Both levels are closed again by an ECO on their frozen
routed databases, while the frozen RTL and flow scripts stay as they are, so that ``make`` still rebuilds the frozen
databases. The change budget and its plan are in doc/plan.rst, Kit update by ECO.

Updated kit
===========

``eco/kit_update.py`` writes the updated kit under ``build/eco/kit`` at build time (``make eco-kit``):

- ``dont_use.txt``: the flow's own list, written again by ``flow/dont_use.py``, and the banned cells, found by query
  on the Liberty files (``flow/count_banned.py``, ``banned_cells``). The query finds 139 cells: 132 AND-OR and OR-AND
  cells in LVT, RVT and SLVT, and the 7 minimum-drive SLVT flip-flops. Their names are in ``banned.txt`` and in the
  log of the script.
- ``platform/``: the kit's platform folder with two files rewritten, ``setRC.tcl`` (layer capacitance and the
  averaged signal and clock wire capacitance scaled) and ``rcx_patterns.rules`` (the coupling and fringe columns of
  every capacitance table of M1 to M7 scaled). Every other file is a link to the kit's own. A flow stage run with
  ``PLATFORM_DIR`` pointing there reads the updated kit, and sign-off's ECO configurations name the same rules for
  their corners.
- ``replacements.json``: for each banned gate, the ways to build its function from two allowed cells of its Vt, each
  checked against the banned cell's truth table from the Liberty functions.

No allowed cell has more than four inputs, so each banned gate takes two cells: an allowed gate of at most four
inputs that keeps the banned instance's name, place and output net, and a helper gate in front of it.

ECO stages
==========

``make eco`` runs the lane and then the top (``make eco-lane``, ``make eco-top``). The frozen database of each level
is given by one variable, ``ECO_LANE_START`` and ``ECO_TOP_START`` (a folder holding ``6_final.odb``, ``.spef`` and
``.def``). Every file of the ECO goes to ``build/eco/LEVEL``, and no frozen stage is a prerequisite, so a dry run
(``make -n eco handoff``) shows no frozen stage.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - step
     - work
   * - ``eco/start.tcl``
     - times the frozen design on its own extraction (old kit) and on an extraction with the updated rules, and
       writes a table of every standard cell with its input nets and, for banned cells, the setup slack of each input
   * - ``eco/plan.py``
     - picks for each banned gate the replacement whose helper takes the inputs with the most setup slack, and lets
       one helper serve nearby gates that need the same function of the same nets, or an existing gate serve as the
       helper
   * - ``eco/eco.tcl``
     - routes every net globally with the level's settings (a session started from a saved database holds no global
       routes, and an incremental update there would route the opened nets over an empty grid), makes the
       replacements, legalizes with every frozen cell locked, repairs slew, load and hold on the frozen wiring's
       updated extraction, with the hold buffers held to half of what is left of the change budget, and takes the
       wires off every net of a changed cell and off every net whose wire or via on M1 or M2 lies over a changed cell
       or within two sites of it (``eco/crossing.py``, in a session of its own, since the Tcl API has no wire shape
       iterator); it fails if an opened net has no guides
   * - ``eco/route.tcl``
     - the detailed route with the level's settings, up to the repair stage's last iteration (8). On the lane
       (``ECO_ROUTE_SCOPE = all``, mk/eco.mk) every signal net loses its wires and is routed again in its guides, of
       which only the changed nets' are new from the global route's update, so the global route stays incremental and
       the detailed route is made again in full: with the frozen wires kept the route took 14,451 s on six threads to
       one marker (R028), routed in full 4,750 s to two (R033). The top keeps its frozen wires (``opened``), as
       follows. In that scope only the opened nets keep their global-route guides. A net that keeps its frozen wires has no guides and
       cannot be moved by the router, which is why a new cell's pins under such a wire once held 514 markers (R025).
       A marker left on a frozen net's wire stops the route with status 3, and ``flow/fix_loop.sh`` starts it again
       from ``eco_placed.odb`` (which keeps every guide) with those nets opened too. Every net of the clock tree's
       non-default rule is opened from the start: kept, its pin vias stood 22 nm from the rails where its rule asks
       36 nm, and the route stalled at 400 such markers (R028)
   * - ``eco/polish.tcl``, ``eco/swap.tcl``
     - repair setup on the route's extraction by threshold-voltage swaps only, which keep each cell's layout and
       wiring. The swaps are found in one session and made on the routed database in another without the global
       router, which would either crash on a swap or take the wires off the swapped cells' nets. The swapped database
       goes to the final folder as its ``5_2_route.odb``
   * - ``flow/extract.tcl``, ``flow/close.tcl``
     - the flow's closure stage on the routed ECO, in the final folder, with the updated kit: the route's extraction
       with the updated rules, delay cells at hold misses, for each net over the slew limit the smallest larger SLVT
       drive that meets it with 10% to spare or else a repeater outside the macros, the route of what it touched,
       that route's extraction, and threshold-voltage swaps for setup. The ECO's route had lengthened nets that its
       repair at placement had met: 129 pins over the slew limit at SS at sign-off (R028). The flow's repair stage
       (``flow/fix.tcl``), run there first, took one drive step a pin, left 59 pins over on the flow's extraction,
       and its route of 715 nets had not converged after three passes (R029). On the lane the closure round routes
       every signal net again in its guides too (``CLOSE_ROUTE_SCOPE = all``): with the other wires kept its route
       took 11,276 s to one M2 short that a route of its two nets did not clear (R030)
   * - ``flow/finish.tcl``
     - the flow's final stage: fill, netlist, extraction with the updated rules, GDS
   * - record
     - ``eco/count_changes.py`` counts the added, removed, resized and moved standard cells against the frozen DEF as
       sign-off counts them, fails on more than 10% or on any macro that moved, and ``flow/count_banned.py
       --require-none`` fails on any banned instance left in the final netlist

The flow's final stage and views run unchanged in a folder of their own, ``build/eco/LEVEL/final``, which links the
repository's flow and constraints and holds the ECO's database as ``build/LEVEL``. The top's ECO reads the
lane's ECO views and GDS. Its sign-off configurations are ``signoff/pfu_lane_eco.toml`` and
``signoff/obelisk_pfu_eco.toml``: the locked limits, the updated extraction rules at every corner, a ``[frozen]``
table on the frozen routed database (ports, pins, pin order, outline and clock tree) and the change goal.

``make handoff`` copies each level's GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF under
each corner's name (the kit has one set of extraction rules, so the three files hold the same extraction) and the
SDC of each mode (``eco/write_sdc.tcl``, as OpenSTA reads it on the final layout) into ``build/handoff/LEVEL``.

Results
=======

Changed instances are counted against the frozen database's standard cells, taps and fillers aside. The lane's ECO
first ran up to its detailed route on R007's database, where the route of the opened nets on two threads took as
long and as much memory as a route of the whole lane and was stopped (runs/R014-eco-trial.rst). On R023's final
database it ran to the end, but its route stalled at 514 markers, so that database is not clean
(runs/R025-lane-eco-route-opened-nets.rst). On the frozen lane, with the tree's nets opened too, the route ends with
one marker, a spacing of the tree's own rule to VDD on a net that it routed itself (runs/R028-lane-eco-route-tree-nets-opened.rst).
On R031's frozen lane, with every signal net routed again in its guides in the route and in the closure round, the
ECO ends with no router marker in 3 h 33 min on six threads (runs/R033-lane-eco-routed-in-full.rst).

.. list-table:: Changed instances
   :header-rows: 1
   :widths: 28 12 12 12 12 24

   * - level
     - added
     - removed
     - resized
     - moved
     - changed, share
   * - ``pfu_lane``, before the route
     - 1,166
     - 0
     - 1,117
     - 25
     - 2,308 of 24,968, 9.24% (R014)
   * - ``pfu_lane``, on R023's database, route not clean
     - 1,137
     - 0
     - 1,197
     - 18
     - 2,352 of 24,898, 9.45% (R025)
   * - ``pfu_lane``, on the frozen lane (R025's build), one router marker
     - 1,137
     - 0
     - 1,173
     - 18
     - 2,328 of 24,898, 9.35% (R028)
   * - ``pfu_lane``, on R031's frozen lane, every net routed again in its guides, no router marker
     - 1,137
     - 0
     - 1,168
     - 18
     - 2,323 of 24,865, 9.34% (R033)
   * - ``obelisk_pfu``
     - not yet run
     - not yet run
     - not yet run
     - not yet run
     - not yet run

The steps after the route were tried on the frozen lane itself, without the replacements: 16 threshold-voltage swaps
took its setup slack under the updated kit from -42.7 to +22.4 ps at SS, with hold unchanged at +7.6 ps at FF (flow
extraction, R014). These figures are not those of the ECO.

Worst slack in ps, functional mode. Before the update the figures are those of the frozen design's sign-off run on
the old kit. Under the updated kit they come from the flow's extraction with the updated rules.

.. list-table:: Worst slack before and after the update (ps)
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - level, state
     - setup SS
     - setup FF
     - hold SS
     - hold FF
     - run
   * - ``pfu_lane``, frozen, old kit
     - -15.8
     - +210.9
     - +20.0
     - +4.1
     - R007, sign-off
   * - ``pfu_lane``, frozen, updated kit
     - -42.7
     - +224.9
     - +26.8
     - +7.6
     - R014, flow extraction
   * - ``pfu_lane``, frozen (R020, R023), old kit
     - +37.7
     - +226.3
     - +16.6
     - +9.8
     - R023, repair stage's flow extraction (sign-off: +36.3 at SS, +9.8 hold at FF)
   * - ``pfu_lane``, ECO on R023's database, route not clean
     - +41.4
     - not read
     - not read
     - +7.6
     - R025, flow extraction with the updated rules
   * - ``pfu_lane``, after the ECO, one router marker
     - +35.1
     - +222.0
     - +25.4
     - +11.5
     - R028, final stage's flow extraction with the updated rules (sign-off under ``signoff/pfu_lane_eco.toml``: setup
       +33.3 at SS, hold +25.4 at SS and +11.5 at FF; fails on 129 pins over the slew limit, not signed off)
   * - ``pfu_lane``, frozen (R031), old kit
     - +36.2
     - +221.3
     - +17.3
     - +9.8
     - R031, sign-off
   * - ``pfu_lane``, after the ECO, routed in full, no router marker
     - +33.5
     - +218.5
     - +22.4
     - +10.6
     - R033, final stage's flow extraction with the updated rules (sign-off under ``signoff/pfu_lane_eco.toml``:
       SIGNOFF PASS, setup +26.1 at SS, hold +10.6 at FF)
   * - ``obelisk_pfu``, frozen, old kit
     - -425.9
     - +167.8
     - -86.2
     - -154.2
     - R008, sign-off
   * - ``obelisk_pfu``, frozen, updated kit
     - -480.4
     - +61.6
     - -105.5
     - -186.1
     - R014, flow extraction of R008's database
   * - ``obelisk_pfu``, after the ECO
     - not yet run
     - not yet run
     - not yet run
     - not yet run
     -
