# Flow constraints

read_sdc $func_sdc

# Free scan_en during layout
# Functional mode holds scan_en low. Left free here, scan_en gets a buffer tree from
# repair, and the shift paths into the scan inputs get hold repair.
unset_case_analysis [get_ports scan_en]

# Leave scan_en itself untimed during layout
# It is constant in functional mode and has 7 ns in shift, so its tree is built for
# slew and load alone instead of for the functional clock.
set_false_path -from [get_ports scan_en]

# Keep repairs off SLVT unless the grade lets them use it
# Synthesis spends the SLVT share (at most 28% of cells), and repair sizes within LVT and RVT.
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
