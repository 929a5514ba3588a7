# ============================================================================
# verify.mk : simulation, sign-off and continuous integration targets
# ============================================================================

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
.PHONY: signoff-function signoff-early signoff-timing signoff signoff-checks print-signoff-config
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

signoff-early: $(FLOW)/2_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/2_place.def

signoff-timing:
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out $(SIGNOFF_OUT)/timing$(GRADE_SUFFIX)

# The layout is signed off once for each speed grade. Each grade's power
# check alone comes first, so that the whole run's planted fault in the power
# table finds a folder to plant it in. Then each grade's whole run, recorded
# in runs/signoff.csv under the configuration's name, and the project's own
# checks on the same layout: all of them under the 1.475 GHz grade, and again
# those that read the period or the constraints under the 1.6 GHz grade.
# Every check runs, whatever failed before it.
signoff: final gds views
	@status=0; \
	for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory signoff-power GRADE=$$grade || status=1; \
	done; \
	for grade in $(GRADES); do \
	  signoff run $$($(MAKE) -s --no-print-directory print-signoff-config GRADE=$$grade) --record $(SIGNOFF_FLAGS) \
	    || status=1; \
	done; \
	for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory -k signoff-checks GRADE=$$grade || status=1; \
	done; \
	exit $$status

# The release bars, each grade in turn
.PHONY: release
release:
	@status=0; \
	for grade in $(GRADES); do \
	  signoff run $$($(MAKE) -s --no-print-directory print-signoff-config GRADE=$$grade) --release $(SIGNOFF_FLAGS) \
	    || status=1; \
	done; \
	exit $$status

print-signoff-config:
	@echo $(SIGNOFF_CONFIG)

GRADE_CHECKS_1475 = checks bench-poppy bench-poppy-random power-breakdown sram-clock-activity sram-duty check-clock
GRADE_CHECKS_1600 = check-views check-sram-clocks power-breakdown sram-clock-activity check-spares check-clock

signoff-checks: $(GRADE_CHECKS_$(GRADE))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Each step runs even when an earlier one failed. A step that fails while
# signoff/pending lists its own check by name counts as pending, not passed.
TEST_STEPS := units bench bench-lanes2 bench-poppy signoff-function \
              final flow-gate flow-gate-shift equiv-synth equiv signoff-early \
              check-floorplan-placed check-floorplan check-slices check-slvt check-scan \
              check-turn-around check-sram-clocks check-sram-clocks-1600 views check-views \
              check-views-1600 check-soc-place check-spares

PENDING_KEY_check-floorplan        := check_floorplan
PENDING_KEY_check-floorplan-placed := check_floorplan

.PHONY: test flow-gate-shift check-floorplan-placed check-sram-clocks-1600 check-views-1600
test:
	@mkdir -p build/test; passed=0; failed=0; pending=0; \
	for step in $(TEST_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step > build/test/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$step"; \
	  else \
	    tail -15 build/test/$$step.log; \
	    key=$$(make -s --no-print-directory print-pending-key STEP=$$step); \
	    if [ -n "$$key" ] && grep -q "^$$key " signoff/pending; then \
	      pending=$$((pending + 1)); echo "PENDING $$step ($$key in signoff/pending)"; \
	    else \
	      failed=$$((failed + 1)); echo "FAIL $$step, see build/test/$$step.log"; \
	    fi; \
	  fi; \
	done; \
	echo "$$pending listed in signoff/pending"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

print-pending-key:
	@echo $(PENDING_KEY_$(STEP))

flow-gate-shift:
	@$(MAKE) --no-print-directory flow-gate GATE_MODE=shift GATE_SDC=constraints/shift.sdc

# The 1.6 GHz grade's own checks of the period and constraints
check-sram-clocks-1600 check-views-1600: check-%-1600:
	@$(MAKE) --no-print-directory check-$* GRADE=1600

check-floorplan-placed: $(FLOW)/2_place.def
	@$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$(FLOW)/2_place.def
