# the part's checks: release 1.6's, with release 1.4's abstract and layout as the references
DESIGN_FILE_EDITS = -e 's|build/1ghz_eco2/src|$(COMPACT_SRC)|g' -e 's|"fakeregfile_128x64"|"$(SRAM_CELL)"|' \
    -e 's|"grade/func.sdc"|"$(FUNC_SDC)"|'

include compact/rules.mk

# the floorplan check holds the part to the plan's start utilization in the grade's core: the grade's
# 3,900 um2 of scan-mapped cells with taps, the 16 files and about 80 um2 of new gates over 11,776 um2.
# The flow's settings keep the released 52%, which the floorplan stage only prints beside the frozen
# outline.
FLOORPLAN_CHECK_KIT += --utilization 0.656

# the views, their constraints and the spare flops' clock arrivals read the part's settings, which
# name its SRAM cell
VIEW_ENV += FLOW_SETTINGS="$(FLOW_SETTINGS)"

# the grid estimate reads them too. Every file is loaded as a 128-word SRAM at full rate, the low
# half's case when a replica's whole access rate falls on it, and more than a high half draws.
ir-estimate: export FLOW_SETTINGS := $(FLOW_SETTINGS)

-include rf64/proofs.mk
-include rf64/checks.mk

signoff-rf64: design-file rtl-proof rtl-proof-cases final checks check-spares-routed handoff check_floorplan \
    equiv-synth equiv equiv-routed abstract-own abstract-reference idle-power idle-power-before sram-gates \
    port-registers count-cases plan-areas plan-areas-case $(RF64_CHECKS)
	scripts/vt_share $(FINAL_DEF)
	signoff run $(CONFIG) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory GRADE=$(GRADE) handoff-power

# skew over every one of the 32 file clock pins, with the list of port registers and their arrivals
SRAM_CLOCK_PINS = 32
SKEW_OPTIONS = SKEW_MACRO_PIN_COUNT=$(SRAM_CLOCK_PINS) SKEW_PORT_LIST=$(CHECKS_DIR)/port_registers_$*.tsv

# sign-off's own extraction of the routed layout, which its timing reads at every corner. The run
# must have read the DEF that the checks read.
SIGNOFF_PARASITICS = $(CHECKS_DIR)/signoff_parasitics

$(SIGNOFF_PARASITICS)/parasitics/SS.spef $(SIGNOFF_PARASITICS)/parasitics/TT.spef \
    $(SIGNOFF_PARASITICS)/parasitics/FF.spef &: $(ROUTED_DEF) $(CONFIG)
	@mkdir -p $(CHECKS_DIR)
	signoff run $(CONFIG) --only parasitics --out $(SIGNOFF_PARASITICS) > $(CHECKS_DIR)/signoff_parasitics.log 2>&1 \
	    || { tail -n 12 $(CHECKS_DIR)/signoff_parasitics.log; exit 1; }
	test "$$(python3 -c 'import json; print(json.load(open("$(SIGNOFF_PARASITICS)/report.json"))["inputs"]["$(ROUTED_DEF)"])')" \
	    = "$$(sha256sum < $(ROUTED_DEF) | cut -d' ' -f1)"
	touch $(SIGNOFF_PARASITICS)/parasitics/*.spef

# each SRAM clock gate at a corner: arrival at its clock input and at the pin, the pin's offset from
# the registers' mean, slew, and the enable's setup and hold, on sign-off's parasitics and corner
GATES_INPUTS = $(ROUTED_DEF) $(CHECKS_DIR)/skew_SS.passed $(CHECKS_DIR)/skew_FF.passed scripts/sram_gates.tcl $(SKEW_CONSTRAINTS)

$(CHECKS_DIR)/sram_gates_%.rpt: $(GATES_INPUTS) $(SIGNOFF_PARASITICS)/parasitics/%.spef
	GATES_CORNER=$* GATES_REPORT=$@ GATES_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" \
	    GATES_LIBS="$(call corner_libs,$*)" GATES_DEF=$(ROUTED_DEF) GATES_SDC="$(SKEW_CONSTRAINTS)" \
	    GATES_SPEF=$(SIGNOFF_PARASITICS)/parasitics/$*.spef GATES_SPEF_SOURCE="sign-off's extraction, corner $*" \
	    GATES_MACROS='*u_macro_*' GATES_EXPECTED=$(SRAM_CLOCK_PINS) \
	    $(CHECKS_TIMER) -log $(CHECKS_DIR)/sram_gates_$*.log scripts/sram_gates.tcl > /dev/null \
	    || { tail -n 12 $(CHECKS_DIR)/sram_gates_$*.log; exit 1; }
	cat $@

sram-gates: $(CHECKS_DIR)/sram_gates_SS.rpt $(CHECKS_DIR)/sram_gates_TT.rpt $(CHECKS_DIR)/sram_gates_FF.rpt

# port registers of releases 1.5 and 1.6 and of this part, by name, with the ports that reach each one
# that only one of a pair has. The earlier releases' lists are taken at SS by the same script on their
# routed layouts.
PORT_REFERENCE_SRAM = fakeregfile_128x64
PORT_DIR = $(CHECKS_DIR)/port_registers
PORT_COMPARE = -F'\t' 'FNR == 1 { file++; next } file == 1 { old[$$1] = $$6; next } { new[$$1] = $$6 } \
    END { for (name in old) if (!(name in new)) print "only in release " before ": " name " (" old[name] ")"; \
          for (name in new) if (!(name in old)) print "only in release " after ": " name " (" new[name] ")"; \
          printf "release %s: %d port registers, release %s: %d\n", before, length(old), after, length(new) }'

$(PORT_DIR)/release_%_SS.tsv: scripts/check_skew.tcl
	@mkdir -p $(PORT_DIR)
	SKEW_CORNER=SS SKEW_REPORT=$(PORT_DIR)/release_$*_skew.rpt SKEW_PORT_LIST=$@ \
	    SKEW_LEFS="$(TECH_LEF) $(CELL_LEFS) $(CHECKS_KIT)/lef/$(PORT_REFERENCE_SRAM).lef" \
	    SKEW_LIBS="$(subst $(SRAM_LIB),$(CHECKS_KIT)/lib/NLDM/$(PORT_REFERENCE_SRAM).lib,$(call corner_libs,SS))" \
	    SKEW_DEF=$(PORT_LAYOUT_$*) SKEW_SDC=grade/func.sdc SKEW_RCX_RULES=$(CHECKS_KIT)/rcx_patterns.rules \
	    $(CHECKS_TIMER) -log $(PORT_DIR)/release_$*_skew.log scripts/check_skew.tcl > /dev/null \
	    || { tail -n 12 $(PORT_DIR)/release_$*_skew.log; exit 1; }

PORT_LAYOUT_1.5 = build/compact/pnr/final.def
PORT_LAYOUT_1.6 = build/lowpower/pnr/final.def
$(PORT_DIR)/release_1.5_SS.tsv: $(PORT_LAYOUT_1.5)
$(PORT_DIR)/release_1.6_SS.tsv: $(PORT_LAYOUT_1.6)

port-registers: $(CHECKS_DIR)/skew_SS.passed $(PORT_DIR)/release_1.5_SS.tsv $(PORT_DIR)/release_1.6_SS.tsv
	awk -v before=1.5 -v after=1.6 $(PORT_COMPARE) $(PORT_DIR)/release_1.5_SS.tsv $(PORT_DIR)/release_1.6_SS.tsv \
	    > $(PORT_DIR)/compare.tmp && sort $(PORT_DIR)/compare.tmp > $(PORT_DIR)/compare_1.5_1.6.txt
	awk -v before=1.6 -v after=1.7 $(PORT_COMPARE) $(PORT_DIR)/release_1.6_SS.tsv $(CHECKS_DIR)/port_registers_SS.tsv \
	    > $(PORT_DIR)/compare.tmp && sort $(PORT_DIR)/compare.tmp > $(PORT_DIR)/compare_1.6_1.7.txt
	rm $(PORT_DIR)/compare.tmp
	cat $(PORT_DIR)/compare_1.5_1.6.txt $(PORT_DIR)/compare_1.6_1.7.txt

# a copy of the routed layout without one file, which the skew check and the gates' report must
# reject by their count of file clock pins; the rest of the copy passes both
MISSING_FILE = u_pipe_7.u_sram.u_macro_hi
COUNT_CASE_DIR = $(CHECKS_DIR)/cases/count

$(COUNT_CASE_DIR)/file_missing.def: $(ROUTED_DEF) tests/cases/count/drop_file.awk
	@mkdir -p $(@D)
	awk -v name='$(MISSING_FILE)' -f tests/cases/count/drop_file.awk $< > $@
	! grep -q '$(MISSING_FILE)' $@
	test $$(grep -c . $@) -eq $$(( $$(grep -c . $<) - 1 ))

count-cases: $(COUNT_CASE_DIR)/file_missing.def scripts/check_skew.tcl scripts/sram_gates.tcl
	SKEW_CORNER=SS SKEW_REPORT=$(COUNT_CASE_DIR)/skew.rpt SKEW_MACRO_PIN_COUNT=$(SRAM_CLOCK_PINS) \
	    SKEW_PORT_LIST=$(COUNT_CASE_DIR)/port_registers.tsv \
	    SKEW_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" SKEW_LIBS="$(call corner_libs,SS)" \
	    SKEW_DEF=$(COUNT_CASE_DIR)/file_missing.def SKEW_SDC="$(SKEW_CONSTRAINTS)" \
	    SKEW_RCX_RULES=$(CHECKS_KIT)/rcx_patterns.rules $(CHECKS_TIMER) -log $(COUNT_CASE_DIR)/skew.log \
	    scripts/check_skew.tcl > /dev/null; test $$? -eq 1
	grep -q '^30 macro clock pins with an arrival, where the design has $(SRAM_CLOCK_PINS)$$' $(COUNT_CASE_DIR)/skew.rpt
	grep -q '^core skew: .*: pass$$' $(COUNT_CASE_DIR)/skew.rpt
	grep -q '^SKEW FAIL$$' $(COUNT_CASE_DIR)/skew.rpt
	GATES_CORNER=SS GATES_REPORT=$(COUNT_CASE_DIR)/gates.rpt GATES_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" \
	    GATES_LIBS="$(call corner_libs,SS)" GATES_DEF=$(COUNT_CASE_DIR)/file_missing.def GATES_SDC="$(SKEW_CONSTRAINTS)" \
	    GATES_SPEF=$(COUNT_CASE_DIR)/skew.spef GATES_MACROS='*u_macro_*' GATES_EXPECTED=$(SRAM_CLOCK_PINS) \
	    $(CHECKS_TIMER) -log $(COUNT_CASE_DIR)/gates.log scripts/sram_gates.tcl > /dev/null; test $$? -eq 1
	grep -q '^GATES FAIL: 30 gated SRAM clock pins, where the design has $(SRAM_CLOCK_PINS)$$' $(COUNT_CASE_DIR)/gates.rpt
	tail -n 3 $(COUNT_CASE_DIR)/skew.rpt $(COUNT_CASE_DIR)/gates.rpt

# idle power with every one of the 16 files in the power report
IDLE_OPTIONS = --sram-count 16

$(BUILD)/handoff/idle_power.txt: $(CHECKS_DIR)/idle_power.passed
	mkdir -p $(@D) && cp $(CHECKS_DIR)/idle_power.txt $@

$(BUILD)/handoff/sram_gates_%.rpt: $(CHECKS_DIR)/sram_gates_%.rpt
	mkdir -p $(@D) && cp $< $@

# sign-off's workload power joins the hand-off after the sign-off run, with its row and checksum
handoff-power: power-breakdown $(HANDOFF_DIR)/MANIFEST
	cp $(BUILD)/power_breakdown.rst $(HANDOFF_DIR)/workload_power.rst
	grep -v 'workload_power.rst' $(HANDOFF_DIR)/MANIFEST > $(HANDOFF_DIR)/MANIFEST.new
	printf '\n%-22s %-44s %s\n' workload_power.rst "sign-off's workload power by class, unit and port duty" TT \
	    >> $(HANDOFF_DIR)/MANIFEST.new
	cd $(HANDOFF_DIR) && sha256sum workload_power.rst >> MANIFEST.new && mv MANIFEST.new MANIFEST
	tail -n 3 $(HANDOFF_DIR)/MANIFEST

# cell area by unit of release 1.4's and 1.6's routed layouts and of the copy's synthesized netlist, and
# by region of this part's floorplan at placement, where every region with rows must stay at or below
# 70%; the readout's output registers measured to their pins
PLAN_DIR = $(BUILD)/plan
PLAN_LEFS = --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS))
PLAN_REGIONS = --sram-cell $(SRAM_CELL) --rows --output-ports 'm_axis_'
PLAN_DENSITY = 0.70

plan-areas: build/1ghz_eco2/pnr/final.def build/lowpower/pnr/final.def $(SYNTH_NETLIST) $(DETAIL_DEF) $(FINAL_DEF) \
    scripts/unit_areas.py
	@mkdir -p $(PLAN_DIR)
	$(PYTHON) scripts/unit_areas.py --def build/1ghz_eco2/pnr/final.def $(PLAN_LEFS) \
	    --lef $(CHECKS_KIT)/lef/fakeregfile_128x64.lef --title "release 1.4, routed" --output $(PLAN_DIR)/release_1.4.rst \
	    > /dev/null
	$(PYTHON) scripts/unit_areas.py --def build/lowpower/pnr/final.def $(PLAN_LEFS) \
	    --lef $(CHECKS_KIT)/lef/fakeregfile_128x64.lef --title "release 1.6, routed" --output $(PLAN_DIR)/release_1.6.rst \
	    > /dev/null
	$(PYTHON) scripts/unit_areas.py --netlist $(SYNTH_NETLIST) --top $(TOP) $(UNIT_LEFS) --sram-cell $(SRAM_CELL) \
	    --title "release 1.7 copy, synthesized" --output $(PLAN_DIR)/synthesized.rst > /dev/null
	$(PYTHON) scripts/unit_areas.py --def $(FINAL_DEF) $(UNIT_LEFS) $(PLAN_REGIONS) --title "release 1.7, routed" \
	    --output $(PLAN_DIR)/routed.rst > /dev/null
	$(PYTHON) scripts/unit_areas.py --def $(DETAIL_DEF) $(UNIT_LEFS) $(PLAN_REGIONS) --max-density $(PLAN_DENSITY) \
	    --title "release 1.7, placed" --output $(PLAN_DIR)/placed.rst > /dev/null
	grep -h '^Density on rows\|^Output registers' $(PLAN_DIR)/placed.rst

# the placed layout with half the rows of the central channel taken out must fail the bound
plan-areas-case: $(DETAIL_DEF) scripts/unit_areas.py tests/cases/plan/thin_rows.awk
	@mkdir -p $(PLAN_DIR)/cases
	awk -v west=34.04 -v east=56.4 -f tests/cases/plan/thin_rows.awk $(DETAIL_DEF) > $(PLAN_DIR)/cases/thin_rows.def
	$(PYTHON) scripts/unit_areas.py --def $(PLAN_DIR)/cases/thin_rows.def $(UNIT_LEFS) $(PLAN_REGIONS) \
	    --max-density $(PLAN_DENSITY) --title "thin rows" --output $(PLAN_DIR)/cases/thin_rows.rst > /dev/null; \
	    test $$? -eq 1
	grep '^Density on rows: .*PLAN FAIL (central channel' $(PLAN_DIR)/cases/thin_rows.rst

# the committed picture: release 1.4's routed layout and the part's with its files' clock gates
# marked green, at one scale
doc/rf64.png: build/1ghz_eco2/pnr/final.def $(FINAL_DEF) scripts/spare_picture.py
	$(PYTHON) scripts/spare_picture.py --def build/1ghz_eco2/pnr/final.def \
	    $(subst $(SRAM_LEF),$(CHECKS_KIT)/lef/fakeregfile_128x64.lef,$(UNIT_LEFS)) --width 700 --output $(BUILD)/eco2.png
	$(PYTHON) scripts/spare_picture.py --def $(FINAL_DEF) $(UNIT_LEFS) --width 700 \
	    --mark 'u_(read|write)_clock_gate' --output $(BUILD)/rf64.png
	convert $(BUILD)/eco2.png -size 20x1 xc:white $(BUILD)/rf64.png -background white -gravity south +append $@

# the abstract against release 1.4's: size, pins and the M9 supply shapes
RELEASE_LEF = build/1ghz_eco2/handoff/$(TOP).lef

$(VIEWS_DIR)/abstract_reference.passed: $(HANDOFF_DIR)/$(TOP).lef $(FINAL_DEF) $(RELEASE_LEF) scripts/check_abstract.py
	$(PYTHON) scripts/check_abstract.py --tech-lef $(TECH_LEF) --def $(FINAL_DEF) --lef $< \
	    --reference $(RELEASE_LEF) --report $(VIEWS_DIR)/abstract_reference.rpt
	touch $@

abstract-reference: $(VIEWS_DIR)/abstract_reference.passed

# release 1.4's idle power, the figure before the change, must fail the bound. Its layout places the
# 128-word file, which the make of this part would otherwise pass down.
idle-power-before:
	@mkdir -p $(CHECKS_DIR)
	! $(MAKE) --no-print-directory GRADE=eco/eco2/eco2.mk SRAM_CELL=fakeregfile_128x64 idle-power \
	    > $(CHECKS_DIR)/idle_before.log 2>&1
	grep -q '^IDLE FAIL' $(CHECKS_DIR)/idle_before.log
	grep '^idle power\|^IDLE \(PASS\|FAIL\|ERROR\)' $(CHECKS_DIR)/idle_before.log

.PHONY: signoff-rf64 sram-gates port-registers count-cases plan-areas plan-areas-case handoff-power abstract-reference idle-power-before
