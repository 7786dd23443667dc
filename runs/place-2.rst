Placement after the reset controller and counter changes
========================================================

Three placements of the depth-4 design at SS in functional mode, three threads each, after the RTL
changes that the four-state check called for. The first two runs had no setup repair in the placement
stage; the third adds ``repair_timing -setup`` after ``repair_design``.

==========  ==========================================  =======  =========  ===========  =========
commit      change                                      cells    slow WNS   slow TNS     fast hold
==========  ==========================================  =======  =========  ===========  =========
ee04fe1     (run place-1, for comparison)               51,469   -23.5 ps   -53.2 ps     -14.1 ps
2e3d774     reset controller forced into RESET          51,175   -271.5 ps  -4,430 ps    -13.9 ps
(working)   byte-wise counter, no repair                54,738   -607.0 ps  -65,966 ps   -14.0 ps
(working)   same, setup repair at placement             54,738   -96.4 ps   -4,520 ps    -14.0 ps
f36d4ef     counter events registered, with repair      55,081   +19.8 ps   0            -14.2 ps
==========  ==========================================  =======  =========  ===========  =========

The reset controller change touched a few cells, but ABC restructured the flat netlist around it and
left the 48-bit increment of the allocation counter as a chain of fifteen OR gates::

    u_lookup/u_update/g_pipe[0].u_step/l7_alloc_reg/QN   63.7
    _63638_/Y (MAJx2) ... _63653_/Y (OR4x1)             949.5
    u_regs/g_counter[3].u_counter/value_reg[44]/D       1191.3   slack -271.5

We prepared the upper increment of each counter in registers from byte-wise all-ones flags (the low
byte wraps at most once in 25 cycles, so the prepared value is exact long before it is used). With
repair, the worst path was then the bank grant through the combinational ``head_pop`` into the
descriptor counter (-96.4 ps). Registering every counter event removed that path; a counter now moves
one cycle after its event, which no port can tell. The last row meets setup at placement.

The count grew by about 3,900 cells (forty prepared bits, four flags and four event bits for each of
eleven counters, and their logic), so the planned size is corrected to about 55,000 in the plan.

Not rerun on this netlist: the clock tree and routing, which are those of runs cts-1 and route-1 on
commit de65297.
