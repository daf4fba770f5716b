# idle power of the routed layout at TT: both clocks at speed, both resets released, the start-up
# clear ended and no traffic on any port. The window opens 0.1 ns after a clock edge, so that both
# clocks give a whole number of edges in it.
IDLE_WINDOW_START_NS = 1000.1
IDLE_WINDOW_NS = 2000
IDLE_LIMIT_MW = 5
IDLE_SRAM_ASSUMED_MW = 3.333
IDLE_SCOPE = idle_tb/dut
IDLE_TIME_LIMIT = 1200
IDLE_CONSTRAINTS ?= $(FUNC_SDC)
IDLE_VCD = $(CHECKS_DIR)/idle.vcd

# a part may add options of the script, such as its count of SRAMs
IDLE_OPTIONS ?=
IDLE_ARGS = --scope $(IDLE_SCOPE) --window-ns $(IDLE_WINDOW_NS) --clock-port clk --clock-port hclk \
    --macro-clock-pin rclk --macro-clock-pin wclk --limit-mw $(IDLE_LIMIT_MW) --sram-assumed-mw $(IDLE_SRAM_ASSUMED_MW) \
    $(IDLE_OPTIONS)
IDLE_INPUTS = $(FINAL_NETLIST) $(PNR_DIR)/final.spef $(FINAL_DEF) $(IDLE_CONSTRAINTS) \
    $(filter-out $(IDLE_CONSTRAINTS),$(SDC_INPUTS)) $(SRAM_MODEL) scripts/sim_cells.py \
    scripts/idle_tb.sv scripts/idle_power.tcl scripts/idle_power.py

$(CHECKS_DIR)/idle_power.sha256: $(IDLE_INPUTS) FORCE
	$(call stamp,$(IDLE_INPUTS) $(call corner_libs,TT),$(IDLE_WINDOW_START_NS) $(IDLE_ARGS) $(SIMULATOR_VERSION))

$(CHECKS_DIR)/idle_power.passed: $(CHECKS_DIR)/idle_power.sha256 $(SIM_CELLS)
	@mkdir -p $(@D)
	rm -f $(IDLE_VCD)
	timeout $(IDLE_TIME_LIMIT) $(call checks_simulate_random,-f $(SIM_CELLS) $(SRAM_MODEL) \
	    $(FINAL_NETLIST) scripts/idle_tb.sv +window_start=$(IDLE_WINDOW_START_NS) \
	    +window_length=$(IDLE_WINDOW_NS) +vcd=$(IDLE_VCD),idle_tb,$(TOP)) > $(CHECKS_DIR)/idle_sim.log 2>&1 \
	    || { tail -n 25 $(CHECKS_DIR)/idle_sim.log; exit 1; }
	grep -q '^IDLE BENCH PASS' $(CHECKS_DIR)/idle_sim.log || { tail -n 5 $(CHECKS_DIR)/idle_sim.log; exit 1; }
	IDLE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" IDLE_LIBS="$(call corner_libs,TT)" \
	    IDLE_DEF=$(FINAL_DEF) IDLE_SPEF=$(PNR_DIR)/final.spef IDLE_SDC="$(IDLE_CONSTRAINTS)" \
	    IDLE_VCD=$(IDLE_VCD) IDLE_SCOPE=$(IDLE_SCOPE) IDLE_REPORT=$(CHECKS_DIR)/idle_power.rpt \
	    IDLE_PINS=$(CHECKS_DIR)/idle_pins.txt \
	    timeout $(IDLE_TIME_LIMIT) $(CHECKS_TIMER) -log $(CHECKS_DIR)/idle_power.log scripts/idle_power.tcl > /dev/null \
	    || { tail -n 12 $(CHECKS_DIR)/idle_power.log; exit 1; }
	$(PYTHON) scripts/idle_power.py --report $(CHECKS_DIR)/idle_power.rpt --pins $(CHECKS_DIR)/idle_pins.txt \
	    --vcd $(IDLE_VCD) $(IDLE_ARGS) > $(CHECKS_DIR)/idle_power.txt; \
	    status=$$?; cat $(CHECKS_DIR)/idle_power.txt; exit $$status
	cp $< $@

idle-power: $(CHECKS_DIR)/idle_power.passed

# an activity file without a toggle must be refused, not measured
idle-power-cases:
	@mkdir -p $(CHECKS_DIR)/cases
	$(PYTHON) scripts/idle_power.py --report tests/cases/idle_power/idle_power.rpt \
	    --pins tests/cases/idle_power/idle_pins.txt --vcd tests/cases/idle_power/no_toggles.vcd $(IDLE_ARGS) \
	    > $(CHECKS_DIR)/cases/idle_no_toggles.txt; \
	    test $$? -eq 2 && grep -q 'clock port clk never toggles' $(CHECKS_DIR)/cases/idle_no_toggles.txt \
	    && grep -q '^IDLE ERROR' $(CHECKS_DIR)/cases/idle_no_toggles.txt
	cat $(CHECKS_DIR)/cases/idle_no_toggles.txt
	$(PYTHON) scripts/idle_power.py --report tests/cases/idle_power/idle_power.rpt \
	    --pins tests/cases/idle_power/idle_pins.txt --vcd tests/cases/idle_power/no_toggles.vcd $(IDLE_ARGS) \
	    --sram-count 16 > $(CHECKS_DIR)/cases/idle_sram_count.txt; \
	    test $$? -eq 2 && grep -q 'the power report holds 1 SRAMs, where the design has 16' \
	    $(CHECKS_DIR)/cases/idle_sram_count.txt && grep -q '^IDLE ERROR' $(CHECKS_DIR)/cases/idle_sram_count.txt

.PHONY: idle-power idle-power-cases
