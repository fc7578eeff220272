# Clock arrival of gated and free leaves

# Read one corner alone
# With several corners in one session the timer mixes their clock latencies, so each
# corner gets a session of its own, as in sign-off.
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(SKEW_CORNER)
set stage $::env(SKEW_STAGE)
set limit $::env(SKEW_LIMIT)
set sram_masters {fakeram7_64x28 fakeram7_128x64 fakeram_256x64 fakeram7_256x32}
set_thread_count $::env(FLOW_THREADS)
set grade_settings flow/grade_1400.tcl
if {[info exists ::env(FLOW_GRADE)]} {
  set grade_settings $::env(FLOW_GRADE)
}
source $grade_settings

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz] 0]
  }
}
foreach master $sram_masters {
  read_liberty $lib_dir/$master.lib
}

read_db $build/$stage.odb
set ::clock_tree_built 1
source flow/constraints.tcl

# Time on extracted wires once routed, else on global routes
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
  read_spef $::env(SKEW_SPEF)
} else {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# Find the clock gate that drives a leaf, through the tree's buffers and inverters
# Leaves are free (no gate), behind a unit's gate from the RTL, or behind a gate that
# synthesis inferred; a gate behind a unit's gate counts as inferred.
array set gate_of_net {}
proc gate_kind {net} {
  global gate_of_net
  set name [$net getName]
  if {[info exists gate_of_net($name)]} {
    return $gate_of_net($name)
  }
  set kind free
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {[string match *u_icg [$inst getName]]} {
        set kind unit
      } else {
        set kind inferred
      }
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set kind [gate_kind [$input getNet]]
        }
      }
    }
  }
  set gate_of_net($name) $kind
  return $kind
}

# Count the clock gates in series between the root and a leaf
array set depth_of_net {}
proc gate_depth {net} {
  global depth_of_net
  set name [$net getName]
  if {[info exists depth_of_net($name)]} {
    return $depth_of_net($name)
  }
  set depth 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set depth 1
      set clock_input [$inst findITerm CLK]
      if {$clock_input ne "NULL" && [$clock_input getNet] ne "NULL"} {
        set depth [expr {1 + [gate_depth [$clock_input getNet]]}]
      }
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set depth [gate_depth [$input getNet]]
        }
      }
    }
  }
  set depth_of_net($name) $depth
  return $depth
}

# Sum the arrivals of each clock by kind of leaf and by depth of gates
set block [ord::get_db_block]
set report_path $build/${stage}_skew_$corner.txt
if {[info exists ::env(SKEW_REPORT)]} {
  set report_path $::env(SKEW_REPORT)
}
set report [open $report_path w]
set worst 0.0
foreach clock {clk aclk} {
  set all {}
  array unset arrivals
  array unset depths
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set iterm [$block findITerm [get_full_name $pin]]
    set kind [gate_kind [$iterm getNet]]
    lappend arrivals($kind) $arrival
    lappend depths([gate_depth [$iterm getNet]]) $arrival
    lappend all $arrival
  }
  if {![llength $all]} {
    error "clock skew: no clock pins with an arrival for $clock"
  }
  set sorted [lsort -real $all]
  set skew [expr {[lindex $sorted end] - [lindex $sorted 0]}]
  set line "$clock $corner sinks [llength $all] skew [format %.1f $skew] min [format %.1f [lindex $sorted 0]] max [format %.1f [lindex $sorted end]]"
  foreach kind {free unit inferred} {
    if {![info exists arrivals($kind)]} continue
    set values $arrivals($kind)
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set sorted [lsort -real $values]
    append line " $kind [llength $values] mean [format %.1f $mean] range [format %.1f [lindex $sorted 0]]-[format %.1f [lindex $sorted end]]"
  }
  puts $report $line
  puts "clock skew: $line"

  # Set each depth of gates in series against the free leaves
  if {![info exists depths(0)]} {
    error "clock skew: $clock has no free leaf to set the gated ones against"
  }
  set free_values $depths(0)
  set free_mean [expr {[tcl::mathop::+ {*}$free_values] / [llength $free_values]}]
  set free_sorted [lsort -real $free_values]
  foreach depth [lsort -integer [array names depths]] {
    set values $depths($depth)
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set sorted [lsort -real $values]
    set line "$clock $corner gates_in_series $depth sinks [llength $values] mean [format %.1f $mean]"
    append line " range [format %.1f [lindex $sorted 0]]-[format %.1f [lindex $sorted end]]"
    append line " mean_against_free [format %+.1f [expr {$mean - $free_mean}]]"
    append line " latest_against_earliest_free [format %.1f [expr {[lindex $sorted end] - [lindex $free_sorted 0]}]]"
    puts $report $line
    puts "clock skew: $line"
  }
  if {$skew > $worst} {
    set worst $skew
  }
}
close $report

# Stop the flow on too much skew
if {$worst > $limit} {
  puts "clock skew: [format %.1f $worst] ps at $corner is over the $limit ps target"
  exit 1
}
