# Floorplan

source flow/setup.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $top

# Fix the outline at RTL freeze
# Synthesis of the frozen RTL gives 11,289.5 um2 of cells and 9,851.4 um2 of macros. At
# 60% that needs a core of 35,235 um2. A die twice as wide as high, with the core 2.16 um
# (8 rows, 40 sites) inside it on every side, then has a height of 135.99 um, rounded
# up to 504 rows of 0.27 um. Later synthesis runs no longer move the outline.
set utilization 0.60
set margin 2.16
set die_width 272.16
set die_height 136.08
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

# Print the utilization of this netlist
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
set core_util [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts "floorplan: cell area [format %.1f $cell_area] um2, macro area [format %.1f $macro_area] um2"
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, margin $margin um"
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um, utilization [format %.2f [expr {100 * $core_util}]]%"

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site asap7sc7p5t

# Make the routing tracks
source $platform/openRoad/make_tracks.tcl

write_db $build/floorplan.odb
