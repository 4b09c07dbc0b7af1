# Tool names and options for the flow

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
THREADS ?= 6

# Synthesis
SYNTH_CMD = gatesyn tools/synth.tcl

# Layout, one script per stage
PNR_CMD = STAGE_HOOKS=$(CURDIR)/tools/stage_hooks.tcl laypnr -exit -threads $(THREADS)

# Equivalence of a netlist with the RTL: build folder, netlist, RTL files
EQUIV_CMD = tools/equiv.sh
