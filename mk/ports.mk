# ============================================================================
# ports.mk : port path tables of a routed layout
# ============================================================================

# The layout is read as it stands and never rebuilt. The timer reads the
# finished DEF, with sign-off's own extraction of the grade's configuration.
PORT_LAYOUT        ?= $(LAYOUT)/6_final.def
PORT_SPEF_DIR      ?= build/signoff/$(GRADE_NAME)/parasitics
PORT_PATHS_DIR     ?= build/port_paths/$(GRADE_NAME)

# A hold cell is needed where hold at FF falls below the first without it,
# and an interface's worst input setup moves by at most the second between
# two runs that differ only in placement density. Release 1.3 set the hold
# limit at its +8.1 ps target; release 1.5 keeps +9.7 ps of hold in every
# mode, so a cell that holds a path between the two is needed.
PORT_HOLD_LIMIT     = 9.7
PORT_SWING_LIMIT    = 10

.PHONY: port-paths port-paths-compare scan-links hold-spare

# ----------------------------------------------------------------------------
# One run, one corner a session
# ----------------------------------------------------------------------------

$(PORT_PATHS_DIR)/%.tsv: FORCE
	@mkdir -p $(PORT_PATHS_DIR)
	@rm -f $@
	@PORT_CORNER=$* PORT_LAYOUT=$(PORT_LAYOUT) PORT_SPEF_DIR=$(PORT_SPEF_DIR) PORT_SDC=$(GRADE_FUNC_SDC) \
	  PORT_TABLE=$@ PORT_HOLD_LIMIT=$(PORT_HOLD_LIMIT) \
	  $(TIMER_RUN) flow/port_paths.tcl > $(PORT_PATHS_DIR)/$*.log 2>&1; \
	  code=$$?; line=$$(grep -h '^port_paths:' $(PORT_PATHS_DIR)/$*.log); \
	  if [ $$code -ne 0 ] || [ ! -s $@ ]; then \
	    echo "$${line:-port_paths: FAIL $*: no table, see $(PORT_PATHS_DIR)/$*.log}"; rm -f $@; exit 1; \
	  fi; \
	  echo "$$line"

port-paths: $(PORT_PATHS_DIR)/slow.tsv $(PORT_PATHS_DIR)/fast.tsv
	@python3 scripts/port_paths.py $(PORT_PATHS_DIR) --csv $(PORT_PATHS_DIR)/ports.csv \
	  --hold-limit $(PORT_HOLD_LIMIT)

# ----------------------------------------------------------------------------
# Input hold cells that sign-off's hold spares, for the close stage
# ----------------------------------------------------------------------------

# Written from the tables of make port-paths on sign-off's extraction of a
# build; HOLD_SPARE_SOURCE names that build in the list's header. The close
# stage takes the listed cells out, and sign-off's hold of the next build
# checks the list.
HOLD_SPARE_MARGIN   = 0.15
HOLD_SPARE_SOURCE  ?=

hold-spare:
	@test -n "$(HOLD_SPARE_SOURCE)" \
	  || { echo "hold_spare: FAIL give HOLD_SPARE_SOURCE, the build whose tables are read"; exit 1; }
	@python3 scripts/hold_spare.py $(PORT_PATHS_DIR) --hold-limit $(PORT_HOLD_LIMIT) --margin $(HOLD_SPARE_MARGIN) \
	  --source "$(HOLD_SPARE_SOURCE)" --output flow/hold_spare.txt

# ----------------------------------------------------------------------------
# Two runs of make port-paths, at one grade
# ----------------------------------------------------------------------------

port-paths-compare:
	@test -n "$(RUN_A)" && test -n "$(RUN_B)" \
	  || { echo "port_paths: FAIL give RUN_A and RUN_B, two folders of make port-paths"; exit 1; }
	@python3 scripts/port_paths.py $(RUN_A) $(RUN_B) --limit $(PORT_SWING_LIMIT) --hold-limit $(PORT_HOLD_LIMIT)

# ----------------------------------------------------------------------------
# Scan link delay cells, shift mode, one corner a session
# ----------------------------------------------------------------------------

# The delay cells of the hold margin round on scan inputs, each judged by
# sign-off's shift-mode hold at FF without it

SCAN_LINKS_DIR     ?= build/scan_links/$(GRADE_NAME)
SCAN_SDC            = constraints/shift$(GRADE_SUFFIX).sdc
SCAN_HOLD_LIMIT     = $(PORT_HOLD_LIMIT)

$(SCAN_LINKS_DIR)/%.tsv: FORCE
	@mkdir -p $(SCAN_LINKS_DIR)
	@rm -f $@
	@SCAN_CORNER=$* SCAN_LAYOUT=$(PORT_LAYOUT) SCAN_SPEF_DIR=$(PORT_SPEF_DIR) SCAN_SDC=$(SCAN_SDC) \
	  SCAN_TABLE=$@ SCAN_HOLD_LIMIT=$(SCAN_HOLD_LIMIT) \
	  $(TIMER_RUN) flow/scan_links.tcl > $(SCAN_LINKS_DIR)/$*.log 2>&1; \
	  code=$$?; line=$$(grep -h '^scan_links:' $(SCAN_LINKS_DIR)/$*.log); \
	  if [ $$code -ne 0 ] || [ ! -s $@ ]; then \
	    echo "$${line:-scan_links: FAIL $*: no table, see $(SCAN_LINKS_DIR)/$*.log}"; rm -f $@; exit 1; \
	  fi; \
	  echo "$$line"

scan-links: $(SCAN_LINKS_DIR)/slow.tsv $(SCAN_LINKS_DIR)/fast.tsv
	@python3 scripts/scan_links.py $(SCAN_LINKS_DIR) --hold-limit $(SCAN_HOLD_LIMIT)
