# the low-power part on 64-word register files (release 1.7): release 1.6's design with each SRAM
# built from two files, placed and routed anew in the 1 GHz part's outline, in a folder of its own
BUILD = build/rf64
DESIGN = rf64/design.json
FUNC_SDC = rf64/func.sdc
SHIFT_SDC = rf64/shift.sdc
FLOW_SETTINGS = grade/settings.tcl lowpower/settings.tcl rf64/settings.tcl
PIN_TABLE = grade/pins.txt
CONFIG = signoff/henan_hist_rf64.toml
SYNTH_ENV = DESIGN_HOME=$(CURDIR)

SRAM_CELL = fakeregfile_64x64

COMPACT_PATCHES = eco/rtl.patch eco/tb.patch eco/reset_crossing/rtl.patch grade/rtl.patch eco/eco2/rtl.patch eco/reset_crossing/core_reset.patch eco/eco2/tb.patch lowpower/rtl.patch \
    rf64/rtl.patch
COMPACT_SRC = $(BUILD)/src
COMPACT_SOURCES := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))')

$(eval $(call patched_copy,$(COMPACT_SRC),$(COMPACT_PATCHES)))
$(COMPACT_SOURCES): $(COMPACT_SRC)/applied

BENCH_INPUTS = $(COMPACT_SRC)/applied
HANDOFF_TITLE = henan_hist hand-off views, release 1.7.1 (low-power part on 64-word register files)
HANDOFF_EXTRA = $(addprefix $(BUILD)/handoff/,spares.tsv idle_power.txt sram_gates_SS.rpt sram_gates_TT.rpt sram_gates_FF.rpt)
HANDOFF_EXTRA_ROWS = spares.tsv 'spare cells: type, clock, island, place, chain, use, clock arrival' - \
    idle_power.txt 'idle power by group, with and without the SRAMs assumed power' TT \
    sram_gates_SS.rpt 'SRAM clock gates: arrival, offset, slew, enable slack' SS \
    sram_gates_TT.rpt 'SRAM clock gates: arrival, offset, slew, enable slack' TT \
    sram_gates_FF.rpt 'SRAM clock gates: arrival, offset, slew, enable slack' FF

GRADE_RULES = rf64/rules.mk
