# Synthesis with gatesyn

# Read the run's settings from make
set top $::env(SYNTH_TOP)
set sources $::env(SYNTH_FILES)
set sdc $::env(SYNTH_SDC)
set netlist $::env(SYNTH_NETLIST)
set report_dir $::env(SYNTH_REPORTS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set slvt_limit 0.28

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, three thresholds
# LVT comes first and sets the units; SLVT is priced up by leak_price below.
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
}

# Read the SRAM views last
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# Bar flops without a scan twin
# DFFHQx4, the falling-edge flops and the flop with set and clear have no SDFH twin, so
# every register maps to DFFHQN. Scan flops come in layout. Of the clock gates only the
# one that gating infers stays free.
set clock_gate $::env(SYNTH_CLOCK_GATE)
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}
set other_gates {}
foreach cell [get_lib_cells ICG*] {
  set name [get_property $cell name]
  if {$name ne $clock_gate} {
    lappend other_gates $name
  }
}
set_dont_use [lsort -unique $other_gates]

# Bar the fractional sizes
# Mapped with them, the datapaths came out far slower at this clock; layout repair may
# still take them where a small load allows.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Keep every register the RTL names
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Price SLVT up so that it stays a minority
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# Read the design
read_rtl -top $top {*}$sources
link_design $top

# Keep the instantiated clock gates, the always enabled ones too
set_dont_touch [get_cells -hierarchical *u_icg]

read_sdc -read_dir /opt/signoff $sdc

# Gate the clocks of enabled registers
# Registers that the metal-only ECO taps or whose paths run through its patch keep their
# selects, since a gated one loses the hold arm that the ECO stage finds, and so do the
# port registers, which must stay within 30 ps of the mean clock at every corner.
if {$::env(SYNTH_CLOCK_GATING)} {
  set_clock_gating -cells $clock_gate -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS) \
    -except $::env(SYNTH_CLOCK_GATE_EXCEPT)
}

# Weigh power on the workload's port activity
read_activity -scope baroda_cei_tb.dut $::env(SYNTH_ACTIVITY)

# Keep the inner stages and gating hints for the equivalence check
synthesize -effort $::env(SYNTH_EFFORT) -power $::env(SYNTH_POWER_WEIGHT) -stages $::env(SYNTH_STAGES)

# Write the netlist, hints and reports
write_netlist $netlist
write_hints $::env(SYNTH_HINTS)
report_results -power > $report_dir/synth_results.rpt
report_cell_usage > $report_dir/synth_cells.rpt
report_checks -path_count 20 > $report_dir/synth_paths.rpt

# Count cells by threshold
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    set macro_area [expr {$macro_area + [get_property $cell area]}]
  } else {
    set cell_area [expr {$cell_area + [get_property $cell area]}]
  }
  switch -glob -- $master {
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
    default { dict incr counts other }
  }
}
set total [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
set slvt_share [expr {double([dict get $counts SLVT]) / $total}]
set summary [open $report_dir/synth_vt.rpt w]
puts $summary "cells $total"
puts $summary "macros [dict get $counts other]"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
dict for {vt count} $counts {
  puts $summary "$vt $count"
}
puts $summary "slvt_share [format %.4f $slvt_share]"
close $summary
puts "synthesis: $total cells, [format %.1f $cell_area] um2, SLVT share [format %.1f [expr {100 * $slvt_share}]]%"

# Stop on too much SLVT
if {$slvt_share > $slvt_limit} {
  error "SLVT share [format %.3f $slvt_share] is over $slvt_limit"
}
