# ============================================================================
# flow.sdc : repair constraints for the layout flow (ps, fF)
# ============================================================================

# One layout serves both speed grades, so the flow closes the faster one:
# 625 ps with the 1.6 GHz grade's port budgets. The 1.475 GHz grade's
# constraints (func.sdc) then hold with 53 ps more on register paths, but
# only 26 ps more on patch and request port paths and 32 ps more on hint
# and result port paths, since their budgets scale with the period.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 625 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Boundary cells
# ----------------------------------------------------------------------------

# The block's timing views are written without the driving cell, which would
# otherwise count into every arc of the model.
if {![info exists ::no_driving_cell]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

# ----------------------------------------------------------------------------
# Port delays from the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
# Sign-off times one corner a session, from the register nearest the mean
# at that corner. Once the layout's wires are extracted, the flow names the
# slow corner's register for setup and the fast corner's for hold
# (::port_reference, from flow/port_reference.tcl), in place of one register
# for both corners.
if {[info exists ::port_reference]} {
  set outside     [list -clock clk -reference_pin [dict get $::port_reference slow]]
  set outside_min [list -clock clk -reference_pin [dict get $::port_reference fast]]
} else {
  set outside     [at_mean_arrival clk]
  set outside_min $outside
}

# Input hold is repaired and trimmed with 2.5 ps of allowance, so that the
# repair margin (HOLD_SLACK_MARGIN, 8.5 ps) leaves sign-off the block's 9.7 ps
# of hold on every input. The flow read input hold up to 2.3 ps above
# sign-off at the fast corner (0.8 ps at the median).
set input_hold_allowance -2.5

# Hint stream from the adjacent unpacker
set_input_delay  {*}$outside -max 249 [get_ports {hint_tvalid hint_tdata[*] hint_tuser hint_tlast}]
set_input_delay  {*}$outside_min -min $input_hold_allowance   [get_ports {hint_tvalid hint_tdata[*] hint_tuser hint_tlast}]
set_output_delay {*}$outside -max 249 [get_ports hint_tready]
set_output_delay {*}$outside_min -min 0   [get_ports hint_tready]

# Patch requests to the reference cache
set_output_delay {*}$outside -max 313 [get_ports {preq_valid preq_data[*]}]
set_output_delay {*}$outside_min -min 0   [get_ports {preq_valid preq_data[*]}]
set_input_delay  {*}$outside -max 313 [get_ports preq_ready]
set_input_delay  {*}$outside_min -min $input_hold_allowance   [get_ports preq_ready]

# Patches from the reference cache
set_input_delay  {*}$outside -max 313 [get_ports {patch_tvalid patch_tdata[*] patch_tuser[*] patch_tlast}]
set_input_delay  {*}$outside_min -min $input_hold_allowance   [get_ports {patch_tvalid patch_tdata[*] patch_tuser[*] patch_tlast}]
set_output_delay {*}$outside -max 313 [get_ports patch_tready]
set_output_delay {*}$outside_min -min 0   [get_ports patch_tready]

# Results to the adjacent mode decision
set_output_delay {*}$outside -max 249 [get_ports {result_tvalid result_tdata[*] result_tlast}]
set_output_delay {*}$outside_min -min 0   [get_ports {result_tvalid result_tdata[*] result_tlast}]
set_input_delay  {*}$outside -max 249 [get_ports result_tready]
set_input_delay  {*}$outside_min -min $input_hold_allowance   [get_ports result_tready]

# Reset and test ports
set_input_delay  {*}$outside -max 249 [get_ports {rst_n test_mode scan_in[*]}]
set_input_delay  {*}$outside_min -min $input_hold_allowance   [get_ports {rst_n test_mode scan_in[*]}]
set_output_delay {*}$outside -max 249 [get_ports {scan_out[*]}]
set_output_delay {*}$outside_min -min 0   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# scan_en and test_mode stay free here, unlike in the sign-off modes, so that
# the clock gates pass edges and the scan links get hold repair. scan_en keeps
# its shift budget: 4 ns from the tester and 14 cycles (8.75 ns, under the
# 10 ns shift period) to reach the scan flops and clock gates.
set_input_delay  {*}$outside -max 4000 [get_ports scan_en]
set_input_delay  {*}$outside_min -min $input_hold_allowance    [get_ports scan_en]
set_multicycle_path -setup 14 -from [get_ports scan_en]
set_multicycle_path -hold  13 -from [get_ports scan_en]
