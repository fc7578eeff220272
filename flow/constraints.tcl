# Flow constraints

source flow/timing.tcl

# Keep repairs off SLVT unless the grade lets them use it
# Synthesis spends the SLVT share (at most 28% of cells). Where a grade bars SLVT, repair
# sizes within LVT and RVT and swaps the SLVT cells that it sizes to those.
if {!$repair_slvt} {
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}

# Keep delay cells for hold repair alone
# Setup repair otherwise sizes port buffers down to HB1xp67, which adds 90 ps at a port.
set_dont_use [get_lib_cells HB*]

# Set wire values for estimates
source $platform/setRC.tcl

# Keep signals on M1 to M7
# M8 and M9 carry only the power grid. Clock nets keep to M5 and above, whose resistance the
# tree builder assumes: with M4 open to them the routed leaves behind no gate came 8 ps
# after the gated ones, and clk spread over 33 ps at SS against the builder's 15 ps.
set_routing_layers -signal M2-M7 -clock M5-M7
