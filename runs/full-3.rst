Full run on the closure RTL
===========================

Run full-3 takes the RTL after the freeze changes (forced sweep visit, SWEEP_INTERVAL saturation,
index gates, intake depth 6; last RTL commit ``0348290``) through the flow of commit ``b506703`` into the
locked outline, at 8 threads, in ``build/trg``.

The global-route stage ran as the committed flow does it, in three pieces by hand: ``route.tcl`` up to
the global route and its report (``grt_tree.odb``, with both corners loaded, which the router does not
read), the repair part of ``route.tcl`` at the slow corner from that database, and ``repair_hold.tcl`` at
the fast and then the slow corner. Detailed routing ran ``route_detail.tcl`` under the route lock.

Stages
------

=====================  ===============  ===============  ================================================
stage                  setup SS (ps)    hold FF (ps)     note
=====================  ===============  ===============  ================================================
synthesis              n/a              n/a              56,629 cells, 18,733.2 um2 with the macros
place                  +5.5             -14.1            56.8% starting utilization in the locked core
tree, setup repair     -5.6             n/a              clk_core 316.4 ps, skew 36.4 ps (placement wires)
tree, hold repair      -5.6             +1.2             5,567 hold buffers
global route           -262.1           n/a              before repair, slow corner alone
global route, repair   -24.5            -10.1            3,564 hold buffers at the fast corner
detailed route         n/a              n/a              0 markers, 692,765 um of wire, 1 h 59 min, 27.9 GB
final, extracted       -55.6            -10.2            TNS -1,032.0 ps at SS, 63% utilization
=====================  ===============  ===============  ================================================

Global route
------------

The router found the clock nets this time::

    [INFO GRT-0019] Found 2124 clock nets.

On the global routes the clk_core arrivals at SS read 294.2 to 416.8 ps (mean 317.2), against 293.7 ps
mean and 316.4 ps latest on placement wires. The late leaves are the gated subtrees of pipeline 1's L3
and L4 and the new index gates (384 to 413 ps). Their clock path runs through the tree that the tree
builder gives the clock gates together with the macros, whose leaf wire alone takes 86.5 ps::

     2   27.5   26.3   86.5  245.9 ^ clkbuf_leaf_1_clkbuf_mux_u_core_mux_net/Y (BUFx16f_ASAP7_75t_SL)
     3   47.6   32.6   29.2  275.1 ^ delaybuf_10_clk_core/Y (BUFx16f_ASAP7_75t_SL)
     1    3.3   11.1   26.9  302.0 ^ delaybuf_9_clk_core/Y (BUFx16f_ASAP7_75t_SL)
     1   14.4   45.3   30.0  332.0 ^ u_lookup/g_pipe[1].u_pipe/u_l3_index_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)

Leaf balance on the global routes (window 30 ps) added 2,605 skew buffers and moved the mean to
392.5 ps and the latest to 437.2 ps, so it was dropped from the flow before this run's repair. A
second tree with the clock gates clustered by four within 30 um (build ``full3b``, not routed) read
445.2 ps latest and -296.6 ps of setup at global route, worse on both, so the tree builder's default
clustering of the gates stays.

Hold repair with both corners loaded found 3,786 endpoints at -125.6 ps and was stopped. With the fast
corner alone, 3,510 endpoints were repaired with 3,564 buffers to -10.1 ps.

Detailed route and the final database
-------------------------------------

Detailed routing took seven iterations (33,813 markers after the first, 7,579, 6,025, 425, 85, 4, 0)
and 1 hour 59 minutes at 8 threads, against 50 minutes for run full-2 with 2,000 fewer cells and 3,500
fewer hold buffers. On the extracted parasitics the worst setup path at SS is again a bank bit of L4
into the update stage, now launched from the index gate of pipeline 1::

    Startpoint: u_lookup/g_pipe[1].u_pipe/l4_hash_reg[2]
    Endpoint: u_lookup/u_update/g_pipe[1].u_front/l5_producer_hit_reg
                                 -55.6   slack (VIOLATED)

Hold at FF is -10.2 ps, against -68.1 ps in full-2, since hold is now repaired at global route. The
global-route margin of 15 ps left about 5 ps uncovered on the worst endpoints.
