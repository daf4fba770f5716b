include tools/checks_tools.mk

PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECKS_DIR = $(BUILD)/checks
CHECKS_KIT ?= $(FLOW_HOME)/platforms/asap7
CHECKS_TIMER ?= openroad -no_init -no_splash -threads 4 -exit

TECH_LEF = $(CHECKS_KIT)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,R L SL,$(CHECKS_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEF = $(CHECKS_KIT)/lef/$(SRAM_CELL).lef
SRAM_LIB = $(CHECKS_KIT)/lib/NLDM/$(SRAM_CELL).lib
corner_libs = $(foreach vt,RVT LVT SLVT,$(wildcard $(CHECKS_KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_*.lib*)) $(SRAM_LIB)

ROUTED_DEF ?= $(or $(FINAL_DEF),$(BUILD)/pnr/final.def)
STITCHED_NETLIST ?= $(or $(FINAL_NETLIST),$(BUILD)/pnr/final.v)
DENSE_CELLS = $(CHECKS_DIR)/dense_cells.txt

# manufacturability rules on the routed layout
$(DENSE_CELLS): flow/padding.tcl scripts/dense_cells.tcl
	@mkdir -p $(@D)
	CHECKS_KIT=$(CHECKS_KIT) DENSE_CELLS=$@ $(CHECKS_TIMER) scripts/dense_cells.tcl > $(CHECKS_DIR)/dense_cells.log
	wc -l < $@

# integrated clock gates for the clock trunk walk
RULES_LIBERTY = $(foreach vt,RVT LVT SLVT,$(wildcard $(CHECKS_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_*.lib*))
RULES_KIT = --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEF)) $(addprefix --liberty ,$(RULES_LIBERTY)) \
    --macro-clock-pin rclk --macro-clock-pin wclk --pin-reach 1.0
RULES_ARGS = $(RULES_KIT) --clock-port clk --clock-port hclk
RULES_INPUTS = $(ROUTED_DEF) $(DENSE_CELLS) $(RULES_LIBERTY) scripts/check_rules.py

$(CHECKS_DIR)/rules.sha256: $(RULES_INPUTS) FORCE
	$(call stamp,$(RULES_INPUTS),$(RULES_ARGS))

$(CHECKS_DIR)/rules.passed: $(CHECKS_DIR)/rules.sha256
	$(PYTHON) scripts/check_rules.py --def $(ROUTED_DEF) --dense $(DENSE_CELLS) $(RULES_ARGS) \
	    --report $(CHECKS_DIR)/rules.rpt
	cp $< $@

check-rules: $(CHECKS_DIR)/rules.passed

# clock skew at the slow and fast corners
SKEW_CONSTRAINTS ?= $(FUNC_SDC)
SKEW_INPUTS = $(ROUTED_DEF) $(SKEW_CONSTRAINTS) $(filter-out $(SKEW_CONSTRAINTS),$(SDC_INPUTS)) scripts/check_skew.tcl

# a part may add settings of the script, such as its count of macro clock pins
SKEW_OPTIONS ?=

$(CHECKS_DIR)/skew_%.sha256: $(SKEW_INPUTS) FORCE
	$(call stamp,$(SKEW_INPUTS) $(call corner_libs,$*),$* $(SKEW_OPTIONS))

$(CHECKS_DIR)/skew_%.passed: $(CHECKS_DIR)/skew_%.sha256
	SKEW_CORNER=$* SKEW_REPORT=$(CHECKS_DIR)/skew_$*.rpt $(SKEW_OPTIONS) \
	    SKEW_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" SKEW_LIBS="$(call corner_libs,$*)" \
	    SKEW_DEF=$(ROUTED_DEF) SKEW_SDC="$(SKEW_CONSTRAINTS)" SKEW_RCX_RULES=$(CHECKS_KIT)/rcx_patterns.rules \
	    $(CHECKS_TIMER) -log $(CHECKS_DIR)/skew_$*.log scripts/check_skew.tcl > /dev/null \
	    || { tail -n 12 $(CHECKS_DIR)/skew_$*.log; exit 1; }
	cat $(CHECKS_DIR)/skew_$*.rpt
	cp $< $@

.PRECIOUS: $(CHECKS_DIR)/skew_%.sha256

check-skew: $(CHECKS_DIR)/skew_SS.passed $(CHECKS_DIR)/skew_FF.passed

# kit cell models for gate-level runs
SIM_CELLS = $(CHECKS_DIR)/cells/cells.f

$(SIM_CELLS): scripts/sim_cells.py
	$(PYTHON) scripts/sim_cells.py --models $(CHECKS_KIT)/verilog/stdcell $(addprefix --lef ,$(CELL_LEFS)) \
	    --out $(CHECKS_DIR)/cells

# scan shift through every chain of the stitched netlist
SCAN_ARGS = --top $(TOP) --chains 8 --clock clk --clock hclk --period 10 \
    --hold scan_en=1 --hold test_mode=1 --hold rst_n=1 --hold hresetn=1
SCAN_INPUTS = $(STITCHED_NETLIST) scripts/scan_shift.py scripts/sim_cells.py $(SRAM_MODEL)

$(CHECKS_DIR)/scan.sha256: $(SCAN_INPUTS) FORCE
	$(call stamp,$(SCAN_INPUTS),$(SCAN_ARGS) $(SIMULATOR_VERSION))

$(CHECKS_DIR)/scan.passed: $(CHECKS_DIR)/scan.sha256 $(SIM_CELLS)
	$(PYTHON) scripts/scan_shift.py --netlist $(STITCHED_NETLIST) $(SCAN_ARGS) \
	    --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEF)) \
	    --bench $(CHECKS_DIR)/scan_shift_tb.v --summary $(CHECKS_DIR)/scan_chains.json \
	    | tee $(CHECKS_DIR)/scan.rpt
	$(call checks_simulate,-f $(SIM_CELLS) $(SRAM_MODEL) $(STITCHED_NETLIST) \
	    $(CHECKS_DIR)/scan_shift_tb.v,scan_shift_tb) > $(CHECKS_DIR)/scan_sim.log 2>&1 \
	    || { tail -n 25 $(CHECKS_DIR)/scan_sim.log; exit 1; }
	grep -q '^SHIFT PASS' $(CHECKS_DIR)/scan_sim.log
	grep '^SHIFT' $(CHECKS_DIR)/scan_sim.log | tee -a $(CHECKS_DIR)/scan.rpt
	cp $< $@

scan-shift: $(CHECKS_DIR)/scan.passed

# four-state reset check on the rtl (of design.json unless XCHECK_RTL names other files) and on a
# netlist, the stitched one unless XCHECK_NETLIST names another
XCHECK_RTL ?= $(RTL)
XCHECK_RTL_INPUTS = $(XCHECK_RTL) sim/ICGx1_ASAP7_75t_R.v $(SRAM_MODEL) scripts/reset_xcheck_tb.sv
XCHECK_NETLIST ?= $(STITCHED_NETLIST)
XCHECK_NETLIST_INPUTS = $(XCHECK_NETLIST) $(SRAM_MODEL) scripts/reset_xcheck_tb.sv scripts/sim_cells.py

$(CHECKS_DIR)/xcheck_rtl.sha256: $(XCHECK_RTL_INPUTS) FORCE
	$(call stamp,$(XCHECK_RTL_INPUTS),$(SIMULATOR_VERSION))

$(CHECKS_DIR)/xcheck_rtl.passed: $(CHECKS_DIR)/xcheck_rtl.sha256
	$(call checks_simulate,$(XCHECK_RTL_INPUTS),reset_xcheck_tb) > $(CHECKS_DIR)/xcheck_rtl.log 2>&1 \
	    || { tail -n 25 $(CHECKS_DIR)/xcheck_rtl.log; exit 1; }
	grep -q '^XCHECK PASS' $(CHECKS_DIR)/xcheck_rtl.log
	tail -n 3 $(CHECKS_DIR)/xcheck_rtl.log
	cp $< $@

$(CHECKS_DIR)/xcheck_netlist.sha256: $(XCHECK_NETLIST_INPUTS) FORCE
	$(call stamp,$(XCHECK_NETLIST_INPUTS),$(SIMULATOR_VERSION))

$(CHECKS_DIR)/xcheck_netlist.passed: $(CHECKS_DIR)/xcheck_netlist.sha256 $(SIM_CELLS)
	$(call checks_simulate,-f $(SIM_CELLS) $(XCHECK_NETLIST_INPUTS:scripts/sim_cells.py=),reset_xcheck_tb) \
	    > $(CHECKS_DIR)/xcheck_netlist.log 2>&1 || { tail -n 25 $(CHECKS_DIR)/xcheck_netlist.log; exit 1; }
	grep -q '^XCHECK PASS' $(CHECKS_DIR)/xcheck_netlist.log
	tail -n 3 $(CHECKS_DIR)/xcheck_netlist.log
	cp $< $@

reset-xcheck: $(CHECKS_DIR)/xcheck_rtl.passed
reset-xcheck-netlist: $(CHECKS_DIR)/xcheck_netlist.passed

checks: check-rules check-skew scan-shift reset-xcheck reset-xcheck-netlist

# idle power of the routed layout
include scripts/idle.mk

# each check must reject its bad input in tests/cases, and with a verdict, not a read error
CASES_DIR = $(CHECKS_DIR)/cases
PLANNED_CASE_LEFS = --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS) $(CHECKS_KIT)/lef/fakeregfile_64x64.lef)
SPARE_CASE_ARGS = --start tests/cases/spares/start.def --settings tests/cases/spares/settings.tcl \
    --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEF))

checks-cases: $(SIM_CELLS) idle-power-cases
	@mkdir -p $(CASES_DIR)
	$(PYTHON) scripts/power_breakdown.py --instances tests/cases/power_breakdown/instances.tsv \
	    --power-log tests/cases/power_breakdown/power.log --activity tests/cases/power_breakdown/activity.tcl \
	    --def tests/cases/power_breakdown/layout.def --netlist tests/cases/power_breakdown/layout.v \
	    --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEF)) --sram-lib $(SRAM_LIB) \
	    --limits signoff/henan_hist_compact.limits.toml --signoff-mw 8.88 --clock clk --title case \
	    > $(CASES_DIR)/power_breakdown.txt 2>&1; test $$? -eq 1 && grep -q 'no unit rule matches' $(CASES_DIR)/power_breakdown.txt
	$(PYTHON) scripts/power_breakdown.py --instances tests/cases/power_breakdown/half_missing.tsv \
	    --power-log tests/cases/power_breakdown/power.log --activity tests/cases/power_breakdown/half_missing.tcl \
	    --def tests/cases/power_breakdown/half_missing.def --netlist tests/cases/power_breakdown/half_missing.v \
	    $(PLANNED_CASE_LEFS) --sram-lib $(CHECKS_KIT)/lib/NLDM/fakeregfile_64x64.lib \
	    --limits signoff/henan_hist_rf64.limits.toml --signoff-mw 8.879 --clock clk --title case \
	    > $(CASES_DIR)/power_half_missing.txt 2>&1; test $$? -eq 2 && grep -q 'no SRAM holds the hi half' $(CASES_DIR)/power_half_missing.txt
	$(PYTHON) scripts/check_rules.py --def tests/cases/rules/clean.def --dense tests/cases/rules/dense_cells.txt \
	    $(RULES_KIT) --clock-port clk --report $(CASES_DIR)/rules_clean.rpt
	$(PYTHON) scripts/check_rules.py --def tests/cases/rules/bad.def --dense tests/cases/rules/dense_cells.txt \
	    $(RULES_KIT) --clock-port clk --report $(CASES_DIR)/rules_bad.rpt; test $$? -eq 1
	$(PYTHON) scripts/check_rules.py --def tests/cases/rules/gated.def --dense tests/cases/rules/dense_cells.txt \
	    $(RULES_KIT) --clock-port clk --report $(CASES_DIR)/rules_gated.rpt; \
	    test $$? -eq 1 && grep -q '^RULES FAIL (1 of 3 rules)$$' $(CASES_DIR)/rules_gated.rpt \
	    && grep -q '^  clk_gated: M3 wire .* lies outside M6/M7' $(CASES_DIR)/rules_gated.rpt
	$(PYTHON) scripts/check_rules.py --def tests/cases/rules/gated.def --dense tests/cases/rules/dense_cells.txt \
	    --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS)) --liberty $(lastword $(RULES_LIBERTY)) --clock-port clk \
	    --report $(CASES_DIR)/rules_gate_unknown.rpt > /dev/null; \
	    test $$? -eq 2 && grep -q 'no Liberty file describes ICGx1_ASAP7_75t_R' $(CASES_DIR)/rules_gate_unknown.rpt
	$(PYTHON) scripts/scan_shift.py --netlist tests/cases/scan/chains.v $(SCAN_ARGS) \
	    --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS)) \
	    --bench $(CASES_DIR)/chains_tb.v --summary $(CASES_DIR)/chains.json
	$(call checks_simulate,-f $(SIM_CELLS) tests/cases/scan/chains.v $(CASES_DIR)/chains_tb.v,scan_shift_tb) \
	    | grep '^SHIFT PASS'
	$(PYTHON) scripts/scan_shift.py --netlist tests/cases/scan/chain_broken.v $(SCAN_ARGS) \
	    --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS)) \
	    --bench $(CASES_DIR)/chain_broken_tb.v --summary $(CASES_DIR)/chain_broken.json; test $$? -eq 1
	$(PYTHON) scripts/scan_shift.py --netlist tests/cases/scan/chain_no_lockup.v $(SCAN_ARGS) \
	    --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS)) \
	    --bench $(CASES_DIR)/chain_no_lockup_tb.v --summary $(CASES_DIR)/chain_no_lockup.json; test $$? -eq 1
	$(call checks_simulate,scripts/reset_xcheck_tb.sv tests/cases/reset/unreset_ready.v,reset_xcheck_tb) \
	    > $(CASES_DIR)/unreset_ready.log 2>&1; test $$? -ne 0 && grep '^XCHECK FAIL' $(CASES_DIR)/unreset_ready.log
	scripts/vt_share tests/cases/vt/slvt_heavy.v; test $$? -eq 1
	$(PYTHON) scripts/check_floorplan --start tests/cases/floorplan/bad_placement.def \
	    --placed tests/cases/floorplan/bad_placement.def --settings flow/settings.tcl \
	    --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEF)) \
	    --report $(CASES_DIR)/floorplan_bad.rpt; test $$? -eq 1 && grep -q '^FLOORPLAN FAIL' $(CASES_DIR)/floorplan_bad.rpt
	$(PYTHON) scripts/check_floorplan --start tests/cases/floorplan/planned_good.def \
	    --placed tests/cases/floorplan/planned_good.def --settings flow/settings.tcl \
	    --settings tests/cases/floorplan/planned.tcl $(PLANNED_CASE_LEFS) --report $(CASES_DIR)/floorplan_planned_good.rpt; \
	    test $$? -eq 1 && grep -q '^pass macros: 16 SRAMs of 16 planned' $(CASES_DIR)/floorplan_planned_good.rpt \
	    && grep -q '^pass keep-outs' $(CASES_DIR)/floorplan_planned_good.rpt
	$(PYTHON) scripts/check_floorplan --start tests/cases/floorplan/planned_bad.def \
	    --placed tests/cases/floorplan/planned_bad.def --settings flow/settings.tcl \
	    --settings tests/cases/floorplan/planned.tcl $(PLANNED_CASE_LEFS) --report $(CASES_DIR)/floorplan_planned_bad.rpt; \
	    test $$? -eq 1 && grep -q '^FAIL macros' $(CASES_DIR)/floorplan_planned_bad.rpt \
	    && grep -q 'u_pipe_2.u_sram.u_macro_lo: orientation N' $(CASES_DIR)/floorplan_planned_bad.rpt \
	    && grep -q 'u_pipe_5.u_sram.u_macro_hi: at ' $(CASES_DIR)/floorplan_planned_bad.rpt \
	    && grep -q 'neither stacked' $(CASES_DIR)/floorplan_planned_bad.rpt \
	    && grep -q 'u_pipe_7.u_sram.u_macro_lo: no placement blockage' $(CASES_DIR)/floorplan_planned_bad.rpt
	$(PYTHON) scripts/check_spares.py --def tests/cases/spares/good.def $(SPARE_CASE_ARGS) \
	    --report $(CASES_DIR)/spares_good.rpt > /dev/null
	for case in untied_input:tied flop_out_of_chain:chains missing_island:islands beyond_reach:reach wrong_clock:flops \
	    gated_clock:flops; do \
	  $(PYTHON) scripts/check_spares.py --def tests/cases/spares/$${case%%:*}.def $(SPARE_CASE_ARGS) \
	      --report $(CASES_DIR)/spares_$${case%%:*}.rpt > /dev/null; \
	  test $$? -eq 1 && grep -q "^FAIL $${case#*:}" $(CASES_DIR)/spares_$${case%%:*}.rpt || exit 1; \
	done
	$(PYTHON) scripts/check_spares.py --def tests/cases/spares/used_good.def $(SPARE_CASE_ARGS) \
	    --used tests/cases/spares/used.tsv --report $(CASES_DIR)/spares_used_good.rpt > /dev/null
	for case in used_tied:used unlisted_connected:tied; do \
	  $(PYTHON) scripts/check_spares.py --def tests/cases/spares/$${case%%:*}.def $(SPARE_CASE_ARGS) \
	      --used tests/cases/spares/used.tsv --report $(CASES_DIR)/spares_$${case%%:*}.rpt > /dev/null; \
	  test $$? -eq 1 && grep -q "^FAIL $${case#*:}" $(CASES_DIR)/spares_$${case%%:*}.rpt || exit 1; \
	done
	$(PYTHON) scripts/check_released.py --table tests/cases/released/good.sha256 > $(CASES_DIR)/released_good.rpt
	for case in wrong:'has sha256' missing:'is missing'; do \
	  $(PYTHON) scripts/check_released.py --table tests/cases/released/$${case%%:*}.sha256 \
	      > $(CASES_DIR)/released_$${case%%:*}.rpt; \
	  test $$? -eq 1 && grep -q "^fail case: .*$${case#*:}" $(CASES_DIR)/released_$${case%%:*}.rpt || exit 1; \
	done
	$(PYTHON) scripts/check_released.py --table tests/cases/released/good.sha256 --release case \
	    > $(CASES_DIR)/released_row.rpt
	$(PYTHON) scripts/check_released.py --table tests/cases/released/good.sha256 --release other \
	    > $(CASES_DIR)/released_no_row.rpt; test $$? -eq 1 && grep -q '^fail table: .*no release other' $(CASES_DIR)/released_no_row.rpt
	$(PYTHON) scripts/check_abstract.py --tech-lef $(TECH_LEF) --def tests/cases/abstract/tracks.def \
	    --lef tests/cases/abstract/clean.lef --report $(CASES_DIR)/abstract_clean.rpt
	$(PYTHON) scripts/check_abstract.py --tech-lef $(TECH_LEF) --def tests/cases/abstract/tracks.def \
	    --lef tests/cases/abstract/blocked.lef --report $(CASES_DIR)/abstract_blocked.rpt; test $$? -eq 1
	$(PYTHON) scripts/check_abstract.py --tech-lef $(TECH_LEF) --def tests/cases/abstract/tracks.def \
	    --lef tests/cases/abstract/crowded.lef --report $(CASES_DIR)/abstract_crowded.rpt; test $$? -eq 1
	$(PYTHON) scripts/check_abstract.py --tech-lef $(TECH_LEF) --def tests/cases/abstract/tracks.def \
	    --lef tests/cases/abstract/clean.lef --reference tests/cases/abstract/reference.lef \
	    --report $(CASES_DIR)/abstract_reference.rpt
	$(PYTHON) scripts/check_abstract.py --tech-lef $(TECH_LEF) --def tests/cases/abstract/tracks.def \
	    --lef tests/cases/abstract/moved_pin.lef --reference tests/cases/abstract/reference.lef \
	    --report $(CASES_DIR)/abstract_moved_pin.rpt; test $$? -eq 1
	$(PYTHON) scripts/check_abstract.py --tech-lef $(TECH_LEF) --def tests/cases/abstract/tracks.def \
	    --lef tests/cases/abstract/moved_strap.lef --reference tests/cases/abstract/reference.lef \
	    --report $(CASES_DIR)/abstract_moved_strap.rpt; test $$? -eq 1
	$(PYTHON) scripts/check_abstract.py --tech-lef $(TECH_LEF) --def tests/cases/abstract/tracks.def \
	    --lef tests/cases/abstract/clean.lef --reference tests/cases/abstract/broken.lef \
	    --report $(CASES_DIR)/abstract_broken.rpt; test $$? -eq 2 && grep -q '^ABSTRACT ERROR' $(CASES_DIR)/abstract_broken.rpt
	$(PYTHON) tests/cases/abstract_own/run_cases.py --tech-lef $(TECH_LEF) --out $(CASES_DIR)/abstract_own
	$(PYTHON) scripts/check_model.py --liberty tests/cases/model/clean.lib --netlist tests/cases/model/case.v \
	    --top model_case $(addprefix --lef ,$(CELL_LEFS)) --report $(CASES_DIR)/model_clean.rpt
	$(PYTHON) scripts/check_model.py --liberty tests/cases/model/missing_arc.lib --netlist tests/cases/model/case.v \
	    --top model_case $(addprefix --lef ,$(CELL_LEFS)) --report $(CASES_DIR)/model_missing_arc.rpt; test $$? -eq 1
	$(PYTHON) scripts/pin_table.py --def tests/cases/pins/rotated.def --source case --output $(CASES_DIR)/pins.txt; \
	    test $$? -eq 2
	$(PYTHON) eco/cones.py --old tests/cases/eco/old.v --new tests/cases/eco/new.v --routed tests/cases/eco/routed.v \
	    --liberty-dir $(CHECKS_KIT)/lib/NLDM --tcl $(CASES_DIR)/eco_patch.tcl --report $(CASES_DIR)/eco.rpt --verify
	$(PYTHON) eco/cones.py --old tests/cases/eco/old.v --new tests/cases/eco/new.v \
	    --routed tests/cases/eco/routed_mismatch.v --liberty-dir $(CHECKS_KIT)/lib/NLDM \
	    --tcl $(CASES_DIR)/eco_mismatch_patch.tcl --report $(CASES_DIR)/eco_mismatch.rpt --verify; test $$? -eq 1

.PHONY: check-rules check-skew scan-shift reset-xcheck reset-xcheck-netlist checks checks-cases
