SHELL = /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL = ci

# a speed grade names its make include in GRADE, which sets the build folder, the design file, the
# constraints, the flow's settings file and the sign-off configuration ahead of the release's values
GRADE ?=

# a copy of the release's rtl and bench with patches applied in order, in a folder of a grade's build.
# $(1) folder, $(2) patches
release_files = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
GRADE_BASE := $(call release_files,d["files"] + d["bench"]["files"])

define patched_copy
$(1)/inputs.sha256: $(GRADE_BASE) $(2) FORCE
	$$(call stamp,$(GRADE_BASE) $(2),)

$(1)/applied: $(1)/inputs.sha256
	rm -rf $(1)/rtl $(1)/tb
	mkdir -p $(1)
	cp -r rtl tb $(1)/
	for patch in $(2); do patch -s -p1 -d $(1) < $$$$patch || exit 1; done
	cp $$< $$@
endef

ifneq ($(GRADE),)
include $(GRADE)
endif
BUILD ?= build
DESIGN ?= design.json
FUNC_SDC ?= constraints/func.sdc
FLOW_SETTINGS ?=

# the SRAM cell and its simulation model; a part on other files names its own
SRAM_CELL ?= fakeregfile_128x64
SRAM_MODEL = sim/$(SRAM_CELL).v
export SRAM_CELL

TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["top"])')
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
CONFIG ?= signoff/$(TOP).toml

# a grade's constraints read the release's, so both count as inputs
SDC_INPUTS = $(sort $(FUNC_SDC) constraints/func.sdc)

include tools/tools.mk

# a stage reruns when the content of its inputs changes, never on a date alone: its stamp holds a
# hash of the input files and settings, and is rewritten only when that hash changes. The new hash
# goes to a file of the shell's own, since two makes may check one stamp at once.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

# synthesis
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_INPUTS = $(DESIGN) $(RTL) $(SDC_INPUTS) /opt/signoff/sdc.tcl tools/synth.tcl
SYNTH_ENV ?=

$(SYNTH_DIR)/inputs.sha256: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_ENV) $(SYNTH) $(SYNTH_DIR) $(TOP) $(FUNC_SDC) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h '$(SYNTH_SUMMARY)' $(SYNTH_DIR)/synth.log
	scripts/vt_share $@ | tee $(SYNTH_DIR)/vt_share.txt

synth: $(SYNTH_NETLIST)

# floorplan, power grid, scan and placement
-include flow/stages.mk
-include flow/route.mk
-include scripts/checks.mk
ifeq ($(GRADE),)
-include eco/eco1.mk
include eco/reset_crossing/crossing.mk
endif

# equivalence of the last netlist with the rtl, or with the reference rtl that a grade names
LAST_NETLIST ?= $(or $(PLACE_NETLIST),$(SYNTH_NETLIST))
EQUIV_DIR = $(BUILD)/eq
EQUIV_RTL ?= $(RTL)
EQUIV_INPUTS = $(DESIGN) $(EQUIV_RTL) $(LAST_NETLIST) $(SYNTH_NETLIST) tools/equiv.tcl

$(EQUIV_DIR)/inputs.sha256: $(EQUIV_INPUTS) FORCE
	$(call stamp,$(EQUIV_INPUTS),$(EQUIV_VERSION) $(SYNTH_VERSION))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256
	$(EQUIV) $(TOP) $(LAST_NETLIST) $(SYNTH_DIR)/stages $(EQUIV_DIR)/run $(EQUIV_RTL) > $(EQUIV_DIR)/equiv.log 2>&1 \
	    || { tail -n 20 $(EQUIV_DIR)/equiv.log; exit 1; }
	grep -h '$(EQUIV_SUMMARY)' $(EQUIV_DIR)/equiv.log
	cp $< $@

equiv: $(EQUIV_DIR)/passed

# sign-off runs
EARLY_INPUT = $(or $(PLACE_DEF),$(SYNTH_NETLIST))

early: $(EARLY_INPUT)
	signoff run $(CONFIG) --early $(EARLY_INPUT) --out $(BUILD)/signoff_early

BENCH_CHECKS = lock,design,bench,coverage,mutants

BENCH_INPUTS ?=

bench: $(BENCH_INPUTS)
	signoff run $(CONFIG) --only $(BENCH_CHECKS) --out $(BUILD)/signoff_bench

# every step runs, and the last line counts them. The benches of the six configurations run two at
# a time in the background, each on its own copy and output folder, while the other steps run in
# turn; the benches' logs follow at the end. Five benches side by side ran the machine out of memory
# in their compilers. The patched copies are made first, so that no two makes write one copy.
CI_BENCHES = bench eco1-bench grade-bench eco2-bench lowpower-bench rf64-bench
CI_BENCH_JOBS = 2
CI_STEPS = checks-cases reset-xcheck place_global check_floorplan equiv early \
    grade-reset-xcheck grade-place_global grade-check_floorplan grade-check-spares grade-equiv grade-early \
    eco2-reset-xcheck eco2-equiv compact-design-file compact-pin-table compact-place_global compact-check_floorplan \
    compact-equiv compact-early lowpower-design-file lowpower-rtl-proof lowpower-place_global lowpower-check_floorplan \
    lowpower-equiv lowpower-early rf64-design-file rf64-rtl-proof rf64-place_global rf64-check_floorplan rf64-equiv \
    rf64-early rf64-wrapper-sim rf64-wrapper-sim-case reset-crossing reset-crossing-case

ci-copies:
	$(MAKE) --no-print-directory build/eco1/src/applied
	$(GRADE_MAKE) build/1ghz/src/applied build/1ghz/reference/applied
	$(ECO2_MAKE) build/1ghz_eco2/src/applied
	$(COMPACT_MAKE) build/compact/src/applied
	$(LOWPOWER_MAKE) build/lowpower/src/applied
	$(RF64_MAKE) build/rf64/src/applied

ci:
	@mkdir -p $(BUILD)/ci
	@$(MAKE) --no-print-directory ci-copies > $(BUILD)/ci/copies.log 2>&1 || { cat $(BUILD)/ci/copies.log; exit 1; }
	@passed=0; failed=0; \
	printf '%s\n' $(CI_BENCHES) | xargs -P $(CI_BENCH_JOBS) -I STEP sh -c \
	  '$(MAKE) --no-print-directory STEP > $(BUILD)/ci/STEP.log 2>&1; echo $$? > $(BUILD)/ci/STEP.status' & \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "step failed: $$step"; fi; \
	done; \
	wait; \
	for step in $(CI_BENCHES); do \
	  echo "== $$step"; cat $(BUILD)/ci/$$step.log; \
	  if [ "$$(cat $(BUILD)/ci/$$step.status)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the committed picture: the routed layout, scaled down
doc/layout.png: $(PNR_DIR)/route.png
	convert $< -resize 640x -colors 128 $@

# SIGNOFF_ARGS passes --record or --release to the sign-off runs. Release 1.0 is built and signed
# off first, then the ECO on its routed database, then the 1 GHz grade, which starts from the ECO's
# layout and abstract, then the metal-only change on the grade's routed database, the compact
# derivative, whose plan reads the grade's layout, its low-power part, whose frozen pins are the compact
# derivative's, and last the low-power part on 64-word files, whose frozen pins are release 1.4's.
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) --no-print-directory signoff-release
	$(MAKE) --no-print-directory eco1-signoff
	$(MAKE) --no-print-directory grade-signoff
	$(MAKE) --no-print-directory eco2-signoff
	$(MAKE) --no-print-directory compact-signoff
	$(MAKE) --no-print-directory lowpower-signoff
	$(MAKE) --no-print-directory rf64-signoff
	$(MAKE) --no-print-directory released-check

# each rebuilt routed layout against the checksum of its released layout, so that a metal-only fix
# starts from the layout that was released (runs/released.sha256, written by the same script)
released-check:
	$(PYTHON) scripts/check_released.py --table runs/released.sha256

signoff-release: final checks handoff check_floorplan
	scripts/vt_share $(FINAL_DEF)
	signoff run $(CONFIG) $(SIGNOFF_ARGS)

ifneq ($(GRADE),)
include $(GRADE_RULES)
endif

# the 1 GHz speed grade, built by the same rules in a folder of its own
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=grade/grade.mk

grade-signoff:
	$(GRADE_MAKE) signoff-grade

grade-%:
	$(GRADE_MAKE) $*

# functional ECO 2 on the grade's routed database, by the same rules in a folder of its own
ECO2_MAKE = $(MAKE) --no-print-directory GRADE=eco/eco2/eco2.mk

eco2-signoff:
	$(ECO2_MAKE) signoff-eco2

eco2-%:
	$(ECO2_MAKE) $*

# the compact derivative of the 1 GHz part, placed and routed anew by the same rules in a folder of its own
COMPACT_MAKE = $(MAKE) --no-print-directory GRADE=compact/compact.mk

compact-signoff:
	$(COMPACT_MAKE) signoff-compact

compact-%:
	$(COMPACT_MAKE) $*

# the compact part with power recovered, placed and routed anew by the same rules in a folder of its own
LOWPOWER_MAKE = $(MAKE) --no-print-directory GRADE=lowpower/lowpower.mk

lowpower-signoff:
	$(LOWPOWER_MAKE) signoff-lowpower

lowpower-%:
	$(LOWPOWER_MAKE) $*

# the low-power part on 64-word register files, placed and routed anew in the 1 GHz part's outline
RF64_MAKE = $(MAKE) --no-print-directory GRADE=rf64/rf64.mk

rf64-signoff:
	$(RF64_MAKE) signoff-rf64

rf64-%:
	$(RF64_MAKE) $*

.PHONY: synth equiv early bench ci ci-copies signoff signoff-release released-check grade-signoff eco2-signoff compact-signoff lowpower-signoff rf64-signoff tools-present FORCE
FORCE:
