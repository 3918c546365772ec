R030: the closure stage's second round on the top, the flat check on sign-off's port budgets
==============================================================================================

Runs of 2026-12-23 (from 17:06 UTC): trials of the closure stage's edits on R029's first-round route (scratch
sessions that stop before legalization), the second round of the top's closure stage and its threshold-voltage step
(flow of commit ff024a6, eight threads), the top's final stage and a whole sign-off run of it, probes of the flat
check's misses on R029's data, the flat check with its port budgets set over the lane's views, and the lane's
kit-update ECO through the closure stage again (six threads).

The first round's swap step
---------------------------

R029's swap step (``repair_timing -setup -sequence vt_swap`` on the first round's route) ended on its first swap
(``logs/5_4_close.log``)::

    0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -87.027 |   -10762.2 |     -240.2 |     21 | noc_req_addr\[14\]_reg/D
    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
     4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
     5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*) in /usr/local/bin/openroad.bin

The session ran no global route, yet the resizer's swap reached the router's database callback. The swap step now
makes its swaps itself (``swapMaster`` to the SLVT flavour of the same footprint, cell by cell along each failing
path from its start, kept where the endpoint gains and the hold paths through the cell keep 10 ps or what they had).
A trial of that step on the first round's route (a copy of the script writing a scratch database) took setup at SS
from -87.0 to +16.2 ps in 620 s, with hold unchanged (+16.5 ps SS, -19.4 ps FF), and no crash.

A second crash of the same kind came from the trials: ``get_property $point pin`` on the points of a path that an
earlier ``find_timing_paths`` returned stopped with Signal 11 in ``sta::Properties::getProperty(sta::Path*)`` after a
second ``find_timing_paths`` in between. The stage now reads every path it needs (endpoint and output pins) before it
asks anything else.

Second round: the design
------------------------

R029 named the first round's two faults: its hold step ran before its slew and clock steps, whose repeaters then made
two new hold misses, and the moved clock leaf left the delay cells that the late leaf had called for on paths that
now capture 63 ps earlier. ``flow/close.tcl`` now runs the edits named in ``CLOSE_EDITS`` in that order and writes
``CLOSE_TO``; ``mk/backend.mk`` runs the first round (``hold slew leaf`` from ``5_3_fix``), its extraction, the
second round (``slew leaf trim hold`` from the first round's route, to ``5_4_close_round2``), its extraction, and the
swap step on it. The new edit ``trim`` takes each delay cell (HB) on a setup path under 30 ps at SS and tries every
buffer and delay cell of the trim list in its place, keeping its nets (so the route's extraction still holds for
them): of those that keep the hold paths through it at 10 ps at FF and SS (or at what they had), the one with the
most hold slack among those that bring its setup paths to 30 ps, else the one with the most setup slack. The paths
are read again after each pass, since an endpoint's next path can hold other delay cells.

Trials on the first round's route, each a copy of the stage stopped before its legalization (four threads,
``scratch`` target):

.. list-table::
   :header-rows: 1

   * - trial
     - edits
     - result on the first round's extraction
   * - 1
     - slew, leaf, trim (most setup slack), hold of misses
     - 12 cells trimmed (every HB4 on those paths to BUFx2); worst setup -26.4 ps (request_slot[0], whose next path
       holds more delay cells), hold +1.4 ps at FF; some cells trimmed to within 3 ps of the hold margin
   * - 2
     - slew, leaf, trim (least trim that meets the margin, passes again), hold of endpoints under 10 ps
     - 15 cells trimmed, worst setup -3.0 ps (noc_req_addr[1], no delay cell on its path); 77 hold cells at lane 2
       and lane 4 inputs, each judged 10 to 45 ps short of itself, since the net that it now ends keeps the
       extraction it had with the lane's pin; a sibling load of one of them fell to -10.9 ps at FF
   * - run
     - as trial 2, with hold of misses only, and no trim of a cell whose own setup paths meet the margin
     - the round below

Trial 2 also trimmed ``input264`` from HB3 to HB4 (setup 60.8 to 37.9 ps): the current master was among the
candidates, so the rule could pick a larger delay. A cell whose own setup paths meet the margin now stays as it is.

Second round on the top
-----------------------

``logs/5_4_close_round2.log`` (flow of ff024a6, eight threads)::

    close: before slow setup -87.0 hold 16.5
    close: before fast setup 205.1 hold -19.4
    close: slew: 9 drivers sized up, 5 buffers inserted
    close: slew over the limit at u_lane1/cfg_base[23] on this extraction after its repair
    close: 0 clock leaves moved
    close: hold36240 HB4xp67_ASAP7_75t_R to HB1xp67_ASAP7_75t_L (setup -71.8 to 35.1 ps, hold 106.2 to 74.3 ps; ...)
    close: hold36552 HB4xp67_ASAP7_75t_R to HB1xp67_ASAP7_75t_L (setup -55.5 to 31.8 ps, hold 106.2 to 81.2 ps; ...)
    close: 14 delay cells trimmed
    close: close_hold_1 HB4xp67_ASAP7_75t_R before u_lane2/fill_data[437] (hold -19.369339 ps before; ...)
    close: close_hold_2 HB4xp67_ASAP7_75t_L before u_lane2/fill_data[455] (hold -10.676238 ps before; ...)
    close: 2 hold cells
    close: 35 cells changed, 2236 nets routed again

Its route (eight threads)::

    pass   markers   elapsed
    1       13,344   00:49:41
    2        1,019   00:58:40
    3          522   00:07:12
    4           39   00:04:38
    5            4   00:02:38
    6            4   00:00:15
    7            0   00:03:05
    close: 0 router violations, 0 antenna violations

The session then stopped on its last line (``Error: close.tcl, 780 extra characters after close-quote``) after
writing ``5_4_close_round2.odb``: OpenROAD reads its script as it goes, and ``flow/close.tcl`` had been changed on
disk during the route. The database was written by the script as it was at the start (its ``write_db`` line ran
before the changed bytes were reached); the extraction and the swap step were then run by hand with the commands of
``mk/backend.mk``. The lane's ECO route (below) stopped the same way after its own ``write_db``. No script is changed
on disk any more while a session runs it.

Extraction of the second round's route and the swap step (``logs/5_4_close.log``)::

    close: routed slow setup -4.1 hold 16.6
    close: routed fast setup 204.9 hold -1.4
    close: place28581 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL for noc_req_addr[1]_reg/D (setup -4.1 to -1.3 ps, ...)
    close: 24 cells swapped to another threshold voltage
    close: swapped slow setup 16.5 hold 16.6
    close: swapped fast setup 204.9 hold -1.4
    close: 243 s

.. list-table:: The top on the flow's extraction
   :header-rows: 1

   * - 
     - repair stage (R029)
     - first round
     - second round and swaps
   * - setup WNS at SS
     - -3.0 ps
     - -87.0 ps
     - +16.5 ps
   * - hold WNS at SS / FF
     - +29.7 / -15.3 ps
     - +16.5 / -19.4 ps
     - +16.6 / -1.4 ps (one endpoint)
   * - cells (SLVT)
     - 39,461 (2.2%)
     - 39,486
     - 39,493 (2.3%)

Setup misses the 30 ps that the stage aims for (25 ps of sign-off margin in doc/plan.rst, Timing budgets) by 13.5
ps, and one hold endpoint at FF is 1.4 ps short; the hold cells of the round were judged on the stale extraction, as
above.

The flat check's port budgets
-----------------------------

R029's flat check read -163.5 ps setup at SS (``scan_in[28]`` into ``u_lane7``) where the top's sign-off, over the
lane's views, read +15.1 ps on the same path (``timing/func/SS/sta.tsv``: ``u_lane7/scan_in[0]``). Probes of that
path in ``sta`` over the flat netlist, over the lane's slow view, and in the lane alone (the checks' netlists and
sign-off's extraction; ``report_checks -format full_clock_expanded``)::

                                            flat            over the view    lane alone
    input delay reference register          u_lane7/u_reuse_window.         fill_data[295]_reg
                                            g_entry[0].entry_line[41]_reg   (the top's)
    its clock arrival                       799.5 ps        699.1 ps
    slew at u_lane7/scan_in[0]                              188.3 ps         23.4 ps (its driving cell)
    hold6683 (HB4xp67_R) at the lane's pin  288.0 ps with                    162.8 ps
                                            the top's wire
                                            (61.7 ps over
                                            the view)

The SDC counts its port budgets from the register nearest the mean clock arrival (``at_mean_arrival``), and over the
flat netlist that mean takes in the lanes' 47,168 registers (32 chains of 1,474), 100 ps later than the top's own. Sign-off reads the top
over the views, where only the top's registers count. The flat check now reads the SDC over the lane's timing view
of its corner first, as sign-off does, and writes it out with the reference registers it chose
(``scripts/port_budgets.tcl``, ``write_sdc``); the flat session reads that file. The written file keeps the
library setup times (1,816.5 ps required on the path above, before and after). A fault with a missing view is
caught (``make flat-timing-fault``: ``caught: budgets/slow``).

On R029's data (``make --eval`` with the ``flat_timing`` call of ``mk/checks.mk``, slow and fast)::

    port_budgets slow: PASS   (2568 port delays, 2568 with a reference pin, at axi_rdata[21]_reg/CLK, fill_data[295]_reg/CLK)
    FAIL setup/slow: worst -74.6 ps, total negative -770.5 ps
    pass hold/slow: worst 21.8 ps, total negative 0.0 ps
    port_budgets fast: PASS   (at base[0]_reg/CLK, response_select[127]_reg/CLK)
    FAIL hold/fast: worst -19.2 ps, total negative -31.4 ps

What is left is the lanes' own: the worst setup paths end inside ``u_lane7`` (``u_lane_address.base[17]_reg/D``
-74.6 ps, ``base[34]`` -51.1, ``fill_write_slot[5]`` -44.3, the scan input above -63.2) or at ``scan_out`` ports
from lane registers (``scan_out[24]`` -70.3 ps), and the hold misses at lane 2 and lane 4 inputs
(``u_lane2/u_line_buffer.fill_word[297]_reg`` -19.2 ps, which sign-off reads as -15.3 ps at the lane's pin, then
-3.5 to -0.1 ps at six more that sign-off reads as met).

Why the lane's views miss them: the path into ``base[17]`` over the view and in the lane alone::

                                            over the view    lane alone        flat
    slew at u_lane7/cfg_base[17]            290.3 ps         13.6 ps
    hold6376 (HB4xp67_R) + input8 (HB3)                      111.0 + 67.5 ps   203.6 + 70.0 ps
    setup slack                             +37.1 ps (sign-off)                -74.6 ps

``write_timing_model`` writes each input's setup and hold constraint as one number, at the slew that the lane's own
SDC gives its inputs (a BUFx4 driver, 14 to 23 ps). The lane's inputs start with the delay cells of its hold repair,
and a delay cell's delay grows with its input slew: at the 290 ps that the top's long broadcast nets bring to the
northern lanes' pins, the two cells take 93 ps more than the view assumes. The hold misses that flat timing adds (a few ps) are not traced; the lane's clock pin
gets 22.2 ps of slew at the top (above) and none in the views' session, which would clock the lane's registers
later at the top than the view assumes. Neither the top's flow
nor sign-off can see this: both read the views. The remedy is a slew budget at the lane's pins, kept on both sides:
the lanes' views written with that slew as the maximum input transition for setup and the least for hold, and a
max_transition at the lane's pins in the top's SDC; it needs new views and another closure of the top, and is open.

The lane's kit-update ECO
-------------------------

The closure stage's first round on the lane's ECO (R029's edits: 16 drives up, 9 repeaters, 25 cells changed, 1,180
nets routed again; six threads, ``build/eco/pfu_lane/final/build/pfu_lane/logs/5_4_close_route.log``)::

    pass   markers   elapsed
    1        5,834   00:37:52
    2        1,231   00:38:27
    3        1,084   00:30:05
    4           43   00:28:34
    5           18   00:06:39
    6           14   00:03:17
    7           14   00:02:49
    8            1   00:37:00
    close: 1 router violations, 0 antenna violations
    close: 11276 s

The one marker is an M2 short between ``_02559_`` and ``close_slew_5_net6851`` (the fifth slew repeater's net) at
(75.49, 37.60) um. ``flow/close_markers.tcl`` routes again the nets that a round's markers name, with every other
wire kept; ``mk/eco.mk`` and ``mk/backend.mk`` run it after each round. On the lane it unwired the two nets, and its
route did not converge (554, 542 and 545 markers in its first three passes, about 30 minutes each, against the
one it started from): the router's passes over the whole lane make markers of their own again. It was stopped; the
lane's ECO keeps its one-marker route, and its extraction, swaps, final stage, views and sign-off have not run. Its
cause (why a route of two nets reopens 554 markers) is not traced.

Sign-off of the closed top
--------------------------

The final stage on ``5_4_close.odb`` (``FINISH_FROM=5_4_close``), then ``signoff run signoff/obelisk_pfu.toml -j 8
--record`` (20:49 to 22:23 UTC)::

    SIGNOFF FAIL obelisk_pfu (not signed off): 25 passed; failed: levels; open: slack, clocks, electrical
    fail hold/func/FF: -0.001439 ns (at least 0), fill_data[162]_reg/QN to u_lane2/fill_data[162]; 1 of 20470 endpoints miss
    fail slew/func/TT: 116.41 ps (at most 60), noc_req_tag[3]_reg/CLK; 16 of 6860 pins over
    fail slew/func/SS: 6 pins over; worst place23355/A 0.3427 ns (at most 0.32), u_lane1/idx_data[142] 0.3346 ns
    fail pending/*: nothing fails under the pending row obelisk_pfu:levels: remove the row
    PASS  drc          3 of 3 items passed, 5666 s

.. list-table::
   :header-rows: 1

   * - check
     - repair stage (R029)
     - closure stage, two rounds and swaps (R030)
   * - setup at SS
     - -2.95 ps, 1 endpoint
     - +8.6 ps (``elem_ready[1]`` into an element entry's clock-gate enable)
   * - hold at FF
     - -15.3 ps, 3 endpoints
     - -1.44 ps, 1 endpoint (``u_lane2/fill_data[162]``)
   * - port skew
     - 74.0 ps at SS (limit 58.8)
     - met at every corner
   * - clock-pin slew at TT
     - 215.0 ps on 24 pins
     - 116.4 ps on 16 pins (``noc_req_tag[3]_reg/CLK``)
   * - slew pins over 320 ps at SS / TT / FF
     - 65 / 25 / 14
     - 6 / 1 / 0
   * - DRC, LVS, routing, IR, equivalence
     - pass
     - pass
   * - power (TT)
     - 
     - 423.85 mW

The levels check fails only on its pending row, which the lane's passing run had made stale: the row is removed. The
hold miss runs through ``_22089_`` (INVx8) and ``wire34734`` (BUFx12f), both RVT already, so the swap step's new
hold part (slower flavours of the same footprint along a hold miss's path, added after this run) finds nothing to
slow there: a trial of it on this route swapped no cell. Its fix is a delay cell judged on a fresh extraction, in
another round. The clock-pin slew at the request tag's registers is new in this run and not yet traced; the moved
leaf of R029 feeds the request address registers, and the tag registers hang from the same request clock. Setup is
met with 8.6 ps, short of the 25 ps margin that the plan asks of sign-off.

``make check-flat-timing`` on this top: setup -74.6 ps at SS (-742.8 ps total, the lane-input paths above, since the
views are unchanged), hold -4.3 ps at FF on four lane-2 and lane-4 inputs (-13.3 ps total), which sign-off reads as
met.

Not run in this session: the top's scan-shift and reset checks on this database, and the lane's ECO past its route.

Picture
-------

The closed top (``6_final.png`` of the final stage):

.. image:: img/R030_obelisk_pfu_final.png
