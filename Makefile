BUILD ?= build
THREADS ?= 4
# Layouts repeat exactly only at a fixed thread count, so each level is built at its own.
ENGINE_THREADS := 8
TOP_THREADS := 6
PYTHON ?= python3

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

ENGINE := $(BUILD)/psel_engine
TOP := $(BUILD)/psel_top
ENGINE_DESIGN ?= designs/psel_engine.json
TOP_DESIGN ?= design.json
STAMP := $(PYTHON) flow/scripts/stamp.py
SIGNOFF ?= signoff

.PHONY: all cases synth-engine floorplan-engine place-engine cts-engine route-engine eco-engine final-engine \
	views-engine picture-engine layout-figures equiv flat-timing \
	synth-top floorplan-top place-top cts-top route-top eco-top final-top ci ci-flow ci-checks signoff record picture-top clean FORCE

all: place-engine views-engine place-top

# test vectors
cases:
	$(PYTHON) model/gen_cases.py

# a stage runs its script with the level's folder and keeps its log there
# $(1) level folder, $(2) level, $(3) stage, $(4) further environment, $(5) log name
level_threads = $(if $(filter psel_engine,$(1)),$(ENGINE_THREADS),$(TOP_THREADS))
define run_stage
	@echo "$(2): $(3) $(4)"
	@$(foreach THREADS,$(call level_threads,$(2)),$(call pnr_run,$(1),flow/$(2)/$(3).tcl,$(4))) \
		> $(1)/$(or $(5),$(3)).log 2>&1 || { tail -40 $(1)/$(or $(5),$(3)).log; exit 1; }
endef

# $(1) level folder, $(2) level, $(3) stage, $(4) previous stage, $(5) further inputs
define stage_rules
$(1)/$(3).inputs: $(1)/$(4).odb FORCE
	@$$(STAMP) $$@ flow/common.tcl flow/$(2)/$(3).tcl $(1)/$(4).odb $(5) --text "$$(TOOL_VERSIONS)"
$(1)/$(3).odb: $(1)/$(3).inputs
	$$(call run_stage,$(1),$(2),$(3))
endef

# engine synthesis
$(ENGINE)/files.f: $(ENGINE_DESIGN) FORCE
	@mkdir -p $(ENGINE)
	@$(PYTHON) flow/scripts/design_files.py $< $@

$(ENGINE)/synth.inputs: $(ENGINE)/files.f FORCE
	@$(STAMP) $@ tools/synth.tcl flow/common.tcl constraints/psel_engine.func.sdc $< --list $< \
		--text "$(TOOL_VERSIONS)"

$(ENGINE)/synth.v: $(ENGINE)/synth.inputs
	@echo "psel_engine: synthesis"
	@$(foreach THREADS,$(ENGINE_THREADS),$(call synth_run,psel_engine,$(ENGINE)/files.f,constraints/psel_engine.func.sdc,$(ENGINE))) \
		> $(ENGINE)/synth.log 2>&1 || { tail -40 $(ENGINE)/synth.log; exit 1; }
	@$(call synth_summary,$(ENGINE)/synth.log)

synth-engine: $(ENGINE)/synth.v

# engine floorplan, grid, scan flops and placement
ENGINE_SCRIPTS := flow/scripts/pack_macros.py flow/scripts/place_pins.py
$(ENGINE)/floorplan.inputs: $(ENGINE)/synth.v FORCE
	@$(STAMP) $@ flow/common.tcl flow/psel_engine/floorplan.tcl $< $(ENGINE_SCRIPTS) --text "$(TOOL_VERSIONS)"
$(ENGINE)/floorplan.odb: $(ENGINE)/floorplan.inputs
	$(call run_stage,$(ENGINE),psel_engine,floorplan)

$(eval $(call stage_rules,$(ENGINE),psel_engine,pdn,floorplan,))
$(eval $(call stage_rules,$(ENGINE),psel_engine,scan,pdn,))
$(eval $(call stage_rules,$(ENGINE),psel_engine,place,scan,constraints/psel_engine.func.sdc flow/scripts/stitch_scan.py))
$(eval $(call stage_rules,$(ENGINE),psel_engine,cts,place,constraints/psel_engine.func.sdc flow/psel_engine/clock_skew.tcl))
$(eval $(call stage_rules,$(ENGINE),psel_engine,route,cts,constraints/psel_engine.func.sdc))
$(eval $(call stage_rules,$(ENGINE),psel_engine,eco,route,constraints/psel_engine.func.sdc))
$(eval $(call stage_rules,$(ENGINE),psel_engine,final,eco,flow/scripts/merge_gds.py))

floorplan-engine: $(ENGINE)/scan.odb
place-engine: $(ENGINE)/place.odb
cts-engine: $(ENGINE)/cts.odb
route-engine: $(ENGINE)/route.odb
eco-engine: $(ENGINE)/eco.odb

# engine abstract for the top, one session a corner
ENGINE_VIEW_SOURCE ?= final
ENGINE_VIEWS := $(ENGINE)/views/psel_engine.lef $(foreach corner,SS TT FF,$(ENGINE)/views/psel_engine_$(corner).lib)

$(ENGINE)/views.inputs: $(ENGINE)/$(ENGINE_VIEW_SOURCE).odb FORCE
	@$(STAMP) $@ flow/common.tcl flow/psel_engine/abstract.tcl flow/psel_engine/timing_model.tcl \
		constraints/psel_engine.func.sdc $< --text "$(TOOL_VERSIONS) $(ENGINE_VIEW_SOURCE)"

$(ENGINE_VIEWS) &: $(ENGINE)/views.inputs
	$(call run_stage,$(ENGINE),psel_engine,abstract,VIEW_SOURCE=$(ENGINE_VIEW_SOURCE))
	$(call run_stage,$(ENGINE),psel_engine,timing_model,VIEW_SOURCE=$(ENGINE_VIEW_SOURCE) VIEW_CORNER=SS,timing_model_SS)
	$(call run_stage,$(ENGINE),psel_engine,timing_model,VIEW_SOURCE=$(ENGINE_VIEW_SOURCE) VIEW_CORNER=TT,timing_model_TT)
	$(call run_stage,$(ENGINE),psel_engine,timing_model,VIEW_SOURCE=$(ENGINE_VIEW_SOURCE) VIEW_CORNER=FF,timing_model_FF)

# budget views of the engine for the top's layout flow: the real views with every port arc moved onto the
# engine's part of its budget, from the port slacks of the engine alone, one session a corner
ENGINE_BUDGET_VIEWS := $(foreach corner,SS FF,$(ENGINE)/views/psel_engine_budget_$(corner).lib)

$(ENGINE)/budget_views.inputs: $(ENGINE_VIEWS) FORCE
	@$(STAMP) $@ flow/common.tcl flow/psel_engine/port_slack.tcl flow/scripts/budget_view.py $(ENGINE_VIEWS) \
		$(ENGINE)/views/psel_engine.view.sdc $(ENGINE)/$(ENGINE_VIEW_SOURCE).odb --text "$(TOOL_VERSIONS) $(ENGINE_VIEW_SOURCE)"

$(ENGINE_BUDGET_VIEWS) &: $(ENGINE)/budget_views.inputs
	$(call run_stage,$(ENGINE),psel_engine,port_slack,VIEW_SOURCE=$(ENGINE_VIEW_SOURCE) VIEW_CORNER=SS SLACK_TABLE=$(ENGINE)/views/port_slack_SS.tsv,port_slack_SS)
	$(call run_stage,$(ENGINE),psel_engine,port_slack,VIEW_SOURCE=$(ENGINE_VIEW_SOURCE) VIEW_CORNER=FF SLACK_TABLE=$(ENGINE)/views/port_slack_FF.tsv,port_slack_FF)
	$(PYTHON) flow/scripts/budget_view.py $(ENGINE)/views/psel_engine_SS.lib $(ENGINE)/views/port_slack_SS.tsv \
		$(ENGINE)/views/psel_engine_budget_SS.lib --corner SS --role setup
	$(PYTHON) flow/scripts/budget_view.py $(ENGINE)/views/psel_engine_FF.lib $(ENGINE)/views/port_slack_FF.tsv \
		$(ENGINE)/views/psel_engine_budget_FF.lib --corner FF --role hold

views-engine: $(ENGINE_VIEWS) $(ENGINE_BUDGET_VIEWS)
final-engine: $(ENGINE)/final.odb $(ENGINE_VIEWS)

# layout picture
PICTURE_STAGE ?= place
picture-engine: $(ENGINE)/$(PICTURE_STAGE).odb
	PICTURE_DEF=$(ENGINE)/$(PICTURE_STAGE).def PICTURE_PNG=$(ENGINE)/$(PICTURE_STAGE).png PICTURE_CELLS=1 \
		PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen BUILD_DIR=$(ENGINE) \
		openroad -no_init -exit flow/scripts/picture.tcl > $(ENGINE)/picture.log 2>&1

picture-top: $(TOP)/$(PICTURE_STAGE).odb
	PICTURE_DEF=$(TOP)/$(PICTURE_STAGE).def PICTURE_PNG=$(TOP)/$(PICTURE_STAGE).png PICTURE_CELLS=1 \
		PICTURE_RESOLUTION=0.6 EXTRA_LEFS=$(ENGINE)/views/psel_engine.lef QT_QPA_PLATFORM=offscreen BUILD_DIR=$(TOP) \
		openroad -no_init -exit flow/scripts/picture.tcl > $(TOP)/picture.log 2>&1

# top synthesis, with the engine as a macro of its own views
$(TOP)/files.f: $(TOP_DESIGN) FORCE
	@mkdir -p $(TOP)
	@$(PYTHON) flow/scripts/design_files.py $< $@

$(TOP)/synth.inputs: $(TOP)/files.f $(ENGINE)/views/psel_engine_SS.lib FORCE
	@$(STAMP) $@ tools/synth.tcl flow/common.tcl constraints/psel_top.func.sdc $(ENGINE)/views/psel_engine_SS.lib \
		$< --list $< --text "$(TOOL_VERSIONS)"

$(TOP)/synth.v: $(TOP)/synth.inputs
	@echo "psel_top: synthesis"
	@$(foreach THREADS,$(TOP_THREADS),$(call synth_run,psel_top,$(TOP)/files.f,constraints/psel_top.func.sdc,$(TOP))) \
		> $(TOP)/synth.log 2>&1 || { tail -40 $(TOP)/synth.log; exit 1; }
	@$(call synth_summary,$(TOP)/synth.log)

synth-top: $(TOP)/synth.v

# top floorplan, grid, scan flops and placement
$(TOP)/floorplan.inputs: $(TOP)/synth.v $(ENGINE_VIEWS) $(ENGINE_BUDGET_VIEWS) FORCE
	@$(STAMP) $@ flow/common.tcl flow/psel_top/floorplan.tcl flow/psel_top/settings.tcl $< $(ENGINE_VIEWS) \
		$(ENGINE_BUDGET_VIEWS) \
		$(wildcard flow/scripts/top_*.py) \
		--text "$(TOOL_VERSIONS)"
$(TOP)/floorplan.odb: $(TOP)/floorplan.inputs
	$(call run_stage,$(TOP),psel_top,floorplan)

# every stage of the top reads the engine's abstract and views, so a new engine redoes each of them
TOP_ENGINE_INPUTS := $(ENGINE_VIEWS) $(ENGINE_BUDGET_VIEWS)
$(eval $(call stage_rules,$(TOP),psel_top,pdn,floorplan,flow/psel_top/settings.tcl $(TOP_ENGINE_INPUTS)))
$(eval $(call stage_rules,$(TOP),psel_top,scan,pdn,flow/psel_top/settings.tcl $(TOP_ENGINE_INPUTS)))
$(eval $(call stage_rules,$(TOP),psel_top,place,scan,constraints/psel_top.func.sdc flow/psel_top/settings.tcl $(TOP_ENGINE_INPUTS)))
$(eval $(call stage_rules,$(TOP),psel_top,cts,place,constraints/psel_top.func.sdc flow/psel_top/settings.tcl $(TOP_ENGINE_INPUTS)))
$(eval $(call stage_rules,$(TOP),psel_top,route,cts,constraints/psel_top.func.sdc flow/psel_top/settings.tcl $(TOP_ENGINE_INPUTS)))
$(eval $(call stage_rules,$(TOP),psel_top,eco,route,constraints/psel_top.func.sdc flow/psel_top/settings.tcl flow/psel_top/centre_straps.tcl $(TOP_ENGINE_INPUTS)))
$(eval $(call stage_rules,$(TOP),psel_top,final,eco,flow/psel_top/settings.tcl flow/scripts/merge_gds.py $(ENGINE)/views/psel_engine.gds))

floorplan-top: $(TOP)/scan.odb
place-top: $(TOP)/place.odb
cts-top: $(TOP)/cts.odb
route-top: $(TOP)/route.odb
eco-top: $(TOP)/eco.odb
final-top: $(TOP)/final.odb

# checks on every landing: the flow of both levels to GDS

ci: ci-checks ci-flow

ci-checks:
	$(PYTHON) -m pytest -q model
	$(PYTHON) flow/scripts/hold_buffers.py --selftest
	$(SIGNOFF) run signoff/psel_engine.toml --only lock,design,bench,coverage,mutants
	$(SIGNOFF) run signoff/psel_top.toml --only lock,design,bench,coverage,mutants
	$(MAKE) lead-assume
	$(MAKE) coder-bound
	$(MAKE) lead-replay
	$(MAKE) storage-model
	$(MAKE) window

ci-flow: final-engine final-top
	$(PYTHON) flow/scripts/check_floorplan.py --selftest $(ENGINE)/place.def
	$(PYTHON) flow/scripts/check_floorplan.py $(ENGINE)/place.def
	$(PYTHON) flow/scripts/check_floorplan.py $(ENGINE)/final.def
	$(PYTHON) flow/scripts/check_floorplan.py --level psel_top --selftest $(TOP)/place.def
	$(PYTHON) flow/scripts/check_floorplan.py --level psel_top $(TOP)/place.def
	$(PYTHON) flow/scripts/check_floorplan.py --level psel_top $(TOP)/final.def
	$(MAKE) layout-figures equiv flat-timing budgets ir-sources centre-straps-selftest
	$(MAKE) scan-sim xprop SCAN_ENGINE_STAGE=final SCAN_TOP_STAGE=final
	$(SIGNOFF) run signoff/psel_engine.toml --early $(ENGINE)/place.def --out $(BUILD)/signoff/psel_engine_early
	$(SIGNOFF) run signoff/psel_top.toml --early $(TOP)/place.def --out $(BUILD)/signoff/psel_top_early
	$(SIGNOFF) run signoff/psel_engine.toml --only slack --out $(BUILD)/signoff/psel_engine_slack
	$(SIGNOFF) run signoff/psel_top.toml --only slack --out $(BUILD)/signoff/psel_top_slack

# the clearance check of the eco stage's centre straps, on two bad inputs and the routed database
.PHONY: centre-straps-selftest
centre-straps-selftest: $(TOP)/route.odb
	@$(call pnr_run,$(TOP),flow/psel_top/centre_straps_selftest.tcl,) > $(TOP)/centre_straps_selftest.log 2>&1 \
		|| { tail -20 $(TOP)/centre_straps_selftest.log; exit 1; }
	@grep "centre straps selftest" $(TOP)/centre_straps_selftest.log

# equivalence of the final netlists with the RTL, with the engine compared at its pins in the top
EQUIV_DIR := $(BUILD)/equiv
.PHONY: equiv
$(ENGINE)/final.v: $(ENGINE)/final.odb ;
$(TOP)/final.v: $(TOP)/final.odb ;

equiv: $(ENGINE)/final.v $(TOP)/final.v $(ENGINE)/views/psel_engine_SS.lib
	@status=0; \
	$(call equiv_run,$(ENGINE_DESIGN),$(ENGINE)/final.v,constraints/psel_engine.func.sdc,$(EQUIV_DIR)/psel_engine) \
		|| status=1; \
	$(call equiv_run,$(TOP_DESIGN),$(TOP)/final.v,constraints/psel_top.func.sdc,$(EQUIV_DIR)/psel_top,$(ENGINE)/views/psel_engine_SS.lib) \
		|| status=1; \
	exit $$status

# flat timing of both routed levels, one session a corner and mode
# The foreach gives each session one thread, so that THREADS sessions run side by side within the thread count.
FLAT := $(BUILD)/flat
.PHONY: flat-timing
flat-timing: final-engine final-top
	$(PYTHON) flow/scripts/flat_timing.py --command '$(foreach THREADS,1,$(call pnr_run,$(FLAT),))' --jobs $(THREADS) \
		$(if $(PNR_TIMER_SETTINGS),--settings $(PNR_TIMER_SETTINGS)) --engine $(ENGINE) --top $(TOP) --out $(FLAT)

# standard-cell power of the flat routed design, all engines idle against full load
POWER_DIR := $(BUILD)/power
.PHONY: power
power: final-engine final-top
	$(PYTHON) tests/power/power.py --engine $(ENGINE) --top $(TOP) --out $(POWER_DIR) \
		--layout "$(PNR) -threads $(THREADS) $(PNR_FLAGS)"

# utilization of the routed engine and SLVT shares per level and over the subsystem, and the hold buffers of both
# levels by cause
# Release 1.3 (REL13) carried 3,273 hold buffers of 286.86 um2 in each engine and 2,555 of 186.94 um2 at the top;
# release 1.4 keeps at most half of each engine's and no more than the top's.
ENGINE_HOLD_LIMIT := 1636 143.43
TOP_HOLD_LIMIT := 2555 186.95
layout-figures: final-engine final-top
	$(PYTHON) flow/scripts/layout_figures.py --engine $(ENGINE)/final.def --top $(TOP)/final.def \
		--lef $(ENGINE)/views/psel_engine.lef
	$(PYTHON) flow/scripts/hold_buffers.py --engine $(ENGINE)/final.v --top $(TOP)/final.v \
		--lef $(ENGINE)/views/psel_engine.lef --engine-limit $(ENGINE_HOLD_LIMIT) --top-limit $(TOP_HOLD_LIMIT)

# every level to GDS and the whole sign-off, engine first, then the project's own checks and the hand-off views
# SIGNOFF_FLAGS=--release applies the release bars, which compare the figures with runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff: final-engine final-top
	$(SIGNOFF) run signoff/psel_engine.toml $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/psel_top.toml $(SIGNOFF_FLAGS)
	$(MAKE) scan-sim xprop SCAN_ENGINE_STAGE=final SCAN_TOP_STAGE=final
	$(MAKE) equiv flat-timing budgets layout-figures power
	$(PYTHON) flow/scripts/ir_total.py --engine $(BUILD)/signoff/psel_engine/report.json \
		--top $(BUILD)/signoff/psel_top/report.json
	$(MAKE) handoff placement-pictures

# the engine on a stream of 2^22 + 4 positions with candidates at both bounds of the window rule, at WBITS 22, 23 and 24
WINDOW_DIR := $(BUILD)/window
.PHONY: window
window:
	$(PYTHON) tests/window/window_sim.py --design $(ENGINE_DESIGN) --out $(WINDOW_DIR)

# feed points of the top's IR sign-off at the bumps, from the power grid
# The committed list must be the grid's: IR_SOURCES_UPDATE=1 writes it, otherwise a difference fails.
IR_SOURCES := signoff/psel_top.sources.toml
IR_SOURCES_UPDATE ?=
.PHONY: ir-sources
ir-sources: $(TOP)/pdn.odb $(ENGINE)/synth.v
	$(foreach THREADS,$(TOP_THREADS),$(call pnr_run,$(TOP),flow/scripts/top_ir.tcl,IR_STAGE=pdn)) > $(TOP)/ir_sources.log 2>&1 \
		|| { tail -20 $(TOP)/ir_sources.log; exit 1; }
	@grep -h "^ir:" $(TOP)/ir_sources.log
	@if [ -n "$(IR_SOURCES_UPDATE)" ]; then cp $(TOP)/ir/power_sources.toml $(IR_SOURCES); fi
	@cmp -s $(TOP)/ir/power_sources.toml $(IR_SOURCES) \
		|| { echo "$(IR_SOURCES) differs from the grid's feed points in $(TOP)/ir/power_sources.toml"; exit 1; }

# figures of both levels to runs/signoff.csv from whole runs, engine first
# The top counts each engine at the power of the engine's report, so that report is checked before the top's run
# and the top's recorded power against it after.
record: final-engine final-top
	$(SIGNOFF) run signoff/psel_engine.toml --record
	$(PYTHON) flow/scripts/record_check.py engine --engine $(BUILD)/signoff/psel_engine/report.json
	$(SIGNOFF) run signoff/psel_top.toml --record
	$(PYTHON) flow/scripts/record_check.py top --engine $(BUILD)/signoff/psel_engine/report.json \
		--top $(BUILD)/signoff/psel_top/report.json --record runs/signoff.csv

clean:
	rm -rf $(ENGINE) $(TOP)

FORCE:

# scan shift through every chain of a placed level, and unknown control outputs after reset
SCAN_ENGINE_STAGE ?= place
SCAN_TOP_STAGE ?= place
SCAN_DIR := $(BUILD)/scan
XPROP_DIR := $(BUILD)/xprop

.PHONY: scan-sim xprop

scan-sim: $(ENGINE)/$(SCAN_ENGINE_STAGE).odb $(TOP)/$(SCAN_TOP_STAGE).odb
	@mkdir -p $(SCAN_DIR)
	@$(call pnr_run,$(ENGINE),tests/scan/netlist.tcl,NETLIST_STAGE=$(SCAN_ENGINE_STAGE) NETLIST=$(SCAN_DIR)/psel_engine.v) \
		> $(SCAN_DIR)/psel_engine_netlist.log 2>&1 || { tail -20 $(SCAN_DIR)/psel_engine_netlist.log; exit 1; }
	@$(call pnr_run,$(TOP),tests/scan/netlist.tcl,NETLIST_STAGE=$(SCAN_TOP_STAGE) NETLIST=$(SCAN_DIR)/psel_top.v) \
		> $(SCAN_DIR)/psel_top_netlist.log 2>&1 || { tail -20 $(SCAN_DIR)/psel_top_netlist.log; exit 1; }
	@status=0; \
	$(PYTHON) tests/scan/scan_sim.py psel_engine --design $(ENGINE_DESIGN) --netlist $(SCAN_DIR)/psel_engine.v \
		--order $(ENGINE)/scan_order.txt --out $(SCAN_DIR)/psel_engine || status=1; \
	$(PYTHON) tests/scan/scan_sim.py psel_top --design $(TOP_DESIGN) --netlist $(SCAN_DIR)/psel_top.v \
		--engine $(SCAN_DIR)/psel_engine.v --order $(ENGINE)/scan_order.txt --lengths $(TOP)/place.log \
		--out $(SCAN_DIR)/psel_top || status=1; \
	exit $$status

xprop: $(ENGINE)/synth.v $(TOP)/synth.v
	@status=0; \
	$(PYTHON) tests/xprop/xprop_sim.py psel_engine --design $(ENGINE_DESIGN) --out $(XPROP_DIR)/psel_engine_rtl || status=1; \
	$(PYTHON) tests/xprop/xprop_sim.py psel_engine --design $(ENGINE_DESIGN) --netlist $(ENGINE)/synth.v \
		--out $(XPROP_DIR)/psel_engine_synth || status=1; \
	$(PYTHON) tests/xprop/xprop_sim.py psel_top --design $(TOP_DESIGN) --out $(XPROP_DIR)/psel_top_rtl || status=1; \
	$(PYTHON) tests/xprop/xprop_sim.py psel_top --design $(TOP_DESIGN) --netlist $(TOP)/synth.v $(ENGINE)/synth.v \
		--out $(XPROP_DIR)/psel_top_synth || status=1; \
	exit $$status

# the south link's lead bound, proved task by task on the command builder and the collector; outside CI
FORMAL_DIR := $(BUILD)/formal
FORMAL_JOBS ?= 6
FORMAL_LIMIT ?= 3600

.PHONY: formal
formal:
	$(PYTHON) formal/run_formal.py --out $(FORMAL_DIR) --jobs $(FORMAL_JOBS) --limit $(FORMAL_LIMIT)

# every run of the top testbench on the RTL, with the lead proof's rules for the rest of the design bound in
LEAD_ASSUME_DIR := $(BUILD)/lead_assume

.PHONY: lead-assume
lead-assume:
	@$(PYTHON) formal/lead_assume.py --design $(TOP_DESIGN) --out $(LEAD_ASSUME_DIR)

# the top testbench's storage sequence, leadmax case and workload with the coder model at the proved storage bound
CODER_BOUND := 879
CODER_BOUND_DIR := $(BUILD)/coder_bound

.PHONY: coder-bound
coder-bound:
	@$(PYTHON) formal/lead_assume.py --design $(TOP_DESIGN) --out $(CODER_BOUND_DIR) \
		--plusargs "+test=lit2copy +seed=9 +coder_records=$(CODER_BOUND)" "+test=workload +coder_workload +coder_records=$(CODER_BOUND)"

# the top testbench's leadmax case replayed through the lead proof's harness from reset: the harness follows the
# RTL and meets its assumptions and invariants, the bound holds, and the bound one below fails at the recorded peak
LEAD_REPLAY_DIR := $(BUILD)/lead_replay

.PHONY: lead-replay
lead-replay:
	@$(PYTHON) formal/lead_replay.py --design $(TOP_DESIGN) --out $(LEAD_REPLAY_DIR)

# decision programs through the lead proof's harness, with the coder storage that each needs
STORAGE_MODEL_DIR := $(BUILD)/storage_model

.PHONY: storage-model
storage-model:
	@$(PYTHON) formal/storage_model.py --out $(STORAGE_MODEL_DIR)

# views, netlists, extraction and constraints of both routed levels for chip integration, with their manifest
HANDOFF := $(BUILD)/handoff
.PHONY: handoff
# The top's timing views are compared port by port with flat timing of the hand-off's own netlists and parasitics.
# The constraints that stand alone are written and timed by OpenROAD's timer from the DEF: the layout tool counts an
# output delay against a reference pin with clock pessimism removal, which the sign-off's timer does not.
OPEN_TIMER := openroad -no_splash -no_init -threads 1 -exit
handoff: final-engine final-top
	$(PYTHON) flow/scripts/handoff.py --command '$(foreach THREADS,1,$(call pnr_run,$(HANDOFF),))' --jobs $(THREADS) \
		$(if $(PNR_TIMER_SETTINGS),--settings $(PNR_TIMER_SETTINGS)) --engine $(ENGINE) --top $(TOP) --out $(HANDOFF) \
		--standalone $(BUILD)/standalone_sdc --standalone-command '$(OPEN_TIMER)'
	$(PYTHON) flow/scripts/compare_views.py --command '$(foreach THREADS,1,$(call pnr_run,$(HANDOFF),))' --jobs $(THREADS) \
		$(if $(PNR_TIMER_SETTINGS),--settings $(PNR_TIMER_SETTINGS)) --handoff $(HANDOFF) --out $(BUILD)/view_check

# placement of each level, cells colored by unit and no wires
PLACEMENT_STAGE ?= final
.PHONY: placement-pictures
placement-pictures: $(ENGINE)/$(PLACEMENT_STAGE).odb $(TOP)/$(PLACEMENT_STAGE).odb $(ENGINE)/views/psel_engine.lef
	$(PYTHON) flow/scripts/placement_picture.py $(ENGINE)/$(PLACEMENT_STAGE).def $(ENGINE)/placement.png
	$(PYTHON) flow/scripts/placement_picture.py $(TOP)/$(PLACEMENT_STAGE).def $(TOP)/placement.png \
		--lef $(ENGINE)/views/psel_engine.lef

# the top's part of every engine port path in the flat routed design, held to the engine's port budgets, and the
# budgets that it would propose
BUDGETS := $(BUILD)/budgets
.PHONY: budgets
budgets: final-engine final-top
	$(PYTHON) flow/scripts/port_budgets.py --command '$(foreach THREADS,1,$(call pnr_run,$(BUDGETS),))' --jobs $(THREADS) \
		$(if $(PNR_TIMER_SETTINGS),--settings $(PNR_TIMER_SETTINGS)) --engine $(ENGINE) --top $(TOP) --out $(BUDGETS)
