# PROJECT CHECKS
# The checks that sign-off does not make, on the synthesized netlist and the final database, netlist
# and parasitics. None of them builds its inputs: a missing input fails its check. Every check runs,
# and own-checks fails if any of them failed.
CHECK_THREADS ?= 4
export CHECK_THREADS

.PHONY: own-checks check-four-state check-slvt-share check-clock-pairs check-scan-flush

own-checks:
	@$(MAKE) --no-print-directory -k check-four-state check-slvt-share check-clock-pairs check-scan-flush

check-four-state:
	checks/four_state.sh $(BUILD_DIR)/synth.v $(BUILD_DIR)/final.v

check-slvt-share:
	CHECK_DB=$(BUILD_DIR)/final.odb openroad -exit -no_init -threads $(CHECK_THREADS) checks/slvt_share.tcl

check-clock-pairs:
	checks/clock_pairs.sh $(BUILD_DIR)/final.odb $(BUILD_DIR)/reports/clock_pairs.rst $(BUILD_DIR)/final

check-scan-flush:
	checks/scan_flush.sh $(BUILD_DIR)/final.v $(BUILD_DIR)/reports/scan_chains.txt
