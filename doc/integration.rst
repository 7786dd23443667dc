=============================
Esbjerg-TRG integration notes
=============================

The block ``trg`` is one flat hard macro. In run full-2 its core is 231.174 x 144.450 um and its die
233.334 x 146.610 um, with signal pins on all four edges and the supply on M9. It needs clk_core, clk_ring
and, in test, scan_clk, and it forwards the parser's and the capture controller's clocks itself. The ports,
registers and behaviour are specified in *Esbjerg-TRG interface*, and the structure in *Esbjerg-TRG plan*.

Release 1.4 has release 1.3's abstract and function: the same outline, ports, pin shapes, pin places and pin order
(sign-off's frozen table against release 1.3's abstract), and the same behaviour, with change request CR-1 now
built from the RTL. The one change of behaviour is a fix: an enabling PROG_CTRL write reaches L6 one cycle later,
so that a descriptor in flight no longer mixes the old last stage index with the new enable (*Esbjerg-TRG
interface*, section Registers). A chip top that takes release 1.3 takes release 1.4 in its place unchanged. Its
timing views are its own and are rebuilt from its database, and its shift-mode files hold scan_en at the scan
flops' SE pins (see Test mode). Release 1.4 also carries spare cells for metal-only changes (see
*Esbjerg-TRG plan*, section Spare cells), which have no port and no timing at the block's edge.

Every timing and power figure that passes through the SRAM macros is an estimate, because their views exist
at the typical corner only. At SS and FF the macros are timed on the typical view with 10% derates, and
their power is the typical view's plus a fixed assumption (see Power).

Hand-off
========

``make views`` builds the hand-off views from the database that ``LAYOUT`` names, by default the signed-off
one (after the ECO and the threshold-voltage swap). Each corner is written by an OpenROAD session of its own, so that no corner leaks into another.
The interface logic model is cut from the same database by ``flow/ilm.tcl``, also in one session per corner.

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
     - the block's constraints of each mode as read on the database, with the reference registers of
       the port delays resolved. In shift mode scan_en is held at the scan flops' SE pins (see Test mode)
   * - ``trg_ilm.v``
     - interface logic model: the port logic, the boundary registers, their clock network and the side loads
       of every kept net (see Liberty models and flat timing)
   * - ``trg_ilm_slow.spef``, ``trg_ilm_typical.spef``, ``trg_ilm_fast.spef``
     - parasitics of the model's nets, cut from the SPEF of the same corner
   * - ``trg_ilm_slews_slow.tcl``, ``trg_ilm_slews_typical.tcl``, ``trg_ilm_slews_fast.tcl``
     - the block's slews at the model's floating inputs of kept cells, one corner each
   * - ``trg_ilm_func.tcl``, ``trg_ilm_shift.tcl``
     - the block's generated clocks and each mode's case analysis, applied inside the instance that
       ``trg_instance`` names. In shift mode scan_en is held at the model's scan flop SE pins

The timing models are written from the functional constraints without any port driving cell. Their arcs
therefore start from an ideal edge at the pin, and the top adds its own drivers. Written with the driving
cell on the clock port, every arc would carry that driver's delay, and the top would read the block's hold
better than flat timing does.

Each corner's model also carries arcs for the parser and capture ports and the forwarded clocks, which
OpenSTA's model writer leaves out because their registers run on clk_half and clk_qtr, clocks generated
inside the block. ``flow/liberty_ports.tcl`` measures them on flat timing of the block at that corner (the
views' SPEF, clocks propagated, no port driving cell) over three clock transitions, three data transitions
and seven loads, and ``flow/liberty_ports.py`` writes them into the corner's Liberty. Every arc is related to
the rising edge of clk_core at its pin, since OpenSTA relates a model arc only to a clock on an input port.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - pins
     - arc
     - value
   * - par_clk, cap_clk
     - rising_edge
     - clk_core edge to the forwarded clock's edge at the pin
   * - par0_valid, par0_desc, par1_valid, par1_desc, cap_ready
     - setup_rising, hold_rising
     - late data path plus the register's setup less the early clock path, and late clock path plus hold less
       the early data path, both less the reconvergence credit
   * - par0_ready, par1_ready, cap_valid, cap_data
     - rising_edge
     - clk_core edge to the data at the pin
   * - ring_in_valid, ring_in_data
     - setup_rising, hold_rising
     - as the parser inputs, from the clk_ring pin. They replace the model writer's checks, which read setup
       43 ps better than flat timing at SS

The self-arcs that the model writer puts on par_clk and cap_clk (dropped by OpenSTA with warning 1212) are
removed, and scan_out[6] to scan_out[8], which had no arc, get measured ones. par0_desc and par1_desc bits
158 and 159 are not connected inside the block and have no arcs.

A top declares par_clk and cap_clk as generated clocks on the block pins, divided by 2 and 4 from clk_core,
and OpenSTA then takes the forwarded clock arcs as their source latency. The par and cap registers capture
on every second and every fourth clk_core edge, which the library form cannot state, so without exceptions
setup reads one clk_core period pessimistic at the parser ports and three at the capture ports. Hold is not
affected. A top may apply, with the block instance u_trg:

.. code-block:: tcl

   set par_inputs [get_pins {u_trg/par0_valid u_trg/par0_desc[*] u_trg/par1_valid u_trg/par1_desc[*]}]
   set par_outputs [get_pins {u_trg/par0_ready u_trg/par1_ready}]
   set cap_outputs [get_pins {u_trg/cap_valid u_trg/cap_data[*]}]
   set_multicycle_path 2 -setup -end -to $par_inputs
   set_multicycle_path 1 -hold -end -to $par_inputs
   set_multicycle_path 4 -setup -end -to [get_pins u_trg/cap_ready]
   set_multicycle_path 3 -hold -end -to [get_pins u_trg/cap_ready]
   set_multicycle_path 2 -setup -start -from [get_clocks clk_core] -through $par_outputs
   set_multicycle_path 1 -hold -start -from [get_clocks clk_core] -through $par_outputs
   set_multicycle_path 4 -setup -start -from [get_clocks clk_core] -through $cap_outputs
   set_multicycle_path 3 -hold -start -from [get_clocks clk_core] -through $cap_outputs

A clock-to-output arc holds one delay. Each corner therefore has an early model, ``trg_<corner>_early.lib``,
with the early delays of every clock-to-output arc and the hold arcs for an early forwarded clock, which the
top reads with ``read_liberty -min`` after the corner's model. The main model alone carries the forwarded
clock's late-to-early spread in its par and cap arcs, so that its hold stays safe, and reads hold at the
clock-to-output arcs better than flat timing (see the margins under Liberty models and flat timing).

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
- From release 1.2 each SRAM clock pin is clocked at least 45 ps (SS) ahead of its input registers, and each
  parser input passes two delay cells (HB4xp67) ahead of the intake entries, so that neither needs hold padding
  (*Esbjerg-TRG plan*, section Clock latency plan). Both lie inside the block; the views and the timing models
  carry them, and no port budget changes.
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
  at the latest at the 10th rising edge of clk_core after it starts with rst_core_n low. The parser and the capture
  controller must be held in reset, or ignore the ports, over that interval.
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

On the signed-off database of release-1.1, sign-off's slack check times every port against these budgets in
both modes at SS, TT and FF, and passes. Its worst output hold is +14.5 ps (ring_out_data at FF in shift mode)
and its worst output setup +372.6 ps (scan_out at SS in functional mode).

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

We compare two models of the block with flat timing of the routed block at its ports: the Liberty timing
models and an interface logic model (ILM). Every side gets the same ports: a BUFx4_ASAP7_75t_R on every input,
clocks included, 10 fF on every output, clocks propagated, every external delay zero from the clock edge at its
pin, no uncertainty, the block's derates and the block's exceptions of the mode.

- Flat timing is the routed database on the views' SPEF in OpenROAD, with the block's clock definitions and the
  mode's case analysis.
- The Liberty side is the corner's Liberty model under a wrapper in OpenSTA, with the corner's early model read
  by ``read_liberty -min``, and par_clk and cap_clk declared as generated clocks on the wrapper's ports. The
  models are written in functional mode, so in shift mode this side defines scan_clk alone and times nothing.
- The ILM side is the interface logic model under the same wrapper in OpenSTA, read as a top reads it (see
  below), with the block's clock definitions applied inside the instance.

In shift mode every data port is timed against scan_clk, as the shift constraints time it. The parser and
capture outputs are cut there, and the reset pins are bounded to the first synchronizer stages only. The flat
and ILM sides hold scan_en high at the scan flops' SE pins, as the hand-off does, so the scan_en row is measured
with those pins released.

The difference is a model's slack minus the flat slack, so a positive difference is a model that reads better
than the block. A dash is a relation without a timed path on that side. ``make model-compare`` fails when the
ILM misses a relation that flat timing has, or reads one more than 5 ps better than flat timing, and it then
leaves the tables below as they were.

Interface logic model
---------------------

``flow/ilm.tcl`` cuts the routed netlist down to the logic that the ports see. It keeps:

- every cell on a path from an input port to its first register or macro pin, scan_in, scan_en and test_mode
  included, and from the last register or macro to an output port,
- these boundary registers,
- the clock network from clk_core, clk_ring and scan_clk to their clock pins and to par_clk and cap_clk, with the
  divider flops, clock muxes, clock gates and buffers,
- every other cell with an input on a kept net, as a side load with only its pins on kept nets connected, so
  that each kept net carries its full pin capacitance.

scan_en reaches every scan flop, so nearly every register of the block is a boundary register. The internal
logic between registers is what the model drops. For release 1.4 (run release-1.4):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - size
     - block
     - model
   * - cells
     - 60,783
     - 13,294 (21.9%): 3,288 on paths and in the clock network, 9,965 boundary cells (registers, clock gates
       and the fire queue's register file), 41 side loads
   * - nets
     - 61,352
     - 3,889 (6.3%)

Each corner's SPEF is cut from that corner's views SPEF and holds exactly the kept nets. Coupling capacitance to
a net outside the model is grounded on the kept node, as OpenSTA counts it by default. An input of a kept cell
whose net is not kept floats in the model. OpenSTA gives a cell output the worst slew over all its input arcs,
so these 274 pins (release 1.4) carry the slews they have in the block as assigned transitions. Without them the model read
the ring input setup 2.5 ps better than flat timing at SS.

A top reads the model as ``flow/ilm_read.tcl`` does:

1. the corner's ASAP7 Liberty of every threshold flavour (AO, INVBUF, OA, SIMPLE and SEQ), and the
   fakeregfile_64x64 view, which the model keeps as a side load,
2. ``trg_ilm.v`` under the top netlist,
3. the top's own SPEF, then ``trg_ilm_<corner>.spef`` with ``-path`` of the instance,
4. ``trg_ilm_slews_<corner>.tcl`` and ``trg_ilm_<mode>.tcl`` with the Tcl variable ``trg_instance`` set to the
   instance path, after the top has defined clk_core and clk_ring, and in shift mode scan_clk, at the block
   pins.

The mode file creates clk_half, clk_qtr, par_clk and cap_clk inside the instance, sets the mode's case analysis
and, in shift mode, disables the functional legs of the clock muxes. Functional mode holds test_mode, scan_en,
scan_clk and scan_in at the block pins. Shift mode holds test_mode at its pin and scan_en at the SE pins of the
model's scan flops, which the file lists in the Tcl variable ``trg_scan_enable_pins``.

- OpenSTA adds a net of the block's SPEF that reaches a block pin to the network that the top net already has,
  and loses its wire otherwise. The top's SPEF must therefore come first and hold every net at a block pin. The
  comparison's wrapper gives each one a 1 mOhm short. Without it the model read setup at the parser inputs up to
  10 ps better than flat timing at SS.
- OpenSTA starts a clock that is defined on a hierarchical pin at the driver of that pin's net, so par_clk and
  cap_clk leave out the last wire to the block pin. This is the only difference left in the tables, up to 0.9 ps
  at the par ports and 1.9 ps at the cap ports, and it makes their input setup and output hold read that much
  better. Defined on the wrapper's ports instead, both clocks give the flat figures exactly.
- The reader stops when the SPEF names a net or pin that the netlist lacks, or when a net at a block pin is left
  without parasitics.

Comparison
----------

.. Liberty against flat timing: generated by flow/model_compare.py, from here

Worst slack in ps in functional mode at SS:

======================  ========  ======  =======  ==========  ======  ==========  =====  =======  ==========  =====  ==========
                                  setup                                            hold
----------------------  --------  -----------------------------------------------  ---------------------------------------------
ports                   clock     flat    Liberty  difference  ILM     difference  flat   Liberty  difference  ILM    difference
======================  ========  ======  =======  ==========  ======  ==========  =====  =======  ==========  =====  ==========
par0_valid (in)         par_clk   1462.5  462.4    -1000.1     1463.4  +0.9        271.4  272.3    +0.9        270.6  -0.8
par0_desc[*] (in)       par_clk   1634.8  634.6    -1000.2     1635.7  +0.9        96.8   97.8     +1.0        96.0   -0.8
par0_ready (out)        par_clk   1727.7  685.4    -1042.3     1726.9  -0.8        178.5  178.8    +0.3        179.4  +0.9
par1_valid (in)         par_clk   1499.3  499.1    -1000.2     1500.1  +0.8        235.5  236.6    +1.1        234.7  -0.8
par1_desc[*] (in)       par_clk   1643.9  643.8    -1000.1     1644.8  +0.9        111.2  112.3    +1.1        110.4  -0.8
par1_ready (out)        par_clk   1783.2  739.3    -1043.9     1782.4  -0.8        128.5  129.9    +1.4        129.4  +0.9
cap_ready (in)          cap_clk   3540.9  540.2    -3000.7     3542.7  +1.8        95.2   96.8     +1.6        93.6   -1.6
cap_valid (out)         cap_clk   3827.3  790.7    -3036.6     3825.7  -1.6        99.0   99.6     +0.6        100.7  +1.7
cap_data[*] (out)       cap_clk   3810.9  772.9    -3038.0     3809.3  -1.6        64.1   66.5     +2.4        65.9   +1.8
ring_in_valid (in)      clk_ring  9500.4  9500.6   +0.2        9500.4  +0.0        -67.3  -65.9    +1.4        -67.3  +0.0
ring_in_data[*] (in)    clk_ring  9503.3  9503.6   +0.3        9503.3  +0.0        -76.9  -75.7    +1.2        -76.9  +0.0
ring_out_valid (out)    clk_ring  9584.9  9580.0   -4.9        9584.9  +0.0        340.5  342.9    +2.4        340.5  +0.0
ring_out_data[*] (out)  clk_ring  9515.1  9513.4   -1.7        9515.1  +0.0        324.7  326.5    +1.8        324.7  +0.0
rst_core_n (in)         clk_core  949.7   1236.9   +287.2      949.7   +0.0        -      -        -           -      -
rst_ring_n (in)         clk_ring  9844.9  10012.1  +167.2      9844.9  +0.0        -      -        -           -      -
scan_out[*] (out)       clk_core  266.0   278.6    +12.6       266.0   +0.0        467.3  469.5    +2.2        467.3  +0.0
======================  ========  ======  =======  ==========  ======  ==========  =====  =======  ==========  =====  ==========

Worst slack in ps in functional mode at FF:

======================  ========  ======  =======  ==========  ======  ==========  =====  =======  ==========  =====  ==========
                                  setup                                            hold
----------------------  --------  -----------------------------------------------  ---------------------------------------------
ports                   clock     flat    Liberty  difference  ILM     difference  flat   Liberty  difference  ILM    difference
======================  ========  ======  =======  ==========  ======  ==========  =====  =======  ==========  =====  ==========
par0_valid (in)         par_clk   1709.7  709.6    -1000.1     1710.5  +0.8        129.2  129.4    +0.2        128.4  -0.8
par0_desc[*] (in)       par_clk   1813.2  813.1    -1000.1     1814.0  +0.8        28.2   28.6     +0.4        27.4   -0.8
par0_ready (out)        par_clk   1851.9  826.7    -1025.2     1851.2  -0.7        96.5   96.7     +0.2        97.4   +0.9
par1_valid (in)         par_clk   1730.5  730.4    -1000.1     1731.4  +0.9        111.0  111.4    +0.4        110.2  -0.8
par1_desc[*] (in)       par_clk   1822.8  822.6    -1000.2     1823.6  +0.8        37.2   37.6     +0.4        36.4   -0.8
par1_ready (out)        par_clk   1874.7  848.8    -1025.9     1874.0  -0.7        76.0   76.8     +0.8        76.8   +0.8
cap_ready (in)          cap_clk   3755.6  755.2    -3000.4     3757.4  +1.8        41.6   42.2     +0.6        40.0   -1.6
cap_valid (out)         cap_clk   3906.8  885.4    -3021.4     3905.3  -1.5        54.3   54.8     +0.5        56.1   +1.8
cap_data[*] (out)       cap_clk   3899.0  876.8    -3022.2     3897.4  -1.6        35.8   37.0     +1.2        37.5   +1.7
ring_in_valid (in)      clk_ring  9758.3  9758.2   -0.1        9758.3  +0.0        -63.1  -62.4    +0.7        -63.1  +0.0
ring_in_data[*] (in)    clk_ring  9764.9  9764.9   +0.0        9764.9  +0.0        -69.1  -68.5    +0.6        -69.1  +0.0
ring_out_valid (out)    clk_ring  9759.3  9759.0   -0.3        9759.3  +0.0        203.6  204.8    +1.2        203.6  +0.0
ring_out_data[*] (out)  clk_ring  9726.3  9727.6   +1.3        9726.3  +0.0        195.6  196.3    +0.7        195.6  +0.0
rst_core_n (in)         clk_core  975.5   1172.8   +197.3      975.5   +0.0        -      -        -           -      -
rst_ring_n (in)         clk_ring  9901.9  10014.8  +112.9      9901.9  +0.0        -      -        -           -      -
scan_out[*] (out)       clk_core  543.1   554.7    +11.6       543.1   +0.0        277.0  278.1    +1.1        277.0  +0.0
======================  ========  ======  =======  ==========  ======  ==========  =====  =======  ==========  =====  ==========

Worst slack in ps in shift mode at SS:

======================  ========  ======  =======  ==========  ======  ==========  ======  =======  ==========  ======  ==========
                                  setup                                            hold
----------------------  --------  -----------------------------------------------  -----------------------------------------------
ports                   clock     flat    Liberty  difference  ILM     difference  flat    Liberty  difference  ILM     difference
======================  ========  ======  =======  ==========  ======  ==========  ======  =======  ==========  ======  ==========
par0_valid (in)         scan_clk  9722.9  -        -           9722.9  +0.0        32.1    -        -           32.1    +0.0
par0_desc[*] (in)       scan_clk  9895.1  -        -           9895.1  +0.0        -142.5  -        -           -142.5  +0.0
par0_ready (out)        scan_clk  -       -        -           -       -           -       -        -           -       -
par1_valid (in)         scan_clk  9759.6  -        -           9759.6  +0.0        -3.8    -        -           -3.8    +0.0
par1_desc[*] (in)       scan_clk  9904.2  -        -           9904.2  +0.0        -128.1  -        -           -128.1  +0.0
par1_ready (out)        scan_clk  -       -        -           -       -           -       -        -           -       -
cap_ready (in)          scan_clk  9740.0  -        -           9740.0  +0.0        -89.6   -        -           -89.6   +0.0
cap_valid (out)         scan_clk  -       -        -           -       -           -       -        -           -       -
cap_data[*] (out)       scan_clk  -       -        -           -       -           -       -        -           -       -
ring_in_valid (in)      scan_clk  9518.4  -        -           9518.4  +0.0        -89.2   -        -           -89.2   +0.0
ring_in_data[*] (in)    scan_clk  9521.3  -        -           9521.3  +0.0        -98.8   -        -           -98.8   +0.0
ring_out_valid (out)    scan_clk  9563.0  -        -           9563.0  +0.0        358.5   -        -           358.5   +0.0
ring_out_data[*] (out)  scan_clk  9493.2  -        -           9493.2  +0.0        342.6   -        -           342.6   +0.0
rst_core_n (in)         scan_clk  9949.7  -        -           9949.7  +0.0        -       -        -           -       -
rst_ring_n (in)         scan_clk  9844.9  -        -           9844.9  +0.0        -       -        -           -       -
scan_in[*] (in)         scan_clk  9965.3  -        -           9965.3  +0.0        -210.2  -        -           -210.2  +0.0
scan_out[*] (out)       scan_clk  9269.6  -        -           9269.6  +0.0        386.3   -        -           386.3   +0.0
scan_en (in)            scan_clk  8577.6  -        -           8577.6  +0.0        -312.3  -        -           -312.3  +0.0
======================  ========  ======  =======  ==========  ======  ==========  ======  =======  ==========  ======  ==========

Worst slack in ps in shift mode at FF:

======================  ========  =======  =======  ==========  =======  ==========  ======  =======  ==========  ======  ==========
                                  setup                                              hold
----------------------  --------  -------------------------------------------------  -----------------------------------------------
ports                   clock     flat     Liberty  difference  ILM      difference  flat    Liberty  difference  ILM     difference
======================  ========  =======  =======  ==========  =======  ==========  ======  =======  ==========  ======  ==========
par0_valid (in)         scan_clk  9874.6   -        -           9874.6   +0.0        -22.2   -        -           -22.2   +0.0
par0_desc[*] (in)       scan_clk  9978.1   -        -           9978.1   +0.0        -123.2  -        -           -123.2  +0.0
par0_ready (out)        scan_clk  -        -        -           -        -           -       -        -           -       -
par1_valid (in)         scan_clk  9895.5   -        -           9895.5   +0.0        -40.4   -        -           -40.4   +0.0
par1_desc[*] (in)       scan_clk  9987.7   -        -           9987.7   +0.0        -114.2  -        -           -114.2  +0.0
par1_ready (out)        scan_clk  -        -        -           -        -           -       -        -           -       -
cap_ready (in)          scan_clk  9880.7   -        -           9880.7   +0.0        -74.2   -        -           -74.2   +0.0
cap_valid (out)         scan_clk  -        -        -           -        -           -       -        -           -       -
cap_data[*] (out)       scan_clk  -        -        -           -        -           -       -        -           -       -
ring_in_valid (in)      scan_clk  9769.4   -        -           9769.4   +0.0        -76.4   -        -           -76.4   +0.0
ring_in_data[*] (in)    scan_clk  9776.1   -        -           9776.1   +0.0        -82.4   -        -           -82.4   +0.0
ring_out_valid (out)    scan_clk  9746.0   -        -           9746.0   +0.0        214.8   -        -           214.8   +0.0
ring_out_data[*] (out)  scan_clk  9713.0   -        -           9713.0   +0.0        206.8   -        -           206.8   +0.0
rst_core_n (in)         scan_clk  9975.5   -        -           9975.5   +0.0        -       -        -           -       -
rst_ring_n (in)         scan_clk  9901.9   -        -           9901.9   +0.0        -       -        -           -       -
scan_in[*] (in)         scan_clk  10003.6  -        -           10003.6  +0.0        -135.9  -        -           -135.9  +0.0
scan_out[*] (out)       scan_clk  9546.0   -        -           9546.0   +0.0        229.1   -        -           229.1   +0.0
scan_en (in)            scan_clk  9017.6   -        -           9017.6   +0.0        -215.7  -        -           -215.7  +0.0
======================  ========  =======  =======  ==========  =======  ==========  ======  =======  ==========  ======  ==========

Inside the block, test_mode reaches the clock mux selects 37.9 ps (SS) and 21.7 ps (FF) after its pin, at the
latest, and 6.6 ps (FF) at the earliest.

The tables are generated by ``flow/model_compare.py`` (``make model-compare``) from run release-1.4 (commit
dbc2bc3).

.. Liberty against flat timing: generated up to here

What the tables above show (read against run release-1.4's tables):

- The ILM agrees with flat timing at every relation of both modes within 1.8 ps, and exactly outside the par and
  cap ports. A top can time every port on it, shift mode included, where the parser and capture inputs are timed
  against scan_clk on both sides.
- The Liberty models with their early models read hold within 2.4 ps of flat timing at every functional relation,
  the parser and capture ports included. Setup reads at most 1.3 ps better than flat timing, and up to 4.9 ps
  worse at ring_out, except at the reset pins and at scan_out, where it reads 12.6 ps (SS) and 11.6 ps (FF)
  better. Release 1.3's tables read scan_out within 0.2 ps, and the cause of the change was not analysed.
- Setup at the parser and capture ports reads one and three clk_core periods worse than flat timing, because the
  arcs count from every clk_core edge (see Hand-off for the multicycle paths that remove this). At their outputs
  it reads a further 21 to 44 ps worse, which is the forwarded clock's spread that the main model carries.
- The reset arcs credit clock latency that the block's reset constraint ignores. The top should bound the wire
  to the reset pins with its own set_max_delay and leave the first synchronizer stage the remainder that flat
  timing shows.
- The models hold no shift mode relation. A top takes those from the ILM or from flat timing.

Where the Liberty side reads better than flat timing by more than 5 ps, a top that times the block by its models
must add at least this margin (the larger of SS and FF in the tables above):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - ports
     - setup
     - hold
   * - rst_core_n
     - 287 ps
     - none (no hold relation)
   * - rst_ring_n
     - 167 ps
     - none (no hold relation)
   * - scan_out (functional mode)
     - 13 ps
     - none
   * - par_ready, cap_valid, cap_data, ring_out, scan_out, with the main model alone (no early model)
     - none
     - 93 ps at par_ready, 68 ps at cap_valid and cap_data, 49 ps at ring_out, 68 ps at scan_out (run full-6,
       measured without the early model)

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
- Timing shift mode: hold scan_en at 1 at the SE pins of the block's scan flops, as ``trg_shift.sdc`` and
  ``trg_ilm_shift.tcl`` do, and set no case analysis on the block's scan_en pin or on a top net that reaches it.
  OpenSTA passes no clock through a clock gate whose SE input is held at 1, so a constant on the pin would leave
  every register behind a clock gate of the block untimed in shift: the intake entries, the gated pipeline
  registers and the stage words, and scan_in and scan_out where a chain ends on one of them.

What the block expects of its neighbours
========================================

Parser:

- Two valid/ready ports with 160-bit descriptors, transfers on par_clk. par_ready can fall at any time. In the
  first 6 clk_core cycles after rst_core_n falls a transfer can still complete, and its descriptor is discarded.
- Keys normalized so that both directions of a flow give the same 5-tuple.
- Timestamps in ns. For any flow the stamps of the two ports may be out of order by at most R = 4 time units
  (65.5 us). Within a port the time field (bits 29:14) never decreases.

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
- The reset value of SWEEP_INTERVAL gives a 0.25 s pass.
- Release 1.3 adds COUNTER_CTRL at 0x48 (RW, reset 0, bit 0 clear-on-read) and reads ID 0x54524732 ("TRG2");
  release 1.2 and earlier read 0x54524731 ("TRG1") and answer error at 0x48. Addresses 0x49 to 0x7F still answer
  error. With clear-on-read set, a low-word counter read also restarts that counter, so software sums intervals.
  After a ring reset during a clearing read, one interval may be lost. A core reset clears COUNTER_CTRL, so
  software reads it back after each round of interval reads and writes it again if it reads 0 (see *Esbjerg-TRG
  interface*, section Counters).
