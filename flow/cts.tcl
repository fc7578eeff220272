# Clock tree

source flow/corners.tcl
read_db $build/place.odb
source flow/constraints.tcl

# Estimate clock wires on M5
# The platform's clock figure (51 ohm/um) is far above M5's 19 ohm/um, where the tree routes.
set_wire_rc -clock -layer M5

# Build both trees
# Each SRAM clock pin hangs behind its wrapper's clock gate, so the gate's CLK pin is the
# register tree's sink and no SRAM goes on a separate macro tree. The tree builder
# balances the aclk tree against clk's, since their registers talk at full speed.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -max_skew 25 \
  -apply_ndr none

# Time with the built tree
# The SDC puts the port delays against the mean clock arrival once the tree exists.
set ::clock_tree_built 1
source flow/constraints.tcl
detailed_placement

# Match aclk's insertion delay to clk's on global routes
# Placement estimates put clk's tree 100 ps later than the routed wires do, so the
# trees are compared on global routes, which take seconds here.
source scripts/clock_latency.tcl
proc measure_clocks {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  clock_latencies {clk aclk}
}
set latencies [measure_clocks]
set shortfall [expr {[dict get $latencies clk mean] - [dict get $latencies aclk mean]}]
puts "cts: clk mean [format %.1f [dict get $latencies clk mean]] ps, aclk mean [format %.1f [dict get $latencies aclk mean]] ps"
set block [ord::get_db_block]
set aclk_root [[$block findBTerm aclk] getNet]
set added 0
while {$shortfall > 8 && $added < 12} {
  insert_buffer -net [$aclk_root getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name aclk_match_$added -net_name aclk_match_$added
  incr added
  detailed_placement
  set latencies [measure_clocks]
  set shortfall [expr {[dict get $latencies clk mean] - [dict get $latencies aclk mean]}]
}
puts "cts: $added buffers ahead of the aclk tree, aclk mean now [format %.1f [dict get $latencies aclk mean]] ps"

# Put the port budgets at the mean clock arrival on the global routes
# The SDC picks the register nearest the mean arrival as each port's reference when it is
# read, and was last read on placement estimates.
source flow/timing.tcl

# Repair setup and hold at both corners
repair_timing -setup -setup_margin $repair_setup_margin

# Mend slew and load once setup repair has sized cells down
# Setup repair left an INVxp33 on a clock gate's enable with 386 ps of slew at the slow
# corner, over the 320 ps limit, which no later stage looked at.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_slew_margin

# Even out the tree again after the repairs
# Setup repair sizes up flops on the late paths and the legalizer moves leaf buffers, which
# on the 1.5 GHz base took the tree's own 15 ps of skew to 31 ps on global routes, late at
# the lane reciprocal's gated leaves. Rounds are judged by skew, because judged by worst
# slack none was kept on a base whose setup was already met. Hold repair follows, so that
# it sees the final tree.
repair_clock_tree -max_skew 25 -judge_by skew

repair_timing -hold -hold_margin 10

detailed_placement
optimize_mirroring
check_placement -verbose

# Report the trees
set latencies [measure_clocks]
dict for {clock figures} $latencies {
  puts "cts: $clock insertion mean [format %.1f [dict get $figures mean]] ps, skew [format %.1f [dict get $figures skew]] ps, [dict get $figures sinks] sinks"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "cts: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

write_db $build/cts.odb
