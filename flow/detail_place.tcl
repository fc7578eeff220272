# Repair and detailed placement

source flow/setup.tcl
read_db $build/scan_stitch.odb
source flow/constraints.tcl

estimate_parasitics -placement

# Put a buffer on every data port
# The smallest usable buffer would be a delay cell, so the plain one is named.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# Keep the port buffers through every later repair where the grade asks for it
# At 1.5 GHz setup repair took out the buffers that synthesis had put on two AXI address
# inputs, which left those ports on logic. A port whose net holds one buffer keeps it.
if {$keep_port_buffers} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "place: $kept port buffers kept"
}

# Buffer long and heavy nets, scan_en among them
repair_design

detailed_placement

# Repair setup before the tree
estimate_parasitics -placement
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/place.odb
write_def $build/place.def
