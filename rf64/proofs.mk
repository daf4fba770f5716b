# the copy's rtl against release 1.4's, in two parts: the SRAM wrapper on two 64-word files against
# release 1.4's on the 128-word file, and the rest of the design with the wrapper compared at its pins
RTL_PROOF_DIR = $(BUILD)/eq_rtl
RTL_PROOF = tclsh tools/rtl_equiv.tcl
RTL_PROOF_VERSION = $(EQUIV_VERSION) $(SYNTH_VERSION)

# release 1.4's rtl in a copy of its own, with the bank pipeline's hunk of release 1.6's patch, which
# wires scan_en to the wrapper, so that the black boxes have the same pins in both designs
REFERENCE_SRC = $(RTL_PROOF_DIR)/reference
SRAM_PIN_PATCH = $(RTL_PROOF_DIR)/sram_pin.patch

$(SRAM_PIN_PATCH): lowpower/rtl.patch
	@mkdir -p $(@D)
	awk '/^diff / { keep = /hist_bank_pipe/ } keep' $< > $@
	grep -q '^+.*scan_en' $@

$(eval $(call patched_copy,$(REFERENCE_SRC),$(filter-out lowpower/rtl.patch rf64/rtl.patch,$(COMPACT_PATCHES)) \
    $(SRAM_PIN_PATCH)))

REFERENCE_RTL = $(patsubst $(COMPACT_SRC)/%,$(REFERENCE_SRC)/%,$(RTL))
$(REFERENCE_RTL): $(REFERENCE_SRC)/applied

# wrapper proof: the gates' and files' models one way, then the address split relation both ways
WRAPPER_REFERENCE = $(REFERENCE_SRC)/rtl/hist_sram.v sim/fakeregfile_128x64.v
WRAPPER_COPY = $(COMPACT_SRC)/rtl/hist_sram.v $(COMPACT_SRC)/rtl/clock_gate.v sim/fakeregfile_64x64.v \
    sim/ICGx1_ASAP7_75t_R.v
WRAPPER_INPUTS = $(WRAPPER_REFERENCE) $(WRAPPER_COPY) tools/rtl_equiv.tcl

$(RTL_PROOF_DIR)/wrapper/inputs.sha256: $(WRAPPER_INPUTS) FORCE
	$(call stamp,$(WRAPPER_INPUTS),$(RTL_PROOF_VERSION))

$(RTL_PROOF_DIR)/wrapper/passed: $(RTL_PROOF_DIR)/wrapper/inputs.sha256
	$(RTL_PROOF) halves $(@D)/run equal $(WRAPPER_REFERENCE) -- $(WRAPPER_COPY) > $(@D)/proof.log 2>&1 \
	    || { tail -n 20 $(@D)/proof.log; exit 1; }
	grep -h '$(EQUIV_SUMMARY)\|^rtl proof' $(@D)/proof.log
	cp $< $@

# top proof; the wrapper is a black box, and the copy's file gives its pins in both designs
TOP_REFERENCE = $(filter-out %/hist_sram.v,$(REFERENCE_RTL)) $(COMPACT_SRC)/rtl/hist_sram.v
TOP_COPY = $(RTL)
TOP_INPUTS = $(TOP_REFERENCE) $(TOP_COPY) tools/rtl_equiv.tcl

$(RTL_PROOF_DIR)/top/inputs.sha256: $(TOP_INPUTS) FORCE
	$(call stamp,$(TOP_INPUTS),$(RTL_PROOF_VERSION))

$(RTL_PROOF_DIR)/top/passed: $(RTL_PROOF_DIR)/top/inputs.sha256
	$(RTL_PROOF) top $(@D)/run equal $(TOP_REFERENCE) -- $(TOP_COPY) > $(@D)/proof.log 2>&1 \
	    || { tail -n 20 $(@D)/proof.log; exit 1; }
	grep -h '$(EQUIV_SUMMARY)\|^rtl proof' $(@D)/proof.log
	cp $< $@

# bad copies: the copy's rtl with one patch of tests/cases/rtl_proof_rf64, whose name says which
# proof must tell it apart. They run on every call.
RTL_PROOF_CASE_DIR = tests/cases/rtl_proof_rf64
RTL_PROOF_CASES = $(basename $(notdir $(wildcard $(RTL_PROOF_CASE_DIR)/*.patch)))

$(RTL_PROOF_DIR)/cases/%/applied: $(RTL_PROOF_CASE_DIR)/%.patch $(COMPACT_SRC)/applied FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(COMPACT_SRC)/rtl $(@D)/
	patch -s -p1 -d $(@D) < $<
	touch $@

$(RTL_PROOF_DIR)/cases/wrapper_%/told_apart: $(RTL_PROOF_DIR)/cases/wrapper_%/applied $(WRAPPER_REFERENCE) FORCE
	$(RTL_PROOF) halves $(@D)/run different $(WRAPPER_REFERENCE) -- $(subst $(COMPACT_SRC)/,$(@D)/,$(WRAPPER_COPY)) \
	    > $(@D)/proof.log 2>&1 || { tail -n 20 $(@D)/proof.log; exit 1; }
	grep -h '$(EQUIV_SUMMARY)\|^rtl proof' $(@D)/proof.log
	touch $@

$(RTL_PROOF_DIR)/cases/top_%/told_apart: $(RTL_PROOF_DIR)/cases/top_%/applied $(TOP_REFERENCE) FORCE
	$(RTL_PROOF) top $(@D)/run different $(TOP_REFERENCE) -- $(subst $(COMPACT_SRC)/,$(@D)/,$(TOP_COPY)) \
	    > $(@D)/proof.log 2>&1 || { tail -n 20 $(@D)/proof.log; exit 1; }
	grep -h '$(EQUIV_SUMMARY)\|^rtl proof' $(@D)/proof.log
	touch $@

rtl-proof-wrapper: $(RTL_PROOF_DIR)/wrapper/passed
rtl-proof-top: $(RTL_PROOF_DIR)/top/passed
rtl-proof: rtl-proof-wrapper rtl-proof-top
rtl-proof-cases: $(foreach case,$(RTL_PROOF_CASES),$(RTL_PROOF_DIR)/cases/$(case)/told_apart)

.PHONY: rtl-proof rtl-proof-wrapper rtl-proof-top rtl-proof-cases
