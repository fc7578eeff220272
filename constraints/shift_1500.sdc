# Scan shift mode constraints, 1.5 GHz grade

# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

# Shift clocks, 100 MHz on both clock pins
set shift_period 10000
create_clock -name clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports clk]
create_clock -name aclk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports aclk]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Uncertainty, 3% of the period for setup
set_clock_uncertainty -setup 300 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk aclk}]

# Add the chip's clk-to-aclk pin skew between the clocks
# The two clocks reach the block on separate pins, so their edges can part by this much
# at integration.
set clk_aclk_pin_skew 10
set cross_setup [expr {300 + $clk_aclk_pin_skew}]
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

# Leave scan_en free
# Shift and capture both run at the shift clock, and scan_en changes between them, so it is
# timed here against its port budget like any other input. Held at 1 by case analysis, it
# would time nothing, and the clock gates whose test enable it holds open would pass no edge
# in the timer.

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Core clock ports, 30% of the shift period
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {pil_* rpl_req scan_en scan_in*}]
set core_outputs [get_ports {coef_* model_* rpl_busy scan_out*}]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# AXI ports, 30% of the shift period
set axi_clock [at_mean_arrival aclk]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi_clock -max 3000 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 3000 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# Bound the asynchronous resets
# rst_n and aresetn are asynchronous inputs that reach only the first stage of their own
# two-flop synchronizer. Each gets one core period to that flop and no hold check.
set_max_delay 666.667 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]
