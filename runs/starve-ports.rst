Starve run: transfers at each port against the latency bound
============================================================

The starve run of the bench (``+test=starve``) sends every descriptor of both ports to bank 5 at every par_clk
edge, so that both intake queues stay full. *Esbjerg-TRG interface*, section Parser ports, bounds a descriptor's
way to L6 by 203 clk_core cycles after its transfer under any contention. With parN_valid held high, a port's
queue is full from a transfer at edge e until that descriptor leaves the queue, at most 203 cycles later; the
ready flop counts the freed entry at the first par_clk edge at least one core cycle after that, by e + 205, and the
next transfer comes at the edge after it. So a port goes at most 102 par_clk edges in a row without a transfer. The
run prints each port's transfers and its longest run of edges without one, and fails above 102.

Bad input
---------

The bad input is a copy of ``rtl/`` in which the bank arbiter's round-robin pointer is reset while ``rst`` is low
(``rtl/trg_bank_arbiter.sv``, line 68: ``if (rst)`` made ``if (!(rst))``). The pointer then stays at pipeline 0
out of reset, and pipeline 0 wins every conflict for a bank. Each case below is a clean clone with ``build/`` empty,
run with ``signoff run signoff/trg.toml -j 6 --only design,bench --out build/signoff/bench`` (-j 8 for the first
row).

=========  =========  ================  ===================  ===================  =========================
bench at   RTL        bench verdict     transfers (0 / 1)    longest run (0 / 1)  starve run
=========  =========  ================  ===================  ===================  =========================
dc9d07a    bad copy   17 of 17 passed   not printed          not printed          passed
7ea3794    bad copy   16 of 17 passed   23,897 / 727         1 / 314 edges        failed at 52,879.5 ns
7ea3794    tree's     17 of 17 passed   11,954 / 12,671      3 / 3 edges          passed
=========  =========  ================  ===================  ===================  =========================

On the bad copy no other run fails, and at dc9d07a the starve run counted the low-ready edges of both ports
together: 25,108 of 49,732 edges on the bad copy against 25,107 on the tree's RTL with the bench at 7ea3794.

Where the bad copy breaks the bound
-----------------------------------

A scratch copy of the bench at 7ea3794 (not committed) also printed the figures at the answer to the run's
SWEEP_INTERVAL write, 3,613.3 ns into the run, and counted again from there. On the bad copy, port 1 made 11
transfers before the write, with a longest run of 232 edges, and 716 after it, with a longest run of 314 edges
that ends at 52,879.5 ns. Forced sweep visits, which take pipeline 0's L3 slot with both L2 stages waiting, give
pipeline 1 the bank now and then, but not often enough to keep its port within the bound.

What the check does not judge
-----------------------------

The check bounds a port's longest wait, not the share between the ports: an arbiter that favours one pipeline
but still serves the other within 102 edges passes. The bound of 203 cycles itself is derived in
*Esbjerg-TRG plan*, section Latency under contention; no proof or run measures it.

The check has run on the RTL only. Sign-off's gatesim, which runs the bench on the synthesized and final
netlists, has not run with it: release 1.4's gatesim ran the bench at daaf80c.
