# Metal-only convergence ECO on the routed spare base

source flow/corners.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
source flow/constraints.tcl
source scripts/route_use.tcl
source flow/net_functions.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the layout on extracted wires at both corners
proc time_extracted {name} {
  global platform build
  set spef $build/metal_eco_[string map {" " _} $name].spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  # Put the port budgets at the mean clock arrival on these wires
  # The SDC picks the register nearest the mean arrival as each port's reference when it is
  # read; picked on the earlier estimates, it sat 44 ps before the mean on extracted wires.
  source flow/timing.tcl
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts "metal eco: $name, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
  return [list $setup $hold]
}

# Report the worst paths through the patch
proc report_patch {name} {
  global patch_pins
  foreach pin $patch_pins {
    puts "metal eco: $name, through $pin"
    report_checks -through $pin -path_delay max -fields {fanout cap slew} -digits 1
    report_checks -through $pin -path_delay min -digits 1 -format end
  }
}

# Tell which of the worst paths run through the patch
proc report_worst {name count} {
  global patch_pins
  foreach {kind delay} {setup max hold min} {
    set index 0
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count $count -sort_by_slack] {
      if {$index == $count} break
      set through {}
      foreach point [get_property $path_end points] {
        set pin [get_full_name [get_property $point pin]]
        if {$pin in $patch_pins && $pin ni $through} {
          lappend through $pin
        }
      }
      incr index
      puts "metal eco: $name $kind path $index, [format %.1f [get_property $path_end slack]] ps at [get_full_name [get_property $path_end endpoint]], [expr {[llength $through] ? "through $through" : "not through the patch"}]"
    }
  }
}

# Find a register by its RTL name
# Synthesis appends the register's kind after a dollar sign, which differs between runs,
# and the database escapes the brackets of a bit.
proc register {name} {
  global block register_index
  if {![info exists register_index]} {
    set register_index [dict create]
    foreach inst [$block getInsts] {
      set full [string map {\\ {}} [$inst getName]]
      set cut [string first \$ $full]
      if {$cut > 0} {
        dict lappend register_index [string range $full 0 [expr {$cut - 1}]] $inst
      }
    }
  }
  set found {}
  if {[dict exists $register_index $name]} {
    set found [dict get $register_index $name]
  }
  if {[llength $found] != 1 || [cell_kind [lindex $found 0]] ne "register"} {
    error "metal eco: no register $name"
  }
  return [lindex $found 0]
}

# Keep the other base nets of a chosen net's function and polarity
# A load that overloads the chosen net after the route can move to one of these.
set equivalents [dict create]
proc keep_equivalents {net entries inverted} {
  global equivalents
  set others {}
  foreach entry $entries {
    lassign $entry other polarity
    if {$polarity == $inverted && [$other getName] ne [$net getName]} {
      lappend others $other
    }
  }
  dict set equivalents [$net getName] $others
}

# Give the strongest carrier of a register's value (0) or its inverse (1)
# The inverse is the flop's own QN, since the buffers on QN are mostly hold buffers. The
# value is the strongest base net that carries it, or a spare inverter where the base has
# only a weak or late one, since a patch load and its wire would slow the copy's own paths.
proc register_net {name inverted} {
  global register_net_cache
  set flop [register $name]
  set qn [[$flop findITerm QN] getNet]
  if {$inverted} {
    return $qn
  }
  if {[info exists register_net_cache($name)]} {
    return $register_net_cache($name)
  }
  lassign [register_functions [list value $flop]] mask inputs seeds
  set values [net_values $seeds $mask]
  set found [nets_with_value $values $mask [dict get $inputs value]]
  set best [strongest_net $found 0]
  set size 0
  if {$best ne ""} {
    keep_equivalents $best $found 0
    set driver [[$best getFirstOutput] getInst]
    regexp {x(\d+)} [[$driver getMaster] getName] -> size
    if {[string match hold* [$driver getName]]} {
      set size 0
    }
  }
  if {$size < 2} {
    set role_name [string map {. _ [ _ ] _} $name]
    set best [spare_gate inv eco_${role_name}_copy [list $qn] [list $flop]]
  }
  set register_net_cache($name) $best
  return $best
}

# Give a register's value (0) or its inverse (1) as an entry on its QN net
proc qn_entry {name inverted} {
  list [[[register $name] findITerm QN] getNet] [expr {!$inverted}]
}

# Give a point in um between the given instances
proc middle {insts} {
  global dbu
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

# Spares that can serve each function, with the pins that take its inputs
# A NAND2 is also an AOI21, AOI22, OAI21 or OAI22 whose other inputs stay on the low tie,
# and an inverter is also a NAND2 or NOR2 with both inputs on one net. Where a function
# can be served several ways, the nearest free spare serves it. The fast functions take
# only the plain gate, for paths with little slack, because the stacked AOI and OAI
# transistors are slower.
set functions {
  nand2  {nand2 {A B} aoi21 {A1 A2} aoi22 {A1 A2} oai21 {A1 B} oai22 {A1 B1}}
  nor2   {nor2 {A B}}
  inv    {inv_small {A} inv_large {A} nand2 {A B} nor2 {A B}}
  buf    {buf_large {A} buf_small {A}}
  fast_nand2 {nand2 {A B}}
  fast_inv   {inv_large {A} inv_small {A}}
  strong_buf {buf_large {A}}
  aoi22  {aoi22 {A1 A2 B1 B2}}
  select {select {A1 A2 B1 B2}}
}

# Take the nearest free spare that can serve a function
# A spare is free while every input sits on its cluster's low tie.
set used {}
set touched [dict create]
set routed_nets [dict create]
set moved {}
proc take_spare {function point} {
  global block used functions
  lassign $point px py
  set ways [expr {[dict exists $functions $function] ? [dict get $functions $function] : [list $function {}]}]
  set best ""
  set best_pins {}
  set best_distance 1e9
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || $name in $used} continue
    set matched 0
    foreach {role pins} $ways {
      if {[string match "spare_*_$role" $name]} {
        set matched 1
        break
      }
    }
    if {!$matched} continue
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
          set free 0
        }
      }
    }
    if {!$free} continue
    lassign [middle [list $inst]] sx sy
    set distance [expr {hypot($sx - $px, $sy - $py)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_pins $pins
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal eco: no free spare for $function near $point"
  }
  lappend used [$best getName]
  $best setDoNotTouch 0
  puts "metal eco: [$best getName] ([[$best getMaster] getName]) taken as $function, [format %.1f $best_distance] um from the point"
  return [list $best $best_pins]
}

# Move one pin to another net, and mark both nets for routing
proc move_pin {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  dict set touched [$net getName] 1
  lappend ::moved $iterm
}

# Build a gate from a spare: function, output net name, its input nets in order, placed
# near the drivers of those nets and the given loads
proc spare_gate {function output inputs loads} {
  global block patch_pins
  set cells $loads
  foreach net $inputs {
    lappend cells [[$net getFirstOutput] getInst]
  }
  lassign [take_spare $function [middle $cells]] spare pins
  set index 0
  foreach pin $pins {
    set input [lindex $inputs [expr {$function eq "inv" ? 0 : $index}]]
    incr index
    if {$input ne ""} {
      move_pin [$spare findITerm $pin] $input
    }
  }
  set net [odb::dbNet_create $block $output]
  $net setSigType SIGNAL
  [$spare findITerm Y] connect $net
  dict set ::touched $output 1
  lappend patch_pins "[$spare getName]/Y"
  return $net
}

# Give a net of the wanted polarity from a {net inverted} entry
proc polarity_net {entry inverted label loads} {
  lassign $entry net polarity
  if {$polarity == $inverted} {
    return $net
  }
  spare_gate inv [patch_name $label] [list $net] $loads
}

# Give a new patch net name
proc patch_name {label} {
  global patch_index
  incr patch_index
  return eco_${label}_$patch_index
}

# Give the net of the nearest spare tie of a value
# A spare tie-high cell has no net until the patch first uses it.
proc tie_net {value point} {
  global block tie_net_cache
  lassign $point px py
  set best ""
  set best_distance 1e9
  foreach inst [$block getInsts] {
    if {![string match spare_*_tie_[expr {$value ? "high" : "low"}] [$inst getName]]} continue
    lassign [middle [list $inst]] sx sy
    set distance [expr {hypot($sx - $px, $sy - $py)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal eco: no spare tie of $value near $point"
  }
  set iterm [lindex [$best getITerms] [lsearch -exact [lmap term [$best getITerms] {[$term getMTerm] getName}] [expr {$value ? "H" : "L"}]]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco_[$best getName]]
    $net setSigType SIGNAL
    $iterm connect $net
    dict set ::touched [$net getName] 1
    tie_nets
    lappend tie_net_cache [$net getName] $value
  }
  puts "metal eco: [$best getName] ties to $value, [format %.1f $best_distance] um from the point"
  return $net
}

# Build the AND of {net inverted} entries from spare NAND2, NOR2 and inverters
# The result is an entry too, since a NAND2 gives the AND inverted and a NOR2 of inverted
# inputs gives it plain.
proc and_tree {label entries loads} {
  if {[llength $entries] == 1} {
    return [lindex $entries 0]
  }
  set half [expr {[llength $entries] / 2}]
  lassign [and_tree $label [lrange $entries 0 [expr {$half - 1}]] $loads] first first_inverted
  lassign [and_tree $label [lrange $entries $half end] $loads] second second_inverted
  if {$first_inverted != $second_inverted} {
    set second [spare_gate inv [patch_name $label] [list $second] $loads]
  }
  if {$first_inverted} {
    return [list [spare_gate nor2 [patch_name $label] [list $first $second] $loads] 0]
  }
  list [spare_gate nand2 [patch_name $label] [list $first $second] $loads] 1
}

# Check that a patch net computes a function of registers and free nets
# variables maps names to registers, free maps names to nets taken as inputs.
proc check_patch {label net variables expression {free {}}} {
  lassign [register_functions $variables [dict keys $free]] mask inputs seeds
  dict for {name free_net} $free {
    dict set seeds [$free_net getName] [dict get $inputs $name]
  }
  set values [net_values $seeds $mask]
  if {![dict exists $values [$net getName]] || [dict get $values [$net getName]] != [evaluate $inputs $mask $expression]} {
    error "metal eco: the patch's $label ([$net getName]) does not compute $expression"
  }
  puts "metal eco: checked $label, [$net getName] = $expression"
}

# Give a net that carries a function of registers in the wanted polarity
# A base net is taken where one carries the function or its inverse, the inverse through a
# spare inverter. Where none does, the AND of the given entries is built from spares and
# checked, and without entries the stage stops.
proc term_net {label names expression inverted loads {entries {}}} {
  set variables [dict map {name register_name} $names {register $register_name}]
  lassign [register_functions $variables] mask inputs seeds
  set values [net_values $seeds $mask]
  set found [nets_with_value $values $mask [evaluate $inputs $mask $expression]]
  set net [strongest_net $found $inverted]
  if {$net ne ""} {
    puts "metal eco: $label from base net [$net getName]"
    keep_equivalents $net $found $inverted
    return $net
  }
  set net [strongest_net $found [expr {!$inverted}]]
  if {$net ne ""} {
    puts "metal eco: $label from base net [$net getName], inverted"
    return [spare_gate inv [patch_name $label] [list $net] $loads]
  }
  if {![llength $entries]} {
    error "metal eco: no base net carries the $label, $expression of [dict values $names]"
  }
  puts "metal eco: no base net carries the $label, built from [llength $entries] inputs"
  set net [polarity_net [and_tree $label $entries $loads] $inverted $label $loads]
  check_patch $label $net $variables [expr {$inverted ? "~($expression)" : $expression}]
  return $net
}

# Give the nets of a net's fan-in cone up to the registers
proc fanin_nets {net depth} {
  set found [dict create]
  set todo [list $net]
  for {set level 0} {$level < $depth && [llength $todo]} {incr level} {
    set next {}
    foreach current $todo {
      if {[dict exists $found [$current getName]]} continue
      dict set found [$current getName] 1
      set driver [$current getFirstOutput]
      if {$driver eq "NULL" || [cell_kind [$driver getInst]] ne "logic"} continue
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set todo $next
  }
  return $found
}

# Give the registers that a load pin reaches, through logic and clock gates
# A clock gate's registers are those on its gated clock. Scan inputs are no functional path.
proc reached_registers {load} {
  set inst [$load getInst]
  if {[cell_kind $inst] eq "register"} {
    return [list [$inst getName]]
  }
  set seen [dict create]
  set registers {}
  set todo [list $inst]
  for {set depth 0} {$depth < 16 && [llength $todo]} {incr depth} {
    set next {}
    foreach current $todo {
      foreach out [$current getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach iterm [[$out getNet] getITerms] {
          if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getName] in {SI SE}} continue
          set load_inst [$iterm getInst]
          if {[dict exists $seen [$load_inst getName]]} continue
          dict set seen [$load_inst getName] 1
          if {[cell_kind $load_inst] eq "register"} {
            lappend registers [$load_inst getName]
          } else {
            lappend next $load_inst
          }
        }
        if {[llength [[$out getNet] getBTerms]]} {
          lappend registers port
        }
      }
    }
    set todo $next
  }
  return $registers
}

# Give the loads of a net that leave the evaluated logic
proc leaving_loads {net values} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE}} continue
    set inst [$iterm getInst]
    set inside [expr {[cell_kind $inst] eq "logic"}]
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && ([$out getNet] eq "NULL" || ![dict exists $values [[$out getNet] getName]])} {
        set inside 0
      }
    }
    if {!$inside} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Give a gate's truth table over some of its input pins, the others held constant
proc gate_table {inst output pins constants} {
  lassign [truth_patterns [llength $pins]] mask patterns
  foreach pin $pins pattern $patterns {
    set value($pin) $pattern
  }
  dict for {pin constant} $constants {
    set value($pin) [expr {$constant ? $mask : 0}]
  }
  expr [dict get [master_functions [$inst getMaster]] $output]
}

# Tell whether a gate sees some inputs only through their OR
# pins lists each such input with 1 where it carries the inverse of its part. The gate must
# give the same output when every such input carries the whole OR instead.
proc or_input {inst pins} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getMTerm] getName]
    }
  }
  lassign [truth_patterns [llength $inputs]] mask patterns
  foreach pin $inputs pattern $patterns {
    set value($pin) $pattern
  }
  set none $mask
  foreach entry $pins {
    lassign $entry pin inverted
    set none [expr {$none & ($inverted ? $value($pin) : ~$value($pin))}]
  }
  lassign [master_functions [$inst getMaster]] output body
  set direct [expr $body]
  foreach entry $pins {
    lassign $entry pin inverted
    set value($pin) [expr {$inverted ? $none : ~$none & $mask}]
  }
  expr {[expr $body] == $direct}
}

# Route the touched nets again
# Their old wires go, and the router adds the new ones beside the rest. The router writes
# its congestion report only when a gcell overflowed, so each route's report is emptied
# first: a report left by an earlier run of the stage would otherwise be read as this
# route's. Every route's report is added to the stage's own.
proc route_touched {label} {
  global block build touched routed_nets
  set destroyed 0
  dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "metal eco: $label, [dict size $touched] nets touched, $destroyed wires taken up"
  set report $build/metal_eco_congestion_[string map {" " _} $label].rpt
  close [open $report w]
  global_route -end_incremental -congestion_report_file $report
  set input [open $report]
  set output [open $build/metal_eco_congestion.rpt a]
  puts -nonewline $output [read $input]
  close $input
  close $output
  detailed_route -output_drc $build/metal_eco_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  puts "metal eco: $label, detailed route, $violations violations"
  set routed_nets [dict merge $routed_nets $touched]
  set touched [dict create]
  return $violations
}

# Check slew, load and fanout limits at every pin of the routed nets
# Each net is reported at both corners on the extracted wires last read, base sinks
# included, since a patch load on a base net slows every pin of it. The report must list
# every pin for slew and every driver for load, or the check stops. A tie cell's output
# has no load limit in the library and never switches, so it is not counted as a driver.
# The library and the constraints set no fanout limit on this block, so a fanout section
# is required only where one exists. The pins over a limit are given worst first, as
# {net pin check value limit corner slack}.
proc check_limits {label} {
  global block build routed_nets
  set name [string map {" " _} $label]
  set record [open $build/metal_eco_limits_$name.rpt w]
  set scratch $build/metal_eco_limits_net.rpt
  set fanout_limited [expr {[sta::max_fanout_check_limit] < 1e29}]
  set over {}
  foreach corner {slow fast} {
    set worst [dict create]
    set pins 0
    foreach net_name [lsort [dict keys $routed_nets]] {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "metal eco: routed net $net_name is no longer in the layout"
      }
      set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
      set drivers [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          incr drivers
        }
      }
      report_check_types -max_slew -max_capacitance -max_fanout -net $net_name -corner $corner \
        -max_count $count -digits 2 > $scratch
      set handle [open $scratch]
      set text [read $handle]
      close $handle
      puts $record "net $net_name, corner $corner, $count pins\n$text"

      # Read the rows of each section
      set rows [dict create slew 0 capacitance 0 fanout 0]
      set check ""
      foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "Pin *" $line] || [regexp {^-+$} $line]} continue
        if {[regexp {^max (slew|capacitance|fanout)$} $line -> check]} continue
        set fields [regexp -inline -all {\S+} $line]
        if {$check eq "" || [llength $fields] != 5 || [lindex $fields 4] ni {(MET) (VIOLATED)}} {
          error "metal eco: unparsed line in the limit report of $net_name at $corner: $line"
        }
        lassign $fields pin limit value slack status
        dict incr rows $check
        if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
          dict set worst $check [list $slack $value $limit $pin $net_name]
        }
        if {$status eq "(VIOLATED)"} {
          set unit [dict get {slew " ps" capacitance " fF" fanout ""} $check]
          lappend over [list $net_name $pin $check $value$unit $limit$unit $corner $slack]
        }
      }
      if {[dict get $rows slew] != $count} {
        error "metal eco: the slew report of $net_name at $corner lists [dict get $rows slew] of its $count pins"
      }
      if {[dict get $rows capacitance] != $drivers} {
        error "metal eco: the load report of $net_name at $corner lists [dict get $rows capacitance] of its $drivers drivers"
      }
      if {$fanout_limited && [dict get $rows fanout] != $drivers} {
        error "metal eco: the fanout report of $net_name at $corner lists [dict get $rows fanout] of its $drivers drivers"
      }
      incr pins $count
    }
    set summary "metal eco: $label, limits at $corner, [dict size $routed_nets] nets, $pins pins"
    foreach {check unit} {slew { ps} capacitance { fF} fanout {}} {
      if {[dict exists $worst $check]} {
        lassign [dict get $worst $check] slack value limit pin net_name
        append summary ", worst $check $value$unit of $limit$unit at $pin ($net_name)"
      }
    }
    if {!$fanout_limited} {
      append summary ", no fanout limit set"
    }
    puts $summary
  }
  close $record
  set over [lsort -real -index 6 $over]
  foreach entry $over {
    lassign $entry net_name pin check value limit corner
    puts "metal eco: $label, $net_name over its $check limit at $pin, $value against $limit at $corner"
  }
  return $over
}

# Time the base
set base_slack [time_extracted base]

# Track the edits for the router from here on
set patch_pins {}
set patch_index 0
global_route -start_incremental

# Find the registers of the change
set commit_flop u_seq.commit
set conv_flop u_fit.conv_exceeded
set coef_valid_flop [register u_east.coef_valid]
set model_valid_flop [register u_east.model_valid]
set errors4_flop [register {u_seq.errors[4]}]
set mask4_flop [register {u_axi.clear_mask[4]}]
set rdata13_flop [register {u_axi.s_axi_rdata[13]}]
set words_seen_flop [register u_seq.words_seen]
set replay_busy_flop [register u_east.rpl_busy]

set commit [register_net $commit_flop 0]
set conv_n [register_net $conv_flop 1]
set replay [register_net u_coef.replay_data_valid 0]
set rst [register_net u_core_reset_sync.stage2 0]
set write_data13 [register_net {u_axi.write_data[13]} 0]
set status_select [register_net {u_axi.read_select[4]} 0]
set strobe1 [register_net {u_axi.write_strobe[1]} 0]

# Find the status clear terms by their function
# clear_enable is clear_strobe & ~clear_seen. The mask load is write_now &
# write_select[STATUS] & ~areset, and the mask keeps its value under ~load & ~areset.
set clear_enable [term_net clear_enable {strobe u_axi.clear_strobe seen u_seq.clear_seen} \
  {$strobe & ~$seen} 0 [list $errors4_flop] \
  [list [qn_entry u_axi.clear_strobe 0] [qn_entry u_seq.clear_seen 1]]]

set mask_registers {
  address u_axi.write_address_held data u_axi.write_data_held
  select {u_axi.write_select[4]} reset u_axi_reset_sync.stage2
}
set mask_load [term_net mask_load $mask_registers {$address & $data & $select & ~$reset} 0 [list $mask4_flop] \
  [list [qn_entry u_axi.write_address_held 0] [qn_entry u_axi.write_data_held 0] \
    [qn_entry {u_axi.write_select[4]} 0] [qn_entry u_axi_reset_sync.stage2 1]]]
set mask_keep [term_net mask_keep $mask_registers {~($address & $data & $select) & ~$reset} 0 [list $mask4_flop] \
  [list [list $mask_load 1] [qn_entry u_axi_reset_sync.stage2 1]]]

# Find where the register word's terms meet for read data bit 13
# Each term is a register read's select and its bit 13. The nets of the read data's cone
# that carry an OR of some terms, or its inverse, are the partial words. Those whose loads
# leave them must all meet in one gate that sees them only through their OR, and together
# hold every term, so that a term added to any partial word reaches the word.
set word_names {
  sigma2_select {u_axi.read_select[2]} sigma2 {u_axi.sigma2[13]}
  threshold_select {u_axi.read_select[3]} threshold {u_axi.conv_thresh[13]}
  count_select {u_axi.read_select[6]} count {u_seq.set_count[13]}
  model0_select {u_axi.read_select[7]} model0 {u_seq.model[13]}
  model1_select {u_axi.read_select[8]} model1 {u_seq.model[37]}
  model2_select {u_axi.read_select[9]} model2 {u_seq.model[61]}
  correction_select {u_axi.read_select[10]} correction {u_seq.correction[13]}
  coef_select {u_axi.read_select[11]} word0 {u_axi.read_word[0]} word1 {u_axi.read_word[1]}
  coef1 {u_axi.hold_data[45]} coef2 {u_axi.hold_data[77]}
}
set word_terms {
  {$sigma2_select & $sigma2}
  {$threshold_select & $threshold}
  {$count_select & $count}
  {$model0_select & $model0}
  {$model1_select & $model1}
  {$model2_select & $model2}
  {$correction_select & $correction}
  {$coef_select & $word0 & ~$word1 & $coef1}
  {$coef_select & ~$word0 & $word1 & $coef2}
}
set word_variables [dict map {name register_name} $word_names {register $register_name}]
lassign [register_functions $word_variables] word_mask word_inputs word_seeds
set word_values [net_values $word_seeds $word_mask]
set term_values [lmap term $word_terms {evaluate $word_inputs $word_mask $term}]
set word_value 0
foreach term $term_values {
  set word_value [expr {$word_value | $term}]
}
set rdata13_cone [fanin_nets [[$rdata13_flop findITerm D] getNet] 24]

set partial_words [dict create]
dict for {name value} $word_values {
  if {![dict exists $rdata13_cone $name]} continue
  foreach inverted {0 1} {
    set function [expr {$inverted ? ~$value & $word_mask : $value}]
    set union 0
    set terms 0
    foreach term $term_values {
      if {($term & ~$function) == 0} {
        set union [expr {$union | $term}]
        incr terms
      }
    }
    if {$terms && $union == $function} {
      dict set partial_words $name [list [$block findNet $name] $inverted]
    }
  }
}

set meeting ""
set meeting_pins {}
set meeting_union 0
dict for {name entry} $partial_words {
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [lindex [master_functions [$inst getMaster]] 0]
    if {$output ne "" && [[$inst findITerm $output] getNet] ne "NULL"
        && [dict exists $partial_words [[[$inst findITerm $output] getNet] getName]]} continue
    if {$meeting ne "" && $inst ne $meeting} {
      error "metal eco: the read data bit 13 partial words leave through both [$meeting getName] and [$inst getName]"
    }
    set meeting $inst
    lappend meeting_pins [list [[$iterm getMTerm] getName] $inverted]
    set value [dict get $word_values $name]
    set meeting_union [expr {$meeting_union | ($inverted ? ~$value & $word_mask : $value)}]
  }
}
if {$meeting eq "" || $meeting_union != $word_value} {
  error "metal eco: no gate of the read data bit 13 cone meets every register word term"
}

if {![or_input $meeting $meeting_pins]} {
  error "metal eco: [$meeting getName] ([[$meeting getMaster] getName]) does not take the register word terms as one OR"
}

# Take a plain partial word for the new term where there is one
set word_net [strongest_net [dict values $partial_words] 0]
set word_inverted 0
if {$word_net eq ""} {
  set word_net [strongest_net [dict values $partial_words] 1]
  set word_inverted 1
}
puts "metal eco: read data bit 13 word terms meet in [$meeting getName] ([[$meeting getMaster] getName]) on [llength $meeting_pins] pins; status bit added to [$word_net getName][expr {$word_inverted ? ", inverted" : ""}]"

# Find the bank-side loads of commit
# A load is on the bank side when every register it reaches lies in the coefficient
# banks' control.
lassign [register_functions [list commit [register $commit_flop]]] commit_mask commit_inputs commit_seeds
set commit_values [net_values $commit_seeds $commit_mask]
set bank_loads {}
foreach entry [nets_with_value $commit_values $commit_mask [dict get $commit_inputs commit]] {
  lassign $entry net inverted
  foreach iterm [leaving_loads $net $commit_values] {
    set reached [reached_registers $iterm]
    set bank [expr {[llength $reached] > 0}]
    foreach name $reached {
      if {![string match u_coef.* $name]} {
        set bank 0
      }
    }
    if {$bank} {
      set address [expr {[lsearch -glob $reached {u_coef.bank_addr*}] >= 0}]
      lappend bank_loads [list $iterm $inverted $address]
      puts "metal eco: bank-side load [[$iterm getInst] getName]/[[$iterm getMTerm] getName], [expr {$inverted ? "commit inverted" : "commit"}], reaches [llength [lsort -unique $reached]] registers[expr {$address ? ", bank addresses among them" : ""}]"
    }
  }
}
if {![llength $bank_loads]} {
  error "metal eco: no bank-side load of commit found"
}

# Find where coef_valid reaches words_seen for last_fresh
# The nets that are functions of the east register's valid, replay and bin bits and depend
# on coef_valid lead to the set's end detector and to the replay's. The loads on the
# words_seen side take the same function with coef_valid high, while the replay side
# keeps coef_valid.
set fresh_names {valid u_east.coef_valid replay u_east.coef_replay}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend fresh_names bin$bit "u_east.coef_bin\[$bit\]"
}
set fresh_variables [dict map {name register_name} $fresh_names {register $register_name}]
lassign [register_functions $fresh_variables] fresh_mask fresh_inputs fresh_seeds
set fresh_values [net_values $fresh_seeds $fresh_mask]
set valid_pattern [dict get $fresh_inputs valid]

proc valid_high {value} {
  global valid_pattern
  set high [expr {$value & $valid_pattern}]
  expr {$high | ($high >> 1)}
}

set fresh_loads {}
dict for {name value} $fresh_values {
  if {[valid_high $value] == $value} continue
  set net [$block findNet $name]
  foreach iterm [leaving_loads $net $fresh_values] {
    set reached [reached_registers $iterm]
    if {[$words_seen_flop getName] ni $reached} continue
    if {[$replay_busy_flop getName] in $reached} {
      error "metal eco: [[$iterm getInst] getName] serves both last_fresh and replay_last"
    }
    lappend fresh_loads [list $iterm $net]
    puts "metal eco: last_fresh load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName] ([[[[$net getFirstOutput] getInst] getMaster] getName])"
  }
}
if {![llength $fresh_loads]} {
  error "metal eco: coef_valid reaches words_seen through no gate"
}

# Give a net's function with coef_valid high, as {net inverted}
# Where every load of the net is one of the owners, its own gate is rewired in place:
# coef_valid's pins go to a tie and the pins that depend on it take their own nets with
# coef_valid high. Otherwise a base net is taken where one carries the function, or the
# gate is rebuilt from spares where coef_valid held high leaves an AND or an OR of its
# inputs.
proc valid_high_net {net loads {owners {}}} {
  global fresh_values fresh_mask valid_pattern valid_high_cache patch_pins
  set name [$net getName]
  if {[info exists valid_high_cache($name)]} {
    return $valid_high_cache($name)
  }
  set gate [[$net getFirstOutput] getInst]
  set output [[[$net getFirstOutput] getMTerm] getName]
  set owned [expr {[llength $owners] && [llength [master_functions [$gate getMaster]]] == 2}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $owners} {
      set owned 0
    }
  }
  if {$owned} {
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal]} continue
      set input [$iterm getNet]
      set value [dict get $fresh_values [$input getName]]
      if {$value == $valid_pattern} {
        move_pin $iterm [tie_net 1 [middle [list $gate]]]
      } elseif {$value == (~$valid_pattern & $fresh_mask)} {
        move_pin $iterm [tie_net 0 [middle [list $gate]]]
      } elseif {[valid_high $value] != $value} {
        move_pin $iterm [polarity_net [valid_high_net $input $loads [list $gate]] 0 last_fresh $loads]
      }
    }
    lappend patch_pins "[$gate getName]/$output"
    puts "metal eco: last_fresh rewires [$gate getName] ([[$gate getMaster] getName]) in place with coef_valid high"
    return [set valid_high_cache($name) [list $net 0]]
  }
  set target [valid_high [dict get $fresh_values $name]]
  set found [nets_with_value $fresh_values $fresh_mask $target]
  foreach inverted {0 1} {
    set base [strongest_net $found $inverted]
    if {$base ne ""} {
      keep_equivalents $base $found $inverted
      puts "metal eco: last_fresh takes base net [$base getName] for [$net getName] with coef_valid high"
      return [set valid_high_cache($name) [list $base $inverted]]
    }
  }
  set pins {}
  set entries {}
  set constants [dict create]
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set input [$iterm getNet]
    set value [dict get $fresh_values [$input getName]]
    if {$value == $valid_pattern || $value == $fresh_mask} {
      dict set constants $pin 1
    } elseif {$value == (~$valid_pattern & $fresh_mask) || $value == 0} {
      dict set constants $pin 0
    } elseif {[valid_high $value] != $value} {
      lappend pins $pin
      lappend entries [valid_high_net $input $loads]
    } else {
      lappend pins $pin
      lappend entries [list $input 0]
    }
  }
  set table [gate_table $gate $output $pins $constants]
  set size [expr {1 << [llength $pins]}]
  set ones {}
  set zeros {}
  for {set index 0} {$index < $size} {incr index} {
    lappend [expr {($table >> $index) & 1 ? "ones" : "zeros"}] $index
  }
  if {[llength $ones] == 1} {
    set minterm [lindex $ones 0]
    set result_inverted 0
  } elseif {[llength $zeros] == 1} {
    set minterm [lindex $zeros 0]
    set result_inverted 1
  } else {
    error "metal eco: [$gate getName] ([[$gate getMaster] getName]) with coef_valid high is no AND or OR of its inputs"
  }
  set literals {}
  set index 0
  foreach entry $entries {
    lassign $entry input inverted
    lappend literals [list $input [expr {$inverted ^ !(($minterm >> $index) & 1)}]]
    incr index
  }
  lassign [and_tree last_fresh $literals $loads] result inverted
  puts "metal eco: last_fresh rebuilds [$gate getName] ([[$gate getMaster] getName]) with coef_valid high from [llength $literals] inputs"
  return [set valid_high_cache($name) [list $result [expr {$inverted ^ $result_inverted}]]]
}

# Edit the layout
# Every pin that changes net is listed, and those nets alone are routed again.

# Gate the bank commit with conv_exceeded
# The loads that start the bank address paths take the inverted bank commit,
# ~(commit & ~conv_exceeded), from a spare NAND2 beside them that drives nothing else, or
# the plain one from an inverter on it. The NAND2 takes conv_exceeded from its flop's QN,
# which drives nothing but it and a spare buffer beside the flop: the buffer takes every
# other load of QN, the base's among them, because the flop sits on a late clock leaf. A
# spare inverter on the commit flop's own output feeds it, because the base's copy of
# commit drives every status register's enable and is late. The other bank loads get a
# NAND2 or an AO22 of their own from the copies.
set address_cells {}
set inverted_cells {}
set plain_cells {}
foreach entry $bank_loads {
  lassign $entry iterm inverted address
  if {$address} {
    lappend address_cells [$iterm getInst]
  } elseif {$inverted} {
    lappend inverted_cells [$iterm getInst]
  } else {
    lappend plain_cells [$iterm getInst]
  }
}
set conv_flop_inst [register $conv_flop]
set conv_qn $conv_n
set conv_n [spare_gate strong_buf eco_conv_exceeded_n [list $conv_qn] [list $conv_flop_inst]]
set conv [spare_gate inv eco_conv_exceeded [list $conv_n] [list $conv_flop_inst]]
set address_commit_n ""
set address_commit ""
if {[llength $address_cells]} {
  set commit_copy [spare_gate fast_inv eco_commit_copy [list [register_net $commit_flop 1]] $address_cells]
  set address_commit_n [spare_gate fast_nand2 eco_address_commit_n [list $commit_copy $conv_qn] $address_cells]
  foreach entry $bank_loads {
    lassign $entry iterm inverted address
    if {$address && !$inverted && $address_commit eq ""} {
      set address_commit [spare_gate fast_inv eco_address_commit [list $address_commit_n] $address_cells]
    }
  }
}
set bank_commit_n ""
if {[llength $inverted_cells]} {
  set bank_commit_n [spare_gate nand2 eco_bank_commit_n [list $commit $conv_n] $inverted_cells]
}
set bank_commit ""
if {[llength $plain_cells]} {
  set bank_commit [spare_gate select eco_bank_commit [list $commit $conv_n] $plain_cells]
}
foreach entry $bank_loads {
  lassign $entry iterm inverted address
  if {$address} {
    move_pin $iterm [expr {$inverted ? $address_commit_n : $address_commit}]
  } else {
    move_pin $iterm [expr {$inverted ? $bank_commit_n : $bank_commit}]
  }
}
set kept_loads [list [[$conv_n getFirstOutput] getInst]]
if {$address_commit_n ne ""} {
  lappend kept_loads [[$address_commit_n getFirstOutput] getInst]
}
foreach iterm [$conv_qn getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ni $kept_loads} {
    move_pin $iterm $conv_n
  }
}

# Gate the east valid registers
# coef_valid's next state keeps replays and drops fresh words above the threshold:
# base & (~conv_exceeded | replay_data_valid). model_valid's drops the model: base & ~conv_exceeded.
set coef_valid_base [[$coef_valid_flop findITerm D] getNet]
set coef_valid_next [spare_gate select eco_coef_valid_next \
  [list $coef_valid_base $conv_n $coef_valid_base $replay] [list $coef_valid_flop]]
move_pin [$coef_valid_flop findITerm D] $coef_valid_next

set model_valid_base [[$model_valid_flop findITerm D] getNet]
set model_valid_next [spare_gate select eco_model_valid_next \
  [list $model_valid_base $conv_n] [list $model_valid_flop]]
move_pin [$model_valid_flop findITerm D] $model_valid_next

# Stop last_fresh waiting for coef_valid
set fresh_moves {}
set fresh_cells [lmap entry $fresh_loads {[lindex $entry 0] getInst}]
foreach entry $fresh_loads {
  lassign $entry iterm net
  set last_fresh [polarity_net [valid_high_net $net $fresh_cells $fresh_cells] 0 last_fresh $fresh_cells]
  if {$last_fresh ne $net} {
    move_pin $iterm $last_fresh
  }
  lappend fresh_moves [list $last_fresh $net]
}

# Build the sticky status bit 5 and its clear mask bit from spare flops
# errors[5] <= ~rst & ((errors[5] & ~(clear_mask[5] & clear_enable)) | (commit & conv_exceeded))
# clear_mask[5] <= load & write_strobe[1] & write_data[13] | clear_mask[5] & keep
set errors5_flop [lindex [take_spare flop_clk* [middle [list $errors4_flop]]] 0]
set mask5_flop [lindex [take_spare flop_aclk* [middle [list $mask4_flop]]] 0]
set errors5_n [[$errors5_flop findITerm QN] getNet]
set mask5_n [[$mask5_flop findITerm QN] getNet]

set errors5 [spare_gate inv eco_errors5 [list $errors5_n] [list $errors5_flop]]
set mask5 [spare_gate inv eco_clear_mask5 [list $mask5_n] [list $mask5_flop]]
set kept [spare_gate nand2 eco_errors5_kept [list $mask5 $clear_enable] [list $errors5_flop]]
set held [spare_gate aoi22 eco_errors5_held_n [list $commit $conv $errors5 $kept] [list $errors5_flop]]
set errors5_next [spare_gate nor2 eco_errors5_next [list $rst $held] [list $errors5_flop]]
move_pin [$errors5_flop findITerm D] $errors5_next

set mask_write_n [spare_gate nand2 eco_clear_mask5_write_n [list $mask_load $strobe1] [list $mask5_flop]]
set mask_write [spare_gate inv eco_clear_mask5_write [list $mask_write_n] [list $mask5_flop]]
set mask5_next [spare_gate select eco_clear_mask5_next \
  [list $mask_write $write_data13 $mask5 $mask_keep] [list $mask5_flop]]
move_pin [$mask5_flop findITerm D] $mask5_next

# Add the status bit to the register word
# A plain partial word P becomes P | (status select & errors[5]) in one AO22, an inverted
# one ~P becomes ~P & ~(status select & errors[5]).
set word_loads {}
set word_cells {}
foreach iterm [$word_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend word_loads $iterm
    lappend word_cells [$iterm getInst]
  }
}
if {$word_inverted} {
  set status_bit_n [spare_gate nand2 eco_status_bit13_n [list $status_select $errors5] $word_cells]
  set word_kept_n [spare_gate nand2 eco_word13_n [list $word_net $status_bit_n] $word_cells]
  set word_kept [spare_gate inv eco_word13 [list $word_kept_n] $word_cells]
} else {
  set word_kept [spare_gate select eco_word13 [list $status_select $errors5 $word_net $word_net] $word_cells]
}
foreach iterm $word_loads {
  move_pin $iterm $word_kept
}

puts "metal eco: [llength $used] spares used: [lsort $used]"

# Report the base gates that the edits left without a load
set unloaded {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" || [llength [$net getBTerms]]} continue
  set driver [[$net getFirstOutput] getInst]
  if {[string match spare_* [$driver getName]]} continue
  if {![llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
    lappend unloaded [$driver getName]
  }
}
puts "metal eco: [llength $unloaded] base gates left without a load: $unloaded"

# Check the patch by its function
# Each edited next state or load net is evaluated on every assignment of its registers.
set commit_names [list commit [register $commit_flop] conv [register $conv_flop]]
foreach net [list $address_commit_n $bank_commit_n] {
  if {$net ne ""} {
    check_patch "inverted bank commit" $net $commit_names {~($commit & ~$conv)}
  }
}
foreach net [list $address_commit $bank_commit] {
  if {$net ne ""} {
    check_patch "bank commit" $net $commit_names {$commit & ~$conv}
  }
}
check_patch "conv_exceeded copy" $conv_n $commit_names {~$conv}
check_patch "coef_valid next state" $coef_valid_next [list conv [register $conv_flop] replay [register u_coef.replay_data_valid]] \
  {$base & (~$conv | $replay)} [list base $coef_valid_base]
check_patch "model_valid next state" $model_valid_next [list conv [register $conv_flop]] \
  {$base & ~$conv} [list base $model_valid_base]
foreach move $fresh_moves {
  lassign $move new_net old_net
  set values [net_values $fresh_seeds $fresh_mask]
  if {[dict get $values [$new_net getName]] != [valid_high [dict get $fresh_values [$old_net getName]]]} {
    error "metal eco: last_fresh net [$new_net getName] is not [$old_net getName] with coef_valid high"
  }
  puts "metal eco: checked last_fresh, [$new_net getName] = base [$old_net getName] with coef_valid high"
}
check_patch "errors\[5\] next state" $errors5_next \
  [list rst [register u_core_reset_sync.stage2] commit [register $commit_flop] conv [register $conv_flop] \
    errors5 $errors5_flop mask5 $mask5_flop strobe [register u_axi.clear_strobe] seen [register u_seq.clear_seen]] \
  {~$rst & (($commit & $conv) | ($errors5 & ~($mask5 & $strobe & ~$seen)))}
check_patch "clear_mask\[5\] next state" $mask5_next \
  [dict merge [dict map {name register_name} $mask_registers {register $register_name}] \
    [list strobe1 [register {u_axi.write_strobe[1]}] data13 [register {u_axi.write_data[13]}] mask5 $mask5_flop]] \
  {~$reset & (($address & $data & $select & $data13 & $strobe1) | (~($address & $data & $select) & $mask5))}

lassign [register_functions $word_variables {status errors5}] mask inputs seeds
dict set seeds [$status_select getName] [dict get $inputs status]
dict set seeds [$errors5 getName] [dict get $inputs errors5]
set values [net_values $seeds $mask]
set word_inverse $mask
foreach entry $meeting_pins {
  lassign $entry pin inverted
  set value [dict get $values [[[$meeting findITerm $pin] getNet] getName]]
  set word_inverse [expr {$word_inverse & ($inverted ? $value : ~$value)}]
}
set expected [evaluate $inputs $mask "~([join $word_terms " | "] | (\$status & \$errors5))"]
if {$word_inverse != $expected} {
  error "metal eco: the register word at [$meeting getName] does not take the status bit"
}
puts "metal eco: checked the register word, [$meeting getName] takes the nine terms and status select & errors\[5\]"

# Route the changed nets again, into an empty congestion report
close [open $build/metal_eco_congestion.rpt w]
set violations [route_touched route]
lassign [time_extracted routed] setup hold

# Check slew and load on the routed nets, and relieve the nets over a limit
# A patch load on a net over a limit moves to the nearest base net of the same function
# whose driver is nearer the load than its own, or else behind the free spare buffer
# nearest the driver, and the nets are routed and checked again. ECO_LIMIT_FIX=0 leaves
# the nets as routed, so that the check can be seen to stop the stage.
set limit_fix [expr {![info exists ::env(ECO_LIMIT_FIX)] || $::env(ECO_LIMIT_FIX)}]

# Tighten the slew limit for the failing-input test only
# ECO_CHECK_SLEW_LIMIT (ps, the library's unit) sets a design-wide limit below the
# library's, so that the test trips the check on any base and not only on one whose patch
# happens to overload a net.
if {[info exists ::env(ECO_CHECK_SLEW_LIMIT)]} {
  set_max_transition $::env(ECO_CHECK_SLEW_LIMIT) [current_design]
  puts "metal eco: slew limit tightened to $::env(ECO_CHECK_SLEW_LIMIT) ps for a test"
}
set over_limit [check_limits routed]
set round 0
while {[llength $over_limit] && $limit_fix && $round < 3} {
  incr round
  global_route -start_incremental
  foreach name [lsort -unique [lmap entry $over_limit {lindex $entry 0}]] {
    # Find the loads that the patch put on the net
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    set taps {}
    foreach iterm [lsort -unique $moved] {
      if {[$iterm getNet] eq $net && [$iterm isInputSignal]} {
        lappend taps $iterm
      }
    }
    if {$driver eq "NULL" || ![llength $taps]} {
      puts "metal eco: $name carries no patch load that could move"
      continue
    }

    # Move each load to a base net of the same function with a nearer driver
    set others [expr {[dict exists $equivalents $name] ? [dict get $equivalents $name] : {}}]
    lassign [middle [list [$driver getInst]]] driver_x driver_y
    set buffered {}
    foreach iterm $taps {
      set tap "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lassign [middle [list [$iterm getInst]]] tap_x tap_y
      set reach [expr {hypot($driver_x - $tap_x, $driver_y - $tap_y)}]
      set nearest ""
      set nearest_reach $reach
      foreach other $others {
        lassign [middle [list [[$other getFirstOutput] getInst]]] other_x other_y
        set other_reach [expr {hypot($other_x - $tap_x, $other_y - $tap_y)}]
        if {$other_reach < $nearest_reach} {
          set nearest $other
          set nearest_reach $other_reach
        }
      }
      if {$nearest ne ""} {
        move_pin $iterm $nearest
        puts "metal eco: limit repair $round moves $tap from $name to [$nearest getName], [format %.1f $nearest_reach] um from its driver against [format %.1f $reach] um"
      } else {
        lappend buffered $iterm
      }
    }

    # Drive the other loads from a spare buffer beside the driver
    if {[llength $buffered]} {
      set buffer_net [spare_gate buf [patch_name buffer] [list $net] [list [$driver getInst]]]
      foreach iterm $buffered {
        move_pin $iterm $buffer_net
      }
      set loads [lmap iterm $buffered {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
      set reason [expr {[llength $others] ? "none of the [llength $others] other base nets of its function is nearer" : "no other base net carries its function"}]
      puts "metal eco: limit repair $round puts [[[$buffer_net getFirstOutput] getInst] getName] between $name and $loads, since $reason"
    }
  }
  if {![dict size $touched]} {
    global_route -end_incremental
    break
  }
  set violations [route_touched "limit repair $round"]
  lassign [time_extracted "limit repair $round"] setup hold
  set over_limit [check_limits "limit repair $round"]
}

# Stop before the layout is written while a pin is over a limit
if {[llength $over_limit]} {
  lassign [lindex $over_limit 0] name pin check value limit corner
  error "metal eco: $name is over its $check limit after the route at $pin, $value against $limit at $corner[expr {$limit_fix ? "" : " (ECO_LIMIT_FIX=0)"}]; [llength $over_limit] pins over a limit"
}

write_def $build/metal_eco.def
write_db $build/metal_eco.odb

report_patch routed
report_worst routed 10

# Check channel use and the SRAM pins
report_channel_use $build/metal_eco_congestion.rpt
report_sram_pins $build/metal_eco_drc.rpt

puts "metal eco: setup [format %.1f [lindex $base_slack 0]] ps before, [format %.1f $setup] ps after; hold [format %.1f [lindex $base_slack 1]] ps before, [format %.1f $hold] ps after; $violations router violations; [llength $used] spares"

# Record which spare flops hold the new registers
# The equivalence run gives them these names in its copy of the netlist, because its
# search pairs new registers by the names of the patched RTL's synthesized netlist.
set roles [open $build/spare_roles.txt w]
puts $roles "[$errors5_flop getName] u_seq.errors\[5\]\$_DFF_P_"
puts $roles "[$mask5_flop getName] u_axi.clear_mask\[5\]\$_DFFE_PP_"
close $roles

# Keep the routed database as the ECO revision's, with the base's chains
file copy -force $build/metal_eco.def $build/final.def
file copy -force $build/metal_eco.odb $build/final.odb
file copy -force [file dirname $::env(ECO_START)]/scan_chains.txt $build/scan_chains.txt
