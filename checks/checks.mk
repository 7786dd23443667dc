# PROJECT CHECKS
# The checks that sign-off does not make, on the synthesized netlist and the final database, netlist
# and parasitics. None of them builds its inputs: a missing input fails its check. Every check runs,
# and own-checks fails if any of them failed.
CHECK_THREADS ?= 4
export CHECK_THREADS
# The RTL that the checks compare with: rtl/ for release 1.2, the patched copy for release 1.3
RTL_DIR ?= rtl

.PHONY: own-checks check-four-state check-slvt-share check-clock-pairs check-scan-flush check-clock-tree \
  check-divider-demo check-bad-inputs check-rtl-lockstep check-spares

own-checks:
	@$(MAKE) --no-print-directory -k check-four-state check-slvt-share check-clock-pairs check-scan-flush check-clock-tree \
	  check-divider-demo check-rtl-lockstep check-spares

check-four-state:
	checks/four_state.sh $(BUILD_DIR)/synth.v $(BUILD_DIR)/$(LAYOUT).v

check-slvt-share:
	CHECK_DB=$(BUILD_DIR)/$(LAYOUT).odb openroad -exit -no_init -threads $(CHECK_THREADS) checks/slvt_share.tcl

# Both modes at SS and FF into the committed table; CLOCK_PAIRS_SPEF=$(BUILD_DIR)/views/trg takes the
# views' parasitics instead of the final stage's.
CLOCK_PAIRS_SPEF ?= $(BUILD_DIR)/$(LAYOUT)
check-clock-pairs:
	RUN='$(RUN)' RUN_COMMIT='$(RUN_COMMIT)' checks/clock_pairs.sh $(BUILD_DIR)/$(LAYOUT).odb doc/clock_pairs.rst $(CLOCK_PAIRS_SPEF)

check-scan-flush:
	checks/scan_flush.sh $(BUILD_DIR)/$(LAYOUT).v $(BUILD_DIR)/reports/scan_chains.txt

# Spare cells by master and group, each logic cell's distance to the nearest spare of each type against
# its bound, and the spares' area and leakage
check-spares:
	CHECK_DB=$(BUILD_DIR)/$(LAYOUT).odb REPORT=$(BUILD_DIR)/reports/spares.txt \
	  openroad -python -exit -no_init -threads 1 checks/spare_report.py

# Insertion, skew and clock pin slew of the signed-off layout, in each mode at each corner
check-clock-tree:
	@status=0; for mode in func shift; do for corner in slow typical fast; do \
	  MODE=$$mode CORNER=$$corner STAGE=$(LAYOUT) openroad -exit -no_init -threads $(CHECK_THREADS) flow/check_clocks.tcl \
	    > $(BUILD_DIR)/logs/$(LAYOUT)_clocks_$${mode}_$$corner.log 2>&1 || status=1; \
	  tail -8 $(BUILD_DIR)/logs/$(LAYOUT)_clocks_$${mode}_$$corner.log; \
	done; done; exit $$status

# Divided clocks leaving reset and scan shift, RTL and netlist at SS and FF with SDF delays
check-divider-demo:
	RTL_DIR=$(RTL_DIR) checks/divider_demo.sh $(BUILD_DIR)/$(LAYOUT).odb $(BUILD_DIR)/$(LAYOUT).v $(BUILD_DIR)/$(LAYOUT)

# Every own check but the divider demonstration, which has its own, and the floorplan and constraints
# checks must fail on a bad input. The inputs are edited copies of BUILD_DIR's synthesized netlist,
# placed and tree databases, made in BAD_INPUTS_DIR (build/bad_inputs by default).
check-bad-inputs:
	checks/bad_inputs.sh $(BUILD_DIR)

# RTL and the layout's netlist side by side on one random stimulus, every output compared every cycle
check-rtl-lockstep:
	RTL_DIR=$(RTL_DIR) checks/rtl_lockstep.sh $(BUILD_DIR)/$(LAYOUT).v
