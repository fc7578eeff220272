+incdir+.
../../../rtl/cei_pkg.sv
../../../rtl/cei_clock_gate.sv
../../../rtl/cei_reset_sync.sv
../../../rtl/cei_sram_256x64.sv
../../../rtl/cei_sram_256x32.sv
../../../rtl/cei_coef.sv
../../../rtl/cei_east.sv
../../../rtl/cei_seq.sv
../../../rtl/cei_axi.sv
../../../tb/models/ICGx1_ASAP7_75t_R.sv
../../../tb/models/fakeram_256x64.sv
../../../tb/models/fakeram7_256x32.sv
control_tb.sv
