# functional ECO 2 (release 1.4): STATUS.CORE_RESET on the 1 GHz part. The copy is the grade's with the
# change's patches, synthesized for the equivalence reference alone; the layout is the released
# grade's routed database with spares rewired in the metal layers, in a folder of its own
BUILD = build/1ghz_eco2
DESIGN = eco/eco2/design.json
FUNC_SDC = grade/func.sdc
FLOW_SETTINGS = grade/settings.tcl
CONFIG = signoff/henan_hist_1ghz_eco2.toml
SYNTH_ENV = DESIGN_HOME=$(CURDIR)

# no placement or routing stage of the flow runs here: the change's own stage writes the final database
METAL_ECO = 1

# the released grade
GRADE_BUILD = build/1ghz
GRADE_PNR = $(GRADE_BUILD)/pnr

ECO2_PATCHES = eco/rtl.patch eco/tb.patch eco/reset_crossing/rtl.patch grade/rtl.patch eco/eco2/rtl.patch eco/reset_crossing/core_reset.patch eco/eco2/tb.patch
ECO2_SRC = $(BUILD)/src
ECO2_SOURCES := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))')

$(eval $(call patched_copy,$(ECO2_SRC),$(ECO2_PATCHES)))
$(ECO2_SOURCES): $(ECO2_SRC)/applied

# the synthesized copy is the reference of the equivalence checks
LAST_NETLIST = $(SYNTH_NETLIST)

BENCH_INPUTS = $(ECO2_SRC)/applied
HANDOFF_TITLE = henan_hist hand-off views, release 1.4.1 (1 GHz part, functional ECO 2 in the metal layers)
HANDOFF_EXTRA = $(BUILD)/handoff/spares.tsv
HANDOFF_EXTRA_ROWS = spares.tsv 'spare cells: type, clock, island, place, chain, use, clock arrival' -

GRADE_RULES = eco/eco2/rules.mk
