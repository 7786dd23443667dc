Divided clocks leaving reset and scan shift
===========================================

The divider (``u_clocks/u_divider``) restarts after every core reset hold and after every test-mode
exit. Its edges, and those of clk_half, clk_qtr, par_clk and cap_clk behind it, must stay on clk_core
edges. The own check ``make check-divider-demo`` (``checks/divider_demo.sh``, also part of
``own-checks``) shows this on the RTL and on the routed netlist with SDF delays at SS and FF. We ran it
on the database of run full-2 (``build/rel/final.odb``, ``final.v``, ``final_slow.spef`` and
``final_fast.spef``, RTL ``12f40bb``, flow ``55b99de``) with 3 threads. It took 75 s and 86 s in two runs,
most of it in the two OpenROAD sessions that write the SDF (77 s and 67 s).

How the check works
-------------------

- One OpenROAD session per corner reads the database and its SPEF and writes the SDF, with the port
  drivers and loads of the timing model and no clocks or case analysis, so that both arcs of each clock
  mux get a delay.
- A run of the full netlist under Icarus with delays had not finished 43 ns of simulated time after
  30 minutes, so the check simulates the clock cone cut from the routed netlist: every cell behind par_clk, cap_clk
  and the outputs of ``u_half_mux`` and ``u_qtr_mux``, back to the ports. That is 280 cells and 32
  flops (divider, reset hold line, test-mode synchronizer, reset sequencer, table clear counter, muxes,
  root and delay buffers). The scan inputs of its flops are cut and driven with random bits by the
  bench during shift. No macro lies in the cone.
- Icarus ignores the conditions of conditional arcs, so each pin pair keeps one arc, the slowest of its
  conditions at SS and the fastest at FF. Late values are used at SS and early ones at FF. Icarus also
  misreads an SDF TIMESCALE of 1 ps, so the cone's SDF is written in ns.
- The RTL run uses ``trg_clocks`` and ``trg_reset_ctrl`` wired as in ``trg``, with ``clearing`` held
  low. The hold that restarts the divider starts from rst_core's rise and does not depend on it.

Stimulus
--------

After a power-up reset, each trial enters test mode, shifts two scan_clk cycles, lowers test_mode,
then pulses rst_core_n low for 20 cycles. test_mode's fall and both edges of rst_core_n are placed at
each of the four clk_core cycles of a clk_qtr period (counted from the last cap_clk rise) and at these
points after the clk_core pin edge:

========  =====================================================================================
run       points (ps)
========  =====================================================================================
RTL       0, 1, 250, 500, 750, 999
SS        0, 2, 11, 18, 23, 28, 250, 343, 349, 355, 500, 750, 993
FF        0, 1, 5, 8, 9, 12, 15, 219, 222, 224, 250, 500, 750
========  =====================================================================================

The points besides the quarters are the setup windows (from the clock arrival less the SDF setup, and
less the input wire for a port-driven D) of the divider flops, of the first stage of the test-mode
synchronizer and of the first stage of the rst_core_n synchronizer, whose clock comes through the core
tree (354.9 ps at SS, 222.4 ps at FF). At SS the synchronizer's window starts 7 ps before the pin edge,
hence 993 ps.

Tolerance
---------

An edge passes when it follows a clk_core pin rising edge by the clock's insertion delay within the
window below. The band is the sum of the SDF arcs along the clock's path from the clk_core pin (root
buffer, divider flop clock to output, generated-clock buffers, delay cells or mux, and the wires),
smallest to largest of rise and fall, widened by 25 ps on each side for what the sum leaves out (the
output port wire's rise/fall choice and the merged conditional arcs, each a few ps). The widest window
is 81 ps (par_clk at SS), far inside the 500 ps half period by which a misclocked edge would move.
The RTL has no delays and is held to 1 ps.

Each clock must also keep its high phase (1 cycle for clk_half and par_clk, 2 for clk_qtr and cap_clk),
never shorten a low phase and stay known. clk_qtr must rise only with clk_half, and cap_clk only with par_clk.
clk_half and clk_qtr carry scan_clk in test mode and are judged while test_mode is low.

Results
-------

========  ==========  ==================  ==================  ==================  ==================
run       trials      par_clk             cap_clk             clk_half            clk_qtr
========  ==========  ==================  ==================  ==================  ==================
RTL       24 + 24     1,513 edges, 0 ps   782 edges, 0 ps     1,428 edges, 0 ps   732 edges, 0 ps
SS        52 + 52     341 to 364 ps       307 to 322 ps       136 to 142 ps       139 to 144 ps
SS band               337 to 368 ps       302 to 327 ps       133 to 147 ps       135 to 150 ps
FF        52 + 52     206 to 210 ps       186 to 190 ps       75 to 76 ps         77 ps
FF band               206 to 214 ps       184 to 192 ps       74 to 78 ps         75 to 80 ps
========  ==========  ==================  ==================  ==================  ==================

RTL, SS and FF pass. At SS and FF the netlist saw 3,195 par_clk and 1,668 cap_clk edges, and every
measured offset lies inside the SDF band. On the RTL par_clk and cap_clk stretch a low phase twice a
trial (the restart after test mode and the reset hold, 48 in 24 trials) and clk_half and clk_qtr once
(24). On the netlist the counts are 128 and 76 in 52 trials, so 24 of the 52 test-mode exits are
followed by one more divider hold. The shift loads
random bits into the reset sequencer, which then runs a reset sequence of its own, as the next section
explains. They stretch low phases only and move no edge.

Bad input
---------

The check edits the SS SDF of the cone so that ``u_clocks/u_divider/q_reg`` takes 600 ps from clock to
output, past half a period, and requires that run to fail with a moved cap_clk edge. It does::

    divider demo: FAIL at 72.185 ns (test_mode falls at cycle 0, 0 ps): clk_qtr  rising edge 685.0 ps after the clk_core edge, outside 110 to 174 ps
    divider demo: FAIL at 72.353 ns (test_mode falls at cycle 0, 0 ps): cap_clk  rising edge 853.0 ps after the clk_core edge, outside 277 to 351 ps
    divider demo: cap_clk   1760 edges, offset  853.0 to  865.0 ps (window 277 to 351 ps), 0 low phases stretched
    divider demo: clk_qtr   1627 edges, offset  685.0 to  687.0 ps (window 110 to 174 ps), 0 low phases stretched
    divider demo: FAIL, 3387 failures

The gatesim clocks run
----------------------

Sign-off's gatesim of the routed netlist fails the clocks run from every seed ("cap_clk skipped an
edge (gap 7.000 ns) ... at 1925.500 ns"). We rebuilt that Verilator simulation from its command line,
with the bench and RTL of ``3e1a2e9``, and probed the divider, its holds and the reset sequencer. The
cause is neither the clock tree nor a race in the zero-delay model. It is the scan shift of the first
test-mode visit. The sequencer's flops (``u_reset_ctrl/request_history_reg[*]``, ``u_rst_sync/stage2_reg``,
``state_reg``, ``count_reg``, ``rst_core_reg``) are on the scan chains, and the eight shifts leave ones
in the request history (1110 during the shift). At the first edge after test_mode falls (1915.5 ns)
the sequencer leaves RUN for BLOCK, and four cycles later (1919.5 ns) to RESET, so rst_core rises with rst_core_n high.
``u_clocks/rst_core_last_reg`` and ``reset_start`` start the reset hold, which holds the divider at the
edges from 1921.5 to 1924.5 ns. cap_clk rose at 1918.5 ns and next at 1925.5 ns. The bench accepts a
divider hold only within 20 cycles of a fall of rst_core_n, and the RTL has no scan, so its sequencer
stays in RUN. With scan_en held low in the same netlist simulation the clocks run passes from all four
starts (ones and seeds 1 to 3), and it passes on the synthesized netlist, which has no scan yet.

The netlist is therefore right. The statement of *Esbjerg-TRG plan* (Clocks, Structure) that shifting
cannot reach the divider holds for the hold flops only, because rst_core, which feeds them, comes from a
scanned flop. *Esbjerg-TRG integration notes* (Resets) require both resets after shift mode, and the
pause is the one that a core reset makes anyway. The fix belongs to the bench (apply rst_core_n after each test-mode exit, or accept one reset
hold after it on a scanned netlist) or to the plan's wording. Neither is changed here.

Not checked
-----------

- The full netlist with delays, and the RTL of the whole block (Icarus can't elaborate ``trg_regs``),
  were not simulated. The cone and the clock units stand in for them.
- Timing checks and metastability are not modelled. A change inside a setup window resolves to one
  side, and the sweep covers both.
- The ECO database was not run, since the ECO has not converged.
