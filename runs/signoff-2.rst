Second full sign-off run
========================

``signoff run signoff/trg.toml -D build=build/rel -D stage=final -j 12 --record`` on the final database of
run full-2 (RTL of commit ``12f40bb``), with no ECO. Verdict ``SIGNOFF FAIL``: 24 checks pass, gatesim
fails, and slack, clocks and electrical are open on the pending list.

=============  =======  ===========================================================================
check          result   figure or reason
=============  =======  ===========================================================================
lock, design   PASS
bench          PASS     12 runs, 1,000 descriptors per 1,000 cycles, storm run 0 lost edges
coverage       PASS     99.4% of lines, 99.6% of branches
mutants        PASS     86.7% of all mutants, 100% in control (survivors 5, 12 and 15 listed)
gatesim        FAIL     storm from seed 2 on the synthesized netlist (one par_clk edge lost), clocks
                        run on the routed netlist (a cap_clk edge skipped, 7 ns gap)
equiv, rtl     PASS
structure      PASS
crossings      PASS     81 crossings
placement      PASS
routing        PASS     0 router markers, 691,650 um of wire
drc            PASS     0 markers judged (34,138 in rules that stock blocks also break)
lvs            PASS
grid, ir       PASS     2.70% static drop (18.9 mV)
power          PASS     94.4 mW at the workload, 60.8 mW of it the macros
slack          OPEN     setup -70.9 ps SS func; hold -68.1 ps FF func, -80.4 ps SS shift
clocks         OPEN     clock pin slew 101.6 ps at TT on 7 pins (bar 60 ps)
electrical     OPEN     157 pins over 320 ps of slew at SS, one output at 24.4 fF
sdc            PASS
constrained    PASS
exceptions     PASS     14 exceptions
=============  =======  ===========================================================================

A first run of the same database without ``--record`` also failed crossings and sdc. The chain end of
scan chain 9 is a ring register that a qualified crossing lists, and the qualified entry took its path
to scan_out[9] before the entry for chain ends could. The chain-end entry now comes first. The sdc
check reported that the pending row for the scan output delays no longer failed, and the row was
removed. Both then passed in the recorded run.

Not run: the ECO (see run full-2), and gatesim again after its failures were listed. The hand-off views
(``make views``) were built from the same database after this run.
