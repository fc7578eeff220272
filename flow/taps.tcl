# Well taps

source flow/setup.tcl
read_db $build/pins.odb

# Cut rows around the macros and place taps
# Taps at 25 um keep every cell within the kit's 30 um of one along its wells.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Report rows that got no tap
set block [ord::get_db_block]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [$box xMin]
  }
}
set rows 0
set bare 0
foreach row [$block getRows] {
  incr rows
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr bare
  }
}
puts "taps: $rows rows, $bare without a tap"

write_db $build/taps.odb
