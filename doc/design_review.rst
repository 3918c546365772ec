=========================
obelisk-pfu design review
=========================

The plan was reviewed before design work by working concrete cases through it step by step: ordinary operation,
limits with errors and mode changes, and the budgets of area, pins, timing, clocks and power. Only faults shown by a
failing case are listed. R1 to R9 come from the first review of the plan. R10 to R15 come from a second pass over the
fixed plan, mostly at resets and mode changes. Every fix is in doc/plan.rst and doc/interface.rst.

The column "covered by" names the testbench run (``+test=...``) or check that must show each fix, and "result" what
it has shown so far. All eleven testbench runs pass on the RTL at commit 549d355 (``make sim``), and both protocol
models pass (``make model``, doc/protocol_models.rst). Sign-off's checks on routed layouts have run on the lane's
first routed pass (runs/R006) but not on the top, which is not routed, so the rows that rest on the top are open. Figures in the result column come from the
``make sim`` run at 549d355 unless a run record is named.

.. list-table::
   :header-rows: 1
   :widths: 4 24 7 22 27 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - Ready registered at both ends of a valid/ready link. Lane 3 shows miss A, the coalescer takes it, the lane
       learns of it a cycle late and A is taken twice. The stale ready then pops miss B, which is never requested,
       so B's slot never fills and every lane stops behind the index stream. At the element pins an element is lost
       or repeated, and a repeated NoC request returns twice on one tag.
     - serious
     - Outputs are registered and a ready input is the same-cycle hold enable of its output register
       (``noc_req``, ``elem``). Inputs (``idx``, AXI) have a registered ready and a skid entry. Lane to top links
       use credits.
     - ``+test=random`` with seeds 1 and 2: the request port held for 150 cycles in every other phase, random
       ``elem_ready`` (20 to 100%), gaps in the index stream, random AXI ready and channel skew. Every element is
       checked in order against its index, a waiting request or element must stay steady, no tag may be reused
       while memory holds it, and a lost request or element fails the run when it cannot drain. ``+test=exhaust`` counts the reads: 16
       for 16 misses with the coalescer near full, 192 for 192 lines with every tag in use
     - pass
   * - R2
     - The coalescer's eight-cycle row windows ran one after another. With eight lanes on different rows a window
       holds one or two requests, 0.11 to 0.2 requests a cycle against the 0.44 that seven elements a cycle need.
       The buffer fills in about 50 cycles and the block settles near 2 to 3 elements a cycle.
     - serious
     - Each entry ages on its own. The oldest issues at age 8, or at once with 12 entries occupied, and its row
       mates follow back to back, so windows overlap.
     - ``+test=workload`` (``bench_sustained_elements_per_cycle``, at least 7 by sign-off's goal). ``+test=exhaust``
       checks the issue order, oldest first with row mates back to back, for eight misses on two rows in one cycle
       and for eight misses on three interleaved rows arriving a cycle apart
     - pass, 7.909 elements a cycle
   * - R3
     - The reuse window was cleared only by the core reset. A solver rewrites the vector in place at the same base
       and sets ``enable`` again. The first index of the new kernel hits a slot still marked filled and the old
       value is delivered with no error.
     - serious
     - The rising edge of ``cfg_enable`` clears the window's valid bits, every filled bit and the kept word, and the
       top raises it only when the lane is empty.
     - ``+test=kernels``: the vector is rewritten between two kernels at one base and the same lines are read
       again. Every element must hold the new value
     - pass
   * - R4
     - Event counters on ``aclk`` count half of the ``clk`` events. Lane 0 hits on 1,000 cycles of a resident run
       and its counter reads 500.
     - serious
     - The counters run on ``clk`` and the AXI side reads them over the timed 2:1 path.
     - ``+test=resident``: after thousands of hits per lane, HITS, MISSES and ELEMENTS of every lane equal the
       testbench's counts, and STALLS_0 rises with lane 0's output held while the other lanes' stay. It then runs
       the model's case ``counters`` from a core reset against tests/cases/counters.expect.hex.
       ``+test=registers``: one lane's 30 hits, 2 misses and 32 elements, kept through a kernel start and an AXI
       reset and cleared by a core reset
     - pass
   * - R5
     - An AXI reset alone returned ``cfg_base`` to its default while up to 24 indices per lane waited in the index
       buffers and the distributor. Stage A added the default base and the wrong lines were requested.
     - serious
     - The core keeps its own base copy, taken at kernel start and kept until the lanes drain.
     - ``+test=axi_reset``: an AXI reset in mid-traffic with a read response held by ``axi_rready`` low. Every
       element of the indices already taken is checked against the old base, no transfer may be taken once
       ``enable`` has fallen, CTRL and BASE read their defaults, and the next kernel takes the waiting transfer with
       its new base. The AXI master checks the ready signals, ``axi_bvalid`` and ``axi_rvalid`` low from the first
       edge at which doc/interface.rst requires it. Background reads run through the reset and start again 0 to 2
       ``aclk`` cycles after it, by their random channel skew, so the first cycle is not certain to be hit.
       ``+test=registers``: counters and ``tag_error`` kept through an AXI reset
     - pass
   * - R6
     - An IR split of 1.0% in the lane and 1.5% in the top. The SRAMs alone draw 1.8 W/mm2 over a lane. Scaled from
       a comparable ASAP7 grid with bumps 50 um apart, the top drops about 1.9% with feed points along the straps
       under each pad and 3.9% with one point a bump, while a block's own drop is about 0.2%.
     - serious
     - 0.5% in the lane and 2.0% in the top at the typical corner. Each bump is modeled as feed points along the M9
       straps under its pad, and chip integration is asked to confirm the bump pitch.
     - sign-off ``ir`` at both levels, and the project's own sum of the two drops
     - open: the lane drops 0.47% at the typical corner with its supplies at its M5 pins (runs/R006); the top is
       not routed, so neither its drop nor the sum is measured
   * - R7
     - About 110 tags are out when ``rst_n`` is asserted and memory still answers them. After the reset lane 0's
       first miss gets tag 0, the old tag-0 response arrives first, fills the slot with the wrong line and frees the
       tag, and the true response lands in a later owner's slot. An endpoint that leaves reset a cycle after the
       block also loses the first credit pulses.
     - serious
     - A drain vector that the core reset does not clear takes every outstanding tag. Draining tags are not issued,
       their responses are dropped with the credit returned, an unknown tag sets ``tag_error``, and the initial
       credits start in the eighth cycle after ``rst_n`` rises.
     - ``+test=core_reset``: a core reset with about 100 reads in flight, answered after it while the vector is
       rewritten, so a stale fill gives a wrong element. The TAGS draining count, STATUS.draining and TAGS back at
       zero are checked, and no new request may reuse a tag that memory still holds. The testbench's endpoint
       leaves reset with the block, so the late endpoint rests on the credit timing that ``+test=power_on``
       checks. Message model with both resets (``make model``)
     - pass, 102 reads in flight at the reset. Model: no error
   * - R8
     - The flow's SDC held ``scan_en`` at 1. OpenSTA passes no edge through a clock gate whose test enable is held,
       so the flow saw no clock on gated flops in shift and repaired none of their scan hold.
     - minor
     - The flow's SDC leaves ``scan_en`` free.
     - constraints/<level>.flow.sdc, and sign-off ``slack``, ``shift`` mode hold at FF
     - lane pass: sign-off's ``shift`` mode hold is +4.9 ps at FF and +23.9 ps at SS on the routed lane
       (runs/R006). Top open: not routed
   * - R9
     - The fill-to-element count of six cycles assumed that the filled check drives the bank read in the same
       cycle. A registered check makes it seven, with no reserve.
     - minor
     - The plan states the assumption.
     - ``+test=latency`` (``bench_fill_to_element_cycles`` at most 7), measured on every lane
     - pass, 6 cycles on every lane
   * - R10
     - Re-enable before drain. ``enable`` falls and rises again while lane 2 still has elements pending. The lane
       clears its filled bits under them, the head entry waits for a fill that has already landed and the lane
       hangs, and indices still buffered are added to the new base.
     - serious
     - Kernel start waits until every lane's count of indices sent minus elements delivered is zero and the
       distributor is empty. Only then is the base copied and ``cfg_enable`` raised. ``idx_ready`` stays low
       meanwhile.
     - ``+test=kernels``: ``enable`` dropped and raised while lane 3, its output held, still has elements. No read
       may leave and no transfer of the new kernel may be taken until lane 3 drains. The new kernel then runs at a
       new base on a rewritten vector
     - pass
   * - R11
     - Shift-mode hold behind clock gates. With R8 fixed in the flow, sign-off's ``shift`` mode still held
       ``scan_en`` at 1, so sign-off passed no edge through the gates either and the gated flops' scan hold went
       unchecked.
     - serious
     - The ``shift`` mode leaves ``scan_en`` free, with no case analysis. Only ``func`` holds it at 0.
     - constraints/<level>.shift.sdc, sign-off ``slack``, ``shift`` mode hold at FF on both levels, and the
       project's scan shift simulation through every chain
     - lane pass: ``shift`` mode hold +4.9 ps at FF on the routed lane (runs/R006). Top open: not routed; the
       scan shift simulation on routed data of both levels is open too
   * - R12
     - Credits issued twice after a core reset. The block returned its four initial credits after every
       ``rst_n``, while the endpoint kept the count it held. The endpoint then holds up to eight credits for four
       entries, and a burst of responses overruns the response path.
     - serious
     - Initial credits follow only a power-on reset. After a core reset alone the endpoint keeps its count and the
       block sends none.
     - ``+test=core_reset`` (13 core resets. The endpoint model fails if it would hold more than four credits or
       sees a credit with no response owed), ``+test=power_on`` (exactly four credits, in cycles 8 to 11, after
       each of two power-on resets). ``+test=protocol`` resets the core two cycles after the first initial credit
     - pass
   * - R13
     - A withdrawn request's tag left draining. A core reset with ``noc_req_ready`` low moved the tag of the request
       still in the output register into the drain vector. The NoC never took that request, no response comes, and
       the tag drains for ever with ``draining`` stuck at 1. Each such reset loses a tag.
     - serious
     - Only outstanding tags drain, including one taken on the first reset edge and excluding one whose response is
       consumed on it. An issued tag not yet taken is freed and the request register empties.
     - ``+test=core_reset``: 12 core resets, each with a request held at the port by ``noc_req_ready`` low.
       ``noc_req_valid`` must be low during the reset and TAGS must read zero once the traffic has drained.
       ``+test=protocol`` sweeps ``noc_req_ready`` over the edge at which the reset takes effect
     - pass
   * - R14
     - Three lanes' misses in one cycle. The coalescer took at most two lane misses a cycle. Lanes 1, 4 and 6 miss
       in one cycle, each holding a credit. The third miss has no ready to hold it, so it is lost, its slot never
       fills and the lane hangs.
     - serious
     - Each lane writes straight into its own two reserved entries, so all eight can send in one cycle. Entries
       written together are ordered by lane number.
     - ``+test=exhaust``: every lane misses in one cycle, once with the coalescer empty and once with a miss of
       every lane already buffered (16 reads for 16 misses). ``+test=workload``
     - pass
   * - R15
     - Both resets with reads in flight. A power-on reset clears the drain vector while about 100 reads are still in
       memory. Their responses then arrive as fills of new requests with the same tags.
     - serious
     - A power-on reset requires the NoC endpoint to be reset with the block. It discards this block's reads and its
       credits go to zero, and the block returns four credits from cycle 8 after ``rst_n`` rises.
     - ``+test=power_on``: both resets in mid-traffic, released once in an even and once in an odd ``clk`` cycle,
       with the endpoint reset with the block. An AXI read starts on the first ``aclk`` edge after the reset, the
       credits must come in cycles 8 to 11, the registers read their defaults and traffic runs again
     - pass, 76 reads in flight at each reset

One gap of the testbench remains against these rows. The first access after an AXI reset alone is not certain to
fall in its first cycle (R5). ``+test=protocol`` runs the cases of doc/protocol_models.rst, Testbench cases.

Top floorplan and clock trunk
=============================

The top's second floorplan (commit e63a063: a 50.76 um strip, a 120.96 um row pitch on the M6 strap grid, kept
column channels, a regridded supply) and its placed clock trunk (commit ed0fcc6) were reviewed against the
requirements and this plan by a reviewer who had no part in them, from the commits, the plan and runs R012 and R013,
without running the flow. The outline, channels, pin plan, the lanes' M1 to M5 and the strip's track arithmetic were
found sound. The findings below are open until the run named in "covered by" shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 25 20 14

   * - #
     - finding
     - severity
     - fix asked for
     - covered by
     - result
   * - F1
     - The trunk was judged on R008's placement (36.72 um strip). On the 49.68 um of rows of the new strip,
       ``clock.tcl`` picks 8 taps 69.3 um apart, where the plan's rule (pitch nearest the strip height) keeps 16.
       ``build_ladders`` was edited after its run.
     - serious
     - One tap rule in code and plan, and a clock tree stage on the new placement
     - ``make cts-top`` on e63a063's placement
     - fixed: 16 taps 34.7 um apart on 49.68 um of rows by the plan's rule, and the tree built on the new placement
       holds the port registers within 35.7 / 29.5 / 26.4 ps of their mean at SS / TT / FF on placement
       parasitics (runs/R016). Routed figures open
   * - F2
     - Zero global-route overflow is not met: 299 after five iterations of a trial route, at the south lanes' pin
       escapes, which the cut-line table does not model. The strip's M5 strap pairs end 0.54 um below the south
       lanes and lie under 76 to 84 of each lane's 926 M5 pins.
     - serious
     - M5 straps kept out from under the pin rows, a pin-row cut in ``scripts/cut_capacity.py``, a full global route
     - ``make grt-top`` on the new floorplan
     - open: M5 straps stop at a 2.16 um pin band without rows below every lane (0 pins over a strap, was 76 to
       84), and the pin-row cut is in ``scripts/cut_capacity.py``. With the router's M2 and M4 shares for pin access
       lowered, the first global route has no overflow; the route after repair keeps 28 in four gcells
       (runs/R016). With the second repair round in the router's incremental mode, one gcell one track over after
       repair (runs/R022). Over the lane's global-route views, five gcells one track over, four in one gcell row at
       y = 34.77 um, with five or fifty overflow iterations in the incremental update alike: there the 0.57 um gcells hold
       one M4 and one M6 track fewer than their neighbours (runs/R024). Over the rebuilt lane's final views two such
       gcells one track over (runs/R026); that global route routed in detail to 10 markers after five passes, none
       within a gcell of the two, so zero overflow is still not met but the route is not held up there (runs/R027)
   * - F3
     - The strip's margin at x = 284.9 um is 26% of capacity (1,475 nets for 1,987 tracks), not 35%. The lane pins
       have no slew limit (R012: 3,157 pins over 320 ps), and the repeaters that a limit brings (about 4,000) change
       the placement on which R013's congestion, timing and IR figures rest.
     - moderate
     - A ``max_transition`` at the lane pins (lane views or the top's flow SDC), then a new placement
     - placement and global route with the limit
     - partly fixed: 320 ps on the design in the top's SDC, read by the flow and by both sign-off modes, and a new
       placement. One lane pin stands over it at the tree stage (``u_lane7/scan_in[2]``, 349.9 ps), and 22 after
       the global route's second route, which the repair on the first route's parasitics did not see. Open as well:
       nets from a port buffer to a far port or pin, which ``repair_design`` leaves (``scan_out[34]`` 796.0 ps at the
       tree stage). The strip's margin at x = 284.9 um is now 33% (1,503 nets, 2,257 tracks at the router's new
       shares) (runs/R016). Port drivers now move to their ports before the global route (125 moved), and no port
       net is among the worst slews; 55 pins stand over 320 ps after the third global route, lane pins among them
       (``u_lane3/fill_data[310]`` 451 ps), since each full route after a repair undoes part of it (runs/R021)
   * - F4
     - The lanes' registers come 15.8 / 28.5 / 34.8 ps after the top's mean at SS / TT / FF (TT and FF scaled from
       the lane view), and hold buffers rose from 11 to 1,927. The lane latency target (272.8 ps) is fixed from
       R007's global-route views, while sign-off reads the final views (266.0 ps).
     - moderate
     - Target taken from the view at build time, aimed at a window that meets SS setup and FF hold
     - clock tree stage with the final views, one corner loaded at a time
     - fixed in the flow: no latency figure remains. The lanes are placed by their views' arcs within the window
       that keeps hold at FF, and after repair the lane boundary reads +3.7 ps of setup into the lanes at SS and
       +10.1 ps of hold into them at FF with R007's final views (runs/R016). R009's views not yet read
   * - F5
     - Clock-pin slew is 58.6 ps at TT against 60 ps on placement parasitics; R008's rose by 1.77 times after routing.
     - moderate
     - A tighter slew target for the tree, judged on routed parasitics
     - a routed top
     - open: 47.9 ps at TT at the tree stage on R021's placement (placement parasitics); on the routed top's
       sign-off 215.0 ps at TT on 24 of 6,860 pins, all behind one leaf of the request clock that stands 110 um from
       its registers (runs/R029); the closure stage moves that leaf to its registers (``flow/close.tcl``)
   * - F6
     - ``aclk`` is matched at SS only and ends 14.1 ps late at the crossing registers; R008's miss was hold at FF.
     - moderate
     - Match reported and aimed at FF on the crossing registers
     - clock tree stage report at FF
     - fixed: matched at FF with a chain of buffers, ``aclk`` into ``clk`` capture less launch -3.3 ps at FF and
       -66.0 ps at SS, so hold is safe at both corners; the 32 ``clk`` registers feeding ``aclk`` see +66.0 ps at SS
       and are left to hold repair (runs/R016). Routed figures open
   * - F7
     - The IR budget's split by layer comes from differences between trial grids, the top's cells are at default
       activity, and the grid is fitted to a source point at each lane pin's middle. Sign-off's ``ir`` and a shorts
       check have not run on it.
     - moderate
     - Drop per layer from the voltage map, sign-off's ``ir``, a shorts check
     - sign-off on a routed top
     - answered: sign-off's ``ir`` on the routed top reads VDD 0.477% and VSS 0.544% against 2.0%, and LVS finds
       no short (runs/R029). The drop per layer from the voltage map was not taken
   * - F8
     - doc/integration.rst gives neither the clock latency at the ``clk`` pin (about 715 ps at SS) nor its swing over
       the corners.
     - moderate
     - Latency per corner in doc/integration.rst
     - integration notes
     - latency per corner at the tree stage in doc/integration.rst (``clk`` 593 / 463 / 387 ps at SS / TT / FF,
       R016, placement parasitics); routed figures open
   * - F9
     - The plan's die table sums 12 um channels where 11.664 um are built, the RTL freeze section gives 10.8 um
       between rows, and the strip holds 49.68 um of rows. ``check_floorplan.py`` read a cell abutting the halo as
       inside it (164.16000000000003 um).
     - minor
     - Plan figures as built; the keep-out zone rounded to the database grid
     - doc/plan.rst; ``placed/keepouts`` on the new placement
     - keep-out fixed (commit 8d67788, 0 cells); plan figures fixed (commit f75fc67)
