Clock nets round the banks at global route
==========================================

On placement wires the clk_core tree of run full-4 (commit ``db1284a``) reaches its registers between
279.7 and 316.1 ps at SS with 36.4 ps of skew, and the global routes took the latest register to
410.9 ps. The worst setup path on the global routes shows where. Pipeline 1's L4 bank bits are clocked
through the L4 index gate, and two wires of its gate tree take most of the time:

============================================  ===================  ===================
pin, SS                                       placement wires      global routes
============================================  ===================  ===================
clkbuf_leaf_1 input (wire delay, slew)        11.0 ps, 52.0 ps     50.6 ps, 152.9 ps
L4 index gate CLK (wire delay, slew)          7.6 ps, 32.2 ps      61.0 ps, 183.4 ps
l4_hash_reg[2] clock pin (arrival)            315.4 ps             432.5 ps
============================================  ===================  ===================

The net of ``delaybuf_10_clk_core`` joins the L4 gates of pipeline 1, which stand in the channels at
x = 75.9 and 162.4 um, to its driver in the channel at x = 116.2 um, all at y = 80 to 87 um, between
banks that reach from y = 61.5 to 145.5 um. Its guides went down to y = 23.4 um and back, under the
banks, and the net's load grew from 22.6 to 49.4 fF. The banks block M1 to M4, so over them M6 is the
only horizontal layer, and the flow derated every layer from M2 to M7 by 25%. The router's 2-D
capacity across the banks was therefore small, and the crossings between bank channels went round.

Experiment
----------

We repeated the global route and its parasitic estimate on the ``cts.odb`` of that run, at two threads
each, once as the flow had it, once with M6 and M7 derated by 5% only, and once with the router's
resistance-aware layer assignment (``global_route -resistance_aware``) and the old derating. Figures
are at SS before any repair:

=====================  ==============  ==============  ====================
figure, SS             as before       M6, M7 at 5%    resistance-aware
=====================  ==============  ==============  ====================
clk_core mean          311.9 ps        304.7 ps        287.6 ps
clk_core latest        410.9 ps        330.9 ps        315.2 ps
clk_half latest        396.8 ps        396.9 ps        376.0 ps
setup WNS              -265.1 ps       -62.8 ps        -34.3 ps
setup TNS              -24,748 ps      -668 ps         -90 ps
hold WNS               -59.8 ps        +17.7 ps        +7.4 ps
guides of delaynet_10  y 23.4 to 87.2  y 69.5 to 87.2  y 80.4 to 87.2
=====================  ==============  ==============  ====================

Both changes keep the gate-tree nets over the banks. The flow now derates M6 and M7 by 5% and routes
with resistance-aware layer assignment; the two together were not tried before the full run that
adopted them, which judges them (the runs table names it). No overflow was reported in either
experiment. The clock-tree attempts listed under clock insertion in the pending list all ran with the
detours, which this record finds to be their common cause.
