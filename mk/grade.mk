# ============================================================================
# grade.mk : the speed grade that sign-off and own checks judge
# ============================================================================

# One layout carries two speed grades. GRADE picks the configuration, the
# functional constraints and the period that the grade's checks read.
GRADE              ?= 1475
GRADES              = 1475 1600

ifeq ($(GRADE),1475)
GRADE_NAME          = $(DESIGN_NAME)
GRADE_SUFFIX        =
GRADE_PERIOD        = 678
GRADE_FUNC_SDC      = constraints/func.sdc
else ifeq ($(GRADE),1600)
GRADE_NAME          = $(DESIGN_NAME)_1600
GRADE_SUFFIX        = _1600
GRADE_PERIOD        = 625
GRADE_FUNC_SDC      = constraints/func_1600.sdc
else
$(error GRADE is 1475 or 1600, not $(GRADE))
endif

SIGNOFF_CONFIG      = signoff/$(GRADE_NAME).toml
SIGNOFF_LIMITS      = signoff/$(GRADE_NAME).limits.toml
