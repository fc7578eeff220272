# Macro channel routing

# Find the channels between facing macros
# A channel is the gap between two macros that overlap across it and lie 1.14 um (two
# gcells) to 45 um apart with no macro between them. The band between the coefficient
# rows is one of them. The 0.54 um gaps of the back-to-back pairs hold no rows and no
# pins, and the wires over them are those over the macros, so they are left out.
proc macro_channels {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set limit [expr {45 * [$block getDbUnitsPerMicron]}]
  set least [expr {round(1.14 * [$block getDbUnitsPerMicron])}]
  set channels {}
  foreach first $boxes {
    lassign $first name_a ax0 ay0 ax1 ay1
    foreach second $boxes {
      lassign $second name_b bx0 by0 bx1 by1
      # side by side, a west of b
      set y0 [expr {max($ay0, $by0)}]
      set y1 [expr {min($ay1, $by1)}]
      if {$y1 > $y0 && $bx0 - $ax1 >= $least && $bx0 - $ax1 < $limit} {
        lappend channels [list $name_a $name_b $ax1 $y0 $bx0 $y1]
      }
      # stacked, a south of b
      set x0 [expr {max($ax0, $bx0)}]
      set x1 [expr {min($ax1, $bx1)}]
      if {$x1 > $x0 && $by0 - $ay1 >= $least && $by0 - $ay1 < $limit} {
        lappend channels [list $name_a $name_b $x0 $ay1 $x1 $by0]
      }
    }
  }

  # Drop a gap that another macro stands in
  set clear {}
  foreach channel $channels {
    lassign $channel name_a name_b x0 y0 x1 y1
    set blocked 0
    foreach box $boxes {
      lassign $box name mx0 my0 mx1 my1
      if {$name eq $name_a || $name eq $name_b} continue
      if {$mx0 < $x1 && $mx1 > $x0 && $my0 < $y1 && $my1 > $y0} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend clear $channel
    }
  }
  return $clear
}

# Count global-route use per layer in the channels
# Each gcell whose centre lies in a channel counts. Its demand is the number of guides
# that cover it on a layer, its capacity the layer's tracks across it that no supply wire
# takes. A channel's use on a layer is the sum of demand over the sum of capacity.
proc report_channel_use {congestion_file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set die [$block getDieArea]
  lappend grid_x [$die xMax]
  lappend grid_y [$die yMax]
  set channels [macro_channels]
  set layers {M2 M3 M4 M5 M6 M7}

  # Assign gcells to channels
  set owner [dict create]
  for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    set cx [expr {([lindex $grid_x $i] + [lindex $grid_x $i+1]) / 2}]
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
      set cy [expr {([lindex $grid_y $j] + [lindex $grid_y $j+1]) / 2}]
      set index 0
      foreach channel $channels {
        lassign $channel a b x0 y0 x1 y1
        if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
          dict set owner "$i $j" $index
          break
        }
        incr index
      }
    }
  }

  # Sum the guides over channel gcells
  # A guide counts only where the net's route goes on along the layer's direction into
  # the next gcell, so that a via stack through a gcell takes no track.
  set direction [dict create]
  foreach layer $layers {
    dict set direction $layer [[$tech findLayer $layer] getDirection]
  }
  set demand [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set cells [dict create]
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {$layer ni $layers} continue
      set box [$guide getBox]
      set i0 [lsearch -sorted -integer -bisect $grid_x [$box xMin]]
      set i1 [lsearch -sorted -integer -bisect $grid_x [expr {[$box xMax] - 1}]]
      set j0 [lsearch -sorted -integer -bisect $grid_y [$box yMin]]
      set j1 [lsearch -sorted -integer -bisect $grid_y [expr {[$box yMax] - 1}]]
      for {set i $i0} {$i <= $i1} {incr i} {
        for {set j $j0} {$j <= $j1} {incr j} {
          dict set cells "$layer $i $j" 1
        }
      }
    }
    dict for {key unused} $cells {
      lassign $key layer i j
      if {![dict exists $owner "$i $j"]} continue
      if {[dict get $direction $layer] eq "HORIZONTAL"} {
        set along [expr {[dict exists $cells "$layer [expr {$i - 1}] $j"] || [dict exists $cells "$layer [expr {$i + 1}] $j"]}]
      } else {
        set along [expr {[dict exists $cells "$layer $i [expr {$j - 1}]"] || [dict exists $cells "$layer $i [expr {$j + 1}]"]}]
      }
      if {$along} {
        dict incr demand "[dict get $owner "$i $j"] $layer"
      }
    }
  }

  # Find the free tracks of each layer
  set free_lines [dict create]
  foreach layer $layers {
    set tech_layer [$tech findLayer $layer]
    set tracks [$block findTrackGrid $tech_layer]
    set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
    set covered {}
    foreach name {VDD VSS} {
      foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
          if {$horizontal} {
            lappend covered [list [$wire yMin] [$wire yMax]]
          } else {
            lappend covered [list [$wire xMin] [$wire xMax]]
          }
        }
      }
    }
    set covered [lsort -unique $covered]
    set lines [lsort -integer [expr {$horizontal ? [$tracks getGridY] : [$tracks getGridX]}]]
    set free {}
    foreach line $lines {
      set taken 0
      foreach span $covered {
        if {$line >= [lindex $span 0] - 20 && $line <= [lindex $span 1] + 20} {
          set taken 1
          break
        }
      }
      if {!$taken} {
        lappend free $line
      }
    }
    dict set free_lines $layer [list $horizontal $free]
  }

  # Sum the capacity over channel gcells
  set capacity [dict create]
  dict for {cell index} $owner {
    lassign $cell i j
    foreach layer $layers {
      lassign [dict get $free_lines $layer] horizontal free
      if {$horizontal} {
        set low [lindex $grid_y $j]
        set high [lindex $grid_y $j+1]
      } else {
        set low [lindex $grid_x $i]
        set high [lindex $grid_x $i+1]
      }
      set first [lsearch -sorted -integer -bisect $free [expr {$low - 1}]]
      set last [lsearch -sorted -integer -bisect $free [expr {$high - 1}]]
      dict incr capacity "$index $layer" [expr {$last - $first}]
    }
  }

  set worst [dict create]
  foreach layer $layers {
    dict set worst $layer [list 0.0 ""]
  }
  dict for {key total} $capacity {
    lassign $key index layer
    if {$total <= 0} continue
    set used [expr {[dict exists $demand $key] ? [dict get $demand $key] : 0}]
    set use [expr {double($used) / $total}]
    if {$use > [lindex [dict get $worst $layer] 0]} {
      lassign [lindex $channels $index] a b
      dict set worst $layer [list $use "$a $b"]
    }
  }

  # Count overflowing gcells in the channels
  set overflow 0
  set handle [open $congestion_file]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> bx0 by0 bx1 by1]} continue
    set cx [expr {($bx0 + $bx1) / 2 * $dbu}]
    set cy [expr {($by0 + $by1) / 2 * $dbu}]
    foreach channel $channels {
      lassign $channel a b x0 y0 x1 y1
      if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
        incr overflow
        break
      }
    }
  }
  close $handle

  set build $::env(FLOW_BUILD)
  set summary [open $build/route_use.txt w]
  puts $summary "channels [llength $channels]"
  puts $summary "channel_overflow_gcells $overflow"
  dict for {layer figures} $worst {
    lassign $figures use between
    puts "route use: $layer worst channel [format %.1f [expr {100 * $use}]]%, between $between"
    puts $summary "channel_use_$layer [format %.4f $use]"
  }
  close $summary
  puts "route use: [llength $channels] channels, $overflow overflowing gcells in them"
}

# List a net's routed shapes with their layers
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    lappend shapes [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  odb::delete_dbWireShapeItr $iterator
  odb::delete_dbShape $shape
  return $shapes
}

# Check that every SRAM pin's net is routed to the pin and clear of violations
proc report_sram_pins {drc_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Read the router's violation boxes
  set markers {}
  if {[file exists $drc_file]} {
    set handle [open $drc_file]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} {
        lappend markers [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
      }
    }
    close $handle
  }

  set pins 0
  set unrouted {}
  set marked {}
  set margin [expr {round(0.1 * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      incr pins
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin_box [$iterm getBBox]
      set px0 [$pin_box xMin]
      set py0 [$pin_box yMin]
      set px1 [$pin_box xMax]
      set py1 [$pin_box yMax]

      # Look for wire or via metal on the pin's layer over the pin
      set reached 0
      set mpin [lindex [[$iterm getMTerm] getMPins] 0]
      set pin_layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
      foreach shape [wire_shapes $net] {
        lassign $shape layers sx0 sy0 sx1 sy1
        if {$pin_layer in $layers && $sx0 <= $px1 && $sx1 >= $px0 && $sy0 <= $py1 && $sy1 >= $py0} {
          set reached 1
          break
        }
      }
      if {!$reached} {
        lappend unrouted $name
      }
      foreach marker $markers {
        lassign $marker mx0 my0 mx1 my1
        if {$mx0 <= $px1 + $margin && $mx1 >= $px0 - $margin && $my0 <= $py1 + $margin && $my1 >= $py0 - $margin} {
          lappend marked $name
          break
        }
      }
    }
  }
  set build $::env(FLOW_BUILD)
  set summary [open $build/sram_pins.txt w]
  puts $summary "sram_pins $pins"
  puts $summary "sram_pins_unrouted [llength $unrouted]"
  puts $summary "sram_pins_violations [llength $marked]"
  close $summary
  puts "sram pins: $pins pins, [llength $unrouted] not reached by their net's wire [lrange $unrouted 0 3], [llength $marked] with a violation [lrange $marked 0 3]"
}
