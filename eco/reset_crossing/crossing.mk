# the reset crossings' split-edge bench on releases 1.1 and 1.4 with the crossing's repair, and on
# release 1.4 without it, where cases A and B must both fail
CROSSING_DIR = $(BUILD)/reset_crossing
CROSSING_1_1 = $(CROSSING_DIR)/release_1.1
CROSSING_1_4 = $(CROSSING_DIR)/release_1.4
CROSSING_BEFORE = $(CROSSING_DIR)/release_1.4_before

CROSSING_PATCHES_1_1 = eco/rtl.patch eco/tb.patch eco/reset_crossing/rtl.patch
CROSSING_PATCHES_BEFORE = eco/rtl.patch eco/tb.patch grade/rtl.patch eco/eco2/rtl.patch eco/eco2/tb.patch
CROSSING_PATCHES_1_4 = eco/rtl.patch eco/tb.patch eco/reset_crossing/rtl.patch grade/rtl.patch eco/eco2/rtl.patch \
    eco/reset_crossing/core_reset.patch eco/eco2/tb.patch

$(eval $(call patched_copy,$(CROSSING_1_1),$(CROSSING_PATCHES_1_1)))
$(eval $(call patched_copy,$(CROSSING_1_4),$(CROSSING_PATCHES_1_4)))
$(eval $(call patched_copy,$(CROSSING_BEFORE),$(CROSSING_PATCHES_BEFORE)))

# each release's rtl in the order of its design file, inside a copy
crossing_rtl = $(shell python3 -c 'import json; print(" ".join(f.split("/src/", 1)[1] for f in json.load(open("$(1)"))["files"]))')
CROSSING_RTL_1_1 := $(call crossing_rtl,eco/design.json)
CROSSING_RTL_1_4 := $(call crossing_rtl,eco/eco2/design.json)
CROSSING_BENCH = sim/ICGx1_ASAP7_75t_R.v sim/fakeregfile_128x64.v tb/reset_crossing_tb.sv

# $(1) copy, $(2) its rtl, $(3) core clock period in ns
define crossing_sim
	printf '%s\n' $(addprefix $(1)/,$(2)) $(CROSSING_BENCH) > $(1)/files.f
	tools/simulate_bench.sh $(1)/files.f reset_crossing_tb +period_ns=$(3) > $(1)/sim.log 2>&1
endef

# a repaired copy passes with every line of its run read
define crossing_pass
$(1)/passed: $(1)/applied $(CROSSING_BENCH) tools/simulate_bench.sh
	$(call crossing_sim,$(1),$(2),$(3)) || { tail -n 20 $(1)/sim.log; exit 1; }
	grep '^CASE \|^CROSSING \| runs in ' $(1)/sim.log
	! grep -qi 'error' $(1)/sim.log
	grep -q '^CROSSING PASS$$$$' $(1)/sim.log
	touch $$@
endef

$(eval $(call crossing_pass,$(CROSSING_1_1),$(CROSSING_RTL_1_1),1.111))
$(eval $(call crossing_pass,$(CROSSING_1_4),$(CROSSING_RTL_1_4),1.0))

reset-crossing: $(CROSSING_1_1)/passed $(CROSSING_1_4)/passed

# the copy without the repair, run on every call: the simulator's failing exit, both cases failed
# and no fault of the bench itself
reset-crossing-case: $(CROSSING_BEFORE)/applied $(CROSSING_BENCH) tools/simulate_bench.sh
	$(call crossing_sim,$(CROSSING_BEFORE),$(CROSSING_RTL_1_4),1.0); test $$? -eq 1
	grep '^CASE \|^CROSSING \| runs in ' $(CROSSING_BEFORE)/sim.log
	grep -q '^CASE A FAIL: ' $(CROSSING_BEFORE)/sim.log
	grep -q '^CASE B FAIL: ' $(CROSSING_BEFORE)/sim.log
	! grep -q '^CROSSING ERROR' $(CROSSING_BEFORE)/sim.log

.PHONY: reset-crossing reset-crossing-case
