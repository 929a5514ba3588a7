# ============================================================================
# verify.mk : simulation, sign-off and continuous integration targets
# ============================================================================

SIGNOFF_CONFIG  := signoff/bluebottle_mcf.toml
SIGNOFF_OUT     := build/signoff
UNIT_BENCHES    := $(patsubst tests/unit/%_tb.sv,%,$(wildcard tests/unit/*_tb.sv))

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

.PHONY: units
units:
	@status=0; for unit in $(UNIT_BENCHES); do tests/unit/run.sh $$unit || status=1; done; exit $$status

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The function group needs only the sources, so CI runs it on every landing.
.PHONY: signoff-function signoff-early signoff-timing signoff signoff-checks
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

signoff-early: $(FLOW)/2_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/2_place.def

signoff-timing:
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out $(SIGNOFF_OUT)/timing

# The whole run, then the project's own checks on the same layout.
signoff: final gds
	signoff run $(SIGNOFF_CONFIG)
	$(MAKE) signoff-checks

signoff-checks: checks bench-poppy bench-poppy-random
