# Worst setup paths by class

source flow/corners.tcl
set stage $::env(PATHS_STAGE)
read_db $build/$stage.odb
set ::clock_tree_built 1
source flow/constraints.tcl

# Time on global routes, as the tree stage does
global_route -allow_congestion
estimate_parasitics -global_routing
# Put the port budgets at the mean clock arrival on these wires
# The SDC picks the register nearest the mean arrival as each port's reference when it is
# read; picked on the earlier estimates, it sat 44 ps before the mean on extracted wires.
source flow/timing.tcl

# Name the unit of a pin by its first two levels of hierarchy
proc unit_of {name} {
  if {![string match "u_*" $name]} {
    return [lindex [split $name {[}] 0]
  }
  set levels [split [lindex [split $name /] 0] .]
  if {[llength $levels] > 2 && [string match "u_*" [lindex $levels 1]]} {
    return [join [lrange $levels 0 1] .]
  }
  return [lindex $levels 0]
}

# Take the threshold flavour from a master name
proc flavour_of {master} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    return $flavour
  }
  return macro
}

# Split a path into cell arcs and wires
proc describe {path_end} {
  set slack [expr {[$path_end slack] * 1e12}]
  set points [get_property $path_end points]
  set start [get_full_name [get_property [lindex $points 0] pin]]
  set end [get_full_name [get_property [lindex $points end] pin]]
  set logic 0
  set buffers 0
  set cell_delay 0.0
  set wire_delay 0.0
  set flavours [dict create L 0 R 0 SL 0 macro 0]
  set previous_arrival ""
  set previous_instance ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set owner ""
    if {![get_property $pin is_port]} {
      set owner [get_full_name [get_cells -of_objects $pin]]
    }
    if {$previous_arrival ne ""} {
      set step [expr {$arrival - $previous_arrival}]
      if {$owner ne "" && $owner eq $previous_instance} {
        set cell_delay [expr {$cell_delay + $step}]
        set master [get_property [get_cells $owner] ref_name]
        dict incr flavours [flavour_of $master]
        if {[regexp {^(BUF|INV|HB)} $master]} {
          incr buffers
        } else {
          incr logic
        }
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set previous_arrival $arrival
    set previous_instance $owner
  }
  set mix "[dict get $flavours L]/[dict get $flavours R]/[dict get $flavours SL]"
  return [list $slack $logic $buffers $cell_delay $wire_delay $mix $start $end]
}

# Find the enable pins of the clock gates
# A gate captures its enable at its own clock pin, a subtree ahead of its flops, so these
# paths form a class of their own.
set gate_enables {}
foreach cell [get_cells *] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend gate_enables [get_full_name $cell]/ENA
  }
}

set count $::env(PATHS_COUNT)
set report [open $build/path_classes_$stage.txt w]
puts $report [format "%-8s %-6s %-6s %-6s %-7s %-7s %-9s %-32s %s" slack_ps logic buffer cell_ps wire_ps vt_mix class startpoint endpoint]
set classes [dict create]
set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $gate_enables]} {
  set enable_ends [find_timing_paths -path_delay max -to [get_pins $gate_enables] \
    -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
} else {
  set enable_ends {}
}
set seen [dict create]
foreach path_end [concat $ends $enable_ends] {
  lassign [describe $path_end] slack logic buffers cell_delay wire_delay mix start end
  if {[dict exists $seen $end]} continue
  dict set seen $end 1
  set class "[unit_of $start] -> [unit_of $end]"
  if {[lsearch -exact $gate_enables $end] >= 0} {
    set class "gate enable from [unit_of $start]"
  }
  puts $report [format "%-8.1f %-6d %-6d %-6.1f %-7.1f %-7s %-40s %s %s" $slack $logic $buffers $cell_delay $wire_delay $mix $class $start $end]
  dict lappend classes $class [list $slack $logic $buffers $cell_delay $wire_delay]
}
close $report

# Summarize each class: count, worst slack, mean logic depth and delays
set summary [open $build/path_classes_${stage}_summary.txt w]
puts $summary [format "%-48s %6s %9s %7s %8s %8s %8s" class paths worst_ps logic buffers cell_ps wire_ps]
set rows {}
dict for {class entries} $classes {
  set worst [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 0}]]
  set sums {0 0 0 0}
  foreach entry $entries {
    set sums [lmap total $sums value [lrange $entry 1 end] {expr {$total + $value}}]
  }
  set n [llength $entries]
  lappend rows [list $worst [format "%-48s %6d %9.1f %7.1f %8.1f %8.1f %8.1f" $class $n $worst \
    {*}[lmap total $sums {expr {double($total) / $n}}]]]
}
foreach row [lsort -real -index 0 $rows] {
  puts $summary [lindex $row 1]
}
close $summary
puts "path classes: [dict size $seen] endpoints, [llength $enable_ends] gate enables among the worst, [dict size $classes] classes, worst setup [format %.1f [expr {[worst_slack -max] }]] ps"
