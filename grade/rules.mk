# the routed netlist against release 1.1's rtl as well
ROUTED_EQUIV_DIR = $(BUILD)/eq_routed
ROUTED_EQUIV_INPUTS = $(DESIGN) $(EQUIV_RTL) $(FINAL_NETLIST) $(SYNTH_NETLIST) tools/equiv.tcl

$(ROUTED_EQUIV_DIR)/inputs.sha256: $(ROUTED_EQUIV_INPUTS) FORCE
	$(call stamp,$(ROUTED_EQUIV_INPUTS),$(EQUIV_VERSION) $(SYNTH_VERSION))

$(ROUTED_EQUIV_DIR)/passed: $(ROUTED_EQUIV_DIR)/inputs.sha256
	$(EQUIV) $(TOP) $(FINAL_NETLIST) $(SYNTH_DIR)/stages $(ROUTED_EQUIV_DIR)/run $(EQUIV_RTL) \
	    > $(ROUTED_EQUIV_DIR)/equiv.log 2>&1 || { tail -n 20 $(ROUTED_EQUIV_DIR)/equiv.log; exit 1; }
	grep -h '$(EQUIV_SUMMARY)' $(ROUTED_EQUIV_DIR)/equiv.log
	cp $< $@

equiv-routed: $(ROUTED_EQUIV_DIR)/passed

# the abstract against release 1.1's: size, pins and the M9 supply shapes
RELEASE_LEF = build/eco1/handoff/$(TOP).lef

$(VIEWS_DIR)/abstract_reference.passed: $(HANDOFF_DIR)/$(TOP).lef $(FINAL_DEF) $(RELEASE_LEF) scripts/check_abstract.py
	$(PYTHON) scripts/check_abstract.py --tech-lef $(TECH_LEF) --def $(FINAL_DEF) --lef $< \
	    --reference $(RELEASE_LEF) --report $(VIEWS_DIR)/abstract_reference.rpt
	touch $@

abstract-reference: $(VIEWS_DIR)/abstract_reference.passed

# the committed pin table, written again from release 1.1's layout
PIN_SOURCE = the routed layout of release 1.1 (run eco1-1)

$(BUILD)/pins.passed: build/eco1/pnr/final.def $(PIN_TABLE) scripts/pin_table.py
	$(PYTHON) scripts/pin_table.py --def $< --source "$(PIN_SOURCE)" --output $(BUILD)/pins.txt
	cmp $(BUILD)/pins.txt $(PIN_TABLE)
	touch $@

pin-table: $(BUILD)/pins.passed

# spare islands: the placed layout in CI, the routed one at sign-off, which also writes the hand-off's
# spare table
SPARE_ARGS = --start $(PNR_DIR)/3_scan_swap.def --settings flow/settings.tcl --settings $(FLOW_SETTINGS) \
    --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEF))
SPARE_INPUTS = $(PNR_DIR)/3_scan_swap.def flow/settings.tcl $(FLOW_SETTINGS) scripts/check_spares.py

$(PNR_DIR)/spares.passed: $(DETAIL_DEF) $(SPARE_INPUTS)
	$(PYTHON) scripts/check_spares.py --def $(DETAIL_DEF) $(SPARE_ARGS) --report $(PNR_DIR)/spares.rpt
	touch $@

$(CHECKS_DIR)/spares.passed: $(FINAL_DEF) $(SPARE_INPUTS)
	$(PYTHON) scripts/check_spares.py --def $(FINAL_DEF) $(SPARE_ARGS) --report $(CHECKS_DIR)/spares.rpt \
	    --table $(CHECKS_DIR)/spares.tsv
	touch $@

$(BUILD)/handoff/spares.tsv: $(CHECKS_DIR)/spares.passed
	mkdir -p $(@D) && cp $(CHECKS_DIR)/spares.tsv $@

check-spares: $(PNR_DIR)/spares.passed
check-spares-routed: $(CHECKS_DIR)/spares.passed

# the committed picture of the placement with the spares
doc/spares.png: $(FINAL_DEF) scripts/spare_picture.py
	$(PYTHON) scripts/spare_picture.py --def $(FINAL_DEF) --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEF)) \
	    --output $@

.PHONY: check-spares check-spares-routed

# release 1.1 is built and signed off before the grade, which starts from its layout and abstract
signoff-grade: final checks check-spares-routed handoff check_floorplan equiv equiv-routed pin-table abstract-reference
	scripts/vt_share $(FINAL_DEF)
	signoff run $(CONFIG) $(SIGNOFF_ARGS)

.PHONY: equiv-routed abstract-reference pin-table signoff-grade

# release 1.1's routed layout timed with the grade's constraints, its failing endpoints grouped by
# pipeline stage. The sign-off run extracts the parasitics and is expected to fail on slack.
BASELINE_DIR = $(BUILD)/baseline
BASELINE_VIEWS = func/SS func/FF shift/SS shift/FF

baseline: build/eco1/pnr/final.def scripts/timing_groups.tcl scripts/timing_groups.py
	@mkdir -p $(BASELINE_DIR)
	signoff run $(CONFIG) -D pnr=build/eco1/pnr --only parasitics,slack --out $(BASELINE_DIR)/signoff \
	    > $(BASELINE_DIR)/signoff.log 2>&1 || true
	grep -h 'slack\|SIGNOFF' $(BASELINE_DIR)/signoff.log
	test -f $(BASELINE_DIR)/signoff/parasitics/SS.spef && test -f $(BASELINE_DIR)/signoff/parasitics/FF.spef
	for view in $(BASELINE_VIEWS); do \
	  mode=$${view%/*}; corner=$${view#*/}; mkdir -p $(BASELINE_DIR)/$$view; \
	  if [ $$mode = func ]; then sdc=$(FUNC_SDC); else sdc=$(SHIFT_SDC); fi; \
	  GROUPS_DEF=build/eco1/pnr/final.def GROUPS_SPEF=$(BASELINE_DIR)/signoff/parasitics/$$corner.spef \
	      GROUPS_SDC=$$sdc GROUPS_CORNER=$$corner GROUPS_MODE=$$mode GROUPS_OUT=$(BASELINE_DIR)/$$view \
	      $(ROUTER) scripts/timing_groups.tcl > $(BASELINE_DIR)/$$view/timing_groups.log 2>&1 || exit 1; \
	done
	$(PYTHON) scripts/timing_groups.py $(foreach view,$(BASELINE_VIEWS),$(addprefix $(BASELINE_DIR)/$(view)/,setup.txt hold.txt)) \
	    --output $(BASELINE_DIR)/groups.rst
	cat $(BASELINE_DIR)/groups.rst

.PHONY: baseline

# the grid estimate of the plan, on the grade's grid stage: each SRAM at its Liberty power at 1 GHz
# (release 1.1's sign-off figure of 7.98 mW less its 3 mW, scaled by 1.111) plus 3.333 mW
IR_ESTIMATE_MW = 8.87

ir-estimate: $(PNR_DIR)/2_pdn.odb flow/ir_estimate.tcl
	PLATFORM_DIR=$(PNR_KIT) FLOW_DIR=flow IR_DB=$< IR_SRAM_MW=$(IR_ESTIMATE_MW) IR_REPORT=$(PNR_DIR)/ir_estimate \
	    $(ROUTER) flow/ir_estimate.tcl > $(PNR_DIR)/ir_estimate.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/ir_estimate.log; exit 1; }
	grep -h '$(IR_SUMMARY)' $(PNR_DIR)/ir_estimate.log

.PHONY: ir-estimate

# the committed picture of the grade's routed layout
doc/layout_1ghz.png: $(PNR_DIR)/route.png
	convert $< -resize 640x -colors 128 $@

# the spare plan: islands that the scan swap stage places for each planned reach, on this floorplan,
# measured against the placed cells of a layout without spares (release 1.2's, in SPARE_PLAN_CELLS).
# The stage stops unless spare_islands equals its count, so each reach runs once to learn the count.
SPARE_PLAN_DIR = $(BUILD)/spare_plan
SPARE_PLAN_REACHES = 15 14 13 12 11

spare-plan: $(PNR_DIR)/2_pdn.odb flow/spares.tcl flow/scan_swap.tcl scripts/spare_reach.py
	test -f "$(SPARE_PLAN_CELLS)"
	for reach in $(SPARE_PLAN_REACHES); do \
	  dir=$(SPARE_PLAN_DIR)/$$reach; mkdir -p $$dir; cp $(PNR_DIR)/2_pdn.odb $$dir/; \
	  count=1; \
	  for attempt in 1 2; do \
	    printf 'source %s\nset spare_plan_reach %s\nset spare_islands %s\n' $(FLOW_SETTINGS) $$reach $$count \
	        > $$dir/settings.tcl; \
	    $(PNR_ENV) RESULTS_DIR=$$dir FLOW_SETTINGS=$$dir/settings.tcl $(ROUTER) flow/scan_swap.tcl \
	        > $$dir/scan_swap.log 2>&1 && break; \
	    count=$$(sed -n 's/.*ERROR: \([0-9]*\) spare islands placed.*/\1/p' $$dir/scan_swap.log); \
	    test -n "$$count" || { tail -n 5 $$dir/scan_swap.log; exit 1; }; \
	  done; \
	  echo "planned reach $$reach um:"; \
	  $(PYTHON) scripts/spare_reach.py --islands $$dir/3_scan_swap.def --cells $(SPARE_PLAN_CELLS) \
	      --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEF)) --settings flow/settings.tcl \
	      --settings $(FLOW_SETTINGS) | sed 's/^/  /'; \
	done

.PHONY: spare-plan

# islands with no logic cell near them, on the routed grade
far-islands: $(FINAL_DEF) scripts/far_islands.py
	$(PYTHON) scripts/far_islands.py --def $(FINAL_DEF) --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEF)) \
	    --bound 15

.PHONY: far-islands
