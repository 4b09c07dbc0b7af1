# Heligoland-AISRX build

include tools/tools.mk

FLOW := build/flow
SYNTH_DIR := $(FLOW)/synth
FLOW_EFFORT ?= normal
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
STAGE = FLOW_BUILD=$(CURDIR)/$(FLOW) FLOW_EFFORT=$(FLOW_EFFORT) $(PNR_CMD)
COMMON := flow/libraries.tcl flow/settings.tcl

.PHONY: synth unit-counts floorplan pdn global_place stitch placed picture flow-ci equiv equiv-final equiv-synth check-floorplan early

# Everything, from the RTL to the GDS and the hand-off views
.DEFAULT_GOAL := all
.PHONY: all
all: gds handoff

# Synthesis
synth: $(SYNTH_DIR)/heligoland.v
$(SYNTH_DIR)/heligoland.v: $(RTL) tools/synth.tcl constraints/func.sdc design.json
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_CMD) $(SYNTH_DIR) $(THREADS) flat $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep 'FLOW-040' $(SYNTH_DIR)/synth.log

# Cell count by unit, from a synthesis that keeps each unit apart
unit-counts:
	mkdir -p $(FLOW)/synth_units
	$(SYNTH_CMD) $(FLOW)/synth_units $(THREADS) units $(RTL) > $(FLOW)/synth_units/synth.log 2>&1 || (tail -20 $(FLOW)/synth_units/synth.log; exit 1)
	python3 scripts/cell_counts.py $(FLOW)/synth_units/cells.txt | tee $(FLOW)/synth_units/unit_counts.txt

# Cell area by unit and by kind, every flop counted as its scan twin, from
# the flat synthesis and the placed netlist of a build (AREA_FLOW)
AREA_FLOW ?= $(FLOW)
AREA_TABLE ?= $(AREA_FLOW)/reports/area_by_unit.rst
AREA_LABEL ?= $(AREA_FLOW)
.PHONY: area-report
area-report:
	python3 scripts/area_report.py $(AREA_FLOW)/synth/heligoland.v --placed $(AREA_FLOW)/5_placed.v --out $(AREA_TABLE) --label "$(AREA_LABEL)" \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib

# Layout stages, each restarting from the last one whose inputs changed
floorplan: $(FLOW)/1_floorplan.odb
$(FLOW)/1_floorplan.odb: $(SYNTH_DIR)/heligoland.v flow/floorplan.tcl constraints/func.sdc $(COMMON)
	$(STAGE) flow/floorplan.tcl > $(FLOW)/1_floorplan.log 2>&1 || (tail -20 $(FLOW)/1_floorplan.log; exit 1)
	grep '^Floorplan:' $(FLOW)/1_floorplan.log

pdn: $(FLOW)/2_pdn.odb
$(FLOW)/2_pdn.odb: $(FLOW)/1_floorplan.odb flow/pdn.tcl $(COMMON)
	$(STAGE) flow/pdn.tcl > $(FLOW)/2_pdn.log 2>&1 || (tail -20 $(FLOW)/2_pdn.log; exit 1)
	grep 'PSM-0040' $(FLOW)/2_pdn.log

global_place: $(FLOW)/3_global_place.odb
$(FLOW)/3_global_place.odb: $(FLOW)/2_pdn.odb flow/global_place.tcl flow/spares.tcl flow/timing_setup.tcl constraints/func.sdc $(COMMON)
	$(STAGE) flow/global_place.tcl > $(FLOW)/3_global_place.log 2>&1 || (tail -20 $(FLOW)/3_global_place.log; exit 1)
	grep -E '^Spares: [0-9]' $(FLOW)/3_global_place.log
	grep 'worst slack' $(FLOW)/3_global_place.log | tail -2

stitch: $(FLOW)/4_stitch.odb
$(FLOW)/4_stitch.odb: $(FLOW)/3_global_place.odb flow/stitch.tcl flow/timing_setup.tcl $(COMMON)
	$(STAGE) flow/stitch.tcl > $(FLOW)/4_stitch.log 2>&1 || (tail -20 $(FLOW)/4_stitch.log; exit 1)
	grep '^Stitch:' $(FLOW)/4_stitch.log

placed: $(FLOW)/5_placed.odb
$(FLOW)/5_placed.odb: $(FLOW)/4_stitch.odb flow/detail_place.tcl flow/timing_setup.tcl $(COMMON) flow/gray_report.tcl
	$(STAGE) flow/detail_place.tcl > $(FLOW)/5_placed.log 2>&1 || (tail -20 $(FLOW)/5_placed.log; exit 1)
	cat $(FLOW)/reports/5_wns.txt $(FLOW)/reports/5_tns.txt $(FLOW)/reports/5_hold.txt

# Picture of the placed design
picture: $(FLOW)/placed.png
$(FLOW)/placed.png: $(FLOW)/5_placed.odb flow/picture.tcl
	cd $(FLOW) && PICTURE_DEF=5_placed.def PICTURE_PNG=placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit $(CURDIR)/flow/picture.tcl > picture.log 2>&1

# Continuous integration: the flow at low effort, its logs, the floorplan targets, sign-off's early checks
flow-ci:
	$(MAKE) FLOW_EFFORT=low placed
	python3 scripts/check_flow_logs.py $(FLOW)
	python3 scripts/check_floorplan.py $(FLOW)
	python3 scripts/check_gray.py $(FLOW)/reports/5_gray.txt
	signoff run signoff/heligoland.toml -j $(THREADS) --out $(FLOW)/early --early $(FLOW)/5_placed.def

# Equivalence of the placed netlist, and of the synthesized one, with the RTL
equiv: $(FLOW)/5_placed.odb
	$(EQUIV_CMD) $(FLOW) $(FLOW)/5_placed.v $(RTL)

equiv-final: $(FLOW)/final.def
	$(EQUIV_CMD) $(FLOW) $(FLOW)/final.v $(RTL)

equiv-synth: $(SYNTH_DIR)/heligoland.v
	$(EQUIV_CMD) $(FLOW) $(SYNTH_DIR)/heligoland.v $(RTL)

check-floorplan: $(FLOW)/5_placed.odb
	python3 scripts/check_floorplan.py $(FLOW)

early: $(FLOW)/5_placed.odb
	signoff run signoff/heligoland.toml -j $(THREADS) --out $(FLOW)/early --early $(FLOW)/5_placed.def
include scripts/checks.mk

include flow/backend.mk
include flow/handoff.mk

# Checks of every landing: sign-off's lock, design, bench, coverage and mutant checks, the flow
# through placement with its own checks and sign-off's early run, the
# equivalence of the placed netlist, the scan and reset checks, and the unit
# tests of the mutants that the top-level bench does not catch
.PHONY: ci ci-flow function
function:
	signoff run signoff/heligoland.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

ci-flow: flow-ci equiv reset-x scan-shift mutant-tests formal

# Run the sign-off checks beside the flow, since neither needs the other. The
# flow's part ends within minutes, and the mutants that follow take most of the
# time, so the sign-off checks get more threads than the flow
CI_FUNCTION_THREADS ?= 10
ci:
	$(MAKE) function THREADS=$(CI_FUNCTION_THREADS) > build/function.log 2>&1 & function_pid=$$!; \
	status=0; \
	$(MAKE) ci-flow || status=1; \
	wait $$function_pid || status=1; \
	cat build/function.log; \
	exit $$status

# Small copy of the routed picture for the README
.PHONY: readme-picture
readme-picture: $(FLOW)/routed.png
	convert $(FLOW)/routed.png -resize 480x480 -colors 32 PNG8:runs/routed_small.png

# Map of the spare cell groups over the core, for the integration guide
.PHONY: spare-map
spare-map: $(FLOW)/final.def scripts/spare_map.py
	python3 scripts/spare_map.py $(FLOW) --out runs/spare_cells.png \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
	  $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef

# Formal proofs behind the area changes of release 1.1 and for mutant 93, each to a pass
.PHONY: formal
formal:
	mkdir -p build/formal
	for proof in tests/formal/*.sby; do \
	  name=$$(basename $$proof .sby); \
	  [ $$name = canceller ] && continue; \
	  sby -f -d build/formal/$$name $$proof > build/formal/$$name.log 2>&1 || { tail -5 build/formal/$$name.log; echo "formal: $$name FAIL"; exit 1; }; \
	  echo "formal: $$name PASS"; \
	done
	sh tests/formal/run_canceller.sh $(CURDIR)/build/formal/canceller > build/formal/canceller.log 2>&1 || { tail -5 build/formal/canceller.log; echo "formal: canceller FAIL"; exit 1; }
	echo "formal: canceller PASS"

# The kit's extra rule decks, which whole runs leave out, in a drc run of its
# own on the routed GDS of a build (DRC_LAYOUT). Its configuration is the
# project's with the extra rules turned on, written into the run's folder.
DRC_LAYOUT ?= $(FLOW)
DRC_EXTRA_OUT ?= build/signoff/drc_extra
DRC_EXTRA_THREADS ?= 4
.PHONY: drc-extra
drc-extra:
	mkdir -p $(DRC_EXTRA_OUT)_config
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/heligoland.toml > $(DRC_EXTRA_OUT)_config/heligoland_extra_rules.toml
	grep -q '^extra_rules = true$$' $(DRC_EXTRA_OUT)_config/heligoland_extra_rules.toml
	signoff run $(DRC_EXTRA_OUT)_config/heligoland_extra_rules.toml --only drc -j $(DRC_EXTRA_THREADS) \
	  -D layout=$(DRC_LAYOUT) --out $(DRC_EXTRA_OUT)

# Sign-off: the whole run of the sign-off command on the routed GDS, then the
# project's own checks of the targets that the command does not measure
.PHONY: signoff
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a run after a change
# that moves the main figures
signoff: gds
	status=0; \
	signoff run signoff/heligoland.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) gray-routed || status=1; \
	$(MAKE) signal-layers || status=1; \
	$(MAKE) reset-x || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(FLOW)/final.v || status=1; \
	exit $$status
