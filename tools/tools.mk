# Tool commands for the Makefile. Only this folder names the team's tools.

TOOL_COMMANDS := gatesyn laypnr eqcheck poppy

# Synthesis
SYNTH_EXE := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH_TOOL_INPUTS := $(SYNTH_SCRIPT) tools/tools.mk

# $(call synthesize,OUT): run the script with the SYNTH_* variables that the Makefile exports
synthesize = $(SYNTH_EXE) --run-record $(1)/run.json $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 \
	|| { tail -20 $(1)/synth.log; exit 1; }

# Equivalence reference of the RTL, without the scan outputs
# $(call reference,OUT.v,LIBS[,RTL]): the RTL is the design's unless given
reference = $(SYNTH_EXE) ref --top $(TOP) $(foreach lib,$(2),--lib $(lib)) $(foreach port,$(INSERTED_OUTPUTS),--remove-port $(port)) \
	$(foreach parameter,$(RTL_PARAMETERS),-G $(parameter)) --findings $(1).found -o $(1) $(or $(3),$(RTL))

# Place and route, through the stock flow
PNR_EXE := $(shell command -v laypnr)
FLOW_TOOL_VARS := OPENROAD_EXE=$(PNR_EXE)
# $(call pnr_script,SCRIPT,LOG): one of our own OpenROAD scripts, outside the flow
pnr_script = $(PNR_EXE) -exit -no_splash $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# Equivalence
EQUIVALENCE := tools/eqcheck/run.sh
EQUIVALENCE_TOOL_INPUTS := $(EQUIVALENCE) tools/eqcheck/job.yaml.in tools/tools.mk
EQUIVALENCE_WALL_S ?= 1200

# Simulation
SIM_EXE := poppy

# Simulation runs of the scan shift and reset tests
# SIM_RUN FILES.f TOP LOG [PLUSARGS] compiles and runs one testbench, and
# exits 0 only when the run passed.
SIM_RUN := env SIM_EXE=$(SIM_EXE) tools/sim/run.sh
