# Hand-off views of the finished die

HANDOFF := $(FLOW)/handoff
HANDOFF_WORK := $(FLOW)/handoff_work
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SLOW := $(HANDOFF)/heligoland_slow_1p08V_125C.lib
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/heligoland_$(corner).lib)
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/heligoland_$(corner).spef)
HANDOFF_EXTRACTION := $(HANDOFF_WORK)/heligoland.spef
HANDOFF_NETLIST := $(addprefix $(HANDOFF)/,heligoland.v func.sdc shift.sdc)
HANDOFF_VIEWS := $(HANDOFF)/heligoland.gds $(HANDOFF)/heligoland.lef $(HANDOFF_LIBERTY) $(HANDOFF_SPEF) $(HANDOFF_NETLIST)

# The final stage writes its database just before its DEF, so the DEF stands
# for both until the database exists, and the database counts from then on
FINAL_DB := $(FLOW)/final.def $(wildcard $(FLOW)/9_final.odb)

HANDOFF_STAGE = FLOW_BUILD=$(CURDIR)/$(FLOW) $(PNR_HANDOFF_CMD)
VIEW_CHECK = FLOW_BUILD=$(CURDIR)/$(FLOW)

# Start and end of each view, with its size and time
HANDOFF_START = @mkdir -p $(HANDOFF) $(HANDOFF_WORK); date +%s > $(HANDOFF_WORK)/$(@F).start; echo "Hand-off: making $(@F)"
HANDOFF_DONE = @echo "Hand-off: $(@F) made, $$(du -h $@ | cut -f1), $$(($$(date +%s) - $$(cat $(HANDOFF_WORK)/$(@F).start))) s"

# Views, their manifest, and one session that reads them all together
.PHONY: handoff handoff-check pin-timing pad-table pad-load-table
handoff: $(HANDOFF_VIEWS)
	@echo "Hand-off: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF)"
	@du -h $(HANDOFF_VIEWS)
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF) --flow $(FLOW)
	$(MAKE) handoff-check

handoff-check: flow/check_handoff.tcl design.json
	@mkdir -p $(HANDOFF_WORK)
	(HANDOFF_DIR=$(HANDOFF) FINAL_DEF=$(FLOW)/final.def $(HANDOFF_CHECK_CMD) flow/check_handoff.tcl 2>&1; echo "Exit status $$?") \
	  | tee $(HANDOFF_WORK)/handoff_check.log | grep --line-buffered -E '^(Hand-off check|Exit status)'
	grep -q '^Exit status 0$$' $(HANDOFF_WORK)/handoff_check.log && grep -q '^Hand-off check: PASS$$' $(HANDOFF_WORK)/handoff_check.log \
	  || (tail -20 $(HANDOFF_WORK)/handoff_check.log; exit 1)

# Worst slack at the pins of each interface, from the views
pin-timing: flow/pin_timing.tcl
	HANDOFF_DIR=$(HANDOFF) $(PIN_TIMING_CMD) flow/pin_timing.tcl > $(HANDOFF_WORK)/pin_timing.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/pin_timing.log; exit 1)
	grep '^Pin timing:' $(HANDOFF_WORK)/pin_timing.log

# Output pads' delay, transition and margins at the board load, from a build
# with its whole sign-off run, into the integration guide
PAD_LOAD_RUN ?= $(error give PAD_LOAD_RUN, the run that made the build)
pad-load-table: scripts/pad_load_table.py scripts/pad_load_table.tcl
	python3 scripts/pad_load_table.py $(dir $(FLOW:/=)) --run "$(PAD_LOAD_RUN)" --doc doc/integration.rst

# Pad table of the integration guide, from the final DEF
pad-table: $(FLOW)/final.def scripts/pad_table.py
	python3 scripts/pad_table.py $(FLOW)/final.def --doc doc/integration.rst

# Final GDS, with the die's top cell and outline
$(HANDOFF)/heligoland.gds: $(FLOW)/final.gds flow/check_gds.py
	$(HANDOFF_START)
	cp $(FLOW)/final.gds $(HANDOFF_WORK)/heligoland.gds
	$(GDS_CHECK_CMD) flow/check_gds.py -rd gds=$(HANDOFF_WORK)/heligoland.gds -rd def_path=$(FLOW)/final.def \
	  > $(HANDOFF_WORK)/gds_check.log 2>&1 || (tail -20 $(HANDOFF_WORK)/gds_check.log; exit 1)
	grep '^View check:' $(HANDOFF_WORK)/gds_check.log
	mv $(HANDOFF_WORK)/heligoland.gds $@
	$(HANDOFF_DONE)

# Abstract of the die, with the die's size and every pin of the DEF
$(HANDOFF)/heligoland.lef: $(FINAL_DB) flow/abstract.tcl flow/check_view.tcl
	$(HANDOFF_START)
	$(HANDOFF_STAGE) flow/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 || (tail -20 $(HANDOFF_WORK)/abstract.log; exit 1)
	$(VIEW_CHECK) VIEW_KIND=lef VIEW_FILE=$(HANDOFF_WORK)/heligoland.lef $(LEF_CHECK_CMD) flow/check_view.tcl \
	  > $(HANDOFF_WORK)/lef_check.log 2>&1 || (tail -20 $(HANDOFF_WORK)/lef_check.log; exit 1)
	grep '^View check:' $(HANDOFF_WORK)/lef_check.log
	mv $(HANDOFF_WORK)/heligoland.lef $@
	$(HANDOFF_DONE)

# Timing view of each corner, each in a session of its own. The typical and
# fast views must be faster than the slow one, which they are not when the
# slow corner's libraries leak into their session.
$(filter-out $(HANDOFF_SLOW),$(HANDOFF_LIBERTY)): $(HANDOFF_SLOW)
$(HANDOFF)/heligoland_%.lib: $(FINAL_DB) $(HANDOFF)/heligoland_%.spef flow/timing_model.tcl flow/check_view.tcl constraints/func.sdc
	$(HANDOFF_START)
	HANDOFF_CORNER=$* $(HANDOFF_STAGE) flow/timing_model.tcl \
	  > $(HANDOFF_WORK)/timing_model_$*.log 2>&1 || (tail -20 $(HANDOFF_WORK)/timing_model_$*.log; exit 1)
	grep '^Timing view:' $(HANDOFF_WORK)/timing_model_$*.log
	$(VIEW_CHECK) VIEW_KIND=liberty VIEW_FILE=$(HANDOFF_WORK)/$(@F) \
	  $(if $(filter $(HANDOFF_SLOW),$@),,VIEW_REFERENCE=$(HANDOFF_WORK)/$(basename $(notdir $(HANDOFF_SLOW))).figures) \
	  $(STA_CHECK_CMD) flow/check_view.tcl > $(HANDOFF_WORK)/liberty_check_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/liberty_check_$*.log; exit 1)
	grep '^View check:' $(HANDOFF_WORK)/liberty_check_$*.log
	mv $(HANDOFF_WORK)/$(@F) $@
	$(HANDOFF_DONE)

# Nominal parasitics, from an extraction of the final database in a session
# of its own
$(HANDOFF_EXTRACTION): $(FINAL_DB) flow/handoff_parasitics.tcl
	$(HANDOFF_START)
	HANDOFF_SPEF=$(CURDIR)/$@.part $(HANDOFF_STAGE) flow/handoff_parasitics.tcl \
	  > $(HANDOFF_WORK)/parasitics.log 2>&1 || (tail -20 $(HANDOFF_WORK)/parasitics.log; exit 1)
	grep '^Parasitics:' $(HANDOFF_WORK)/parasitics.log
	mv $@.part $@
	$(HANDOFF_DONE)

# Parasitics of each corner, checked on the nets from the pads to their bond
# pads. The kit's calibrated extraction rules are nominal only, and its other
# rule sets put the slow corner's maximum capacitance 12 % above them and the
# fast corner's minimum 12 % below, with the same resistance. Each corner
# therefore scales the nominal extraction's capacitance unit, as sign-off does.
HANDOFF_CAPACITANCE := slow_1p08V_125C:1.12 typ_1p20V_25C:1 fast_1p32V_m40C:0.88
capacitance_scale = $(or $(patsubst $(1):%,%,$(filter $(1):%,$(HANDOFF_CAPACITANCE))),$(error no capacitance scale for corner $(1)))

$(HANDOFF)/heligoland_%.spef: $(HANDOFF_EXTRACTION) scripts/check_pad_parasitics.py
	$(HANDOFF_START)
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(call capacitance_scale,$*) PF/' $< > $(HANDOFF_WORK)/$(@F)
	head -40 $(HANDOFF_WORK)/$(@F) | grep -qx '\*C_UNIT $(call capacitance_scale,$*) PF' \
	  || (echo "Hand-off: $< has no '*C_UNIT 1 PF' line to scale"; exit 1)
	python3 scripts/check_pad_parasitics.py $(HANDOFF_WORK)/$(@F) $(FLOW)/final.def \
	  > $(HANDOFF_WORK)/pad_parasitics_$*.log 2>&1 || (cat $(HANDOFF_WORK)/pad_parasitics_$*.log; exit 1)
	grep '^Pad parasitics:' $(HANDOFF_WORK)/pad_parasitics_$*.log
	mv $(HANDOFF_WORK)/$(@F) $@
	$(HANDOFF_DONE)

# Netlist and both modes' constraints
$(HANDOFF_NETLIST) &: $(FINAL_DB) constraints/func.sdc constraints/shift.sdc flow/check_view.tcl
	$(HANDOFF_START)
	cp $(FLOW)/final.v $(HANDOFF_WORK)/heligoland.v
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF_WORK)/
	$(VIEW_CHECK) VIEW_KIND=netlist VIEW_FILE=$(HANDOFF_WORK)/heligoland.v $(STA_CHECK_CMD) flow/check_view.tcl \
	  > $(HANDOFF_WORK)/netlist_check.log 2>&1 || (tail -20 $(HANDOFF_WORK)/netlist_check.log; exit 1)
	grep '^View check:' $(HANDOFF_WORK)/netlist_check.log
	mv $(addprefix $(HANDOFF_WORK)/,$(notdir $(HANDOFF_NETLIST))) $(HANDOFF)/
	@for view in $(HANDOFF_NETLIST); do echo "Hand-off: $$(basename $$view) made, $$(du -h $$view | cut -f1)"; done
	@echo "Hand-off: netlist and constraints in $$(($$(date +%s) - $$(cat $(HANDOFF_WORK)/$(@F).start))) s"
