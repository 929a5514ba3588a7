# ============================================================================
# bluebottle_mcf_1600.sdc : functional constraints (ps, fF) from make views
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 625 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: no shift and no reset bypass.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# Port delays from the mean clock arrival: the 1.475 GHz grade's budgets
# scaled with the period (39.8% and 50.1% of it), since the neighbours run
# at the grade's clock
# ----------------------------------------------------------------------------

set_propagated_clock [get_clocks clk]
set outside [list -clock clk -reference_pin [get_pins {u_sched.g_entry[8].entry_q[39]$_DFF_P_/CLK}]]

# Hint stream from the adjacent unpacker
set_input_delay  {*}$outside -max 249 [get_ports {hint_tvalid hint_tdata[*] hint_tuser hint_tlast}]
set_input_delay  {*}$outside -min 0   [get_ports {hint_tvalid hint_tdata[*] hint_tuser hint_tlast}]
set_output_delay {*}$outside -max 249 [get_ports hint_tready]
set_output_delay {*}$outside -min 0   [get_ports hint_tready]

# Patch requests to the reference cache
set_output_delay {*}$outside -max 313 [get_ports {preq_valid preq_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports {preq_valid preq_data[*]}]
set_input_delay  {*}$outside -max 313 [get_ports preq_ready]
set_input_delay  {*}$outside -min 0   [get_ports preq_ready]

# Patches from the reference cache
set_input_delay  {*}$outside -max 313 [get_ports {patch_tvalid patch_tdata[*] patch_tuser[*] patch_tlast}]
set_input_delay  {*}$outside -min 0   [get_ports {patch_tvalid patch_tdata[*] patch_tuser[*] patch_tlast}]
set_output_delay {*}$outside -max 313 [get_ports patch_tready]
set_output_delay {*}$outside -min 0   [get_ports patch_tready]

# Results to the adjacent mode decision
set_output_delay {*}$outside -max 249 [get_ports {result_tvalid result_tdata[*] result_tlast}]
set_output_delay {*}$outside -min 0   [get_ports {result_tvalid result_tdata[*] result_tlast}]
set_input_delay  {*}$outside -max 249 [get_ports result_tready]
set_input_delay  {*}$outside -min 0   [get_ports result_tready]

# Reset and test ports
set_input_delay  {*}$outside -max 249 [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 249 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
