# Tools of the flow

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_THREADS := 4
LAYOUT_THREADS := 8

# Synthesis takes its settings from the environment
SYNTH_CMD = $(SYNTH) tools/synth.tcl

# Show the cells, area and estimated slack from a synthesis log
SYNTH_SUMMARY = grep -E '^Note: \[FLOW-04[02]\]'

# The router runs a stage script and exits, with its thread count pinned
PNR_CMD = $(PNR) -threads $(LAYOUT_THREADS) -no_init -exit

# A bench or a netlist in the simulator, from a file list, in four states
SIM_CMD = tools/sim.sh

# Equivalence of a netlist against the RTL, with scan held off
EQUIV_CMD = tools/equiv.sh

# The router's own commands, behind names that the layout stages call
ROUTER_HOOKS := tools/router_hooks.tcl
export ROUTER_HOOKS
