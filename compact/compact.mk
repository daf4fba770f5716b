# the compact derivative of the 1 GHz part (release 1.5): release 1.4's copy, placed and routed anew
# by the flow in a smaller outline, in a folder of its own
BUILD = build/compact
DESIGN = compact/design.json
FUNC_SDC = grade/func.sdc
FLOW_SETTINGS = compact/settings.tcl
PIN_TABLE = compact/pins.txt
CONFIG = signoff/henan_hist_compact.toml
SYNTH_ENV = DESIGN_HOME=$(CURDIR)

COMPACT_PATCHES = eco/rtl.patch eco/tb.patch eco/reset_crossing/rtl.patch grade/rtl.patch eco/eco2/rtl.patch eco/reset_crossing/core_reset.patch eco/eco2/tb.patch
COMPACT_SRC = $(BUILD)/src
COMPACT_SOURCES := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))')

$(eval $(call patched_copy,$(COMPACT_SRC),$(COMPACT_PATCHES)))
$(COMPACT_SOURCES): $(COMPACT_SRC)/applied

BENCH_INPUTS = $(COMPACT_SRC)/applied
HANDOFF_TITLE = henan_hist hand-off views, release 1.5.1 (compact derivative of the 1 GHz part)
HANDOFF_EXTRA = $(BUILD)/handoff/spares.tsv
HANDOFF_EXTRA_ROWS = spares.tsv 'spare cells: type, clock, island, place, chain, use, clock arrival' -

GRADE_RULES = compact/rules.mk
