First placement of the full design
===================================

Placed timing at SS in functional mode, with scan flops swapped and chains stitched, clock gates in,
5% derates, 10% on the SRAMs and the uncertainty of the specification, ideal clocks, no repair beyond
``repair_design``. Flow ``make place`` at four threads, commit ``ee04fe1`` (intake depth 4) and the
same RTL at depth 8 before it.

======  =======  =====================  ============  ============  ==========  ===========
depth   cells    core (um)              start util.   slow WNS      slow TNS    fast hold
======  =======  =====================  ============  ============  ==========  ===========
8       55,740   232.47 x 145.26        56.0%         -31.6 ps      -119.7 ps   -14.3 ps
4       51,469   229.01 x 143.10        55.8%         -23.5 ps      -53.2 ps    -14.1 ps
======  =======  =====================  ============  ============  ==========  ===========

Both runs are within the 5% of the period that we aimed at before the clock tree (-50 ps on
clk_core). Fast-corner hold is left to the repair after the tree, as planned.

Worst paths
-----------

At depth 8 the worst path ran from ``l5_unforwarded_reg`` in the follower's L5 to its per-outcome
flags (``l6_next_expired_kept_reg``): a select with a fanout of about 60, buffered in three stages by
placement, then 13 logic levels. At depth 4 the worst path is the fire queue's read pointer
(clk_qtr) through the full flag into the drop counter's 48-bit adder (clk_core), -23.5 ps. Both are
left to timing repair after the tree; registering the drop count is the RTL fix if repair falls short.

The two paths that the review asked us to name:

- L6 to L6 (``l7_effect_reg`` of one pipeline to ``l7_read_fields_reg``): 578.5 ps of arrival, slack
  +362.1 ps. The follower's step runs 17 cells after the producer's registered outcome.
- Grant to enables: the worst path through the bank arbiter ends at a descriptor counter, +226 ps;
  the worst clock-gate enable in the design (program store) has +415 ps, and the intake gates +984 ps
  on clk_half.

Lines from ``build/trg/logs/place.log`` (depth 4)::

    slow wns -23.5 ps
    slow tns -53.2 ps
    slow hold 18.5 ps
    fast wns 371.3 ps
    fast hold -14.1 ps

Not checked in these runs: the uncertainty on crossings between generated clocks, which the SDC set
to zero at the time (fixed in ``f64d97a``); the numbers within clk_core are not affected.
