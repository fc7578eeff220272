# Libraries and settings for every stage

set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set top baroda_cei
set sram_masters {fakeram7_64x28 fakeram7_128x64 fakeram_256x64 fakeram7_256x32}

set_thread_count $::env(FLOW_THREADS)

# Read the speed grade's settings
# The 1.4 GHz release's serve unless FLOW_GRADE names another grade's.
set grade_settings flow/grade_1400.tcl
if {[info exists ::env(FLOW_GRADE)]} {
  set grade_settings $::env(FLOW_GRADE)
}
source $grade_settings

# Read the technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}

# Read the slow corner
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
}
foreach master $sram_masters {
  read_liberty $lib_dir/$master.lib
}

# Keep rows this far from every macro edge
set macro_halo 1.08
