# 1.5 GHz grade settings

# Constraints
set func_sdc constraints/func_1500.sdc

# Placement
set keep_port_buffers 1

# Repair
# Setup repair after the tree stops this far above zero, in ps.
set repair_setup_margin 5
set repair_slvt 0
