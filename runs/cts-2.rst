Clock tree insertion
====================

The first tree (run cts-1) missed the 350 ps insertion target on clk_core. On the placed database of
commit ``f36d4ef`` the same script gave 448 ps on clk_core and 543 ps on clk_half, over both targets. We
built the tree six times on placed databases, with ``flow/cts.tcl`` cut after the tree and its balancing
(no timing repair), at three threads, and read the latest path of each domain.

Insertion at SS, functional mode, largest register arrival (mean in brackets), with the number of skew
buffers that leaf balancing added on clk_core:

=======================================================  ===================  ========  ========  =======
variant                                                  clk_core             clk_half  clk_qtr   skew
=======================================================  ===================  ========  ========  =======
script of cts-1 (f36d4ef placement)                      448.1 (428.4)        543.0     292.0     287
clock gates ICGx4 SLVT                                   429.4 (403.3)        524.0     292.0     355
gates, macro clustering 8 sinks in 60 um                 451.2 (433.1)        523.9     292.0     1,070
gates, BUFx16f after each test mux, root buffer at pin   457.8 (426.0)        492.6     279.5     944
the same, no leaf balancing                              457.9 (398.3)        492.6     279.5     0
gates, mux buffers, root cells fixed at the pin,         326.5 (301.2)        349.6     273.2     34
forwarded branches fixed (30983bd placement)
=======================================================  ===================  ========  ========  =======

The latest clk_core path of the first rows, from the report::

     1   19.8   84.2   54.8 1054.8 ^ clk_core (in)
     6    5.9   18.7   28.1 1082.9 ^ clkbuf_root_clk_core7400/Y (BUFx16f_ASAP7_75t_SL)
     1    2.8   21.0   24.6 1107.5 ^ u_clocks/u_core_mux/u_cell/Y (AO22x2_ASAP7_75t_SL)
     1   17.9   22.1   23.1 1130.6 ^ wire7395/Y (BUFx12f_ASAP7_75t_L)
     2   15.2   19.7   38.6 1169.2 ^ wire7394/Y (BUFx16f_ASAP7_75t_SL)

The placer had put the divider, the test-mode synchronizer and the test muxes about 90 um east of the
clk_core pin (the core mux at x = 209.5 um, the pin at 116.9 um), beside the reset controller that reads
the divider. Every tree then began with that trunk, and the root buffer drove it from the pin. The
clock gates, the mux buffers and the macro clustering changed the figures by 20 ps either way and did
not reach the cause.

The clk_half path showed a second fault. The forwarded-clock balance added its delay buffers after the
generated-clock buffer and moved every load of that net onto them, the test mux included, so the whole
clk_half tree took the par_clk delay (six to nine buffers, about 120 ps), and the clk_qtr tree the
cap_clk delay. The balance now moves only the forwarded-clock buffer's input.

Fixes, in ``flow/place.tcl`` and ``flow/cts.tcl``:

- The clock generation cells, the divider's hold flops and the test muxes are fixed in the lowest rows
  above the clk_core pin before global placement. The forwarded-clock buffers stay free, so that they
  sit beside their ports. (A first try also made the root cells dont_touch, which stopped placement's
  buffering of rst_core at the hold flops' D pins with RSZ-3006.)
- The clock gates take ICGx4 SLVT, each test mux output gets a BUFx16f beside it, and the root buffer sits
  at the pin.
- Leaf balancing rounds the number of skew buffers down, so that it never lifts a leaf past the latest.
- The forwarded branches take their delay between the generated-clock buffer and the port's buffer only.

With the root in place the leaves came within 40 ps with 34 skew buffers instead of 287, and clk_core
is at 326.5 ps, clk_half at 349.6 ps and clk_qtr at 273.2 ps. clk_qtr is now about 30 ps ahead of
clk_core, which moves some hold padding from the core-to-divided paths to the clk_qtr-to-core paths.
The last row's database still had the forwarded-clock buffers fixed at the root, so its port latencies
are not those of the flow. Timing repair, the typical and fast corners and shift mode were not run in
these experiments, and the figures of the full run are in its own record.
