# 1.5 GHz grade settings

# Constraints
set func_sdc constraints/func_1500.sdc

# Placement
set keep_port_buffers 1

# Repair
# Setup repair after the tree stops this far above zero, in ps.
set repair_setup_margin 5
set repair_slvt 0
# Hold repair on the global routes stops this far above zero, in ps.
# At 5 ps one SRAM data input missed hold by 0.2 ps at FF in sign-off, where the layout
# tool had +1.2 ps.
set route_hold_margin 10
# Time the global routes by the extraction rules, so that hold repair sees the SRAM data
# inputs as sign-off does.
set route_estimate_rules 1
# Hold repair on the extracted wires of the routed layout stops this far above zero, in ps.
set eco_hold_margin 8
# Slew and load repair after setup repair keeps this share of each limit in hand, in percent.
# The metal-only ECO adds loads to base nets and cannot resize their drivers: at 0 its clear
# mask term took an INVxp33's net from 319.9 to 320.1 ps of slew, over the 320 ps limit.
set repair_slew_margin 10
