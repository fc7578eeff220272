# Global placement

source flow/setup.tcl
read_db $build/scan_swap.odb
source flow/constraints.tcl

# Spread the cells, led by timing and routing
# Cells and taps fill about half of the free core, so 0.6 leaves room for repair.
global_placement -timing_driven -routability_driven -density 0.60

write_db $build/global_place.odb
