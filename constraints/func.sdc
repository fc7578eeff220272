# Functional mode constraints

# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

# Core clock, 1.4 GHz
set clk_period 714.286
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2}]] [get_ports clk]

# AXI clock, core clock divided by two at chip level
set aclk_period 1428.571
create_clock -name aclk -period $aclk_period -waveform [list 0 [expr {$aclk_period / 2}]] [get_ports aclk]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Uncertainty, 3% of the period for setup
set_clock_uncertainty -setup 21.429 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 42.857 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]

# Add the chip's clk-to-aclk pin skew between the clocks
# The two clocks reach the block on separate pins, so their edges can part by this much
# at integration. Crossings take the AXI clock's setup figure, the larger of the two,
# plus that skew.
set clk_aclk_pin_skew 10
set cross_setup [expr {42.857 + $clk_aclk_pin_skew}]
set cross_hold [expr {8 + $clk_aclk_pin_skew}]
set_clock_uncertainty -setup $cross_setup -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup $cross_setup -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold $cross_hold -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold $cross_hold -from [get_clocks aclk] -to [get_clocks clk]

# On-chip variation, 5% on cells and nets
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Add 10% on the SRAMs, delays and checks
# Their Liberty has a typical view only, so it stands in at every corner. A check margin
# grows in both directions: the late factor scales the setup checks at the SRAM inputs and
# the early factor the hold checks, so both are above 1.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram*]

# Hold scan shift off
# Functional mode runs with scan_en low, which selects the data inputs of the scan flops
# and leaves the clock gates and SRAM enables to the logic.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# West pilot stream, on clk
set core_clock [at_mean_arrival clk]
set pilot_inputs [get_ports pil_*]
set_input_delay {*}$core_clock -max 290 $pilot_inputs
set_input_delay {*}$core_clock -min 0 $pilot_inputs

# East coefficient, model and replay interface, on clk
set east_inputs [get_ports rpl_req]
set east_outputs [get_ports {coef_* model_* rpl_busy}]
set_input_delay {*}$core_clock -max 320 $east_inputs
set_input_delay {*}$core_clock -min 0 $east_inputs
set_output_delay {*}$core_clock -max 320 $east_outputs
set_output_delay {*}$core_clock -min 0 $east_outputs

# Scan pins, idle in this mode, half a core period
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_clock -max 357.143 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 357.143 $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs

# AXI4-Lite slave, on aclk
set axi_clock [at_mean_arrival aclk]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi_clock -max 700 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 700 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# Bound the asynchronous resets
# rst_n and aresetn are asynchronous inputs that reach only the first stage of their own
# two-flop synchronizer. Each gets one period of its clock to that flop and no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $aclk_period -ignore_clock_latency -from [get_ports aresetn]
set_false_path -hold -from [get_ports aresetn]
