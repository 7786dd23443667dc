Release 1.0
===========

Release 1.0 is the run release-1.0: ``make signoff RUN=release-1.0`` in a clean clone of the
repository, with ``build`` linked to an empty folder under ``/var/cache``, then ``signoff run
signoff/trg.toml --record`` and ``signoff run signoff/trg.toml --release`` on its database. The run
started at commit ``bc6079e`` (RTL of ``0348290``). During detailed routing the clone was moved forward
to commit ``d6f9443``, which adds the own checks on bad inputs and the RTL lockstep check and changes
no input of a flow stage, so every stage kept its content stamp and the views, own checks and sign-off
runs ran at ``d6f9443``. The flow ran at 12 threads on a 15-core machine, synthesis to the final
database in 4 hours 15 minutes, of which detailed routing took 3 hours 17 minutes.

The block is **not signed off**. Both sign-off runs end with slack, clocks, electrical and rtl open,
and each of them stands in ``signoff/pending``.

Flow changes in this run
------------------------

Against run full-3 the flow of ``bc6079e`` adds:

- an input buffer on each scan input (buffer_ports passes by ports under case analysis, and the
  functional constraints hold scan_in at 0) and a root buffer on scan_clk;
- hold repair in shift mode at the fast corner, after the tree and after global route;
- slew and capacitance margins of 20% (was 10%) in the repair at global route.

Stages
------

=====================  ===============  ===============  ================================================
stage                  setup SS (ps)    hold FF (ps)     note
=====================  ===============  ===============  ================================================
synthesis              n/a              n/a              56,629 cells, 3 minutes
place                  +5.5             -14.1            58.7% after the scan swap and port buffers
tree, setup repair     -5.6             n/a              clk_core latest 316.1 ps on placement wires
tree, hold repair      -5.6             +1.2             5,567 buffers in func, 51 in shift (+5.0 ps)
global route           -228.2           -55.7            0 overflow, before repair
global route, repair   -36.1            -6.7             3,712 hold buffers in func, 129 in shift
detailed route         n/a              n/a              0 markers after 11 iterations, 702,308 um
final, extracted       -57.8            -1.7             TNS -348.1 ps at SS, 63.4% utilization
=====================  ===============  ===============  ================================================

Detailed routing went 30,272, 6,007, 4,661, 495, 223, 104, 68, 18 and 15 markers, and the router's
stubborn-tile passes cleared the last 15.

Sign-off
--------

The sign-off run inside ``make signoff`` ended ``SIGNOFF OPEN`` with 24 checks passing (record among
them) and rtl, slack, clocks and electrical open; the target itself failed, because the own clock tree
and clock pair checks fail. ``signoff run signoff/trg.toml --record`` ended ``SIGNOFF OPEN``: 23 checks pass and rtl, slack,
clocks and electrical are open on the pending list (lock, frozen, antenna, rebuilt, levels, faults and
record had nothing to judge). Its figures are in ``signoff.csv``.

=============  =======  ===========================================================================
check          result   figure
=============  =======  ===========================================================================
bench          PASS     17 items, 1,000 descriptors per 1,000 cycles, storm run 0 lost edges
coverage       PASS     99.5% of lines, 99.6% of branches
mutants        PASS     86.7% of all mutants, 100% in control
gatesim        PASS     24 items, both netlists
equiv          PASS
rtl            OPEN     305 of 9,339 registers and 2 fire queue RAM inputs not shown equal, behind the
                        727 registers that the check cannot pair (tool row, see signoff/pending)
structure      PASS
crossings      PASS     81 crossings
placement      PASS     63.4% utilization
routing        PASS     0 router markers, 700,126 um of wire
drc            PASS     0 markers judged (36,604 in rules that stock blocks also break)
lvs            PASS
grid, ir       PASS     2.61% static drop (18.3 mV)
power          PASS     87.1 mW at the workload, 60.8 mW of it the macros (an estimate)
slack          OPEN     setup -57.8 ps at SS func (47 endpoints); hold -1.7 ps at FF func (4),
                        -5.6 ps at TT shift (19) and -16.6 ps at FF shift (177)
clocks         OPEN     clock pin slew 103.6 ps at TT on 8 of 9,883 pins
electrical     OPEN     27 slew pins at SS (worst 352.3 ps), one output at 23.5 fF against 23.0 fF;
                        the port buffer item passes
=============  =======  ===========================================================================

The worst setup path is again a bank bit of L4, now in pipeline 0, into the update stage's L5
(``l4_hash_reg[5]`` to ``l5_data_reg[120]``), launched by the index gate's branch. The shift hold misses
start at the intake registers and end at ``l1_key_reg`` of pipeline 1, behind its L1 clock gate. The
flow's own shift session did not see them: with scan_en held at 1 the timer passes no clock through a
clock gate, so the registers behind the gates were untimed there (shift hold +14.1 ps at global
route, and +0.7 ps in the own clock pair table). Sign-off times them. The flow's shift session and the
ECO's shift round now leave scan_en free; no run has used that yet.

The release run ``signoff run signoff/trg.toml --release`` fails, since release bars allow no open
item::

    SIGNOFF FAIL trg (not signed off): 24 passed; failed: rtl, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Own checks
----------

``make own-checks`` ran inside ``make signoff``:

===================  =======  ==================================================================
check                result   figure
===================  =======  ==================================================================
four-state           PASS     synthesized and final netlists, four divider states
SLVT share           PASS     1,502 of 66,822 instances, 2.25%
scan flush           PASS     10 chains, 3,894 shifts
divider demo         PASS     RTL and netlist at SS and FF; the delayed divider flop fails as required
rtl lockstep         PASS     600,000 cycles, 4,798,028 comparisons on final.v
clock tree           FAIL     clk_core 387.6 ps and 115.4 ps of skew at SS func, 8 pins at 106.2 ps
clock pairs          FAIL     clk_core to clk_core setup -57.8 ps at SS, hold -1.7 ps at FF (func)
===================  =======  ==================================================================

The divided trees meet their targets (clk_half 368.1 ps, clk_qtr 236.5 ps at SS, skew 31.6 and 4.2
ps), and so does clk_ring (29.7 ps of skew).

Against run full-3
------------------

================================  ===================  ===================
figure                            full-3               release-1.0
================================  ===================  ===================
setup SS func                     -55.6 ps (74)        -57.8 ps (47)
setup TNS SS func                 -1,032 ps            -348.1 ps
hold FF func                      -10.2 ps (4)         -1.7 ps (4)
hold FF shift                     -32.4 ps (197)       -16.6 ps (177)
slew pins at SS                   27                   27
unbuffered ports                  11                   0
clk_core insertion, skew (SS)     406.6 ps, 133.4 ps   387.6 ps, 115.4 ps
clock pins over 60 ps             23 (147.8 ps)        8 (103.6 ps)
================================  ===================  ===================

The wider slew margin at global route did not lower the slew count after extraction (27 pins in both
runs). Why the repair at global route leaves these pins over after extraction was not analysed in this
run; the ECO's slow round repairs them on the extracted parasitics.

Not run
-------

The ECO stage on this database was started after the release run and is recorded apart from it. The
views, pin order and Liberty comparison were built from this database (``make views``, ``make
pin-order model-compare``); the committed pin order and integration tables name the run.
