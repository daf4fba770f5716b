# four-state runs of the reset and scan checks, without cell timing
CHECKS_SIM = $(SIMULATOR) sim -nospecify --threads 4 --seed 1
checks_simulate = $(CHECKS_SIM) $(1) --top $(2)

# two-state run from a random start of the module named in $(3), so that every net holds a level
checks_simulate_random = $(CHECKS_SIM) --two-state=random:1 --two-state-module $(3) $(1) --top $(2)
