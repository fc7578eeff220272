# Global and detailed routing, fill

source flow/corners.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
source flow/constraints.tcl
source scripts/route_use.tcl

# Time the global routes as extraction will, where the grade asks for it
# The plain estimates give the long data nets into the SRAMs (one bit to four banks, on M6
# and M7) twice the resistance that extraction finds, and read hold at those inputs up to
# 26 ps better than sign-off, so the repair below left some under its margin. The rules
# end at the next set_layer_rc.
if {$route_estimate_rules} {
  source tools/estimate_rules.tcl
}

# Leave 15% of every layer to the detailed router
# At 20% the band between the coefficient rows kept two overflowing gcells on M6 after
# 100 rounds; at 15% it has none and the detailed route still closes.
set_global_routing_layer_adjustment M2-M7 0.15

# Route globally and time on the routes
# The router writes its congestion report only when a gcell overflowed on the way, and a
# route that returns has no overflow left, so each route starts from an empty report.
close [open $build/route_congestion.rpt w]
global_route -congestion_report_file $build/route_congestion.rpt -verbose
report_channel_use $build/route_congestion.rpt
estimate_parasitics -global_routing
# Put the port budgets at the mean clock arrival on these wires
# The SDC picks the register nearest the mean arrival as each port's reference when it is
# read; picked on the earlier estimates, it sat 44 ps before the mean on extracted wires.
source flow/timing.tcl
puts "route: global route, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# Repair on the global routes, and again once the new cells are routed
# The repair times a new cell's net without wires, so a hold buffer's own wire shows only on
# the next route. Hold buffers on a coefficient bit that feeds both the SRAM banks and an
# output port can then take the port's setup slack, which a further round gives back.
set round 0
while 1 {
  incr round
  repair_timing -setup -setup_margin $repair_setup_margin
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_slew_margin
  repair_timing -hold -hold_margin $route_hold_margin
  detailed_placement
  check_placement -verbose
  close [open $build/route_congestion.rpt w]
  global_route -congestion_report_file $build/route_congestion.rpt
  report_channel_use $build/route_congestion.rpt
  estimate_parasitics -global_routing
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts "route: repaired in round $round, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
  if {($setup >= 0 && $hold >= 0) || $round == 3} break
}

# Check antennas
# The kit's LEF sets no antenna rules and has no diode cell, so there is nothing to repair;
# the count is printed to show it.
check_antennas

# Route in detail
detailed_route -output_drc $build/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "route: detailed route, $violations violations"

# Fill the rows
# Plain fillers only, because decap cells placed after routing can break spacing to wires.
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $build/route.odb
write_def $build/route.def

# Check the SRAM pins
report_sram_pins $build/route_drc.rpt
