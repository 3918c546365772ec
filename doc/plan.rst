===================================
obelisk-pfu: plan and specification
===================================

The obelisk-pfu is the indirect stream prefetcher of one compute cluster. It takes a stream of 32-bit column
indices for eight compute tiles and returns, for every index, the 32-bit vector element that the index names, in
index order. Each tile has its own lane. A lane turns an index into a 64-byte line address, keeps the lines it has
used lately in a 128-line reuse buffer, asks the NoC for the lines it lacks, and delivers one element a cycle once
that element's line has arrived.

The block is one top level, ``obelisk_pfu``, with eight copies of one hardened partition, ``pfu_lane``, and the
units that the lanes share: coalescer, tag tracker, response router, index distributor, AXI4-Lite registers, event
counters and element ports. It is built in ASAP7 for 850 MHz at SS, 0.63 V, 100 C. Ports, registers and the outcome
of every collision at one address or resource are specified in doc/interface.rst, which this note does not
repeat.

.. list-table:: Targets
   :header-rows: 1
   :widths: 40 60

   * - item
     - target
   * - core clock ``clk``
     - 850 MHz (1.176 ns) at SS, 0.63 V, 100 C, hold met at SS and FF
   * - AXI4-Lite clock ``aclk``
     - 425 MHz (2.352 ns), ``clk`` divided by two outside the block
   * - scan shift
     - 100 MHz on both clock ports
   * - uncertainty, OCV
     - setup 35 ps, hold 8 ps, 5% early and late
   * - throughput
     - 8 elements a cycle with lines resident, at least 7 sustained over 20,000 cycles with one new line every
       16 elements and 200-cycle memory
   * - fill to element
     - at most 7 cycles without contention
   * - static IR drop
     - 2.5% per rail, 0.5% in the lane and 2.0% in the top
   * - threshold voltage
     - LVT main, SLVT at most 35% of cells
   * - partition utilization, channels
     - 54%, channels at most 12 um
   * - layers
     - partitions M1 to M5, top M6 and M7, M8 and M9 power only

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - port
     - period
     - use
   * - ``clk``
     - 1.176 ns
     - every lane and top unit except the AXI side of the registers
   * - ``aclk``
     - 2.352 ns
     - AXI4-Lite slave and registers, rising edges aligned with every second ``clk`` edge
   * - ``rst_n``
     - 
     - core reset, active low
   * - ``aresetn``
     - 
     - AXI reset, active low

There is no synchronizer between ``clk`` and ``aclk``. The SDC states the 2:1 phase relation and every crossing is
timed as an ordinary path with registers on both sides. The ``aclk`` tree gets a root delay so that its latency at
the register block matches that of ``clk`` there at FF. At SS ``aclk`` comes about 60 ps later (Clock trees).

Both resets are asynchronous at the pin and pass a two-flop ``pfu_sync`` in their own clock domain. After that every
register is reset synchronously, so scan needs no reset bypass. The core reset is registered once in the top beside
each partition and once more at the partition pin, and the top's own units take it at the same depth, so the top and
the lanes leave reset on the same edge.

Core reset alone (``rst_n`` low, ``aresetn`` high)
   Clears the lanes, the top units and the event counters. The AXI registers, the sticky ``tag_error`` bit and
   the response front end (router input register, the tracker's drain vector, response credits) keep their state.
   While it is asserted ``idx_ready`` and ``noc_req_valid`` are low, no element is valid, and the AXI side keeps
   working. Reads already accepted by the NoC cannot be recalled, so every outstanding tag moves to the drain
   vector, while an issued request that the NoC has not yet accepted is withdrawn and its tag freed. A draining tag
   is never issued. Its response is dropped, its drain bit cleared and its credit returned, during the reset or
   after it. A fill on its way from the router to a lane belongs to the core and is dropped, so a response whose
   tag is freed on the reset edge never reaches a lane. No initial credits are sent afterwards, because the NoC
   endpoint keeps its credit count through a core reset, and initial credits still due after a power-on reset are
   neither added to nor cancelled. With ``enable`` still set the core starts a new kernel as if ``enable`` had just
   risen.

AXI reset alone (``aresetn`` low, ``rst_n`` high)
   Returns the registers to their defaults, holds the AXI ready signals low and withdraws ``axi_bvalid`` and
   ``axi_rvalid``, so a response still waiting for its ready is lost. The core sees ``enable`` fall, stops
   taking indices after the current transfer and drains what it has with its own copy of the base address, which it
   took when ``enable`` rose. Lanes, tags and counters are untouched.

Both resets together (power-on reset)
   Clears everything, including the drain vector, the response front end and ``tag_error``. The NoC endpoint must be
   reset with the block. It discards this block's reads and its credit count goes to zero. The block then returns
   its four response credits, one a cycle, from the eighth cycle after ``rst_n`` rises.

The ready outputs of every input port, and the AXI response valids, take a reset one register stage before the
logic behind them, so no transfer is taken in a cycle in which that logic is still in reset. The cycle counts at the
pins are in doc/interface.rst, Resets.

Modes
=====

Two modes are timed at sign-off:

- ``func``: both clocks at their periods, ``scan_en`` held at 0 by case analysis.
- ``shift``: both clock ports at 10 ns and ``scan_en`` left free, with no case analysis.

Shift mode does not hold ``scan_en`` at 1, although the tester does during a shift. Every clock gate is an ICGx1 with
its SE pin on ``scan_en``, and OpenSTA passes no clock edge through a gate whose test enable is held at 1. With
``scan_en`` held, the flops behind the gates (the reuse window, the slot table's use counts, the fill and element
registers among them) would have no clock in shift, so their scan paths would get neither a setup nor a hold check.
With ``scan_en`` free the gates pass the clock, every flop keeps it, and the scan path into each SI pin is timed for
setup and hold at 10 ns. The functional paths are timed in this mode too, at 10 ns, which costs nothing because
``func`` times them at 1.176 ns. Hold is the check that matters here, because a 10 ns period does not help it, and it
must be met at FF with 8 ps of uncertainty.

The flow reads its own SDC (``constraints/<level>.flow.sdc``) with the ``func`` clocks and budgets and ``scan_en``
free, so hold repair also sees the shift paths behind the gates. Sign-off reads ``constraints/<level>.func.sdc`` and
``constraints/<level>.shift.sdc``. All SDC is in ps and fF.

Lane partition
==============

An index becomes the byte address ``cfg_base + 4 * index`` (48 bits, index zero-extended, the sum taken modulo
2\ :sup:`48`). The line address is bits 47:6 and the element offset bits 5:2. A line holds 16 elements in eight
64-bit words. Word w of every line lives in bank w, so element offset e is in bank ``e >> 1``, half ``e & 1``.

.. list-table:: Lane pipeline
   :header-rows: 1
   :widths: 10 25 65

   * - stage
     - unit
     - work
   * - I
     - ``pfu_index_buffer``
     - three 256-bit entries behind the pin register, one index out per cycle, an ``idx_credit`` per freed entry
   * - A
     - ``pfu_lane_address``
     - 48-bit add, registered line and offset
   * - W
     - ``pfu_reuse_window``
     - compare with every window entry, select the hit slot or allocate the next slot, update the window, in one
       cycle
   * - W+1
     - ``pfu_slot_table``, ``pfu_miss_queue``
     - use count increment, four-entry miss queue to the top, pending entry written
   * - C0
     - ``pfu_pending_queue``
     - head entry waits for the slot's filled bit
   * - C1
     - ``pfu_line_buffer``
     - bank read at the slot address against an element credit, use count decrement
   * - C2
     - ``pfu_lane_output``
     - 32-bit select into the output register at the pin

The reuse window holds the line tags of the last ``WINDOW_DEPTH`` allocations in allocation order. The depth is a
parameter of ``pfu_lane`` and ``pfu_reuse_window`` with a range of 16 to 48, and is set to 48 from the first
synthesis (see Sizes). One lookup is made a cycle. It either hits or allocates, and the window is written at the
clock edge so that the next lookup sees it. That loop is the lane's critical path. A line appears in the window at
most once, because only a miss allocates.

Slots are allocated in order 0, 1, ..., 127, 0, ... A slot is reused only after 127 further allocations, so every
window entry names a resident or in-flight line as long as the depth stays below 128.

Per-slot state is a 10-bit use count and a filled bit. Allocation sets the count to one and clears filled, a hit
increments the count and a consumer pop decrements it. A count of zero implies the fill has arrived, because the
consumer never passes a use before its line.

Stage W completes its lookup in the cycle it holds it unless one of these stalls applies:

- the pending queue has no room (any lookup)
- the lookup misses and the next slot's use count is not zero
- the lookup misses and the four-entry miss queue has no room

The two room checks read registered counts that include the entry in stage W+1, and an entry that leaves a queue in
the same cycle does not count as room. The next slot's free flag is registered as well. It is computed from the use
count and that cycle's decrement, so a slot whose last use pops in cycle t can be allocated in cycle t + 1. All three
checks stay out of the window loop this way. The miss-queue stall is needed because a lane can miss eight different
lines in a row while the top holds its request port, and without it the next miss would be lost
(doc/protocol_models.rst, Findings). ``evt_stall`` marks every cycle in which stage W holds a lookup and stalls.

The pending queue is the 1R1W 128x64 memory with four 16-bit entries a word (slot 7 bits, offset 4 bits, 5 spare),
512 entries in all. Writes use the bit mask, one entry a cycle. Reads fetch a word ahead into a head buffer of two
words, so a word is never read in the cycle in which it is written. The room check of stage W counts the entries
not yet fetched from the memory, the one in stage W+1 included, and finds the queue full at 512. The head buffer and
the head register are outside that count (doc/interface.rst, Registers, STALLS_k, gives the indices that wait).

The line buffer is eight single-port 128x64 banks. A fill reaches the lane's fill register at its pins, writes all
eight banks at the slot address in the next cycle and sets the slot's filled bit at the edge that ends the write.
The head entry's filled check drives the bank read in the same cycle, so the first read of a line follows its write
by one cycle. A fill wins the banks over the consumer's read, which waits one cycle. The consumer pops the head
entry only while it holds an element credit (the top's four-entry buffer), so the output register never has to
hold an element and the lane needs no skid entry. The consumer keeps the last word it read and skips the bank read
when the next element lies in the same word. That kept word is invalidated by any fill to its slot and by the rising
edge of ``cfg_enable``.

On the rising edge of ``cfg_enable`` the lane clears every window valid bit, every filled bit and the kept word, and
captures ``cfg_base``. The slot pointer runs on. The top raises ``cfg_enable`` only when the lane is empty, so the
lane has no wait logic of its own. The falling edge does nothing in the lane.

Two of these clears cannot be seen at the ports while ``WINDOW_DEPTH`` is below 128: the kept-word invalidation on a
fill and the filled-bit clear at a kernel start. A slot is hit only while it is among the last ``WINDOW_DEPTH``
allocations. Between the last use of a slot and the first use by its next owner there are therefore at least
128 - ``WINDOW_DEPTH`` first uses of other slots, and each is a bank read that replaces the kept word. At a kernel
start the window is empty, so every slot that the new kernel reads is allocated in that kernel, and allocation clears
its filled bit. The lane pipeline model passes with either clear removed (doc/protocol_models.rst, Findings). We keep
both as defensive logic. A mutant that removes either one survives the testbench because no port can show it.

Two lanes that miss one line each fetch it into their own slots with their own requests and tags. A hit on a line
still in flight waits at the head of the pending queue for the filled bit and sends no request.

Top units
=========

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - unit
     - work
   * - ``pfu_coalescer``
     - 16 entries, two reserved for each lane (the lane's miss credits), each with its own age. Every lane can send
       a miss in the same cycle. At most one entry issues a cycle, and an entry's row mates (line address bits 41:5,
       one 2 KB DRAM row) follow it back to back. The issue rule is in doc/interface.rst, Coalescer order
   * - ``pfu_tag_tracker``
     - 128 tags, each free, issued, outstanding or draining, a find-first free tag, and a table from tag to lane and
       slot. It also keeps the response credits and the drain vector
   * - ``pfu_response_router``
     - registers the response at the pins, looks up lane and slot by tag, frees the tag, and drives ``fill_*`` to
       every lane in the next stage with one ``fill_valid`` per lane
   * - ``pfu_index_distributor``
     - registers the index transfer (registered ready and a skid entry), drives ``idx_data`` to every lane with one
       ``idx_valid`` per lane, and stalls only while the addressed lane has no index credit
   * - ``pfu_registers``
     - AXI4-Lite slave on ``aclk``: control, base address, status, identification
   * - ``pfu_event_counters``
     - per-lane hit, miss, element and stall counters and tag occupancy on ``clk``, read by the AXI side over the
       timed 2:1 path. An ``aclk`` register samples only every second ``clk`` edge and would miss events
   * - ``pfu_element_ports``
     - four-entry element buffer per lane (the lane's element credits) feeding the output register at the pins. A
       buffered or arriving element enters an empty or emptying output register in the same cycle
   * - ``pfu_core_control``
     - reset distribution, kernel start and drain, the base copy and the per-lane counts of indices sent minus
       elements delivered

A kernel starts when ``enable`` rises, as seen in the ``clk`` domain. ``idx_ready`` stays low until every lane's
count is zero and the distributor holds nothing. The core then copies the base register into its base copy, raises
``cfg_enable`` to every lane (held high while enabled) and accepts indices from the next cycle. When ``enable`` falls
the core stops taking indices after the current transfer, drains with the base copy and lowers ``cfg_enable``. A new
rising edge during the drain waits for the drain to finish, so no index of an earlier kernel meets a cleared window
or a new base.

The top and the lanes leave a core reset on the same edge. In the first cycle after it every link between them is
idle. The top drives ``fill_valid``, ``idx_valid``, ``miss_credit``, ``elem_credit`` and ``cfg_enable`` low, the
lanes drive their outputs low, and each side starts from its initial credits. ``cfg_enable`` stays low for at least
three cycles, so after every core reset with ``enable`` set each lane sees a rising edge and takes the base copy.

Correctness does not depend on the coalescer's issue order or on the find-first tag choice. The message model lets
any buffered entry issue with any free tag and finds no error (doc/protocol_models.rst), so both rules serve
performance. The testbench still checks them as doc/interface.rst states them.

Memories, clock gates and synchronizers sit behind ``pfu_sram_sp_128x64``, ``pfu_sram_1r1w_128x64``,
``pfu_clock_gate`` and ``pfu_sync``. Each lane holds nine macros, eight ``fakeram7_128x64`` and one
``fakeregfile_128x64``, 72 in all. The top has none.

Latency and throughput
======================

Every link between lane and top is registered at both ends, and every output port is driven from a register.

.. list-table:: Fill to element, no contention
   :header-rows: 1
   :widths: 15 85

   * - edge
     - event
   * - 0
     - response at the south pins (cycle 0)
   * - 1
     - response registered by the router, tag looked up
   * - 2
     - fill captured by the lane's fill register at its pin
   * - 3
     - all eight banks written, filled bit set
   * - 4
     - bank read, started by the head entry's filled check in the same cycle
   * - 5
     - element selected into the lane's output register
   * - 6
     - element in the top's output register, at the pins in cycle 6

That is six cycles against the limit of seven. It holds only because the filled check drives the bank read in the
same cycle. A registered check makes it seven, which meets the limit with no reserve.

Eight elements a cycle need one index transfer every cycle, the lanes in turn. A fill takes all eight banks for one
cycle, and the consumer loses that cycle only if it needs a bank read in it. Because of the kept word, a sequential
stream reads a bank for every second element. At one new line every 16 elements a lane therefore delivers 15 to 16
elements in 16 cycles, 7.5 to 8 for the block, depending on where the fills fall against the reads. The sustained
target of 7 leaves at least 0.5 element a cycle, about 7%, for the coalescer, tag and credit effects that this bound
leaves out.

``+test=workload`` measures 7.909 elements a cycle over its 20,000 cycles (``make sim`` at commit 549d355). Its
window opens when the index stream starts, so it contains the first lines' wait of about 225 cycles (memory,
coalescer and pipelines) without elements. That wait accounts for nearly all of the shortfall from 8, which comes to
about 227 cycles' worth of elements. ``+test=resident`` measures 8.000.

At 7.5 elements a cycle the block needs 7.5 / 16 = 0.47 requests a cycle, and the coalescer can issue one a cycle.
A line spends about 220 cycles from miss to fill (200 in memory, up to 8 in the coalescer, about 12 in the
pipelines), so a lane has about 14 lines in flight and about 220 elements waiting in its pending queue. The block
then holds about 110 of its 128 tags. Tags limit throughput only when a tag's lifetime passes about
128 / 0.5 = 256 cycles. The eight-cycle coalescing window costs tags and is the first thing to trim if they run out.

.. list-table:: Sizes against the workload
   :header-rows: 1
   :widths: 25 15 20 40

   * - resource
     - size
     - need
     - margin
   * - tags
     - 128
     - about 110 (104 at peak in ``+test=workload``)
     - about 18 tags, 14%
   * - pending queue per lane
     - 512 entries
     - about 220
     - about 2.3x, a run-ahead of about 500 elements
   * - slots per lane
     - 128
     - 14 in flight, up to 48 in the window
     - allocation stalls before a slot in use is overwritten
   * - use count
     - 10 bits (1,023)
     - at most 512 pending uses plus a few in the pipeline
     - about 2x
   * - window depth
     - 48 (range 16 to 48)
     - below 128
     - 80 slots

Credit loops
------------

Each credit stands for one entry of the receiver, so a loop of L cycles carries at most (credits / L) transfers a
cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 10 44 30

   * - link
     - credits
     - loop
     - carries
   * - index (top to lane)
     - 3
     - an entry is busy 8 cycles while its indices leave, plus about 4 cycles of pin registers and credit return
     - a transfer every 4 cycles against one every 8 needed. The third entry absorbs two transfers to one lane back
       to back
   * - miss (lane to top)
     - 2
     - an entry waits up to 8 cycles of age, then issue and about 3 cycles of credit return
     - about 0.18 misses a cycle against 1/16 needed. The lane's four-entry miss queue takes bursts
   * - element (lane to top)
     - 4
     - lane output register, top register at the next edge with the credit pulse registered there, lane pin
       register, then the next send: 3 cycles
     - one element a cycle with one credit spare. With ``elem_ready`` low the four buffer entries hold exactly what
       the lane can have sent
   * - response (NoC to block)
     - 4
     - the block returns a credit at most 2 cycles after its response. The rest of the loop is the NoC endpoint's
     - 0.5 responses a cycle need a loop of at most 8 cycles, which leaves the endpoint 6 cycles from credit to
       response

Timing budgets
==============

The port budgets leave these times inside the block, after 35 ps of setup uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - ports
     - clock
     - outside
     - inside
   * - ``noc_*``
     - ``clk``
     - 420 ps
     - 721 ps
   * - ``elem_*``
     - ``clk``
     - 530 ps
     - 611 ps
   * - ``idx_*``
     - ``clk``
     - 590 ps
     - 551 ps
   * - ``axi_*``
     - ``aclk``
     - 1,290 ps
     - 1,027 ps

A ready input (``noc_req_ready``, ``elem_ready``) is the hold enable of its output register in the same cycle, so it
must reach that register within its inside time. That is why the request register sits under the request pins and
the element registers under the lane pins.

The lanes' timing views carry no slew limit on their pins, so the top's constraints give the whole design the kit
cells' limit of 320 ps. It binds at the lane pins and the ports, where no Liberty limit does, in the flow and in both
sign-off modes. Without it the nets into the lanes got no repeaters (846 ps at the scan feedthrough, R012).

The window loop has about 1,100 ps for 48 parallel 42-bit compares, a one-hot select, the miss decision and the
window write enables. The SRAM views are typical only and take a 10% derate. The bank read (218 ps access in the
SRAM's Liberty view, about 240 ps derated) then leaves about 850 ps for the 32-bit select into the lane's output
register. Figures that rest on the SRAM views are estimates until the SRAMs have slow and fast views.

Both levels close with at least 25 ps of setup slack at SS at sign-off (about 2% of the 1,176 ps period) rather than
at zero. The kit update raises wire capacitance by up to 8%, and its ECO may change at most 10% of a level's
instances, most of which the banned-cell replacements take (Kit update by ECO). The margin leaves the ECO's timing
repair to a few dozen threshold-voltage swaps. The flow repairs the lane to 40 ps at the clock tree and the global
route, since detailed routing took up to 36 ps from the window's clock-gate enables (R007). A stage on the routed
database (``5_3_fix``) then extracts the route, swaps threshold voltages on the failing paths up to 30 ps (the swaps
keep every cell's footprint, so no wire moves), buffers hold to 10 ps at FF, and routes again only the nets that it
changed and those named in the router's markers. The same stage gives a driver over the slew limit the next larger
drive of its function in SLVT (the SLVT twin of its own footprint met the limit only on the route it was judged on,
R019), and moves the memories' clock root, where it ends up on a row stub past the row's last M5 strap, to that
strap (R019: VSS drop 0.528% to 0.41%).

The top has a closure stage after its repair stage (``5_4_close``, ``flow/close.tcl``), for the misses that the
repair's single drive step and its hold repair leave on the routed database (R029): a delay cell before each hold
miss alone; for each slew pin the smallest larger SLVT drive that meets the limit with 10% to spare on the route's
own extraction, else a repeater at the first point from halfway along the net that lies outside the lanes, else the
drive with the least slew; a clock leaf whose registers lie over 80 um from it moves to their centre and hangs from
the nearer buffer of the level above in its own tree; then the route of what it touched, that route's extraction,
and threshold-voltage swaps for setup, which keep every footprint. We run it in two rounds (R030). The first
round's hold step came before its slew and clock steps, whose repeaters then made new hold misses, and the moved leaf
left the delay cells that the late leaf had called for on paths that now capture 63 ps earlier. So the second round,
on the first round's route, repairs the slew that is left, sizes each delay cell on a setup path under 30 ps down to
the least delay that its hold paths allow with 10 ps to spare, and repairs hold last. The swaps are made cell by
cell along each failing path, since the resizer's swap stopped with a crash in a session without a global route. A
broadcast bit whose whole path from the strip
to a northern lane's pin lies over the southern lane has no place for a repeater; its slew rests on its driver and
its layer.

The top repairs after the global route in a session of its own, on the route's parasitics, and routes every net
again; a second round then repairs on that route in the router's incremental mode, which routes again only the nets
that it touched (R022: setup +7.9 ps at SS, hold +9.8 ps at FF at global route). A full route after each round had
undone part of the repair before it (R021: -54.9 and -53.1 ps at SS after repairs to +10.0 and +10.3 ps). Output ports' own drivers move next to their ports before
the route, so that repair buffers the long internal net instead of leaving the port's net unbuffered (R017:
``scan_out[34]`` at 745 ps).

The scan ports' budget assumed about 400 ps of wire from a port to the farthest lane. On R021's route the path from
``scan_in[28]`` to ``u_lane7/scan_in[0]`` takes 592 ps through eight repeaters, with most of the top's wire on M2
to M4, and misses by 53 ps at SS; the incremental repair round met it on its own route (R022), with no margin to
spare for the detailed route. Keeping the long scan and fill nets on M6 and M7 is open.

The lane's timing views as write_timing_model writes them give each input one setup and one hold constraint, taken
at the slew of the lane's own input driver (14 to 23 ps) and with the lane's derates moved aside, while the top
brings up to 290 ps to the northern lanes' pins. The lane's inputs start with the delay cells of its hold repair,
whose delay grows with input slew, so flat timing read up to 112 ps less setup slack at those inputs than sign-off
did over such views (R030: ``u_lane7/cfg_base[17]``, +37.1 ps at sign-off and -74.6 ps flat). The views are
therefore written with tables (R031): in the same one-corner session, ``flow/view_checks.tcl`` measures each input's
setup and hold margin, the worst over its registers and clock gates, at input slews of 10, 60, 160 and 320 ps and
clock-pin slews of 10 and 80 ps, with the SDC's derates, and ``flow/view_tables.py`` writes them into
write_timing_model's view as constraint tables over ``constrained_pin_transition`` and ``related_pin_transition``.
It first checks that a point without derates at zero slew repeats write_timing_model's own value at every arc, and
stops on any that differs by more than 0.05 ps (``make view-tables-fault`` feeds it a shifted value, a missing point
and a garbled line). The top's flow, its sign-off and the flat check then price a slow pin alike, and the top's
320 ps limit at the lane pins is the tables' last point, so no lookup extrapolates within the limit. The
clock-to-output arcs stay as write_timing_model writes them, at zero slew on the clock pin; the top gave that pin
22.2 ps in R030.

The first placement of both levels (R002, runs/R002-first-placement.rst) was timed at SS with the scan flops and
clock gates in place, 5% OCV and 35 ps of setup uncertainty, on estimated parasitics before the clock tree. Both
levels lie within the -59 ps of setup slack that we allow at placement. Hold is left for after the clock tree.

.. list-table:: Setup at placement, SS (R002)
   :header-rows: 1
   :widths: 22 18 14 14 32

   * - level
     - cells placed
     - LVT
     - WNS
     - worst paths
   * - ``pfu_lane``
     - 22,853
     - 99.6%
     - +26.8 ps
     - ``scan_en`` to the SE pins of the index buffer. The window loop (line register to the pending queue's full
       flag) has +91 ps. Paths through the SRAMs are estimates
   * - ``obelisk_pfu`` own logic
     - 29,860
     - 96.2%
     - -0.7 ps
     - request register through the coalescer's issue decision to the miss credits (-0.7 ps), then the router's
       tag lookup to the ``fill_valid`` pins of lanes 6 and 7 (+5.6 and +12.4 ps)

Floorplan
=========

The die is a 2:1 rectangle of 570.24 x 285.12 um (R002), fixed with the lane outline at RTL freeze. Two rows of four
lane partitions stand above a strip along the south edge, all unmirrored. Column c holds lane 2c in the south row
and lane 2c+1 in the north row. The north row stands against the core's north edge, and the strip takes all the
height below the south row, 50.76 um from the die edge, of which 49.68 um are rows above the 1.08 um core margin. The strip holds the top's logic, its port registers and repeaters.

.. list-table:: Die
   :header-rows: 1
   :widths: 30 70

   * - direction
     - sum
   * - width
     - 13.608 + 4 x 127.008 + 3 x 11.664 + 13.608 = 570.24 um (edge margin, lanes, column channels, edge margin);
       the first sum with 12 um channels gave 568.0 um, rounded up with the height to a 2:1 die of whole rows
   * - height
     - 50.76 + 120.96 + 112.32 + 1.08 = 285.12 um (strip from the die edge, row pitch, north lane, core margin)
   * - column pitch
     - 138.672 um, lane width plus 12 um rounded down to sites (0.432 um), so the column channels are 11.664 um
   * - row pitch
     - 120.96 um, lane height plus 12 um rounded down to whole M6 strap pitches (8.64 um), so the row channel is
       8.64 um (see IR budget)

Both channels are within the 12 um limit for plain channels. The strip was first planned at about 28 um and grew to
36.72 um after the first global route (R005). Both heights overflowed the global route where every long bus of the
top crosses the column boundaries (R005, R008). The cut-line count below shows why, so the strip now also takes the
north margin less the core margin (11.88 um) and 2.16 um of the row channel. The lanes cannot grow at this die
size.

The south edge carries 1,105 pins in the order of the abutting fabric interface, from west to east: NoC request (51),
NoC response with the data in byte order (521), index stream (261), then the element pins of lanes 0 to 7 (34
each). At 0.48 um (ten M5 tracks) a pin they span 530 um, centred on the edge: the request pins take the westmost
24 um, the response 250 um, the index stream 125 um and the lanes' element pins the eastmost 131 um. AXI4-Lite,
clocks, resets and scan (183 pins) go on the west edge. The placer decides where the units go. In the placement
of runs/R013 the AXI registers lie by the west pins, the event counters at x = 91 to 137 um, the tag
tracker at 158 to 210 um, the coalescer at 253 to 295 um and the distributor at 304 to 398 um (the middle 80% of
each unit's cells), the last three under the response and index pins, and the element ports spread from 195 um to
the east end. The pin order sends the elements of the west lanes, north ones included, east along the strip for up
to about 350 um, and the coalescer's requests west to the request pins for about 230 um.

.. list-table:: Strip, channels and lane pins (placed top, runs/R013)
   :header-rows: 1
   :widths: 30 35 35

   * - region
     - x (um)
     - y (um)
   * - strip
     - 1.08 to 569.16
     - 1.08 to 50.76
   * - south row, lanes 0, 2, 4, 6
     - from 13.608 at a 138.672 pitch
     - 50.76 to 163.08, pins along y = 50.76
   * - row channel
     - 1.08 to 569.16
     - 163.08 to 171.72
   * - north row, lanes 1, 3, 5, 7
     - as the south row
     - 171.72 to 284.04, pins along y = 171.72
   * - column channels
     - 140.616 to 152.28, 279.288 to 290.952, 417.96 to 429.624
     - 50.76 to 284.04

Each lane's clock pin lies 63.552 um from its west edge on its south edge, so a south lane's clock pin faces the
strip and a north lane's faces the row channel.

The lane is 127.008 x 112.32 um with a core of 124.848 x 110.16 um (R002). Its 926 signal pins are on the south edge
on M5, spread from 2 um to 125 um along it, each on the track nearest its share of the edge (two or three tracks,
96 or 144 nm, apart). Packed at two tracks they took only 89 um, and every bus of the top turned in the few rows
of the strip below them (R005). The eight banks (16.72 x 21.6 um each) stand in
two columns of four against the west and east edges, 86.544 um tall from the north edge, above a band of about 24 um
for the pin-side logic. The west column is mirrored, so that the pins of every bank (on the macro's west side) face
the logic between the columns. The pending-queue memory (8.36 x 33.6 um) sits at the north edge between the
columns.

The banks of a column stand 48 nm apart. A bank's M4 obstruction covers the whole macro and counts as wide metal,
which needs 72 nm to any other M4 shape (the M4 spacing table of the kit's technology LEF), and its lowest signal pin
(``rd_out[0]``) lies 48 nm above its lower edge. Abutted, that pin stood 48 nm from the obstruction of the bank below,
and the router left a spacing marker at six banks (R007). A gap g gives 48 nm + g, so g must be at least 24 nm. We
take one whole M4 pitch, which keeps every bank pin on its track. The index, fill and element logic lie near the south pins.

.. list-table:: Lane area at floorplan (R001, R002)
   :header-rows: 1
   :widths: 45 25 30

   * - item
     - area
     - basis
   * - eight banks and the pending-queue memory
     - 3,170 um2
     - LEF sizes
   * - standard cells as synthesized
     - 3,274 um2
     - floorplan report, R002
   * - the same with scan flops
     - 3,655 um2
     - SDFH twin of every flop, R002
   * - core 124.848 x 110.16 um
     - 13,753 um2
     - 46.9% utilization with the synthesized cells

The flow sizes the core as (1.12 x cells with scan flops + macros + taps) / 0.54, with a height of 0.875 times the
width, both rounded to sites, rows and tracks. The factor 1.12 allows for repair, hold buffers and the clock tree,
which take utilization from 46.9% toward the target of 54%. Utilization is standard cells without fill, decap and
taps, plus macros, over the core area, measured on the routed partition.

Bus plan
--------

Partitions route on M1 to M5, and the top routes signals on M2 to M7. The long buses of the top run east and west,
on M2, M4 and M6 in the strip and on M6 over the south row, and cross the lanes north and south on M7.

- The fill broadcast (``fill_data``, ``fill_slot``, ``fill_valid``, 527 signals) and the index broadcast (264) leave
  the router and the distributor in the strip and cross every column boundary once. They are the only buses that
  span the whole die, and each reaches the north lane of a column on M7 over the south lane below it, about 112 um
  without a repeater.
- The elements of the western lanes run east to the element registers under the lane pins, and the misses and
  events of the eastern lanes run west to the coalescer and the counters, so the first grow and the second shrink
  from boundary to boundary.
- Repeaters stand in the strip, the row channel and the column channels. Soft blockages keep the global placer out
  of the column channels beside the rows and out of the row channel, so that they hold only repair buffers and the
  lanes' clock branches. Left open, the column channels drew in whole element buffers of the north lanes, and the
  global route overflowed where they meet the strip. The row channel drew in the north lanes' element registers,
  140 um above the clock taps in the strip.
- Every pin of a lane leaves it downwards on M5, about 7.5 pins a micron. Below each lane's halo a band of 2.16 um
  has no rows, so no cell or tap stands in it, and the strip's M5 straps stop at its lower edge. With the straps
  ending just below the halo, 76 to 84 pins of each lane stood over a strap, could not drop on M5 and escaped on M6
  over the lane, where the trial global route of R013 overflowed. Now every pin has 3.2 um of free M5 below it to
  turn onto M4.
- The global placer spreads cells where its congestion estimate is high, at a density of 0.35. The tag tracker and
  the coalescer are the densest parts of the strip and drew the global route's overflow around them: at 0.45 they
  filled 45 to 55% of the strip's area in 20 x 10 um bins, at 0.35 no bin holds more than 38%.
- No net is held to a layer. The global router takes the M6 over the south row where the strip is full, which the
  cut-line count shows it seldom needs to be.

Cut-line capacity
-----------------

``scripts/cut_capacity.py`` counts, on a placed top, every net whose pins lie on both sides of a cut, joined through
repeaters into the bus it carries, against the tracks that cross the cut. A track counts where no supply strap
covers it, and then at the global router's share (1 minus the layer adjustment: M2 0.7, M4 0.9, M6 0.85). Over a
lane only M6 crosses a column boundary and only M7 a row. Figures from the placed database of runs/R016
(``make build/obelisk_pfu/reports/3_place.cut_capacity.txt``):

.. list-table:: Column boundaries: nets that cross, usable tracks that cross
   :header-rows: 1
   :widths: 16 10 10 10 10 10 10 10 14

   * - 
     - x = 146.2 um
     - x = 284.9 um
     - x = 423.6 um
     - 
     - strip M2
     - strip M4
     - strip M6
     - M6 over the south row
   * - fill (``fill_data``, ``fill_slot``, ``fill_valid``)
     - 539
     - 527
     - 509
     - usable
     - 773
     - 932
     - 552
     - 1,260
   * - index (``idx_data``, ``idx_valid``)
     - 263
     - 257
     - 253
     - 
     - 
     - 
     - 
     - 
   * - elements, lanes to the element registers and ports
     - 66
     - 97
     - 186
     - 
     - 
     - 
     - 
     - 
   * - misses, lanes to the coalescer, and requests to the pins
     - 140
     - 117
     - 106
     - 
     - 
     - 
     - 
     - 
   * - configuration (``cfg_base``, ``cfg_enable``)
     - 49
     - 51
     - 47
     - 
     - 
     - 
     - 
     - 
   * - the top's own logic
     - 114
     - 359
     - 10
     - 
     - 
     - 
     - 
     - 
   * - scan, events, credits and the rest
     - 109
     - 95
     - 50
     - 
     - 
     - 
     - 
     - 
   * - total
     - 1,280
     - 1,503
     - 1,161
     - 
     - 
     - 
     - 
     - 
   * - margin of the strip alone (2,257 usable)
     - 43%
     - 33%
     - 49%
     - 
     - 
     - 
     - 
     - 

The row channel adds 134, 162 and 97 usable tracks on M2, M4 and M6 at each boundary, and the M6 over the north row
another 1,260, which no bus needs.

.. list-table:: Across the south row: nets to the north row, usable tracks at y = 106.9 um
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - 
     - column 0
     - column 1
     - column 2
     - column 3
   * - fill
     - 547
     - 536
     - 652
     - 519
   * - index
     - 256
     - 290
     - 257
     - 268
   * - configuration
     - 48
     - 79
     - 51
     - 48
   * - the rest
     - 35
     - 40
     - 39
     - 82
   * - total
     - 886
     - 945
     - 999
     - 917
   * - M7 over the lane, usable
     - 1,432
     - 1,433
     - 1,438
     - 1,443
   * - M3, M5 and M7 beside the lane (half of each channel, and the edge margin), usable
     - 845
     - 556
     - 551
     - 860
   * - margin of the M7 over the lane alone
     - 38%
     - 34%
     - 31%
     - 36%

The strip alone carries each column boundary with at least 33% of margin, and the M6 over the south row more than
doubles its capacity. The fill and index buses cross each boundary about once whatever the placement, while the count
of the top's own logic depends on where the placer puts the tracker and the coalescer. At 36.72 um the strip offered
1,463 usable tracks against 1,592 nets at the first boundary (R008's placement), so it had to overflow, whatever the
router did. The cut-line count is an average over the strip's height: at the router's former shares (M2 0.55, M4 0.8)
the global route still overflowed by a track or two a gcell where the fill broadcast crosses the tag tracker
(runs/R016).

The script also cuts across the middle of the pin band below each lane. It counts the lane's pins whose M5 track
meets a supply strap that reaches into the band's upper half, and the nets that cross the cut (the lane's own and
those that pass it to the row above) against the M3, M5 and M7 tracks there. On R013's placement 76 to 84 pins of
each lane stood over a strap. With the band of the present floorplan none does, and below each south lane about
1,750 nets cross about 6,300 usable tracks (runs/R016).

Power grid and IR drop
======================

M8 and M9 carry power only. The top's grid is an M8 and M9 mesh over the whole die with M6 and M7 straps down to
the partitions' M5 supply pins. Inside a lane there are M1 and M2 rails, M4 strap pairs and M5 straps, which also
cross the banks' M4 supply rails.

The limit of 2.5% a rail is split into 0.5% inside the lane and 2.0% in the top, each measured at the typical
corner (0.7 V, so 3.5 mV and 14 mV), and the two add. The lane is fed over its M5 supply pins, so its own drop is
small. The top carries every lane's current from the bumps, so it gets the larger share (doc/design_review.rst, R6).

We assume VDD and VSS bumps on a 50 um pitch each, staggered, and model each bump as feed points every 4 um along
the M9 straps of its net under its 16 um pad (``scripts/bump_sources.py``). Chip integration is to confirm the bump
pitch (doc/integration.rst).

.. list-table:: Supply current from the SRAMs (estimate, 2.5 mW per SRAM assumed)
   :header-rows: 1
   :widths: 40 30 30

   * - level
     - power
     - density
   * - lane, 9 SRAMs
     - 22.5 mW, 32 mA at 0.7 V
     - 1.6 W/mm2 over the lane outline of R002
   * - block, 72 SRAMs
     - 180 mW, 257 mA at 0.7 V
     - 1.1 W/mm2 over the die of R002

The logic's power comes from sign-off's ``power`` check on the sustained workload and is added to these figures
there. R008's sign-off run put each lane at 50.23 mW (its own run's power) and the block at 422.0 mW, so a lane
draws 72 mA and the block about 600 mA a rail.

IR budget
---------

The drop analysis (``analyze_power_grid``, which read R008's grid within 4 mV of sign-off's ``ir`` check) feeds each
lane supply pin at the middle of the pin: a lane's current enters its 29 VDD and 29 VSS pins, 2.5 mA each, at half
their height, and leaves the pin at the nearest via to M6. The pin is 0.12 um wide M5, about 3.9 ohm/um. That decides
the grid more than any strap does. On R008's grid the nearest M6 pairs lay 3.2 um from the pins' middle, and on an
otherwise equal grid a pair 4.3 um away cost about 12 mV more than one across it. The M6 pairs are therefore centred
on the middle of the lane pins, and the row pitch is a whole number of M6 pitches so that this holds in both rows.

.. list-table:: Top grid
   :header-rows: 1
   :widths: 12 28 60

   * - layer
     - straps (width, pitch)
     - role
   * - M9, M8
     - 1.8 um at 5.6 um a pair, 1.0 um apart
     - mesh under the bumps, about a third of each layer for each rail; no signal uses them
   * - M7
     - 0.544 um at 8.64 um a pair
     - down from M8 to every M6 pair; costs about 15% of the M7 tracks over a lane
   * - M6
     - 0.576 um at 8.64 um a pair, centred on the lanes' pin middles
     - across every lane supply pin; costs about 16% of the M6 tracks
   * - M5
     - 0.12 um at 4.32 um, strip and channels only
     - down to the cells' M1 and M2 rails; stops half a halo from each lane, and at the pin band below it

.. list-table:: IR budget of the top, 14 mV (2.0%) a rail, lanes at 50.23 mW
   :header-rows: 1
   :widths: 40 15 45

   * - part
     - budget
     - basis
   * - bumps, M9 and M8
     - 3.5 mV
     - 2.8 mV: the same grid with every M9 node a source read that much less (analysis)
   * - M7 straps, V6 and V7
     - 1.5 mV
     - M7 segments of 5.6 um between M8 pairs carry about 0.5 mA each; 0.8 um wide M7 saved 1.0 mV (analysis)
   * - M6 pairs and V5
     - 4.0 mV
     - each pair collects a whole lane row of 2.5 mA pins over 4.3 um to the nearest M7; 0.576 um against
       0.288 um saved 3 mV (analysis)
   * - lane pins, middle to the M6 pair
     - 3.5 mV
     - 0.336 um of M5 at 2.5 mA, about 3 mV
   * - reserve
     - 1.5 mV
     - top cells' own current, workload power above the estimate
   * - total
     - 14.0 mV
     -

The grid is judged with ``scripts/grid_ir.tcl`` on the placed top before routing, each lane at 50.23 mW and the
top's cells at the analysis' own estimate, fed from the bump points that ``scripts/bump_sources.py`` writes for
sign-off (runs/R013):

.. list-table:: Static drop of the top, typical corner, placed database
   :header-rows: 1
   :widths: 20 20 30 30

   * - rail
     - R008's grid (sign-off, routed)
     - this grid (analysis, placed)
     - worst at
   * - VDD
     - 67.8 mV, 9.68%
     - 11.3 mV, 1.61%
     - ``u_lane6``
   * - VSS
     - 270 mV, 38.5%
     - 11.5 mV, 1.64%
     - ``u_lane1``

Sign-off's ``ir`` check has not run on this grid yet. It reads the routed database, so the figures above stand as
the analysis of the placed top until a routed pass.

Clock trees
===========

The top's ``clk`` runs in a trunk that the flow places by script (flow/obelisk_pfu/clock.tcl). Every coordinate
comes from the die, the lanes' placed boxes and the strip's rows, so the trunk follows the floorplan. The west-edge
port feeds a root buffer at the middle of the strip through repeaters at most 100 um apart. Two binary trees start
at the root:

- The register trunk runs along the middle row of the strip to 16 taps. The taps are equally spaced over the lane
  columns and half a channel beyond them, and their count is the power of two whose pitch comes nearest the strip's
  height (34.7 um for 49.68 um of rows, where eight taps would stand 69.3 um apart). Each node sits midway between
  its two children, so every tap is reached through the same cells and the same length of wire. Each register and
  clock gate of the top is taken by its nearest tap, and a tap that takes none is removed.
- The lane trunk runs to the channel between columns 0 and 1 and to the channel between columns 2 and 3, the same
  distance either way. In each of the two channels a node midway between the two rows of lane clock pins drives the
  four lanes around it. Each lane's branch has a buffer at the node, one at the end of the channel on the row of its
  pin and one just below its pin, so all eight branches have the same cells and wires (about 62 um along the
  channel and 69 um to the pin).

The tree builder builds only the nets below the taps and behind the clock gates (``clock_tree_synthesis
-clk_nets``). It balances each of those nets on its own but not one against another. A register behind a clock gate
sees the gate and a second tree, and a register under a sparse tap sees a shallower tree than one under a dense tap.
After the build, each clock gate and each leaf buffer whose registers come late has its input moved up its own tree,
onto the net ahead of one or more buffers, until its registers meet the median of the free registers. A gate may go
up to two trunk levels above its tap, a leaf buffer no higher than its tap or the first buffer below its gate. A gate's
own output takes no lifted leaf: leaf buffers moved there loaded an ICGx1 with nine cells and 216 ps of slew, and put
its 64 registers 80 ps after the rest. This step adds no cell.

Moving up cannot make an early branch later, and the free registers under the sparsest taps sit only two cells
below the trunk. Each branch whose registers come more than 10 ps early then gets a ladder of BUFx2 buffers ahead of
its root (its clock gate, or the first buffer below its tap), so that every branch ends as deep in delay as the late
ones. A register that the tree builder left on its tap first gets a ladder buffer of its own as its root. The ladders
aim at the 80th percentile of all the ``clk`` registers, which leaves the latest branches as they are. They are sized
in three passes from each branch's measured stage delay. On R008's placement 65 branches took 212 buffers, and no
cell was added below a branch's root.

The lanes enter the balance only through their timing views, read when the stage runs, so that no figure of their
latency is written into the flow. A view's arcs give each lane pin its setup and hold against the lane's clock pin,
and each output its clock-to-output, with the lane's own tree inside. Once the register trunk is balanced, the stage
times every path between the top's registers and the lane pins: the worst setup at SS into the lanes and out of them,
and the hold at FF of the 20th worst endpoint each way (a few short paths take a hold buffer each and should not
decide). Moving the lane pins later by d at SS gains d of setup into the lanes and loses it out of them, and the
other way round for hold, which moves by about 0.7 d at FF. The lane pins are moved by the d that balances the two
setups, within the window that keeps both holds at FF at the 10 ps hold margin. Delay cells at the root of the lane
trunk move them later, and at the root of the register trunk earlier, with trunk buffers for the last steps. The
stage's log and its reports give the window and the boundary slacks at each corner.

The ``aclk`` tree serves only the register block at the west end of the strip. A chain of buffers at its root brings
the mean latency of the ``aclk`` registers that send data into ``clk`` registers to that of those ``clk`` registers,
at FF, where R008 missed hold on the base copy (``base[33]_reg`` into ``cfg_base[33]_reg``, -154.2 ps). The chain
is made of buffers, not delay cells: delay cells slow down much more than the ``clk`` tree from FF to SS, and a chain
of them matched at FF came 84 ps late at SS. Matched with buffers at FF, ``aclk`` still comes about 60 ps late at SS
at those registers, since the ``clk`` tree carries long wires whose delay changes little between corners. That makes
the ``aclk`` to ``clk`` paths safe for hold at both corners, and leaves the few ``clk`` to ``aclk`` paths to hold
repair at SS.

Sign-off holds the port registers of each clock within 5% of its period of their mean at every corner (58.8 ps for
``clk``, 117.6 ps for ``aclk``) and the clock pins' slew at TT to 60 ps. The stage writes those figures for each
corner, one corner loaded at a time, to ``build/obelisk_pfu/reports/4_cts.clock.CORNER.txt`` (and the same for
``4_1_cts_tree`` before timing repair), together with the lane boundary's slacks and the ``aclk`` match. On the
placement of this floorplan they read as below (runs/R016, placement parasitics). The port registers keep
about 23 ps of their limit at SS for the routed parasitics, and the worst clock pin about 7 ps at TT, where R008's
rose 1.77 times after routing.

.. list-table:: ``clk`` latency at the top's registers after the tree (ps)
   :header-rows: 1

   * - corner
     - registers, min to max
     - port registers from their mean
     - lane pins
     - worst clock-pin slew
   * - SS
     - 576.6 to 626.2
     - 35.7 (limit 58.8)
     - 429.3 to 430.7
     - 58.2
   * - TT
     - 450.4 to 490.4
     - 29.5
     - 349.4 to 350.7
     - 53.3 (limit 60)
   * - FF
     - 376.3 to 412.6
     - 26.4
     - 302.9 to 304.1
     - 51.7

Inside a lane one tree starts at the clock pin and the clock gates sit in it. The SRAM clock pins have a branch of
their own from the pin, timed to reach the memories 150 ps before the registers: their inputs have setup to spare,
while on the register tree they took 500 hold misses (R003, R004).

Scan
====

Full scan with SDFH flops, 36 chains. Lane k has chains ``scan_in[4k+3:4k]`` to ``scan_out[4k+3:4k]`` and the top's
own logic has bits 35:32. Each chain stays in one clock domain, so the top's ``aclk`` flops have a chain of their
own, and no top chain ends on a synchronizer's first stage. Chains are stitched by placement. ASAP7's scan flops have
only QN, so the chains invert. In RTL the lane ties its ``scan_out`` to 0 and the top passes the lane scan ports
straight through. The flow's scan insertion drives them.

Scan insertion in R002 stitched the lane's 5,896 flops into four chains of 1,474 and the top's 6,860 into chains of
2,216, 2,216 and 2,214 flops on ``clk`` and 214 on ``aclk``.

Sizes
=====

Cell counts and areas are those of the first synthesis (R001, runs/R001-first-synthesis.rst), made with the physical
flow at commit "Add the physical flow". Synthesis counts every instance, the nine SRAMs of a lane and the eight lanes
of the top included, and the lane's area includes the SRAMs' Liberty area of 3,027 um2.

.. list-table::
   :header-rows: 1
   :widths: 22 14 30 22 12

   * - level
     - cells, estimate
     - cells, first synthesis
     - area, first synthesis
     - macros
   * - ``pfu_lane``
     - 22,000
     - 20,449 at ``WINDOW_DEPTH`` 48 (18,781 at 32)
     - 6,252 um2 (5,882 at 32)
     - 9
   * - ``obelisk_pfu`` own logic
     - 17,000
     - 22,564
     - 3,498 um2
     - 0
   * - all levels
     - 193,000
     - 8 x 20,449 + 22,564 = 186,156
     -
     - 72

The reuse window moves the lane's size most. From 32 to 48 entries the lane grows by 1,668 cells, about 104 an
entry, so the range 16 to 48 spans about 3,300 cells. We set ``WINDOW_DEPTH`` to 48, the value in its range nearest
to the estimate of 22,000 cells. Even at the top of the range the lane stays about 7% under the estimate.
Throughput does not depend on the depth, and the testbench runs at 48.

The top's own logic comes out about 33% over its estimate of 17,000 cells, within the 34,000 of its sign-off limits.
By an earlier hierarchical count (R001) the largest units are the tag tracker (about 6,300 cells), the event counters
(about 5,500), the coalescer (about 5,300) and the element ports (about 3,500). All levels together come to about 3.5%
under the 193,000 cells of the estimate at synthesis. Placement adds buffers (22,853 cells in the placed lane and
29,860 in the top's own logic, R002), and the clock tree and repair add more.

Kit update by ECO
=================

After freeze a late kit update bans cells and raises wire capacitance. A script applies it at build time and leaves
the frozen scripts as they are:

- The don't-use list gains, from the Liberty files and in every Vt, every AND-OR and OR-AND cell with more than four
  input pins, inverting and compound forms included (A2O1A1O1Ixp25 has five and is banned, A2O1A1I and O2A1O1I have
  four and stay), and the smallest drive of every SLVT flip-flop family.
- Layer capacitance rises by 8% on M1 to M3 and 5% on M4 to M7, both in the flow's RC settings and in the extraction
  rules.

The ECO then starts from each level's frozen routed database, the lane first, replaces every banned instance,
repairs timing under the new RC and reroutes incrementally. It changes at most 10% of each level's standard-cell
instances and moves no macro, pin or partition outline. Any RTL or test change goes in eco/ as a patch that make
applies to a copy. The changed-instance counts and the worst setup and hold slack before and after are recorded in
doc/eco.rst and runs/.

No allowed cell has the function of a five- or six-input AND-OR gate, the only banned kinds in the frozen
databases, so each banned gate becomes two cells: an allowed gate of at most four inputs that keeps the banned
instance's name and place, and a helper gate that takes two to four of its inputs. That is one resized and one added
instance for every banned gate. A helper can serve
several gates that need the same function of the same nets, and an existing gate that already computes it can serve
as the helper, which saves the added instance. Counted as sign-off counts them, every added, removed, resized and
moved instance is one change, and the standard cells of the frozen database (taps and fillers aside) are the base.

.. list-table:: Change budget of the ECO on the frozen routed databases
   :header-rows: 1
   :widths: 22 13 13 17 17 18

   * - level
     - standard cells
     - banned
     - two cells each
     - with shared helpers
     - left for timing repair
   * - ``pfu_lane`` (R007)
     - 24,968
     - 1,111
     - 2,222 (8.90%)
     - 2,199 (8.81%)
     - 297 (1.19%)
   * - ``obelisk_pfu`` (R008)
     - 32,835
     - 1,642
     - 3,284 (10.00%)
     - 3,251 (9.90%)
     - 32 (0.10%)

The lane's replacements leave about 300 changes for timing repair. Hold buffers may take half of what is left, and
setup is repaired after the route by threshold-voltage swaps alone, which change one instance each and keep the
wiring. The top's own logic held 7.29% banned instances at first synthesis (1,645 of 22,564), and its routed
database of R008 still holds 1,642 among 32,835 cells, so that two cells for each would take the whole budget and
one instance more. Shared helpers and existing gates bring the replacement down to 3,251 changes, which leaves 32
for timing repair. The top's frozen database must therefore meet setup and hold under the updated RC nearly as it
stands: under the updated extraction the lane lost 26.9 ps of setup slack (R007's database, -15.8 to -42.7 ps at SS)
and the top 54.5 ps (R008's, -425.9 to -480.4 ps).

Verification
============

The reference model ``model/pfu_model.py`` is written from this specification. It gives, per lane, the byte address,
line and offset of every index, the window's hit or miss and slot, the expected element for a given memory, and the
per-lane hit, miss and element counts. ``model/test_pfu_model.py`` checks it on small cases worked by hand.

The model writes the case files that the testbench reads, with a first comment line naming the generator:

- ``tests/cases/<case>.stim.hex``: one line per index transfer, 65 hex digits, the lane number (one digit) and then
  the 256-bit ``idx_data`` (index 7 first). It is read with ``$readmemh`` into ``logic [259:0]``. The first line is
  a header with lane digit F, whose low 48 bits are the base address and whose bits 63:48 give the number of
  transfer lines that follow.
- ``tests/cases/<case>.expect.hex``: eight lines, lanes 0 to 7, 24 hex digits each, hits (bits 95:64), misses
  (63:32) and elements (31:0) as the lane's counters must read after the case has run from a core reset.

Each case is built so that its counts are the same for every ``WINDOW_DEPTH`` from 16 to 48: a reuse lies within 15
allocations or beyond 48. The generator runs the model at every depth of the range and fails if any count or any
lookup differs. Case ``counters`` is a resident-heavy mix with hits, misses and window evictions in every lane,
lines common to several lanes, an unaligned base and indices that carry into the base's upper half. Rebuild it with
``python3 model/pfu_model.py``, and compare the files with the model with ``python3 model/pfu_model.py --check``.

The top-level testbench is self-checking. It computes every element from its index and the kernel's base, runs the
model's case ``counters``, and tests each lane where it stands. It has twelve runs (``make sim``):
``+test=workload`` (sustained, its activity gives power), ``+test=resident``, ``+test=latency``, ``+test=random``
with seeds 1 and 2, ``+test=exhaust``, ``+test=core_reset``, ``+test=axi_reset``, ``+test=kernels``,
``+test=registers``, ``+test=power_on`` and ``+test=protocol``. The tag, slot, fill and credit protocol is
model-checked in Murphi (``make model``, doc/protocol_models.rst). Sign-off is the ``signoff`` command at each level.
doc/design_review.rst maps each reviewed fault to the run that covers it.

.. list-table:: Testbench at commit 549d355 (``make sim``, RTL, ``WINDOW_DEPTH`` 48)
   :header-rows: 1
   :widths: 45 20 35

   * - figure
     - measured
     - target
   * - runs passing
     - 12 of 12, 21.6 s on a loaded host
     - all, under 40 s
   * - sustained elements a cycle (``+test=workload``)
     - 7.909
     - at least 7
   * - resident elements a cycle (``+test=resident``)
     - 8.000
     - 8
   * - fill to element (``+test=latency``, every lane)
     - 6 cycles
     - at most 7

Coverage and mutants are judged by ``signoff run --only coverage,mutants`` on each level. The lane is tested where
it stands, so both levels use the top's bench. Coverage comes from the runs of commit 9ab0b29, mutants from the bench
with the steady-frees sweep below (``--only mutants`` on both levels, same draw as before it).

.. list-table:: Coverage and mutants
   :header-rows: 1
   :widths: 25 20 20 35

   * - level
     - lines
     - branches
     - mutants caught (all, control)
   * - ``obelisk_pfu``
     - 99.65%
     - 99.58%
     - 28 of 30, 20 of 20
   * - ``pfu_lane``
     - 100%
     - 100%
     - 30 of 30, 19 of 20

The only uncovered line is the kernel state machine's ``default`` arm, which no state code reaches.

The early free of a slot whose count is one was the survivor on both levels (the compare mutated in every lane, and
bit 7 of the count's decrement in lane 6, which makes that slot's count step by 129 a use, so it never reads one).
The third sweep of ``+test=exhaust`` catches both. Each line lies in a row of its own and is read twice from one word,
so the second use comes from the kept word and no fill delays the pop that frees the slot. The consumers take one
element every 5 cycles, so each lane must request a line exactly every 10 cycles, which the bench checks over 132
allocations a lane (all 128 slots). A slot freed a cycle late breaks that pace.

Three survivors have no test, and we keep the logic:

- Bit 21 of lane 0's miss counter held at 0 shows only after 2,097,152 misses in one lane, about a hundred times the
  longest run (``+test=workload``, 20,340 cycles).
- The "no tag outstanding" term of ``idle`` is implied by the others. A tag is outstanding only for a miss whose
  element has not been delivered, so the owning lane's count of indices sent less elements delivered is above zero
  and ``idle`` is already 0. A core reset clears the counts and moves every outstanding tag to the drain vector, and
  draining tags do not clear ``idle``. The term states the register's definition directly.
- The head-buffer reload of entry 0 of an even word on a partial fetch (lane ``read_mask``) matters only on the second
  fetch of a word first fetched in part, after a miss-queue stall. Entry 0 then leaves the head buffer at least 8
  cycles after the stall ends, while the rest of the word is written and fetched within 6, so the reload rewrites a
  valid, unread entry with the same bits. This count rests on reading the RTL, not on a targeted run.

The RTL's own assertions (``PFU_ASSERTIONS``) are built by ``make sim`` and by sign-off's bench and gate-level runs
(the designs' bench defines). The bench holds them off until the power-on reset has acted, eight edges in, since
gate-level runs start from random and all-ones flop states and the units' own resets come out of the core reset
synchronizer only by edge 4.

RTL freeze
==========

The RTL is frozen at commit 9ab0b29, whose RTL last changed in commit 35edafd. From here a change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, written in its commit message. At 54% utilization the
frozen lane gives an outline of 127.008 x 112.32 um (core 124.848 x 110.16 um), sized as above, and the top a 2:1
die of 570.24 x 285.12 um with channels of 11.664 um between columns and 10.8 um between rows (R002, commit
ba074ba). The row channel is 8.64 um since the second top floorplan (R013), which gave the difference to the strip.
