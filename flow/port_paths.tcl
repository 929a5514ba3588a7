# ============================================================================
# port_paths.tcl : port path slack, hold cells and register arrival
# ============================================================================

set corner     $::env(PORT_CORNER)
set tag        [dict get {slow SS fast FF} $corner]
set layout     $::env(PORT_LAYOUT)
set spef       $::env(PORT_SPEF_DIR)/$tag.spef
set table      $::env(PORT_TABLE)
set hold_limit $::env(PORT_HOLD_LIMIT)

foreach file [list $layout $spef $::env(PORT_SDC)] {
  if {![file readable $file]} {
    puts "port_paths: FAIL $corner: cannot read $file"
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
# Layout, extraction and constraints
# ----------------------------------------------------------------------------

if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}

# Sign-off's order: its extraction is read before the constraints, so that
# the reference register is chosen on it, and again after them, since the
# timer keeps the reduced nets of the arrival query.
read_spef $spef
set ::clock_tree_built 1
source $::env(PORT_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

set mean [mean_clock_arrival clk $corner]

# ----------------------------------------------------------------------------
# Names, arrivals and cells
# ----------------------------------------------------------------------------

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc interface {port} {
  lindex [split $port _] 0
}

proc instance_of {pin} {
  set name [get_full_name $pin]
  set at [string last / $name]
  if {$at < 0} {
    return ""
  }
  string range $name 0 [expr {$at - 1}]
}

# Rising clock at a register, midway between early and late, from the mean
proc clock_offset {register} {
  global mean
  set pin   [get_pins [escaped $register]/CLK]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "port_paths: no rising clock arrival at $register"
  }
  expr {($early + $late) / 2.0 - $mean}
}

proc load_count {cell} {
  set count 0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -of_objects $pin]
    incr count [llength [get_pins -of_objects $net -filter "direction == input"]]
    incr count [llength [get_ports -quiet -of_objects $net]]
  }
  return $count
}

# Hold cells by name or master, and other buffers that drive one load, as
# {kind name master delay}. The port buffer is neither.
proc delay_cells {end} {
  set found {}
  set last ""
  foreach point [get_property $end points] {
    set name    [instance_of [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {$name ne "" && $name eq $last && ![string match input* $name]} {
      set cell   [get_cells [escaped $name]]
      set master [get_property $cell ref_name]
      set kind   ""
      if {[string match hold* $name] || [string match HB* $master]} {
        set kind hold
      } elseif {[string match BUF* $master] && [load_count $cell] == 1} {
        set kind buffer
      }
      if {$kind ne ""} {
        lappend found [list $kind $name $master [expr {$arrival - $last_arrival}]]
      }
    }
    set last $name
    set last_arrival $arrival
  }
  return $found
}

# ----------------------------------------------------------------------------
# Ports and port registers
# ----------------------------------------------------------------------------

set inputs  {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk rst_n test_mode} || [string match scan_* $name]} continue
  switch [get_property $port direction] {
    input  { lappend inputs $port }
    output { lappend outputs $port }
  }
}

# The register set of the port clock edits: behind every data and scan input
# and ahead of every output
set served [dict create]
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {$name in {rst_n scan_en test_mode}} continue
  foreach cell [get_fanout -from $port -endpoints_only -only_cells -flat] {
    dict set served [get_full_name $cell] [interface $name] 1
  }
}
foreach port [all_outputs] {
  foreach cell [get_fanin -to $port -startpoints_only -only_cells -flat] {
    dict set served [get_full_name $cell] [interface [get_full_name $port]] 1
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set file [open $table.part w]
puts $file "# corner $corner"
puts $file [format "# mean_arrival %.2f" $mean]
puts $file [format "# worst_setup %.2f" [worst_slack -max]]
puts $file [format "# worst_hold %.2f" [worst_slack -min]]
puts $file [join {kind interface port register arrival slack cells} \t]

# At SS the worst setup path of a port is read with its cells. At FF every
# endpoint's hold path is read, and each cell on them is needed where the
# worst hold through it, less its own delay, falls below the hold limit.
set unreached {}
set rows 0
foreach {kind ports} [list input $inputs output $outputs] {
  foreach port $ports {
    set name [get_full_name $port]
    if {$kind eq "input"} {
      set reach [list -from $port]
    } else {
      set reach [list -to $port]
    }
    if {$corner eq "fast" && $kind eq "input"} {
      set count 100000
    } else {
      set count 1
    }
    set ends [find_timing_paths {*}$reach -path_delay [expr {$corner eq "fast" ? "min" : "max"}] \
      -group_path_count $count -endpoint_path_count 1 -sort_by_slack]

    # Unused pixel fields drive nothing
    if {![llength $ends]} {
      if {$kind eq "input" && [llength [get_fanout -from $port -flat]] <= 1} {
        puts $file [join [list $kind [interface $name] $name "" "" unused ""] \t]
        incr rows
      } else {
        lappend unreached $name
      }
      continue
    }

    # A path end lasts only until the next timing query, so each is read
    # whole before the next.
    set worst ""
    set through [dict create]
    set cells [dict create]
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq ""} {
        set worst $slack
        set register [instance_of [get_property $end [expr {$kind eq "input" ? "endpoint" : "startpoint"}]]]
      }
      if {$kind ne "input"} continue
      foreach cell [delay_cells $end] {
        set cell_name [lindex $cell 1]
        dict set cells $cell_name $cell
        if {![dict exists $through $cell_name] || $slack < [dict get $through $cell_name]} {
          dict set through $cell_name $slack
        }
      }
    }

    set fields {}
    dict for {cell_name cell} $cells {
      lassign $cell cell_kind cell_name master delay
      set field [format "%s:%s:%s:%.2f" $cell_kind $cell_name $master $delay]
      if {$corner eq "fast"} {
        set without [expr {[dict get $through $cell_name] - $delay}]
        append field [format ":%.2f:%s" $without [expr {$without < $hold_limit ? "needed" : "unneeded"}]]
      }
      lappend fields $field
    }
    puts $file [join [list $kind [interface $name] $name $register [format %.2f [clock_offset $register]] \
      [format %.2f $worst] [join $fields ,]] \t]
    incr rows
  }
}

set registers 0
foreach register [lsort [dict keys $served]] {
  if {![llength [get_pins -quiet [escaped $register]/CLK]]} continue
  puts $file [join [list register [join [lsort [dict keys [dict get $served $register]]] +] "" $register \
    [format %.2f [clock_offset $register]] "" ""] \t]
  incr registers
  incr rows
}
puts $file "# rows $rows"
close $file

if {[llength $unreached]} {
  puts "port_paths: FAIL $corner: no path at [llength $unreached] ports ([join [lrange $unreached 0 9] {, }])"
  exit 1
}
file rename -force $table.part $table
puts [format "port_paths: %s corner, %d inputs, %d outputs, %d port registers, mean arrival %.1f ps, table %s" \
  $corner [llength $inputs] [llength $outputs] $registers $mean $table]
