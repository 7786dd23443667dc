# VERIFICATION AND SIGN-OFF
SIGNOFF_CORES ?= 8

.PHONY: bench early ci signoff signoff-1.2 own-checks views-checks-1.3 docs-1.3

bench: eco-source
	signoff run signoff/trg.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

early: $(BUILD_DIR)/place.odb
	signoff run signoff/trg-1.2.toml -j $(SIGNOFF_CORES) --early $(BUILD_DIR)/place.odb --out build/signoff/early

# The continuous-integration run: function checks with mutants, the flow through global placement with
# its own checks, and the early constraint check on the placed database.
ci:
	@bash flow/ci.sh

# The own checks and the sign-off run both run, and either failing fails the target. make signoff judges
# release 1.3, release 1.2's database with the functional ECO of change request CR-1 (signoff/trg.toml),
# and builds every stage that it needs, release 1.2's included. make signoff-1.2 judges release 1.2's
# database with its own configuration; LAYOUT=final or LAYOUT=eco judges an earlier stage of it.
signoff: eco-final eco-synth
	@status=0; \
	$(ECO_MAKE) LAYOUT=cr1 views || status=1; \
	$(ECO_MAKE) LAYOUT=cr1 RTL_DIR=$(ECO_SRC)/rtl own-checks || status=1; \
	signoff run signoff/trg.toml -j $(SIGNOFF_CORES) --out build/signoff/trg || status=1; \
	exit $$status

# Release 1.3's views and own checks alone, for a sign-off run of its own beside them (signoff run
# signoff/trg.toml --record or --release).
views-checks-1.3: eco-final eco-synth
	@status=0; \
	$(ECO_MAKE) LAYOUT=cr1 views || status=1; \
	$(ECO_MAKE) LAYOUT=cr1 RTL_DIR=$(ECO_SRC)/rtl own-checks || status=1; \
	exit $$status

# Release 1.3's generated documents from its database: the pin order and the model comparison tables of
# the integration notes (the clock pair table comes with the own checks). RUN names the run.
docs-1.3: eco-final eco-synth
	$(ECO_MAKE) LAYOUT=cr1 pin-order model-compare

signoff-1.2: $(BUILD_DIR)/$(LAYOUT).gds views
	@status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	signoff run signoff/trg-1.2.toml -D build=$(BUILD_DIR) -D stage=$(LAYOUT) -j $(SIGNOFF_CORES) --out build/signoff/trg-1.2 \
	  || status=1; \
	exit $$status

-include checks/checks.mk

include model/Makefile.inc
include formal/Makefile.inc
include mk/eco.mk
