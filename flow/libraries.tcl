# ============================================================================
# libraries.tcl : kit views, corners and cell choice
# ============================================================================

set platform  $::env(PLATFORM_DIR)
set lib_dir   $platform/lib/NLDM
set macros    {fakeram7_64x256 fakeregfile_64x64}
set vts       {R L SL}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# ----------------------------------------------------------------------------
# Timing views: slow (SS, 0.63 V, 100 C) and fast (FF, 0.77 V, 25 C)
# ----------------------------------------------------------------------------

# The macros have one typical view, read into both corners. A session may
# load one corner alone through CORNERS.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach {corner tag} {slow SS fast FF} {
  if {$corner ni $corners} {
    continue
  }
  foreach vt $vts {
    set flavour [expr {$vt eq "SL" ? "SLVT" : "${vt}VT"}]
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
  }
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------

# Small xp cells crowd the pins, so they stay out. DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Hold repair alone may take the delay cells, so that no other repair puts a
# weak delay cell on a long wire as a buffer.
# Hold repair also resizes cells on the path, and once swapped a setup
# rebuffer driving 15 fF for a delay cell (190 ps at SS on a scan input in
# flow 5), so the setup repair's buffers are held while it runs.
proc repair_hold {} {
  set held [get_cells -quiet {rebuffer* split*}]
  if {[llength $held]} {
    set_dont_touch $held
  }
  unset_dont_use {HB*xp67_ASAP7*}
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  set_dont_use {HB*xp67_ASAP7*}
  if {[llength $held]} {
    unset_dont_touch $held
  }
}

# ----------------------------------------------------------------------------
# Wire values
# ----------------------------------------------------------------------------

source $platform/setRC.tcl
