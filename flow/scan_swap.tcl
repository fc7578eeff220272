# Scan flop swap

source flow/setup.tcl
read_db $build/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Collect the plain flops
# Synthesis maps every register to DFFHQNx1 to x3, whose scan twin SDFHx1 to x3 has the
# same D, CLK and QN pins. The platform has no scan_replace for this kit.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size vt]} {
    lappend flops [list $inst $size $vt]
  }
}

# Replace each with its twin under the same name
# The instance is made anew, since the twin has two pins more. SE joins scan_en at once,
# SI waits for stitching.
foreach entry $flops {
  lassign $entry inst size vt
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  $twin setOrient $orient
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
}
puts "scan swap: [llength $flops] flops now scan flops"

# Put every clock gate's test enable on scan_en
# Synthesis ties the test enable of the gates that it infers low, and shift must clock
# every flop behind them.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net ne "NULL" && [$net getName] eq "scan_en"} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}
puts "scan swap: $gates clock gates moved to scan_en"

global_connect

write_db $build/scan_swap.odb
