# ============================================================================
# grid.tcl : power grid from M1 rails to M7 supply pins
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M7 straps are the block's supply pins, where the SoC grid's M8 straps land.
# Nothing is drawn on M8 or M9.
define_pdn_grid -name core -voltage_domains CORE -pins M7

# The M6 straps take the next width of the M6 width table, 0.416 um, for the
# luma banks' current on its way across to the M7 straps. The 18 nm rails
# carry each cell's current along the row to the nearest M5 strap, and at
# 625 ps that rail segment set the peak drop (3.08% on VDD at 159 mW in
# flow C, beside a group of large repair buffers), so the M5 straps stand
# 2.7 um apart, a quarter of the M7 pitch, which halves the longest rail
# segment and doubles the rail vias.
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.096 -pitch 5.400  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.800 -offset 2.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default V6 arrays stand 34 nm apart where the rules want 45, so the cuts
# get an explicit pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The luma register files draw about 9 mW each on 8 x 28 um, and the one
# core M5 strap over each bank carried all of it, so they get M5 straps of
# their own at a quarter of the core pitch. The core's M6 and M7 straps stay
# over them, since M6 straps of this grid stop short of the M7 straps.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe  -grid register_files -layer M5 -width 0.120 -spacing 0.072 -pitch 1.350 -offset 0.600
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

# The other macros' supply pins run on M4 and meet the core's M5 straps above
# them.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
