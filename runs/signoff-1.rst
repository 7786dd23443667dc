First full sign-off run
=======================

``signoff run signoff/trg.toml`` on the routed database, GDS and netlist of run route-1, with the RTL of
commit ``de65297`` (the layout predates the reset controller and counter changes of run place-2, so the
run was made from a checkout of that commit with the build folder of route-1). Eight cores; the whole run
took about 18 minutes.

=============  =======  ===========================================================================
check          verdict  figure or first failure
=============  =======  ===========================================================================
design         PASS
bench          PASS     1,000 descriptors per 1,000 cycles
coverage       PASS
mutants        PASS
gatesim        PASS     22 of 22 runs on the synthesized and final netlists
size           PASS     51,460 synthesized cells
equiv, rtl     PASS
structure      FAIL     timestamp bits 31 and 30 of both parser ports unread (now allowed, with reason)
crossings      FAIL     81 crossings unlisted (ring handshake, resets, chain ends; now listed)
placement      PASS     utilization 62.1% after the tree, repair and fill of the route
macros, grid   PASS
routing        PASS     639,801 um of wire, no marker
drc, lvs       PASS     no LVS deck for asap7: wires traced to the cells' pins
power          PASS     87.1 mW (60.8 mW macros, 10.6 mW clock)
ir             PASS     2.24% (15.7 mV) against 3%
corners        PASS
parasitics     PASS
slack          FAIL     setup -106 ps at SS (func), hold -53 ps at FF (func), shift hold -107 ps
clocks         FAIL     clk_core port skew at FF 52.2 ps against 50 ps; clock slew 35.3 ps
electrical     FAIL     114 pins over 320 ps of slew at SS
sdc            FAIL     scan_out delays against the ideal clock (now from the mean arrival)
constrained    PASS
exceptions     PASS
goals          PASS     bench_descriptors_per_kcycle 1,000
record         FAIL     no row in runs/signoff.csv yet
=============  =======  ===========================================================================

Last line::

    SIGNOFF FAIL trg (not signed off): 22 passed; failed: structure, crossings, slack, clocks,
    electrical, sdc, record

Mean clock arrival at SS in functional mode: clk_core 365 ps, clk_half 391 ps, clk_qtr 356 ps, clk_ring
179 ps. The sign-off skew figure (353 ps) counts the divider and test-mode flops at the root together with
the domains' registers.

What followed: the crossing schemes and the unread-input allowance were added to the configuration, the
scan output delays now count from the mean arrival, and every remaining failure is listed in
``signoff/pending``. Timing repair after routing (the ECO stage) has not run yet; its script exists but
has not been exercised on this database. A second run with ``--record`` writes ``runs/signoff.csv``.

Second run, with ``--record`` and the crossing schemes and unread-input allowance added to the
configuration (same layout and RTL)::

    SIGNOFF FAIL trg (not signed off): 24 passed; failed: slack, clocks, electrical, sdc;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Structure and crossings now pass. The four failures are those listed in ``signoff/pending``; the file
was copied into that checkout after the run had started, so the run still reported them as failures
rather than open items. Its figures are in ``runs/signoff.csv``.
