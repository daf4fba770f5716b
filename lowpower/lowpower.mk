# the low-power part (release 1.6): the compact part with each SRAM clock pin gated by its own port's
# enable, placed and routed anew in the compact outline, in a folder of its own
BUILD = build/lowpower
DESIGN = lowpower/design.json
FUNC_SDC = grade/func.sdc
FLOW_SETTINGS = compact/settings.tcl lowpower/settings.tcl
PIN_TABLE = compact/pins.txt
CONFIG = signoff/henan_hist_compact_lp.toml
SYNTH_ENV = DESIGN_HOME=$(CURDIR)

COMPACT_PATCHES = eco/rtl.patch eco/tb.patch eco/reset_crossing/rtl.patch grade/rtl.patch eco/eco2/rtl.patch eco/reset_crossing/core_reset.patch eco/eco2/tb.patch lowpower/rtl.patch
COMPACT_SRC = $(BUILD)/src
COMPACT_SOURCES := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))')

$(eval $(call patched_copy,$(COMPACT_SRC),$(COMPACT_PATCHES)))
$(COMPACT_SOURCES): $(COMPACT_SRC)/applied

BENCH_INPUTS = $(COMPACT_SRC)/applied
HANDOFF_TITLE = henan_hist hand-off views, release 1.6.1 (compact part with power recovered)
HANDOFF_EXTRA = $(addprefix $(BUILD)/handoff/,spares.tsv idle_power.txt sram_gates_SS.rpt sram_gates_FF.rpt)
HANDOFF_EXTRA_ROWS = spares.tsv 'spare cells: type, clock, island, place, chain, use, clock arrival' - \
    idle_power.txt 'idle power by group, with and without the SRAMs assumed power' TT \
    sram_gates_SS.rpt 'SRAM clock gates: arrival, offset, slew, enable slack' SS \
    sram_gates_FF.rpt 'SRAM clock gates: arrival, offset, slew, enable slack' FF

GRADE_RULES = lowpower/rules.mk
