# 1.4 GHz grade settings

# Constraints
set func_sdc constraints/func.sdc

# Placement
# With the clock gates, setup repair took out the buffers on four AXI address inputs, as it
# did at 1.5 GHz before.
set keep_port_buffers 1

# Repair
# Setup repair after the tree stops this far above zero, in ps.
set repair_setup_margin 5
set repair_slvt 0
# Hold repair on the global routes stops this far above zero, in ps.
# At 5 ps sign-off read 7.2 ps at FF on the gated base, under 2 ps above the 6 ps that the
# block keeps for flat chip timing.
set route_hold_margin 8
# Time the global routes by the platform's mean wire figures, which build the release as it was.
set route_estimate_rules 0
# Hold repair on the extracted wires of the routed layout stops this far above zero, in ps.
set eco_hold_margin 8
# Slew and load repair after setup repair keeps this share of each limit in hand, in percent.
set repair_slew_margin 0
