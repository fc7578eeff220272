# Timing view for one corner

set input $::env(HANDOFF_INPUT)
set handoff $::env(HANDOFF_DIR)
set revision $::env(HANDOFF_REVISION)
set corner $::env(HANDOFF_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set top baroda_cei
set sram_masters {fakeram7_64x28 fakeram7_128x64 fakeram_256x64 fakeram7_256x32}
set code [dict get {slow SS typical TT fast FF} $corner]

set_thread_count $::env(FLOW_THREADS)
puts "handoff: $revision $corner view from $input/final.odb"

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

# Read the SRAMs' typical view at every corner
# The functional SDC's 10% SRAM derate stands in for their missing corners.
foreach master $sram_masters {
  read_liberty $lib_dir/$master.lib
}
read_db $input/final.odb

# Read the functional SDC without its port drivers
# A driving cell on the clock port would be counted into every arc of the model.
set sdc_copy $handoff/work/func_no_driver_$corner.sdc
file mkdir $handoff/work
set source [open $::env(HANDOFF_SDC)]
set copy [open $sdc_copy w]
foreach line [split [read $source] "\n"] {
  if {[string match "set_driving_cell*" [string trim $line]]} continue
  puts $copy $line
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $sdc_copy

# Free scan_en and cut its own paths, as the flow's layout constraints do
# With scan_en held low by case analysis, this timer times the scan flip-flops' setup arcs
# longer than sign-off does, and the slow view gave clk a minimum period of 717.9 ps, over
# the clock period, against 702.4 ps with scan_en free. No port arc changed.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
read_spef $input/final.spef

# Write the timing model
write_timing_model -library_name ${top}_${revision}_$corner -cell_name $top $handoff/${top}_$corner.lib
puts "handoff: wrote $handoff/${top}_$corner.lib"
