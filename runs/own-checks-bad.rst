Own checks on bad inputs
========================

Every own check must be seen to fail on an input that is bad on purpose. The divider demonstration does
this itself (*Divided clocks leaving reset and scan shift*, section Bad input). For the four-state, SLVT
share, scan flush, clock tree, clock pairs, floorplan and constraints checks, ``make check-bad-inputs``
(``checks/bad_inputs.sh``) copies the synthesized netlist, the placed and the tree databases of a build and
the chain report of its tree stage into ``build/bad_inputs``. It makes one bad input per check from these
copies and runs the check on it as its make target does, with three threads and with every log and report
in that folder. The run passes only when each check exits with an error and prints the line that its
edit must cause, so that a crash or a missing file does not count as a failure.

We ran ``make check-bad-inputs`` on the release run release-1.0 of commit bc6079e (``build/trg``, with
``synth.v``, ``place.odb``, ``cts.odb`` and ``reports/scan_chains.txt``) while that run was routing. It
passed in 7 min 13 s. A first run of the target, before the printed lines were trimmed, gave the same results
in 8 min 31 s.

Bad inputs
----------

All databases below come from the release run release-1.0 of commit bc6079e.

===========  ============  ==========================================================================
check        derived from  bad input
===========  ============  ==========================================================================
four-state   synth.v       cap_valid_reg takes its own output (cap_valid) as D, so no reset reaches it
SLVT share   place.odb     all 59,699 standard cells, taps and ties included, swapped to their SLVT twins
scan flush   cts.odb       chain 8 (clk_qtr, 73 flops) skips its 37th flop, ``cap_data_reg[55]``
clock tree   cts.odb       leaf buffer ``clkbuf_leaf_56_clkbuf_mux_u_core_mux_net_regs`` (21 sinks) moved
                           from (34.5, 136.6) um to the far core corner (231.1, 1.1) um and resized from
                           BUFx16f to BUFx2 (SLVT)
clock pairs  cts.odb       raddr_in[0] of the fire queue RAM wired straight to the cap_ready port
floorplan    place.odb     cap_valid pin moved from the east edge to the west edge at the same height
                           (59.8 um, M4)
constraints  place.odb     new output port spare_out on the output net of cap_valid_reg, with no output
                           delay
===========  ============  ==========================================================================

The four-state check simulates the edited netlist alone in its four divider states. The scan flush check
reads the chain report of the tree stage, whose lengths the edit leaves unchanged. The clock tree check runs
in func mode at the typical corner, the only corner that judges clock pin slew, with STAGE=cts. No SPEF lies
beside the copy, so it estimates the wires from placement. The clock pairs check runs without a SPEF prefix
and writes its table into the scratch folder. The constraints check runs in func mode.

Results
-------

We ran each check on the unedited copy by hand with the same settings, for the source column.

===========  ==========================================  ==========================================
check        source                                      bad input
===========  ==========================================  ==========================================
four-state   cap_valid known in all four states, pass    cap_valid unknown in 600 samples in each
                                                         state, FAIL
SLVT share   16 of 54,763 cells (0.03%), pass            54,763 of 54,763 (100.00%), FAIL
scan flush   10 chains pass, chain 8 on 3,821 bits       chain 8 wrong on 1,912 of 3,821 bits, FAIL
clock tree   clk_core 257.0 ps insertion, 36.6 ps skew,  clk_core 754.1 ps insertion, 533.8 ps skew,
             pin slew 46.1 ps, pass                      pin slew 1,181.5 ps on 20 pins over, FAIL
clock pairs  cap_clk to clk_qtr hold 46.2 ps SS and      cap_clk to clk_qtr hold -29.0 ps SS and
             19.4 ps FF (fails elsewhere, see below)     -40.7 ps FF, FAIL
floorplan    pass                                        cap_valid out of its place, FAIL
constraints  func: constraints clean                     spare_out unconstrained, FAIL
===========  ==========================================  ==========================================

The failing lines, as the run printed them from each check's output::

    four-state (the same pair of lines for divider states 0 to 3)
    cap_valid       unknown in 600 samples, first at 16.0 ns, FAIL
    four-state: divider state 0, 601 samples, 1 failed

    SLVT share
    SLVT share: 54763 of 54763 standard-cell instances, 100.00% (limit 25%)
    SLVT share: FAIL

    scan flush
    chain 8: length 73, 1912 of 3821 bits wrong, first at shift 73, FAIL
    scan flush: 10 chains, 3894 shifts, 1 failed

    clock tree
    clk_core     7761   754.1 ps   533.8 ps     over
    clock pin slew 1181.5 ps at u_lookup/g_bank[2].u_bank/ram_ce_reg/CLK, 20 of 9892 pins over 60 ps (over)
    Error: check_clocks.tcl, 100 func typical: 2 limits missed

    clock pairs
    cap_clk   clk_qtr   1429.2    -29.0    1644.7    -40.7
    clock pairs: negative slack, FAIL

    floorplan
    cap_valid on the west edge at (0.0, 59.8) um is out of its place
    Error: check_floorplan.tcl, 226 floorplan check: 1 failures

    constraints
    Warning: There are 3 output ports missing set_output_delay. spare_out
    Warning: There are 3 unconstrained endpoints. spare_out
    Error: check_constraints.tcl, 56 func: 2 unconstrained or unclocked items

The two other ports that the constraints check counts are the forwarded clock outputs par_clk and cap_clk,
which it leaves out as clock sources.

Clock pairs on the tree database
--------------------------------

Without a SPEF the clock pairs check estimates the wires and keeps the clocks ideal, which suits a placed
database only. The unedited tree database fails it already, in the clk_core to clk_core row (hold -12.5 ps
at FF) and in shift mode in the scan_clk row (-12.5 ps at FF). The worst path runs from
``u_lookup/g_bank[4].u_bank/ram_wdata_reg[61]`` through one inverter to wd_in[61] of its bank RAM, which has
a 50 ps hold that the propagated tree covers and an ideal clock does not. The placed database fails the
same way (-14.1 ps). A failing verdict therefore proves nothing here, so the run requires the cap_clk to
clk_qtr row itself to turn negative. The edit also pulls the shift scan_clk row to -29.0 ps at SS and
-40.7 ps at FF.

The check's normal input is the routed database with its SPEF. That case was not run, because the release
run was still in detailed routing.

Not checked
-----------

- The clock tree check ran on its bad input in func mode at the typical corner only. Shift mode and the
  slow and fast corners were not run, and neither was the constraints check in shift mode.
- The four-state check ran on the edited synthesized netlist, not on a final netlist. The scan flush, clock
  tree and clock pairs checks ran on the tree database, not on the routed one that their make targets
  judge.
- The source column comes from separate runs by hand of each check on unedited copies of the same files,
  not from ``make check-bad-inputs``.

Rerun after the shift-mode change
---------------------------------

The clock tree and clock pair checks now hold scan_en at the scan flops' SE pins only in shift mode.
``make check-bad-inputs`` ran again at commit ``1d2d45f`` on the synthesized netlist and the placed and
tree databases of run full-4, at two threads, and every check failed on its bad input::

    four_state: failed on its bad input (exit 1, 27 s)
    slvt_share: failed on its bad input (exit 1, 1 s)
    scan_flush: failed on its bad input (exit 1, 60 s)
    clock_tree: failed on its bad input (exit 1, 25 s)
    clock_pairs: failed on its bad input (exit 1, 69 s)
    floorplan: failed on its bad input (exit 1, 19 s)
    constraints: failed on its bad input (exit 1, 17 s)
    bad inputs: every check failed on its bad input, pass

The tree database of that run already had its six scan inputs unconnected (runs/full-4.rst); the scan
flush check failed on its edited copy as required, but the unedited copy would have failed as well.

Release 1.4: spares, clock pins, chains and the abstract
---------------------------------------------------------

Four bad inputs were added with the spare cells, and ``checks/bad_inputs.sh build/trg`` ran at 3559bde on the
synthesized netlist and the placed and tree databases of run record-1.4, at three threads. Every check failed on
its bad input, the seven older ones as before::

    spare_report: failed on its bad input (exit 1, 6 s)
      inv          20.08 um  bound 15 um  _54785_ at (47.8, 113.3), 549 cells over, FAIL
    clock_pin: failed on its bad input (exit 1, 19 s)
      func: 140 spare flop clock pins tied low, excused as unclocked
      Warning: There are 141 unclocked register/latch pins. cap_valid_reg/CLK
    scan_chain: failed on its bad input (exit 1, 23 s)
      chain 8 does not run from scan_in[8] to scan_out[8]
      chains hold 9857 of 9869 scan flops
    abstract: failed on its bad input (exit 1, 29 s)
      abstract: 1 differences from abstract/trg-1.3.def
    bad inputs: every check failed on its bad input, pass

- spare_report: the 13 cells of the most isolated open group (g17, 20.1 um from its nearest neighbour) deleted.
- clock_pin: ``cap_valid_reg/CLK`` moved from its clock to a tie net of its own. The constraint check still excused
  the 140 unused spare flops and failed on the functional one.
- scan_chain: ``cap_data_reg[0]`` taken off its chain (its successor's SI on the flop's own SI net). The check also
  lost the rest of chain 8, since its walk follows one of the two SI pins on that net; it does not report a net
  that feeds two scan inputs.
- abstract: the ``cap_ready`` pin moved up by 48 nm on M4.
- The slvt_share case now clears the dont_touch mark of the spare tie cells before it swaps every cell to SLVT.

Release 1.4: the constraint check in shift mode
-----------------------------------------------

The constraint check now excuses in shift mode only the endpoints of registers behind clock gates and the endpoints
fed only from them. Its bad input constraints_shift takes the constraints case's database (an output port
spare_out on the output of ``cap_valid_reg``, with no output delay) in shift mode. ``checks/bad_inputs.sh`` ran
at fcb0f1b on the synthesized netlist and the placed and tree databases of run release-1.4, at three threads.
Every one of the twelve checks failed on its bad input::

    constraints_shift: failed on its bad input (exit 1, 38 s)
        shift: 4219 endpoints of registers behind clock gates and 585 endpoints fed only from them, left to the early sign-off run
        Warning: There are 3 output ports missing set_output_delay. spare_out
        Warning: There are 4807 unconstrained endpoints. spare_out
        Error: check_constraints.tcl, 133 shift: 2 unconstrained or unclocked items
    bad inputs: every check failed on its bad input, pass

The case requires the line that lists spare_out as an unconstrained endpoint. The check before the change, run on
the same database, counted that endpoint among the 4,805 that it excused and failed only on the missing output
delay, so it would not have met the case::

    shift: 4805 unconstrained endpoints left to the early sign-off run
    Warning: There are 3 output ports missing set_output_delay. spare_out
    Error: check_constraints_old.tcl, 64 shift: 1 unconstrained or unclocked items
