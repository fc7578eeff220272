# Abstract of the routed layout

set input $::env(HANDOFF_INPUT)
set handoff $::env(HANDOFF_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set top baroda_cei
set sram_masters {fakeram7_64x28 fakeram7_128x64 fakeram_256x64 fakeram7_256x32}

set_thread_count $::env(FLOW_THREADS)
puts "handoff: abstract from $input/final.odb"

# Read the technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
read_db $input/final.odb

# Write the abstract
# Every layer that the block uses is blocked over its whole outline, so the chip reaches
# only the pins and routes nothing across the block.
write_abstract_lef -bloat_occupied_layers $handoff/$top.lef
puts "handoff: wrote $handoff/$top.lef"
