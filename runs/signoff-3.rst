Sign-off of run full-3
======================

``signoff run signoff/trg.toml -D build=build/trg -D stage=final -j 8 --record`` on the final database
of run full-3 (RTL of commit ``0348290``, flow of ``b506703``), at commit ``8ecb062``, before any ECO. Verdict
``SIGNOFF FAIL``: 23 checks pass, slack, clocks and electrical are open on the pending list, and gatesim
and rtl fail.

=============  =======  ===========================================================================
check          result   figure or reason
=============  =======  ===========================================================================
lock, design   PASS
bench          PASS     17 items, 1,000 descriptors per 1,000 cycles, storm run 0 lost edges
coverage       PASS     99.5% of lines, 99.6% of branches
mutants        PASS     86.7% of all mutants, 100% in control
gatesim        FAIL     every bench run passes on both netlists; the only failing item asks that the
                        pending row of the clocks and storm failures, which no longer fail, be removed
equiv          PASS
rtl            FAIL     305 of 9,339 registers and 2 fire queue RAM inputs not shown equal to the RTL;
                        see signoff/pending
structure      PASS
crossings      PASS     81 crossings
placement      PASS     63.3% utilization
routing        PASS     0 router markers, 692,766 um of wire
drc            PASS     0 markers judged (36,810 in rules that stock blocks also break)
lvs            PASS
grid, ir       PASS     2.61% static drop (18.3 mV)
power          PASS     87.1 mW at the workload, 60.8 mW of it the macros (an estimate)
slack          OPEN     setup -55.6 ps at SS func (74 endpoints); hold -10.2 ps at FF func (4),
                        -32.4 ps at FF shift (197), output hold in shift at ring_out_data
clocks         OPEN     clock pin slew 147.8 ps at TT on 23 pins
electrical     OPEN     27 slew pins at SS (worst 346.5 ps), 11 scan ports without an input buffer
sdc, constrained, exceptions, corners, parasitics, size, grid, macros, goals  PASS
=============  =======  ===========================================================================

The own checks ran on the same database (``make own-checks LAYOUT=final RUN=full-3``): four-state, SLVT
share (2.26%), scan flush (10 chains) and the divider demonstration pass; the clock tree (clk_core
406.6 ps and 133.4 ps of skew at SS) and the clock pair table fail.

Against signoff-2 the hold misses fell from -68.1 ps (718 endpoints) to -10.2 ps (4) in func mode,
setup from -70.9 ps (133) to -55.6 ps (74), and the slew pins from 157 to 27. The port buffer item of
electrical fails on full-2's netlist too, where scan_clk and the scan inputs are wired the same way.

Not run: the ECO, and sign-off of an ECO database. The views were built from this database after
the run.
