Intake depth at first synthesis
===============================

The planned size is about 50,000 cells, and the intake depth is the parameter that moves it most. We
synthesised the full RTL (commit after the update stage landed) with ``make synth`` at four depths, LVT
at the slow corner, flat, before scan.

=====  ======  ================  ==========================
depth  cells   area (um2)        note
=====  ======  ================  ==========================
4      51,469  18,049            chosen
6      53,993  18,386
8      55,740  18,662            the plan's first guess
12     59,964  19,270
=====  ======  ================  ==========================

Each entry of one queue costs about 1,050 cells (160 flops, their clock gate and the read mux). We set
``INTAKE_DEPTH`` to 4, the count nearest the plan. The area includes the nine macros (11,470 um2).
Depth 4 still serves each pipeline at well over the half descriptor a cycle that one port brings, so
the throughput target is not affected; the bench's workload run measures it.

The flop count at depth 8 is 9,915 against the plan's estimate of about 12,000; the difference has
not been broken down by unit yet.
