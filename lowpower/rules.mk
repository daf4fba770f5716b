# the compact part's checks: design file, pin table, proofs of the netlists, spares, abstract
include compact/rules.mk

# the copy's rtl against release 1.4's
include lowpower/proofs.mk

signoff-lowpower: design-file rtl-proof final checks check-spares-routed handoff check_floorplan equiv-synth equiv \
    equiv-routed pin-table abstract-own
	scripts/vt_share $(FINAL_DEF)
	signoff run $(CONFIG) $(SIGNOFF_ARGS)

.PHONY: signoff-lowpower
