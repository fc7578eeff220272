# Spare cells

source flow/setup.tcl
read_db $build/global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cluster contents
# Each cluster carries the gates that a late change of control logic needs, in LVT so that
# a patch path through them is no slower than the base logic it joins.
set cluster_cells {
  inv_small   INVx1_ASAP7_75t_L
  inv_large   INVx4_ASAP7_75t_L
  buf_small   BUFx2_ASAP7_75t_L
  buf_large   BUFx6f_ASAP7_75t_L
  nand2       NAND2x1_ASAP7_75t_L
  nor2        NOR2x1_ASAP7_75t_L
  aoi21       AOI21x1_ASAP7_75t_L
  oai21       OAI21x1_ASAP7_75t_L
  aoi22       AOI22x1_ASAP7_75t_L
  oai22       OAI22x1_ASAP7_75t_L
  xor2        XOR2x1_ASAP7_75t_L
  xnor2       XNOR2x1_ASAP7_75t_L
  select      AO22x1_ASAP7_75t_L
}
set flop_master SDFHx1_ASAP7_75t_L
set tie_low_master TIELOx1_ASAP7_75t_L
set tie_high_master TIEHIx1_ASAP7_75t_L

# Coverage and density goals, in um
set reach 20.0
set grid_pitch 24.0
set register_reach 30.0

# Sample the standard-cell rows
# Every row, cut where macros cut it, every 2 um along it, stands for the sites that a
# patch can reach.
set samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  for {set x [expr {[$box xMin] / double($dbu) + 1.0}]} {$x < [$box xMax] / double($dbu)} {set x [expr {$x + 2.0}]} {
    lappend samples [list $x $y]
  }
}
puts "spares: [llength $samples] row samples"

# Find the sample nearest to a point
proc nearest_sample {x y} {
  global samples
  set best ""
  set best_distance 1e9
  foreach sample $samples {
    lassign $sample sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $sample
    }
  }
  return $best
}

# Keep each sample's distance to its nearest cluster, and give the farthest sample
proc add_center {center} {
  global samples nearest
  lassign $center cx cy
  set index 0
  foreach sample $samples {
    lassign $sample sx sy
    set distance [expr {hypot($sx - $cx, $sy - $cy)}]
    if {$distance < [lindex $nearest $index]} {
      lset nearest $index $distance
    }
    incr index
  }
}

proc farthest_sample {} {
  global samples nearest
  set worst 0.0
  set worst_index 0
  set index 0
  foreach distance $nearest {
    if {$distance > $worst} {
      set worst $distance
      set worst_index $index
    }
    incr index
  }
  list $worst [lindex $samples $worst_index]
}

# Find the placed registers of a unit by name pattern
proc unit_registers {patterns} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Give a list of instances' centre points in um
proc centers_of {insts} {
  global dbu
  lmap inst $insts {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}

# Place clusters on a regular grid over the rows
# A grid point inside a macro moves to the nearest row sample, and one with no row sample
# within half a pitch is dropped.
set die [$block getDieArea]
set core [$block getCoreArea]
set centers {}
set origins {}
for {set gx [expr {[$core xMin] / double($dbu) + $grid_pitch / 2}]} {$gx < [$core xMax] / double($dbu)} {set gx [expr {$gx + $grid_pitch}]} {
  for {set gy [expr {[$core yMin] / double($dbu) + $grid_pitch / 2}]} {$gy < [$core yMax] / double($dbu)} {set gy [expr {$gy + $grid_pitch}]} {
    set sample [nearest_sample $gx $gy]
    lassign $sample sx sy
    if {hypot($sx - $gx, $sy - $gy) <= $grid_pitch / 2} {
      lappend centers $sample
      lappend origins grid
    }
  }
}
puts "spares: [llength $centers] grid clusters"

# Add clusters where late changes fall
# Each control unit gets one cluster at the centre of its registers and one at the centre
# of each half, split at the median x.
set control_units {
  sequencer  {u_seq.*}
  fit        {u_fit.u_correct.* u_fit.u_feeder.* u_fit.conv_* u_fit.model_* u_fit.pass* u_fit.c0* u_fit.c1* u_fit.c2* u_fit.busy* u_fit.feed* u_fit.read* u_fit.stream*}
  interface  {u_axi.*}
  banks      {u_coef.*}
  east       {u_east.*}
}
set axi_centers {}
dict for {unit patterns} $control_units {
  set points [centers_of [unit_registers $patterns]]
  if {![llength $points]} {
    error "spares: no registers found for $unit"
  }
  set sorted [lsort -real -index 0 $points]
  set half [expr {[llength $sorted] / 2}]
  foreach group [list $sorted [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $group {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set sample [nearest_sample [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    lappend centers $sample
    lappend origins $unit
    if {$unit eq "interface"} {
      lappend axi_centers $sample
    }
  }
}
puts "spares: [llength $centers] clusters with the control units'"

# Close the gaps
# A cluster goes on the row sample farthest from every cluster until none is beyond reach.
set nearest [lrepeat [llength $samples] 1e9]
foreach center $centers {
  add_center $center
}
lassign [farthest_sample] worst worst_sample
while {$worst > $reach} {
  lappend centers $worst_sample
  lappend origins gap
  add_center $worst_sample
  lassign [farthest_sample] worst worst_sample
}
puts "spares: [llength $centers] clusters, farthest row sample [format %.1f $worst] um from a cluster"

# Give each cluster its flops
# Two on clk everywhere, and two more on aclk within reach of the register interface's
# registers, where the ECO's status mask bit lives.
set clk_net [[$block findBTerm clk] getNet]
set aclk_net [[$block findBTerm aclk] getNet]
set scan_enable [$block findNet scan_en]
set axi_points [centers_of [unit_registers {u_axi.*}]]
proc near_any {point others limit} {
  lassign $point x y
  foreach other $others {
    lassign $other ox oy
    if {hypot($ox - $x, $oy - $y) <= $limit} {
      return 1
    }
  }
  return 0
}

# Make one cell of a cluster at a place in um, in the default orientation
proc spare_cell {master name x y} {
  global db block dbu
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "spares: could not create $name"
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Build the clusters
# The cells go in three short rows around the centre, and the detailed placer legalizes
# them with the rest. Every input takes the cluster's low tie, and flops take their clock's
# root net, so that the tree builder makes them sinks of the base's tree.
set row_height 0.27
set counts [dict create]
set cluster_report {}
set added_area 0.0
set index 0
foreach center $centers origin $origins {
  lassign $center cx cy
  set prefix [format "spare_%02d" $index]
  set cells {}
  foreach {role master} $cluster_cells {
    lappend cells $role $master
  }
  lappend cells flop_clk0 $flop_master flop_clk1 $flop_master
  set axi_near [near_any $center $axi_points $register_reach]
  if {$axi_near} {
    lappend cells flop_aclk0 $flop_master flop_aclk1 $flop_master
  }
  lappend cells tie_low $tie_low_master tie_high $tie_high_master

  set low_net [odb::dbNet_create $block ${prefix}_low]
  $low_net setSigType SIGNAL
  set x [expr {$cx - 3.0}]
  set y [expr {$cy - $row_height}]
  set made 0
  foreach {role master} $cells {
    set inst [spare_cell $master ${prefix}_$role $x $y]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set added_area [expr {$added_area + $width * [[$inst getMaster] getHeight] / double($dbu)}]
    set x [expr {$x + $width}]
    if {$x > $cx + 3.0} {
      set x [expr {$cx - 3.0}]
      set y [expr {$y + $row_height}]
    }
    dict incr counts $master
    incr made
    switch -glob $role {
      tie_low {
        [$inst findITerm L] connect $low_net
        $inst setDoNotTouch 1
      }
      tie_high {
        $inst setDoNotTouch 1
      }
      flop_* {
        [$inst findITerm D] connect $low_net
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm CLK] connect [expr {[string match flop_aclk* $role] ? $aclk_net : $clk_net}]
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low_net
          }
        }
        $inst setDoNotTouch 1
      }
    }
  }
  $low_net setDoNotTouch 1
  lappend cluster_report [format "cluster %s %s at %.2f %.2f, %d cells%s" $prefix $origin $cx $cy $made [expr {$axi_near ? ", aclk flops" : ""}]]
  incr index
}

# Report the set
set report [open $build/spares.rpt w]
set total [tcl::mathop::+ {*}[dict values $counts]]
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr placed
  }
}
puts $report "spare cells: $total of $placed standard cells ([format %.2f [expr {100.0 * $total / $placed}]]%), [llength $centers] clusters, [format %.1f $added_area] um2"
puts $report "farthest row sample from a cluster: [format %.1f $worst] um"
dict for {master count} $counts {
  puts $report "type $master $count"
}
foreach line $cluster_report {
  puts $report $line
}

# Count the spares near each change point of the convergence ECO
# The registers are those whose next state the ECO changes, or whose nets it taps.
set change_points {
  u_seq.commit$_DFF_P_ u_east.coef_valid$_DFF_P_ u_east.model_valid$_DFF_P_
  u_seq.words_seen$_DFF_P_ u_seq.errors\[4\]$_DFF_P_ u_axi.clear_mask\[4\]$_DFFE_PP_
  u_axi.s_axi_rdata\[13\]$_DFFE_PP_ u_fit.conv_exceeded$_DFFE_PP_ u_coef.active_valid$_DFF_P_
  u_coef.active_set$_DFF_P_
}
foreach name $change_points {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spares: change point $name not found"
  }
  lassign [lindex [centers_of [list $inst]] 0] px py
  set near [dict create]
  foreach spare [$block getInsts] {
    if {![string match spare_* [$spare getName]]} continue
    lassign [lindex [centers_of [list $spare]] 0] sx sy
    if {hypot($sx - $px, $sy - $py) <= $reach} {
      dict incr near [[$spare getMaster] getName]
    }
  }
  set within [expr {[dict size $near] ? [tcl::mathop::+ {*}[dict values $near]] : 0}]
  puts $report "change point $name at [format %.1f $px] [format %.1f $py]: $within spares within $reach um"
}
close $report

set summary [open $build/spares.rpt r]
foreach line [split [read $summary] \n] {
  if {[string match "spare cells:*" $line] || [string match "farthest*" $line] || [string match "change point*" $line]} {
    puts "spares: $line"
  }
}
close $summary

global_connect

write_db $build/spares.odb
