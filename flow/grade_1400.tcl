# 1.4 GHz grade settings

# Constraints
set func_sdc constraints/func.sdc

# Placement
set keep_port_buffers 0

# Repair
# Setup repair after the tree stops this far above zero, in ps.
set repair_setup_margin 5
set repair_slvt 0
# Hold repair on the global routes stops this far above zero, in ps.
set route_hold_margin 5
# Time the global routes by the platform's mean wire figures, which build the release as it was.
set route_estimate_rules 0
