=============================
Esbjerg-TRG integration notes
=============================

The block ``trg`` is one flat hard macro of 229.01 x 143.10 um of core at intake depth 4 (the die adds a margin on
each side) with its pins on all four edges and its supply on M9. The outline follows the synthesized area, so it
can still move slightly with the netlist until hand-off. It needs clk_core, clk_ring and, in test, scan_clk, and it
forwards the parser's and the capture controller's clocks itself. The ports, registers and behaviour are specified in
*Esbjerg-TRG interface*, and the structure in *Esbjerg-TRG plan*.

Hand-off
========

The build produces the routed database, GDS, LEF, Liberty, the netlist, SPEF and the SDC of both modes (``func`` and
``shift``), together with the parser and capture pin orders and the table of worst setup and hold per clock pair at
SS and FF. Figures that rest on the SRAM macros' typical-only view are estimates.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - clock
     - from
     - expected
   * - clk_core
     - chip clock unit
     - 1.0 GHz, running whenever the block is used, also during rst_core_n and in shift mode while the divider must
       be held
   * - clk_ring
     - ring clock
     - 100 MHz, asynchronous to clk_core, running during rst_ring_n
   * - scan_clk
     - tester
     - 100 MHz, shift mode only, low while test_mode changes
   * - par_clk
     - this block
     - clk_half (500 MHz) at the pin, rising edges on clk_core edges. The parser clocks its port logic from it
   * - cap_clk
     - this block
     - clk_qtr (250 MHz) at the pin, rising edges on clk_core edges. The capture controller clocks its port logic from
       it

- par_clk and cap_clk are balanced inside the block to the port registers of their domains. The port budgets count
  from these pins, and the neighbours' own clock insertion counts against them.
- In shift mode par_clk and cap_clk stop low (see Test mode).
- Every core reset pauses par_clk and cap_clk once, for up to four clk_core cycles, a few cycles after rst_core_n
  falls (see *Esbjerg-TRG interface*, section Resets). No phase or period is shortened. Logic of the parser or the
  capture controller that runs on these clocks must accept the pause, or run on clocks of its own.
- The chip SDC should declare par_clk and cap_clk as generated clocks at the block pins, divided by 2 and 4 from
  clk_core.

Resets
======

- rst_core_n and rst_ring_n are asynchronous, active low and synchronized inside. They may be asserted in any order
  and together.
- Minimum low times: 16 clk_core cycles for rst_core_n and 4 clk_ring cycles for rst_ring_n, with the clock
  running.
- After rst_core_n rises the parser ports stay not ready for 256 to 270 clk_core cycles (table clear), and ring
  requests to the block answer not ready for the same time plus up to 3 clk_ring cycles.
- At power-up the port flops are random until the first clk_half and clk_qtr edges after the reset has been seen,
  within 8 clk_core cycles of clk_core starting with rst_core_n low. The parser and the capture controller must be
  held in reset, or ignore the ports, over that interval.
- After shift mode, both resets must be applied before functional use.
- In a four-state gate-level simulation of the chip the divider flops, which have no reset, stay unknown, and so do
  par_clk, cap_clk and every divided domain, because the hold that clears them cannot become known while
  rst_core_n is low from power-up. Start the flops ``u_clocks/u_divider/h_reg`` and ``q_reg`` at any value, for
  example by forcing their D pins until ``u_clocks/reset_hold_reg`` is known, as the block's own four-state check
  does. Silicon does not need this, because the divider runs from any state. An RTL simulation clears them through
  the hold.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 15 55 15

   * - edge
     - ports
     - count
   * - west
     - par0 (upper half), par_clk (middle), par1 (lower half)
     - 325
   * - east
     - cap_clk, cap_valid, cap_ready, cap_data (lower half)
     - 67
   * - north
     - ring_in_valid, ring_in_data, ring_out_valid, ring_out_data (west end)
     - 98
   * - south
     - clk_core, clk_ring, scan_clk, rst_core_n, rst_ring_n (middle), test_mode, scan_en, scan_in, scan_out (beside
       them)
     - 27

- The exact pin order of the parser and capture buses is delivered with the LEF, and the parser and capture
  controller should place their pins in the same order to keep the buses straight.
- The timing model assumes an input driven by a BUFx4_ASAP7_75t_R and an output load of 10 fF.
- Signals inside the block use M1 to M7, and M8 and M9 carry its supply mesh.

Power
=====

- The supply pins are the block's M9 straps (VDD and VSS). The block's grid runs from them through the M8 and M9
  mesh, M5 and M6 straps and M1 and M2 rails.
- The static IR drop limit of 3% a rail (18.9 mV at 0.63 V) is the block's share, counted from its M9 pins. The
  drop of the chip grid up to those pins is outside it and adds to it.
- The drop analysis assumes 4 mW for each of the eight state banks and 2 mW for the fire queue RAM. Standard-cell
  power comes from the workload activity.

Test mode
=========

- test_mode is static within a mode and must be glitch-free. In functional mode test_mode and scan_en are low, and
  in shift mode both are high.
- The block switches its four clock muxes on test_mode directly and releases the divider three to five clk_core
  cycles after test_mode falls. The delay from the source of test_mode to the block's mux selects must therefore stay
  under two clk_core cycles (2 ns), the part inside the block included. Timing does not check this path, because
  test_mode is held by case analysis in both modes.
- Entry: raise test_mode with scan_clk low and keep clk_core running for at least five cycles, so that the divider
  is held at zero. Then shift with scan_en high. Ten chains run from scan_in[i] to scan_out[i] on the rising edge of
  scan_clk.
- Exit: stop scan_clk low, lower scan_en and test_mode, then apply rst_core_n and rst_ring_n.

What the block expects of its neighbours
========================================

Parser:

- Two valid/ready ports with 160-bit descriptors, transfers on par_clk. par_ready can fall at any time. In the
  first 6 clk_core cycles after rst_core_n falls a transfer can still complete, and its descriptor is discarded.
- Keys normalized so that both directions of a flow give the same 5-tuple.
- Timestamps in ns. For any flow the stamps of the two ports may be out of order by at most R = 4 time units
  (65.5 us).

Capture controller:

- Transfers on cap_clk, at most one record per cap_clk cycle. cap_valid can fall without a transfer in a core
  reset, and the controller must not treat that as an error.
- Records are dropped and counted when the controller keeps cap_ready low long enough for 66 records to collect
  (the 64-entry fire queue, its read register and cap_data), or when fires come faster than one per cap_clk cycle
  for long.

Ring master:

- One request at a time to this node. A busy response to a request made while another is pending or its response
  waits for a slot, and a not ready response during a reset or the table clear, mean that nothing was done and the
  request may be repeated.
- A ring reset can lose the response of a pending request, which the core may still have performed. A write must be
  repeated or read back after a ring reset.
- Program changes: disable the program, wait until its draining bit clears, write the stages and the last index,
  then enable it.
- SWEEP_INTERVAL must stay at or below 262,000 clk_core cycles. The block accepts any 20-bit value and does not
  check the limit. The reset value gives a 0.25 s pass.
