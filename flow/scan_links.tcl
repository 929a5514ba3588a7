# ============================================================================
# scan_links.tcl : shift-mode hold of the scan link delay cells
# ============================================================================

set corner     $::env(SCAN_CORNER)
set tag        [dict get {slow SS fast FF} $corner]
set layout     $::env(SCAN_LAYOUT)
set spef       $::env(SCAN_SPEF_DIR)/$tag.spef
set table      $::env(SCAN_TABLE)
set hold_limit $::env(SCAN_HOLD_LIMIT)

foreach file [list $layout $spef $::env(SCAN_SDC)] {
  if {![file readable $file]} {
    puts "scan_links: FAIL $corner: cannot read $file"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Kit views of one corner
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set macros   {fakeram7_64x256 fakeregfile_64x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

define_corners $corner
foreach flavour {RVT LVT SLVT} {
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
}
foreach macro $macros {
  read_liberty -corner $corner $lib_dir/$macro.lib
}

# ----------------------------------------------------------------------------
# Layout, extraction and shift-mode constraints
# ----------------------------------------------------------------------------

if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}

# Sign-off's order, as in the port path tables
read_spef $spef
set ::clock_tree_built 1
source $::env(SCAN_SDC)
set_propagated_clock [all_clocks]

# The kit's clock gate views make the gated clock conditional on the enable
# pins, and with scan_en held at 1 this timer then stops the clock at every
# gate. Sign-off times the gates as plain clock arcs, so the mode's case
# analysis is lifted here: the scan inputs' hold then reads as sign-off's
# shift mode, to 0.01 ps on the release 1.5 layout.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
read_spef $spef

# ----------------------------------------------------------------------------
# Delay cells of the hold margin round on scan links
# ----------------------------------------------------------------------------

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc instance_of {name} {
  set at [string last / $name]
  if {$at < 0} {
    return ""
  }
  string range $name 0 [expr {$at - 1}]
}

# The round names its cells hold_margin, hold_margin_1 and so on. A cell is
# on a scan link where its chain of such cells ends on a scan input.
proc link_end {cell} {
  set visited 0
  while {$visited < 8} {
    set out [get_pins -of_objects $cell -filter "direction == output"]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"]
    if {[llength $loads] != 1} {
      return ""
    }
    set load_name [get_full_name $loads]
    set next [instance_of $load_name]
    if {[string match */SI $load_name]} {
      return $load_name
    }
    if {![string match hold_margin* $next]} {
      return ""
    }
    set cell [get_cells [escaped $next]]
    incr visited
  }
  return ""
}

set links [dict create]
set others 0
foreach cell [get_cells -quiet hold_margin*] {
  set end [link_end $cell]
  if {$end eq ""} {
    incr others
    continue
  }
  dict lappend links $end [get_full_name $cell]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# The worst shift-mode hold path into each scan input is read with the delay
# of each cell on it. Without a cell, the link's hold is taken as its hold
# less that cell's delay, the cell's output wire kept.
set file [open $table.part w]
puts $file "# corner $corner"
puts $file [join {cell master endpoint startpoint delay hold without verdict} \t]
set rows 0
set unneeded 0
set unread {}
set worst_link INF
dict for {end cells} $links {
  set paths [find_timing_paths -to [get_pins [escaped $end]] -path_delay min -group_path_count 1 \
    -endpoint_path_count 1]
  if {![llength $paths]} {
    lappend unread $end
    continue
  }
  set path  [lindex $paths 0]
  set slack [get_property $path slack]
  if {$worst_link eq "INF" || $slack < $worst_link} {
    set worst_link $slack
  }
  set start [get_full_name [get_property $path startpoint]]
  set delays [dict create]
  set last ""
  foreach point [get_property $path points] {
    set name [instance_of [get_full_name [get_property $point pin]]]
    set arrival [get_property $point arrival]
    if {$name ne "" && $name eq $last && $name in $cells} {
      dict set delays $name [expr {$arrival - $last_arrival}]
    }
    set last $name
    set last_arrival $arrival
  }
  foreach name $cells {
    if {![dict exists $delays $name]} {
      lappend unread $end
      continue
    }
    set delay   [dict get $delays $name]
    set without [expr {$slack - $delay}]
    set verdict [expr {$without < $hold_limit ? "needed" : "unneeded"}]
    if {$verdict eq "unneeded"} {
      incr unneeded
    }
    set master [get_property [get_cells [escaped $name]] ref_name]
    puts $file [join [list $name $master $end $start [format %.2f $delay] [format %.2f $slack] \
      [format %.2f $without] $verdict] \t]
    incr rows
  }
}
puts $file [format "# worst_hold %.2f" $worst_link]
puts $file "# rows $rows"
close $file

if {[llength $unread]} {
  puts "scan_links: FAIL $corner: no hold path through the cells at [llength $unread] scan inputs\
    ([join [lrange $unread 0 9] {, }])"
  exit 1
}
file rename -force $table.part $table
puts [format "scan_links: %s corner, %d delay cells on %d scan links, %d not needed for %+.1f ps,\
  %d on other pins, worst hold of these links %+.2f ps, table %s" \
  $corner $rows [dict size $links] $unneeded $hold_limit $others $worst_link $table]
