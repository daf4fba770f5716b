SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTH = gatesyn tools/synth.tcl
SYNTH_SUMMARY = FLOW-040

EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
EQUIV = tclsh tools/equiv.tcl
EQUIV_SUMMARY = Verdict

ROUTER_VERSION := $(shell laypnr -version 2>/dev/null)
ROUTER = laypnr -no_splash -threads 4 -exit
ROUTER_SUMMARY = Violations left\|violations = 0\|Overflow:
IR_SUMMARY = Percentage drop

SIMULATOR_VERSION := $(shell poppy --version 2>/dev/null)
SIMULATOR = poppy

tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
