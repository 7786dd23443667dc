# VERIFICATION AND SIGN-OFF
SIGNOFF_CORES ?= 8

.PHONY: bench early ci signoff views-checks docs metal-trial

bench:
	signoff run signoff/trg.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

early: $(BUILD_DIR)/place.odb
	signoff run signoff/trg.toml -j $(SIGNOFF_CORES) --early $(BUILD_DIR)/place.odb --out build/signoff/early

# The continuous-integration run: function checks with mutants, the proofs, the flow through global
# placement with its own checks, and the early constraint check on the placed database.
ci:
	@bash flow/ci.sh

# The own checks and the sign-off run both run, and either failing fails the target. LAYOUT=final or
# LAYOUT=eco judges an earlier stage of the same build, for diagnosis.
signoff: $(BUILD_DIR)/$(LAYOUT).gds views
	@status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	signoff run signoff/trg.toml -D build=$(BUILD_DIR) -D stage=$(LAYOUT) -j $(SIGNOFF_CORES) --out build/signoff/trg \
	  || status=1; \
	exit $$status

# The views and own checks alone, for a sign-off run of its own beside them (--record or --release)
views-checks: $(BUILD_DIR)/$(LAYOUT).gds views
	@$(MAKE) --no-print-directory own-checks

# Generated documents from the signed-off database: the pin order and the model comparison tables of the
# integration notes (the clock pair table comes with the own checks). RUN names the run.
docs: pin-order model-compare

# The metal-only change trial on a copy of the signed-off database (runs/metal-eco-trial.rst), then sign-off's
# checks of a metal-only change on it
metal-trial: $(BUILD_DIR)/$(LAYOUT).odb
	rm -rf build/metal
	BUILD_DIR=build/metal RELEASE=$(BUILD_DIR) START=$(LAYOUT) eco/metal/trial.sh
	signoff run signoff/trg-metal.toml -D release=$(BUILD_DIR) -D start=$(LAYOUT) -j $(SIGNOFF_CORES) \
	  --only frozen,equiv,rtl,slack,routing,drc,lvs --out build/signoff/metal

-include checks/checks.mk

include model/Makefile.inc
include formal/Makefile.inc
