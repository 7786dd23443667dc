=============================
Esbjerg-TRG integration notes
=============================

The block ``trg`` is one flat hard macro. In run full-2 its core is 231.174 x 144.450 um and its die
233.334 x 146.610 um, with signal pins on all four edges and the supply on M9. It needs clk_core, clk_ring
and, in test, scan_clk, and it forwards the parser's and the capture controller's clocks itself. The ports,
registers and behaviour are specified in *Esbjerg-TRG interface*, and the structure in *Esbjerg-TRG plan*.

Every timing and power figure that passes through the SRAM macros is an estimate, because their views exist
at the typical corner only. At SS and FF the macros are timed on the typical view with 10% derates, and
their power is the typical view's plus a fixed assumption (see Power).

Hand-off
========

``make views`` builds the hand-off views from the database that ``LAYOUT`` names (the routed database by
default). Each corner is written by an OpenROAD session of its own, so that no corner leaks into another.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``trg.gds``
     - layout, with the SRAM macros as empty cells (their LEF pins only)
   * - ``trg.lef``
     - abstract, with the occupied layers blocked
   * - ``trg.v``
     - netlist without fill and tap cells
   * - ``trg_slow.lib``, ``trg_typical.lib``, ``trg_fast.lib``
     - timing models at SS, TT and FF, one corner each
   * - ``trg_slow.spef``, ``trg_typical.spef``, ``trg_fast.spef``
     - parasitics from the platform's extraction rules. ASAP7 has one rule set, so the three files hold the
       same values
   * - ``trg_func.sdc``, ``trg_shift.sdc``
     - the block's constraints of each mode as read on the routed database, with the reference registers of
       the port delays resolved

The timing models are written from the functional constraints without any port driving cell. Their arcs
therefore start from an ideal edge at the pin, and the top adds its own drivers. Written with the driving
cell on the clock port, every arc would carry that driver's delay, and the top would read the block's hold
better than flat timing does.

The parser and capture ports have no arcs in the models. OpenSTA relates a model arc only to a clock that
is defined on an input port, while the par and cap registers are clocked by clk_half and clk_qtr, which
are generated inside the block. The models also carry an arc from par_clk and from cap_clk to itself, which
OpenSTA drops on reading (warning 1212, timing group from output port), and no arc from clk_core to either
forwarded clock. These ports are held to their budgets instead (see Port budgets), and the
top times the neighbours against the same budgets.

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

- clk_half and clk_qtr come from a divider on clk_core inside the block. par_clk and cap_clk are balanced to
  the port registers of their domains.
- In shift mode par_clk and cap_clk stop low (see Test mode).
- Every core reset pauses par_clk and cap_clk once, for up to four clk_core cycles, a few cycles after rst_core_n
  falls (see *Esbjerg-TRG interface*, section Resets). No phase or period is shortened. Logic of the parser or the
  capture controller that runs on these clocks must accept the pause, or run on clocks of its own.
- The chip SDC should declare par_clk and cap_clk as generated clocks at the block pins, divided by 2 and 4 from
  clk_core.

Clock mux selects
-----------------

Each of the four domains (clk_core, clk_half, clk_qtr and clk_ring) passes a clock mux that test_mode
switches to scan_clk. Case analysis holds test_mode in both modes, so static timing never checks the path
from test_mode to the mux selects. The block releases the divider three to five clk_core cycles after
test_mode falls, and the delay from the source of test_mode to the mux selects must therefore stay under two
clk_core cycles (2 ns), the part inside the block included. That part is measured with test_mode released
and is given under Liberty models and flat timing.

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
- After shift mode, both resets must be applied before functional use. Until then the block runs from the state
  shifted in, and its reset sequencer can start a core reset of its own with rst_core_n high, which pauses par_clk
  and cap_clk once as a core reset does (see *Esbjerg-TRG interface*, section Test mode).
- In a four-state gate-level simulation of the chip the divider flops, which have no reset, stay unknown, and so do
  par_clk, cap_clk and every divided domain, because the hold that clears them cannot become known while
  rst_core_n is low from power-up. Start the flops ``u_clocks/u_divider/h_reg`` and ``q_reg`` at any value, for
  example by forcing their D pins until ``u_clocks/reset_hold_reg`` is known, as the block's own four-state check
  does. Silicon does not need this, because the divider runs from any state. An RTL simulation clears them through
  the hold.

Port budgets
============

A budget is the external delay that the block allows on a port. Every minimum external delay is zero. The
budgets hold at SS (0.63 V, 100 C) with 5% OCV, 3% of the period as setup uncertainty and 8 ps of hold
uncertainty, and the constraints assume a BUFx4_ASAP7_75t_R driving each input and 10 fF on each output.

On the routed database of run full-2, with the block's constraints and the views' SPEF, every port of
functional mode meets its budget at SS and FF (worst hold 36.3 ps at SS and 5.5 ps at FF, on the ring inputs).
In shift mode hold misses at rst_core_n (-38.7 ps at SS) and at cap_data (-46.7 ps at FF). These figures
come from a timing session of each mode and corner that reported the worst path from every input and to
every output. It is not part of the flow.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - ports
     - budget
     - counted from
   * - par0_valid, par0_desc, par1_valid, par1_desc
     - 800 ps in
     - par_clk at the block pin
   * - par0_ready, par1_ready
     - 900 ps out
     - par_clk at the block pin
   * - cap_ready
     - 2.0 ns in
     - cap_clk at the block pin
   * - cap_valid, cap_data
     - 2.2 ns out
     - cap_clk at the block pin
   * - ring_in_valid, ring_in_data
     - 4.5 ns in
     - clk_ring at the mean arrival of the block's clk_ring registers
   * - ring_out_valid, ring_out_data
     - 4.5 ns out
     - clk_ring at the mean arrival of the block's clk_ring registers
   * - rst_core_n, rst_ring_n
     - 1.0 ns, 10 ns to the first synchronizer stage
     - the pin, clock latency ignored, no hold
   * - scan_out (func)
     - 100 ps out
     - clk_core at the mean arrival of the block's clk_core registers
   * - every data port (shift)
     - 3.0 ns in and out
     - scan_clk at the mean arrival of the block's registers

- The neighbours' own clock insertion counts against the par and cap budgets, since these count from the
  forwarded clocks at the block pins.
- The mean arrival is that of the register nearest to it, which the hand-off SDC names in each port delay
  (``-reference_pin``). A top that uses the timing models gives the same ports the clock latency of the
  models' clock tree arcs instead.
- Worst slack per clock pair in both modes at SS and FF, port clocks included, is generated into
  *Esbjerg-TRG clock pairs*.

Liberty models and flat timing
==============================

The timing models were compared with flat timing of the routed block at its ports. Both sides get the same
ports: a BUFx4_ASAP7_75t_R on every input, clocks included, 10 fF on every output, clocks propagated, every
external delay zero from the clock edge at its pin, no uncertainty, and the block's exceptions on the ring
crossing and the resets. Flat timing is the routed database on the views' SPEF in OpenROAD. The model side
is the corner's Liberty under a wrapper in OpenSTA. The difference is the model's slack minus the flat slack,
so a positive difference is a model that reads better than the block. A dash is a relation without a timed
path on that side.

.. Liberty against flat timing: generated by flow/model_compare.py, from here

Worst slack in ps at SS:

======================  ========  ==========  ===========  ==========  =========  ==========  ==========
ports                   clock     setup flat  setup model  difference  hold flat  hold model  difference
======================  ========  ==========  ===========  ==========  =========  ==========  ==========
par0_valid (in)         par_clk   1627.9      -            -           90.9       -           -
par0_desc[*] (in)       par_clk   1652.2      -            -           96.0       -           -
par0_ready (out)        par_clk   1772.1      -            -           131.1      -           -
par1_valid (in)         par_clk   1637.7      -            -           114.5      -           -
par1_desc[*] (in)       par_clk   1682.9      -            -           113.0      -           -
par1_ready (out)        par_clk   1767.4      -            -           134.3      -           -
cap_ready (in)          cap_clk   3500.5      -            -           83.7       -           -
cap_valid (out)         cap_clk   3858.2      -            -           75.2       -           -
cap_data[*] (out)       cap_clk   3804.0      -            -           70.1       -           -
ring_in_valid (in)      clk_ring  9493.4      9535.7       +42.3       -89.2      -77.6       +11.6
ring_in_data[*] (in)    clk_ring  9531.5      9571.7       +40.2       -106.3     -95.7       +10.6
ring_out_valid (out)    clk_ring  9621.3      9614.1       -7.2        322.4      375.4       +53.0
ring_out_data[*] (out)  clk_ring  9602.4      9596.3       -6.1        303.3      355.5       +52.2
rst_core_n (in)         clk_core  877.3       1165.1       +287.8      -          -           -
rst_ring_n (in)         clk_ring  9906.1      10101.8      +195.7      -          -           -
scan_out[*] (out)       clk_core  270.2       358.0        +87.8       460.1      546.0       +85.9
======================  ========  ==========  ===========  ==========  =========  ==========  ==========

Worst slack in ps at FF:

======================  ========  ==========  ===========  ==========  =========  ==========  ==========
ports                   clock     setup flat  setup model  difference  hold flat  hold model  difference
======================  ========  ==========  ===========  ==========  =========  ==========  ==========
par0_valid (in)         par_clk   1798.4      -            -           29.4       -           -
par0_desc[*] (in)       par_clk   1831.5      -            -           37.2       -           -
par0_ready (out)        par_clk   1865.7      -            -           79.3       -           -
par1_valid (in)         par_clk   1804.0      -            -           39.3       -           -
par1_desc[*] (in)       par_clk   1840.0      -            -           41.4       -           -
par1_ready (out)        par_clk   1862.1      -            -           82.7       -           -
cap_ready (in)          cap_clk   3725.8      -            -           35.0       -           -
cap_valid (out)         cap_clk   3922.0      -            -           40.0       -           -
cap_data[*] (out)       cap_clk   3895.1      -            -           38.6       -           -
ring_in_valid (in)      clk_ring  9741.9      9765.9       +24.0       -81.4      -73.7       +7.7
ring_in_data[*] (in)    clk_ring  9763.7      9786.7       +23.0       -89.7      -81.9       +7.8
ring_out_valid (out)    clk_ring  9772.5      9771.4       -1.1        196.6      227.1       +30.5
ring_out_data[*] (out)  clk_ring  9763.6      9762.9       -0.7        189.2      219.4       +30.2
rst_core_n (in)         clk_core  929.5       1134.0       +204.5      -          -           -
rst_ring_n (in)         clk_ring  9953.0      10094.8      +141.8      -          -           -
scan_out[*] (out)       clk_core  549.8       594.3        +44.5       275.3      342.6       +67.3
======================  ========  ==========  ===========  ==========  =========  ==========  ==========

Inside the block, test_mode reaches the clock mux selects 37.1 ps (SS) and 21.0 ps (FF) after its pin, at the
latest, and 6.5 ps (FF) at the earliest.

The tables are generated by ``flow/model_compare.py`` (``make model-compare``) from run release-1.0 (commit
d6f9443).

.. Liberty against flat timing: generated up to here

What the tables show for a top that times the block by its models:

- The parser and capture relations exist on the flat side only (see Hand-off).
- A clock-to-output arc holds one delay, close to the late one, for both setup and hold. The models therefore
  read hold at the ring outputs about 53 ps (SS) and 32 ps (FF) better than flat timing, and at scan_out about
  126 ps and 94 ps better. Hold on paths from the block's outputs needs at least that much margin at the top,
  or flat timing.
- The ring input arcs read setup 44 ps (SS) and 26 ps (FF) better than flat timing, and hold up to 14 ps better.
- The reset arcs credit clock latency that the block's reset constraint ignores, so their setup reads 308 ps
  (rst_core_n) and 233 ps (rst_ring_n) better than flat at SS. The top should bound the wire to the reset pins
  with its own set_max_delay and leave the first synchronizer stage the remainder that flat timing shows.
- The setup of the ring outputs agrees within 6 ps.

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

- The pins on the west and east edges are on M4, those on the north and south edges on M5. Every pin with its
  bit, edge, layer and coordinate is listed in *Esbjerg-TRG pin order*, which is generated from the
  database of the run it names.
- The parser and the capture controller should place their pins in the same order as the block, to keep the
  buses straight.
- Signals inside the block use M1 to M7, and M8 and M9 carry its supply mesh.

Power
=====

- The supply pins are the block's M9 straps (VDD and VSS). The block's grid runs from them through the M8 and M9
  mesh, M5 and M6 straps and M1 and M2 rails.
- The static IR drop limit is 3% of the supply on each rail, counted from the block's M9 pins. The drop of the
  chip grid up to those pins is outside it and adds to it.
- Sign-off run signoff-2 measured 2.70% (18.9 mV of 0.7 V at the typical corner) on the database of run
  full-2. The block thus uses 90% of its share, and 0.30% (2.1 mV) is left.
- The drop and the power add an assumed 4 mW for each of the eight state banks and 2 mW for the fire queue RAM
  (34 mW in all) to the macros' own views. At the workload the block drew 94.4 mW, 60.8 mW of it in the macros.
  Standard-cell power comes from the workload activity. Since the macro views exist at the typical corner only,
  the macro power, and with it the drop, is an estimate.

Test mode
=========

- test_mode is static within a mode and must be glitch-free. In functional mode test_mode and scan_en are low, and
  in shift mode both are high.
- The block switches its four clock muxes on test_mode directly (see Clock mux selects).
- Entry: raise test_mode with scan_clk low and keep clk_core running for at least five cycles, so that the divider
  is held at zero. Then shift with scan_en high. Ten chains run from scan_in[i] to scan_out[i] on the rising edge of
  scan_clk.
- Exit: stop scan_clk low, lower scan_en and test_mode, then apply rst_core_n and rst_ring_n. Logic on par_clk and
  cap_clk must accept one pause after test_mode falls, as it does at a core reset (see Resets).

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
