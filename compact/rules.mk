# the copy's design file is release 1.4's with the copy's folder
DESIGN_FILE_EDITS ?= -e 's|build/1ghz_eco2/src|$(COMPACT_SRC)|g'

$(BUILD)/design.passed: $(DESIGN) eco/eco2/design.json
	@mkdir -p $(@D)
	sed $(DESIGN_FILE_EDITS) eco/eco2/design.json | cmp - $(DESIGN)
	touch $@

design-file: $(BUILD)/design.passed

# the committed pin table, written again from the grade's table for the new edges
PIN_SOURCE = the pin table of the 1 GHz grade (grade/pins.txt)
PIN_ARGS = --table grade/pins.txt --from-die 90.45 135.54 --to-die $(shell sed -n 's/^set frozen_die {\(.*\)}/\1/p' $(FLOW_SETTINGS)) \
    --margin 1.08

$(BUILD)/pins.passed: grade/pins.txt $(PIN_TABLE) $(FLOW_SETTINGS) scripts/compact_pins.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/compact_pins.py $(PIN_ARGS) --source "$(PIN_SOURCE)" --output $(BUILD)/pins.txt
	cmp $(BUILD)/pins.txt $(PIN_TABLE)
	touch $@

pin-table: $(BUILD)/pins.passed

# the synthesized and routed netlists against the copy's rtl; the placed one is the flow's default
SYNTH_EQUIV_DIR = $(BUILD)/eq_synth
ROUTED_EQUIV_DIR = $(BUILD)/eq_routed
SYNTH_EQUIV_INPUTS = $(DESIGN) $(EQUIV_RTL) $(SYNTH_NETLIST) tools/equiv.tcl
ROUTED_EQUIV_INPUTS = $(DESIGN) $(EQUIV_RTL) $(FINAL_NETLIST) $(SYNTH_NETLIST) tools/equiv.tcl

$(SYNTH_EQUIV_DIR)/inputs.sha256: $(SYNTH_EQUIV_INPUTS) FORCE
	$(call stamp,$(SYNTH_EQUIV_INPUTS),$(EQUIV_VERSION) $(SYNTH_VERSION))

$(SYNTH_EQUIV_DIR)/passed: $(SYNTH_EQUIV_DIR)/inputs.sha256
	$(EQUIV) $(TOP) $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(SYNTH_EQUIV_DIR)/run $(EQUIV_RTL) \
	    > $(SYNTH_EQUIV_DIR)/equiv.log 2>&1 || { tail -n 20 $(SYNTH_EQUIV_DIR)/equiv.log; exit 1; }
	grep -h '$(EQUIV_SUMMARY)' $(SYNTH_EQUIV_DIR)/equiv.log
	cp $< $@

$(ROUTED_EQUIV_DIR)/inputs.sha256: $(ROUTED_EQUIV_INPUTS) FORCE
	$(call stamp,$(ROUTED_EQUIV_INPUTS),$(EQUIV_VERSION) $(SYNTH_VERSION))

$(ROUTED_EQUIV_DIR)/passed: $(ROUTED_EQUIV_DIR)/inputs.sha256
	$(EQUIV) $(TOP) $(FINAL_NETLIST) $(SYNTH_DIR)/stages $(ROUTED_EQUIV_DIR)/run $(EQUIV_RTL) \
	    > $(ROUTED_EQUIV_DIR)/equiv.log 2>&1 || { tail -n 20 $(ROUTED_EQUIV_DIR)/equiv.log; exit 1; }
	grep -h '$(EQUIV_SUMMARY)' $(ROUTED_EQUIV_DIR)/equiv.log
	cp $< $@

equiv-synth: $(SYNTH_EQUIV_DIR)/passed
equiv-routed: $(ROUTED_EQUIV_DIR)/passed

# spare islands: the placed layout in CI, the routed one at sign-off with every spare flop's clock
# arrival for the hand-off's table. Islands stand only where logic lies, so the reach holds both ways.
SPARE_ARGS = --start $(PNR_DIR)/3_scan_swap.def --settings flow/settings.tcl $(addprefix --settings ,$(FLOW_SETTINGS)) \
    --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEF))
SPARE_INPUTS = $(PNR_DIR)/3_scan_swap.def flow/settings.tcl $(FLOW_SETTINGS) scripts/check_spares.py scripts/far_islands.py
ISLAND_REACH = --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEF)) --bound 15 --none

$(PNR_DIR)/spares.passed: $(DETAIL_DEF) $(SPARE_INPUTS)
	$(PYTHON) scripts/check_spares.py --def $(DETAIL_DEF) $(SPARE_ARGS) --report $(PNR_DIR)/spares.rpt
	$(PYTHON) scripts/far_islands.py --def $(DETAIL_DEF) $(ISLAND_REACH) | tee $(PNR_DIR)/far_islands.rpt
	touch $@

SPARE_CLOCK_INPUTS = $(PNR_DIR)/final.odb $(PNR_DIR)/final.spef scripts/spare_clocks.tcl flow/corners.tcl

$(PNR_DIR)/spare_clocks_%.txt: $(SPARE_CLOCK_INPUTS)
	$(VIEW_ENV) SDC_FILES=$(PNR_SDC) MODES=func CORNERS=$(if $(filter SS,$*),slow,fast) SPARE_CLOCKS=$@ \
	    $(ROUTER) scripts/spare_clocks.tcl > $(PNR_DIR)/spare_clocks_$*.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/spare_clocks_$*.log; exit 1; }

$(CHECKS_DIR)/spares.passed: $(FINAL_DEF) $(SPARE_INPUTS) $(PNR_DIR)/spare_clocks_SS.txt $(PNR_DIR)/spare_clocks_FF.txt
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_spares.py --def $(FINAL_DEF) $(SPARE_ARGS) --report $(CHECKS_DIR)/spares.rpt \
	    --arrival SS=$(PNR_DIR)/spare_clocks_SS.txt --arrival FF=$(PNR_DIR)/spare_clocks_FF.txt \
	    --table $(CHECKS_DIR)/spares.tsv
	$(PYTHON) scripts/far_islands.py --def $(FINAL_DEF) $(ISLAND_REACH) | tee $(CHECKS_DIR)/far_islands.rpt
	touch $@

$(BUILD)/handoff/spares.tsv: $(CHECKS_DIR)/spares.passed
	mkdir -p $(@D) && cp $(CHECKS_DIR)/spares.tsv $@

check-spares: $(PNR_DIR)/spares.passed
check-spares-routed: $(CHECKS_DIR)/spares.passed

# cell area by unit and by region of the floorplan, of the grade's placed database and the derivative's
UNIT_LEFS = --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEF))

unit-areas: build/1ghz/pnr/final.def $(FINAL_DEF) scripts/unit_areas.py
	@mkdir -p $(BUILD)
	$(PYTHON) scripts/unit_areas.py --def build/1ghz/pnr/final.def $(UNIT_LEFS) --title "1 GHz grade, routed" \
	    --output $(BUILD)/unit_areas_grade.rst
	$(PYTHON) scripts/unit_areas.py --def $(FINAL_DEF) $(UNIT_LEFS) --title "compact derivative, routed" \
	    --output $(BUILD)/unit_areas.rst

# sign-off's power of the workload by class, by unit and SRAM port duty, after a sign-off run
SIGNOFF_OUT = build/signoff/$(basename $(notdir $(CONFIG)))
POWER_LIMITS = $(shell sed -n 's/^include = "\(.*\)"$$/\1/p' $(CONFIG))

power-breakdown: $(SIGNOFF_OUT)/power/instances.tsv scripts/power_breakdown.py
	$(PYTHON) scripts/power_breakdown.py --instances $< --power-log $(SIGNOFF_OUT)/power/power.log \
	    --activity $(SIGNOFF_OUT)/activity/activity.tcl --def $(FINAL_DEF) --netlist $(FINAL_NETLIST) $(UNIT_LEFS) \
	    --sram-lib $(SRAM_LIB) --limits $(POWER_LIMITS) \
	    --signoff-mw $$(python3 -c 'import json; print(json.load(open("$(SIGNOFF_OUT)/report.json"))["figures"]["power_mw"])') \
	    --stage "clock tree stage=$(PNR_DIR)/7_cts.def" --stage "global route=$(PNR_DIR)/8_grt.def" \
	    --stage "detailed route=$(PNR_DIR)/9_route.def" --stage "ECO stage=$(PNR_DIR)/10_eco.def" \
	    --title "$(basename $(notdir $(CONFIG)))" --output $(BUILD)/power_breakdown.rst

.PHONY: power-breakdown

# the derivative's abstract on its own: size, pin edges and order, readout quarters, reserved tracks
# and the M9 straps of the plan
STRAP_ORIGIN = $(shell sed -n 's/^set strap_origin \([0-9.]*\)$$/\1/p' $(FLOW_SETTINGS))

$(VIEWS_DIR)/abstract_own.passed: $(HANDOFF_DIR)/$(TOP).lef $(FINAL_DEF) $(PIN_TABLE) grade/pins.txt $(FLOW_SETTINGS) \
    scripts/check_abstract.py
	test -n "$(STRAP_ORIGIN)"
	$(PYTHON) scripts/check_abstract.py --tech-lef $(TECH_LEF) --def $(FINAL_DEF) --lef $< \
	    --pin-order grade/pins.txt --strap-origin $(STRAP_ORIGIN) --strap-pitch 6.144 --strap-width 0.544 \
	    --report $(VIEWS_DIR)/abstract_own.rpt
	touch $@

abstract-own: $(VIEWS_DIR)/abstract_own.passed

ifeq ($(GRADE),compact/compact.mk)
# the committed picture: the grade's routed layout and the derivative's, at one scale
doc/compact.png: build/1ghz/pnr/final.def $(FINAL_DEF) scripts/spare_picture.py
	$(PYTHON) scripts/spare_picture.py --def build/1ghz/pnr/final.def $(UNIT_LEFS) --width 700 --output $(BUILD)/grade.png
	$(PYTHON) scripts/spare_picture.py --def $(FINAL_DEF) $(UNIT_LEFS) --width 644 --output $(BUILD)/compact.png
	convert $(BUILD)/grade.png -size 20x1 xc:white $(BUILD)/compact.png -background white -gravity south +append $@

signoff-compact: design-file final checks check-spares-routed handoff check_floorplan equiv-synth equiv equiv-routed \
    pin-table abstract-own
	scripts/vt_share $(FINAL_DEF)
	signoff run $(CONFIG) $(SIGNOFF_ARGS)
endif

.PHONY: design-file pin-table equiv-synth equiv-routed check-spares check-spares-routed unit-areas abstract-own \
    signoff-compact

# the grid estimate of the plan on the derivative's grid stage, with the grade's SRAM power
IR_ESTIMATE_MW = 8.87

ir-estimate: $(PNR_DIR)/2_pdn.odb flow/ir_estimate.tcl
	PLATFORM_DIR=$(PNR_KIT) FLOW_DIR=flow IR_DB=$< IR_SRAM_MW=$(IR_ESTIMATE_MW) IR_REPORT=$(PNR_DIR)/ir_estimate \
	    $(ROUTER) flow/ir_estimate.tcl > $(PNR_DIR)/ir_estimate.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/ir_estimate.log; exit 1; }
	grep -h '$(IR_SUMMARY)' $(PNR_DIR)/ir_estimate.log

.PHONY: ir-estimate
