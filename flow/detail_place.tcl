# Repair and detailed placement

source flow/setup.tcl
read_db $build/scan_stitch.odb
source flow/constraints.tcl

estimate_parasitics -placement

# Put a buffer on every data port
# The smallest usable buffer would be a delay cell, so the plain one is named.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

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
