# Macro placement

source flow/setup.tcl
read_db $build/floorplan.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set row_height 0.27
set site_width 0.054

# Find a bank family by master, in the order of its number
proc find_banks {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[regexp "${pattern}_(\[0-9\]+)" [$inst getName] -> number]} {
      lappend found [list $number $inst]
    }
  }
  if {[llength $found] != $count} {
    error "found [llength $found] $master instances named $pattern, expected $count"
  }
  lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}
}

# Count the signal pins of a master
proc signal_pins {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr count
    }
  }
  return $count
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# Place one macro on the grid, facing R0 (pins west) or MY (pins east)
# x goes to the site grid and y to the row grid. place_macro then lifts y by at most a
# track so that the M4 pins sit on M4 tracks.
proc put_macro {inst x y orientation} {
  set x [snap_down $x 0.054]
  set y [snap_down $y 0.27]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] placed_x placed_y
  puts "macros: [$inst getName] at [format {%.3f %.3f} [expr {double($placed_x) / $dbu}] [expr {double($placed_y) / $dbu}]] $orientation"
}

set raw_banks [find_banks fakeram7_64x28 u_raw_bank 8]
set smoothed_banks [find_banks fakeram7_128x64 u_smoothed_bank 2]
set low_banks [find_banks fakeram_256x64 u_bank_low 8]
set high_banks [find_banks fakeram7_256x32 u_bank_high 8]

# Take the vertical routing capacity of a channel
# Pins leave the macros on M4 and turn onto the vertical layers M3 and M5 in the
# channel. Half of those tracks are counted as free for them.
set m3_pitch [expr {double([[$tech findLayer M3] getPitch]) / $dbu}]
set m5_pitch [expr {double([[$tech findLayer M5] getPitch]) / $dbu}]
set tracks_per_um [expr {0.5 * (1 / $m3_pitch + 1 / $m5_pitch)}]

# Size the raw bank channel
# The two columns face one channel, so every raw bank pin is in it. Half of those nets
# leave at each end of the channel, and the widest cut carries that half.
lassign [master_size fakeram7_64x28] raw_width raw_height
set raw_nets [expr {8 * [signal_pins fakeram7_64x28]}]
set raw_channel [snap_up [expr {$raw_nets / 2 / $tracks_per_um + 2 * $macro_halo}] $site_width]
puts "macros: raw channel, $raw_nets nets, [format %.3f $raw_channel] um"

# Place the raw banks west, two columns of four
# The west column starts 15 um in, past the 14 um below which rows beside a macro get
# no taps. The rows west of it hold the ingest stage. Left column MY, right column R0.
set raw_gap 2.16
set raw_stack [expr {4 * $raw_height + 3 * $raw_gap}]
set raw_y0 [expr {$core_y0 + ($core_y1 - $core_y0 - $raw_stack) / 2}]
set raw_left_x [expr {$core_x0 + 15.12}]
set raw_right_x [expr {$raw_left_x + $raw_width + $raw_channel}]
foreach inst $raw_banks index {0 1 2 3 4 5 6 7} {
  set row [expr {$index % 4}]
  set y [expr {$raw_y0 + $row * ($raw_height + $raw_gap)}]
  if {$index < 4} {
    put_macro $inst $raw_left_x $y MY
  } else {
    put_macro $inst $raw_right_x $y R0
  }
}

# Size the coefficient pair channel
# A pair's two macros face one channel, and all their nets leave it toward the band
# between the coefficient rows.
lassign [master_size fakeram_256x64] low_width low_height
lassign [master_size fakeram7_256x32] high_width high_height
set pair_nets [expr {[signal_pins fakeram_256x64] + [signal_pins fakeram7_256x32]}]
set pair_channel [snap_up [expr {$pair_nets / $tracks_per_um + 2 * $macro_halo}] $site_width]
puts "macros: pair channel, $pair_nets nets, [format %.3f $pair_channel] um"

# Place the coefficient pairs east, flush with the east edge
# Pairs 0 to 3 (set 0) run west to east along the south edge, pairs 4 to 7 (set 1)
# along the north edge. They are laid from the east edge westward and stand back to
# back, 0.54 um apart, so no short rows lie between them.
set back_gap 0.54
set south_y $core_y0
set north_y [snap_down [expr {$core_y1 - $low_height}] $row_height]
set east_edge $core_x1
foreach column {3 2 1 0} {
  set high_x [snap_down [expr {$east_edge - $high_width}] $site_width]
  set low_x [snap_down [expr {$high_x - $pair_channel - $low_width}] $site_width]
  put_macro [lindex $low_banks $column] $low_x $south_y MY
  put_macro [lindex $high_banks $column] $high_x $south_y R0
  put_macro [lindex $low_banks [expr {$column + 4}]] $low_x $north_y MY
  put_macro [lindex $high_banks [expr {$column + 4}]] $high_x $north_y R0
  set east_edge [expr {$low_x - $back_gap}]
}
set field_x0 $low_x
puts "macros: coefficient field from x [format %.3f $field_x0]"

# Place the smoothed banks centre, stacked, pins east
# Their pins face the lanes' interpolation registers in the band between the coefficient
# rows. 12 um of rows stay between them and the field's west edge.
lassign [master_size fakeram7_128x64] smoothed_width smoothed_height
set smoothed_gap 2.16
set smoothed_stack [expr {2 * $smoothed_height + $smoothed_gap}]
set smoothed_x [expr {$field_x0 - 12.0 - $smoothed_width}]
if {$smoothed_x < $raw_right_x + $raw_width + 15.0} {
  error "no room for the smoothed banks between the raw banks and the coefficient field"
}
set smoothed_y0 [expr {$core_y0 + ($core_y1 - $core_y0 - $smoothed_stack) / 2}]
foreach inst $smoothed_banks index {0 1} {
  put_macro $inst $smoothed_x [expr {$smoothed_y0 + $index * ($smoothed_height + $smoothed_gap)}] MY
}

# Fix every macro
foreach inst [concat $raw_banks $smoothed_banks $low_banks $high_banks] {
  $inst setPlacementStatus FIRM
}

write_db $build/macros.odb
