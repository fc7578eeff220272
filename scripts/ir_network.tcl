# Static drop of one rail, or its resistor network

# Layer resistances of the sign-off drop analysis, in ohms a square and ohms a cut
# The platform leaves M8 and M9 at zero and the vias unset, so each is given here.
set sheet {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463
  V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3}

# Sign-off's addition for each macro, in watts
set macro_watts {fakeram_256x64 3e-3 fakeram7_256x32 3e-3 fakeram7_128x64 1.5e-3 fakeram7_64x28 1.5e-3}

set net_name $::env(IR_NET)
# Read a database, or a DEF with the kit's views
if {[info exists ::env(IR_DEF)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master {fakeram7_64x28 fakeram7_128x64 fakeram_256x64 fakeram7_256x32} {
    read_lef $platform/lef/$master.lef
  }
  read_def $::env(IR_DEF)
} else {
  read_db $::env(IR_ODB)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
dict for {layer ohms} $sheet {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# Give each instance the power of a sign-off run
# Cells that the run did not see (a new layout's repair buffers) draw nothing.
if {[info exists ::env(IR_POWER)]} {
  set watts [dict create]
  set table [open $::env(IR_POWER)]
  gets $table
  while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    dict set watts [lindex $fields 0] [lindex $fields 5]
  }
  close $table
  set matched 0
  set total 0.0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $watts $name]} continue
    set power [dict get $watts $name]
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_watts $master]} {
      set power [expr {$power + [dict get $macro_watts $master]}]
    }
    psm::set_inst_power $inst [sta::cmd_scene] $power
    set total [expr {$total + $power}]
    incr matched
  }
  puts "ir network: $matched instances draw [format %.2f [expr {$total * 1e3}]] mW"
}

# Turn the rail's block pins into wires and feed it at the bump points alone
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
set dbu [$block getDbUnitsPerMicron]
set half [expr {round(0.3 * $dbu)}]
set count 0
set config [open $::env(IR_CONFIG)]
set inside 0
foreach line [split [read $config] "\n"] {
  if {[regexp "^sources\\.$net_name = \\\[" $line]} {
    set inside 1
    continue
  }
  if {!$inside} continue
  if {[string match "\]*" $line]} break
  if {![regexp {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $line -> layer x y]} {
    error "ir network: unparsed feed point: $line"
  }
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
  incr count
}
close $config
if {!$count} {
  error "ir network: no feed point for $net_name in $::env(IR_CONFIG)"
}
$pin setPlacementStatus FIRM
puts "ir network: $net_name fed at $count points"

# Solve the rail, or write its network
if {[info exists ::env(IR_POWER)]} {
  analyze_power_grid -net $net_name -voltage_file $::env(IR_OUT).voltage.csv -enable_em -em_outfile $::env(IR_OUT).current.csv
} else {
  # Without instance powers the writer stops after the resistors (map::at), which are all
  # that the breakdown reads, so the file is checked for its resistors instead.
  catch {write_pg_spice -net $net_name $::env(IR_OUT).sp} message
  set spice [open $::env(IR_OUT).sp]
  set resistors 0
  while {[gets $spice line] >= 0} {
    if {[string match R* $line]} {
      incr resistors
    }
  }
  close $spice
  if {!$resistors} {
    error "ir network: no resistor written ($message)"
  }
  puts "ir network: wrote $resistors resistors to $::env(IR_OUT).sp"
}
