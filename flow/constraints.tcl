# Flow constraints

read_sdc constraints/func.sdc

# Free scan_en during layout
# Functional mode holds scan_en low. Left free here, scan_en gets a buffer tree from
# repair, and the shift paths into the scan inputs get hold repair.
unset_case_analysis [get_ports scan_en]

# Set wire values for estimates
source $platform/setRC.tcl

# Keep signals on M1 to M7
# M8 and M9 carry only the power grid.
set_routing_layers -signal M2-M7 -clock M4-M7
