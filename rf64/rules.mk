# the part's checks: release 1.6's, with release 1.4's abstract and layout as the references
DESIGN_FILE_EDITS = -e 's|build/1ghz_eco2/src|$(COMPACT_SRC)|g' -e 's|"fakeregfile_128x64"|"$(SRAM_CELL)"|' \
    -e 's|"grade/func.sdc"|"$(FUNC_SDC)"|'

include compact/rules.mk
-include rf64/proofs.mk
-include rf64/checks.mk

signoff-rf64: design-file rtl-proof rtl-proof-cases final checks check-spares-routed handoff check_floorplan \
    equiv-synth equiv equiv-routed abstract-own abstract-reference idle-power idle-power-before sram-gates \
    $(RF64_CHECKS)
	scripts/vt_share $(FINAL_DEF)
	signoff run $(CONFIG) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory GRADE=$(GRADE) handoff-power

# each SRAM clock gate at a corner: arrival at its clock input and at the pin, the pin's offset from
# the registers' mean, slew, and the enable's setup and hold
GATES_INPUTS = $(ROUTED_DEF) $(CHECKS_DIR)/skew_SS.passed $(CHECKS_DIR)/skew_FF.passed scripts/sram_gates.tcl $(SKEW_CONSTRAINTS)

$(CHECKS_DIR)/sram_gates_%.rpt: $(GATES_INPUTS)
	GATES_CORNER=$* GATES_REPORT=$@ GATES_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" \
	    GATES_LIBS="$(call corner_libs,$*)" GATES_DEF=$(ROUTED_DEF) GATES_SDC="$(SKEW_CONSTRAINTS)" \
	    GATES_SPEF=$(CHECKS_DIR)/skew_$(if $(filter FF,$*),FF,SS).spef $(CHECKS_TIMER) -log $(CHECKS_DIR)/sram_gates_$*.log \
	    scripts/sram_gates.tcl > /dev/null || { tail -n 12 $(CHECKS_DIR)/sram_gates_$*.log; exit 1; }
	cat $@

sram-gates: $(CHECKS_DIR)/sram_gates_SS.rpt $(CHECKS_DIR)/sram_gates_TT.rpt $(CHECKS_DIR)/sram_gates_FF.rpt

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

# release 1.4's idle power, the figure before the change, must fail the bound
idle-power-before:
	@mkdir -p $(CHECKS_DIR)
	! $(MAKE) --no-print-directory GRADE=eco/eco2/eco2.mk idle-power > $(CHECKS_DIR)/idle_before.log 2>&1
	grep -q '^IDLE FAIL' $(CHECKS_DIR)/idle_before.log
	grep '^idle power\|^IDLE \(PASS\|FAIL\|ERROR\)' $(CHECKS_DIR)/idle_before.log

.PHONY: signoff-rf64 sram-gates handoff-power abstract-reference idle-power-before
