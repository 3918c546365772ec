=====================
obelisk-pfu interface
=====================

This note specifies what is seen at the ports of ``obelisk_pfu`` and in its registers, and at the pins of the
``pfu_lane`` partition as chip integration sees them. Software writes a base address and sets ``enable``. A DMA then
sends index transfers, each with eight 32-bit indices for one lane, and the block returns one 32-bit element per
index on that lane's element port, in order. Lines that a lane lacks are read over the NoC.

Conventions
===========

- Cycle n is the interval after ``clk`` rising edge n. Counts in ``aclk`` cycles say so.
- A valid/ready transfer takes place at a rising edge at which valid and ready are both high.
- Every output is driven from a register. A sender holds valid and its data steady until the transfer, at every
  valid/ready port of either direction. The only exceptions are the resets. A core reset withdraws
  ``noc_req_valid`` and ``elem_valid``, and an AXI reset withdraws ``axi_bvalid`` and ``axi_rvalid``.
- A ready output (``idx_ready``, AXI) may fall without a transfer.
- A ready input (``noc_req_ready``, ``elem_ready``) acts in the same cycle and may change in any cycle.
- Widths are in bits, and bit 0 is the least significant.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 7 8 8 53

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.176 ns
   * - ``aclk``
     - in
     - 1
     -
     - AXI4-Lite clock, 2.352 ns, rising edges aligned with every second ``clk`` edge
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``aresetn``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``noc_req_valid``
     - out
     - 1
     - ``clk``
     - read request valid
   * - ``noc_req_ready``
     - in
     - 1
     - ``clk``
     - NoC takes the request
   * - ``noc_req_addr``
     - out
     - 42
     - ``clk``
     - line address, byte address bits 47:6
   * - ``noc_req_tag``
     - out
     - 7
     - ``clk``
     - tag that the response returns
   * - ``noc_rsp_valid``
     - in
     - 1
     - ``clk``
     - response valid, no ready (credit based)
   * - ``noc_rsp_tag``
     - in
     - 7
     - ``clk``
     - tag of the request answered
   * - ``noc_rsp_data``
     - in
     - 512
     - ``clk``
     - the 64-byte line, byte b in bits 8b+7:8b
   * - ``noc_rsp_credit``
     - out
     - 1
     - ``clk``
     - one-cycle pulse, one response credit each
   * - ``idx_valid``
     - in
     - 1
     - ``clk``
     - index transfer valid
   * - ``idx_ready``
     - out
     - 1
     - ``clk``
     - block takes the transfer
   * - ``idx_lane``
     - in
     - 3
     - ``clk``
     - lane of the transfer
   * - ``idx_data``
     - in
     - 256
     - ``clk``
     - eight indices, index i in bits 32i+31:32i
   * - ``elem_valid``
     - out
     - 8
     - ``clk``
     - bit k: lane k's element valid
   * - ``elem_ready``
     - in
     - 8
     - ``clk``
     - bit k: lane k's consumer takes the element
   * - ``elem_data``
     - out
     - 256
     - ``clk``
     - lane k's element in bits 32k+31:32k
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - ``aclk``
     - write address channel
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``aclk``
     - write data channel
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - ``aclk``
     - write response channel, always OKAY (0)
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 12
     - ``aclk``
     - read address channel
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``aclk``
     - read data channel, always OKAY (0)
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 36
     - shift
     - chain inputs, bits 4k+3:4k to lane k, bits 35:32 to the top's own chains
   * - ``scan_out``
     - out
     - 36
     - shift
     - chain outputs, same numbering

The port budgets are those of doc/plan.rst, Timing budgets.

Index stream
============

A transfer carries eight indices for lane ``idx_lane``. Index i is ``idx_data[32i+31:32i]`` and the lane processes
them in the order 0 to 7. An index is any 32-bit value. ``idx_ready`` is high only while a kernel runs (see Kernels)
and the distributor has room. The distributor stalls while the addressed lane has no index credit, and a stalled
transfer holds back every lane behind it.

Elements
========

Lane k delivers on ``elem_valid[k]``, ``elem_ready[k]`` and ``elem_data[32k+31:32k]``. Each accepted index gives
exactly one element. A lane's elements leave in the order in which that lane's transfers were accepted, and within a
transfer in index order 0 to 7. There is no order between lanes.

The element for index i is the aligned 32-bit word that holds byte ``A = (base + 4 * i) mod 2^48``, where ``base``
is the base address copied when the kernel started: word ``(A >> 2) & 15`` of line ``A >> 6``, that is
``noc_rsp_data[32e+31:32e]`` with e = ``(A >> 2) & 15``. Memory is little-endian, so bits 7:0 of the element are the
byte at ``A & ~3`` and bits 31:24 the byte at ``(A & ~3) + 3``. Base bits 1:0 are ignored.

``elem_ready`` may stay low for any time. The lane then stops after four elements in the top's buffer, and the
stall spreads back to the index stream.

NoC read requests
=================

``noc_req_addr`` is a line address (byte address bits 47:6) and ``noc_req_tag`` a tag that is neither outstanding nor
draining. At most one request leaves per cycle. A request is taken only by ``noc_req_valid && noc_req_ready``. A
core reset may withdraw a request that has not been taken, and the NoC must not count it.

The same line can be requested more than once with different tags: by two lanes that miss it, or by one lane that
misses it again after it left that lane's window, even while the earlier read is in flight. Each is a separate read
with its own response.

A tag is in one of four states: free, issued (in the request register, not yet taken), outstanding (taken, response
not yet received) and draining (outstanding at a core reset). A free tag is chosen by find-first, the lowest number
first. A request that appears in cycle n carries the lowest tag free in cycle n - 1. A tag whose response is at the
pins in cycle 0 is free from cycle 2, so it can appear from cycle 3.

Coalescer order
---------------

The coalescer has 16 entries, two reserved for each lane. An entry's age is 0 in the cycle after it is written and
grows by one at every edge. Entries written in the same cycle are ordered by lane number, the lowest oldest. In each
cycle at most one entry issues:

1. If entries of the row of the last issued request (line address bits 41:5) are buffered, the oldest of them is
   the candidate.
2. Otherwise the oldest entry is the candidate once its age is 8 or more, or at once when 12 or more entries are
   occupied.
3. The candidate issues when a tag is free and the request register is empty or is being emptied by
   ``noc_req_ready`` in the same cycle.

So the requests of one row leave back to back while any of them remain, and a lone miss waits about eight cycles.
Rows are served in age order. These rules and the find-first tag choice set performance only. No other outcome at
the ports depends on them, and a later revision may change them.

NoC responses and credits
=========================

``noc_rsp_valid`` has no ready: the block takes every response. The NoC sends a response only while it holds a
credit, at most one per cycle, back to back if it has credits. Responses may come in any order. Every request taken
receives exactly one response, except the reads that a power-on reset discards.

The block advertises four credits. After a power-on reset the endpoint holds none, and the block returns four, one a
cycle, in cycles 8, 9, 10 and 11 counted from the first ``clk`` edge that samples ``rst_n`` high. After that, every
response returns its credit on ``noc_rsp_credit`` at most two cycles after it is at the pins, whatever its tag.

A core reset alone neither adds initial credits nor cancels them, so the endpoint's credits, the responses on the
link and the credits that the block still owes always add up to four. If a core reset alone takes effect before the
four initial credits have started, they come in cycles 8 to 11 counted from the first ``clk`` edge that samples
``rst_n`` high after it. Credits that have started, initial or not, continue through a core reset alone.

.. list-table:: Response outcome
   :header-rows: 1
   :widths: 30 70

   * - tag state
     - outcome
   * - outstanding
     - line written into the owning lane's slot, tag freed, credit returned
   * - draining
     - dropped, drain bit cleared, credit returned
   * - free or issued
     - dropped, credit returned, ``tag_error`` set

Registers
=========

AXI4-Lite slave on ``aclk``, 12-bit byte addresses (bits 1:0 ignored), 32-bit registers. Every response is OKAY. An
unmapped address reads 0 and ignores writes. ``axi_wstrb`` selects the bytes written. The write address and data
channels may arrive in either order or together, and the write takes effect before its response.

.. list-table:: Register map
   :header-rows: 1
   :widths: 16 14 10 12 48

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - bit 0 ``enable``
   * - 0x004
     - STATUS
     - RO, W1C
     - see text
     - bit 0 ``idle`` (RO), bit 1 ``tag_error`` (write 1 to clear), bit 2 ``draining`` (RO)
   * - 0x008
     - BASE_LO
     - RW
     - 0
     - base address bits 31:0
   * - 0x00C
     - BASE_HI
     - RW
     - 0
     - bits 15:0 = base address bits 47:32
   * - 0x010
     - ID
     - RO
     - 0x50465501
     - identification
   * - 0x014
     - TAGS
     - RO
     - 0
     - bits 7:0 outstanding tags, bits 15:8 draining tags
   * - 0x100 + 16k
     - HITS_k
     - RO
     - 0
     - lane k lookups that hit, 32 bits, wraps
   * - 0x104 + 16k
     - MISSES_k
     - RO
     - 0
     - lane k lookups that missed and allocated
   * - 0x108 + 16k
     - ELEMENTS_k
     - RO
     - 0
     - lane k elements delivered at the pins (``elem_valid[k] && elem_ready[k]``)
   * - 0x10C + 16k
     - STALLS_k
     - RO
     - 0
     - lane k cycles in which the window stage held an index it could not complete

Bits not listed read 0. k runs from 0 to 7.

- ``idle`` is 1 when the core is not running a kernel and ``enable`` is low, every lane's count of indices sent
  minus elements delivered is zero, the distributor and coalescer are empty and no tag is issued or outstanding.
  Draining tags do not clear it. It reads 0 while ``rst_n`` is asserted.
- ``tag_error`` is set by a response whose tag is free or issued. It is cleared only by writing 1 or by a power-on
  reset. Neither reset alone clears it.
- ``draining`` is 1 while any tag is in the drain vector.
- ``idle``, ``tag_error``, ``draining`` and TAGS follow the port events that change them within three ``clk``
  cycles. A read returns their value at some ``clk`` edge between the address handshake and the data beat, as for
  the counters.
- A lane's lookup hits when its line is among the lines of that lane's last 48 allocations since the kernel
  started (``WINDOW_DEPTH``), and otherwise misses and allocates. Every accepted index is one lookup, so HITS_k plus
  MISSES_k counts the indices that lane k has processed.
- STALLS_k counts the cycles in which lane k's window stage holds an index and cannot complete it. That happens only
  while the lane's pending queue is full (512 entries not yet fetched from its memory, the one in stage W+1
  included; the head buffer and head register hold 6 to 9 more, so 518 to 521 indices wait in the lane), or for a
  miss while the lane's next slot is still in use or its four-entry miss queue is full (doc/plan.rst, Lane
  partition).
- The counters run on ``clk``, count every event, wrap at 2\ :sup:`32` and are cleared by the core reset, not by a
  kernel start or the AXI reset. A read returns the counter's value at some ``clk`` edge between the address
  handshake and the data beat, so the testbench compares counters once the traffic has stopped.
- A write to BASE_LO or BASE_HI changes the base of the next kernel, never the running one.

Kernels
=======

A kernel starts when ``enable`` rises, as seen in the ``clk`` domain. ``idx_ready`` stays low until every lane's
count is zero and the distributor holds nothing. The core then copies BASE, raises ``cfg_enable`` to every lane and
accepts indices from the next cycle.

When ``enable`` falls the core takes no new transfer. The last transfer can be taken at the second ``clk`` edge after
the edge at which ``axi_bvalid`` of the clearing write rises, and ``idx_ready`` is low from that cycle. After an AXI
reset the last transfer can be taken at ``clk`` edge 8 counted from its ``aclk`` edge 0 (Resets). Every transfer
already taken is completed with the base of its kernel, and all its elements are delivered. The software reads
``idle`` before it changes the vector or the base.

If ``enable`` rises again before the drain is over, the new kernel waits for the drain as above. After a core reset
alone with ``enable`` still set, the core starts a new kernel as if ``enable`` had just risen.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two lanes miss one line
     - each allocates its own slot and sends its own request with its own tag. The two reads may leave in either
       order, back to back if they share a row. Each lane receives its own fill
   * - a lane misses a line that left its window while the line is still in flight
     - a second slot, request and tag. Both fills land, each in its own slot
   * - a hit on a line still in flight
     - counted as a hit, no request. The element waits at the head of the pending queue for the fill, and later
       elements of the lane wait behind it
   * - misses of several lanes in one cycle
     - all are taken, each into its lane's own entries, ordered by lane number, lowest oldest
   * - misses of one row
     - issued back to back, oldest first, by the coalescer order above
   * - a fill and a consumer read on one bank in one cycle
     - the fill is written, the read takes place in the next cycle. Elements and their order are unchanged
   * - a fill to the slot of the consumer's kept word
     - the kept word is dropped and the next element of that word is read from the bank
   * - all 128 tags in use (issued, outstanding or draining)
     - no request issues. Misses wait in the coalescer, then in the lanes' miss queues, then the window stage
       stalls. Nothing is lost, and issue resumes with the first tag freed
   * - no response credit at the NoC
     - the NoC waits. A response sent without a credit is outside the protocol
   * - no element credit (``elem_ready`` low)
     - the lane holds its element, then its pending queue and index buffer fill, then ``idx_ready`` falls for every
       lane
   * - no index credit for the addressed lane
     - the distributor stalls the whole index stream until that lane frees an entry
   * - next slot still in use
     - allocation in that lane stalls until the slot's use count is zero
   * - ``enable`` rises
     - the kernel starts once every lane has drained. It takes every BASE write whose ``axi_bvalid`` rises at least
       two ``clk`` edges before ``idx_ready`` rises. A later write belongs to the next kernel
   * - ``enable`` falls
     - transfers already taken complete with their kernel's base, ``idx_ready`` stays low
   * - ``enable`` rises during a drain
     - the new kernel waits for the drain
   * - a BASE write during a kernel
     - takes effect at the next kernel start
   * - an AXI read and write of one register in one cycle
     - the order is free: the read returns the value before or after the write
   * - a response at the edge on which a core reset takes effect
     - it is taken normally: tag freed, credit returned, the fill lost with the lane's state
   * - a request taken at the edge on which a core reset takes effect
     - its tag is outstanding and moves to the drain vector
   * - a response with the tag of the request in the request register, at the pins in the cycle in which
       ``noc_req_valid && noc_req_ready`` takes that request
     - the tag counts as outstanding at that edge: the response's line is written into the owner's slot and the tag
       is freed. The read's own response later finds the tag free and sets ``tag_error``. One cycle earlier the
       response meets an issued tag and is dropped with ``tag_error``
   * - a write of 1 to ``tag_error`` against a response with a free or issued tag
     - a response at the pins before the cycle in which ``axi_bvalid`` of the write rises is cleared by the write. A
       response from that cycle on leaves ``tag_error`` set

Resets
======

A reset pin is asynchronous and passes a two-flop synchronizer, so the block acts on it a few cycles late. Counted
from edge 0, the first ``clk`` edge that samples ``rst_n`` low, the core reset has taken effect by edge 4. From cycle
4 until it ends, ``idx_ready``, ``noc_req_valid`` and ``elem_valid`` are low. Transfers in cycles 0 to 3 count as
before the reset. Counted from the first ``clk`` edge that samples ``rst_n`` high, ``idx_ready``, ``noc_req_valid``
and ``elem_valid`` stay low through cycle 3, and the core logic runs from edge 4.

``aresetn`` acts in the same way on ``aclk`` within two edges. Counted from ``aclk`` edge 0, the first ``aclk`` edge
that samples ``aresetn`` low, ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are
low from ``aclk`` cycle 2 until the reset ends. A response still waiting for its ready is withdrawn and lost. Counted
from the first ``aclk`` edge that samples ``aresetn`` high, the AXI ready signals stay low through ``aclk`` cycle 2 and
can rise in ``aclk`` cycle 3.

``rst_n`` must be held low for at least 8 ``clk`` cycles and ``aresetn`` for at least 4 ``aclk`` cycles. A power-on
reset holds both low together for at least 8 ``clk`` cycles, and its two pins may be released in either order, with
the initial credits counted from the release of ``rst_n``. A reset alone starts only after the other reset has ended
and its logic has left reset: ``rst_n`` may first be sampled low from ``aclk`` edge 3 after the first ``aclk`` edge
that samples ``aresetn`` high, and ``aresetn`` from ``clk`` edge 4 after the first ``clk`` edge that samples ``rst_n``
high. The two are low together only in a power-on reset.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - state
     - ``rst_n`` alone
     - ``aresetn`` alone
     - both (power-on)
   * - lanes, coalescer, distributor, element ports, kernel state
     - cleared, elements and indices in the block lost
     - kept, the core drains as when ``enable`` falls
     - cleared
   * - event counters
     - cleared
     - kept
     - cleared
   * - CTRL, BASE
     - kept
     - defaults (``enable`` falls)
     - defaults
   * - issued tag, request register
     - freed, request withdrawn
     - kept
     - cleared
   * - outstanding tags
     - moved to the drain vector
     - kept
     - cleared, reads discarded by the NoC
   * - drain vector, response front end
     - kept, keeps taking responses and returning credits
     - kept
     - cleared
   * - ``tag_error``
     - kept
     - kept
     - cleared
   * - initial response credits
     - none added. Four still due are sent in cycles 8 to 11 after it
     - none
     - four, cycles 8 to 11 after ``rst_n`` rises
   * - ports held
     - ``idx_ready``, ``noc_req_valid``, ``elem_valid`` low, AXI works
     - AXI ready signals, ``axi_bvalid`` and ``axi_rvalid`` low, core works
     - all of these low

During a core reset alone the response front end keeps working: a draining tag's response is dropped, its drain bit
cleared and its credit returned, and a response with a free tag sets ``tag_error``. A fill on its way from the tag
lookup to a lane belongs to the core and is dropped, so a response whose tag is freed on the edge at which the reset
takes effect never reaches a lane.

An AXI transaction under way when ``aresetn`` falls may get no response, and the AXI manager is reset with the
slave. An access in the first cycle after a reset ends waits for the ready signal like any other.

The NoC endpoint must:

- answer every request taken exactly once, in any order, and treat a withdrawn request as never sent
- keep its credit count through ``rst_n`` alone
- on a power-on reset, be reset with the block, discard this block's reads and set its credits to zero, and be out
  of reset by cycle 8 after ``rst_n`` rises

Scan
====

``scan_en`` is 0 in functional operation. With ``scan_en`` at 1 and both clocks at 100 MHz the 36 chains shift from
``scan_in[n]`` to ``scan_out[n]``. Chain n < 32 lies in lane n / 4 (integer division), chains 32 to 35 in the top.
The chains invert, because the scan flops have only QN. Chain lengths come from scan insertion (doc/plan.rst, Scan).

Lane pins
=========

This is the integration view of ``pfu_lane``. Every output is registered at the pin and every input is registered
at the pin. Flow control uses credits, each standing for one entry of the receiver. A returned credit may be used
from the cycle after its pulse.

.. list-table::
   :header-rows: 1
   :widths: 18 7 8 67

   * - pin
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock, synchronous reset (already registered in the top, registered once more at the pin)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan, ``scan_out`` tied to 0 in RTL
   * - ``fill_valid``
     - in
     - 1
     - fill for this lane, always accepted, in any cycle after the top has taken the miss that allocated its slot
   * - ``fill_slot``
     - in
     - 7
     - slot to write
   * - ``fill_data``
     - in
     - 512
     - line, byte b in bits 8b+7:8b, bank w word in bits 64w+63:64w, element e in bits 32e+31:32e
   * - ``idx_valid``
     - in
     - 1
     - one 256-bit entry this cycle. May be high from the cycle in which ``cfg_enable`` rises
   * - ``idx_data``
     - in
     - 256
     - eight indices, index 0 in bits 31:0
   * - ``idx_credit``
     - out
     - 1
     - pulse per freed index entry. The top starts with three credits
   * - ``miss_valid``
     - out
     - 1
     - miss this cycle, sent only while the lane holds a miss credit. The lane starts with two
   * - ``miss_line``
     - out
     - 42
     - line address
   * - ``miss_slot``
     - out
     - 7
     - slot allocated for the line
   * - ``miss_credit``
     - in
     - 1
     - pulse when the top issues one of this lane's coalescer entries
   * - ``elem_valid``
     - out
     - 1
     - element this cycle, sent only while the lane holds an element credit. The lane starts with four
   * - ``elem_data``
     - out
     - 32
     - element
   * - ``elem_credit``
     - in
     - 1
     - pulse when an element leaves this lane's buffer in the top, a bypass to the output register included
   * - ``cfg_enable``
     - in
     - 1
     - rising edge: clear window, filled bits and kept word, capture ``cfg_base``. Raised only when the lane is
       empty. Falling edge: no action
   * - ``cfg_base``
     - in
     - 48
     - base address of the kernel, taken in the cycle after ``cfg_enable`` rises and steady while ``cfg_enable`` is
       high
   * - ``evt_hit``, ``evt_miss``, ``evt_stall``
     - out
     - 1, 1, 1
     - one-cycle pulses: a lookup that hit, a lookup that missed and allocated, a cycle in which the window stage
       held an index it could not complete. All three are registered from stage W in the same cycle, so at most one
       is high

The top drives ``fill_data``, ``fill_slot``, ``idx_data``, ``cfg_base`` and ``cfg_enable`` to every lane, with one
``fill_valid`` and one ``idx_valid`` per lane.

The top and the lanes leave a core reset on the same edge, and the top sends nothing to a lane before that. In the
first cycle after it every link is idle: the top drives ``fill_valid``, ``idx_valid``, ``miss_credit``,
``elem_credit`` and ``cfg_enable`` low, every lane output is low, and both sides start from their initial credits
(three index credits in the top, two miss credits and four element credits in the lane). ``cfg_enable`` stays low for
at least three cycles, so a lane sees a rising edge after every core reset at which the top starts a kernel.

The lane's stage W stalls as doc/plan.rst, Lane partition, states. Its room checks count the entry in stage W+1 and
give no credit for an entry that leaves in the same cycle, and a slot whose last use pops in cycle t can be allocated
in cycle t + 1. The consumer reads a bank only against an element credit, and a fill written in cycle t lets the head
entry's bank read start in cycle t + 1.
