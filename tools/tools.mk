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

# timer settings of the flat timing sessions
PNR_TIMER_SETTINGS := tools/timer.tcl

# what each tool reports as its version, for the stamps
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1) $(shell $(PNR) -version 2>&1 | head -1)

# simulation; the drivers pass the file list, top, build folder and plusargs in SIM_FILES, SIM_TOP, SIM_DIR and SIM_ARGS
SIM_FOUR_STATE = $(SIM) sim -nospecify -f "$$SIM_FILES" --top "$$SIM_TOP" $$SIM_ARGS
SIM_TWO_STATE = $(SIM) verilate --binary --timing -j $(THREADS) -Wno-fatal --x-initial unique --x-assign unique \
	-f "$$SIM_FILES" --top-module "$$SIM_TOP" -Mdir "$$SIM_DIR" && "$$SIM_DIR/V$$SIM_TOP" +verilator+rand+reset+2 $$SIM_ARGS
export SIM_FOUR_STATE SIM_TWO_STATE

# regular expressions for the simulator's log: a line that reports a failure, and the simulator's own lines after
# the end of a run
SIM_FAILURE = %Error|%Fatal|Assertion failed
SIM_OWN_LINE = ^-[ ]
export SIM_FAILURE SIM_OWN_LINE

# equivalence of a final netlist with the RTL: design description, netlist, constraints, output folder, views of hardened blocks
EQUIV_SCRIPT := tools/equiv.py
EQUIV_BUDGET ?= 600
equiv_run = $(PYTHON) $(EQUIV_SCRIPT) --design $(1) --netlist $(2) --sdc $(3) --hints $(dir $(2))stages --out $(4) \
	$(foreach view,$(5),--macro $(view)) --remove-port scan_out --synth $(SYNTH) --checker $(EQUIV) \
	--threads $(THREADS) --budget $(EQUIV_BUDGET)
