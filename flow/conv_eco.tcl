# Convergence ECO on the routed base

source flow/corners.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
source flow/constraints.tcl
source scripts/route_use.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set fillers {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
set disturbance_limit 250

# Time the layout on extracted wires at both corners
proc time_extracted {name} {
  global platform build
  set spef $build/conv_eco_[string map {" " _} $name].spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts "conv eco: $name, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
  if {$setup < 0} {
    report_checks -path_delay max -fields {fanout cap slew} -digits 1
  }
  if {$hold < 0} {
    report_checks -path_delay min -fields {fanout cap slew} -digits 1
  }
  return [list $setup $hold]
}

# Record every cell's master, place and nets, fill and taps aside
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|TAPCELL)} $master]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set cells [$inst getName] [list $master [$inst getLocation] [$inst getOrient] $nets]
  }
  return $cells
}

# Compare two records: cells added, removed, resized and moved, and the nets they touch
# A net is touched where one of its pins changed, or a cell on it changed master or place.
proc changes {before after} {
  set result [dict create added {} removed {} resized {} moved {}]
  set touched [dict create]
  dict for {name entry} $after {
    lassign $entry master location orient nets
    if {![dict exists $before $name]} {
      dict lappend result added $name
      foreach {pin net} $nets { dict set touched $net 1 }
      continue
    }
    set old [dict get $before $name]
    if {$old eq $entry} continue
    lassign $old old_master old_location old_orient old_nets
    if {$master ne $old_master} {
      dict lappend result resized $name
    }
    if {$location ne $old_location || $orient ne $old_orient} {
      dict lappend result moved $name
    }
    if {$master ne $old_master || $location ne $old_location || $orient ne $old_orient} {
      foreach {pin net} [concat $old_nets $nets] { dict set touched $net 1 }
    } else {
      foreach {pin net} $old_nets {
        if {![dict exists $nets $pin] || [dict get $nets $pin] ne $net} { dict set touched $net 1 }
      }
      foreach {pin net} $nets {
        if {![dict exists $old_nets $pin] || [dict get $old_nets $pin] ne $net} { dict set touched $net 1 }
      }
    }
  }
  dict for {name entry} $before {
    if {![dict exists $after $name]} {
      dict lappend result removed $name
      foreach {pin net} [lindex $entry 3] { dict set touched $net 1 }
    }
  }
  dict set result touched [dict keys $touched]
  return $result
}

# Legalize the given cells with every other cell locked in place
proc place_only {names} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $names [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Route the touched nets again, then fill
proc reroute {before name} {
  global block build fillers
  set touched [dict get [changes $before [snapshot]] touched]
  set destroyed 0
  foreach net_name $touched {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "conv eco: $name, [llength $touched] nets touched, $destroyed wires taken up"
  close [open $build/conv_eco_congestion.rpt w]
  global_route -end_incremental -congestion_report_file $build/conv_eco_congestion.rpt
  detailed_route -output_drc $build/conv_eco_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  puts "conv eco: $name, detailed route, $violations violations"
  filler_placement $fillers
  global_connect
  check_placement -verbose

  # Write the routed database before extraction, which drops the router's patches
  write_def $build/conv_eco.def
  write_db $build/conv_eco.odb
  return $violations
}

# Follow a clock net back through buffers and inverters to a clock gate or a port
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate [$inst getName]]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Give the clock port behind a root
proc root_port {root} {
  lassign $root kind name
  if {$kind eq "port"} {
    return $name
  }
  set gate [[ord::get_db_block] findInst $name]
  return [lindex [clock_root [[$gate findITerm CLK] getNet]] 1]
}

# Find a net by its edit-list name
proc edit_net {name} {
  set block [ord::get_db_block]
  if {[string match port:* $name]} {
    set bterm [$block findBTerm [string range $name 5 end]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "conv eco: no net on port $name"
    }
    return [$bterm getNet]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "conv eco: no net $name"
  }
  return $net
}

# Find where a chain goes on from a net: scan inputs and scan_out ports
# Hold repair and the port buffers put buffers and inverter pairs into the chains, so the
# search passes them.
# Each result is the first pin on the net that leads there, with the chain's next stop.
proc chain_next {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list si $iterm $iterm]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} continue
      foreach stop [chain_next $out] {
        lappend found [list [lindex $stop 0] $iterm [lindex $stop 2]]
      }
    }
  }
  return $found
}

# Find the flop or port that a scan input's chain comes from, back through buffers
proc chain_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "QN"} { return [list flop $inst] }
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Delete the gates that drive nothing, back from the given nets
proc sweep {net_names} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $net_names]} {
    set net [$block findNet [lindex $net_names end]]
    set net_names [lrange $net_names 0 end-1]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr sinks }
    }
    if {$sinks} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]] || [$inst isDoNotTouch]} continue

    # Keep a cell whose other output still has a load
    set live 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        foreach load [$other getITerms] {
          if {[$load isInputSignal]} { set live 1 }
        }
        if {[llength [$other getBTerms]]} { set live 1 }
      } else {
        lappend inputs [$other getName]
      }
    }
    if {$live} continue
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    incr removed
    foreach output $outputs {
      if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} { odb::dbNet_destroy $output }
    }
    lappend net_names {*}$inputs
  }
  return $removed
}

# Time the base
set base_slack [time_extracted base]
set start [snapshot]

# Write the base netlist as the layout holds it
set physical {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/base_layout.v

# Find the changed cones in the synthesized netlists
set lefs {}
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  lappend lefs $platform/lef/$master.lef
}
set libs {}
foreach vt {LVT RVT SLVT} {
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
}
set failed [catch {
  exec python3 scripts/eco_cones.py --lef {*}$lefs --liberty {*}$libs \
    --base $::env(ECO_BASE_NETLIST) --eco $::env(ECO_NETLIST) --layout $build/base_layout.v \
    --hold scan_en --inserted scan_out \
    --edits $build/cone_edits.txt --report $build/cone_changes.txt 2>@1
} output]
puts $output
if {$failed} {
  error "conv eco: the cone comparison failed"
}

# Apply the edits
# Taking the fill out first leaves the free sites to the new cells.
remove_fillers
global_route -start_incremental
set new_cells [dict create]
set new_flops {}
set old_nets {}
set handle [open $build/cone_edits.txt]
set edits [split [string trim [read $handle]] "\n"]
close $handle
foreach line $edits {
  set fields [split $line " "]
  set verb [lindex $fields 0]
  switch $verb {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    cell {
      lassign $fields verb name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "conv eco: no master $master_name" }
      odb::dbInst_create $block $master $name
      dict set new_cells $name 1
    }
    flop {
      # Take the plain flop's scan twin, as the scan swap did
      lassign $fields verb name master_name kind source
      if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} {
        error "conv eco: $name is a $master_name, which has no scan twin"
      }
      odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name
      dict set new_cells $name 1
      lappend new_flops [list $name [list $kind $source]]
    }
    connect {
      lassign $fields verb name pin net_name
      set inst [$block findInst $name]
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} { error "conv eco: $name/$pin is already connected" }
      $iterm connect [edit_net $net_name]
    }
    rewire {
      lassign $fields verb name pin net_name
      set iterm [[$block findInst $name] findITerm $pin]
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect [edit_net $net_name]
      if {$old ne "NULL"} { lappend old_nets [$old getName] }
    }
    port {
      # Drive the port from the new cone through a buffer of its own
      # The old driver keeps an empty net of its own, so that the sweep takes it out.
      lassign $fields verb port net_name
      set net [[$block findBTerm $port] getNet]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        set dead [odb::dbNet_create $block conv_eco_dead_[llength $old_nets]]
        $driver disconnect
        $driver connect $dead
        lappend old_nets [$dead getName]
      }
      set name conv_eco_port_[dict size $new_cells]
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] $name]
      [$buffer findITerm A] connect [edit_net $net_name]
      [$buffer findITerm Y] connect $net
      dict set new_cells $name 1
    }
    remove {
      # Close the scan chain around the register, then delete it
      set inst [$block findInst [lindex $fields 1]]
      set chain_in [[$inst findITerm SI] getNet]
      set chain_out [[$inst findITerm QN] getNet]
      set stops [chain_next $chain_out]
      if {[llength $stops] != 1} { error "conv eco: [$inst getName] leads to [llength $stops] chain stops" }
      set first [lindex $stops 0 1]
      $first disconnect
      $first connect $chain_in
      lappend old_nets [[[$inst findITerm D] getNet] getName] [$chain_out getName]
      odb::dbInst_destroy $inst
    }
    default {
      error "conv eco: unknown edit $line"
    }
  }
}
set swept [sweep $old_nets]
puts "conv eco: [llength $edits] edits, [dict size $new_cells] new cells, [llength $new_flops] of them flops, $swept dead cells swept"

# Place each new cell at the middle of the placed cells it connects to
# Clock, scan enable and other nets with many pins are left out, and cells that only meet
# other new cells take their place in a later round.
for {set round 0} {$round < 10} {incr round} {
  set waiting 0
  foreach name [dict keys $new_cells] {
    set inst [$block findInst $name]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
        if {[dict exists $new_cells [$neighbour getName]] && $round == 0} continue
        set box [$neighbour getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
    if {$count == 0} {
      incr waiting
      continue
    }
    $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    $inst setPlacementStatus PLACED
  }
  if {$waiting == 0 && $round > 0} break
}
foreach name [dict keys $new_cells] {
  if {![[$block findInst $name] isPlaced]} { error "conv eco: no place found for $name" }
}

# Index the registers by clock root
set roots [dict create]
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $new_cells [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $roots [$net getName]]} {
    dict set roots [$net getName] [clock_root $net]
  }
  dict lappend leaves [dict get $roots [$net getName]] $inst
}

# Join each new flop to the nearest leaf of its clock and gate
foreach entry $new_flops {
  lassign $entry name root
  set inst [$block findInst $name]
  if {![dict exists $leaves $root]} { error "conv eco: no registers on clock root $root for $name" }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach other [dict get $leaves $root] {
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  set clock_net [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  puts "conv eco: $name on [$clock_net getName] ($root), beside [$best getName]"
}

# Insert each new flop into a chain just before the nearest flop of the same clock port
# That flop keeps its place in the chain unless it is a synchronizer's second stage, whose
# first stage takes its data straight from a reset port, so that the pair stays together.
foreach entry $new_flops {
  lassign $entry name root
  set port [root_port $root]
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  dict for {other_root flops} $leaves {
    if {[root_port $other_root] ne $port} continue
    foreach other $flops {
      set chain_in [[$other findITerm SI] getNet]
      if {$chain_in eq "NULL"} continue
      lassign [$other getLocation] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$best ne "" && $distance >= $best_distance} continue
      lassign [chain_source $chain_in] kind source
      if {$kind eq ""} continue
      if {$kind eq "flop"} {
        set data [[$source findITerm D] getNet]
        if {$data ne "NULL" && [llength [$data getBTerms]]} continue
      }
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "conv eco: no chain on $port for $name" }
  set out [[$inst findITerm QN] getNet]
  if {$out eq "NULL"} {
    set out [odb::dbNet_create $block "${name}_scan"]
    [$inst findITerm QN] connect $out
  }
  set chain_in [[$best findITerm SI] getNet]
  [$best findITerm SI] disconnect
  [$inst findITerm SI] connect $chain_in
  [$best findITerm SI] connect $out
  puts "conv eco: $name in the scan chain before [$best getName]"
}

# Legalize the new cells, then route what changed
place_only $new_cells
set edits_changes [changes $start [snapshot]]
if {[llength [dict get $edits_changes moved]]} {
  error "conv eco: locked cells moved: [lrange [dict get $edits_changes moved] 0 5]"
}
set violations [reroute $start edits]
lassign [time_extracted routed] setup hold

# Repair timing where the ECO broke it
# Cells stay where they are, and the clock tree is left alone, so only new or resized
# cells move. Setup aims past zero as the route stage does, because the routed wires
# of a repair come out a little longer than its estimate. Where the grade asks for it, the
# first round only sizes cells, since every added buffer counts against the disturbance
# limit. Hold is repaired only at the ends that miss, to avoid padding the whole die.
set round 0
set design_misses 0
if {$eco_repair_design} {
  set design_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
while {($setup < 0 || $hold < 0 || $design_misses > 0) && $round < 3} {
  incr round
  set before [snapshot]
  remove_fillers
  global_route -start_incremental

  # Mend slew and load first where the grade asks for it, since a base gate that takes new
  # loads can pass its limit while every path through it meets timing
  if {$design_misses > 0} {
    repair_design
  }
  if {$setup < 0} {
    set buffering {}
    if {$round == 1 && $eco_sizing_first} {
      set buffering -skip_buffering
    }
    repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_last_gasp -skip_placing_again {*}$buffering
  }
  if {$hold < 0} {
    repair_timing -hold -hold_margin 0 -hold_missed_only -skip_cell_moves -skip_placing_again
  }
  set repair [changes $before [snapshot]]
  set movable [dict create]
  foreach name [concat [dict get $repair added] [dict get $repair resized]] {
    dict set movable $name 1
  }
  place_only $movable
  set violations [reroute $before "repair $round"]
  lassign [time_extracted "repair $round"] setup hold
  if {$eco_repair_design} {
    set design_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "conv eco: repair $round, $design_misses slew and load misses"
  }
}

# Check channel use and the SRAM pins
report_channel_use $build/conv_eco_congestion.rpt
report_sram_pins $build/conv_eco_drc.rpt

# Write the chains as they now run
set report [open $build/scan_chains.txt w]
for {set index 0} {$index < 16} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set end ""
  while {[llength $flops] < 100000} {
    set stops [chain_next $net]
    if {[llength $stops] != 1} { error "conv eco: chain $index has [llength $stops] ways on from [$net getName]" }
    lassign [lindex $stops 0] kind first stop
    if {$kind eq "port"} {
      set end [$stop getName]
      break
    }
    lappend flops [$stop getInst]
    set net [[[$stop getInst] findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$index\]"} {
    error "conv eco: chain $index ends on '$end', not on scan_out\[$index\]"
  }
  set clock [root_port [clock_root [[[lindex $flops 0] findITerm CLK] getNet]]]
  puts $report "chain $index clock $clock length [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
  puts "conv eco: chain $index on $clock, [llength $flops] flops"
}
close $report

# Count the disturbance against the base
set final [changes $start [snapshot]]
set report [open $build/conv_eco_changes.rpt w]
foreach kind {added removed resized moved} {
  puts $report "$kind [llength [dict get $final $kind]]"
}
foreach kind {added removed resized moved} {
  foreach name [lsort [dict get $final $kind]] {
    puts $report "$kind $name"
  }
}
close $report
set added [llength [dict get $final added]]
set moved [llength [dict get $final moved]]
puts "conv eco: added $added, removed [llength [dict get $final removed]], resized [llength [dict get $final resized]], moved $moved, limit $disturbance_limit on added and moved"
puts "conv eco: setup [format %.1f [lindex $base_slack 0]] ps before, [format %.1f $setup] ps after; hold [format %.1f [lindex $base_slack 1]] ps before, [format %.1f $hold] ps after; $violations router violations"
if {$added + $moved > $disturbance_limit} {
  error "conv eco: $added added and $moved moved cells are over the limit of $disturbance_limit"
}

# Keep the last routed database as the ECO revision's
file copy -force $build/conv_eco.def $build/final.def
file copy -force $build/conv_eco.odb $build/final.odb
