# Routed layout check for CI

source flow/corners.tcl
read_db $build/final.odb
puts "route check: reading $build/final.odb"
set failures 0

# Read the project's listed misses of this check
# Each line of runs/route_check_misses.txt names a configuration, a check of this script
# and the reason. A listed check that fails is printed as LISTED and does not fail the run;
# a listed check that passes fails it, so that the row is taken out.
set listed [dict create]
set listed_misses 0
set configuration $::env(ROUTE_CHECK_NAME)
if {[file exists runs/route_check_misses.txt]} {
  set handle [open runs/route_check_misses.txt]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    set fields [regexp -inline -all {\S+} $line]
    if {[llength $fields] < 3} {
      error "route check: unparsed line in runs/route_check_misses.txt: $line"
    }
    if {[lindex $fields 0] eq $configuration} {
      dict set listed [lindex $fields 1] [join [lrange $fields 2 end]]
    }
  }
  close $handle
}

proc verdict {name ok detail} {
  global failures listed
  if {[dict exists $listed $name]} {
    if {$ok} {
      puts "route check: FAIL $name: $detail, but runs/route_check_misses.txt lists it as a miss; take the row out"
      incr failures
    } else {
      puts "route check: LISTED $name: $detail ([dict get $listed $name])"
      incr ::listed_misses
    }
    return
  }
  if {$ok} {
    puts "route check: pass $name: $detail"
  } else {
    puts "route check: FAIL $name: $detail"
    incr failures
  }
}

# Read the constraints as the flow's repair did
# A name that matches nothing leaves an STA warning, which make counts in the log. With
# the SDC's scan_en case analysis, the layout timer times the scan flops' setup arcs for SE low
# about 25 ps longer than sign-off's timer (u_fit.u_correct.pair_c02[30]: -11.6 ps here,
# +19.3 ps at SS in sign-off), so slack is read with scan_en free, as the repair saw it.
set ::clock_tree_built 1
source flow/constraints.tcl

# Check for unconstrained endpoints
set unconstrained [check_setup -unconstrained_endpoints]
verdict unconstrained_endpoints [expr {$unconstrained == 0}] "$unconstrained warnings from check_setup"

# Check the placement and the macros
set illegal [catch {check_placement -verbose} message]
verdict placement [expr {!$illegal}] [expr {$illegal ? $message : "check_placement clean, macros included"}]

# Check that every supply pin reaches the grid
foreach net {VDD VSS} {
  set broken [catch {check_power_grid -net $net} message]
  verdict supply_$net [expr {!$broken}] [expr {$broken ? $message : "every shape and pin connected"}]
}

# Check that every net is routed and the router's rules hold
set routed [design_is_routed -verbose]
verdict routed $routed [expr {$routed ? "every net routed" : "nets left unrouted"}]
drt::check_drc -output_file $build/route_check_drc.rpt
set markers 0
set handle [open $build/route_check_drc.rpt]
foreach line [split [read $handle] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $handle
verdict router_drc [expr {$markers == 0}] "$markers violations"

# Time on the extracted wires at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route_check.spef
read_spef -corner slow $build/route_check.spef
read_spef -corner fast $build/route_check.spef
# Put the port budgets at the mean clock arrival on these wires
# The SDC picks the register nearest the mean arrival as each port's reference when it is
# read; picked on the earlier estimates, it sat 44 ps before the mean on extracted wires.
source flow/timing.tcl
# Check slew and load limits on the extracted wires
set slew_violations [sta::max_slew_violation_count]
if {$slew_violations} {
  report_check_types -max_slew -violators -digits 2
}
verdict max_slew [expr {$slew_violations == 0}] "$slew_violations pins over their slew limit"
set load_violations [sta::max_capacitance_violation_count]
verdict max_capacitance [expr {$load_violations == 0}] "$load_violations pins over their load limit"

set summary [open $build/route_slack.txt w]
set setup [worst_slack -max]
set hold [worst_slack -min]
puts $summary "setup_ps [format %.1f $setup]"
puts $summary "hold_ps [format %.1f $hold]"
close $summary
puts "route check: worst setup [format %.1f $setup] ps, worst hold [format %.1f $hold] ps"

if {$failures} {
  puts "route check: $failures checks failed"
  exit 1
}
if {$listed_misses} {
  puts "route check: all checks passed but $listed_misses listed in runs/route_check_misses.txt"
} else {
  puts "route check: all checks passed"
}
