ROUTE_COMMON = flow/corners.tcl flow/clock.tcl flow/checks.tcl flow/settings.tcl $(FLOW_SETTINGS) \
    $(filter-out $(PNR_SDC),$(SDC_INPUTS)) flow/padding.tcl $(SHIFT_SDC)

# the stages after the tree repair and report the shift mode beside the functional one
SHIFT_SDC ?= constraints/shift.sdc

# each stage reads the database of the one before and writes its own, with a DEF beside it.
# $(1) stage name, $(2) script, $(3) inputs besides the common scripts, $(4) settings to hash
define route_stage
$(PNR_DIR)/$(1).sha256: $(3) $(ROUTE_COMMON) flow/$(2).tcl FORCE
	$$(call stamp,$(3) $(ROUTE_COMMON) flow/$(2).tcl,$$(ROUTER_VERSION) $$(PNR_KIT) $(4))

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).sha256
	$$(PNR_ENV) SHIFT_SDC_FILES=$(SHIFT_SDC) $(5) $$(ROUTER) flow/$(2).tcl > $(PNR_DIR)/$(1).log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/$(1).log; exit 1; }
	@grep -h '^timing \|worst slack\|^antenna\|^ECO\|$(ROUTER_SUMMARY)' \
	    $(PNR_DIR)/$(1).log | tail -n 12 || true

$(PNR_DIR)/$(1).def: $(PNR_DIR)/$(1).odb
endef

# sign-off's parasitics (its SS.spef, which its other corners share) can be given to the ECO stage
ECO_SPEF ?=

# options of the tree builder that are the router's own
TREE_HOOK = tools/tree_hook.tcl

# a metal-only change writes the final database by a stage of its own
ifeq ($(METAL_ECO),)
$(eval $(call route_stage,7_cts,cts,$(PNR_DIR)/6_detail_place.odb $(PNR_SDC) $(TREE_HOOK),,TREE_HOOK=$(TREE_HOOK)))
$(eval $(call route_stage,8_grt,global_route,$(PNR_DIR)/7_cts.odb $(PNR_SDC)))
$(eval $(call route_stage,9_route,route,$(PNR_DIR)/8_grt.odb $(PNR_SDC)))
$(eval $(call route_stage,10_eco,eco,$(PNR_DIR)/9_route.odb $(PNR_SDC) $(ECO_SPEF),$(ECO_SPEF),ECO_SPEF=$(ECO_SPEF)))
$(eval $(call route_stage,final,finish,$(PNR_DIR)/10_eco.odb $(PNR_SDC)))
endif

FINAL_DEF = $(PNR_DIR)/final.def
FINAL_NETLIST = $(PNR_DIR)/final.v
FINAL_GDS = $(PNR_DIR)/final.gds
$(FINAL_NETLIST) $(PNR_DIR)/final.spef $(PNR_DIR)/final.sdc: $(PNR_DIR)/final.odb

# layout with the kit's cell layouts merged in
GDS_INPUTS = $(FINAL_DEF) flow/gds.py

$(PNR_DIR)/gds.sha256: $(GDS_INPUTS) FORCE
	$(call stamp,$(GDS_INPUTS),$(PNR_KIT))

$(FINAL_GDS): $(PNR_DIR)/gds.sha256
	PLATFORM_DIR=$(PNR_KIT) $(or $(PYTHON_EXE),python3) flow/gds.py $(FINAL_DEF) $@ > $(PNR_DIR)/gds.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/gds.log; exit 1; }
	@tail -n 2 $(PNR_DIR)/gds.log

# hand-off views: abstract, a Liberty model of each corner and the constraints of each mode
VIEWS_DIR = $(PNR_DIR)/views
VIEWS_SDC = $(VIEWS_DIR)/model.sdc
VIEW_ENV = PLATFORM_DIR=$(PNR_KIT) FLOW_DIR=flow RESULTS_DIR=$(PNR_DIR) VIEWS_DIR=$(VIEWS_DIR)
VIEW_INPUTS = $(PNR_DIR)/final.odb $(PNR_DIR)/final.spef flow/corners.tcl flow/checks.tcl

# the models leave out the driving cell of the ports, which would count into every arc. A grade's
# constraints read the release's file, which is copied in at that line.
$(VIEWS_SDC): $(SDC_INPUTS)
	@mkdir -p $(@D)
	sed -e '/^source constraints\/func.sdc/{r constraints/func.sdc' -e 'd}' $(PNR_SDC) | grep -v '^set_driving_cell' > $@

$(VIEWS_DIR)/$(TOP)_SS.lib $(VIEWS_DIR)/$(TOP).lef &: $(VIEW_INPUTS) $(VIEWS_SDC) flow/views.tcl
	$(VIEW_ENV) SDC_FILES=$(VIEWS_SDC) MODES=func CORNERS=slow $(ROUTER) flow/views.tcl > $(VIEWS_DIR)/slow.log 2>&1 \
	    || { tail -n 20 $(VIEWS_DIR)/slow.log; exit 1; }

$(VIEWS_DIR)/$(TOP)_FF.lib: $(VIEW_INPUTS) $(VIEWS_SDC) flow/views.tcl
	$(VIEW_ENV) SDC_FILES=$(VIEWS_SDC) MODES=func CORNERS=fast $(ROUTER) flow/views.tcl > $(VIEWS_DIR)/fast.log 2>&1 \
	    || { tail -n 20 $(VIEWS_DIR)/fast.log; exit 1; }

# constraints that stand alone, with the port budgets resolved on the routed tree of both corners
$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEW_INPUTS) $(PNR_SDC) $(SHIFT_SDC) flow/handoff_sdc.tcl
	@mkdir -p $(@D)
	$(VIEW_ENV) SDC_FILES=$(PNR_SDC) SHIFT_SDC_FILES=$(SHIFT_SDC) MODES=$* HANDOFF_SDC=$@ \
	    $(ROUTER) flow/handoff_sdc.tcl > $(VIEWS_DIR)/sdc_$*.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/sdc_$*.log; exit 1; }

# the hand-off folder, which stands without the build
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_TITLE ?= henan_hist hand-off views
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(TOP),.lef _SS.lib _FF.lib _func.sdc _shift.sdc)
HANDOFF = $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .v _SS.spef _FF.spef) $(HANDOFF_VIEWS) $(HANDOFF_DIR)/rules.rpt
# files that a configuration adds, with their rows of the manifest's table (file, view, corner or mode)
HANDOFF_EXTRA ?=
HANDOFF_EXTRA_ROWS ?=
copy_view = mkdir -p $(@D) && cp $< $@

$(HANDOFF_VIEWS): $(HANDOFF_DIR)/%: $(VIEWS_DIR)/%
	$(copy_view)

$(HANDOFF_DIR)/$(TOP).gds: $(FINAL_GDS)
	$(copy_view)

$(HANDOFF_DIR)/$(TOP).v: $(FINAL_NETLIST)
	$(copy_view)

# one set of extraction rules serves every corner, so both corners carry the same parasitics
$(HANDOFF_DIR)/$(TOP)_SS.spef $(HANDOFF_DIR)/$(TOP)_FF.spef: $(PNR_DIR)/final.spef
	$(copy_view)

$(HANDOFF_DIR)/rules.rpt: $(or $(CHECKS_DIR),$(BUILD)/checks)/rules.passed
	mkdir -p $(@D) && cp $(<D)/rules.rpt $@

# checks of the hand-off: the reserved tracks in the abstract, the arcs of the models, and each
# mode's constraints read alone in a fresh session on the hand-off netlist
READBACK_TIMER = sta -no_init -no_splash -threads 4 -exit
READBACK_ENV = PLATFORM_DIR=$(PNR_KIT) FLOW_DIR=flow HANDOFF_DIR=$(HANDOFF_DIR)

$(VIEWS_DIR)/abstract.passed: $(HANDOFF_DIR)/$(TOP).lef $(FINAL_DEF) scripts/check_abstract.py
	$(PYTHON) scripts/check_abstract.py --tech-lef $(TECH_LEF) --def $(FINAL_DEF) --lef $< \
	    --report $(VIEWS_DIR)/abstract.rpt
	touch $@

MODEL_CHECK_INPUTS = $(addprefix $(HANDOFF_DIR)/$(TOP),_SS.lib _FF.lib .v _func.sdc)

$(VIEWS_DIR)/model.passed: $(MODEL_CHECK_INPUTS) scripts/check_model.py scripts/check_abstract.py
	$(PYTHON) scripts/check_model.py $(addprefix --liberty $(HANDOFF_DIR)/$(TOP),_SS.lib _FF.lib) \
	    --netlist $(HANDOFF_DIR)/$(TOP).v --top $(TOP) $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEF)) \
	    --sdc $(HANDOFF_DIR)/$(TOP)_func.sdc --report $(VIEWS_DIR)/model.rpt
	touch $@

$(VIEWS_DIR)/sdc_%.passed: $(HANDOFF_DIR)/$(TOP)_%.sdc $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_SS.spef \
    flow/readback_netlist.tcl
	! grep -nE '^\s*(source|read_sdc)\b' $<
	$(READBACK_ENV) READBACK_CORNER=SS READBACK_MODE=$* READBACK_SETUP_CLEAN=$(if $(filter func,$*),1,0) \
	    $(READBACK_TIMER) flow/readback_netlist.tcl \
	    > $(VIEWS_DIR)/sdc_$*_SS.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/sdc_$*_SS.log; exit 1; }
	grep -h -A2 '^readback' $(VIEWS_DIR)/sdc_$*_SS.log
	touch $@

HANDOFF_CHECKS = $(addprefix $(VIEWS_DIR)/,abstract.passed model.passed sdc_func.passed sdc_shift.passed)

# list of the files, with the commit they were built from
$(HANDOFF_DIR)/MANIFEST: $(HANDOFF) $(HANDOFF_EXTRA) $(HANDOFF_CHECKS)
	{ echo "$(HANDOFF_TITLE)"; \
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
	    rules.rpt 'manufacturability rules report' - $(HANDOFF_EXTRA_ROWS); \
	  echo; \
	  tail -q -n 1 $(VIEWS_DIR)/abstract.rpt $(VIEWS_DIR)/model.rpt $(HANDOFF_DIR)/rules.rpt; \
	  grep -h -A2 '^readback' $(VIEWS_DIR)/sdc_func_SS.log $(VIEWS_DIR)/sdc_shift_SS.log; \
	  echo; \
	  cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF) $(HANDOFF_EXTRA)); } > $@
	cat $@

handoff: $(HANDOFF_DIR)/MANIFEST

# read-back of the hand-off, a recorded run outside CI: the abstract and model in a small top
# level beside the routed netlist in the same place, and each mode's constraints at both corners.
READBACK_DIR = $(VIEWS_DIR)/readback

readback: $(HANDOFF_DIR)/MANIFEST flow/readback_model.tcl flow/readback_top.v flow/readback_netlist.tcl
	@mkdir -p $(READBACK_DIR)
	for corner in SS FF; do \
	  $(READBACK_ENV) READBACK_CORNER=$$corner READBACK_VIEW=model openroad -no_init -no_splash -threads 4 -exit \
	      flow/readback_model.tcl > $(READBACK_DIR)/model_$$corner.log 2>&1 || exit 1; \
	  $(READBACK_ENV) READBACK_CORNER=$$corner READBACK_VIEW=netlist $(READBACK_TIMER) \
	      flow/readback_model.tcl > $(READBACK_DIR)/netlist_$$corner.log 2>&1 || exit 1; \
	  for mode in func shift; do \
	    $(READBACK_ENV) READBACK_CORNER=$$corner READBACK_MODE=$$mode $(READBACK_TIMER) \
	        flow/readback_netlist.tcl > $(READBACK_DIR)/$${mode}_$$corner.log 2>&1 || exit 1; \
	  done; \
	done
	grep -h -A4 '^check_setup\|^readback' $(READBACK_DIR)/*.log

.PHONY: handoff readback

VIEWS = $(addprefix $(VIEWS_DIR)/$(TOP),_SS.lib _FF.lib .lef _func.sdc _shift.sdc)

# picture of the routed layout
$(PNR_DIR)/route.png: $(FINAL_DEF) flow/final_image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PNR_KIT) FLOW_DIR=flow RESULTS_DIR=$(PNR_DIR) IMAGE=$@ \
	    openroad -no_init -no_splash -threads 4 -exit flow/final_image.tcl > $(PNR_DIR)/route_image.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/route_image.log; exit 1; }

cts: $(PNR_DIR)/7_cts.odb
global_route: $(PNR_DIR)/8_grt.odb
route: $(PNR_DIR)/9_route.odb
eco: $(PNR_DIR)/10_eco.odb
final: $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS)
views: $(VIEWS)
route_image: $(PNR_DIR)/route.png

.PHONY: cts global_route route eco final views route_image
