===============================
obelisk-pfu: chip integration
===============================

The block is one hardened macro, ``obelisk_pfu``, of 570.24 x 285.12 um with eight ``pfu_lane`` partitions of
127.008 x 112.32 um inside (both outlines fixed at RTL freeze, doc/plan.rst, Floorplan). Its ports, registers and
reset behaviour are specified in doc/interface.rst, and its floorplan, power grid and clocks in doc/plan.rst. This
note lists what the cluster around it must provide and what it can rely on.

Ports and pins
==============

- South edge, 1,105 pins on M5 at 0.48 um, in the order of the abutting fabric interface from west to east: NoC
  request, NoC response with the data in byte order, index stream, then the element ports of lanes 0 to 7.
- West edge, 183 pins on M4: AXI4-Lite, ``clk``, ``aclk``, ``rst_n``, ``aresetn``, ``scan_en``, ``scan_in[35:0]``,
  ``scan_out[35:0]``.
- Every output leaves a register. Budgets outside the block: NoC 420 ps, elements 530 ps, index stream 590 ps on
  ``clk``, AXI4-Lite 1,290 ps on ``aclk``.

Clocks
======

``clk`` runs at 1.176 ns. ``aclk`` runs at 2.352 ns, divided by two from the same source outside the block, with its
rising edges aligned with every second ``clk`` edge at the block's pins. The block does not synchronize between them
and times the crossings as paths, so the two clocks must reach its pins with that phase and with the skew between
the pins inside the clock uncertainty of the SDC. In scan shift both clock ports run at 10 ns.

Inside the block ``clk`` runs from its pin on the west edge along a placed trunk in the strip to 16 taps, and the
lanes take their branches from the same trunk. ``aclk`` has a tree of its own. The insertion delay from the pin to the registers' clock pins is
below. ``aclk``'s tree is matched to ``clk``'s at the fast corner on the registers where ``aclk`` data enter the
``clk`` domain, so at the slow corner ``aclk`` arrives about 60 ps after ``clk``. The chip's clock tree balances the
``clk`` and ``aclk`` pins to each other as above, and uses the latencies below only to balance the block against
other sinks of the same clock.

.. list-table:: Clock latency from the pin to the top's registers (runs/R016, clock tree stage, placement parasitics)
   :header-rows: 1
   :widths: 25 25 25 25

   * - clock
     - SS (0.63 V, 100 C)
     - TT
     - FF
   * - ``clk``, mean of 6,646 registers
     - 593 ps (577 to 626)
     - 463 ps (450 to 490)
     - 387 ps (376 to 413)
   * - ``aclk``, mean of 214 registers
     - 665 ps (654 to 680)
     - 492 ps (484 to 503)
     - 389 ps (383 to 398)

These figures come before routing and rest on R007's lane views. The routed top of R008, with the earlier tree, had
its registers at 666 to 888 ps at SS, so the routed figures will differ and are given with the top's sign-off.

Resets
======

``rst_n`` and ``aresetn`` are active low and asynchronous at the pin. Hold ``rst_n`` low at least 8 ``clk`` cycles and
``aresetn`` at least 4 ``aclk`` cycles. Asserting both together is the power-on reset, and its two pins may be
released in either order. Each reset may also be asserted alone, with the outcome given in doc/interface.rst, Resets,
but only after the other reset has ended and its logic has left reset, as counted there. The two pins are low
together only in a power-on reset.

An AXI reset withdraws ``axi_bvalid`` and ``axi_rvalid`` with the ready signals within two ``aclk`` edges, so a
response still waiting for its ready is lost. The AXI manager must be reset with the slave. A core reset withdraws
``noc_req_valid`` and ``elem_valid``, and the element consumers must accept that.

NoC endpoint
============

The endpoint must:

- treat a request as taken only when ``noc_req_valid`` and ``noc_req_ready`` are high at one edge, and accept that a
  core reset withdraws a request not yet taken
- answer every request taken exactly once, in any order, with the line in byte order on ``noc_rsp_data``
- send a response only while holding a credit, one a cycle at most (the block advertises four)
- keep its credit count through ``rst_n`` alone, because the block sends no initial credits after a core reset alone
- be reset with the block on a power-on reset, discard this block's reads and set its credits to zero, and be out
  of reset by cycle 8 after ``rst_n`` rises, when the block starts returning its four credits (cycles 8 to 11)
- close the credit loop (credit pulse at the pin to the next response at the pin) within 6 cycles, so that four
  credits carry the 0.5 responses a cycle of the full element rate.

Scan
====

Scan shift runs at 10 ns on both clock ports with ``scan_en`` high. There are 36 chains, each from ``scan_in[n]`` to
``scan_out[n]``, and every chain inverts (the kit's scan flop has only an inverting output).

.. list-table:: Scan chains (as stitched by the flow, runs/R008 and R009)
   :header-rows: 1
   :widths: 30 20 50

   * - chains
     - clock
     - length
   * - 0 to 31, four in each lane (lane k has 4k to 4k+3)
     - ``clk``
     - 1,474 flops each
   * - 32, 33, 34
     - ``clk``
     - 2,216, 2,216 and 2,214 flops
   * - 35
     - ``aclk``
     - 214 flops

Power
=====

VDD and VSS are on M8 and M9 only, and the block's grid is an M8 and M9 mesh over M7 and M6 straps. The IR-drop budget
assumes VDD and VSS bumps on a 50 um pitch each, the VSS array offset by about half a pitch, each bump feeding the M9
straps under its 16 um pad (``scripts/bump_sources.py``). This pitch is to be confirmed by chip integration.

.. list-table:: Supply per rail at 0.7 V (sign-off power of runs/R008, typical corner, sustained workload)
   :header-rows: 1
   :widths: 40 30 30

   * - part
     - power
     - current per rail
   * - one lane
     - 50.23 mW
     - 72 mA
   * - whole block
     - 422.0 mW
     - 603 mA

The memories are modeled with an estimate of 2.5 mW each (doc/plan.rst, Power grid and IR drop), so these figures
are estimates. The R008 layout had router shorts, so its figures stand until a routed top without them is signed
off.

Hand-off views
==============

The hand-off for each level (``pfu_lane`` and ``obelisk_pfu``) is GDS, LEF, Liberty at the slow, typical and fast
corners, the netlist, SPEF at each corner and the SDC of each mode, built by ``make handoff`` after the kit-update
ECO (doc/eco.rst). The state of sign-off for each level is given in the README and in signoff/pending. At this
commit the lane is signed off (R031, SIGNOFF PASS on its rebuilt database) and the top is not: it is being built
again over the lane's views with slew tables, whose detailed route reads -131.1 ps of setup at SS at the northern
lanes' pins (R032). The lane's Liberty views give each input's setup and hold as a table over the pin's slew (10 to
320 ps) and the clock pin's (10 and 80 ps), with the lane's derates; the top's SDC holds the lane pins to 320 ps,
the tables' last point. The clock-to-output arcs are write_timing_model's, at zero slew on the clock pin. No
hand-off view is final yet, since the hand-off follows the kit-update ECO.
