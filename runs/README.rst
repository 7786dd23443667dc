Runs
====

One row per run that reached a stage. Setup at SS and hold at FF, functional mode.

=================  ========  ======  =========  ==========  ==========  ==========  =====  ======  ==========================
run                commit    depth   stage      WNS (ps)    TNS (ps)    hold (ps)   ovfl   DRC     area
=================  ========  ======  =========  ==========  ==========  ==========  =====  ======  ==========================
synth-depth        ee04fe1   4..12   synth      n/a         n/a         n/a         n/a    n/a     18,049 um2 at depth 4
place-1            ee04fe1   8       place      -31.6       -119.7      -14.3       n/a    n/a     55,740 cells
place-1            ee04fe1   4       place      -23.5       -53.2       -14.1       n/a    n/a     51,469 cells
cts-1              de65297   4       cts        -16.7       -29.7       +1.8        n/a    n/a     +6,777 hold buffers
route-1            de65297   4       route      -106.0      -10,136     -53.4       0      0       639,801 um of wire
signoff-1          de65297   4       sign-off   -106.0      n/a         -53.4       n/a    0       utilization 62.1%
place-2            2e3d774   4       place      -271.5      -4,430      -13.9       n/a    n/a     51,175 cells
place-2            f36d4ef   4       place      +19.8       0           -14.2       n/a    n/a     55,081 cells
cts-2              f36d4ef   4       cts        n/a         n/a         n/a         n/a    n/a     clk_core 448 to 326 ps
full-2             12f40bb   4       place      +34.1       0           -13.9       n/a    n/a     54,517 cells
full-2             12f40bb   4       cts        +9.7        0           +1.4        n/a    n/a     +5,792 hold buffers
full-2             12f40bb   4       route      -70.9       -3,039      -68.1       0      0       691,650 um of wire
signoff-2          12f40bb   4       sign-off   -70.9       n/a         -80.4       n/a    0       utilization 62.4%
cts-3              12f40bb   4       grt        n/a         n/a         n/a         0      n/a     clock nets 0 to 2,124
full-3             0348290   6       place      +5.5        0           -14.1       n/a    n/a     56,629 cells
full-3             0348290   6       cts        -5.6        -5.6        +1.2        n/a    n/a     +5,567 hold buffers
full-3             0348290   6       grt        -24.5       -25.2       -10.1       0      n/a     +3,564 hold buffers
full-3             0348290   6       route      -55.6       -1,032      -10.2       0      0       692,766 um of wire
signoff-3          0348290   6       sign-off   -55.6       n/a         -32.4       n/a    0       utilization 63.3%
own-checks-bad     bc6079e   6       checks     n/a         n/a         n/a         n/a    n/a     7 checks fail as required
grt-bypass         bc6079e   6       grt        -208.8      -10,322     n/a         0      n/a     clk_core latest 397 to 390 ps
release-1.0        bc6079e   6       place      +5.5        0           -14.1       n/a    n/a     56,629 cells
release-1.0        bc6079e   6       cts        -5.6        -5.6        +1.2        n/a    n/a     +5,567 hold buffers
release-1.0        bc6079e   6       grt        -36.1       -74.6       -6.7        0      n/a     +3,712 and +129 hold buffers
release-1.0        bc6079e   6       route      -57.8       -348.1      -1.7        0      0       702,308 um of wire
release-1.0        d6f9443   6       sign-off   -57.8       n/a         -16.6       n/a    0       utilization 63.4%
eco-2              d6f9443   6       eco edit   +9.3        0           +10.0       n/a    n/a     100 cells, route killed (memory)
grt-layers         db1284a   6       grt        -34.3       -89.8       +7.4        0      n/a     clk_core latest 410.9 to 315.2 ps
full-4             29821ca   6       place      +5.5        0           -14.1       n/a    n/a     56,629 cells
full-4             29821ca   6       cts        -5.6        -5.6        +1.2        n/a    n/a     +5,564 and +371 hold buffers
full-4             29821ca   6       grt        +1.4        0           +11.5       0      n/a     +1,664 and +295 hold buffers
full-4             29821ca   6       route      -13.8       -25.7       +7.0        0      0       619,925 um, clk_core 296.3 ps
full-4             29821ca   6       eco        +5.7        0           +9.8        0      0       55 cells, block routed again
full-4             29821ca   6       sign-off   +5.7        n/a         +9.8        n/a    0       scan inputs unconnected
full-5             9e3e4d2   6       place      +5.5        0           -14.1       n/a    n/a     56,629 cells
full-5             9e3e4d2   6       cts        -5.6        -5.6        +1.2        n/a    n/a     +5,567 and +369 hold buffers
full-5             9e3e4d2   6       grt        +19.8       0           +11.5       0      n/a     +1,630 and +294 hold buffers
full-5             9e3e4d2   6       route      -27.1       -38.2       +4.3        0      0       620,838 um, clk_core 292.5 ps
full-5             9e3e4d2   6       sign-off   -27.1       n/a         -4.0        n/a    0       utilization 62.8%, chains flush
full-5             bcf2c46   6       eco        +20.4       0           -0.0        0      0       33 cells, 2 slew pins left
rtl-depth          9c91635   4, 6    floorplan  n/a         n/a         n/a         n/a    n/a     rtl check passes, head defined
full-6             9c91635   6       place      -4.5        -27.4       -13.8       n/a    n/a     57,169 cells
full-6             9c91635   6       cts        +0.2        0           +3.0        n/a    n/a     +6,513 and +21 hold buffers
full-6             9c91635   6       grt        +6.8        0           +8.8        0      n/a     +1,496 and +87 hold buffers
full-6             9c91635   6       route      -16.2       -69.4       +7.9        0      0       661,724 um, 11 FF slew pins
full-6             87fddca   6       eco        -47.3       -64.0       +6.3        0      0       131 cells, block routed again
full-6             e242af4   6       eco swap   +5.7        0           +6.3        n/a    n/a     89 cells to SLVT
full-6             c532f32   6       sign-off   +5.7        n/a         +6.3        n/a    0       SIGNOFF PASS, 27 checks
release-1.1        2d67a7b   6       route      -16.2       -69.4       +7.9        0      0       661,724 um, from an empty build
release-1.1        2d67a7b   6       eco swap   +5.7        0           +6.3        0      0       131 + 89 cells, md5 as full-6
release-1.1        c11a419   6       sign-off   +5.7        n/a         +6.3        n/a    0       --release: SIGNOFF PASS, 29 checks
recovery-x5        39a824e   6       cts        -0.3        -0.3        +5.0        n/a    n/a     +636 planned, +409 hold cells
recovery-x5        39a824e   6       grt        +8.5        0           +15.0       0      n/a     +437 hold cells, 58,878 cells
full-7             39a824e   6       cts        -0.3        -0.3        +5.0        n/a    n/a     +636 planned, +409 hold cells
full-7             39a824e   6       grt        +8.5        0           +15.0       0      n/a     +437 hold cells
full-7             39a824e   6       route      -14.8       -22.9       +8.9        0      0       652,091 um, 8 iterations
full-7             39a824e   6       eco        -10.1       -21.2       +8.9        0      0       59 cells, block routed again
full-7             39a824e   6       eco swap   +21.4       0           +8.9        n/a    n/a     137 cells, 58,924 cells
full-7             df477c2   6       sign-off   +21.4       n/a         +8.9        n/a    0       --record: 27 passed, goals' stale rows
release-1.2        33d9684   6       eco swap   +21.4       0           +8.9        0      0       from an empty build, md5 as full-7
release-1.2        572cfea   6       sign-off   +21.4       n/a         +8.9        n/a    0       --release: SIGNOFF PASS, 29 checks
eco-cr1            cfeb63a   6       eco        -1.2        n/a         +10.1       n/a    0       +665 cells, 1,816 nets routed
eco-cr1            cfeb63a   6       swap       +29.3       0           +10.1       n/a    0       89 cells to SLVT
eco-cr1            cfeb63a   6       sign-off   -12.6       n/a         +8.9        n/a    185     474 router markers
eco-cr1            cfeb63a   6       swap       +39.9       0           +10.1       n/a    n/a     second run, 313 cells at 25 ps
eco-cr1            abf415a   6       eco        -50.2       -539.7      +8.9        n/a    0       third run, routed in place
eco-cr1            abf415a   6       swap       +26.1       0           +8.9        n/a    n/a     650 cells to SLVT
eco-cr1            abf415a   6       sign-off   +26.1       n/a         +8.9        n/a    0       --record: SIGNOFF PASS, 29
release-1.3        92d68bf   6       eco swap   +21.4       0           +8.9        0      0       from an empty build, md5 as 1.2
release-1.3        92d68bf   6       swap       +26.1       0           +8.9        n/a    n/a     ECO, cr1.odb as the third run
release-1.3        92d68bf   6       sign-off   +26.1       n/a         +8.9        n/a    0       --release: SIGNOFF PASS, 30
cts-4              3559bde   6       cts        n/a         n/a         n/a         n/a    n/a     clk_core skew buffers 1,826 to 26
record-1.4         3559bde   6       place      +11.6       0           -14.3       n/a    n/a     1,050 spares in 74 groups
record-1.4         3559bde   6       cts        +4.6        0           +5.0        n/a    n/a     +354 hold buffers
record-1.4         3559bde   6       grt        +7.4        0           +14.8       0      n/a     +502 hold buffers
record-1.4         3559bde   6       route      -36.6       -119.3      +8.9        0      0       690,437 um of wire
record-1.4         3559bde   6       sign-off   +19.2       n/a         +11.4       n/a    0       fail: grid, ir (spare supply pins)
metal-eco-trial    88ef771   6       eco        +19.2       n/a         +11.4       n/a    0       5 nets rerouted, 0 cells moved
release-1.4        47d7683   6       grt        +3.9        0           +13.8       0      n/a     +902 hold buffers
release-1.4        47d7683   6       route      -32.6       -88.9       +5.3        0      0       601,569 um of wire
release-1.4        daaf80c   6       sign-off   +10.5       n/a         +10.4       n/a    0       SIGNOFF PASS (30 checks, release)
starve-ports       7ea3794   6       bench      n/a         n/a         n/a         n/a    n/a     starve run fails on the bad copy
=================  ========  ======  =========  ==========  ==========  ==========  =====  ======  ==========================

Records: ``synth-depth.rst``, ``place-1.rst``, ``cts-1.rst``, ``route-1.rst``, ``signoff-1.rst``,
``place-2.rst``, ``cts-2.rst``, ``full-2.rst``, ``signoff-2.rst``, ``cts-3.rst``, ``full-3.rst``,
``signoff-3.rst``, ``intake-depth.rst``, ``divider-demo.rst``, ``shift-constraints.rst``,
``own-checks-bad.rst``, ``rtl-lockstep.rst``, ``grt-bypass.rst``, ``release-1.0.rst``, ``eco-2.rst``, ``grt-layers.rst``, ``full-4.rst``, ``full-5.rst``,
``rtl-depth.rst``, ``full-6.rst``, ``release-1.1.rst``, ``recovery-breakdown.rst``, ``recovery-trials.rst`` (trial
x5 on release 1.1's placement; the other trials are in the record), ``full-7.rst`` (with its layout picture
``full-7.png``), ``release-1.2.rst``, ``eco-cr1.rst`` (with its layout picture ``eco-cr1.png``), ``release-1.3.rst``, ``record-1.4.rst``, ``metal-eco-trial.rst``, ``release-1.4.rst``, ``starve-ports.rst``. The
sign-off figures of the recorded run (release-1.4; record-1.4, eco-cr1's third run and full-7 before it) are in
``signoff.csv``. The hold column of the sign-off rows is
the worst of both modes.
