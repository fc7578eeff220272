# Floorplan

source flow/setup.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $top

# Sum the synthesized cell and macro areas
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core for 60% utilization
set utilization 0.60
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Make the die twice as wide as high
# The core sits 2.16 um (8 rows, 40 sites) inside the die on every side, for pin access.
# With die height h and margin m, the core is (2h - 2m)(h - 2m), which gives h.
set row_height 0.27
set site_width 0.054
set margin 2.16
set root [expr {sqrt(36 * $margin * $margin - 8 * (4 * $margin * $margin - $core_area))}]
set die_height_exact [expr {(6 * $margin + $root) / 4}]

# Round the die height up to whole rows
# Twice a whole number of rows is a whole number of sites, so the width stays on the grid.
set die_height [expr {$row_height * ceil($die_height_exact / $row_height)}]
set die_width [expr {2 * $die_height}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set core_util [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

# Print the derivation
puts "floorplan: cell area [format %.1f $cell_area] um2, macro area [format %.1f $macro_area] um2"
puts "floorplan: core area at [format %.0f [expr {100 * $utilization}]]% = [format %.1f $core_area] um2"
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, margin $margin um"
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um, utilization [format %.2f [expr {100 * $core_util}]]%"

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site asap7sc7p5t

# Make the routing tracks
source $platform/openRoad/make_tracks.tcl

write_db $build/floorplan.odb
