# synthesis, layout, simulation and equivalence
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# synthesis: level, file list, constraints, output folder
SYNTH_SCRIPT := tools/synth.tcl
synth_run = THREADS=$(THREADS) $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4)
synth_summary = grep -h "FLOW-040" $(1)

# one stage of the layout: level folder, stage script, further environment
PNR_FLAGS := -no_init -exit
pnr_run = $(3) BUILD_DIR=$(1) THREADS=$(THREADS) $(PNR) -threads $(THREADS) $(PNR_FLAGS) $(2)

# what each tool reports as its version, for the stamps
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1) $(shell $(PNR) -version 2>&1 | head -1)
