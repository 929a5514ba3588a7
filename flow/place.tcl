# ============================================================================
# place.tcl : bit slices, spare cells, global and detailed placement
# ============================================================================

source flow/libraries.tcl
set run_dir $::env(RUN_DIR)

read_db $run_dir/1_floorplan.odb
source constraints/flow.sdc
source flow/layers.tcl

# ----------------------------------------------------------------------------
# Bit slices
# ----------------------------------------------------------------------------

if {[file exists flow/slices.tcl]} {
  source flow/slices.tcl
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set density $::env(PLACE_DENSITY)
set padding $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
global_placement -timing_driven -density $density -pad_left $padding -pad_right $padding

# Scan chains are stitched by location once cells have their first places,
# and the placement is then refined with the new links.
if {[file exists flow/scan_stitch.tcl]} {
  source flow/scan_stitch.tcl
  global_placement -timing_driven -density $density -pad_left $padding -pad_right $padding -incremental
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Clusters stand on legal sites, fixed from here on, and the legal
# placement moves the other cells off them.
if {[file exists flow/spares.tcl]} {
  source flow/spares.tcl
}

# ----------------------------------------------------------------------------
# Ports and electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
# The sign-off extraction reads slews a little above the flow's, so every
# repair of wires keeps 10% of each limit in hand.
buffer_ports -inputs -outputs

# Setup repair removes port buffers where it can, and sign-off wants a
# buffer between every port and its logic, so the port buffers are kept.
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
repair_design -slew_margin 10 -cap_margin 10
report_design_area

# ----------------------------------------------------------------------------
# Legal placement and setup repair before the tree
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and save
# ----------------------------------------------------------------------------

if {[info procs spare_reach] ne ""} {
  spare_reach "legal placement"
}
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_design_area
write_db  $run_dir/2_place.odb
write_def $run_dir/2_place.def
