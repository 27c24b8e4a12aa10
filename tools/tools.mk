# TOOLS
THREADS ?= 8

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
SIM_TOOL   := poppy
EQUIV_TOOL := eqcheck

# Versions go into every stage's fingerprint, so a new tool redoes the stages that it runs.
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>/dev/null; $(PNR_TOOL) --version 2>/dev/null)

# SYNTHESIS
# tools/synth.tcl takes FLOW_LEVEL, FLOW_BUILD, SYNTH_SOURCES, SYNTH_BLACKBOX and SYNTH_PARAMETERS from the
# environment.
SYNTH_RUN = SYNTH_THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl

# LAYOUT
# One session a stage; flow/lib/STAGE.tcl takes FLOW_LEVEL and FLOW_BUILD from the environment.
PNR_RUN = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# EQUIVALENCE
# $(call equiv_run,LEVEL,BUILD,NETLIST,SOURCES,BLACKBOXES,PARAMETERS): proves a netlist of the layout against
# the RTL, with the scan enable held low and the scan outputs taken off both sides.
equiv_run = SYNTH_BLACKBOX="$(5)" SYNTH_PARAMETERS="$(6)" tclsh tools/equiv.tcl $(1) $(2) $(3) "$(4)" $(THREADS)

# SIMULATION
# $(call sim_run,TOP,LOG,FILES,ARGUMENTS): a four-state run from unknown, which fails on $error, a failed
# assertion or the time-out. Netlists take the kit's cell models with their timing blocks off.
SIM_SEED ?= 1
SIM_TIMEOUT ?= 900
SIM_NETLIST := -nospecify
sim_run = timeout $(SIM_TIMEOUT) $(SIM_TOOL) sim --threads $(THREADS) --top $(1) --seed $(SIM_SEED) $(4) $(3) \
	> $(2) 2>&1 || { tail -20 $(2); exit 1; }

# $(call sim_two_state,MODULE): the instances of MODULE start from drawn values and run in two states, for a
# netlist whose flops without reset would else stay unknown. About 7 minutes for the eight tiles in one run.
sim_two_state = --two-state=random:$(SIM_SEED) --two-state-module $(1)

# GATE-LEVEL SIMULATION
# $(SIM_GATE) LIBRARIES SOURCES INCLUDE_DIR TOP SEED [PLUSARGS]
SIM_GATE := tools/sim_gate.sh

# REGISTER RECORD
# $(REGISTER_RECORD) RECORD TOP SOURCES: the source name of every register bit of the RTL, for the forces of the
# power-down simulation with RTL tiles
REGISTER_RECORD := tools/register_record.sh

# POWER INTENT
# $(call upf_read,LEVEL,NETLIST,SUBSET,LOG): the layout's reading of the domains and isolation
upf_read = FLOW_LEVEL=$(1) UPF_NETLIST=$(2) UPF_SUBSET=$(3) $(PNR_RUN) -log $(4) scripts/read_upf.tcl > /dev/null \
	|| { tail -20 $(4); exit 1; }

# FLAT TIMING
# $(call flat_timing_run,CORNER,REPORT): one layout session a corner; scripts/flat_timing.tcl takes the sign-off
# runs, the SDC and the mode from FLAT_TOP_RUN, FLAT_BLOCK_RUN, FLAT_SDC and FLAT_MODE.
flat_timing_run = FLAT_CORNER=$(1) FLAT_REPORT=$(2) $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit \
	scripts/flat_timing.tcl > $(2).log 2>&1
