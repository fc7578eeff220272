+incdir+.
../../../rtl/cei_pkg.sv
../../../rtl/cei_reset_sync.sv
../../../rtl/cei_axi.sv
axi_tb.sv
