# Clock insertion delay and skew

# Measure the arrival of each clock at its register and SRAM clock pins
# The mean and skew use the late rising arrival at the timer's current corner.
proc clock_latencies {clocks} {
  set result [dict create]
  foreach clock $clocks {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF"} continue
      lappend arrivals $arrival
    }
    if {![llength $arrivals]} {
      error "clock latency: no clock pins with an arrival for $clock"
    }
    set sorted [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set result $clock [dict create \
      sinks [llength $arrivals] \
      mean $mean \
      min [lindex $sorted 0] \
      max [lindex $sorted end] \
      skew [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  }
  return $result
}
