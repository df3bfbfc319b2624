source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 7.272 [get_ports clk]
set_clock_uncertainty -setup 0.2182 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name hclk -period 10.0 [get_ports hclk]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

create_clock -name test_clk -period 5.0 [get_ports test_clk]
set_clock_uncertainty -setup 0.15 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode
# test_mode low selects clk and hclk at the group clock multiplexers, holds
# the test clock controller cleared and gates the flops' scan enable off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_in reaches only the scan inputs of the flops, which functional mode
# never selects, and the tester holds it low there.
set_case_analysis 0 [get_ports scan_in*]

# ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# measurement and boundary streams
set stream_inputs [get_ports {meas_valid meas_data* bound_ready}]
set stream_outputs [get_ports {meas_ready bound_valid bound_data*}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2.9 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 2.9 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# AHB-Lite and interrupt
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata* irq}]
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 5.5 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max 5.5 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# core reset
# rst_n is asynchronous at the port and enters only the reset synchronizer,
# so it is bounded by one clk period and has no hold check.
set_max_delay 7.272 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clk and hclk
# The register bridge holds address, write data and read data stable while
# its toggle passes a two-stage synchronizer, and the interrupt and reset
# indications are synchronized too. Every path between the two clocks is
# bounded by one period of the capturing clock, with no hold check.
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# hresetn reaches the core only through the reset indication's synchronizer.
# It must arrive there ahead of the request toggle, which it clears at the
# next hclk edge, so it is bounded by one hclk period and not by the clk
# period of the bridge's held registers.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
