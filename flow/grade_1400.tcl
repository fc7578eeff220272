# 1.4 GHz grade settings

# Constraints
set func_sdc constraints/func.sdc

# Placement
set keep_port_buffers 0

# Repair
# Setup repair after the tree stops this far above zero, in ps.
set repair_setup_margin 5
set repair_slvt 0

# Functional ECO
# Setup repair after the ECO's edits stops this far above zero, in ps.
set eco_setup_margin 5
# The first repair round after the edits sizes cells and adds no buffers when set.
set eco_sizing_first 0
# Slew and load misses after the edits are repaired, and keep the repair rounds going, when set.
set eco_repair_design 0
