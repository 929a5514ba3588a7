# ============================================================================
# scan_swap.tcl : functional flip-flops to scan flip-flops
# ============================================================================

set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

# The reset synchronizer keeps its asynchronous flops, and no scan flop of the
# kit has an asynchronous reset, so only plain D flip-flops are swapped.
set candidates {}
set unscanned  {}
set present    0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [string map {\\ {}} [$inst getName]]
  if {[regexp {^DFF([HL])(QN?)x(\d+)_ASAP7_75t_(\w+)$} $master -> edge output drive flavor]
      && ![string match u_reset_sync.* $name]} {
    lappend candidates [list $inst $edge $output $drive $flavor]
  } elseif {[string match SDF* $master]} {
    incr present
  } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master]} {
    lappend unscanned $name
  }
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# dbInst swapMaster refuses masters with other pins, so each flop is rebuilt
# under its own name with the scan master and its old connections.
set swapped    0
set inverters  0
set link_count 0
foreach candidate $candidates {
  lassign $candidate inst edge output drive flavor

  set scan_master {}
  foreach size [list $drive 1] {
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_${flavor}]
    if {$scan_master ne "NULL" && $scan_master ne ""} break
  }
  if {$scan_master eq "NULL" || $scan_master eq ""} {
    error "scan_swap: no scan twin for [[$inst getMaster] getName]"
  }

  set name   [$inst getName]
  set module [$inst getModule]
  set clock  [[$inst findITerm CLK] getNet]
  set data   [[$inst findITerm D] getNet]
  set out    [[$inst findITerm $output] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $flop
  }
  # SE hangs straight on scan_en, whose buffer tree the repair after global
  # placement builds with the flops in their places.
  foreach {pin net} [list CLK $clock D $data SE $scan_enable] {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }

  # A Q-output flop gets an inverter behind the scan flop's QN
  if {$output eq "Q"} {
    set inverted_net [odb::dbNet_create $block "${name}_qn"]
    set inverter [odb::dbInst_create $block \
      [$db findMaster INVx2_ASAP7_75t_${flavor}] "${name}_q_inverter"]
    [$inverter findITerm A] connect $inverted_net
    if {$out ne "NULL"} {
      [$inverter findITerm Y] connect $out
    }
    set out $inverted_net
    incr inverters
  } elseif {$out eq "NULL"} {
    set out [odb::dbNet_create $block "scan_link_[incr link_count]"]
  }
  [$flop findITerm QN] connect $out

  # SI holds the flop's own QN until the chains are stitched by location.
  # That avoids a tie net to every flop, which would pull them together in
  # the first global placement, and QN already carries its later load.
  [$flop findITerm SI] connect $out
  incr swapped
}

# ----------------------------------------------------------------------------
# Supplies and summary
# ----------------------------------------------------------------------------

if {[llength [$block getGlobalConnects]] > 0} {
  global_connect
}

puts "scan_swap: $swapped flops swapped, $present already scan, $inverters output inverters, [llength $unscanned] unscanned: [lrange $unscanned 0 3]"
if {[llength [lsearch -all -inline -not $unscanned u_reset_sync.*]] > 0} {
  error "scan_swap: sequential cells outside the reset synchronizer have no scan twin"
}
