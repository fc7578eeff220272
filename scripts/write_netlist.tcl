# Final netlist

source flow/setup.tcl
read_db $build/final.odb

# Leave out the cells that carry no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v
puts "netlist: wrote $build/final.v without [llength $physical] physical cell types"
