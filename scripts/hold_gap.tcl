# Hold on the route stage's estimates against extraction

# Check the inputs
foreach name {FLOW_BUILD HOLD_GAP_DB HOLD_GAP_SPEF HOLD_GAP_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold gap: $name is not set"
  }
}
foreach name {HOLD_GAP_DB HOLD_GAP_SPEF} {
  if {![file readable $::env($name)]} {
    error "hold gap: $name names $::env($name), which cannot be read"
  }
}
set window 30.0
if {[info exists ::env(HOLD_GAP_WINDOW)]} {
  set window $::env(HOLD_GAP_WINDOW)
}
set endpoint ""
if {[info exists ::env(HOLD_GAP_ENDPOINT)]} {
  set endpoint $::env(HOLD_GAP_ENDPOINT)
}

source flow/corners.tcl
read_db $::env(HOLD_GAP_DB)
puts "hold gap: reading $::env(HOLD_GAP_DB)"
set ::clock_tree_built 1
source flow/constraints.tcl
set fast [sta::find_corner fast]
set endpoint_pin ""
if {$endpoint ne ""} {
  set endpoint_pin [get_pins -quiet [string map {[ \\[ ] \\]} $endpoint]]
  if {[llength $endpoint_pin] != 1} {
    error "hold gap: HOLD_GAP_ENDPOINT names $endpoint, which is no pin of the design"
  }
}

# Take the grade's estimates unless HOLD_GAP_RULES says otherwise
set rules $route_estimate_rules
if {[info exists ::env(HOLD_GAP_RULES)] && $::env(HOLD_GAP_RULES) ne ""} {
  set rules $::env(HOLD_GAP_RULES)
}
if {$rules ni {0 1}} {
  error "hold gap: HOLD_GAP_RULES is $rules, where 0 or 1 is wanted"
}
set estimate [expr {$rules ? "estimate with rules" : "plain estimate"}]

# Record the hold slack of every endpoint at the fast corner, in ps, and its kind
# The kind is an SRAM input, a register or a port.
set kinds [dict create]
proc endpoint_slacks {} {
  global fast kinds
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay min -corner $fast -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [$path pin]
    set name [get_full_name $pin]
    set slack [expr {[$path slack] * 1e12}]
    if {![dict exists $kinds $name]} {
      if {[$pin is_top_level_port]} {
        dict set kinds $name port
      } elseif {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        dict set kinds $name sram
      } else {
        dict set kinds $name register
      }
    }
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  if {[dict size $slacks] == 0} {
    error "hold gap: no hold endpoint was timed"
  }
  return $slacks
}

# Count the drivers whose nets carry no parasitics, or only some
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> bare] || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "hold gap: cannot read report_parasitic_annotation"
  }
  return [list $bare $partial]
}

# Report the named endpoint's path in full
proc report_endpoint {view} {
  global endpoint endpoint_pin fast
  if {$endpoint eq ""} return
  puts "hold gap: path to $endpoint, $view"
  report_checks -path_delay min -corner $fast -to $endpoint_pin -format full_clock_expanded -fields {slew cap input_pins} -digits 2
}

# Route globally and time the routes as the route stage does
if {$rules} {
  source tools/estimate_rules.tcl
}
global_route -allow_congestion
estimate_parasitics -global_routing
set estimated [endpoint_slacks]
lassign [unannotated_drivers] routeless partial
puts "hold gap: $estimate, worst [format %.2f [worst_slack -min -corner fast]] ps"
report_endpoint $estimate

# Time the extracted wires
read_spef -corner slow $::env(HOLD_GAP_SPEF)
read_spef -corner fast $::env(HOLD_GAP_SPEF)

# Check that the SPEF covers every net that global routing did
lassign [unannotated_drivers] bare partial
if {$partial > 0 || $bare > $routeless} {
  error "hold gap: the SPEF leaves $bare drivers bare and $partial in part, where global routing left $routeless bare"
}
set extracted [endpoint_slacks]
puts "hold gap: extracted ($::env(HOLD_GAP_SPEF)), worst [format %.2f [worst_slack -min -corner fast]] ps"
report_endpoint extracted

# Check that both views timed the same endpoints
if {[dict size $estimated] != [dict size $extracted]} {
  error "hold gap: the estimate timed [dict size $estimated] endpoints and extraction [dict size $extracted]"
}
foreach name [dict keys $estimated] {
  if {![dict exists $extracted $name]} {
    error "hold gap: $name is timed on the estimate and not on extracted wires"
  }
}

# Write every endpoint, worst extracted slack first
# The gap is the estimate's slack less the extracted one, so a positive gap is optimistic.
set names [lsort -command [list apply {{slacks a b} {
  expr {[dict get $slacks $a] < [dict get $slacks $b] ? -1 : [dict get $slacks $a] > [dict get $slacks $b] ? 1 : 0}
}} $extracted] [dict keys $extracted]]
set report [open $::env(HOLD_GAP_REPORT) w]
puts $report "# hold slack at the fast corner in ps: $estimate against $::env(HOLD_GAP_SPEF), from $::env(HOLD_GAP_DB)"
puts $report [format "%-9s %-9s %-8s %-8s %s" extracted estimate gap kind endpoint]
foreach name $names {
  set slack [dict get $extracted $name]
  puts $report [format "%9.2f %9.2f %+8.2f %-8s %s" $slack [dict get $estimated $name] \
    [expr {[dict get $estimated $name] - $slack}] [dict get $kinds $name] $name]
}
close $report
puts "hold gap: wrote $::env(HOLD_GAP_REPORT), [llength $names] endpoints"

# Summarize the gap by kind, over endpoints within the window of zero
foreach kind {sram register port} {
  set gaps {}
  foreach name $names {
    set slack [dict get $extracted $name]
    if {$slack >= $window} break
    if {[dict get $kinds $name] eq $kind} {
      lappend gaps [expr {[dict get $estimated $name] - $slack}]
    }
  }
  if {[llength $gaps] == 0} {
    puts "hold gap: $kind, no endpoint under $window ps"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$gaps] / [llength $gaps]}]
  puts [format "hold gap: %s, %d endpoints under %.0f ps, gap mean %+.2f ps, largest %+.2f ps, smallest %+.2f ps" \
    $kind [llength $gaps] $window $mean [tcl::mathfunc::max {*}$gaps] [tcl::mathfunc::min {*}$gaps]]
}

# List the 20 worst extracted endpoints with their estimates
foreach name [lrange $names 0 19] {
  puts [format "hold gap: worst endpoints, extracted %.2f ps, estimate %.2f ps, %s %s" [dict get $extracted $name] \
    [dict get $estimated $name] [dict get $kinds $name] $name]
}
