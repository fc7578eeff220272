# Power grid

source flow/setup.tcl
read_db $build/taps.odb

# Join every supply pin to VDD or VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Size the straps from power
# The plan expects about 123 mW (50 mW of cells, 10 mW of gated SRAM power and the 63 mW
# that sign-off adds for the macros) over a core near 36,000 um2, or 3.4 W/mm2, with one
# bump of each rail every 40 um. The rows draw from M9 alone (see M8 below). A bump about
# 16 um wide then feeds four straps of its net, each serving 400 um2 (1.9 mA) spread over
# 20 um on either side. A 0.6 um strap at 0.4 ohm a square has 0.67 ohm/um, so it drops
# 6.4 mV. Rails between fed straps up to 24 um apart add about 2 mV and the stacks under
# 1 mV, against 17.5 mV allowed per rail. The 4 um pitch also puts whole straps of both
# nets over the narrowest macro (8.4 um) and into every channel between macros (8.7 um
# of rows), where a strap that only grazes the rows gets no stack.
set strap_width 0.6
set strap_pitch 4.0

# Draw the core grid
# M1 and M2 rails follow the rows, and M9 crosses them south to north.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset 1.0

# Join the rails to M9 by stacks of single cuts
# A stack one cut wide blocks about two vertical tracks on M3, M5 and M7 under each M9
# strap, where a full array would close the whole strap width to signals. One stack
# carries about 5 uA (4 um of row), so its 80 ohm of cuts costs under 1 mV.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1 -max_rows 1 -cut_pitch 0.114

# Draw M8 over the SRAMs
# M8 runs west to east over the macro rows and ties the M9 straps together there. Over
# the cell rows an M8 strap would lie on rails of the other net and cut their stacks to
# M9, which leaves the rails there unfed, so the rows take their current from M9 alone.
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo 0.5
add_pdn_stripe -grid sram -layer M8 -width $strap_width -pitch $strap_pitch -offset 1.0

# Join the SRAM supply pins on M4 to M9
# A 256-word macro draws about 4.3 mA through some 100 stacks a net, so three cuts a
# stack keep its share of the drop near 1 mV while leaving most of M5 to M7 over it free.
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 3 -cut_pitch 0.114
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

pdngen

# Give M8 and M9 their resistance
# The platform leaves both at zero, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
