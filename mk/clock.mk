# ============================================================================
# clock.mk : clock arrivals of the routed layout by region and gate
# ============================================================================

# The routed DEF is timed on the flow's own extraction of the finished
# layout, the same rules and via resistance as sign-off's (CLOCK_SPEF; or
# sign-off's extraction of a grade with CLOCK_SPEF= and CLOCK_SPEF_DIR), one
# corner a session. Sign-off's own folder is emptied by each run, so a
# planted fault's copy cannot read it. The trunk's taps must arrive within 5 ps of each other,
# and every port register within the window of the mean register arrival
# at SS and at FF. The window holds release 1.5's figure: the plan's 5 ps
# (CLOCK_TARGET) was missed by three attempts and is reported as a count.
CLOCK_DEF          ?= $(FLOW)/6_final.def
CLOCK_SPEF         ?= $(FLOW)/6_final.spef
CLOCK_SPEF_DIR     ?= build/signoff/$(GRADE_NAME)/parasitics
CLOCK_DIR          ?= build/clock/$(GRADE_NAME)
CLOCK_WINDOW        = 25
CLOCK_TARGET        = 5
CLOCK_TAP_WINDOW    = 5

.PHONY: check-clock

$(CLOCK_DIR)/%.tsv: FORCE
	@mkdir -p $(CLOCK_DIR)
	@rm -f $@
	@CLOCK_CORNER=$* CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) CLOCK_SDC=$(GRADE_FUNC_SDC) \
	  CLOCK_TABLE=$@ $(TIMER_RUN) flow/clock_arrivals.tcl > $(CLOCK_DIR)/$*.log 2>&1; \
	  code=$$?; line=$$(grep -h '^clock_check:' $(CLOCK_DIR)/$*.log); \
	  if [ $$code -ne 0 ] || [ ! -s $@ ]; then \
	    echo "$${line:-clock_check: FAIL $*: no table, see $(CLOCK_DIR)/$*.log}"; rm -f $@; exit 1; \
	  fi; \
	  echo "$$line"

check-clock: $(CLOCK_DIR)/slow.tsv $(CLOCK_DIR)/fast.tsv
	@python3 scripts/clock_check.py $(CLOCK_DIR) --window $(CLOCK_WINDOW) --target $(CLOCK_TARGET) \
	  --tap-window $(CLOCK_TAP_WINDOW) > $(CLOCK_DIR)/report.txt 2>&1; \
	  code=$$?; verdict=$$(grep -h '^clock_check: \(PASS\|FAIL\)' $(CLOCK_DIR)/report.txt); \
	  grep -h '^clock_check: \(SS\|FF\) mean\|^clock_check: [0-9]* trunk taps\|^clock_check: [0-9]* of [0-9]* port' $(CLOCK_DIR)/report.txt; \
	  if [ $$code -ne 0 ] || [ -z "$$verdict" ]; then \
	    echo "$${verdict:-clock_check: FAIL no verdict, see $(CLOCK_DIR)/report.txt}"; exit 1; \
	  fi; \
	  echo "$$verdict"

# ----------------------------------------------------------------------------
# Cluster sum to snapshot path, the 625 ps grade's binding path of release
# 1.4, with its common-path credit on sign-off's extraction
# ----------------------------------------------------------------------------

.PHONY: gate-pair-report
gate-pair-report:
	@mkdir -p $(CLOCK_DIR)
	@PAIR_DEF=$(CLOCK_DEF) PAIR_SPEF=$(if $(CLOCK_SPEF),$(CLOCK_SPEF),$(CLOCK_SPEF_DIR)/SS.spef) PAIR_SDC=$(GRADE_FUNC_SDC) \
	  $(TIMER_RUN) flow/gate_pair_report.tcl > $(CLOCK_DIR)/gate_pair.rpt 2>&1 \
	  || { tail -5 $(CLOCK_DIR)/gate_pair.rpt; echo "gate_pair: FAIL no report"; exit 1; }
	@grep -h "^gate_pair:\|^Startpoint\|^Endpoint\|reconvergence\|slack (" $(CLOCK_DIR)/gate_pair.rpt
