BUILD ?= build
THREADS ?= 4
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

.PHONY: all cases synth-engine floorplan-engine place-engine cts-engine views-engine picture-engine \
	synth-top floorplan-top place-top cts-top ci ci-flow ci-checks clean FORCE

all: place-engine views-engine place-top

# test vectors
cases:
	$(PYTHON) model/gen_cases.py

# a stage runs its script with the level's folder and keeps its log there
# $(1) level folder, $(2) level, $(3) stage, $(4) further environment, $(5) log name
define run_stage
	@echo "$(2): $(3) $(4)"
	@$(call pnr_run,$(1),flow/$(2)/$(3).tcl,$(4)) > $(1)/$(or $(5),$(3)).log 2>&1 || { tail -40 $(1)/$(or $(5),$(3)).log; exit 1; }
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
	@$(call synth_run,psel_engine,$(ENGINE)/files.f,constraints/psel_engine.func.sdc,$(ENGINE)) \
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
$(eval $(call stage_rules,$(ENGINE),psel_engine,cts,place,constraints/psel_engine.func.sdc))

floorplan-engine: $(ENGINE)/scan.odb
place-engine: $(ENGINE)/place.odb
cts-engine: $(ENGINE)/cts.odb

# engine abstract for the top, one session a corner
ENGINE_VIEW_SOURCE ?= cts
ENGINE_VIEWS := $(ENGINE)/views/psel_engine.lef $(foreach corner,SS TT FF,$(ENGINE)/views/psel_engine_$(corner).lib)

$(ENGINE)/views.inputs: $(ENGINE)/$(ENGINE_VIEW_SOURCE).odb FORCE
	@$(STAMP) $@ flow/common.tcl flow/psel_engine/abstract.tcl flow/psel_engine/timing_model.tcl \
		constraints/psel_engine.func.sdc $< --text "$(TOOL_VERSIONS) $(ENGINE_VIEW_SOURCE)"

$(ENGINE_VIEWS) &: $(ENGINE)/views.inputs
	$(call run_stage,$(ENGINE),psel_engine,abstract,VIEW_SOURCE=$(ENGINE_VIEW_SOURCE))
	$(call run_stage,$(ENGINE),psel_engine,timing_model,VIEW_SOURCE=$(ENGINE_VIEW_SOURCE) VIEW_CORNER=SS,timing_model_SS)
	$(call run_stage,$(ENGINE),psel_engine,timing_model,VIEW_SOURCE=$(ENGINE_VIEW_SOURCE) VIEW_CORNER=TT,timing_model_TT)
	$(call run_stage,$(ENGINE),psel_engine,timing_model,VIEW_SOURCE=$(ENGINE_VIEW_SOURCE) VIEW_CORNER=FF,timing_model_FF)

views-engine: $(ENGINE_VIEWS)

# layout picture
picture-engine: $(ENGINE)/place.odb
	PICTURE_DEF=$(ENGINE)/place.def PICTURE_PNG=$(ENGINE)/place.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/scripts/picture.tcl > $(ENGINE)/picture.log 2>&1

# top synthesis, with the engine as a macro of its own views
$(TOP)/files.f: $(TOP_DESIGN) FORCE
	@mkdir -p $(TOP)
	@$(PYTHON) flow/scripts/design_files.py $< $@

$(TOP)/synth.inputs: $(TOP)/files.f $(ENGINE)/views/psel_engine_SS.lib FORCE
	@$(STAMP) $@ tools/synth.tcl flow/common.tcl constraints/psel_top.func.sdc $(ENGINE)/views/psel_engine_SS.lib \
		$< --list $< --text "$(TOOL_VERSIONS)"

$(TOP)/synth.v: $(TOP)/synth.inputs
	@echo "psel_top: synthesis"
	@$(call synth_run,psel_top,$(TOP)/files.f,constraints/psel_top.func.sdc,$(TOP)) \
		> $(TOP)/synth.log 2>&1 || { tail -40 $(TOP)/synth.log; exit 1; }
	@$(call synth_summary,$(TOP)/synth.log)

synth-top: $(TOP)/synth.v

# top floorplan, grid, scan flops and placement
$(TOP)/floorplan.inputs: $(TOP)/synth.v $(ENGINE_VIEWS) FORCE
	@$(STAMP) $@ flow/common.tcl flow/psel_top/floorplan.tcl $< $(ENGINE_VIEWS) $(wildcard flow/scripts/top_*.py) \
		--text "$(TOOL_VERSIONS)"
$(TOP)/floorplan.odb: $(TOP)/floorplan.inputs
	$(call run_stage,$(TOP),psel_top,floorplan)

$(eval $(call stage_rules,$(TOP),psel_top,pdn,floorplan,))
$(eval $(call stage_rules,$(TOP),psel_top,scan,pdn,))
$(eval $(call stage_rules,$(TOP),psel_top,place,scan,constraints/psel_top.func.sdc))
$(eval $(call stage_rules,$(TOP),psel_top,cts,place,constraints/psel_top.func.sdc))

floorplan-top: $(TOP)/scan.odb
place-top: $(TOP)/place.odb
cts-top: $(TOP)/cts.odb

# checks on every landing: the flow runs at full size through the last stage that each level has
STAGE_ORDER := floorplan pdn scan place cts
TOP_STAGES := $(basename $(notdir $(wildcard flow/psel_top/*.tcl)))
TOP_LAST := $(lastword $(foreach stage,$(STAGE_ORDER),$(filter $(stage),$(TOP_STAGES))))
TOP_EARLY := $(if $(filter place cts,$(TOP_LAST)),$(TOP)/place.def,$(TOP)/synth.v)

ci: ci-checks ci-flow

ci-checks:
	$(SIGNOFF) run signoff/psel_engine.toml --only lock,design,bench
	$(SIGNOFF) run signoff/psel_top.toml --only lock,design,bench

ci-flow: cts-engine views-engine $(if $(TOP_LAST),$(TOP)/$(TOP_LAST).odb,$(TOP)/synth.v)
	$(PYTHON) flow/scripts/check_floorplan.py --selftest $(ENGINE)/place.def
	$(PYTHON) flow/scripts/check_floorplan.py $(ENGINE)/place.def
	$(SIGNOFF) run signoff/psel_engine.toml --early $(ENGINE)/place.def
	$(SIGNOFF) run signoff/psel_top.toml --early $(TOP_EARLY)

clean:
	rm -rf $(ENGINE) $(TOP)

FORCE:
