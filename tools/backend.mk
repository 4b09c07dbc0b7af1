# Tool commands of the clock tree, routing and GDS stages

# Detailed routing on a fixed number of threads, whatever THREADS says
ROUTE_THREADS := 8
PNR_ROUTE_CMD = STAGE_HOOKS=$(CURDIR)/tools/stage_hooks.tcl laypnr -exit -threads $(ROUTE_THREADS)

# GDS merge, seal ring and fill in KLayout with the kit's technology
GDS_CMD = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz -r

# Hand-off views: the abstract and timing views on 4 threads, and the
# read-back checks of each view
HANDOFF_THREADS := 4
PNR_HANDOFF_CMD = STAGE_HOOKS=$(CURDIR)/tools/stage_hooks.tcl laypnr -exit -threads $(HANDOFF_THREADS)
LEF_CHECK_CMD = openroad -exit -no_splash -threads $(HANDOFF_THREADS)
STA_CHECK_CMD = sta -no_splash -exit -threads $(HANDOFF_THREADS)
GDS_CHECK_CMD = klayout -zz -r

# Hand-off check of every view read together, and timing at the pins
HANDOFF_CHECK_CMD = openroad -exit -no_splash -threads $(HANDOFF_THREADS)
PIN_TIMING_CMD = sta -no_splash -exit -threads $(HANDOFF_THREADS)
