# ============================================================================
# scan_shift.mk : simulator command for the scan shift test
# ============================================================================

SCAN_SHIFT_THREADS ?= 4

# The netlist runs from X in zero delay, so the kit's timing checks are off.
# $(1) is the file list, $(2) the chain order, $(3) the netlist's scan flops.
SCAN_SHIFT_RUN      = $(SIM) sim -nospecify --threads $(SCAN_SHIFT_THREADS) --top scan_shift_tb -f $(1) +chains=$(2) \
                      +flops=$(3)
