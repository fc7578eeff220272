# Floorplan and scan check

source flow/setup.tcl
set def_file $::env(CHECK_DEF)
read_def $def_file
puts "check floorplan: reading $def_file"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "check floorplan: pass $name: $detail"
  } else {
    puts "check floorplan: FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Read a setting from a flow script
proc flow_setting {file pattern} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line $pattern $text -> value]} {
    error "no match for $pattern in $file"
  }
  return $value
}

# Check the outline, 2:1 and long axis west to east
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($ratio - 2.0) < 0.01}] \
  "die [format %.3f [um [$die dx]]] x [format %.3f [um [$die dy]]] um, ratio [format %.3f $ratio]"

# Check the planned utilization setting
set planned [flow_setting flow/floorplan.tcl {^set utilization ([0-9.]+)}]
verdict utilization_setting [expr {$planned == 0.60}] "flow sizes the core for $planned"

# Check the utilization of the placed design
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {$utilization >= 0.55 && $utilization <= 0.70}] \
  "cells [format %.1f $cell_area] and macros [format %.1f $macro_area] um2 fill [format %.1f [expr {100 * $utilization}]]% of the core"

# Check every macro's orientation and grid
# x is held to the site grid. y follows the M4 tracks that the pins sit on, so it is
# held to the manufacturing grid.
set tech [[ord::get_db] getTech]
set grid_step [expr {max(1, round([$tech getManufacturingGrid]))}]
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set wrong {}
foreach inst $macros {
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set on_grid [expr {($x - [$core xMin]) % $site_step == 0 && $y % $grid_step == 0}]
  if {$orient ni {R0 MY} || !$on_grid || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend wrong "[$inst getName] $orient [um $x] [um $y]"
  }
}
verdict macros [expr {[llength $macros] == 26 && ![llength $wrong]}] \
  "[llength $macros] macros, [llength $wrong] turned, off the grid or not fixed [lrange $wrong 0 3]"

# Check the halos
# No cell may stand within the flow's halo of a macro edge.
set halo [expr {round([flow_setting flow/setup.tcl {^set macro_halo ([0-9.]+)}] * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict halos [expr {![llength $intruders]}] \
  "[llength $intruders] cells within [um $halo] um of a macro [lrange $intruders 0 3]"

# Check the pin sides
proc pin_edge {bterm die} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
set misplaced {}
set layers [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob -- $name {
    pil_* { set wanted west }
    coef_* - model_* - rpl_* { set wanted east }
    default { set wanted north }
  }
  if {![llength [$bterm getBPins]]} {
    lappend misplaced "$name unplaced"
    continue
  }
  set edge [pin_edge $bterm $die]
  if {$edge ne $wanted} {
    lappend misplaced "$name $edge"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr layers [[$box getTechLayer] getName]
    }
  }
}
verdict pin_sides [expr {![llength $misplaced]}] \
  "[llength $misplaced] pins off their edge [lrange $misplaced 0 3]"

# Check the layers
# Signal pins and the flow's routing layers stay on M1 to M7, and M8 and M9 carry only supply.
set signal_layers [flow_setting flow/constraints.tcl {^set_routing_layers -signal (M[0-9]-M[0-9])}]
set pin_ok [expr {![llength [lmap layer [dict keys $layers] {if {$layer in {M8 M9}} {set layer} else continue}]]}]
verdict signal_layers [expr {$signal_layers eq "M2-M7" && $pin_ok}] \
  "routing $signal_layers, pins on [lsort [dict keys $layers]]"

# Count supply wires by layer, leaving out the pads of via stacks
set supply_layers [dict create]
set pad_limit [expr {2 * $dbu}]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[$wire getDX] < $pad_limit && [$wire getDY] < $pad_limit} continue
      dict incr supply_layers [[$wire getTechLayer] getName]
    }
  }
}
set straps [lsort [dict keys $supply_layers]]
verdict supply_layers [expr {$straps eq {M1 M2 M8 M9}}] "supply wires on $straps"
set stray 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > 7} {
      incr stray
    }
  }
}
verdict signal_wires [expr {$stray == 0}] "$stray signal wire shapes above M7"

# Trace the scan chains
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Tell whether a net reaches a port through buffers and inverters
proc reaches_port {net port} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      if {[reaches_port [[$inst findITerm Y] getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Tell whether a net comes from a reset port through buffers and inverters
proc reset_fed {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {rst_n aresetn}} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

set chain_count [flow_setting flow/scan_stitch.tcl {^set chain_count ([0-9]+)}]
set good_chains 0
set chained 0
set scan_flops 0
set chain_faults {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
for {set index 0} {$index < 16} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend chain_faults "chain $index has no ports"
    continue
  }
  set net [$scan_in getNet]
  set out_name [$scan_out getName]
  set clocks {}
  set length 0
  set last ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} break
    set last [lindex $loads 0]
    incr length
    set clock [clock_port [[$last findITerm CLK] getNet]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set net [[$last findITerm QN] getNet]
    if {$net eq "NULL" || $length > 100000} break
  }
  if {$length == 0 || ![reaches_port $net $out_name]} {
    lappend chain_faults "chain $index broken after $length flops"
    continue
  }
  if {[llength $clocks] != 1} {
    lappend chain_faults "chain $index on clocks $clocks"
    continue
  }

  # Refuse a chain that ends on a synchronizer's first stage
  if {[reset_fed [[$last findITerm D] getNet]]} {
    lappend chain_faults "chain $index ends on synchronizer stage [$last getName]"
    continue
  }
  incr good_chains
  incr chained $length
}
verdict scan_chains [expr {$good_chains == $chain_count && $chain_count == 16 && $chained == $scan_flops && ![llength $chain_faults]}] \
  "$good_chains of $chain_count chains whole, $chained of $scan_flops scan flops chained [lrange $chain_faults 0 3]"

# Check the spare cells
# About 1.5% of the placed cells in clusters of 16 to 24, every row within reach of a
# cluster, no spare input floating, and spare flops on a clock port and in a chain.
set spare_reach [flow_setting flow/spares.tcl {set reach ([0-9.]+)}]
set clusters [dict create]
set placed 0
set floating {}
set unclocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
  incr placed
  set name [$inst getName]
  if {![regexp {^spare_(\d+)_} $name -> cluster]} continue
  lassign [$inst getLocation] x y
  dict lappend clusters $cluster [list [um $x] [um $y]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend floating "$name/[[$iterm getMTerm] getName]"
    }
  }
  if {[string match SDFH* [$master getName]]} {
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    set wanted [expr {[string match *_flop_aclk* $name] ? "aclk" : "clk"}]
    if {$clock ne $wanted} {
      lappend unclocked "$name on '$clock'"
    }
  }
}
set spare_count 0
set sizes {}
set centers {}
dict for {cluster points} $clusters {
  incr spare_count [llength $points]
  lappend sizes [llength $points]
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  lappend centers [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
set share [expr {$placed ? 100.0 * $spare_count / $placed : 0.0}]
verdict spare_count [expr {$share >= 1.2 && $share <= 1.8}] \
  "$spare_count spares of $placed placed cells ([format %.2f $share]%), in [dict size $clusters] clusters"
set smallest [expr {[llength $sizes] ? [tcl::mathfunc::min {*}$sizes] : 0}]
set largest [expr {[llength $sizes] ? [tcl::mathfunc::max {*}$sizes] : 0}]
verdict spare_clusters [expr {$smallest >= 16 && $largest <= 24}] "clusters of $smallest to $largest cells"
set farthest 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  for {set x [expr {[um [$box xMin]] + 1.0}]} {$x < [um [$box xMax]]} {set x [expr {$x + 2.0}]} {
    set nearest 1e9
    foreach center $centers {
      set distance [expr {hypot([lindex $center 0] - $x, [lindex $center 1] - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
    }
  }
}
verdict spare_reach [expr {$farthest <= $spare_reach + 2.0}] \
  "farthest row sample [format %.1f $farthest] um from a cluster's centre, goal $spare_reach um"
verdict spare_inputs [expr {![llength $floating]}] "[llength $floating] spare inputs floating [lrange $floating 0 3]"
verdict spare_clocks [expr {![llength $unclocked]}] "[llength $unclocked] spare flops off their clock [lrange $unclocked 0 3]"

if {$failures} {
  puts "check floorplan: $failures checks failed"
  exit 1
}
puts "check floorplan: all checks passed"
