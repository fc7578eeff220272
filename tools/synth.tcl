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
# every register maps to DFFHQN. Scan flops come in layout, clock gates from the RTL.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}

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

# Keep the inner stages as hints for the equivalence check when asked
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
  synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)
} else {
  synthesize -effort $::env(SYNTH_EFFORT)
}

# Write the netlist and reports
write_netlist $netlist
report_results > $report_dir/synth_results.rpt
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
