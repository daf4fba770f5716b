# the change on the released grade's routed database: the nets of the gate table traced in the
# released netlist, then the stage, which starts only once the released layout matches its checksum
ECO2_TABLE = eco/eco2/gates.tsv
ECO2_EDITS = $(PNR_DIR)/edits.tcl
ECO2_TRACE_INPUTS = $(GRADE_PNR)/final.v $(GRADE_PNR)/final.def $(ECO2_TABLE) eco/eco2/trace.py eco/cones.py

$(PNR_DIR)/trace.sha256: $(ECO2_TRACE_INPUTS) FORCE
	$(call stamp,$(ECO2_TRACE_INPUTS),)

$(ECO2_EDITS): $(PNR_DIR)/trace.sha256
	$(PYTHON) eco/eco2/trace.py --netlist $(GRADE_PNR)/final.v --def $(GRADE_PNR)/final.def --table $(ECO2_TABLE) \
	    --top $(TOP) --liberty-dir $(PNR_KIT)/lib/NLDM --tcl $@ --report $(PNR_DIR)/trace.rpt > /dev/null \
	    || { cat $(PNR_DIR)/trace.rpt; exit 1; }
	grep -h '^term\|^pass check\|^nets touched\|^TRACE' $(PNR_DIR)/trace.rpt

trace: $(ECO2_EDITS)

# timing of the nets read, on the released database, one corner and mode to a session
ESTIMATE_DIR = $(BUILD)/estimate

estimate: $(ECO2_EDITS) $(GRADE_PNR)/final.odb $(GRADE_PNR)/final.spef eco/eco2/estimate.tcl
	@mkdir -p $(ESTIMATE_DIR)
	for corner in slow fast; do \
	  for mode in func shift; do \
	    $(PNR_ENV) SHIFT_SDC_FILES=$(SHIFT_SDC) CORNERS=$$corner MODES=$$mode ECO_START=$(GRADE_PNR)/final.odb \
	        ECO_SPEF=$(GRADE_PNR)/final.spef ECO_EDITS=$(ECO2_EDITS) $(ROUTER) eco/eco2/estimate.tcl \
	        > $(ESTIMATE_DIR)/$${corner}_$$mode.log 2>&1 || { tail -n 20 $(ESTIMATE_DIR)/$${corner}_$$mode.log; exit 1; }; \
	    grep -h '^estimate' $(ESTIMATE_DIR)/$${corner}_$$mode.log; \
	  done; \
	done

ECO2_INPUTS = $(GRADE_PNR)/final.odb $(ECO2_EDITS) eco/eco2/metal_eco.tcl $(ROUTE_COMMON) $(PNR_SDC)

$(PNR_DIR)/final.sha256: $(ECO2_INPUTS) FORCE
	$(call stamp,$(ECO2_INPUTS),$(ROUTER_VERSION) $(PNR_KIT))

$(PNR_DIR)/final.odb: $(PNR_DIR)/final.sha256
	$(PYTHON) scripts/check_released.py --table runs/released.sha256 --release 1.3.1
	$(PNR_ENV) SHIFT_SDC_FILES=$(SHIFT_SDC) ECO_START=$(GRADE_PNR)/final.odb ECO_EDITS=$(ECO2_EDITS) \
	    $(ROUTER) eco/eco2/metal_eco.tcl > $(PNR_DIR)/final.log 2>&1 || { tail -n 20 $(PNR_DIR)/final.log; exit 1; }
	@grep -h '^timing \|worst slack\|^antenna\|^eco: [0-9]\|$(ROUTER_SUMMARY)' $(PNR_DIR)/final.log | tail -n 30 || true

$(FINAL_DEF): $(PNR_DIR)/final.odb

eco-layout: $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS)

# the routed netlist against the copy's rtl, and the released netlist against it, which must differ.
# The gate table's spare flops are paired with their RTL registers by name in the proof's copy.
EQUIV_PAIRS := $(shell awk -F'\t' '$$1 == "flop" { printf "%s=%s ", $$2, $$4 }' $(ECO2_TABLE))
EQUIV_NAMES = EQUIV_RENAME="$(EQUIV_PAIRS)" EQUIV_SYNTH_NETLIST=$(SYNTH_NETLIST)
ROUTED_EQUIV_DIR = $(BUILD)/eq_routed
RELEASED_EQUIV_DIR = $(BUILD)/eq_released
ROUTED_EQUIV_INPUTS = $(DESIGN) $(EQUIV_RTL) $(FINAL_NETLIST) $(SYNTH_NETLIST) $(ECO2_TABLE) tools/equiv.tcl
RELEASED_EQUIV_INPUTS = $(DESIGN) $(EQUIV_RTL) $(GRADE_PNR)/final.v $(SYNTH_NETLIST) $(ECO2_TABLE) tools/equiv.tcl

$(ROUTED_EQUIV_DIR)/inputs.sha256: $(ROUTED_EQUIV_INPUTS) FORCE
	$(call stamp,$(ROUTED_EQUIV_INPUTS),$(EQUIV_VERSION) $(SYNTH_VERSION))

$(ROUTED_EQUIV_DIR)/passed: $(ROUTED_EQUIV_DIR)/inputs.sha256
	$(EQUIV_NAMES) $(EQUIV) $(TOP) $(FINAL_NETLIST) $(SYNTH_DIR)/stages $(ROUTED_EQUIV_DIR)/run $(EQUIV_RTL) \
	    > $(ROUTED_EQUIV_DIR)/equiv.log 2>&1 || { tail -n 20 $(ROUTED_EQUIV_DIR)/equiv.log; exit 1; }
	grep -h '^equivalence: \|$(EQUIV_SUMMARY)' $(ROUTED_EQUIV_DIR)/equiv.log
	cp $< $@

$(RELEASED_EQUIV_DIR)/inputs.sha256: $(RELEASED_EQUIV_INPUTS) FORCE
	$(call stamp,$(RELEASED_EQUIV_INPUTS),$(EQUIV_VERSION) $(SYNTH_VERSION))

$(RELEASED_EQUIV_DIR)/differs: $(RELEASED_EQUIV_DIR)/inputs.sha256
	$(EQUIV_NAMES) $(EQUIV) $(TOP) $(GRADE_PNR)/final.v $(SYNTH_DIR)/stages $(RELEASED_EQUIV_DIR)/run $(EQUIV_RTL) \
	    > $(RELEASED_EQUIV_DIR)/equiv.log 2>&1; test $$? -eq 1 || { tail -n 20 $(RELEASED_EQUIV_DIR)/equiv.log; exit 1; }
	grep -h '^equivalence: \|$(EQUIV_SUMMARY)' $(RELEASED_EQUIV_DIR)/equiv.log
	cp $< $@

equiv-routed: $(ROUTED_EQUIV_DIR)/passed
equiv-released: $(RELEASED_EQUIV_DIR)/differs

# the abstract against the released grade's: size, pins and the M9 supply shapes
RELEASE_LEF = $(GRADE_BUILD)/handoff/$(TOP).lef

$(VIEWS_DIR)/abstract_reference.passed: $(HANDOFF_DIR)/$(TOP).lef $(FINAL_DEF) $(RELEASE_LEF) scripts/check_abstract.py
	$(PYTHON) scripts/check_abstract.py --tech-lef $(TECH_LEF) --def $(FINAL_DEF) --lef $< \
	    --reference $(RELEASE_LEF) --report $(VIEWS_DIR)/abstract_reference.rpt
	touch $@

abstract-reference: $(VIEWS_DIR)/abstract_reference.passed

# floorplan and scan targets on the changed layout, against the grade's scan-mapped floorplan
$(PNR_DIR)/floorplan_eco.passed: $(GRADE_PNR)/3_scan_swap.def $(FINAL_DEF) flow/settings.tcl scripts/check_floorplan
	python3 scripts/check_floorplan --start $(GRADE_PNR)/3_scan_swap.def --placed $(FINAL_DEF) \
	    --settings flow/settings.tcl $(FLOORPLAN_CHECK_KIT) --report $(PNR_DIR)/floorplan_eco.rpt
	touch $@

eco-check-floorplan: $(PNR_DIR)/floorplan_eco.passed

# the clock's arrival at every spare flop, one corner to a session
SPARE_CLOCK_INPUTS = $(PNR_DIR)/final.odb $(PNR_DIR)/final.spef scripts/spare_clocks.tcl flow/corners.tcl

$(PNR_DIR)/spare_clocks_%.txt: $(SPARE_CLOCK_INPUTS)
	$(VIEW_ENV) SDC_FILES=$(PNR_SDC) MODES=func CORNERS=$(if $(filter SS,$*),slow,fast) SPARE_CLOCKS=$@ \
	    $(ROUTER) scripts/spare_clocks.tcl > $(PNR_DIR)/spare_clocks_$*.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/spare_clocks_$*.log; exit 1; }

# spare cells with the table's spares in use, and the hand-off's spare table with their clock arrivals
SPARE_ARGS = --start $(GRADE_PNR)/3_scan_swap.def --settings flow/settings.tcl --settings $(FLOW_SETTINGS) \
    --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEF)) --used $(ECO2_TABLE)
SPARE_INPUTS = $(GRADE_PNR)/3_scan_swap.def flow/settings.tcl $(FLOW_SETTINGS) $(ECO2_TABLE) scripts/check_spares.py \
    $(PNR_DIR)/spare_clocks_SS.txt $(PNR_DIR)/spare_clocks_FF.txt

$(CHECKS_DIR)/spares.passed: $(FINAL_DEF) $(SPARE_INPUTS)
	$(PYTHON) scripts/check_spares.py --def $(FINAL_DEF) $(SPARE_ARGS) --report $(CHECKS_DIR)/spares.rpt \
	    --arrival SS=$(PNR_DIR)/spare_clocks_SS.txt --arrival FF=$(PNR_DIR)/spare_clocks_FF.txt \
	    --table $(CHECKS_DIR)/spares.tsv
	touch $@

$(BUILD)/handoff/spares.tsv: $(CHECKS_DIR)/spares.passed
	mkdir -p $(@D) && cp $(CHECKS_DIR)/spares.tsv $@

check-spares-routed: $(CHECKS_DIR)/spares.passed

# the committed picture with the used spares and the routed-again nets marked
doc/eco2.png: $(FINAL_DEF) $(ECO2_EDITS) scripts/spare_picture.py
	$(PYTHON) scripts/spare_picture.py --def $(FINAL_DEF) --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEF)) \
	    --used $(ECO2_TABLE) --nets $(ECO2_EDITS) --output $@

signoff-eco2: eco-layout checks check-spares-routed handoff eco-check-floorplan equiv equiv-routed equiv-released \
    abstract-reference
	scripts/vt_share $(FINAL_DEF)
	signoff run $(CONFIG) $(SIGNOFF_ARGS)

.PHONY: trace estimate eco-layout equiv-routed equiv-released abstract-reference eco-check-floorplan check-spares-routed \
    signoff-eco2
