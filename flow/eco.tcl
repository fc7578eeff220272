# Clock insertion ECO on the routed database

source flow/corners.tcl
read_db $build/route.odb
set ::clock_tree_built 1
source flow/constraints.tcl
source scripts/clock_latency.tcl
source scripts/route_use.tcl

# Measure both trees on extracted wires
# The tree stage matched them on global routes, which put clk about 10 ps later than
# extraction does, so the routed aclk tree ends up late by about one buffer.
proc measure_extracted {} {
  global platform build
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/eco.spef
  read_spef -corner slow $build/eco.spef
  read_spef -corner fast $build/eco.spef
  # Put the port budgets at the mean clock arrival on these wires
  # The SDC picks the register nearest the mean arrival as each port's reference when it is
  # read; picked on the earlier estimates, it sat 44 ps before the mean on extracted wires.
  source flow/timing.tcl
  clock_latencies {clk aclk}
}
set latencies [measure_extracted]
set excess [expr {[dict get $latencies aclk mean] - [dict get $latencies clk mean]}]
puts "eco: before, clk mean [format %.1f [dict get $latencies clk mean]] ps, aclk mean [format %.1f [dict get $latencies aclk mean]] ps"

# Find the buffers that the tree stage put ahead of the aclk tree
set block [ord::get_db_block]
set match_buffers {}
foreach inst [$block getInsts] {
  if {[string match aclk_match* [$inst getName]]} {
    lappend match_buffers [$inst getName]
  }
}
set match_buffers [lsort -dictionary $match_buffers]
puts "eco: [llength $match_buffers] match buffers"

# Speed up match buffers one at a time while aclk is late by more than 8 ps
# An SLVT buffer has the LVT one's footprint and pins, so the swap needs no new wires and
# takes a few picoseconds off the aclk tree each time.
set swapped {}
foreach name [lreverse $match_buffers] {
  if {$excess <= 8} break
  set inst [$block findInst $name]
  set faster [[ord::get_db] findMaster [string map {_L _SL} [[$inst getMaster] getName]]]
  if {$faster eq "NULL" || [$faster getName] eq [[$inst getMaster] getName]} continue
  $inst swapMaster $faster
  lappend swapped $name
  set latencies [measure_extracted]
  set excess [expr {[dict get $latencies aclk mean] - [dict get $latencies clk mean]}]
}
puts "eco: [llength $swapped] match buffers made SLVT, aclk late by [format %.1f $excess] ps"

# Take out one buffer where that brings aclk nearer to clk
# A match buffer is about 25 ps, so it goes only when aclk is still over 13 ps late.
# remove_buffers strips every buffer when given no name, so it is called only with one.
set removed {}
if {$excess > 13 && [llength $match_buffers] > 0} {
  set name [lindex $match_buffers end]
  set inst [$block findInst $name]
  set touched [list [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]]
  global_route -start_incremental
  remove_buffers $name
  lappend removed $name
  detailed_placement
  foreach net_name $touched {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build/eco_drc.rpt -verbose 0
  filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
  global_connect
  check_placement -verbose
  set latencies [measure_extracted]
}
puts "eco: removed [llength $removed] buffers ($removed), clk mean [format %.1f [dict get $latencies clk mean]] ps, aclk mean [format %.1f [dict get $latencies aclk mean]] ps"

# Repair setup and hold on the extracted wires
# The route stage repairs on global-route estimates, which read some long nets into the
# SRAMs faster than extraction does: on the 1.4 GHz base one such input kept 3.5 ps of hold
# at FF, and at 1.5 GHz a coefficient bit that feeds four banks and its port missed setup
# at the port by 18 ps. Nets whose pins changed or moved are routed again, every other
# wire stays.
set repaired 0
set added 0
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts "eco: on extracted wires, setup [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps"
if {$setup_before < 0 || $hold_before < $eco_hold_margin} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }
  set cells_before [llength [$block getInsts]]
  remove_fillers
  set fill_count [expr {$cells_before - [llength [$block getInsts]]}]
  global_route -start_incremental
  if {$setup_before < 0} {
    repair_timing -setup -setup_margin $repair_setup_margin
  }
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  set touched_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set changed [expr {![dict exists $pins $name] || [dict get $pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        if {![dict exists $places $inst_name] || [dict get $places $inst_name] ne [[$iterm getInst] getLocation]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      odb::dbWire_destroy [$net getWire]
      incr touched_nets
    }
  }
  set repaired 1
  set added [expr {[llength [$block getInsts]] - $cells_before + $fill_count}]
  global_route -end_incremental
  detailed_route -output_drc $build/eco_drc.rpt -verbose 0
  filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
  global_connect
  check_placement -verbose
  set latencies [measure_extracted]
  puts "eco: $added cells added on extracted wires, $touched_nets further wires cleared, [detailed_route_num_drvs] router violations"
}

puts "eco: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
if {[llength $removed] && !$repaired} {
  puts "eco: [detailed_route_num_drvs] router violations"
}

write_db $build/eco.odb
write_def $build/eco.def

# Check the SRAM pins again
if {[llength $removed] || $repaired} {
  report_sram_pins $build/eco_drc.rpt
}
