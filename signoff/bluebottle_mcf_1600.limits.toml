# =============================================================================
# bluebottle_mcf_1600.limits.toml : sign-off limits of the 1.6 GHz grade,
# written from the specification's release 1.2 section; the locked limits of
# the 1.475 GHz grade with the period, the port budgets and the macros'
# power scaled to 625 ps
# =============================================================================

kind = "block"
kit  = "asap7"

# Ceiling on synthesized cells: twice the planned 80,000
cells = 160000

[limits]
ir_drop_pct = 3

# Signals on M1 to M7; M8 and M9 carry the SoC grid
[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# Macro power assumed for static IR drop (estimates): power per access, so
# the 1.475 GHz grade's 2.5 and 1.2 mW scale with the clock (x 678 / 625)
[power]
macro_mw = { fakeram7_64x256 = 2.71, fakeregfile_64x64 = 1.30 }

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

# Scan shift at 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

# Functional clock at 1.6 GHz
[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 0.625
uncertainty_ns = [0.008, 0.020]

# -----------------------------------------------------------------------------
# Port budgets, functional mode: 39.8% and 50.1% of the period, as in the
# 1.475 GHz grade, since the neighbours run at the grade's clock
# -----------------------------------------------------------------------------

# Hint stream from the adjacent unpacker
[[timing.port]]
name      = "hint_*"
modes     = ["func"]
input_ns  = [0.0, 0.249]
output_ns = [0.0, 0.249]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Patch requests to the reference cache
[[timing.port]]
name      = "preq_*"
modes     = ["func"]
input_ns  = [0.0, 0.313]
output_ns = [0.0, 0.313]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Patches from the reference cache
[[timing.port]]
name      = "patch_*"
modes     = ["func"]
input_ns  = [0.0, 0.313]
output_ns = [0.0, 0.313]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Results to the adjacent mode decision
[[timing.port]]
name      = "result_*"
modes     = ["func"]
input_ns  = [0.0, 0.249]
output_ns = [0.0, 0.249]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Clock, reset and test ports
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.249]
output_ns = [0.0, 0.249]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# -----------------------------------------------------------------------------
# Port budgets, scan shift: 40% of the shift period for the tester
# -----------------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# -----------------------------------------------------------------------------
# Throughput: one block per 256 / PIXEL_LANES cycles, from the workload run's
# FIGURE cycles_per_block and FIGURE pixel_lanes lines
# -----------------------------------------------------------------------------

[[goal]]
figure = "block_interval_x_lanes"
value  = "bench_cycles_per_block * bench_pixel_lanes"
max    = 256.0

# -----------------------------------------------------------------------------
# Outline at RTL freeze: 317.52 x 158.76 um bounding box of the notched die
# (63% starting utilization of the L shape on the frozen netlist)
# -----------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 50409.5
