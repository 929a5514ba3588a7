# ============================================================================
# sram_clock_report.tcl : SRAM clock lead, slew, gate enable and hold
# ============================================================================

source flow/libraries.tcl
set run_dir $::env(RUN_DIR)
set stage   $::env(REPORT_STAGE)
set corner  [lindex $corners 0]

# The DEF is read rather than the database, so that a planted fault in it is
# reported as planted.
read_def $run_dir/$stage.def
source flow/layers.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
if {[file exists $run_dir/$stage.spef]} {
  read_spef -corner $corner $run_dir/$stage.spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics estimated
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# Lead window at the fast corner, and the slew that the macro views are
# characterized for
set lead_least 45.0
set lead_most  90.0
set slew_most  227.0

proc rising_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "sram_clocks: no rising arrival at $pin"
}

set ::clock_tree_built 1
set register [mean_clock_arrival clk $corner]

# ----------------------------------------------------------------------------
# One line a macro clock pin
# ----------------------------------------------------------------------------

puts [format "sram_clocks: %s corner, %s, %s parasitics, registers at %.1f ps" $stage $corner $parasitics $register]
puts [format "sram_clocks: %-52s %-22s %7s %7s %9s %8s" pin gate lead slew "enable" hold]
set faults {}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    incr count
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set driver [[$iterm getNet] getFirstOutput]
    set gate [$driver getInst]
    set gate_master [[$gate getMaster] getName]
    if {![string match "ICG*" $gate_master]} {
      lappend faults "$pin not driven by a clock gate"
      continue
    }

    set lead   [expr {$register - [rising_arrival $pin $corner]}]
    set slew   [get_property [get_pins $pin] slew_max]
    set enable [get_property [get_pins "[$gate getName]/ENA"] slack_max]

    # Worst hold into the macro's inputs
    set hold inf
    foreach input [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      set slack [get_property $input slack_min]
      if {$slack ne "" && $slack ne "INF" && $slack < $hold} {
        set hold $slack
      }
    }

    puts [format "sram_clocks: %-52s %-22s %7.1f %7.1f %9.1f %8.1f" $pin $gate_master $lead $slew $enable $hold]
    if {$corner eq "fast" && ($lead < $lead_least || $lead > $lead_most)} {
      lappend faults [format "%s leads by %.1f ps" $pin $lead]
    }
    if {$corner eq "slow" && $slew > $slew_most} {
      lappend faults [format "%s slew %.1f ps" $pin $slew]
    }
    if {$enable < 0 || $hold < 0} {
      lappend faults [format "%s enable %.1f ps, hold %.1f ps" $pin $enable $hold]
    }
  }
}

if {$count == 0} {
  lappend faults "no SRAM clock pin found"
}
if {[llength $faults]} {
  puts "sram_clocks: FAIL $stage $corner: [llength $faults] ([join [lrange $faults 0 4] {; }])"
  exit 1
}
puts "sram_clocks: PASS $stage $corner: $count pins"
