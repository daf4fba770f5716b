PNR_DIR = $(BUILD)/pnr
PNR_KIT = $(FLOW_HOME)/platforms/asap7
PNR_SDC = $(FUNC_SDC)
PNR_COMMON = flow/kit.tcl flow/checks.tcl flow/settings.tcl $(FLOW_SETTINGS) $(filter-out $(PNR_SDC),$(SDC_INPUTS))
PNR_ENV = PLATFORM_DIR=$(PNR_KIT) FLOW_DIR=flow RESULTS_DIR=$(PNR_DIR) \
    NETLIST=$(SYNTH_NETLIST) SDC_FILES="$(PNR_SDC)" FLOW_SETTINGS="$(FLOW_SETTINGS)"

# each stage reads the database of the one before and writes its own, with a DEF beside it.
# $(1) stage name, $(2) script, $(3) inputs besides the common scripts
define pnr_stage
$(PNR_DIR)/$(1).sha256: $(3) $(PNR_COMMON) flow/$(2).tcl FORCE
	$$(call stamp,$(3) $(PNR_COMMON) flow/$(2).tcl,$$(ROUTER_VERSION) $$(PNR_KIT))

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).sha256
	$$(PNR_ENV) $$(ROUTER) flow/$(2).tcl > $(PNR_DIR)/$(1).log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/$(1).log; exit 1; }
	@grep -h 'start utilization\|^swapped\|scan flops in\|^worst slack' $(PNR_DIR)/$(1).log || true

$(PNR_DIR)/$(1).def: $(PNR_DIR)/$(1).odb
endef

$(eval $(call pnr_stage,1_floorplan,floorplan,$(SYNTH_NETLIST) $(PNR_SDC) flow/padding.tcl flow/halos.tcl flow/scan.tcl $(PIN_TABLE)))
$(eval $(call pnr_stage,2_pdn,pdn,$(PNR_DIR)/1_floorplan.odb))
$(eval $(call pnr_stage,3_scan_swap,scan_swap,$(PNR_DIR)/2_pdn.odb flow/scan.tcl flow/spares.tcl flow/padding.tcl flow/halos.tcl))
$(eval $(call pnr_stage,4_global_place,global_place,$(PNR_DIR)/3_scan_swap.odb $(PNR_SDC) flow/padding.tcl))
$(eval $(call pnr_stage,5_scan_stitch,scan_stitch,$(PNR_DIR)/4_global_place.odb flow/scan.tcl))
$(eval $(call pnr_stage,6_detail_place,detail_place,$(PNR_DIR)/5_scan_stitch.odb $(PNR_SDC) flow/padding.tcl))

# the flow in CI ends with the stitched global placement
PLACE_DEF = $(PNR_DIR)/5_scan_stitch.def
PLACE_NETLIST = $(PNR_DIR)/5_scan_stitch.v
DETAIL_DEF = $(PNR_DIR)/6_detail_place.def
DETAIL_NETLIST = $(PNR_DIR)/6_detail_place.v
$(PLACE_NETLIST): $(PNR_DIR)/5_scan_stitch.odb
$(DETAIL_NETLIST): $(PNR_DIR)/6_detail_place.odb

# the project's floorplan and scan check on the placed design
FLOORPLAN_CHECK_INPUTS = $(PNR_DIR)/3_scan_swap.def $(PLACE_DEF) flow/settings.tcl $(FLOW_SETTINGS) scripts/check_floorplan
FLOORPLAN_CHECK_KIT = --lef $(PNR_KIT)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,--lef $(PNR_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    --lef $(PNR_KIT)/lef/$(SRAM_CELL).lef

$(PNR_DIR)/floorplan_check.sha256: $(FLOORPLAN_CHECK_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_CHECK_INPUTS),$(FLOORPLAN_CHECK_KIT))

$(PNR_DIR)/floorplan_check.passed: $(PNR_DIR)/floorplan_check.sha256
	python3 scripts/check_floorplan --start $(PNR_DIR)/3_scan_swap.def --placed $(PLACE_DEF) \
	    --settings flow/settings.tcl $(addprefix --settings ,$(FLOW_SETTINGS)) $(FLOORPLAN_CHECK_KIT) \
	    --report $(PNR_DIR)/floorplan_check.rpt
	cp $< $@

# layout picture of the placed design
$(PNR_DIR)/place.png: $(DETAIL_DEF) flow/image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PNR_KIT) FLOW_DIR=flow RESULTS_DIR=$(PNR_DIR) IMAGE=$@ \
	    openroad -no_init -no_splash -threads 4 -exit flow/image.tcl > $(PNR_DIR)/image.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/image.log; exit 1; }

floorplan: $(PNR_DIR)/3_scan_swap.odb
place_global: $(PLACE_DEF)
place: $(DETAIL_DEF)
place_image: $(PNR_DIR)/place.png
check_floorplan: $(PNR_DIR)/floorplan_check.passed

# CI holds the placed design to the floorplan and scan targets before its early sign-off run
early: $(PNR_DIR)/floorplan_check.passed

.PHONY: floorplan place_global place place_image check_floorplan
