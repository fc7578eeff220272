# Clock report on the routed layout

source flow/corners.tcl
read_db $build/final.odb
puts "clocks: reading $build/final.odb"
set ::clock_tree_built 1
source flow/constraints.tcl
source scripts/clock_latency.tcl

# Extract the routed wires
# The timer takes extracted values only through a SPEF, which the hand-off reuses.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef

# Write insertion delay and skew for each clock
# The arrivals are the late ones, which the slow corner gives.
set report [open $build/clocks.txt w]
dict for {clock figures} [clock_latencies {clk aclk}] {
  set line "$clock sinks [dict get $figures sinks] mean [format %.1f [dict get $figures mean]] min [format %.1f [dict get $figures min]] max [format %.1f [dict get $figures max]] skew [format %.1f [dict get $figures skew]]"
  puts $report $line
  puts "clocks: $line"
}
close $report
