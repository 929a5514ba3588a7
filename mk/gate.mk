# ============================================================================
# gate.mk : CI gate on the routed layout
# ============================================================================

GATE_DIR           ?= build/gate
GATE_LAYOUT        ?= $(FLOW)/5_close.odb
GATE_DRC_REPORTS   ?= $(FLOW)/5_route_drc.rpt $(FLOW)/5_route_repair_drc.rpt $(FLOW)/5_close_hold_drc.rpt
GATE_MODE          ?= func
GATE_SDC           ?= constraints/$(GATE_MODE).sdc
GATE_PENDING       ?= signoff/pending
GATE_THREADS       ?= 4

# The gate reads the layout as it stands and never rebuilds it, so that a
# planted fault is judged as planted.
.PHONY: flow-gate
flow-gate: THREADS := $(GATE_THREADS)
flow-gate:
	@mkdir -p $(GATE_DIR)
	@status=0; \
	GATE_LAYOUT=$(GATE_LAYOUT) GATE_SDC=$(GATE_SDC) GATE_MODE=$(GATE_MODE) GATE_PENDING=$(GATE_PENDING) \
	GATE_DIR=$(GATE_DIR) GATE_DRC_REPORTS="$(GATE_DRC_REPORTS)" \
	  $(PNR_RUN) scripts/flow_gate.tcl > $(GATE_DIR)/gate.log 2>&1 || status=$$?; \
	grep -h "^flow_gate:" $(GATE_DIR)/gate.log || tail -5 $(GATE_DIR)/gate.log; \
	if [ $$status -ne 0 ] || ! tail -n 1 $(GATE_DIR)/gate.log | grep -q "^flow_gate: [0-9]* passed, 0 failed$$"; then \
	  echo "flow_gate: FAIL, see $(GATE_DIR)/gate.log"; exit 1; \
	fi
