Runs
====

One row per run that reached a stage. Figures are at SS for setup and FF for hold, in functional mode.

=================  ========  ======  ========  ==========  =========  ==========  =====  ==========  ====================
run                commit    depth   stage     WNS (ps)    TNS (ps)   hold (ps)   ovfl   DRC         area (um2)
=================  ========  ======  ========  ==========  =========  ==========  =====  ==========  ====================
synth-depth        ee04fe1   4..12   synth     n/a         n/a        n/a         n/a    n/a         18,049 at depth 4
place-1 (depth 8)  ee04fe1   8       place     -31.6       -119.7     -14.3       n/a    n/a         19,760 placed
place-1 (depth 4)  ee04fe1   4       place     -23.5       -53.2      -14.1       n/a    n/a         synth 18,049
=================  ========  ======  ========  ==========  =========  ==========  =====  ==========  ====================

Records: ``synth-depth.rst``, ``place-1.rst``.
