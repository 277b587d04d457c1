# Tool commands and their fixed flags

THREADS ?= 4

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Place and route
PNR := laypnr
PNR_FLAGS := -no_init -no_splash -exit -threads $(THREADS)
# Procedures that call the router's own commands, for the layout scripts
PNR_HOOKS := tools/pnr_hooks.tcl

# Simulation
SIM := poppy
SIM_FLAGS := --threads $(THREADS)
NETLIST_SIM := env SIM=$(SIM) tools/netlist_sim.sh

# Equivalence
EQCHECK := eqcheck
EQUIV := env SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) tools/equiv.sh
