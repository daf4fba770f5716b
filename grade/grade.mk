# the 1 GHz speed grade of release 1.1: the release's patched copy with the grade's own patch, built
# by the release's flow and settings in a folder of its own
BUILD = build/1ghz
DESIGN = grade/design.json
FUNC_SDC = grade/func.sdc
FLOW_SETTINGS = grade/settings.tcl
PIN_TABLE = grade/pins.txt
CONFIG = signoff/henan_hist_1ghz.toml

# synthesis reads constraints only below the project root that it is given, and the grade's
# constraints read the release's file there
SYNTH_ENV = DESIGN_HOME=$(CURDIR)

GRADE_PATCHES = eco/rtl.patch eco/tb.patch eco/reset_crossing/rtl.patch grade/rtl.patch
GRADE_SRC = $(BUILD)/src
GRADE_SOURCES := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))')

# release 1.1's patched copy, the reference of the equivalence check
REFERENCE_SRC = $(BUILD)/reference
REFERENCE_PATCHES = eco/rtl.patch eco/tb.patch eco/reset_crossing/rtl.patch
EQUIV_RTL := $(addprefix $(REFERENCE_SRC)/,$(call release_files,d["files"]))
LAST_NETLIST = $(SYNTH_NETLIST)

$(eval $(call patched_copy,$(GRADE_SRC),$(GRADE_PATCHES)))
$(eval $(call patched_copy,$(REFERENCE_SRC),$(REFERENCE_PATCHES)))
$(GRADE_SOURCES): $(GRADE_SRC)/applied
$(EQUIV_RTL): $(REFERENCE_SRC)/applied

BENCH_INPUTS = $(GRADE_SRC)/applied
HANDOFF_TITLE = henan_hist hand-off views, release 1.3.1 (1 GHz speed grade with spare cells)
HANDOFF_EXTRA = $(BUILD)/handoff/spares.tsv
HANDOFF_EXTRA_ROWS = spares.tsv 'spare cells: type, clock, island, place, chain' -

# the grade's own checks and records, read after the flow's rules
GRADE_RULES = grade/rules.mk
