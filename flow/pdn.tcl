# Power grid

source flow/setup.tcl
read_db $build/taps.odb

# Join every supply pin to VDD or VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Size the straps from power
# Sign-off computes 110.6 mW on the workload (47.6 mW of cells and SRAM Liberty power and
# the 63 mW that it adds for the macros), 158 mA a rail. Each rail's bumps stand 40 um
# apart, and a bump's 16 um pad feeds the M9 straps of its net beneath it. The route-6
# grid (0.6 um M9, 0.36 um M8 every 10.26 um, single cuts from M8 to M9) dropped 31.9 mV
# at a north-row bank: 8.1 mV in M9, 11.8 mV in M8, 6.7 mV in single M8 to M9 cuts and
# 3.8 mV in the stacks. At a 4 um pitch an M9 strap may be up to 0.98 um wide (straps
# under 1 um need 0.5 um of spacing, wider ones 1 um), which takes M9 from 0.67 to
# 0.41 ohm/um. M8 and the cut arrays below carry the current across the 24 um between
# the bumps' pads, and three-cut SRAM stacks take the rest.
set strap_width 0.98
set strap_pitch 4.0

# Draw the core grid
# M1 and M2 rails follow the rows, and M9 crosses them south to north.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset 1.0

# Join the rails to M9 by stacks of single cuts
# A stack one cut wide blocks about two vertical tracks on M3, M5 and M7 under each M9
# strap, where a full array would close the whole strap width to signals. One stack
# carries about 5 uA (4 um of row), so its 80 ohm of cuts costs under 1 mV.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1 -max_rows 1 -cut_pitch 0.114

# Join the SRAM supply pins on M4 to M9
# pdngen places single cuts here, which are widened to three below. One row of cuts keeps
# each stack's M8 pad as thin as the pin, so M8 straps can pass between the other net's
# pads.
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo 0.5
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 1 -max_rows 1 -cut_pitch 0.114

pdngen

# Widen every SRAM stack to three cuts
# pdngen's own three-cut stacks lost whole columns where an M9 strap only partly covers
# a macro (PDN-0195, 284 stacks), so its stacks stay single and each is then rebuilt with
# three cuts in a row, 0.114 um apart, where the strap's overlap with the pin holds them.
# That cuts the stack's resistance to a third. Each level keeps pdngen's cut size,
# spacing and enclosures, and the M9 pad keeps its width.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set stack_pitch [expr {round(0.114 * $dbu)}]
set stack_columns 3
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc in_macro {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Make the three-cut version of a stack's via
# Each level keeps pdngen's cut and spacing, and the enclosures are chosen so that the
# two vias that meet on a layer have the same pad there, because M6 and M7 take only
# rectangles and M8 allows no step under 0.04 um. The M9 pad keeps the width that
# pdngen gave it. The kit has no default rule between M4 and M5, so V4 names the wide
# power rule and sets its own cut and pads.
set wide_levels {
  V4 {M5_M4widePWR0p864 M4 M5 24 24 90 90 0 15 11 15}
  V5 {M6_M5 M5 M6 24 32 90 82 11 11 11 11}
  V6 {M7_M6 M6 M7 32 32 82 82 7 11 0 11}
  V7 {M8_M7 M7 M8 32 32 82 82 0 11 11 4}
  V8 {M9_M8 M8 M9 40 40 74 74 7 0 0 20}
}
proc wide_via {cut_layer m9_width} {
  global block tech stack_columns wide_levels
  set name "stack_${cut_layer}_${stack_columns}_$m9_width"
  set wide [$block findVia $name]
  if {$wide ne "NULL"} {
    return $wide
  }
  lassign [dict get $wide_levels $cut_layer] rule bottom top cut_x cut_y space_x space_y \
    bottom_x bottom_y top_x top_y
  if {$cut_layer eq "V8"} {
    set array_width [expr {$stack_columns * $cut_x + ($stack_columns - 1) * $space_x}]
    set top_x [expr {max(0, ($m9_width - $array_width) / 2)}]
  }
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer $bottom]
  $params setCutLayer [$tech findLayer $cut_layer]
  $params setTopLayer [$tech findLayer $top]
  $params setXCutSize $cut_x
  $params setYCutSize $cut_y
  $params setXCutSpacing $space_x
  $params setYCutSpacing $space_y
  $params setXBottomEnclosure $bottom_x
  $params setYBottomEnclosure $bottom_y
  $params setXTopEnclosure $top_x
  $params setYTopEnclosure $top_y
  $params setNumCutRows 1
  $params setNumCutCols $stack_columns
  set wide [odb::dbVia_create $block $name]
  $wide setViaGenerateRule [$tech findViaGenerateRule $rule]
  $wide setViaParams $params
  return $wide
}

# Find each SRAM's pin edge
# Every signal pin of an SRAM lies on one vertical edge, the one that faces its channel.
set pin_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
      incr west
    } else {
      incr east
    }
  }
  if {$west && $east} {
    error "pdn: [$inst getName] has signal pins on both vertical edges"
  }
  set edge [expr {$west ? [$box xMin] : [$box xMax]}]
  lappend pin_edges [list $edge [$box yMin] [$box yMax]]
}

# Keep the SRAM stacks out of a strip along each pin edge
# Over an SRAM, which blocks M1 to M4, M6 is the only horizontal layer, and a stack from
# the SRAM's M4 supply pins to M9 takes M6 tracks where it lands. The data nets that feed
# one bit to four banks in a row cross the banks on M6 at the height of their pins and step
# down to M4 at each pin edge, so a column of stacks on the strap nearest that edge left
# the channel's edge gcells one track over the global router's adjusted capacity at the
# 1.5 GHz grade (route stage, release 1.3 work). The stacks on the other straps feed the
# supply pins, which run across the whole SRAM on M4.
set pin_edge_strip [expr {round(1.5 * $dbu)}]
proc near_pin_edge {x y} {
  global pin_edges pin_edge_strip
  foreach edge $pin_edges {
    lassign $edge edge_x y0 y1
    if {$y > $y0 && $y < $y1 && abs($x - $edge_x) < $pin_edge_strip} {
      return 1
    }
  }
  return 0
}

set wide_stacks 0
set single_stacks 0
set edge_stacks 0
foreach name {VDD VSS} {
  set net [$block findNet $name]

  # Find the net's stacks inside macros, each with its vias and its M9 pad
  set stacks [dict create]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      lassign [$wire getViaXY] x y
      if {![in_macro $x $y]} continue
      foreach box [$wire getViaBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "CUT"} {
          dict set stacks "$x $y" [$layer getName] $wire
        } elseif {[$layer getName] eq "M9"} {
          dict set stacks "$x $y" M9_box [list [$box xMin] [$box xMax]]
        }
      }
    }
  }

  # Find the small patches that pdngen adds on M6 to M8 for a single cut's minimum area
  # The wider pads meet that area themselves, and a patch taller than the pad would
  # leave a shape that is not a rectangle.
  set patches [dict create]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ni {M5 M6 M7 M8}} continue
      if {[$wire xMax] - [$wire xMin] > 300 || [$wire yMax] - [$wire yMin] > 100} continue
      set place "[expr {([$wire xMin] + [$wire xMax]) / 2}] [expr {([$wire yMin] + [$wire yMax]) / 2}]"
      dict lappend patches $place $wire
    }
  }

  # Rebuild each full stack from M4 to M9 where three cuts fit under the strap
  set reach [expr {($stack_columns - 1) * $stack_pitch / 2 + 20}]
  dict for {place parts} $stacks {
    lassign $place x y
    if {[near_pin_edge $x $y]} {
      foreach layer {V4 V5 V6 V7 V8} {
        if {[dict exists $parts $layer]} {
          odb::dbSBox_destroy [dict get $parts $layer]
        }
      }
      if {[dict exists $patches $place]} {
        foreach patch [dict get $patches $place] {
          odb::dbSBox_destroy $patch
        }
      }
      incr edge_stacks
      continue
    }
    if {![dict exists $parts V4] || ![dict exists $parts V8] || ![dict exists $parts M9_box]} continue
    lassign [dict get $parts M9_box] strap_x0 strap_x1
    if {$x - $reach < $strap_x0 || $x + $reach > $strap_x1 || ![in_macro [expr {$x - $reach}] $y] || ![in_macro [expr {$x + $reach}] $y]} {
      incr single_stacks
      continue
    }
    if {[dict exists $patches $place]} {
      foreach patch [dict get $patches $place] {
        odb::dbSBox_destroy $patch
      }
    }
    set m9_width [expr {$strap_x1 - $strap_x0}]
    foreach layer {V4 V5 V6 V7 V8} {
      set wire [dict get $parts $layer]
      set wide [wide_via $layer $m9_width]
      set swire [$wire getSWire]
      odb::dbSBox_destroy $wire
      odb::dbSBox_create $swire $wide $x $y STRIPE
    }
    incr wide_stacks
  }
}
puts "pdn: $wide_stacks SRAM stacks with three cuts, $single_stacks left with one, $edge_stacks taken out along pin edges"

# Draw M8 across the core by script
# pdngen drops every rail-to-M9 stack within about 0.5 um of an M8 strap of either net.
# An M8 strap over the rows then cuts off the rails beneath it for their whole length,
# and pdngen stops with PDN-0179 (remaining channels on M2). Here each M8 strap is drawn
# after pdngen, centred on a rail or SRAM pin of its own net, and narrow enough to clear
# the other net's stack pads on the neighbouring rails or pins. Where it crosses an M9
# strap of its net it is joined by an array of V8 cuts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]
set m8 [$tech findLayer M8]
set v8_via [$tech findVia VIA89]
set m8_clearance [expr {round(0.05 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set cut_pitch [expr {round(0.114 * $dbu)}]
set cut_reach [expr {round(0.097 * $dbu)}]
set cut_half [expr {round(0.02 * $dbu)}]

# Collect the M8 and M9 shapes and the V8 cuts of each net
proc grid_shapes {net layer_name} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        foreach box [$wire getViaBoxes] {
          if {[[$box getTechLayer] getName] eq $layer_name} {
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      } elseif {[[$wire getTechLayer] getName] eq $layer_name} {
        lappend shapes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  return $shapes
}

# Cut an interval list around the blocked x ranges
proc free_spans {x0 x1 blocked} {
  set spans {}
  set start $x0
  foreach range [lsort -integer -index 0 $blocked] {
    lassign $range low high
    if {$high <= $start} continue
    if {$low > $start} {
      lappend spans [list $start [expr {min($low, $x1)}]]
    }
    set start [expr {max($start, $high)}]
    if {$start >= $x1} break
  }
  if {$start < $x1} {
    lappend spans [list $start $x1]
  }
  return $spans
}

set nets [list VDD [$block findNet VDD] VSS [$block findNet VSS]]
set shapes_m8 [dict create]
set shapes_m9 [dict create]
set cuts_v8 [dict create]
dict for {name net} $nets {
  dict set shapes_m8 $name [grid_shapes $net M8]
  dict set shapes_m9 $name [grid_shapes $net M9]
  set cuts [dict create]
  foreach cut [grid_shapes $net V8] {
    lassign $cut cx0 cy0 cx1 cy1
    dict lappend cuts [expr {($cx0 + $cx1) / 2 / 1000}] [list [expr {($cx0 + $cx1) / 2}] [expr {($cy0 + $cy1) / 2}]]
  }
  dict set cuts_v8 $name $cuts
}

# Check whether a new V8 cut keeps its spacing to the net's cuts
proc cut_fits {name x y} {
  global cuts_v8 cut_reach
  set cuts [dict get $cuts_v8 $name]
  set bucket [expr {$x / 1000}]
  foreach key [list [expr {$bucket - 1}] $bucket [expr {$bucket + 1}]] {
    if {![dict exists $cuts $key]} continue
    foreach cut [dict get $cuts $key] {
      lassign $cut cx cy
      if {abs($cx - $x) < $cut_reach && abs($cy - $y) < $cut_reach} {
        return 0
      }
    }
  }
  return 1
}

# Draw one M8 strap between two x limits, in pieces around the shapes it must clear
# A piece is kept only where it meets an M9 strap of its net, and gets an array of V8
# cuts there, three columns wide and as many rows as the strap holds, less any position
# too close to a stack's cut.
proc draw_m8_strap {name centre width x_low x_high {keep_out {}}} {
  global nets shapes_m8 shapes_m9 cuts_v8 m8 v8_via m8_clearance strap_count cut_count
  global cut_pitch cut_half
  set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
  set net [dict get $nets $name]
  set half [expr {$width / 2}]
  set y0 [expr {$centre - $half}]
  set y1 [expr {$centre + $half}]

  # Keep clear of the other net's M8 shapes, and of the net's own that stick out
  # An own shape that lies partly across the strap's edge would leave a notch or a step,
  # and so would another strap of the net ending inside this one. Only stack pads
  # (under 1 um long) may lie inside.
  set blocked $keep_out
  foreach shape [dict get $shapes_m8 $other] {
    lassign $shape sx0 sy0 sx1 sy1
    if {$sy1 + $m8_clearance > $y0 && $sy0 - $m8_clearance < $y1} {
      lappend blocked [list [expr {$sx0 - $m8_clearance}] [expr {$sx1 + $m8_clearance}]]
    }
  }
  foreach shape [dict get $shapes_m8 $name] {
    lassign $shape sx0 sy0 sx1 sy1
    set touches [expr {$sy1 + $m8_clearance > $y0 && $sy0 - $m8_clearance < $y1}]
    set inside [expr {$sy0 >= $y0 && $sy1 <= $y1 && $sx1 - $sx0 < 1000}]
    if {$touches && !$inside} {
      lappend blocked [list [expr {$sx0 - $m8_clearance}] [expr {$sx1 + $m8_clearance}]]
    }
  }

  # Find the cut rows that the strap holds
  set rows {}
  for {set offset 0} {$offset + $cut_half <= $half} {incr offset $cut_pitch} {
    lappend rows [expr {$centre + $offset}]
    if {$offset} {
      lappend rows [expr {$centre - $offset}]
    }
  }

  set swire [odb::dbSWire_create $net ROUTED]
  foreach span [free_spans $x_low $x_high $blocked] {
    lassign $span x0 x1

    # Find the net's M9 straps over the piece
    set crossings {}
    foreach strap [dict get $shapes_m9 $name] {
      lassign $strap mx0 my0 mx1 my1
      if {$mx1 - $mx0 < $width || $my0 > $y0 || $my1 < $y1} continue
      if {$mx0 < $x0 || $mx1 > $x1} continue
      lappend crossings [expr {($mx0 + $mx1) / 2}]
    }

    # Leave out a piece that meets no M9 strap of its net
    if {![llength $crossings]} continue
    odb::dbSBox_create $swire $m8 $x0 $y0 $x1 $y1 STRIPE
    dict lappend shapes_m8 $name [list $x0 $y0 $x1 $y1]
    incr strap_count

    # Join it to each M9 strap by a cut array
    foreach x_centre $crossings {
      foreach x [list [expr {$x_centre - 2 * $cut_pitch}] $x_centre [expr {$x_centre + 2 * $cut_pitch}]] {
        foreach y $rows {
          if {![cut_fits $name $x $y]} continue
          odb::dbSBox_create $swire $v8_via $x $y STRIPE
          set cuts [dict get $cuts_v8 $name]
          dict lappend cuts [expr {$x / 1000}] [list $x $y]
          dict set cuts_v8 $name $cuts
          incr cut_count
        }
      }
    }
  }
}

# Collect the macro outlines, which the row straps leave to the SRAM straps
set macro_spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Place wider straps over the SRAMs, alternating nets on every third supply pin
# The pins alternate nets 0.384 um apart. A 0.58 um strap on a pin clears the other
# net's stack pads on the pins beside it by 0.07 um, and straps three pins (1.152 um)
# apart leave the 0.5 um that two straps of this width need along their length.
set strap_count 0
set cut_count 0
set sram_width [expr {round(0.58 * $dbu)}]
set sram_step [expr {round(1.152 * $dbu)}]
set edge_margin [expr {round(0.5 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pins {}
  foreach name {VDD VSS} {
    foreach shape [dict get $shapes_m8 $name] {
      lassign $shape sx0 sy0 sx1 sy1
      if {$sy1 - $sy0 > 100 || $sx0 < [$box xMin] || $sx1 > [$box xMax] || $sy0 < [$box yMin] || $sy1 > [$box yMax]} continue
      lappend pins [list [expr {($sy0 + $sy1) / 2}] $name]
    }
  }
  set last [expr {[$box yMin] + $edge_margin - $sram_step}]
  set expect VDD
  foreach pin [lsort -integer -index 0 -unique $pins] {
    lassign $pin centre name
    if {$name ne $expect || $centre - $last < $sram_step - 10} continue
    if {$centre + $sram_width / 2 > [$box yMax] - $edge_margin} break
    draw_m8_strap $name $centre $sram_width [$box xMin] [$box xMax]
    set last $centre
    set expect [expr {$name eq "VDD" ? "VSS" : "VDD"}]
  }
}
set sram_straps $strap_count

# Place straps over the rows, alternating nets every third rail
# A 0.40 um strap on a rail clears the other net's stack pads on the rails beside it by
# 0.05 um, and the next strap of the other net lies three rows (0.81 um) away. The first
# VDD rail lies one row above the core's lower edge.
set row_width [expr {round(0.40 * $dbu)}]
set row_step [expr {3 * $row_height}]
for {set centre [expr {[$core yMin] + $row_height}]; set index 0} \
    {$centre + $row_width / 2 <= [$core yMax]} \
    {set centre [expr {$centre + $row_step}]; incr index} {
  set keep_out {}
  foreach span $macro_spans {
    lassign $span mx0 my0 mx1 my1
    if {$my1 + $m8_clearance > $centre - $row_width / 2 && $my0 - $m8_clearance < $centre + $row_width / 2} {
      lappend keep_out [list [expr {$mx0 - $m8_clearance}] [expr {$mx1 + $m8_clearance}]]
    }
  }
  draw_m8_strap [expr {$index % 2 ? "VSS" : "VDD"}] $centre $row_width [$core xMin] [$core xMax] $keep_out
}
puts "pdn: [expr {$strap_count - $sram_straps}] M8 row strap pieces, $sram_straps over the SRAMs, $cut_count added M8 to M9 cuts"

# Give M8 and M9 their resistance
# The platform leaves both at zero, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
