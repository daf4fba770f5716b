# the part's own checks: the two-file wrapper against release 1.4's, its hand-made faults, and the
# SRAM clock gates' test enable in the routed netlist
RF64_CHECKS = wrapper-sim wrapper-sim-case test-enable test-enable-case

# release 1.4's rtl in a copy of its own
WRAPPER_DIR = $(BUILD)/wrapper
WRAPPER_RELEASE_SRC = $(WRAPPER_DIR)/release_1.4

$(eval $(call patched_copy,$(WRAPPER_RELEASE_SRC),$(filter-out lowpower/rtl.patch rf64/rtl.patch,$(COMPACT_PATCHES))))

# Both wrappers are modules named hist_sram, so each is copied here under a name of its own for
# the testbench, which holds one of each.
$(WRAPPER_DIR)/hist_sram_reference.v: $(WRAPPER_RELEASE_SRC)/applied
	sed 's/^module hist_sram\b/module hist_sram_reference/' $(WRAPPER_RELEASE_SRC)/rtl/hist_sram.v > $@
	grep -q '^module hist_sram_reference\b' $@

$(WRAPPER_DIR)/hist_sram_split.v: $(COMPACT_SRC)/rtl/hist_sram.v
	@mkdir -p $(@D)
	sed 's/^module hist_sram\b/module hist_sram_split/' $< > $@
	grep -q '^module hist_sram_split\b' $@

# side-by-side random run: the same traffic into both, read data compared in every cycle
WRAPPER_MODELS = sim/ICGx1_ASAP7_75t_R.v sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v rf64/wrapper_tb.sv
WRAPPER_ARGS = +seed=1 +cycles=200000
WRAPPER_FILES = $(WRAPPER_DIR)/hist_sram_reference.v $(WRAPPER_DIR)/hist_sram_split.v $(COMPACT_SRC)/rtl/clock_gate.v \
    $(WRAPPER_MODELS)

$(WRAPPER_DIR)/sim.passed: $(WRAPPER_FILES) tools/simulate_bench.sh
	printf '%s\n' $(WRAPPER_FILES) > $(WRAPPER_DIR)/files.f
	tools/simulate_bench.sh $(WRAPPER_DIR)/files.f wrapper_tb $(WRAPPER_ARGS) > $(WRAPPER_DIR)/sim.log 2>&1 \
	    || { tail -n 8 $(WRAPPER_DIR)/sim.log; exit 1; }
	grep ' cycles, \|^WRAPPER' $(WRAPPER_DIR)/sim.log
	grep -q '^WRAPPER PASS' $(WRAPPER_DIR)/sim.log
	touch $@

wrapper-sim: $(WRAPPER_DIR)/sim.passed

# bad copies: the copy's wrapper with one fault patch, which the run must tell apart. They run on
# every call.
WRAPPER_CASES = 01-select-every-cycle 03-read-halves-swapped

$(WRAPPER_DIR)/cases/%/told_apart: rf64/faults/%.patch $(COMPACT_SRC)/rtl/hist_sram.v $(WRAPPER_DIR)/hist_sram_reference.v \
    $(WRAPPER_MODELS) FORCE
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	cp $(COMPACT_SRC)/rtl/hist_sram.v $(@D)/rtl/
	patch -s -p1 -d $(@D) < $<
	sed 's/^module hist_sram\b/module hist_sram_split/' $(@D)/rtl/hist_sram.v > $(@D)/hist_sram_split.v
	printf '%s\n' $(WRAPPER_DIR)/hist_sram_reference.v $(@D)/hist_sram_split.v $(COMPACT_SRC)/rtl/clock_gate.v \
	    $(WRAPPER_MODELS) > $(@D)/files.f
	tools/simulate_bench.sh $(@D)/files.f wrapper_tb $(WRAPPER_ARGS) > $(@D)/sim.log 2>&1; test $$? -eq 1
	grep '^WRAPPER FAIL: [1-9][0-9]* mismatches' $(@D)/sim.log
	touch $@

wrapper-sim-case: $(foreach case,$(WRAPPER_CASES),$(WRAPPER_DIR)/cases/$(case)/told_apart)

# hand-made faults of the wrapper on the copy's bench, the side-by-side run and the trace of a
# synthesized netlist; not in CI
JOBS ?= 4

wrapper-faults: $(COMPACT_SRC)/applied $(WRAPPER_DIR)/hist_sram_reference.v
	JOBS=$(JOBS) DESIGN=$(DESIGN) PATCHES="$(COMPACT_PATCHES)" MODELS="sim/ICGx1_ASAP7_75t_R.v $(SRAM_MODEL)" \
	    FUNC_SDC=$(FUNC_SDC) SYNTH="env $(SYNTH_ENV) $(SYNTH)" TRACE="$(TEST_ENABLE) --expect $(TEST_ENABLE_GATES)" \
	    RELEASE_WRAPPER=$(WRAPPER_DIR)/hist_sram_reference.v WRAPPER_BENCH="$(WRAPPER_MODELS)" \
	    WRAPPER_ARGS="$(WRAPPER_ARGS)" rf64/run_faults.sh $(BUILD)/faults

# each SRAM clock pin back to its own gate, and the gate's test enable back to scan_en through
# buffers and inverter pairs only
TEST_ENABLE_DIR = $(BUILD)/test_enable
TEST_ENABLE = $(PYTHON) scripts/check_test_enable.py --top $(TOP) --lef $(TECH_LEF) \
    $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEF)) --macro-clock-pin rclk --macro-clock-pin wclk
TEST_ENABLE_GATES = 32

$(TEST_ENABLE_DIR)/routed.passed: $(FINAL_NETLIST) scripts/check_test_enable.py
	$(TEST_ENABLE) --netlist $(FINAL_NETLIST) --expect $(TEST_ENABLE_GATES) --report $(TEST_ENABLE_DIR)/routed.rpt
	touch $@

test-enable: $(TEST_ENABLE_DIR)/routed.passed

# bad netlists: one gate's test enable tied low in a copy of the routed netlist, a test enable
# through an odd number of inverters, and two netlists that can't be read, which must give an
# error and not a verdict
TEST_ENABLE_TIED = u_pipe_3.u_sram.u_write_clock_gate_lo.u_icg

test-enable-case: $(FINAL_NETLIST) scripts/check_test_enable.py tests/cases/test_enable/inverted.v
	@mkdir -p $(TEST_ENABLE_DIR)/cases
	sed "/$(subst .,\.,$(TEST_ENABLE_TIED)) /,/;/ s/\.SE([^)]*)/.SE(1'b0)/" $(FINAL_NETLIST) > $(TEST_ENABLE_DIR)/cases/tied.v
	test $$(diff $(FINAL_NETLIST) $(TEST_ENABLE_DIR)/cases/tied.v | grep -c '^> .*SE(1.b0)') -eq 1
	$(TEST_ENABLE) --netlist $(TEST_ENABLE_DIR)/cases/tied.v --expect $(TEST_ENABLE_GATES) \
	    --report $(TEST_ENABLE_DIR)/cases/tied.rpt; test $$? -eq 1
	grep -q '^  $(TEST_ENABLE_TIED) .*constant' $(TEST_ENABLE_DIR)/cases/tied.rpt
	grep -q '^TEST ENABLE FAIL (1 fault)' $(TEST_ENABLE_DIR)/cases/tied.rpt
	$(PYTHON) scripts/check_test_enable.py --netlist tests/cases/test_enable/inverted.v --top te_case \
	    --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEF)) --macro-clock-pin rclk --macro-clock-pin wclk \
	    --expect 2 --report $(TEST_ENABLE_DIR)/cases/inverted.rpt; test $$? -eq 1
	grep -q '^  u_sram.u_write_clock_gate.u_icg .*odd number' $(TEST_ENABLE_DIR)/cases/inverted.rpt
	head -c $$(( $$(wc -c < $(FINAL_NETLIST)) / 2 )) $(FINAL_NETLIST) > $(TEST_ENABLE_DIR)/cases/cut.v
	$(TEST_ENABLE) --netlist $(TEST_ENABLE_DIR)/cases/cut.v --expect $(TEST_ENABLE_GATES) \
	    --report $(TEST_ENABLE_DIR)/cases/cut.rpt; test $$? -eq 2
	grep -q '^TEST ENABLE ERROR' $(TEST_ENABLE_DIR)/cases/cut.rpt
	sed '0,/^ *wire /s// unread statement = ;\n wire /' $(FINAL_NETLIST) > $(TEST_ENABLE_DIR)/cases/unread.v
	$(TEST_ENABLE) --netlist $(TEST_ENABLE_DIR)/cases/unread.v --expect $(TEST_ENABLE_GATES) \
	    --report $(TEST_ENABLE_DIR)/cases/unread.rpt; test $$? -eq 2
	grep -q 'cannot read the statement' $(TEST_ENABLE_DIR)/cases/unread.rpt

.PHONY: wrapper-sim wrapper-sim-case wrapper-faults test-enable test-enable-case
