First routed block
==================

Global and detailed routing of the clock-tree database of run cts-1 (RTL of commit ``de65297``), then
the final outputs. Global routing and its setup repair ran at four threads, detailed routing at twelve.

Global routing ended without overflow; M2 and M3 carry the most at under half their capacity::

    Layer   Usage (%)   Max H / Max V / Total Overflow
    M2       48.45%      0 /  0 /  0
    M3       46.02%      0 /  0 /  0
    M4       29.69%      0 /  0 /  0
    M5       21.00%      0 /  0 /  0
    M6       28.75%      0 /  0 /  0
    M7        5.02%      0 /  0 /  0

Detailed routing converged in seven passes (22,285, 3,840, 2,855, 98, 11, 11, 0 violations), with
639,801 um of wire and 745,060 vias. The first pass's markers were mostly end-of-line keep-outs and
spacing on M2.

The first attempt failed after a clean detailed route of 40 minutes: ``filler_placement`` stopped with
``DPL-0050 No fillers found for SLVTN`` because the fill list held LVT cells only, and the routed state
was not saved. The fill list now holds every threshold flavour and the database is written before fill.

==============  ============  ============  ============
figure          after tree    global route  final (SPEF)
==============  ============  ============  ============
slow WNS        -16.7 ps      -88.5 ps      -106.0 ps
slow TNS        -29.7 ps      -6,472 ps     -10,136 ps
fast hold       +1.8 ps       n/a           -53.4 ps
overflow        n/a           0             n/a
DRC markers     n/a           n/a           0
==============  ============  ============  ============

Timing degrades from the tree to the routed wires by about 90 ps; setup repair at global route did not
recover it, and hold at the fast corner moved to -53.4 ps once real wires were extracted. Both are left
to the ECO stage, which had not run on this database when these figures were taken. The sign-off run on
this database is recorded in ``signoff-1.rst``.
