# Placed timing report

source flow/setup.tcl
read_db $build/place.odb

# Time functional mode as sign-off reads it, with ideal clocks
read_sdc $func_sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set report $build/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
set wns [worst_slack -max]
set tns [total_negative_slack -max]
puts "place report: worst setup slack [format %.1f $wns] ps, total [format %.1f $tns] ps"

# Count cells by threshold
set block [ord::get_db_block]
set counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set slvt_share [expr {double([dict get $counts SL]) / $cells}]
puts "place report: $cells cells, LVT [dict get $counts L], RVT [dict get $counts R], SLVT [dict get $counts SL] ([format %.1f [expr {100 * $slvt_share}]]%)"

set summary [open $build/place_summary.txt w]
puts $summary "wns_ps [format %.1f $wns]"
puts $summary "tns_ps [format %.1f $tns]"
puts $summary "cells $cells"
puts $summary "slvt_share [format %.4f $slvt_share]"
close $summary

# Stop on too much SLVT
if {$slvt_share > 0.28} {
  error "SLVT share [format %.3f $slvt_share] is over 0.28"
}
