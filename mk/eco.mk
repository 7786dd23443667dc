# FUNCTIONAL ECO: CHANGE REQUEST CR-1 (COUNTER INTERVAL READS)
# The tree's RTL and flow stay release 1.2's, so BUILD_DIR holds release 1.2's signed-off database. The
# RTL, bench and proof changes are eco/cr1.patch, applied to a copy in ECO_BUILD/src; the ECO stages take
# release 1.2's database, checked by its md5, to ECO_BUILD/cr1.odb, which the views, the own checks and
# sign-off (signoff/trg.toml) judge as release 1.3.
ECO_BUILD := build/cr1
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/eco_stamps
ECO_LOGS := $(ECO_BUILD)/logs
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
START_BUILD := build/trg
START_DB := $(START_BUILD)/eco_swap.odb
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

# The patched RTL through the unchanged synthesis script (the four-state check's netlist), and the
# netlist that equivalence compares with: release 1.2's synthesized netlist with the same patch as the
# layout. A flat resynthesis maps the CRC-32C trees differently, and equivalence cannot decide two XOR
# trees of about 50 inputs bracketed differently (56 of the 64 L2 hash registers were left undecided).
eco-synth: eco-source $(ECO_BUILD)/synth_patched.v
	@$(ECO_MAKE) synth

$(ECO_STAMPS)/synth_patched: $(START_BUILD)/synth.v FORCE
	$(call stamp_in,$(ECO_STAMPS),synth_patched,$(START_BUILD)/synth.v flow/setup.tcl eco/cr1_patch.tcl)

$(ECO_BUILD)/synth_patched.v: $(ECO_STAMPS)/synth_patched
	@mkdir -p $(ECO_LOGS)
	PATCH_NETLIST=$(START_BUILD)/synth.v PATCH_OUTPUT=$@ CORNER=slow $(ECO_OPENROAD) eco/cr1_patch.tcl \
	  > $(ECO_LOGS)/cr1_synth_patch.log 2>&1 || { rm -f $@; tail -20 $(ECO_LOGS)/cr1_synth_patch.log; exit 1; }
	@grep "^cr1 patch" $(ECO_LOGS)/cr1_synth_patch.log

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
	START_DB=$(START_DB) START_REPORTS=$(START_BUILD)/reports CORNER=slow $(ECO_OPENROAD) eco/cr1_patch.tcl \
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
# The nets whose pins changed are routed first in a scratch session in which every other net is special
# wiring, and their wiring is spliced into the patched DEF. The router does not apply every spacing rule
# against special wiring, so that wiring serves as guides: the patched database, changed nets unrouted and
# start wires in place, is then routed in place in single steps until no marker is left.
eco-route: $(ECO_BUILD)/eco_route.odb

$(ECO_STAMPS)/route: $(ECO_BUILD)/cr1_place.odb FORCE
	$(call stamp_in,$(ECO_STAMPS),route,$(ECO_BUILD)/cr1_place.odb flow/setup.tcl eco/cr1_route.tcl eco/cr1_def.py eco/cr1_route_pins.txt)

# The first pass routes the changed nets and the start nets whose M2 crosses a new cell; a start net in
# its markers is routed again in a second pass, which must end clean.
ECO_HOLD := python3 eco/cr1_def.py hold --patched $(ECO_BUILD)/cr1_unrouted.def --changed $(ECO_BUILD)/cr1_changed_nets.txt \
  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --start-cells $(ECO_BUILD)/cr1_start_cells.txt \
  $(foreach vt,L R SL,--cell-lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) --routed-list $(ECO_BUILD)/cr1_routed_nets.txt

$(ECO_BUILD)/eco_route.odb: $(ECO_STAMPS)/route
	STEP=prepare $(ECO_OPENROAD) eco/cr1_route.tcl > $(ECO_LOGS)/cr1_prepare.log 2>&1 || { tail -20 $(ECO_LOGS)/cr1_prepare.log; exit 1; }
	@grep "^cr1 route" $(ECO_LOGS)/cr1_prepare.log
	$(ECO_HOLD) --output $(ECO_BUILD)/cr1_scratch_1.def
	SCRATCH=cr1_scratch_1 ITERATIONS=12 STEP=scratch BUILD_DIR=$(ECO_BUILD) flock $(DROUTE_LOCK) $(OPENROAD) eco/cr1_route.tcl \
	  > $(ECO_LOGS)/cr1_scratch_1.log 2>&1 || { tail -20 $(ECO_LOGS)/cr1_scratch_1.log; exit 1; }
	@grep "^cr1 route" $(ECO_LOGS)/cr1_scratch_1.log
	@if [ "$$(cat $(ECO_BUILD)/cr1_scratch_1_markers.txt)" = 0 ]; then \
	  cp $(ECO_BUILD)/cr1_scratch_1_routed.def $(ECO_BUILD)/cr1_scratch_routed.def; \
	else \
	  echo "$(ECO_HOLD) --markers $(ECO_BUILD)/reports/cr1_scratch_1_drc.rpt --output $(ECO_BUILD)/cr1_scratch_2.def"; \
	  $(ECO_HOLD) --markers $(ECO_BUILD)/reports/cr1_scratch_1_drc.rpt --output $(ECO_BUILD)/cr1_scratch_2.def || exit 1; \
	  SCRATCH=cr1_scratch_2 STEP=scratch BUILD_DIR=$(ECO_BUILD) flock $(DROUTE_LOCK) $(OPENROAD) eco/cr1_route.tcl \
	    > $(ECO_LOGS)/cr1_scratch_2.log 2>&1 || { tail -20 $(ECO_LOGS)/cr1_scratch_2.log; exit 1; }; \
	  grep "^cr1 route" $(ECO_LOGS)/cr1_scratch_2.log; \
	  test "$$(cat $(ECO_BUILD)/cr1_scratch_2_markers.txt)" = 0 || { echo "eco: the second route pass leaves violations"; exit 1; }; \
	  cp $(ECO_BUILD)/cr1_scratch_2_routed.def $(ECO_BUILD)/cr1_scratch_routed.def; \
	fi
	python3 eco/cr1_def.py splice --patched $(ECO_BUILD)/cr1_unrouted.def --changed $(ECO_BUILD)/cr1_routed_nets.txt \
	  --routed $(ECO_BUILD)/cr1_scratch_routed.def --output $(ECO_BUILD)/cr1_spliced.def
	python3 eco/cr1_def.py guides --patched $(ECO_BUILD)/cr1_spliced.def \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --output $(ECO_BUILD)/cr1_wiring.guide
	@cp eco/cr1_route_pins.txt $(ECO_BUILD)/cr1_route_pins.txt
	@for attempt in 1 2 3 4 5 6 7 8; do \
	  echo "STEP=repair PINS=$(ECO_BUILD)/cr1_route_pins.txt eco/cr1_route.tcl > $(ECO_LOGS)/cr1_inplace_$$attempt.log"; \
	  STEP=repair PINS=$(ECO_BUILD)/cr1_route_pins.txt BUILD_DIR=$(ECO_BUILD) flock $(DROUTE_LOCK) $(OPENROAD) eco/cr1_route.tcl \
	    > $(ECO_LOGS)/cr1_inplace_$$attempt.log 2>&1 && break; \
	  pin=$$(grep -o 'DRT-1231\] Pin .* does not have' $(ECO_LOGS)/cr1_inplace_$$attempt.log | sed 's/DRT-1231\] Pin //; s/ does not have$$//'); \
	  if [ -z "$$pin" ] || [ $$attempt = 8 ]; then tail -20 $(ECO_LOGS)/cr1_inplace_$$attempt.log; exit 1; fi; \
	  echo "eco: $$pin has no access point; its net is routed again"; echo "$$pin" >> $(ECO_BUILD)/cr1_route_pins.txt; \
	done; \
	grep "^cr1 route" $(ECO_LOGS)/cr1_inplace_$$attempt.log
	@test "$$(cat $(ECO_BUILD)/cr1_inplace_markers.txt)" = 0 || { echo "eco: the route in place leaves violations"; exit 1; }

# FINAL DATABASE
# The flow's own final stage on the routed ECO database (DEF, netlists, extracted parasitics, timing at SS and
# FF), then the threshold-voltage swap of the paths under 25 ps of setup, no wire changed, checked at SS and
# FF in both modes from the saved database; then the stream and the layout picture.
eco-final: $(ECO_BUILD)/cr1.odb
	@$(ECO_MAKE) LAYOUT=cr1 $(ECO_BUILD)/cr1.gds $(ECO_BUILD)/cr1.png

$(ECO_STAMPS)/final: $(ECO_BUILD)/eco_route.odb FORCE
	$(call stamp_in,$(ECO_STAMPS),final,$(ECO_BUILD)/eco_route.odb $(SETUP) flow/finish.tcl flow/shift_mode.tcl eco/cr1_swap.tcl)

$(ECO_BUILD)/cr1.odb: $(ECO_STAMPS)/final
	@for corner in slow fast; do \
	  echo "STAGE=cr1_routed CORNER=$$corner flow/finish.tcl > $(ECO_LOGS)/cr1_routed_$$corner.log"; \
	  STAGE=cr1_routed CORNER=$$corner $(ECO_OPENROAD) flow/finish.tcl > $(ECO_LOGS)/cr1_routed_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/cr1_routed_$$corner.log; exit 1; }; \
	done
	@cat $(ECO_BUILD)/reports/cr1_routed_slow_timing.txt $(ECO_BUILD)/reports/cr1_routed_fast_timing.txt
	@for round in swap check_slow check_fast check_shift; do \
	  echo "ROUND=$$round eco/cr1_swap.tcl > $(ECO_LOGS)/cr1_$$round.log"; \
	  ROUND=$$round $(ECO_OPENROAD) eco/cr1_swap.tcl > $(ECO_LOGS)/cr1_$$round.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/cr1_$$round.log; rm -f $@; exit 1; }; \
	  grep "^cr1 swap" $(ECO_LOGS)/cr1_$$round.log; \
	done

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
