# functional ECO 1 (release 1.1): the RTL and bench patches applied to a copy, synthesized with the
# release's script, and the routed database of release 1.0 patched by script
ECO1 = eco1
ECO1_DIR = build/$(ECO1)
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCHES = eco/rtl.patch eco/tb.patch eco/reset_crossing/rtl.patch
ECO1_BASE := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
ECO1_SOURCES = $(addprefix $(ECO1_SRC)/,$(ECO1_BASE))
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO1_CONFIG = signoff/$(TOP)_$(ECO1).toml

# the patched copy
$(ECO1_SRC)/inputs.sha256: $(ECO1_BASE) $(ECO1_PATCHES) FORCE
	$(call stamp,$(ECO1_BASE) $(ECO1_PATCHES),)

$(ECO1_SRC)/applied: $(ECO1_SRC)/inputs.sha256
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	cp $< $@

$(ECO1_SOURCES): $(ECO1_SRC)/applied

eco1-copy: $(ECO1_SRC)/applied

# synthesis of the copy
ECO1_SYNTH_DIR = $(ECO1_DIR)/synth
ECO1_SYNTH_NETLIST = $(ECO1_SYNTH_DIR)/$(TOP).v
ECO1_SYNTH_INPUTS = eco/design.json $(ECO1_RTL) constraints/func.sdc /opt/signoff/sdc.tcl tools/synth.tcl

$(ECO1_SYNTH_DIR)/inputs.sha256: $(ECO1_SRC)/applied FORCE
	$(call stamp,$(ECO1_SYNTH_INPUTS),$(SYNTH_VERSION))

$(ECO1_SYNTH_NETLIST): $(ECO1_SYNTH_DIR)/inputs.sha256
	rm -rf $(ECO1_SYNTH_DIR)/stages
	$(SYNTH) $(ECO1_SYNTH_DIR) $(TOP) constraints/func.sdc $(ECO1_RTL) > $(ECO1_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(ECO1_SYNTH_DIR)/synth.log; exit 1; }
	grep -h '$(SYNTH_SUMMARY)' $(ECO1_SYNTH_DIR)/synth.log
	scripts/vt_share $@ | tee $(ECO1_SYNTH_DIR)/vt_share.txt

eco1-synth: $(ECO1_SYNTH_NETLIST)

# compare points and the netlist patch of the routed database
ECO1_PATCH = $(ECO1_DIR)/patch.tcl
ECO1_CONES_INPUTS = $(SYNTH_NETLIST) $(ECO1_SYNTH_NETLIST) $(FINAL_NETLIST) eco/cones.py

$(ECO1_DIR)/cones.sha256: $(ECO1_CONES_INPUTS) FORCE
	$(call stamp,$(ECO1_CONES_INPUTS),)

$(ECO1_PATCH): $(ECO1_DIR)/cones.sha256
	$(PYTHON) eco/cones.py --old $(SYNTH_NETLIST) --new $(ECO1_SYNTH_NETLIST) --routed $(FINAL_NETLIST) \
	    --top $(TOP) --liberty-dir $(PNR_KIT)/lib/NLDM --tcl $@ --report $(ECO1_DIR)/cones.rpt \
	    --json $(ECO1_DIR)/cones.json --reuse --verify
	tail -n 12 $(ECO1_DIR)/cones.rpt

# layout: the patch on the routed database, then the release's repair and finishing stages
ECO1_PNR = $(ECO1_DIR)/pnr
ECO1_ENV = PLATFORM_DIR=$(PNR_KIT) FLOW_DIR=flow RESULTS_DIR=$(ECO1_PNR) SDC_FILES="$(PNR_SDC)" \
    SHIFT_SDC_FILES=$(SHIFT_SDC)
ECO1_LAYOUT_COMMON = $(ROUTE_COMMON) $(PNR_SDC) flow/scan.tcl

# $(1) database, $(2) script, $(3) inputs, $(4) environment
define eco1_stage
$(ECO1_PNR)/$(1).sha256: $(3) $(ECO1_LAYOUT_COMMON) $(2) FORCE
	$$(call stamp,$(3) $(ECO1_LAYOUT_COMMON) $(2),$$(ROUTER_VERSION) $$(PNR_KIT))

$(ECO1_PNR)/$(1).odb: $(ECO1_PNR)/$(1).sha256
	$$(ECO1_ENV) $(4) $$(ROUTER) $(2) > $(ECO1_PNR)/$(1).log 2>&1 \
	    || { tail -n 20 $(ECO1_PNR)/$(1).log; exit 1; }
	@grep -h '^timing \|worst slack\|^antenna\|^ECO [a-z]*:\|^ECO round\|$$(ROUTER_SUMMARY)' \
	    $(ECO1_PNR)/$(1).log | tail -n 30 || true

$(ECO1_PNR)/$(1).def: $(ECO1_PNR)/$(1).odb
endef

$(eval $(call eco1_stage,9_route,eco/eco1.tcl,$(PNR_DIR)/final.odb $(ECO1_PATCH),ECO_START=$(PNR_DIR)/final.odb ECO_PATCH=$(ECO1_PATCH)))
$(eval $(call eco1_stage,10_eco,flow/eco.tcl,$(ECO1_PNR)/9_route.odb))
$(eval $(call eco1_stage,final,flow/finish.tcl,$(ECO1_PNR)/10_eco.odb))

ECO1_FINAL_DEF = $(ECO1_PNR)/final.def
ECO1_FINAL_NETLIST = $(ECO1_PNR)/final.v
ECO1_FINAL_GDS = $(ECO1_PNR)/final.gds
$(ECO1_FINAL_NETLIST) $(ECO1_PNR)/final.spef: $(ECO1_PNR)/final.odb

$(ECO1_PNR)/gds.sha256: $(ECO1_FINAL_DEF) flow/gds.py FORCE
	$(call stamp,$(ECO1_FINAL_DEF) flow/gds.py,$(PNR_KIT))

$(ECO1_FINAL_GDS): $(ECO1_PNR)/gds.sha256
	PLATFORM_DIR=$(PNR_KIT) $(or $(PYTHON_EXE),python3) flow/gds.py $(ECO1_FINAL_DEF) $@ > $(ECO1_PNR)/gds.log 2>&1 \
	    || { tail -n 20 $(ECO1_PNR)/gds.log; exit 1; }
	@tail -n 2 $(ECO1_PNR)/gds.log

# cells added, removed, resized and moved against the start database
$(ECO1_PNR)/changes.txt: $(ECO1_PNR)/final.odb eco/changes.tcl
	$(ECO1_ENV) $(ROUTER) eco/changes.tcl > $(ECO1_PNR)/changes.log 2>&1 \
	    || { tail -n 20 $(ECO1_PNR)/changes.log; exit 1; }
	tail -n 6 $@

# picture with the new cells marked, drawn from the placement
$(ECO1_PNR)/eco1.png: $(ECO1_PNR)/final.odb $(ECO1_PNR)/changes.txt eco/image.tcl
	RESULTS_DIR=$(ECO1_PNR) DRAWING=$(ECO1_PNR)/eco1.mvg $(ROUTER) eco/image.tcl > $(ECO1_PNR)/image.log 2>&1 \
	    || { tail -n 20 $(ECO1_PNR)/image.log; exit 1; }
	convert mvg:$(ECO1_PNR)/eco1.mvg $@

doc/eco1.png: $(ECO1_PNR)/eco1.png
	convert $< -colors 64 $@

eco1-layout: $(ECO1_FINAL_DEF) $(ECO1_FINAL_NETLIST) $(ECO1_FINAL_GDS) $(ECO1_PNR)/changes.txt

# hand-off views of the ECO, in a folder of their own
ECO1_VIEWS_DIR = $(ECO1_PNR)/views
ECO1_HANDOFF_DIR = $(ECO1_DIR)/handoff
ECO1_VIEW_ENV = PLATFORM_DIR=$(PNR_KIT) FLOW_DIR=flow RESULTS_DIR=$(ECO1_PNR) VIEWS_DIR=$(ECO1_VIEWS_DIR)
ECO1_VIEW_INPUTS = $(ECO1_PNR)/final.odb $(ECO1_PNR)/final.spef flow/corners.tcl flow/checks.tcl

$(ECO1_VIEWS_DIR)/$(TOP)_SS.lib $(ECO1_VIEWS_DIR)/$(TOP).lef &: $(ECO1_VIEW_INPUTS) $(VIEWS_SDC) flow/views.tcl
	@mkdir -p $(ECO1_VIEWS_DIR)
	$(ECO1_VIEW_ENV) SDC_FILES=$(VIEWS_SDC) MODES=func CORNERS=slow $(ROUTER) flow/views.tcl \
	    > $(ECO1_VIEWS_DIR)/slow.log 2>&1 || { tail -n 20 $(ECO1_VIEWS_DIR)/slow.log; exit 1; }

$(ECO1_VIEWS_DIR)/$(TOP)_FF.lib: $(ECO1_VIEW_INPUTS) $(VIEWS_SDC) flow/views.tcl
	@mkdir -p $(ECO1_VIEWS_DIR)
	$(ECO1_VIEW_ENV) SDC_FILES=$(VIEWS_SDC) MODES=func CORNERS=fast $(ROUTER) flow/views.tcl \
	    > $(ECO1_VIEWS_DIR)/fast.log 2>&1 || { tail -n 20 $(ECO1_VIEWS_DIR)/fast.log; exit 1; }

$(ECO1_VIEWS_DIR)/$(TOP)_%.sdc: $(ECO1_VIEW_INPUTS) $(PNR_SDC) $(SHIFT_SDC) flow/handoff_sdc.tcl
	@mkdir -p $(@D)
	$(ECO1_VIEW_ENV) SDC_FILES=$(PNR_SDC) SHIFT_SDC_FILES=$(SHIFT_SDC) MODES=$* HANDOFF_SDC=$@ \
	    $(ROUTER) flow/handoff_sdc.tcl > $(ECO1_VIEWS_DIR)/sdc_$*.log 2>&1 \
	    || { tail -n 20 $(ECO1_VIEWS_DIR)/sdc_$*.log; exit 1; }

ECO1_HANDOFF_VIEWS = $(addprefix $(ECO1_HANDOFF_DIR)/$(TOP),.lef _SS.lib _FF.lib _func.sdc _shift.sdc)
ECO1_HANDOFF = $(addprefix $(ECO1_HANDOFF_DIR)/$(TOP),.gds .v _SS.spef _FF.spef) $(ECO1_HANDOFF_VIEWS) \
    $(ECO1_HANDOFF_DIR)/rules.rpt

$(ECO1_HANDOFF_VIEWS): $(ECO1_HANDOFF_DIR)/%: $(ECO1_VIEWS_DIR)/%
	$(copy_view)

$(ECO1_HANDOFF_DIR)/$(TOP).gds: $(ECO1_FINAL_GDS)
	$(copy_view)

$(ECO1_HANDOFF_DIR)/$(TOP).v: $(ECO1_FINAL_NETLIST)
	$(copy_view)

$(ECO1_HANDOFF_DIR)/$(TOP)_SS.spef $(ECO1_HANDOFF_DIR)/$(TOP)_FF.spef: $(ECO1_PNR)/final.spef
	$(copy_view)

$(ECO1_HANDOFF_DIR)/rules.rpt: eco1-checks
	mkdir -p $(@D) && cp $(ECO1_DIR)/checks/rules.rpt $@

$(ECO1_VIEWS_DIR)/abstract.passed: $(ECO1_HANDOFF_DIR)/$(TOP).lef $(ECO1_FINAL_DEF) scripts/check_abstract.py
	$(PYTHON) scripts/check_abstract.py --tech-lef $(TECH_LEF) --def $(ECO1_FINAL_DEF) --lef $< \
	    --report $(ECO1_VIEWS_DIR)/abstract.rpt
	touch $@

ECO1_MODEL_INPUTS = $(addprefix $(ECO1_HANDOFF_DIR)/$(TOP),_SS.lib _FF.lib .v _func.sdc)

$(ECO1_VIEWS_DIR)/model.passed: $(ECO1_MODEL_INPUTS) scripts/check_model.py scripts/check_abstract.py
	$(PYTHON) scripts/check_model.py $(addprefix --liberty $(ECO1_HANDOFF_DIR)/$(TOP),_SS.lib _FF.lib) \
	    --netlist $(ECO1_HANDOFF_DIR)/$(TOP).v --top $(TOP) $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEF)) \
	    --sdc $(ECO1_HANDOFF_DIR)/$(TOP)_func.sdc --report $(ECO1_VIEWS_DIR)/model.rpt
	touch $@

$(ECO1_VIEWS_DIR)/sdc_%.passed: $(ECO1_HANDOFF_DIR)/$(TOP)_%.sdc $(ECO1_HANDOFF_DIR)/$(TOP).v \
    $(ECO1_HANDOFF_DIR)/$(TOP)_SS.spef flow/readback_netlist.tcl
	! grep -nE '^\s*(source|read_sdc)\b' $<
	PLATFORM_DIR=$(PNR_KIT) FLOW_DIR=flow HANDOFF_DIR=$(ECO1_HANDOFF_DIR) READBACK_CORNER=SS READBACK_MODE=$* \
	    READBACK_SETUP_CLEAN=$(if $(filter func,$*),1,0) $(READBACK_TIMER) flow/readback_netlist.tcl \
	    > $(ECO1_VIEWS_DIR)/sdc_$*_SS.log 2>&1 || { tail -n 20 $(ECO1_VIEWS_DIR)/sdc_$*_SS.log; exit 1; }
	grep -h -A2 '^readback' $(ECO1_VIEWS_DIR)/sdc_$*_SS.log
	touch $@

ECO1_HANDOFF_CHECKS = $(addprefix $(ECO1_VIEWS_DIR)/,abstract.passed model.passed sdc_func.passed sdc_shift.passed)

$(ECO1_HANDOFF_DIR)/MANIFEST: $(ECO1_HANDOFF) $(ECO1_HANDOFF_CHECKS) $(ECO1_PNR)/changes.txt
	{ echo "henan_hist hand-off views, release 1.1.1 (functional ECO 1 with the reset sampling)"; \
	  echo "commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)$$(git diff --quiet HEAD 2>/dev/null \
	      || echo ', built with uncommitted changes')"; \
	  echo; \
	  printf '%-22s %-44s %s\n' file view 'corner or mode' \
	    $(TOP).gds 'layout with the cells merged' - \
	    $(TOP).v 'routed netlist with the scan chains' - \
	    $(TOP).lef 'abstract: size, pins, obstructions by layer' - \
	    $(TOP)_SS.lib 'timing model' 'SS, func' \
	    $(TOP)_FF.lib 'timing model' 'FF, func' \
	    $(TOP)_SS.spef 'parasitics' 'SS' \
	    $(TOP)_FF.spef 'parasitics, equal to those of SS' 'FF' \
	    $(TOP)_func.sdc 'constraints' 'func' \
	    $(TOP)_shift.sdc 'constraints' 'shift' \
	    rules.rpt 'manufacturability rules report' -; \
	  echo; \
	  tail -q -n 1 $(ECO1_VIEWS_DIR)/abstract.rpt $(ECO1_VIEWS_DIR)/model.rpt $(ECO1_HANDOFF_DIR)/rules.rpt; \
	  grep -h -A2 '^readback' $(ECO1_VIEWS_DIR)/sdc_func_SS.log $(ECO1_VIEWS_DIR)/sdc_shift_SS.log; \
	  echo; \
	  cd $(ECO1_HANDOFF_DIR) && sha256sum $(notdir $(ECO1_HANDOFF)); } > $@
	cat $@

eco1-handoff: $(ECO1_HANDOFF_DIR)/MANIFEST

# the project's own checks on the ECO layout, the patched RTL and the ECO netlist
# (only the checks' own variables change, so the release's stages keep their inputs)
ECO1_CHECKS_VARS = CHECKS_DIR=$(ECO1_DIR)/checks ROUTED_DEF=$(ECO1_FINAL_DEF) \
    STITCHED_NETLIST=$(ECO1_FINAL_NETLIST) XCHECK_RTL="$(ECO1_RTL)"

eco1-checks: $(ECO1_FINAL_DEF) $(ECO1_FINAL_NETLIST) $(ECO1_SRC)/applied
	$(MAKE) --no-print-directory $(ECO1_CHECKS_VARS) checks

# floorplan and scan targets on the ECO layout, against the release's scan-mapped floorplan
$(ECO1_PNR)/floorplan_check.passed: $(PNR_DIR)/3_scan_swap.def $(ECO1_FINAL_DEF) flow/settings.tcl scripts/check_floorplan
	python3 scripts/check_floorplan --start $(PNR_DIR)/3_scan_swap.def --placed $(ECO1_FINAL_DEF) \
	    --settings flow/settings.tcl $(FLOORPLAN_CHECK_KIT) --report $(ECO1_PNR)/floorplan_check.rpt
	touch $@

eco1-check-floorplan: $(ECO1_PNR)/floorplan_check.passed

# sign-off of the ECO's bench, coverage and mutants on the patched copy, for CI
eco1-bench: $(ECO1_SRC)/applied
	signoff run $(ECO1_CONFIG) --only $(BENCH_CHECKS) --out build/signoff_bench_$(ECO1)

eco1-signoff: eco1-layout eco1-checks eco1-handoff eco1-check-floorplan
	scripts/vt_share $(ECO1_FINAL_DEF)
	signoff run $(ECO1_CONFIG) $(SIGNOFF_ARGS)

.PHONY: eco1-copy eco1-synth eco1-layout eco1-handoff eco1-checks eco1-check-floorplan eco1-bench eco1-signoff
