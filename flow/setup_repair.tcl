# ============================================================================
# setup_repair.tcl : setup repair of a routed round, without hold cells
# ============================================================================

# Hold is repaired by the hold trim that follows, which also takes out the
# hold cells that the repair's own hold pass would leave on input paths.
if {![info exists setup_round_margin]} {
  set setup_round_margin $::env(SETUP_SLACK_MARGIN)
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_round_margin
repair_design -slew_margin 10 -cap_margin 10
