# FUNCTIONAL ECO: CHANGE REQUEST CR-1 (COUNTER INTERVAL READS)
# The tree's RTL and flow stay release 1.2's, so BUILD_DIR holds release 1.2's signed-off database. The
# RTL, bench and proof changes are eco/cr1.patch, applied to a copy in ECO_BUILD/src; the ECO stages take
# release 1.2's database, checked by its md5, to ECO_BUILD/cr1.odb, which the views, the own checks and
# sign-off (signoff/trg.toml) judge as release 1.3.
ECO_BUILD := build/cr1
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS := $(ECO_BUILD)/logs
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
START_DB := $(BUILD_DIR)/eco_swap.odb
START_MD5 := 2f04098587cd7d1dda74082a23b4308b
ECO_MAKE := $(MAKE) --no-print-directory BUILD_DIR=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)"

# A stamp in DIR, rewritten only when the md5 of its inputs changes
define stamp_in
	@mkdir -p $(1)
	@{ md5sum $(3); echo '$(4)'; } > $(1)/$(2).new
	@cmp -s $(1)/$(2).new $(1)/$(2) && rm $(1)/$(2).new || mv $(1)/$(2).new $(1)/$(2)
endef

.PHONY: eco-source eco-synth eco-start eco-patch eco-route eco-final release-1.3 proofs-1.3

# SOURCES
eco-source: $(ECO_SRC)/design.json

$(ECO_STAMPS)/source: FORCE
	$(call stamp_in,$(ECO_STAMPS),source,$(sort $(wildcard rtl/*.sv tb/*.sv tb/cells/*.sv formal/*)) design.json eco/cr1.patch)

$(ECO_SRC)/design.json: $(ECO_STAMPS)/source
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb formal $(ECO_SRC)/
	patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < eco/cr1.patch
	python3 -c 'import json,sys; d=json.load(open("design.json")); \
	  p=lambda f: "$(ECO_SRC)/"+f if f.startswith(("rtl/","tb/")) else f; \
	  d["files"]=[p(f) for f in d["files"]]; d["bench"]["files"]=[p(f) for f in d["bench"]["files"]]; \
	  d["model"]=p(d["model"]); json.dump(d,open(sys.argv[1],"w"),indent=2)' $@

# The patched RTL through the unchanged synthesis script: the netlist that equivalence compares with
eco-synth: eco-source
	@$(ECO_MAKE) synth

# START
# Release 1.2's database, as signed off
eco-start: $(ECO_STAMPS)/start

$(ECO_STAMPS)/start: $(START_DB)
	@mkdir -p $(ECO_STAMPS)
	@test "$$(md5sum < $(START_DB) | cut -d' ' -f1)" = "$(START_MD5)" \
	  || { echo "eco: $(START_DB) is not release 1.2's signed-off database (md5 $(START_MD5))"; exit 1; }
	@echo "$(START_MD5)  $(START_DB)" > $@

# PATCH
# The netlist patch derived from CR-1 on the start database, its new cells placed with every start cell
# locked, then repair of the new cells and nets alone (setup and electrical at SS, hold at FF in each
# mode) and the start's filler restored around them.
ECO_OPENROAD := BUILD_DIR=$(ECO_BUILD) $(OPENROAD)

eco-patch: $(ECO_BUILD)/cr1_place.odb

$(ECO_STAMPS)/patch: $(ECO_STAMPS)/start FORCE
	$(call stamp_in,$(ECO_STAMPS),patch,$(ECO_STAMPS)/start $(SETUP) flow/shift_mode.tcl eco/cr1_patch.tcl eco/cr1_repair.tcl eco/cr1_fill.tcl)

$(ECO_BUILD)/cr1_place.odb: $(ECO_STAMPS)/patch
	@mkdir -p $(ECO_LOGS)
	START_DB=$(START_DB) START_REPORTS=$(BUILD_DIR)/reports CORNER=slow $(ECO_OPENROAD) eco/cr1_patch.tcl \
	  > $(ECO_LOGS)/cr1_patch.log 2>&1 || { tail -20 $(ECO_LOGS)/cr1_patch.log; exit 1; }
	@grep "^cr1 patch" $(ECO_LOGS)/cr1_patch.log
	@for round in cr1_netlist:func:slow:cr1_setup cr1_setup:func:fast:cr1_hold cr1_hold:shift:fast:cr1_hold_shift; do \
	  IFS=: read source mode corner target <<< "$$round"; \
	  echo "SOURCE=$$source MODE=$$mode CORNER=$$corner TARGET=$$target eco/cr1_repair.tcl > $(ECO_LOGS)/$$target.log"; \
	  SOURCE=$$source MODE=$$mode CORNER=$$corner TARGET=$$target $(ECO_OPENROAD) eco/cr1_repair.tcl \
	    > $(ECO_LOGS)/$$target.log 2>&1 || { tail -20 $(ECO_LOGS)/$$target.log; exit 1; }; \
	  grep "^cr1 " $(ECO_LOGS)/$$target.log; \
	done
	SOURCE=cr1_hold_shift TARGET=cr1_place CORNER=slow $(ECO_OPENROAD) eco/cr1_fill.tcl > $(ECO_LOGS)/cr1_fill.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/cr1_fill.log; exit 1; }
	@grep "^cr1 fill" $(ECO_LOGS)/cr1_fill.log

# ROUTE
# Only the nets whose pins changed are routed, in a scratch session in which every other net is special
# wiring; their new wiring is spliced into the patched DEF, from which the routed database is read.
eco-route: $(ECO_BUILD)/eco_route.odb

$(ECO_STAMPS)/route: $(ECO_BUILD)/cr1_place.odb FORCE
	$(call stamp_in,$(ECO_STAMPS),route,$(ECO_BUILD)/cr1_place.odb flow/setup.tcl eco/cr1_route.tcl eco/cr1_def.py)

$(ECO_BUILD)/eco_route.odb: $(ECO_STAMPS)/route
	STEP=prepare $(ECO_OPENROAD) eco/cr1_route.tcl > $(ECO_LOGS)/cr1_prepare.log 2>&1 || { tail -20 $(ECO_LOGS)/cr1_prepare.log; exit 1; }
	@grep "^cr1 route" $(ECO_LOGS)/cr1_prepare.log
	python3 eco/cr1_def.py hold --patched $(ECO_BUILD)/cr1_unrouted.def --changed $(ECO_BUILD)/cr1_changed_nets.txt \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --output $(ECO_BUILD)/cr1_scratch.def
	STEP=scratch flock $(DROUTE_LOCK) $(ECO_OPENROAD) eco/cr1_route.tcl > $(ECO_LOGS)/cr1_scratch.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/cr1_scratch.log; exit 1; }
	@grep "^cr1 route" $(ECO_LOGS)/cr1_scratch.log
	python3 eco/cr1_def.py splice --patched $(ECO_BUILD)/cr1_unrouted.def --changed $(ECO_BUILD)/cr1_changed_nets.txt \
	  --routed $(ECO_BUILD)/cr1_scratch_routed.def --output $(ECO_BUILD)/cr1_spliced.def
	STEP=splice $(ECO_OPENROAD) eco/cr1_route.tcl > $(ECO_LOGS)/cr1_splice.log 2>&1 || { tail -20 $(ECO_LOGS)/cr1_splice.log; exit 1; }

# FINAL DATABASE
# The flow's own final stage on the routed ECO database: DEF, netlists, extracted parasitics and the
# timing at SS and FF; then the stream and the layout picture.
eco-final: $(ECO_BUILD)/cr1.gds $(ECO_BUILD)/cr1.png

$(ECO_STAMPS)/final: $(ECO_BUILD)/eco_route.odb FORCE
	$(call stamp_in,$(ECO_STAMPS),final,$(ECO_BUILD)/eco_route.odb $(SETUP) flow/finish.tcl)

$(ECO_BUILD)/cr1.odb: $(ECO_STAMPS)/final
	@for corner in slow fast; do \
	  echo "STAGE=cr1 CORNER=$$corner flow/finish.tcl > $(ECO_LOGS)/cr1_final_$$corner.log"; \
	  STAGE=cr1 CORNER=$$corner $(ECO_OPENROAD) flow/finish.tcl > $(ECO_LOGS)/cr1_final_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/cr1_final_$$corner.log; exit 1; }; \
	done
	@cat $(ECO_BUILD)/reports/cr1_slow_timing.txt $(ECO_BUILD)/reports/cr1_fast_timing.txt

$(ECO_BUILD)/cr1.gds $(ECO_BUILD)/cr1.png: $(ECO_BUILD)/cr1.odb
	@$(ECO_MAKE) LAYOUT=cr1 $@

# PROOFS OF THE PATCHED RTL
# The proofs of the tree run on the patched copy, and counter_read's covers (a restart at low byte
# 0xFF with a carry pending, a restart one and two cycles after a wrap, back-to-back restarts) must
# all be reached.
ECO_PROOF_DIR := $(ECO_BUILD)/formal

proofs-1.3: $(addprefix $(ECO_PROOF_DIR)/,$(addsuffix /status,$(PROOFS))) $(ECO_PROOF_DIR)/counter_read_cover/status \
  $(MODEL_DIR)/bank_protocol.status
	@cat $^

$(ECO_PROOF_DIR)/%/status: $(ECO_SRC)/design.json
	@mkdir -p $(ECO_PROOF_DIR)
	cd $(ECO_SRC) && sby -f -d $(CURDIR)/$(ECO_PROOF_DIR)/$* formal/$*.sby > $(CURDIR)/$(ECO_PROOF_DIR)/$*.log 2>&1 \
	  || { tail -n 20 $(ECO_PROOF_DIR)/$*.log; rm -f $@; exit 1; }
	@grep -q '^PASS' $@ || { cat $@; rm -f $@; exit 1; }

$(ECO_PROOF_DIR)/counter_read_cover/status: $(ECO_SRC)/design.json
	@mkdir -p $(ECO_PROOF_DIR)
	cd $(ECO_SRC) && sby -f -d $(CURDIR)/$(ECO_PROOF_DIR)/counter_read_cover formal/counter_read.sby cover \
	  > $(CURDIR)/$(ECO_PROOF_DIR)/counter_read_cover.log 2>&1 \
	  || { tail -n 20 $(ECO_PROOF_DIR)/counter_read_cover.log; rm -f $@; exit 1; }
	@grep -q '^PASS' $@ || { cat $@; rm -f $@; exit 1; }
