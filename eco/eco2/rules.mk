# the change on the released grade's routed database: the nets of the gate table traced in the
# released netlist, then the stage, which starts only once the released layout matches its checksum
ECO2_TABLE = eco/eco2/gates.tsv
ECO2_EDITS = $(PNR_DIR)/edits.tcl
ECO2_TRACE_INPUTS = $(GRADE_PNR)/final.v $(GRADE_PNR)/final.def $(ECO2_TABLE) eco/eco2/trace.py eco/cones.py

$(PNR_DIR)/trace.sha256: $(ECO2_TRACE_INPUTS) FORCE
	$(call stamp,$(ECO2_TRACE_INPUTS),)

$(ECO2_EDITS): $(PNR_DIR)/trace.sha256
	$(PYTHON) eco/eco2/trace.py --netlist $(GRADE_PNR)/final.v --def $(GRADE_PNR)/final.def --table $(ECO2_TABLE) \
	    --top $(TOP) --liberty-dir $(PNR_KIT)/lib/NLDM --tcl $@ --report $(PNR_DIR)/trace.rpt > /dev/null \
	    || { cat $(PNR_DIR)/trace.rpt; exit 1; }
	grep -h '^term\|^pass check\|^nets touched\|^TRACE' $(PNR_DIR)/trace.rpt

trace: $(ECO2_EDITS)

# timing of the nets read, on the released database, one corner and mode to a session
ESTIMATE_DIR = $(BUILD)/estimate

estimate: $(ECO2_EDITS) $(GRADE_PNR)/final.odb $(GRADE_PNR)/final.spef eco/eco2/estimate.tcl
	@mkdir -p $(ESTIMATE_DIR)
	for corner in slow fast; do \
	  for mode in func shift; do \
	    $(PNR_ENV) SHIFT_SDC_FILES=$(SHIFT_SDC) CORNERS=$$corner MODES=$$mode ECO_START=$(GRADE_PNR)/final.odb \
	        ECO_SPEF=$(GRADE_PNR)/final.spef ECO_EDITS=$(ECO2_EDITS) $(ROUTER) eco/eco2/estimate.tcl \
	        > $(ESTIMATE_DIR)/$${corner}_$$mode.log 2>&1 || { tail -n 20 $(ESTIMATE_DIR)/$${corner}_$$mode.log; exit 1; }; \
	    grep -h '^estimate' $(ESTIMATE_DIR)/$${corner}_$$mode.log; \
	  done; \
	done

.PHONY: trace estimate
