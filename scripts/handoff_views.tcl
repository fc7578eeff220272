# Hand-off views for one corner

set build $::env(FLOW_BUILD)
set handoff $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set top baroda_cei
set sram_masters {fakeram7_64x28 fakeram7_128x64 fakeram_256x64 fakeram7_256x32}
set code [dict get {slow SS fast FF} $corner]

set_thread_count $::env(FLOW_THREADS)

# Read one corner alone
# With both corners loaded, the fast view took the slow clock-to-output figures.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib.gz] 0]
  }
}
foreach master $sram_masters {
  read_liberty $lib_dir/$master.lib
}
read_db $build/final.odb

# Read the functional SDC without its port drivers
# A driving cell on the clock port would be counted into every arc of the model.
set sdc_copy $handoff/func_no_driver_$corner.sdc
set source [open constraints/func.sdc]
set copy [open $sdc_copy w]
foreach line [split [read $source] "\n"] {
  if {[string match "set_driving_cell*" [string trim $line]]} continue
  puts $copy $line
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $sdc_copy
read_spef $build/final.spef

# Write the timing model
write_timing_model -library_name ${top}_$corner -cell_name $top $handoff/${top}_$corner.lib
puts "handoff: wrote $handoff/${top}_$corner.lib"

# Write the abstract and the resolved constraints once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$top.lef
  puts "handoff: wrote $handoff/$top.lef"
  write_sdc $handoff/${top}_func_resolved.sdc
  puts "handoff: wrote $handoff/${top}_func_resolved.sdc"
}
