# Pin placement

source flow/setup.tcl
read_db $build/macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Find the coefficient rows
# North pins stop west of the north row, and east pins use the band between the rows.
set field_x0 $die_width
set band_y0 0.0
set band_y1 $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set box [$inst getBBox]
  set field_x0 [expr {min($field_x0, double([$box xMin]) / $dbu)}]
  if {[$box yMax] < [$die yMax] / 2} {
    set band_y0 [expr {max($band_y0, double([$box yMax]) / $dbu)}]
  } else {
    set band_y1 [expr {min($band_y1, double([$box yMin]) / $dbu)}]
  }
}
set band_y0 [expr {$band_y0 + 2}]
set band_y1 [expr {$band_y1 - 2}]
set north_x1 [expr {$field_x0 - 2}]
puts "pins: east band $band_y0 to $band_y1, north edge 2 to $north_x1"

# West, pilot stream
set_io_pin_constraint -pin_names [get_ports pil_*] -region left:*

# East, coefficients, phase model and replay
set_io_pin_constraint -pin_names [get_ports {coef_* model_* rpl_*}] -region right:$band_y0-$band_y1

# North, clocks, resets, AXI and scan
set_io_pin_constraint -pin_names [get_ports {clk aclk rst_n aresetn s_axi_* scan_*}] -region top:2-$north_x1

# Leave the south edge empty
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -exclude bottom:* -min_distance 2 -min_distance_in_tracks

write_db $build/pins.odb
