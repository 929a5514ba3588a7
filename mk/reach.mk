# ============================================================================
# reach.mk : setup slack shares of the routed layout by unit
# ============================================================================

REACH_DIR           = build/reach
REACH_DEF          ?= $(LAYOUT)/final/final.def
REACH_SPEF         ?= build/signoff/$(GRADE_NAME)/parasitics/SS.spef
REACH_REPORT        = $(REACH_DIR)/endpoints$(GRADE_SUFFIX).rpt
REACH_LOG           = $(LOGS)/setup_reach$(GRADE_SUFFIX).log
REACH_CSV           = $(REACH_DIR)/setup_reach$(GRADE_SUFFIX).csv

# A spare gate with its detour costs 25 to 35 ps at SS.
REACH_MARGINS       = 25 35 50

.PHONY: setup-reach

# The layout and sign-off's extraction are read as they stand and never
# rebuilt. The report is removed first, so that a failed session leaves none.
setup-reach: THREADS = 4
setup-reach:
	@mkdir -p $(REACH_DIR) $(LOGS)
	@rm -f $(REACH_REPORT) $(REACH_CSV)
	@REACH_DEF=$(REACH_DEF) REACH_SPEF=$(REACH_SPEF) REACH_SDC=$(GRADE_FUNC_SDC) REACH_REPORT=$(REACH_REPORT) \
	  $(TIMER_RUN) flow/setup_reach.tcl > $(REACH_LOG) 2>&1 \
	  || { grep -h "^\[ERROR\|^Error" $(REACH_LOG) | tail -3; echo "setup_reach: FAIL session, see $(REACH_LOG)"; exit 1; }
	@python3 scripts/setup_reach.py $(REACH_REPORT) --log $(REACH_LOG) --top rtl/bluebottle_mcf.sv \
	  --grade $(GRADE) --margins $(REACH_MARGINS) --csv $(REACH_CSV)
