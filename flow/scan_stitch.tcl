# Scan chain stitching

source flow/setup.tcl
read_db $build/spares.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# Follow a net back through buffers, inverters and clock gates to a port
proc source_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Follow a net forward through buffers and inverters to register data pins
proc data_loads {net} {
  set found {}
  set todo [list $net]
  for {set depth 0} {$depth < 4 && [llength $todo]} {incr depth} {
    set next {}
    foreach net $todo {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend next $out
          }
        }
      }
    }
    set todo $next
  }
  return $found
}

# Group the scan flops by clock port
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [source_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan stitch: no clock port found for [$inst getName]"
  }
  dict lappend domains $clock $inst
}
set total 0
dict for {clock flops} $domains {
  incr total [llength $flops]
  puts "scan stitch: $clock has [llength $flops] flops"
}

# Pair each synchronizer's first stage with its second
# The first stage takes a reset port. It goes straight before its second stage, so it
# never ends a chain and feeds no other flop.
set follower [dict create]
foreach port {rst_n aresetn} {
  foreach first [data_loads [[$block findBTerm $port] getNet]] {
    set second [data_loads [[$first findITerm QN] getNet]]
    if {[llength $second] != 1} {
      error "scan stitch: [$first getName] feeds [llength $second] flops, expected one"
    }
    dict set follower [$first getName] [lindex $second 0]
    puts "scan stitch: [$first getName] then [[lindex $second 0] getName]"
  }
}
set followers [lmap {name inst} $follower {$inst getName}]

# Share the chains by domain size
set shares [dict create]
set given 0
set largest ""
dict for {clock flops} $domains {
  set share [expr {max(1, round(double($chain_count) * [llength $flops] / $total))}]
  dict set shares $clock $share
  incr given $share
  if {$largest eq "" || [llength $flops] > [llength [dict get $domains $largest]]} {
    set largest $clock
  }
}
dict incr shares $largest [expr {$chain_count - $given}]

# Order each domain by place
# A domain's flops are cut into vertical stripes by x, one a chain, and each stripe is
# walked south to north in 2 um bands that turn at each end.
proc place_key {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set band [expr {int($y / (2.0 * $dbu))}]
  set key_x [expr {$band % 2 ? -$x : $x}]
  list $band $key_x
}

set chains {}
dict for {clock flops} $domains {
  set movable [lmap inst $flops {
    if {[$inst getName] in $followers} continue
    lassign [$inst getLocation] x y
    list $x $inst
  }]
  set movable [lmap entry [lsort -integer -index 0 $movable] {lindex $entry 1}]
  set share [dict get $shares $clock]
  set size [expr {int(ceil(double([llength $movable]) / $share))}]
  for {set chain 0} {$chain < $share} {incr chain} {
    set stripe [lrange $movable [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set keyed [lmap inst $stripe {list {*}[place_key $inst] $inst}]
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      set inst [lindex $entry 2]
      lappend ordered $inst
      if {[dict exists $follower [$inst getName]]} {
        lappend ordered [dict get $follower [$inst getName]]
      }
    }
    lappend chains [list $clock $ordered]
  }
}

# Wire the chains
# SDFH has only QN, so each stage inverts, and the shift test counts the inversions.
set report [open $build/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain clock flops
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $in_net
  }
  set previous $in_net
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set out [[$inst findITerm QN] getNet]
    if {$out eq "NULL"} {
      set out [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $out
    }
    set previous $out
  }

  # Move scan_out from its tie to the last flop
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads [lmap iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set iterm
    }]
    if {![llength $loads]} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $previous

  puts $report "chain $index clock $clock length [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
  puts "scan stitch: chain $index on $clock, [llength $flops] flops"
  incr index
}
close $report

write_db $build/scan_stitch.odb
