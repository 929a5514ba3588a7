# =============================================================================
# bluebottle_mcf.toml : sign-off configuration of the macro
# =============================================================================

include  = ["signoff/bluebottle_mcf.limits.toml", "signoff/power_sources.toml"]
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
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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
# Release 1.1: power at the workload, from the power check (TT, mode func)
# -----------------------------------------------------------------------------

[[goal]]
figure = "power_mw"
max    = 160.0

# -----------------------------------------------------------------------------
# Own checks, each seen to fail on a planted fault
# -----------------------------------------------------------------------------

[[fault]]
name    = "scan_link_tied_low"
build   = '''sed -i "0,/[.]SI(/s/[.]SI([^)]*)/.SI(1'b0)/" build/flow/6_final.v'''
command = "make check-scan"
says    = "scan_shift: FAIL 1 of 16 chains"
needs   = ["build/flow/6_final.v", "build/flow/scan_chains.txt"]

[[fault]]
name    = "slice_register_moved"
build   = '''sed -i '0,/align_q.*FIXED ( /s/FIXED ( \([0-9]*\) /FIXED ( 1\1 /' build/flow/6_final.def'''
command = "make check-slices"
says    = "check_slices: FAIL"
needs   = ["build/flow/6_final.def", "build/flow/slices.txt"]

[[fault]]
name    = "netlist_all_slvt"
build   = "sed -i 's/_ASAP7_75t_R /_ASAP7_75t_SL /g' build/flow/6_final.v"
command = "make check-slvt"
says    = "slvt_share: FAIL"
needs   = ["build/flow/6_final.v"]

[[fault]]
name    = "abstract_shape_in_notch"
build   = '''sed -i '0,/^    LAYER M1 ;/s//    LAYER M4 ;\n      RECT  210 90 220 100 ;\n    LAYER M1 ;/' build/flow/final/bluebottle_mcf.lef'''
command = "make check-views"
says    = "check_views: FAIL lef: 1 (1 obstructions on M4 in the notch)"
needs   = ["build/flow/6_final.def", "build/flow/final/bluebottle_mcf.lef", "build/flow/final/bluebottle_mcf_slow.lib",
           "build/flow/final/bluebottle_mcf_fast.lib", "build/flow/final/bluebottle_mcf_slow_arcs.tsv",
           "build/flow/final/bluebottle_mcf_fast_arcs.tsv", "build/flow/final/bluebottle_mcf.sdc",
           "build/flow/final/bluebottle_mcf.v", "build/flow/final/bluebottle_mcf.spef"]

[[fault]]
name    = "timing_view_setup_arc_lost"
build   = "sed -i '0,/timing_type : setup_rising;/s//timing_type : hold_rising;/' build/flow/final/bluebottle_mcf_fast.lib"
command = "make check-views"
says    = "check_views: FAIL liberty_fast: 1 (1 ports without their arcs (hint_tlast))"
needs   = ["build/flow/6_final.def", "build/flow/final/bluebottle_mcf.lef", "build/flow/final/bluebottle_mcf_slow.lib",
           "build/flow/final/bluebottle_mcf_fast.lib", "build/flow/final/bluebottle_mcf_slow_arcs.tsv",
           "build/flow/final/bluebottle_mcf_fast_arcs.tsv", "build/flow/final/bluebottle_mcf.sdc",
           "build/flow/final/bluebottle_mcf.v", "build/flow/final/bluebottle_mcf.spef"]

# The workload trace with every refine_in change moved 2,034 ps (three
# cycles) later, so that each turn-around reads 11 cycles.
[[fault]]
name    = "refine_three_cycles_late"
build   = '''make build/tb/trace/workload.vcd && awk '/ refine_in /{code=$4} /^#/{print; time=substr($0,2); if (time in late) print late[time]; next} code!="" && time>0 && substr($0,2)==code {late[time+2034]=$0; next} {print}' build/tb/trace/workload.vcd > build/tb/trace/late.vcd && mv build/tb/trace/late.vcd build/tb/trace/workload.vcd'''
command = "make check-turn-around"
says    = "turn_around: FAIL longest 11 cycles"

# The SoC placement script without its snap: the trial's origins, (10, 10)
# and (350, 10) um, then reach the layout as given, off the M4 and M5 tracks.
[[fault]]
name    = "soc_place_snap_skipped"
build   = "sed -i 's/% .pitch == 0/% 1 == 0/' flow/soc_place.tcl"
command = "make check-soc-place"
says    = "check_soc_place: FAIL tracks: 2 (1016 of 1016 pins of u_mcf0 off their tracks"

# The second instance asked for 240 um from the die's west edge, where its
# L overlaps the first one's.
[[fault]]
name    = "soc_instances_overlap"
build   = "sed -i 's/^SOC_MCF1_AT .*/SOC_MCF1_AT ?= 240 10/' mk/checks.mk"
command = "make check-soc-place"
says    = "check_soc_place: FAIL outline: 1 (u_mcf0 overlaps u_mcf1)"

# hint_tdata[0] one M4 track south, where no obstruction stands, so that only
# the comparison with release 1.0's pins sees it.
[[fault]]
name    = "abstract_pin_moved"
build   = '''sed -i '/^  PIN hint_tdata\[0\]$/,/^  END hint_tdata\[0\]$/s/RECT  0 3.264 0.24 3.288 ;/RECT  0 3.216 0.24 3.24 ;/' build/flow/final/bluebottle_mcf.lef'''
command = "make check-views"
says    = "check_views: FAIL abstract: 1 (pin hint_tdata[0] moved from M4 0 3.264 0.24 3.288 to M4 0 3.216 0.24 3.24)"
needs   = ["build/flow/6_final.def", "build/flow/final/bluebottle_mcf.lef", "build/flow/final/bluebottle_mcf_slow.lib",
           "build/flow/final/bluebottle_mcf_fast.lib", "build/flow/final/bluebottle_mcf_slow_arcs.tsv",
           "build/flow/final/bluebottle_mcf_fast_arcs.tsv", "build/flow/final/bluebottle_mcf.sdc",
           "build/flow/final/bluebottle_mcf.v", "build/flow/final/bluebottle_mcf.spef"]

# The fast view with its late clock-to-output arcs derated early, as a view
# derated early on every arc has them.
[[fault]]
name    = "timing_view_one_sided"
build   = '''awk '/timing\(\)/{late=0} /timing_type : rising_edge;/{late=1} /sdf_cond/{late=0} /^ *cell_(rise|fall)\(/{scale=late} /^ *}/{scale=0} scale && /"/{text=""; rest=$0; while (match(rest, /-?[0-9.]+/)) {text=text substr(rest, 1, RSTART-1) sprintf("%.2f", substr(rest, RSTART, RLENGTH)*0.95/1.05); rest=substr(rest, RSTART+RLENGTH)} $0=text rest} {print}' build/flow/final/bluebottle_mcf_fast.lib > build/flow/final/one_sided.lib && mv build/flow/final/one_sided.lib build/flow/final/bluebottle_mcf_fast.lib'''
command = "make check-views"
says    = "check_views: FAIL liberty_fast: 1 (426 of 426 clock-to-output max arcs off the layout's by more than 2.0 ps)"
needs   = ["build/flow/6_final.def", "build/flow/final/bluebottle_mcf.lef", "build/flow/final/bluebottle_mcf_slow.lib",
           "build/flow/final/bluebottle_mcf_fast.lib", "build/flow/final/bluebottle_mcf_slow_arcs.tsv",
           "build/flow/final/bluebottle_mcf_fast_arcs.tsv", "build/flow/final/bluebottle_mcf.sdc",
           "build/flow/final/bluebottle_mcf.v", "build/flow/final/bluebottle_mcf.spef"]

# The power check's instance table cut after its first 100,000 lines, as a
# run stopped while writing it would leave it.
[[fault]]
name    = "power_table_truncated"
build   = "head -n 100000 build/power/run/power/instances.tsv > build/power/run/instances.cut && mv build/power/run/instances.cut build/power/run/power/instances.tsv"
command = "make power-breakdown"
says    = "power_breakdown: FAIL truncated table"
needs   = ["build/power/run/report.json", "build/power/run/power/instances.tsv", "build/flow/6_final.v"]

# One luma bank's write clock pulsing in every cycle in the power check's
# activity, as a gate held open would give.
[[fault]]
name    = "sram_clock_free_running"
build   = '''sed -i 's/^\(set "::so::activity(u_luma_queue.g_bank\\\[0\\\].u_bank.u_ram.wclk)" {\)[^ ]*/\12.95e+09/' build/power/run/activity/activity.tcl'''
command = "make sram-clock-activity"
says    = "sram_clock_activity: FAIL 1 (u_luma_queue.g_bank[0].u_bank.u_ram.wclk pulses in 100.0% of cycles"
needs   = ["build/power/run/activity/activity.tcl"]

# One luma bank's write clock gate swapped for the smallest gate in the
# routed DEF: its pin's lead falls below the window and its slew rises past
# the 227 ps of the macro view.
[[fault]]
name    = "sram_gate_undersized"
build   = '''sed -i 's/\(u_luma_queue.g_bank\\\[0\\\].u_bank.u_write_gate.u_icg\) ICGx4_ASAP7_75t_R/\1 ICGx1_ASAP7_75t_R/' build/flow/6_final.def'''
command = "make check-sram-clocks"
says    = "sram_clocks: FAIL 6_final fast: 1 (u_luma_queue.g_bank\\[0\\].u_bank.u_ram/wclk leads by"
needs   = ["build/flow/6_final.def", "build/flow/6_final.spef"]

# One hint input register's clock pin moved in the routed DEF from its
# port leaf onto the clock port's net, ahead of the whole tree, so that it
# arrives far from the mean at both corners.
[[fault]]
name    = "port_register_clock_moved"
build   = '''sed -i -e 's/ ( u_hint_in[.]boundary_data\\\[0\\\][$]_DFF_P_ CLK )//' -e 's/^\(    - clk ( PIN clk )\)/\1 ( u_hint_in.boundary_data\\[0\\]$_DFF_P_ CLK )/' build/flow/6_final.def'''
command = "make check-clock"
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

# The frame reset put back by halves: the RTL with the frame width, or the
# height, at release 1.3's reset value must fail the bench, since the mutant
# draw cannot be made to take the constants.
[[fault]]
name    = "frame_width_reset_120"
build   = "sed -i '/FRAME_WIDTH_RESET/s/d240;/d120;/' rtl/mcf_pkg.sv"
fails   = "bench"
needs   = ["rtl/mcf_pkg.sv"]

[[fault]]
name    = "frame_height_reset_68"
build   = "sed -i '/FRAME_HEIGHT_RESET/s/d135;/d68;/' rtl/mcf_pkg.sv"
fails   = "bench"
needs   = ["rtl/mcf_pkg.sv"]

# -----------------------------------------------------------------------------
# Hand-off views, committed by make update-views
# -----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/bluebottle_mcf.lef"
built     = "$flow/final/bluebottle_mcf.lef"

[[rebuilt]]
committed = "views/bluebottle_mcf_slow.lib"
built     = "$flow/final/bluebottle_mcf_slow.lib"

[[rebuilt]]
committed = "views/bluebottle_mcf_fast.lib"
built     = "$flow/final/bluebottle_mcf_fast.lib"

[[rebuilt]]
committed = "views/bluebottle_mcf.sdc"
built     = "$flow/final/bluebottle_mcf.sdc"
