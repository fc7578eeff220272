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
# Let repair use SLVT, within the share of 28% of cells that the flow stops on
# With SLVT barred, repair after placement swapped 5,400 of synthesis's 8,600 SLVT cells to
# LVT, since it sizes every cell and may not keep a barred one, and then bought the lost
# speed back with buffers. On the held pipeline registers (run pipe-1) the 1.5 GHz base
# missed setup by 3.6 ps at sign-off. With SLVT allowed (run slvt-2) repair kept and spent
# the share: 1.5 GHz setup +13.5 ps, 87,027 cells, SLVT 20.6%; 1.4 GHz +19.8 ps, 84,441
# cells, SLVT 17.4%. Standard-cell power fell in both grades, since leakage at the typical
# corner is under 1% of it and the fewer buffers switch less.
set repair_slvt 1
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
