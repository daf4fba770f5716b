SHELL = /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL = ci

TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONFIG = signoff/$(TOP).toml

include tools/tools.mk

# a stage reruns when the content of its inputs changes, never on a date alone: its stamp holds a
# hash of the input files and settings, and is rewritten only when that hash changes.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_INPUTS = design.json $(RTL) constraints/func.sdc /opt/signoff/sdc.tcl tools/synth.tcl

$(SYNTH_DIR)/inputs.sha256: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH) $(SYNTH_DIR) $(TOP) constraints/func.sdc $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h '$(SYNTH_SUMMARY)' $(SYNTH_DIR)/synth.log
	scripts/vt_share $@ | tee $(SYNTH_DIR)/vt_share.txt

synth: $(SYNTH_NETLIST)

# floorplan, power grid, scan and placement
-include flow/stages.mk
-include flow/route.mk
-include scripts/checks.mk
-include eco/eco1.mk

# equivalence of the last netlist with the rtl
LAST_NETLIST = $(or $(PLACE_NETLIST),$(SYNTH_NETLIST))
EQUIV_DIR = build/eq
EQUIV_INPUTS = design.json $(RTL) $(LAST_NETLIST) $(SYNTH_NETLIST) tools/equiv.tcl

$(EQUIV_DIR)/inputs.sha256: $(EQUIV_INPUTS) FORCE
	$(call stamp,$(EQUIV_INPUTS),$(EQUIV_VERSION) $(SYNTH_VERSION))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256
	$(EQUIV) $(TOP) $(LAST_NETLIST) $(SYNTH_DIR)/stages $(EQUIV_DIR)/run $(RTL) > $(EQUIV_DIR)/equiv.log 2>&1 \
	    || { tail -n 20 $(EQUIV_DIR)/equiv.log; exit 1; }
	grep -h '$(EQUIV_SUMMARY)' $(EQUIV_DIR)/equiv.log
	cp $< $@

equiv: $(EQUIV_DIR)/passed

# sign-off runs
EARLY_INPUT = $(or $(PLACE_DEF),$(SYNTH_NETLIST))

early: $(EARLY_INPUT)
	signoff run $(CONFIG) --early $(EARLY_INPUT) --out build/signoff_early

BENCH_CHECKS = lock,design,bench,coverage,mutants

bench:
	signoff run $(CONFIG) --only $(BENCH_CHECKS) --out build/signoff_bench

# every step runs, and the last line counts them
CI_STEPS = bench eco1-bench checks-cases reset-xcheck place_global check_floorplan equiv early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the committed picture: the routed layout, scaled down
doc/layout.png: $(PNR_DIR)/route.png
	convert $< -resize 640x -colors 128 $@

# SIGNOFF_ARGS passes --record or --release to the sign-off runs. Release 1.0 is built and signed
# off first, then the ECO on its routed database.
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) --no-print-directory signoff-release
	$(MAKE) --no-print-directory eco1-signoff

signoff-release: final checks handoff check_floorplan
	scripts/vt_share $(FINAL_DEF)
	signoff run $(CONFIG) $(SIGNOFF_ARGS)

.PHONY: synth equiv early bench ci signoff signoff-release tools-present FORCE
FORCE:
