# Metal-only convergence ECO on the routed spare base

source flow/corners.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
source flow/constraints.tcl
source scripts/route_use.tcl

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

# Find a register by name
proc register {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal eco: no register $name"
  }
  return $inst
}

# Give the first cell driving a net that is not a buffer
proc logic_driver {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "metal eco: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  error "metal eco: no logic driver found for [$net getName]"
}

# Give the net on a pin, checking the cell type first
proc pin_net {inst pin pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "metal eco: [$inst getName] is $master, expected $pattern"
  }
  return [[$inst findITerm $pin] getNet]
}

# Give the nets that carry a net's value or its inverse, through buffers and inverters
# Each entry is a net and 0 for the same value or 1 for the inverse.
proc carriers {net} {
  set found [list [list $net 0]]
  set todo [list [list $net 0]]
  while {[llength $todo]} {
    set todo [lassign $todo entry]
    lassign $entry current inverted
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV|HB)} $master] || [string match spare_* [$inst getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} continue
      set next [list $out [expr {[string match *INV* $master] ? !$inverted : $inverted}]]
      lappend found $next
      lappend todo $next
    }
  }
  return $found
}

# Give the strongest carrier of a register's value (0) or its inverse (1)
# The inverse is the flop's own QN, since the buffers on QN are mostly hold buffers. The
# value is the strongest inverter's output, or a spare inverter where the base has only a
# weak one, since a patch load and its wire would slow the copy's own paths.
proc register_net {name inverted} {
  set qn [[[register $name] findITerm QN] getNet]
  if {$inverted} {
    return $qn
  }
  set best ""
  set best_size -1
  foreach entry [carriers $qn] {
    lassign $entry net polarity
    if {!$polarity} continue
    set driver [[$net getFirstOutput] getInst]
    if {[string match hold* [$driver getName]]} continue
    set size 0
    regexp {x(\d+)} [[$driver getMaster] getName] -> size
    if {$size > $best_size} {
      set best $net
      set best_size $size
    }
  }
  if {$best eq "" || $best_size < 2} {
    set role_name [string map {. _ [ _ ] _ \\ {} $ {}} $name]
    set best [spare_gate inv eco_${role_name}_copy [list $qn] [list [register $name]]]
  }
  return $best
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

# Give the pins and driver of a net as instances, for placing a gate beside them
proc net_cells {net} {
  lmap iterm [$net getITerms] {$iterm getInst}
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

# Time the base
set base_slack [time_extracted base]

# Track the edits for the router from here on
set patch_pins {}
global_route -start_incremental

# Find the change points in the base
# Registers are found by name. The combinational nets are found by their place in the cones
# of the status bit 4 and its clear mask bit, and of the read data bit 13, whose synthesized
# form is the same in both grades: each lookup checks the cell type it expects.
set commit_flop {u_seq.commit$_DFF_P_}
set conv_flop {u_fit.conv_exceeded$_DFFE_PP_}
set replay_flop {u_coef.replay_data_valid$_DFF_P_}
set reset_flop {u_core_reset_sync.stage2$_DFF_P_}
set coef_valid_flop [register {u_east.coef_valid$_DFF_P_}]
set model_valid_flop [register {u_east.model_valid$_DFF_P_}]
set errors4_flop [register {u_seq.errors\[4\]$_DFF_P_}]
set mask4_flop [register {u_axi.clear_mask\[4\]$_DFFE_PP_}]
set rdata13_flop [register {u_axi.s_axi_rdata\[13\]$_DFFE_PP_}]

set commit [register_net $commit_flop 0]
set commit_n [register_net $commit_flop 1]
set conv_n [register_net $conv_flop 1]
set replay [register_net $replay_flop 0]
set rst [register_net $reset_flop 0]
set write_data13 [register_net {u_axi.write_data\[13\]$_DFFE_PP_} 0]
set status_select [register_net {u_axi.read_select\[4\]$_DFFE_PP_} 0]

# Status bit 4: errors[4] <= ~rst & ((errors[4] & ~(clear_mask[4] & clear_enable)) | overrun)
set errors4_gate [logic_driver [[[logic_driver [[$errors4_flop findITerm D] getNet]] findITerm A] getNet]]
set clear_enable [pin_net $errors4_gate B2 AO331*]

# Mask bit 4: clear_mask[4] <= load & data & write_data[12] | clear_mask[4] & ~load
set mask4_gate [logic_driver [[$mask4_flop findITerm D] getNet]]
set mask_load [pin_net $mask4_gate A1 AO32*]
set mask_data [pin_net $mask4_gate A2 AO32*]
set mask_keep [pin_net $mask4_gate B2 AO32*]

# Read data bit 13: the register word's terms meet in the A1 and A2 inputs of one AO21
set rdata13_gate [logic_driver [[$rdata13_flop findITerm D] getNet]]
set rdata13_value [logic_driver [pin_net $rdata13_gate B AO21*]]
set rdata13_word [logic_driver [pin_net $rdata13_value A1 AOI21*]]
pin_net $rdata13_word A2 AO21*
set word_term [$rdata13_word findITerm A2]

puts "metal eco: commit [$commit getName], conv_exceeded inverted [$conv_n getName], clear enable [$clear_enable getName], mask load [$mask_load getName], read word gate [$rdata13_word getName]"

# Find the bank-side loads of commit
# A load is on the bank side when every register it reaches lies in the coefficient
# banks' control.
proc reached_registers {inst} {
  set seen [dict create]
  set registers {}
  set todo [list $inst]
  for {set depth 0} {$depth < 16 && [llength $todo]} {incr depth} {
    set next {}
    foreach current $todo {
      foreach out [$current getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach iterm [[$out getNet] getITerms] {
          if {![$iterm isInputSignal]} continue
          set load [$iterm getInst]
          if {[dict exists $seen [$load getName]]} continue
          dict set seen [$load getName] 1
          set master [[$load getMaster] getName]
          if {[regexp {^(SDFH|ICG|fakeram)} $master]} {
            lappend registers [$load getName]
          } else {
            lappend next $load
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

set bank_loads {}
foreach entry [carriers [[[register $commit_flop] findITerm QN] getNet]] {
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] eq "SI"} continue
    set reached [reached_registers $inst]
    set bank [expr {[llength $reached] > 0}]
    foreach name $reached {
      if {![string match u_coef.* $name]} {
        set bank 0
      }
    }
    if {$bank} {
      # The QN net carries commit inverted, so its loads want the inverted bank commit.
      lappend bank_loads [list $iterm [expr {!$inverted}]]
      puts "metal eco: bank-side load [$inst getName]/[[$iterm getMTerm] getName], [expr {$inverted ? "commit" : "commit inverted"}], reaches [lsort -unique $reached]"
    }
  }
}
if {![llength $bank_loads]} {
  error "metal eco: no bank-side load of commit found"
}

# Find the gate where coef_valid meets the bin count for last_fresh
# Synthesis shares that AND with replay_last, coef_valid & coef_replay & &coef_bin, which
# keeps coef_valid. Its other inputs are rebuilt as an AND from spares for the loads that
# reach words_seen, the set's end detector, while the replay side keeps the base gate.
set fresh_gate ""
foreach entry [carriers [[$coef_valid_flop findITerm QN] getNet]] {
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] eq "SI"} continue
    if {{u_seq.words_seen$_DFF_P_} ni [reached_registers $inst]} continue
    if {$fresh_gate ne "" || !$inverted || ![regexp {^AND[2-5]x} [[$inst getMaster] getName]]} {
      error "metal eco: coef_valid reaches words_seen through [$inst getName] ([[$inst getMaster] getName]), not through one AND"
    }
    set fresh_gate $inst
    set fresh_pin $iterm
  }
}
if {$fresh_gate eq ""} {
  error "metal eco: no gate found where coef_valid meets the bin count"
}
set fresh_inputs {}
foreach iterm [$fresh_gate getITerms] {
  if {[$iterm isInputSignal] && $iterm ne $fresh_pin} {
    lappend fresh_inputs [$iterm getNet]
  }
}
set fresh_loads {}
foreach iterm [[[$fresh_gate findITerm Y] getNet] getITerms] {
  if {![$iterm isInputSignal]} continue
  set reached [reached_registers [$iterm getInst]]
  if {{u_seq.words_seen$_DFF_P_} in $reached} {
    if {{u_east.rpl_busy$_DFF_P_} in $reached} {
      error "metal eco: [[$iterm getInst] getName] serves both last_fresh and replay_last"
    }
    lappend fresh_loads $iterm
  }
}
puts "metal eco: last_fresh from [$fresh_gate getName] ([[$fresh_gate getMaster] getName]) without its coef_valid input, for [llength $fresh_loads] loads"

# Edit the layout
# Every pin that changes net is listed, and those nets alone are routed again.

# Gate the bank commit with conv_exceeded
# The inverted bank commit, ~(commit & ~conv_exceeded), comes from a spare NAND2 beside
# the bank loads that take it inverted, since those loads start the bank address paths,
# and it drives nothing else. It takes conv_exceeded from its flop's QN, which drives
# nothing but it and a spare buffer beside the flop: the buffer takes every other load of
# QN, the base's among them, because the flop sits on a late clock leaf. A spare inverter
# on the commit flop's own output feeds it, because the base's copy of commit drives every
# status register's enable and is late. The loads that take bank_commit itself get an AO22
# of their own, commit & ~conv_exceeded, from the copies.
set inverted_cells {}
set plain_cells {}
foreach entry $bank_loads {
  lassign $entry iterm inverted
  if {$inverted} {
    lappend inverted_cells [$iterm getInst]
  } else {
    lappend plain_cells [$iterm getInst]
  }
}
set conv_flop_inst [register $conv_flop]
set conv_qn $conv_n
set conv_n [spare_gate strong_buf eco_conv_exceeded_n [list $conv_qn] [list $conv_flop_inst]]
set conv [spare_gate inv eco_conv_exceeded [list $conv_n] [list $conv_flop_inst]]
set bank_commit_n ""
if {[llength $inverted_cells]} {
  set commit_copy [spare_gate fast_inv eco_commit_copy [list [[[register $commit_flop] findITerm QN] getNet]] $inverted_cells]
  set bank_commit_n [spare_gate fast_nand2 eco_bank_commit_n [list $commit_copy $conv_qn] $inverted_cells]
}
set bank_commit ""
if {[llength $plain_cells]} {
  set bank_commit [spare_gate select eco_bank_commit [list $commit $conv_n] $plain_cells]
}
foreach entry $bank_loads {
  lassign $entry iterm inverted
  move_pin $iterm [expr {$inverted ? $bank_commit_n : $bank_commit}]
}
set kept_loads [list [[$conv_n getFirstOutput] getInst]]
if {$bank_commit_n ne ""} {
  lappend kept_loads [[$bank_commit_n getFirstOutput] getInst]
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
# The AND of the gate's other inputs: two NAND2 and a NOR2, the last input doubled where
# there are three, or a NAND2 and an inverter for two.
set fresh_cells [lmap iterm $fresh_loads {$iterm getInst}]
if {[llength $fresh_inputs] == 2} {
  set half [spare_gate nand2 eco_last_fresh_n [lrange $fresh_inputs 0 1] $fresh_cells]
  set last_fresh [spare_gate inv eco_last_fresh [list $half] $fresh_cells]
} elseif {[llength $fresh_inputs] <= 4} {
  lassign $fresh_inputs first second third fourth
  if {$fourth eq ""} {
    set fourth $third
  }
  set low_half [spare_gate nand2 eco_last_fresh_low_n [list $first $second] $fresh_cells]
  set high_half [spare_gate nand2 eco_last_fresh_high_n [list $third $fourth] $fresh_cells]
  set last_fresh [spare_gate nor2 eco_last_fresh [list $low_half $high_half] $fresh_cells]
} else {
  error "metal eco: [$fresh_gate getName] has [llength $fresh_inputs] inputs besides coef_valid"
}
foreach iterm $fresh_loads {
  move_pin $iterm $last_fresh
}

# Build the sticky status bit 5 and its clear mask bit from spare flops
# errors[5] <= ~rst & ((errors[5] & ~(clear_mask[5] & clear_enable)) | (commit & conv_exceeded))
# clear_mask[5] <= load & data & write_data[13] | clear_mask[5] & ~load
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

set mask_write_n [spare_gate nand2 eco_clear_mask5_write_n [list $mask_load $mask_data] [list $mask5_flop]]
set mask_write [spare_gate inv eco_clear_mask5_write [list $mask_write_n] [list $mask5_flop]]
set mask5_next [spare_gate select eco_clear_mask5_next \
  [list $mask_write $write_data13 $mask5 $mask_keep] [list $mask5_flop]]
move_pin [$mask5_flop findITerm D] $mask5_next

# Add the status bit to the register word
# The word's terms meet as A1 & A2 in the base, so A2 & ~(status select & errors[5]) adds
# the bit.
set word_base [$word_term getNet]
set status_bit_n [spare_gate nand2 eco_status_bit13_n [list $status_select $errors5] [list $rdata13_word]]
set word_kept_n [spare_gate nand2 eco_word13_n [list $word_base $status_bit_n] [list $rdata13_word]]
set word_kept [spare_gate inv eco_word13 [list $word_kept_n] [list $rdata13_word]]
move_pin $word_term $word_kept

puts "metal eco: [llength $used] spares used: [lsort $used]"

# Route the changed nets again
# Their old wires go, and the router adds the new ones beside the rest.
set destroyed 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "metal eco: [dict size $touched] nets touched, $destroyed wires taken up"
global_route -end_incremental -congestion_report_file $build/metal_eco_congestion.rpt
detailed_route -output_drc $build/metal_eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "metal eco: detailed route, $violations violations"

write_def $build/metal_eco.def
write_db $build/metal_eco.odb

lassign [time_extracted routed] setup hold
report_patch routed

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
