Release 1.1
===========

Release 1.1 is the run release-1.1: the signed-off block built from an empty build folder by ``make
signoff``, judged by the release bars, with views that time every port of the block. It ran in a clean
clone of the repository beside the locked files, with ``build`` linked to an empty folder under
``/var/cache``, at 12 threads on a 15-core machine.

Commits
-------

=========  ==================================================================================================
commit     what ran there
=========  ==================================================================================================
2d67a7b    ``make signoff RUN=release-1.1`` from the empty build folder: synthesis to the threshold-voltage
           swap and its GDS (22:43 to 02:10 UTC). The command was stopped at its first views session, once the
           release commit had landed, so that the views, own checks and sign-off ran once, at that commit.
c11a419    the release commit, reached by ``git pull`` in the same clone. ``make signoff RUN=release-1.1``
           found every stage up to date and built the views, the interface logic model, the own checks and the
           sign-off run; ``signoff run signoff/trg.toml --release`` ran beside it on the same database.
=========  ==================================================================================================

The commits between them (b2e4801, 2b084a4, 1af3230, 4e950e6, 9bc08f8, cae775a, c11a419) change the layout
picture, the lockstep check, the bench's storm run, the proofs, the review table, the views (the interface
logic model, the Liberty arcs of the parser and capture ports and the early models) and the comparison of
the models. None changes an input of a layout stage, so every stage kept its content stamp.

Stages
------

Every figure equals run full-6's, which ran the same flow on the same RTL in stages at three commits.

=====================  ===============  ===============  ==========  ================================================
stage                  setup SS (ps)    hold FF (ps)     time        note
=====================  ===============  ===============  ==========  ================================================
synthesis              n/a              n/a              1 min       57,169 cells
floorplan, place       -4.5             -13.8            8 min       59% utilization
tree and hold repair   +0.2             +3.0             5 min
global route, repair   +6.8             +8.8             8 min       0 overflow
detailed route         n/a              n/a              1 h 43 min  0 markers after 17 iterations, 29.3 GB peak
final, extracted       -16.2            +7.9             2 min       TNS -69.4 ps at SS
ECO                    -47.3            +6.3             1 h 17 min  131 cells, routed again in 1 h 10 min (30.3 GB)
threshold-voltage      +5.7             +6.3             3 min       89 cells to SLVT, 0 pins over their slew or
swap                                                                 capacitance limits at SS or FF
=====================  ===============  ===============  ==========  ================================================

Detailed routing went 26,245, 5,047, 3,836, 808, 297, 227, 222, 136, 116, 103, 26, 12, 12, 8, 1, 1 and 0
markers, and the ECO's route 25,931, 4,939, 3,549, 682, 236, 117, 73, 43, 42, 42, 7, 4, 4 and 0, to
661,971 um of wire. Detailed routing ran beside 3-thread jobs on the same machine and took 23 minutes more
than on full-6. From the empty folder to the swap database took 3 hours 26 minutes.

The signed-off database ``eco_swap.odb`` of this run has the same md5 as run full-6's
(``504773907cba26051b12c002727c3bd8``, as the pin order document records).

Sign-off
--------

``make signoff RUN=release-1.1`` at c11a419 took 55 minutes (9.4 GB peak): the views, the own checks
(below) and the sign-off run in ``build/signoff/trg``, which ended::

    SIGNOFF PASS trg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the target exited 0. Its checks and figures equal those of the release run.

Release run
-----------

``signoff run signoff/trg.toml --release -j 4 --out build/signoff/release`` at c11a419, on the database
that ``stage`` now names by default (``eco_swap``), in 24 minutes::

    SIGNOFF PASS trg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Lock compared the two locked files with the clone's copies and passed. The five checks that read not
applicable gave these reasons: frozen, "the configuration freezes nothing"; antenna, "the kit has no
antenna rules"; rebuilt, "no [[rebuilt]] view is listed"; levels, "no macro is a hardened block with a
gds and no netlist"; faults, "no [[fault]] is listed for this run".

=============  =======  ===========================================================================
check          result   figure
=============  =======  ===========================================================================
lock, design   PASS     2 locked files equal
bench          PASS     17 items, 1,000 descriptors per 1,000 cycles, storm run 0 lost edges
coverage       PASS     99.457% of lines, 99.628% of branches
mutants        PASS     27 of 30 caught (90%), 20 of 20 in control; survivors 5, 12 and 21
gatesim        PASS     24 items, both netlists from three random starts and from all ones
size           PASS     51,553 cells without buffers and ties
equiv          PASS     9,883 registers and 1,256 macro inputs proved equal to the synthesized netlist
rtl            PASS     10,002 of 10,066 registers proved, 64 L2 hash bits on 20,000 random cycles
structure      PASS
crossings      PASS
placement      PASS     check_placement clean, taps within 12.42 um
macros, grid   PASS
routing        PASS     0 router markers, 0 of 67,015 nets open
drc            PASS     0 markers judged (37,949 in 15 rules that stock blocks also break)
lvs            PASS     0 shorts, 0 of 67,017 nets open, 519 port labels
ir             PASS     2.605% static drop (18.2 mV)
power          PASS     85.94 mW at the workload (TT)
corners        PASS
parasitics     PASS
slack          PASS     setup +5.7 ps SS func, +178.1 ps SS shift; hold +6.3 ps FF in both modes,
                        +32.7 ps at SS
clocks         PASS     clock pin slew 41.6 ps at TT; port register skew within every bar
electrical     PASS     0 pins over at SS, TT and FF in both modes (worst 308.0 ps at FF)
sdc            PASS
constrained    PASS
exceptions     PASS
goals          PASS
record         PASS     20 of 20 figures within 2% of runs/signoff.csv
=============  =======  ===========================================================================

The three mutants that survive in sign-off's count each have a test outside its benches: survivor 5 (the
update history's oldest record, review row W-1) the proof update_history, survivor 12 (counter 10's
high-word load) the proof counter_read, which fails with that mutant, and survivor 21 (bit 3 of the
reset request history) the four-state check, which fails on the synthesized netlist of the mutated RTL
(rows R7-7 and R7-8). Sign-off's check does not run those, so its count stays at 27.

Views and models
----------------

``make signoff`` at c11a419 built the views in 30 minutes: the GDS, abstract, netlist, SPEF and SDC of
both modes, each corner's Liberty with the arcs of the parser and capture ports and the forwarded clocks
(``flow/liberty_ports.tcl``, 8 minutes a corner beside the release run) and its early model, and the
interface logic model (14,849 of 65,892 cells, 5,099 of 67,015 nets, half a minute a corner). ``make
model-compare`` on these views (3 minutes) regenerated the tables of the integration notes, section
Liberty models and flat timing. In functional mode at SS and FF:

========================================  ==========================  ==========================
ports                                     Liberty and early model     interface logic model
                                          minus flat (ps)             minus flat (ps)
========================================  ==========================  ==========================
parser inputs, setup / hold               -1,000.2 to -999.8 / +1.2   +0.9 / -0.8
parser outputs, setup / hold              -1,050.0 to -1,026.6 / +4.1 -0.8 / +0.9
capture input, setup / hold               -3,000.9 / +1.6             +1.9 / -1.7
capture outputs, setup / hold             -3,037.8 to -3,021.7 / +1.2 -1.7 / +1.9
ring inputs, setup / hold                 +0.2 / +0.8                 0.0 / 0.0
ring outputs, setup / hold                -8.3 / +1.7                 0.0 / 0.0
scan_out, setup / hold                    +0.2 / +2.2                 0.0 / 0.0
rst_core_n, rst_ring_n, setup             +261.3, +191.8              0.0
========================================  ==========================  ==========================

In shift mode the interface logic model equals flat timing at every relation, and the Liberty models
hold none. The parser and capture setup figures are the one and three clk_core periods that the arcs
cannot leave out (the integration notes give the multicycle paths), and the reset arcs credit clock
latency that the block's constraint ignores. Every other relation agrees within 5 ps.

The layout picture and the pin order were drawn from the same database (``flow/layout_picture.py``
and ``flow/pin_order.tcl`` with RUN=release-1.1).

Own checks
----------

``make own-checks`` ran inside ``make signoff`` at c11a419, on the signed-off database:

===================  =======  ==================================================================
check                result   figure
===================  =======  ==================================================================
four-state           PASS     synthesized and signed-off netlists, four divider states each
SLVT share           PASS     1,486 of 65,883 instances, 2.26%
clock pairs          PASS     no negative slack in either mode at SS or FF (doc/clock_pairs.rst)
scan flush           PASS     10 chains, 3,894 shifts
clock tree           PASS     every domain within its insertion and skew targets, both modes,
                              SS, TT and FF; clock pin slew 45.4 ps at SS, 41.6 ps at TT
divider demo         PASS     RTL and netlist at SS and FF; the delayed divider flop fails as
                              required
rtl lockstep         PASS     3,000,000 cycles, 23,997,192 comparisons, 1,013,257 descriptors,
                              120,534 fire records on eco_swap.v
===================  =======  ==================================================================

The clock tree check in functional mode:

==========  ==============================  ==============================  =============
domain      insertion SS / TT / FF (ps)     skew SS / TT / FF (ps)          target
==========  ==============================  ==============================  =============
clk_core    290.2 / 232.6 / 204.6           38.6 / 33.6 / 32.4              350, 80
clk_half    385.3 / 301.5 / 258.9           32.2 / 29.3 / 29.1              420, 80
clk_qtr     272.0 / 211.3 / 179.4           11.6 / 10.2 / 9.4               420, 80
clk_ring    192.7 / 151.7 / 131.0           20.5 / 18.5 / 17.5              none, 80
==========  ==============================  ==============================  =============

Not run
-------

- The first ``make signoff`` at 2d67a7b was stopped at its first views session, so its views, own checks
  and sign-off did not run at that commit. They ran once, at c11a419, as above.
- ``make model-compare`` and the pin order and picture ran from the release database by their scripts
  (with the release's run name and commit), outside ``make``, beside the sign-off runs.
- ``make check-bad-inputs`` was not run again at the release; the own checks it covers changed only in
  the lockstep check, whose bad input was run when that change was made (record *RTL against the
  netlist in lockstep*).
- The typical corner's models are written but not compared with flat timing.
