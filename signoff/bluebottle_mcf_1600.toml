# =============================================================================
# bluebottle_mcf_1600.toml : sign-off configuration of the 1.6 GHz grade
# =============================================================================

# The same layout as the 1.475 GHz grade (bluebottle_mcf.toml, under the
# locked limits), judged at 625 ps with the grade's own limits and
# constraints. Its report stands in build/signoff/bluebottle_mcf_1600 and its
# figures in runs/signoff.csv under its own name.
#
# =============================================================================

include  = ["signoff/bluebottle_mcf_1600.limits.toml", "signoff/power_sources.toml"]
name     = "bluebottle_mcf_1600"
design   = "design.json"
patience = 3

# The layout under judgement; -D flow=DIR points at a kept copy of a run.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/synth.v"
def   = "$flow/final/final.def"
gds   = "$flow/final/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func_1600.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_1600.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asserted asynchronously and released through the two-stage synchronizer"

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------

# The assertions' reset flags clear in scan shift. The top-level testbench
# holds scan_en at 0, and the unit benches raise each unit's test_enable.
[[coverage.exclude]]
module = "*"
text   = ["if (test_enable !== 1'b0) begin", "if (scan_en !== 1'b0) begin"]
reason = "simulation-only assertion flags that clear in scan shift, which the top-level testbench never enters; the unit benches shift each unit in mid-job"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

# Depth bits 15:0 of pixels 1 to 3. Pixel 0's are the configuration value.
[[allow]]
what   = "unread_input"
names  = ["hint_tdata[96]", "hint_tdata[97]", "hint_tdata[98]", "hint_tdata[99]", "hint_tdata[100]", "hint_tdata[101]", "hint_tdata[102]", "hint_tdata[103]", "hint_tdata[104]", "hint_tdata[105]", "hint_tdata[106]", "hint_tdata[107]", "hint_tdata[108]", "hint_tdata[109]", "hint_tdata[110]", "hint_tdata[111]", "hint_tdata[160]", "hint_tdata[161]", "hint_tdata[162]", "hint_tdata[163]", "hint_tdata[164]", "hint_tdata[165]", "hint_tdata[166]", "hint_tdata[167]", "hint_tdata[168]", "hint_tdata[169]", "hint_tdata[170]", "hint_tdata[171]", "hint_tdata[172]", "hint_tdata[173]", "hint_tdata[174]", "hint_tdata[175]", "hint_tdata[224]", "hint_tdata[225]", "hint_tdata[226]", "hint_tdata[227]", "hint_tdata[228]", "hint_tdata[229]", "hint_tdata[230]", "hint_tdata[231]", "hint_tdata[232]", "hint_tdata[233]", "hint_tdata[234]", "hint_tdata[235]", "hint_tdata[236]", "hint_tdata[237]", "hint_tdata[238]", "hint_tdata[239]"]
reason = "the weight uses depth[23:16] alone, and depth[15:0] of pixels 1 to 3 carries no configuration field"

# -----------------------------------------------------------------------------
# Release 1.2: power at the workload, from the power check (TT, mode func),
# at most release 1.1's energy a block with leakage held:
# (160 - 2.6) x 678 / 625 + 2.6 = 173 mW
# -----------------------------------------------------------------------------

[[goal]]
figure = "power_mw"
max    = 173.0

# The workload run of the bench, with its clock at the grade's period
[power]
workload = "+test=workload +seed=2 +period_ns=0.625"

# -----------------------------------------------------------------------------
# Own checks whose limits follow the period or the constraints, and the
# spare check, each seen to fail on a planted fault; the others are judged
# under bluebottle_mcf.toml
# -----------------------------------------------------------------------------

# The grade's power check's instance table cut after its first 100,000
# lines, as a run stopped while writing it would leave it.
[[fault]]
name    = "power_table_truncated"
build   = "head -n 100000 build/power/run_1600/power/instances.tsv > build/power/run_1600/instances.cut && mv build/power/run_1600/instances.cut build/power/run_1600/power/instances.tsv"
command = "make power-breakdown GRADE=1600"
says    = "power_breakdown: FAIL truncated table"
needs   = ["build/power/run_1600/report.json", "build/power/run_1600/power/instances.tsv", "build/flow/6_final.v"]

# One luma bank's write clock gate swapped for the smallest gate in the
# routed DEF, judged with the grade's constraints.
[[fault]]
name    = "sram_gate_undersized"
build   = '''sed -i 's/\(u_luma_queue.g_bank\\\[0\\\].u_bank.u_write_gate.u_icg\) ICGx4_ASAP7_75t_R/\1 ICGx1_ASAP7_75t_R/' build/flow/6_final.def'''
command = "make check-sram-clocks GRADE=1600"
says    = "sram_clocks: FAIL 6_final fast: 1 (u_luma_queue.g_bank\\[0\\].u_bank.u_ram/wclk leads by"
needs   = ["build/flow/6_final.def", "build/flow/6_final.spef"]

# One hint input register's clock pin moved onto the clock port's net,
# judged with the grade's extraction and constraints.
[[fault]]
name    = "port_register_clock_moved"
build   = '''sed -i -e 's/ ( u_hint_in[.]boundary_data\\\[0\\\][$]_DFF_P_ CLK )//' -e 's/^\(    - clk ( PIN clk )\)/\1 ( u_hint_in.boundary_data\\[0\\]$_DFF_P_ CLK )/' build/flow/6_final.def'''
command = "make check-clock GRADE=1600"
says    = "clock_check: FAIL u_hint_in.boundary_data[0]$_DFF_P_/CLK"
needs   = ["build/flow/6_final.def", "build/flow/6_final.spef"]

# The result column's second trunk cell swapped for a BUFx4 in the routed
# DEF: its tap comes late, and the taps are no longer equal.
[[fault]]
name    = "trunk_cell_undersized"
build   = "sed -i 's/\\(- clock_trunk_result_1\\) [A-Za-z0-9_]*/\\1 BUFx4_ASAP7_75t_SL/' build/flow/6_final.def"
command = "make check-clock"
says    = "clock_check: FAIL trunk taps"
needs   = ["build/flow/6_final.def", "build/flow/6_final.spef"]

# The fast view with its late clock-to-output arcs derated early, as a view
# derated early on every arc has them.
[[fault]]
name    = "timing_view_one_sided"
build   = '''awk '/timing\(\)/{late=0} /timing_type : rising_edge;/{late=1} /sdf_cond/{late=0} /^ *cell_(rise|fall)\(/{scale=late} /^ *}/{scale=0} scale && /"/{text=""; rest=$0; while (match(rest, /-?[0-9.]+/)) {text=text substr(rest, 1, RSTART-1) sprintf("%.2f", substr(rest, RSTART, RLENGTH)*0.95/1.05); rest=substr(rest, RSTART+RLENGTH)} $0=text rest} {print}' build/flow/final/bluebottle_mcf_fast.lib > build/flow/final/one_sided.lib && mv build/flow/final/one_sided.lib build/flow/final/bluebottle_mcf_fast.lib'''
command = "make check-views GRADE=1600"
says    = "check_views: FAIL liberty_fast: 1 (426 of 426 clock-to-output max arcs off the layout's by more than 2.0 ps)"
needs   = ["build/flow/6_final.def", "build/flow/final/bluebottle_mcf.lef", "build/flow/final/bluebottle_mcf_slow.lib",
           "build/flow/final/bluebottle_mcf_fast.lib", "build/flow/final/bluebottle_mcf_slow_arcs.tsv",
           "build/flow/final/bluebottle_mcf_fast_arcs.tsv", "build/flow/final/bluebottle_mcf_1600.sdc",
           "build/flow/final/bluebottle_mcf.v", "build/flow/final/bluebottle_mcf.spef"]

# The spare check on three planted faults: one spare a site east of its
# place at placement, one spare input cut from its cluster's low net, and
# one spare flop appended to a scan chain.
[[fault]]
name    = "spare_moved"
build   = '''awk '$2 == "spare_0_0_inv0" { for (i = 3; i < NF; i++) if ($i == "FIXED") $(i + 2) += 54 } { print }' build/flow/6_final.def > build/flow/moved.def && mv build/flow/moved.def build/flow/6_final.def'''
command = "make check-spares"
says    = "check_spares: FAIL places: 1 (spare_0_0_inv0 at ("
needs   = ["build/flow/6_final.def", "build/flow/2_place.def", "build/flow/scan_chains.txt", "build/flow/slices.txt"]

[[fault]]
name    = "spare_input_open"
build   = "sed -i '0,/ ( spare_0_0_nand0 A )/s///' build/flow/6_final.def"
command = "make check-spares"
says    = "check_spares: FAIL ties: 1 (spare_0_0_nand0 A open)"
needs   = ["build/flow/6_final.def", "build/flow/2_place.def", "build/flow/scan_chains.txt", "build/flow/slices.txt"]

[[fault]]
name    = "spare_flop_chained"
build   = "echo '0 1038 spare_0_0_flop0 0 0' >> build/flow/scan_chains.txt"
command = "make check-spares"
says    = "check_spares: FAIL chains: 1 (spare_0_0_flop0 in chain 0 at 1038)"
needs   = ["build/flow/6_final.def", "build/flow/2_place.def", "build/flow/scan_chains.txt", "build/flow/slices.txt"]

# -----------------------------------------------------------------------------
# Hand-off views of the grade, committed by make update-views
# -----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/bluebottle_mcf_1600.sdc"
built     = "$flow/final/bluebottle_mcf_1600.sdc"
