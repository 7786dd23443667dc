Run full-6
==========

Run full-6 is ``make final`` in a clean clone of the repository at commit ``9c91635`` at 12 threads, the
first routed run of the RTL with the intake head defined for every read index (review row R7-1, record
``rtl-depth.rst``). Its flow through the final database is that of run full-5. The ECO stage ran at
commit ``87fddca`` and the threshold-voltage swap stage at ``e242af4`` (``git pull`` in the same clone;
neither changes an earlier stage's inputs). Synthesis to the final database took 1 hour 58 minutes, of
which detailed routing took 1 hour 20 minutes, beside the ECO route of full-5 for its first half hour.

Stages
------

=====================  ===============  ===============  ================================================
stage                  setup SS (ps)    hold FF (ps)     note
=====================  ===============  ===============  ================================================
synthesis              n/a              n/a              57,169 cells (+540 against full-5)
place                  -4.5             -13.8            59% utilization
tree, setup repair     +0.2             n/a              chain hops between leaves 7,662 to 1,015
tree, hold repair      n/a              +3.0             6,513 buffers in func, 21 in shift (+5.1 ps)
global route           -24.6            n/a              0 overflow, 778,592 um of global route
global route, repair   +6.8             +8.8             1,496 hold buffers in func, 87 in shift (+14.9 ps)
detailed route         n/a              n/a              0 markers after 17 iterations, 661,724 um
final, extracted       -16.2            +7.9             TNS -69.4 ps at SS
=====================  ===============  ===============  ================================================

Detailed routing went 26,245, 5,047, 3,836, 808, 297, 227, 222, 136, 116, 103, 26, 12, 12, 8, 1, 1 and
0 markers. The worst setup path of the final database runs from pipeline 1's ``u_front/l5_data_reg[36]``
through a 25-load and a 48-load placement buffer tree, with 100 ps of wire on each, into the flags
stage's ``l6_next_expired_kept_reg[0]``. At FF eleven pins of one 68-load net (driver ``place4611``,
BUFx10) read up to 324.6 ps of slew against 320 ps; the same pins read 309.9 ps at SS. Sign-off's
electrical check, run alone on this database, found the same eleven pins at FF and none at SS or TT.

ECO
---

``make eco`` (commit ``87fddca``) on the final database, at 12 threads:

===============  =====================================  =======  ===============================================
round            figure before, after                   cells    note
===============  =====================================  =======  ===============================================
func, FF         hold +7.9 ps, +13.0 ps                 110      94 hold buffers (margin 13 ps); slew repair at
                                                                 FF found the 68-load net and changed nothing
func, SS         setup -16.2 ps, +3.6 ps                18       5 slew nets buffered; setup repair stopped
                                                                 short of its 10 ps margin
shift, FF        hold +3.2 ps, +13.0 ps                 3
route            n/a                                    131      66,728 nets routed again from their guides
===============  =====================================  =======  ===============================================

A first start of the ECO at commit ``bad8c6a`` was stopped in its route, once the FF slew of the 68-load
net was seen; the rounds were run again with repair at both corners. Detailed routing went 25,931, 4,939,
3,549, 682, 236, 117, 73, 43, 42, 42, 7, 4, 4 and 0 markers in 1 hour 15 minutes (29.5 GB peak),
661,971 um. The ECO database's own report: setup -47.3 ps at SS (TNS -64.0 ps), hold +6.3 ps at FF, and
no pin over its slew or capacitance limit at SS or FF. Setup lost 51 ps between the round's estimate
and extraction on the path of the final database: the wires after ``place4820`` and ``_88415_`` read
128.4 and 123.6 ps routed.

Threshold-voltage swap
----------------------

``make eco-swap`` (commit ``e242af4``) on the ECO database, no wire changed: 89 cells from LVT to SLVT on
the five paths under 5 ps of setup (nine flops, 80 gates and buffers), none for slew, none to RVT. The
checks on the saved database:

===================  ==================
check                result
===================  ==================
setup, SS, func      +5.7 ps
hold, FF, func       +6.3 ps
hold, FF, shift      +6.3 ps
slew and cap, SS     0 pins over
slew and cap, FF     0 pins over
===================  ==================

Own checks and sign-off
-----------------------

``make own-checks LAYOUT=eco_swap RUN=full-6`` and ``signoff run signoff/trg.toml -D build=build/trg -D
stage=eco_swap -j 8 --record`` ran side by side in the clone at commit ``c532f32``, whose pending list
is empty. Four-state, SLVT share (2.26%), clock pairs (no negative slack in either mode at SS or FF),
scan flush (10 chains, 3,894 shifts), the clock tree check, the divider demonstration (and its bad
input failing) and the RTL lockstep check (600,000 cycles) pass. The clock tree check, functional mode:

==========  ==============================  ==============================  =============
domain      insertion SS / TT / FF (ps)     skew SS / TT / FF (ps)          target
==========  ==============================  ==============================  =============
clk_core    290.2 / 232.6 / 204.6           38.6 / 33.6 / 32.4              350, 80
clk_half    385.3 / 301.5 / 258.9           32.2 / 29.3 / 29.1              420, 80
clk_qtr     272.0 / 211.3 / 179.4           11.6 / 10.2 / 9.4               420, 80
clk_ring    192.7 / 151.7 / 131.0           20.5 / 18.5 / 17.5              none, 80
==========  ==============================  ==============================  =============

The worst register clock pin slew is 45.4 ps at SS and 41.6 ps at TT (limit 60 ps at TT).

Sign-off ended::

    SIGNOFF PASS trg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with setup +5.7 ps at SS and hold +6.3 ps at FF (both modes), no pin over a slew or capacitance limit,
rtl passing (10,002 of 10,066 registers proved, 64 L2 hash bits on random runs), 0 DRC markers judged,
LVS, equiv, gatesim (24 items), crossings (81), IR drop 2.61%, power 85.9 mW, 63.0% utilization, and
mutants 26 of 30 (20 of 20 in control). The 18 figures went into ``runs/signoff.csv``.

``make signoff LAYOUT=eco_swap RUN=full-6`` then ran in the same clone at commit ``7d01df1`` (after
``git pull``). Its content stamps found every stage up to date; it built the views, passed the own
checks and ended::

    SIGNOFF PASS trg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with record comparing the figures of the ``--record`` run and passing (20 of 20 items).
