RTL check against intake depth
==============================

Sign-off's rtl check had stood open since run full-3 (RTL of ``0348290``, intake depth 6): it left 727
registers of the RTL and 727 of the netlist without a partner, 305 registers and two fire queue RAM
inputs unproved, and 74 registers undecided, and the item was listed as a fault of the check. On run
full-2 (RTL of ``12f40bb``, depth 4) the same check had passed. None of the registers that it named
(the update step's L7 registers, the fire counters, the ring read data) depends on the intake depth.
These runs separate the two changes between full-2 and full-3, the RTL after the freeze and the depth.

The first two rows are ``signoff run signoff/trg.toml --only rtl`` (sign-off 1.6d) on the floorplan
database of run full-4 and the final database of run full-5. The others are ``make floorplan`` in a
scratch clone of commit ``4d9cca2`` with the RTL named below, then the same check with ``-D
stage=floorplan`` at two cores.

==========================================  =====  ==================  ======================================================
RTL                                         depth  database            rtl check
==========================================  =====  ==================  ======================================================
``0348290``                                 6      full-4, floorplan   open: 725 registers unpaired each side, 306 unproved,
                                                                       74 undecided (263 s)
``0348290``                                 6      full-5, final       open: 727 unpaired each side, 305 registers and 2 RAM
                                                                       inputs unproved (219 s)
``12f40bb``                                 4      floorplan           pass (323 s)
``0348290`` with the default depth 4        4      floorplan           pass; 64 of 29,598 points on random runs (317 s)
``9c91635`` (intake head defined)           6      floorplan           pass; 10,002 of 10,066 registers proved, 64 on
                                                                       random runs, 0 differences in 64 random runs of
                                                                       20,000 cycles (322 s)
==========================================  =====  ==================  ======================================================

The RTL changes after the freeze pass at depth 4, so the depth alone decided the result. At depth 6 the
intake's 3-bit read index has two values, 6 and 7, that never occur, and ``entry_desc[read_index]``
was undefined there in the RTL, while the netlist gives it a value. The check compares next states
in every state of the registers, not only the reachable ones. In the failing runs its folder holds a
second reading of the RTL (``read_slang-optimised``) after the proof on the first, and the 727
registers are those that the second reading names by other aliases; in the passing runs there is only
the first reading.

Fix: the head reads entry 0 for index values above the last entry (``trg_intake``, commit ``9c91635``,
review row R7-1). Synthesis gives 57,169 cells and 18,767.3 um2 against 56,629 cells and 18,733.2 um2
before (+540 cells, +0.2% of area). Sign-off's bench and coverage checks pass on the new RTL (17 of 17
and 3 of 3 items). The pending row of the rtl check is withdrawn: it was a fault of the RTL, not of the
check. Run full-6 is the first routed run of this RTL.
