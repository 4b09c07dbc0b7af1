# Clock tree, routing, finishing and GDS

include tools/backend.mk

BACKEND := flow/corners.tcl flow/settings.tcl flow/backend_settings.tcl flow/stage_reports.tcl flow/timing_setup.tcl
ROUTE_STAGE = FLOW_BUILD=$(CURDIR)/$(FLOW) FLOW_EFFORT=$(FLOW_EFFORT) $(PNR_ROUTE_CMD)

.PHONY: cts global_route route eco final gds clock-report gray-routed route-picture

# Clock trees, then setup and hold repair at both corners
cts: $(FLOW)/6_cts.odb
$(FLOW)/6_cts.odb: $(FLOW)/5_placed.odb flow/cts.tcl flow/lane_mux.tcl $(BACKEND) constraints/func.sdc
	$(STAGE) flow/cts.tcl > $(FLOW)/6_cts.log 2>&1 || (tail -20 $(FLOW)/6_cts.log; exit 1)
	grep -E '^(Stage 6_cts|Tree):' $(FLOW)/6_cts.log

# Global routes, repair on them, antenna diodes, filler cells
global_route: $(FLOW)/7_groute.odb
$(FLOW)/7_groute.odb: $(FLOW)/6_cts.odb flow/global_route.tcl $(BACKEND)
	$(STAGE) flow/global_route.tcl > $(FLOW)/7_groute.log 2>&1 || (tail -20 $(FLOW)/7_groute.log; exit 1)
	grep -E '^Stage 7_groute:|GRT-(9010|9016|1288)' $(FLOW)/7_groute.log

# Detailed routing on a fixed number of threads
route: $(FLOW)/8_route.odb
$(FLOW)/8_route.odb: $(FLOW)/7_groute.odb flow/route.tcl $(BACKEND)
	$(ROUTE_STAGE) flow/route.tcl > $(FLOW)/8_route.log 2>&1 || (tail -20 $(FLOW)/8_route.log; exit 1)
	grep -E '^(Stage 8_route|Route):' $(FLOW)/8_route.log

# Slew, load and clock slew repair on the routed database, routed again
eco: $(FLOW)/8_eco.odb
$(FLOW)/8_eco.odb: $(FLOW)/8_route.odb flow/eco.tcl $(BACKEND)
	$(ROUTE_STAGE) flow/eco.tcl > $(FLOW)/8_eco.log 2>&1 || (tail -20 $(FLOW)/8_eco.log; exit 1)
	grep -E '^(Stage 8_eco|ECO):' $(FLOW)/8_eco.log

# Final database, DEF and netlist
final: $(FLOW)/final.def
$(FLOW)/final.def: $(FLOW)/8_eco.odb flow/finish.tcl $(BACKEND)
	$(STAGE) flow/finish.tcl > $(FLOW)/9_final.log 2>&1 || (tail -20 $(FLOW)/9_final.log; exit 1)
	grep '^Finish:' $(FLOW)/9_final.log

# GDS with cells, macros, pads, seal ring and fill
gds: $(FLOW)/final.gds
$(FLOW)/final.gds: $(FLOW)/final.def flow/gds.py
	$(GDS_CMD) flow/gds.py -rd def_path=$(FLOW)/final.def -rd out=$@ -rd work=$(FLOW)/gds \
	  > $(FLOW)/gds.log 2>&1 || (tail -20 $(FLOW)/gds.log; exit 1)
	grep '^GDS:' $(FLOW)/gds.log

# Parasitics of the routed design at the slow and fast corners: the hand-off's,
# extracted with the kit's via resistance and scaled as each corner asks
ROUTED_SLOW_SPEF := $(FLOW)/handoff/heligoland_slow_1p08V_125C.spef
ROUTED_FAST_SPEF := $(FLOW)/handoff/heligoland_fast_1p32V_m40C.spef

# Clock skew, insertion delay and utilization on the routed design
clock-report: $(FLOW)/final.def $(ROUTED_SLOW_SPEF) $(ROUTED_FAST_SPEF) scripts/clock_report.py scripts/clock_report.tcl
	python3 scripts/clock_report.py $(FLOW) --slow-spef $(ROUTED_SLOW_SPEF) --fast-spef $(ROUTED_FAST_SPEF) \
	  > $(FLOW)/clock_report.txt 2>&1 || (cat $(FLOW)/clock_report.txt; exit 1)
	cat $(FLOW)/clock_report.txt

# Gray pointer bits on the routed wires at the slow corner, deliverable (a),
# timed in OpenSTA as the clock report is
$(FLOW)/reports/9_gray.txt: $(FLOW)/final.def $(ROUTED_SLOW_SPEF) flow/gray_routed.tcl flow/gray_report.tcl constraints/func.sdc
	mkdir -p $(FLOW)/reports
	GRAY_DEF=$(FLOW)/final.def GRAY_SPEF=$(ROUTED_SLOW_SPEF) GRAY_REPORT=$@.part \
	  openroad -no_init -no_splash -exit -threads $(THREADS) flow/gray_routed.tcl > $(FLOW)/9_gray.log 2>&1 \
	  || (tail -20 $(FLOW)/9_gray.log; exit 1)
	grep '^Gray:' $(FLOW)/9_gray.log
	mv $@.part $@

gray-routed: $(FLOW)/reports/9_gray.txt scripts/check_gray.py
	python3 scripts/check_gray.py --corner slow_1p08V_125C $(FLOW)/reports/9_gray.txt

# Signal wiring on Metal1 to Metal5, with the ports on their bond pads
signal-layers: $(FLOW)/final.def scripts/check_signal_layers.py
	python3 scripts/check_signal_layers.py $(FLOW)/final.def

# Picture of the routed design
route-picture: $(FLOW)/routed.png
$(FLOW)/routed.png: $(FLOW)/final.def flow/picture.tcl
	cd $(FLOW) && PICTURE_DEF=final.def PICTURE_PNG=routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit $(CURDIR)/flow/picture.tcl > routed_picture.log 2>&1
