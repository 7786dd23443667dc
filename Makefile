SHELL := /bin/bash
BUILD_DIR ?= build/trg
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
# 12 threads leave three cores of this 15-core machine to the rest; runs repeat exactly at a fixed count
NUM_THREADS ?= 12
INTAKE_DEPTH ?= 6
CLOCK_PERIOD_PS ?= 1000
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
# Detailed routing takes about 25 GB, so runs of it on this machine queue on one lock
DROUTE_LOCK ?= /var/cache/trg/droute.lock
# The database that the views, the own checks and sign-off judge. The default is the signed-off one, after
# the ECO and the threshold-voltage swap; LAYOUT=final (routed, before the ECO) and LAYOUT=eco (before
# the swap) are for diagnosis.
LAYOUT ?= eco_swap

export BUILD_DIR FLOW_HOME PLATFORM_DIR NUM_THREADS INTAKE_DEPTH CLOCK_PERIOD_PS RTL_FILES

OPENROAD := openroad -exit -no_init -threads $(NUM_THREADS)
LOGS := $(BUILD_DIR)/logs
STAMPS := $(BUILD_DIR)/stamps
SETUP := flow/setup.tcl constraints/clocks.sdc constraints/func.sdc constraints/shift.sdc

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place check-constraints check-floorplan cts check-clocks grt route final views ilm eco eco-swap clean FORCE

all: eco-swap views

# CONTENT STAMPS
# A stage reruns only when the md5 of its inputs changes; dates are ignored. Each stamp is rewritten
# only when its content differs, so that make sees a new date exactly then.
define stamp
	@mkdir -p $(STAMPS) $(LOGS)
	@{ md5sum $(2); echo '$(3)'; } > $(STAMPS)/$(1).new
	@cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1) && rm $(STAMPS)/$(1).new || mv $(STAMPS)/$(1).new $(STAMPS)/$(1)
endef

# SYNTHESIS
synth: $(BUILD_DIR)/synth.v

$(STAMPS)/synth: FORCE
	$(call stamp,synth,$(RTL_FILES) flow/synth.tcl,INTAKE_DEPTH=$(INTAKE_DEPTH) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS))

$(BUILD_DIR)/synth.v: $(STAMPS)/synth
	yosys -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	@grep -E "cells$$|Chip area" $(BUILD_DIR)/reports/synth_stat.txt

# FLOORPLAN, SCAN SWAP AND POWER GRID
floorplan: $(BUILD_DIR)/floorplan.odb

$(STAMPS)/floorplan: $(BUILD_DIR)/synth.v FORCE
	$(call stamp,floorplan,$(BUILD_DIR)/synth.v flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl)

$(BUILD_DIR)/floorplan.odb: $(STAMPS)/floorplan
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || { tail -20 $(LOGS)/floorplan.log; exit 1; }

# PLACEMENT
place: $(BUILD_DIR)/place.odb check-constraints check-floorplan

$(STAMPS)/place: $(BUILD_DIR)/floorplan.odb FORCE
	$(call stamp,place,$(BUILD_DIR)/floorplan.odb $(SETUP) flow/place.tcl flow/scan.tcl flow/spares.tcl flow/spare_plan.py)

$(BUILD_DIR)/place.odb: $(STAMPS)/place
	$(OPENROAD) flow/place.tcl > $(LOGS)/place.log 2>&1 || { tail -20 $(LOGS)/place.log; exit 1; }

# Both modes' constraints on the placed and stitched design: nothing unconstrained, no name that
# matches nothing
check-constraints: $(BUILD_DIR)/place.odb
	@for mode in func shift; do \
	  MODE=$$mode CHECK_DB=$(BUILD_DIR)/place.odb $(OPENROAD) flow/check_constraints.tcl > $(LOGS)/check_$$mode.log 2>&1; \
	  status=$$?; tail -3 $(LOGS)/check_$$mode.log; test $$status -eq 0 || exit 1; \
	done

check-floorplan: $(BUILD_DIR)/place.odb
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log | tail -15; test $${PIPESTATUS[0]} -eq 0

# CLOCK TREE
# The tree and setup repair run at the slow corner, hold repair in a session of each corner and mode:
# with both corners loaded, the timer mixes them in the generated clocks' source latency.
cts: $(BUILD_DIR)/cts.odb check-clocks

$(STAMPS)/cts: $(BUILD_DIR)/place.odb FORCE
	$(call stamp,cts,$(BUILD_DIR)/place.odb $(SETUP) flow/cts.tcl flow/clock_tools.tcl flow/scan.tcl flow/repair_hold.tcl flow/shift_mode.tcl)

$(BUILD_DIR)/cts.odb: $(STAMPS)/cts
	CORNER=slow $(OPENROAD) flow/cts.tcl > $(LOGS)/cts.log 2>&1 || { tail -20 $(LOGS)/cts.log; exit 1; }
	@for session in func:fast shift:fast func:slow; do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  echo "MODE=$$mode CORNER=$$corner STAGE=cts $(OPENROAD) flow/repair_hold.tcl > $(LOGS)/cts_hold_$${mode}_$$corner.log"; \
	  MODE=$$mode CORNER=$$corner STAGE=cts $(OPENROAD) flow/repair_hold.tcl > $(LOGS)/cts_hold_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/cts_hold_$${mode}_$$corner.log; exit 1; }; \
	done

# Insertion delay, skew and clock pin slew, one session for each mode and corner; func first, since
# it maps the registers to their domains for shift.
check-clocks: $(BUILD_DIR)/cts.odb
	@for mode in func shift; do for corner in slow typical fast; do \
	  MODE=$$mode CORNER=$$corner STAGE=cts $(OPENROAD) flow/check_clocks.tcl > $(LOGS)/clocks_$${mode}_$$corner.log 2>&1; \
	  status=$$?; tail -8 $(LOGS)/clocks_$${mode}_$$corner.log; test $$status -eq 0 || exit 1; \
	done; done

# ROUTING
# Global route with the leaf balance and the repairs on its parasitics, then detailed route and fill in
# a run of their own. Detailed routing takes about 25 GB, so it never runs beside another.
grt: $(BUILD_DIR)/grt.odb
route: $(BUILD_DIR)/route.odb

$(STAMPS)/grt: $(BUILD_DIR)/cts.odb FORCE
	$(call stamp,grt,$(BUILD_DIR)/cts.odb $(SETUP) flow/route.tcl flow/clock_tools.tcl flow/repair_hold.tcl flow/shift_mode.tcl)

$(BUILD_DIR)/grt.odb: $(STAMPS)/grt
	CORNER=slow $(OPENROAD) flow/route.tcl > $(LOGS)/route.log 2>&1 || { tail -20 $(LOGS)/route.log; exit 1; }
	@grep -A12 "Final congestion report" $(LOGS)/route.log | tail -13
	@cat $(BUILD_DIR)/reports/global_route_timing.txt
	@for session in func:fast shift:fast func:slow; do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  echo "MODE=$$mode CORNER=$$corner STAGE=grt $(OPENROAD) flow/repair_hold.tcl > $(LOGS)/grt_hold_$${mode}_$$corner.log"; \
	  MODE=$$mode CORNER=$$corner STAGE=grt $(OPENROAD) flow/repair_hold.tcl > $(LOGS)/grt_hold_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/grt_hold_$${mode}_$$corner.log; exit 1; }; \
	done

$(STAMPS)/route: $(BUILD_DIR)/grt.odb FORCE
	$(call stamp,route,$(BUILD_DIR)/grt.odb $(SETUP) flow/route_detail.tcl)

$(BUILD_DIR)/route.odb: $(STAMPS)/route
	@mkdir -p $(dir $(DROUTE_LOCK))
	CORNER=slow flock $(DROUTE_LOCK) $(OPENROAD) flow/route_detail.tcl > $(LOGS)/route_detail.log 2>&1 \
	  || { tail -20 $(LOGS)/route_detail.log; exit 1; }
	@grep "violations after detailed routing" $(LOGS)/route_detail.log

# FINAL DATABASE, DEF, NETLIST, SPEF AND GDS
# The slow session writes the files and the slow report, the fast session its own report.
final: $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.png

$(STAMPS)/final: $(BUILD_DIR)/route.odb FORCE
	$(call stamp,final,$(BUILD_DIR)/route.odb $(SETUP) flow/finish.tcl)

$(BUILD_DIR)/final.odb: $(STAMPS)/final
	@for corner in slow fast; do \
	  echo "STAGE=final CORNER=$$corner $(OPENROAD) flow/finish.tcl > $(LOGS)/final_$$corner.log"; \
	  STAGE=final CORNER=$$corner $(OPENROAD) flow/finish.tcl > $(LOGS)/final_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/final_$$corner.log; exit 1; }; \
	done
	@cat $(BUILD_DIR)/reports/final_slow_timing.txt $(BUILD_DIR)/reports/final_fast_timing.txt

# The stream takes the stage's DEF and the kit's cell layouts. The fakeram and fakeregfile cells have no
# layout in the kit, so they stay empty cells, which sign-off reads as black boxes with their LEF pins.
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
        $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD_DIR)/%.gds: $(BUILD_DIR)/%.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD_DIR)/klayout.lyt --lef-files $(LEFS) --reference-dir $(BUILD_DIR)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=trg -rd in_def=$(BUILD_DIR)/$*.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(BUILD_DIR)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/$*_gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(LOGS)/$*_gds.log; exit 1; }

# Layout picture for the README, drawn from the database with RUN in its title
$(BUILD_DIR)/%.png: $(BUILD_DIR)/%.odb flow/layout_picture.py
	@mkdir -p $(LOGS)
	ODB=$< PNG=$@ RUN_NAME='$(RUN)' openroad -python -exit -no_init -threads 1 flow/layout_picture.py \
	  > $(LOGS)/$*_png.log 2>&1 || { tail -20 $(LOGS)/$*_png.log; exit 1; }
	@grep " px, " $(LOGS)/$*_png.log

# HAND-OFF VIEWS
# Each corner's SPEF and Liberty come from a session of its own, so that no corner leaks into another;
# typical goes first, since it writes the abstract and the netlist, and the mode sessions read its SPEF.
VIEWS := $(BUILD_DIR)/views
VIEW_FILES := trg.gds trg.lef trg.v trg_func.sdc trg_shift.sdc \
  $(foreach corner,slow typical fast,trg_$(corner).lib trg_$(corner)_early.lib trg_$(corner).spef)

views: $(VIEWS)/trg_shift.sdc $(VIEWS)/trg.gds $(VIEWS)/trg_ilm.v
	@cd $(VIEWS) && ls -l $(VIEW_FILES) $(ILM_FILES)

$(STAMPS)/views: $(BUILD_DIR)/$(LAYOUT).odb FORCE
	$(call stamp,views,$(BUILD_DIR)/$(LAYOUT).odb $(SETUP) flow/views.tcl flow/liberty_ports.tcl flow/liberty_ports.py,LAYOUT=$(LAYOUT))

$(VIEWS)/trg_shift.sdc: $(STAMPS)/views
	@for corner in typical slow fast; do \
	  echo "STAGE=$(LAYOUT) CORNER=$$corner $(OPENROAD) flow/views.tcl > $(LOGS)/views_$$corner.log"; \
	  STAGE=$(LAYOUT) CORNER=$$corner $(OPENROAD) flow/views.tcl > $(LOGS)/views_$$corner.log 2>&1 || { tail -20 $(LOGS)/views_$$corner.log; exit 1; }; \
	done
	@for mode in func shift; do \
	  echo "STAGE=$(LAYOUT) MODE=$$mode CORNER=typical $(OPENROAD) flow/views.tcl > $(LOGS)/views_$$mode.log"; \
	  STAGE=$(LAYOUT) MODE=$$mode CORNER=typical $(OPENROAD) flow/views.tcl > $(LOGS)/views_$$mode.log 2>&1 || { tail -20 $(LOGS)/views_$$mode.log; exit 1; }; \
	done
	@for corner in typical slow fast; do \
	  echo "STAGE=$(LAYOUT) CORNER=$$corner $(OPENROAD) flow/liberty_ports.tcl > $(LOGS)/liberty_ports_$$corner.log"; \
	  STAGE=$(LAYOUT) CORNER=$$corner $(OPENROAD) flow/liberty_ports.tcl > $(LOGS)/liberty_ports_$$corner.log 2>&1 || { tail -20 $(LOGS)/liberty_ports_$$corner.log; exit 1; }; \
	  python3 flow/liberty_ports.py --liberty $(VIEWS)/trg_$$corner.lib --measured $(BUILD_DIR)/liberty_ports/trg_$$corner.txt \
	    --output $(VIEWS)/trg_$$corner.lib --early $(VIEWS)/trg_$${corner}_early.lib || exit 1; \
	done

$(VIEWS)/trg.gds: $(BUILD_DIR)/$(LAYOUT).gds
	@mkdir -p $(VIEWS)
	cp $< $@

# INTERFACE LOGIC MODEL
# Cut from the database of the views: the typical session writes the netlist and the clock files, and
# each corner's session the SPEF and side input slews from that corner's views SPEF.
ILM_FILES := trg_ilm.v trg_ilm_func.tcl trg_ilm_shift.tcl $(foreach corner,slow typical fast,trg_ilm_$(corner).spef trg_ilm_slews_$(corner).tcl)

ilm: $(VIEWS)/trg_ilm.v
	@cd $(VIEWS) && ls -l $(ILM_FILES)

$(STAMPS)/ilm: $(BUILD_DIR)/$(LAYOUT).odb FORCE
	$(call stamp,ilm,$(BUILD_DIR)/$(LAYOUT).odb $(SETUP) flow/ilm.tcl flow/ilm_spef.py,LAYOUT=$(LAYOUT))

$(VIEWS)/trg_ilm.v: $(STAMPS)/ilm $(VIEWS)/trg_shift.sdc
	@for corner in typical slow fast; do \
	  echo "ILM_DB=$(BUILD_DIR)/$(LAYOUT).odb VIEWS=$(VIEWS) CORNER=$$corner $(OPENROAD) flow/ilm.tcl > $(LOGS)/ilm_$$corner.log"; \
	  ILM_DB=$(BUILD_DIR)/$(LAYOUT).odb VIEWS=$(VIEWS) CORNER=$$corner $(OPENROAD) flow/ilm.tcl > $(LOGS)/ilm_$$corner.log 2>&1 || { tail -20 $(LOGS)/ilm_$$corner.log; exit 1; }; \
	done
	@grep -h "^ilm" $(LOGS)/ilm_typical.log

# GENERATED DOCUMENTS
# Committed documents made from a build: RUN and RUN_COMMIT name the run of the database they describe.
RUN ?= $(notdir $(BUILD_DIR))
RUN_COMMIT ?= $(shell git rev-parse --short HEAD)
.PHONY: pin-order model-compare

pin-order: $(BUILD_DIR)/$(LAYOUT).odb
	CHECK_DB=$< PIN_ORDER_OUT=doc/pin_order.rst RUN='$(RUN)' RUN_COMMIT='$(RUN_COMMIT)' \
	  $(OPENROAD) flow/pin_order.tcl > $(LOGS)/pin_order.log 2>&1 || { tail -20 $(LOGS)/pin_order.log; exit 1; }
	@tail -1 $(LOGS)/pin_order.log

# Liberty models and the interface logic model against flat timing at SS and FF in both modes, into the
# integration notes
model-compare: $(VIEWS)/trg_shift.sdc $(VIEWS)/trg_ilm.v
	python3 flow/model_compare.py --views $(VIEWS) --database $(BUILD_DIR)/$(LAYOUT).odb --run '$(RUN)' \
	  --commit '$(RUN_COMMIT)' --document doc/integration.rst --work $(BUILD_DIR)/model_compare --threads $(NUM_THREADS)

# ECO
# Three edit rounds, each in a session of one corner on the extracted parasitics of the routed
# database: hold at the fast corner, then slew, capacitance, setup and hold at the slow one, then hold
# in shift mode at the fast one. The block is then routed again from its guides under the machine's
# route lock.
eco: $(BUILD_DIR)/eco.gds $(BUILD_DIR)/eco.png

$(STAMPS)/eco: $(BUILD_DIR)/final.odb FORCE
	$(call stamp,eco,$(BUILD_DIR)/final.odb $(SETUP) flow/eco.tcl flow/shift_mode.tcl flow/finish.tcl)

$(BUILD_DIR)/eco.odb: $(STAMPS)/eco
	@for round in func_fast func_slow shift; do \
	  echo "ROUND=$$round $(OPENROAD) flow/eco.tcl > $(LOGS)/eco_$$round.log"; \
	  ROUND=$$round $(OPENROAD) flow/eco.tcl > $(LOGS)/eco_$$round.log 2>&1 \
	    || { tail -20 $(LOGS)/eco_$$round.log; exit 1; }; \
	done
	ROUND=route flock $(DROUTE_LOCK) $(OPENROAD) flow/eco.tcl > $(LOGS)/eco_route.log 2>&1 \
	  || { tail -20 $(LOGS)/eco_route.log; exit 1; }
	@grep "eco: " $(LOGS)/eco_route.log
	@for corner in slow fast; do \
	  echo "STAGE=eco CORNER=$$corner $(OPENROAD) flow/finish.tcl > $(LOGS)/eco_final_$$corner.log"; \
	  STAGE=eco CORNER=$$corner $(OPENROAD) flow/finish.tcl > $(LOGS)/eco_final_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/eco_final_$$corner.log; exit 1; }; \
	done
	@cat $(BUILD_DIR)/reports/eco_slow_timing.txt $(BUILD_DIR)/reports/eco_fast_timing.txt

# THRESHOLD-VOLTAGE SWAP
# On the routed ECO database, with no wire changed: the drivers of pins over their limits and the cells
# of every path under 5 ps of setup go from LVT to SLVT at SS and FF, and the LVT loads of a net still
# over its slew limit with an SLVT driver go to RVT where they have 25 ps of setup slack. Hold at FF in
# both modes, setup at SS and the electrical limits at both corners are then checked on the saved
# database, and a miss fails the stage.
eco-swap: $(BUILD_DIR)/eco_swap.gds $(BUILD_DIR)/eco_swap.png

$(STAMPS)/eco_swap: $(BUILD_DIR)/eco.odb FORCE
	$(call stamp,eco_swap,$(BUILD_DIR)/eco.odb $(SETUP) flow/eco_swap.tcl flow/shift_mode.tcl)

$(BUILD_DIR)/eco_swap.odb: $(STAMPS)/eco_swap
	@for round in fast loads slow check shift check_slow; do \
	  echo "ROUND=$$round $(OPENROAD) flow/eco_swap.tcl > $(LOGS)/eco_swap_$$round.log"; \
	  ROUND=$$round $(OPENROAD) flow/eco_swap.tcl > $(LOGS)/eco_swap_$$round.log 2>&1 \
	    || { tail -20 $(LOGS)/eco_swap_$$round.log; exit 1; }; \
	done
	@grep -h "eco_swap: " $(LOGS)/eco_swap_*.log

# HOLD AND POWER BREAKDOWN
# Hold buffers of the signed-off database by path class and repair session, the endpoints that missed hold
# at FF before repair in both modes, and the FF hold slack of every endpoint at the stages whose change the
# repair margins cover. With ACTIVITY (a sign-off run's activity/activity.tcl), power at TT by group.
BREAKDOWN := $(BUILD_DIR)/breakdown
BREAKDOWN_STAGES := cts_setup cts_hold cts_hold_shift cts grt_setup grt_hold grt_hold_shift grt final \
  eco_func_fast_edit eco_func_slow_edit eco_shift_edit $(LAYOUT)
.PHONY: breakdown

# It reads the build folder as it is and builds nothing, so that it can break down an archived release.
breakdown:
	@for stage in $(BREAKDOWN_STAGES) grt_tree; do \
	  test -f $(BUILD_DIR)/$$stage.odb || { echo "breakdown: $(BUILD_DIR)/$$stage.odb is missing"; exit 1; }; \
	done
	@mkdir -p $(BREAKDOWN) $(LOGS)
	@for stage in $(BREAKDOWN_STAGES); do \
	  DB=$(BUILD_DIR)/$$stage.odb OUT=$(BREAKDOWN)/$$stage.tsv $(OPENROAD) flow/breakdown_cells.tcl \
	    > $(LOGS)/breakdown_$$stage.log 2>&1 || { tail -20 $(LOGS)/breakdown_$$stage.log; exit 1; }; \
	done
	@for mode in func shift; do \
	  MODE=$$mode CORNER=fast DB=$(BUILD_DIR)/cts_setup.odb OUT=$(BREAKDOWN)/paths_cts_setup_$$mode.tsv \
	    $(OPENROAD) flow/breakdown_paths.tcl > $(LOGS)/breakdown_paths_$$mode.log 2>&1 \
	    || { tail -20 $(LOGS)/breakdown_paths_$$mode.log; exit 1; }; \
	  tail -1 $(LOGS)/breakdown_paths_$$mode.log; \
	done
	@for stage in cts grt_tree grt; do \
	  MODE=func CORNER=fast LIMIT=80 DB=$(BUILD_DIR)/$$stage.odb OUT=$(BREAKDOWN)/hold_$$stage.tsv \
	    $(OPENROAD) flow/breakdown_paths.tcl > $(LOGS)/breakdown_hold_$$stage.log 2>&1 \
	    || { tail -20 $(LOGS)/breakdown_hold_$$stage.log; exit 1; }; \
	done
	@for stage in final $(LAYOUT); do \
	  MODE=func CORNER=fast LIMIT=80 DB=$(BUILD_DIR)/$$stage.odb SPEF=$(BUILD_DIR)/$${stage}_fast.spef \
	    OUT=$(BREAKDOWN)/hold_$$stage.tsv $(OPENROAD) flow/breakdown_paths.tcl > $(LOGS)/breakdown_hold_$$stage.log 2>&1 \
	    || { tail -20 $(LOGS)/breakdown_hold_$$stage.log; exit 1; }; \
	done
	python3 flow/breakdown.py $(BREAKDOWN) $(BREAKDOWN)/paths_cts_setup_func.tsv $(BREAKDOWN)/paths_cts_setup_shift.tsv \
	  $(LAYOUT) --moves $(BREAKDOWN)/hold_cts.tsv:$(BREAKDOWN)/hold_grt_tree.tsv \
	  $(BREAKDOWN)/hold_grt.tsv:$(BREAKDOWN)/hold_final.tsv $(BREAKDOWN)/hold_final.tsv:$(BREAKDOWN)/hold_$(LAYOUT).tsv \
	  | tee $(BREAKDOWN)/breakdown.txt
	@if [ -n "$(ACTIVITY)" ]; then \
	  CORNER=typical DB=$(BUILD_DIR)/$(LAYOUT).odb SPEF=$(BUILD_DIR)/$(LAYOUT)_typical.spef ACTIVITY=$(ACTIVITY) \
	    OUT=$(BREAKDOWN)/power.txt $(OPENROAD) flow/power_estimate.tcl > $(LOGS)/breakdown_power.log 2>&1 \
	    || { tail -20 $(LOGS)/breakdown_power.log; exit 1; }; \
	  cat $(BREAKDOWN)/power.txt; \
	fi

# The build folder is a link into the cache: only its contents go.
clean:
	rm -rf $(BUILD_DIR)

include mk/project.mk
