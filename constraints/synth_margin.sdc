# ============================================================================
# synth_margin.sdc : setup margin that synthesis alone takes (ps)
# ============================================================================

# Synthesis reads this file after flow.sdc. Its estimate of the layout came
# out 40 to 60 ps optimistic on the adder and compare paths of release 1.1
# (sign-off's re-timing of flow 26 at 625 ps), and it maps a path that it
# believes met into slow ripple forms that the layout's repair can resize
# but not restructure. So synthesis aims 50 ps inside the period, and the
# SAD array's adder stages, which sit behind 150 um of lane-input wire at
# the notch's corner, 470 ps from their registers' clock.
set_clock_uncertainty -setup 70 [get_clocks clk]
set_max_delay 470 -to [get_cells {u_sad_array.*quad_sum_q* u_sad_array.*quad_carry_q* u_sad_array.*partial_sum_q* u_sad_array.running_sum_q*}]
