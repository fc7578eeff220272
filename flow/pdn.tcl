# Power grid

source flow/setup.tcl
read_db $build/taps.odb

# Join every supply pin to VDD or VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Size the straps from power
# Sign-off computes 110.9 mW on the workload: 47.9 mW of cells and SRAM Liberty power
# and the 63 mW that it adds for the macros, 3.3 W/mm2 over the 33,450 um2 core, with
# one bump of each rail every 40 um. A bump about 16 um wide feeds four M9 straps of its
# net, each serving 400 um2 (1.8 mA) spread over 20 um on either side. A 0.6 um strap at
# 0.4 ohm a square has 0.67 ohm/um, so it drops 6 mV. Rails between fed straps up to
# 24 um apart add about 2 mV and the stacks under 1 mV, against 17.5 mV allowed per rail.
# An SRAM in a corner draws up to 4.7 mA from straps that no bump reaches, so M8 carries
# its current across to the next fed straps (see the M8 straps below). The 4 um pitch
# also puts whole straps of both nets over the narrowest macro (8.4 um) and into every
# channel between macros (8.7 um of rows), where a strap that only grazes the rows gets
# no stack.
set strap_width 0.6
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
# Stacks of one cut each. With three cuts, pdngen dropped every stack of an M9 strap
# that lies near a macro edge (PDN-0195, 386 stacks), which left the 256x32 banks at
# x 145 with one VSS strap of two and 4.5% of VSS drop. One row of cuts keeps each
# stack's M8 pad as thin as the pin, so M8 straps can pass between the other net's pads.
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo 0.5
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 1 -max_rows 1 -cut_pitch 0.114

pdngen

# Draw M8 across the core by script
# pdngen drops every rail-to-M9 stack within about 0.5 um of an M8 strap of either net.
# An M8 strap over the rows then cuts off the rails beneath it for their whole length,
# and pdngen stops with PDN-0179 (remaining channels on M2). Here each M8 strap is drawn
# after pdngen, centred on a rail of its own net and 0.36 um wide, so it clears the
# other net's stacks on the neighbouring rails (0.27 um away) by 0.07 um and takes in
# the stacks of its own rail, whose cuts to M9 join it to every M9 strap of its net.
# Where a strap has no such stack under an M9 strap (over the SRAMs), a single cut is added.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m8 [[ord::get_db] getTech]
set m8 [$m8 findLayer M8]
set m8_width [expr {round(0.36 * $dbu)}]
set m8_clearance [expr {round(0.05 * $dbu)}]
set m8_pitch [expr {round(10.26 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]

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

# Find the single-cut via between M8 and M9 that pdngen made
set m8_via ""
foreach via [$block getVias] {
  set layers [lmap box [$via getBoxes] {[$box getTechLayer] getName}]
  if {"V8" in $layers && [llength [lsearch -all $layers V8]] == 1} {
    set m8_via $via
    break
  }
}
if {$m8_via eq ""} {
  error "pdn: no single-cut M8 to M9 via in the block"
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
  dict set cuts_v8 $name [grid_shapes $net V8]
}

# Draw one M8 strap between two x limits, in pieces around the shapes it must clear
# A piece is kept only where it meets an M9 strap of its net, and gets a single cut
# there unless a stack of its own net already joins the two.
proc draw_m8_strap {name centre width x_low x_high} {
  global nets shapes_m8 shapes_m9 cuts_v8 m8 m8_via m8_clearance strap_count cut_count
  set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
  set net [dict get $nets $name]
  set half [expr {$width / 2}]
  set y0 [expr {$centre - $half}]
  set y1 [expr {$centre + $half}]

  # Keep clear of the other net's M8 shapes, and of the net's own that stick out
  # An own shape that lies partly across the strap's edge would leave a notch or a step,
  # and so would another strap of the net ending inside this one. Only stack pads
  # (under 1 um long) may lie inside.
  set blocked {}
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
  set swire [odb::dbSWire_create $net ROUTED]
  foreach span [free_spans $x_low $x_high $blocked] {
    lassign $span x0 x1

    # Find the net's M9 straps over the piece and whether each has a cut there
    set crossings {}
    foreach strap [dict get $shapes_m9 $name] {
      lassign $strap mx0 my0 mx1 my1
      if {$mx1 - $mx0 < $width || $my0 > $y0 || $my1 < $y1} continue
      if {$mx0 < $x0 || $mx1 > $x1} continue
      set joined 0
      foreach cut [dict get $cuts_v8 $name] {
        lassign $cut cx0 cy0 cx1 cy1
        if {$cx0 >= $mx0 && $cx1 <= $mx1 && $cy0 >= $y0 && $cy1 <= $y1} {
          set joined 1
          break
        }
      }
      lappend crossings [list [expr {($mx0 + $mx1) / 2}] $joined]
    }

    # Leave out a piece that meets no M9 strap of its net
    if {![llength $crossings]} continue
    odb::dbSBox_create $swire $m8 $x0 $y0 $x1 $y1 STRIPE
    dict lappend shapes_m8 $name [list $x0 $y0 $x1 $y1]
    incr strap_count
    foreach crossing $crossings {
      lassign $crossing x joined
      if {!$joined} {
        odb::dbSBox_create $swire $m8_via $x $centre STRIPE
        incr cut_count
      }
    }
  }
}

# Place the straps over the rows, VDD on VDD rails and VSS on VSS rails 19 rows apart
# The first VDD rail lies one row above the core's lower edge.
set strap_count 0
set cut_count 0
for {set centre [expr {[$core yMin] + $row_height}]; set index 0} \
    {$centre + $m8_width / 2 <= [$core yMax]} \
    {set centre [expr {$centre + $m8_pitch / 2}]; incr index} {
  draw_m8_strap [expr {$index % 2 ? "VSS" : "VDD"}] $centre $m8_width [$core xMin] [$core xMax]
}

# Place wider straps over the SRAMs, on every fourth supply pin of each net
# The pins alternate 0.384 um apart, so a 0.48 um strap on a pin clears the other net's
# pads by 0.12 um. At 0.5 um and wider, long parallel runs would need 0.5 um of spacing.
# VSS starts two pins after VDD, so that the straps of the two nets lie 1.15 um apart.
# The row straps seldom cross the SRAMs, whose pads of both nets lie closer.
set sram_width [expr {round(0.48 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach name {VDD VSS} {
    set centres {}
    foreach shape [dict get $shapes_m8 $name] {
      lassign $shape sx0 sy0 sx1 sy1
      if {$sy1 - $sy0 > 100 || $sx0 < [$box xMin] || $sx1 > [$box xMax] || $sy0 < [$box yMin] || $sy1 > [$box yMax]} continue
      lappend centres [expr {($sy0 + $sy1) / 2}]
    }
    set centres [lsort -integer -unique $centres]
    set first [expr {$name eq "VDD" ? 2 : 4}]
    for {set index $first} {$index < [llength $centres] - 2} {incr index 4} {
      draw_m8_strap $name [lindex $centres $index] $sram_width [$box xMin] [$box xMax]
    }
  }
}
puts "pdn: $strap_count M8 strap pieces, $cut_count added M8 to M9 cuts"

# Give M8 and M9 their resistance
# The platform leaves both at zero, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
