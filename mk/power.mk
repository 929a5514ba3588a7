# ============================================================================
# power.mk : power breakdown of the sign-off run
# ============================================================================

POWER_DIR          ?= build/signoff/power
POWER_NETLIST      ?= $(FLOW)/6_final.v
POWER_OUT          ?= build/power
POWER_TOLERANCE     = 0.1

.PHONY: power-breakdown signoff-power

# ----------------------------------------------------------------------------
# Breakdown of sign-off's power figure
# ----------------------------------------------------------------------------

# The folder is read as it stands, so a planted fault in its table is
# judged as planted.
power-breakdown:
	@mkdir -p $(POWER_OUT)
	@python3 scripts/power_breakdown.py $(POWER_DIR) --netlist $(POWER_NETLIST) \
	  --limits signoff/$(DESIGN_NAME).limits.toml --tolerance $(POWER_TOLERANCE) \
	  --csv $(POWER_OUT)/power_breakdown.csv

# Sign-off's power check alone, into the folder that the breakdown reads
signoff-power:
	signoff run $(SIGNOFF_CONFIG) --only power --out $(POWER_DIR)
