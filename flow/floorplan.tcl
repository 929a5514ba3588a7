# ============================================================================
# floorplan.tcl : notched outline, macros, pins and power grid
# ============================================================================

source flow/libraries.tcl
set run_dir $::env(RUN_DIR)

read_verilog $run_dir/synth/synth.v
link_design bluebottle_mcf
source constraints/flow.sdc

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# A 2:1 rectangle less a north-east notch of 35% of the width by 45% of the
# height, at 63% utilization of the L shape by cells and macros.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set l_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set fitted_height [expr {sqrt($l_area / (2.0 * 0.8425))}]
puts [format "Outline: cells %.0f um2, macros %.0f um2, L shape %.0f um2, height %.2f um" \
  $cell_area $macro_area $l_area $fitted_height]

set row_height 0.270
set site_width 0.054
if {[info exists ::env(DIE_HEIGHT)] && $::env(DIE_HEIGHT) ne ""} {
  set die_height $::env(DIE_HEIGHT)
} else {
  set die_height [expr {round($fitted_height / $row_height) * $row_height}]
}
set die_width   [expr {round(2.0 * $die_height / $site_width) * $site_width}]
set notch_x     [expr {round(0.65 * $die_width / $site_width) * $site_width}]
set notch_y     [expr {round(0.55 * $die_height / $row_height) * $row_height}]
set margin      1.080

set die_outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y \
  $notch_x $die_height 0 $die_height]
set core_outline [list $margin $margin \
  [expr {$die_width - $margin}] $margin \
  [expr {$die_width - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$die_height - $margin}] \
  $margin [expr {$die_height - $margin}]]
puts [format "Outline: die %.3f x %.3f um, notch from x %.3f and y %.3f" \
  $die_width $die_height $notch_x $notch_y]

initialize_floorplan -die_area $die_outline -core_area $core_outline -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros, pins and taps
# ----------------------------------------------------------------------------

source flow/macros.tcl
source flow/pins.tcl

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

if {[file exists flow/scan_swap.tcl]} {
  source flow/scan_swap.tcl
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source flow/grid.tcl

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

report_design_area
write_db  $run_dir/1_floorplan.odb
write_def $run_dir/1_floorplan.def
