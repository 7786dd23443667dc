Run metal-eco-trial: a metal-only change on release 1.4's spares
=================================================================

The metal-only change flow (``eco/metal``, plan, section Metal-only changes) was tried on a copy of the swap
database of run record-1.4 (``build/trg/eco_swap.odb``, md5 91d08b5ab8c601014785b34eaabf168e) with a change that
keeps the function. The trial is not a release; its database stays in its own build folder.

The change
----------

``eco/metal/trial_pick.tcl`` chose, among the LVT NAND2 cells within two levels ahead of a counter register's D
pin with one load, at least 150 ps of setup slack through their output at SS in both modes and input nets of at
most eight pins, the one whose three nets have the fewest pins: ``_69348_``, whose output ``_25149_`` feeds
``u_regs/g_counter[3].u_counter/value_reg[2]/D`` (+731.3 ps at SS in functional mode, +9,461.3 ps in shift). The
generated change rebuilds it as AND2 and INV::

    gate and and2 A=pin:_69348_/A B=pin:_69348_/B Y=new:metal_trial_and
    gate inv inv A=new:metal_trial_and Y=pin:_69348_/Y
    disconnect _69348_/Y

The mapper took ``spare_g32_and2`` (1.7 um from the centroid of its input drivers) and ``spare_g32_inv`` (0.4 um)
out of 906 unused spares. ``_69348_`` stays in place with its output open. No flop was used. Five of 60,896 signal
nets changed: the new net, the gate's output net, its two input nets and the group's tie net.

Route
-----

The window was 15.2 x 13.6 um with 1,387 cells and 819 kept nets held as special wiring.

====  ============  =============  ================================================================
pass  keepouts in   router marks   new markers of the spliced database (window check)
====  ============  =============  ================================================================
1     0             0              1: corner spacing on M2 against ``spare_g32_low_gates``
2     1             0              2: corner spacing on M2 and M3 against kept wires
3     3             0              0 (the start database had 0 markers over the window)
====  ============  =============  ================================================================

Times
-----

``eco/metal/trial.sh`` at 12 threads, 10:43 UTC, beside the record run's sign-off and views:

=================================================  ============  ===========
stage                                              time          peak memory
=================================================  ============  ===========
map                                                14 s          0.7 GB
pass 1: crop, window route, splice, check          10, 18, 3, 21 s   2.4 GB
pass 2                                             10, 27, 2, 21 s   2.4 GB
pass 3                                             9, 24, 3, 19 s    2.4 GB
final at SS and FF (``flow/finish.tcl``)           114 s, 53 s   1.4 GB
stream                                             16 s
start database to GDS                              6 min 7 s
=================================================  ============  ===========

A second run with the final scripts (11:16 UTC, the deck stage inside ``run.sh``) took 5 min 52 s to the GDS and
gave a byte-identical database and DEF. The deck over the window (``eco/metal/deck.py``) took 2 min 49 s in that
run and 3 min 20 s by hand after the first.

Own targets:

- no cell moved and base layers unchanged: met (frozen below);
- under 5% of nets rerouted: met, 5 nets (0.008%);
- under 40 minutes from the start database to the GDS at 12 threads: met, 6 min 7 s.

Slack of the chosen paths
-------------------------

Worst setup path through each net's driver, before (the start with its SPEF) and after (the trial's own extracted
SPEF), in ps:

===================  ======  =====  =========  =========
net                  corner  mode   before     after
===================  ======  =====  =========  =========
``_25149_`` output   SS      func   +731.3     +708.3
``_25149_``          SS      shift  +9,461.3   +9,438.3
``_25149_``          FF      func   +846.0     +833.5
``_25149_``          FF      shift  +9,576.0   +9,563.5
``_02803_`` input A  SS      func   +451.7     +448.4
``_02803_``          FF      func   +664.9     +662.8
``_24993_`` input B  SS      func   +377.4     +374.2
``_24993_``          FF      func   +624.8     +622.9
===================  ======  =====  =========  =========

Shift mode times these D pins against scan_clk (10 ns). The block's worst figures stayed those of the start:
setup +19.2 ps at SS, hold +11.4 ps at FF.

Sign-off
--------

``signoff run signoff/trg-metal.toml --only frozen,equiv,rtl,slack,routing,drc,lvs -j 6`` on the trial::

    PASS  equiv        6 of 6 items passed, 196 s
    PASS  slack        36 of 36 items passed, 217 s
    PASS  frozen       5 of 5 items passed, 220 s
    PASS  lvs          7 of 7 items passed, 320 s
    PASS  routing      5 of 5 items passed, 712 s
    PASS  rtl          7 of 7 items passed, 919 s
    PASS  drc          3 of 3 items passed, 995 s
            note: the deck ran on 72 of the die's 360 windows; --seed draws others
    SIGNOFF PARTIAL trg-metal (not signed off): 7 passed

Frozen kept base layers, ports, pins, outline and clock tree: 0 cells added, removed, resized or moved, 5 nets
rerouted. Sign-off's DRC samples 72 windows, which need not hold the change, so the flow's KLayout deck also ran
on the start's and the trial's GDS clipped to the route's window and 2 um round it: 1,764 markers in the start's
clip and 1,765 in the trial's, all in rules that the released layout breaks too (as every block of the flow
does), and no new marker in a rule that the start's clip keeps.

Not covered
-----------

- A spare flop was mapped (its clock leaf chosen) on a development copy of release 1.3's database, but its route
  failed there, where the flop had been placed over existing wires; no trial used a flop, and a used spare flop is
  not put on a scan chain.
- The window check rests on an empirical rule: the router's bare checker reports false markers within about 40 nm
  of its 3.99 um tile lines, and the check leaves those out.
- Kept clock nets lose their double-spacing rule inside the window.
- The start database of the trial failed sign-off's grid and ir checks on the spare supply pins (runs/record-1.4.rst);
  the trial's own checks did not include those two.
