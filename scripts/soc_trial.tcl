# ============================================================================
# soc_trial.tcl : two macro instances placed in a trial top
# ============================================================================

set platform $::env(PLATFORM_DIR)
set work_dir $::env(SOC_DIR)

# ----------------------------------------------------------------------------
# Views as the SoC reads them
# ----------------------------------------------------------------------------

read_lef $work_dir/tech.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef views/bluebottle_mcf.lef
read_liberty views/bluebottle_mcf_slow.lib

read_verilog $work_dir/soc_top.v
link_design soc_top

# ----------------------------------------------------------------------------
# Die, rows and tracks
# ----------------------------------------------------------------------------

lassign $::env(SOC_DIE) die_width die_height
set margin 1.08
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

source flow/soc_place.tcl
place_bluebottle u_mcf0 {*}$::env(SOC_MCF0)
place_bluebottle u_mcf1 {*}$::env(SOC_MCF1)
write_def $::env(SOC_DEF)

# A quarter turn must be refused by the orientation rule and leave the
# instance where it stands.
set location [[[ord::get_db_block] findInst u_mcf1] getLocation]
if {[catch {place_bluebottle u_mcf1 {*}[lrange $::env(SOC_MCF1) 0 1] R90} message]} {
  puts "soc_trial: R90 refused ($message)"
} else {
  puts "soc_trial: R90 accepted"
}
if {[[[ord::get_db_block] findInst u_mcf1] getLocation] ne $location} {
  puts "soc_trial: R90 moved u_mcf1"
}
