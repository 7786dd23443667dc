Late clock-gate branches at global route
========================================

On the global routes of the release run (commit ``bc6079e``, ``build/trg/grt.odb``) we measured the
clk_core arrival of every register at SS and grouped the registers by the clock gate above them. On
placement wires (``cts.odb``) every group lies within 279.7 to 316.1 ps. On the global routes four
groups of pipeline 1 stand out:

=========================================  ========  ===================  ===================
clock gate                                 sinks     placement (ps)       global route (ps)
=========================================  ========  ===================  ===================
pipeline 1, L3 gate                        76        284.0 to 302.6       375.8 to 394.0
pipeline 1, L3 index gate                  11        303.6 to 308.7       367.8 to 391.0
pipeline 1, L4 gate                        76        299.0 to 307.4       386.6 to 397.0
pipeline 1, L4 index gate                  11        290.7 to 297.0       388.0 to 397.0
pipeline 0, L4 index gate                  11        286.9 to 288.1       315.9 to 316.9
ungated registers                          5,389     279.7 to 316.1       293.8 to 377.9
=========================================  ========  ===================  ===================

The clock path of an L4 bank bit of pipeline 1 shows where the time goes. The gate tree that the tree
builder makes for the clock gates reaches these four gates through a leaf buffer whose input wire
takes 85.9 ps on the global routes, and then through two delay buffers (29.4 and 26.7 ps) that
balance the gate tree against the register tree on placement wires::

     2   31.4   25.8   85.9  244.9 ^ clkbuf_leaf_1_clkbuf_mux_u_core_mux_net/Y (BUFx16f_ASAP7_75t_SL)
     3   45.7   32.8   29.4  274.4 ^ delaybuf_10_clk_core/Y (BUFx16f_ASAP7_75t_SL)
     1    3.3   11.1   26.7  301.1 ^ delaybuf_9_clk_core/Y (BUFx16f_ASAP7_75t_SL)
     1   11.9   37.9   28.7  329.8 ^ u_lookup/g_pipe[1].u_pipe/u_l3_index_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)

The leaf buffer stands at (114.8, 87.2) um and the gates at up to (162.4, 80.5) um, in the channels
between the banks, where the address registers that the index gates clock are placed. The net of the
delay buffer spans 86.6 um.

Experiment
----------

We took out, on the global routes, every delay buffer of the tree whose registers arrive more than
20 ps after the domain's mean, moved its loads to its input net and routed the changed nets
incrementally, on a copy of ``grt_tree.odb`` (global route before repair) at three threads. Two delay
buffers went:

=====================  ==============  ==============
figure, SS             before          after
=====================  ==============  ==============
clk_core mean          312.1 ps        311.1 ps
clk_core latest        397.1 ps        389.7 ps
setup WNS              -228.2 ps       -208.8 ps
setup TNS              -18,442 ps      -10,322 ps
=====================  ==============  ==============

The setup total almost halves before repair, but the latest arrival moves by only 7 ps, because the
long wires to the channel gates remain. The clk_core insertion target (350 ps) and the skew target
(80 ps) stay out of reach this way, so the step did not enter the flow. This is the fifth attempt on
the clk_core tree; the cause it points at is the placement of the pipeline 1 L3 and L4 gates in the
bank channels, far from the leaf of the gate tree that serves them.
