Shift-mode constraints on the routed database
=============================================

The sign-off run of full-2 found 1,071 hold misses on registers and 65 on outputs in shift mode at FF, the worst
-75.1 ps from the ring request to its synchronizer. We sorted them by the functional domain of the launch and
capture registers (traced from the four clock muxes through the tree) and by the pin that captures (D or SI).
Only 28 of the register misses are ring to core paths. The rest lie inside the core family.

Cause
-----

In shift every domain takes scan_clk, so the ring handshake and the reset pins meet their first stages as paths
within one clock, and their hold checks come back although functional mode cuts them. The capture outputs were
timed against scan_clk at its mean register arrival, while the capture registers sit on the short clk_qtr tree::

    hold/shift/FF  -0.075082 ns, u_ring_node/hs_req_reg/QN to u_sync_req/stage1_reg/D; 1071 of 19730 endpoints miss
    output_hold/shift/FF  -0.039447 ns, cap_data_reg[6]/QN to cap_data[6]; 65 of 126 endpoints miss

Fix
---

The shift constraints now cut hold on the ring handshake registers, from the launching registers' CLK pins to the
capturing D pins, with the reason given in functional mode. The two reset pins get the functional treatment too:
a maximum delay of one scan_clk period to the first synchronizer stage, with hold cut. The chain hops between
these registers end on SI and stay timed.

The parser and capture outputs are cut in shift. *Esbjerg-TRG interface*, section Test mode, gives these ports no
behaviour in test mode, and par_clk and cap_clk stop low once the divider is held, so nothing outside samples
cap_data on any clock. Note that cap_clk is not derived from scan_clk in shift: it branches off before the test
muxes. The parser and capture inputs keep their scan_clk budget, because a cut there left the intake registers'
D pins (1,264 endpoints) unconstrained in check_setup.

Counts
------

OpenSTA on build/rel/final.odb with final_fast.spef and the fast libraries, as flow/setup.tcl loads them. The
kit's ICG passes no clock edge with SE held at 1, so scan_en was freed in this session to time the gated
registers as sign-off does. Hold misses at FF:

=============================================  =======  ==========  =====
class                                          before   worst (ps)  after
=============================================  =======  ==========  =====
ring handshake to core (D)                     28       -75.1       0
rst_core_n to its synchronizer                 1        -31.4       0
cap_valid and cap_data outputs                 65       -46.7       0
core to core (D)                               337      -52.2       337
core to core chain hops (SI)                   350      -68.1       350
clk_half to core (D), intake entries to L1     338      -49.9       338
clk_qtr to core (D), fire queue read pointer   16       -48.2       16
ring_out_data output                           1        -0.2        1
total                                          1,136                1,042
=============================================  =======  ==========  =====

No chain hop between different functional domains misses, in agreement with chains that stay inside one domain.
At SS the same session counts 342 before and 299 after (the ring request, the reset pin and 41 cap_data
outputs). With scan_en held as the constraints hold it, the FF count is 369 before and 275 after. Sign-off puts
one marginal endpoint differently: it passes the ring_out_data output (-0.2 ps here) and counted one more
register before the change.

A sign-off run of slack, constrained and exceptions on the same database agrees on the registers:

    hold/shift/FF  -0.068119 ns, u_lookup/g_bank[5].u_bank/ram_wdata_reg[15]/QN to u_lookup/g_pipe[0].u_pipe/l3_hash_reg[7]/SI; 1041 of 19725 endpoints miss
    hold/shift/SS  -0.037966 ns, u_intake1/g_entry[0].desc_reg_reg[76]/QN to u_lookup/g_pipe[1].u_pipe/l1_key_reg[76]/D; 299 of 19725 endpoints miss

output_hold in shift now passes at every corner. Constrained and exceptions pass with 19 exceptions (14 before)
covering 311 endpoints (162 before). The exceptions check notes that the hold cuts inside scan_clk need the project's proof.
The argument is in the SDC comment: in shift the scan registers of the handshake take SI and the first
synchronizer stages are off the chains, so no D capture is shifted out. The constrained check notes that the reset pins are
timed by the maximum delay alone in shift.

Checks
------

- flow/check_constraints.tcl on final.odb: func clean, shift clean with the same 4,172 gated endpoints as before
  the change (left to sign-off, which times them).
- ``signoff run --only sdc`` on the same database: 22 of 22 items pass.

Open
----

The 1,041 remaining register misses are synchronous functional paths and chain hops, and they stay timed. The same
session in functional mode counts 718 at FF: the 687 core misses of both modes are the same endpoints, the
unrepaired hold of the routed database. The divided-to-core classes grow in shift (clk_half 30 to 338, clk_qtr 1
to 16), because there the divided registers take scan_clk through their own mux instead of the divider, which
moves their insertion against the core's. The flow repairs hold in functional mode only, so these need a repair
round that times shift. No repair was run.
