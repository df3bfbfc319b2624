source /opt/signoff/sdc.tcl

# The flow closes every mode at once, so test_mode and scan_en are left free
# and the group clock multiplexers pass both the functional and the test
# clocks. Sign-off times each mode on its own, with its own SDC.

# functional clocks
create_clock -name clk -period 7.272 [get_ports clk]
set_clock_uncertainty -setup 0.2182 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name hclk -period 10.0 [get_ports hclk]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# test clocks
create_clock -name test_clk -period 5.0 [get_ports test_clk]
set_clock_uncertainty -setup 0.15 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

foreach group {0 1 2 3} {
    set gate [get_cells -filter "ref_name == sg13g2_slgcp_1" "*group\[$group\].test_gate*"]
    set edges [list [expr {2 * $group + 1}] [expr {2 * $group + 2}] [expr {2 * $group + 9}]]
    create_generated_clock -name shift_clk$group -source [get_ports test_clk] -edges $edges \
        [get_pins -of_objects $gate -filter "direction == output"]
    set_clock_uncertainty -setup 0.6 [get_clocks shift_clk$group]
    set_clock_uncertainty -hold 0.05 [get_clocks shift_clk$group]
}

# A second generated clock on the gate outputs stops the clock tree builder
# (CTS-0114), so the capture clock joins once the tree is built.
set test_clocks {test_clk shift_clk0 shift_clk1 shift_clk2 shift_clk3}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set gates [get_cells -filter "ref_name == sg13g2_slgcp_1" {*group[*].test_gate*}]
    create_generated_clock -name capture_clk -source [get_ports test_clk] -edges {1 2 9} -add \
        -master_clock test_clk [get_pins -of_objects $gates -filter "direction == output"]
    set_clock_uncertainty -setup 0.6 [get_clocks capture_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks capture_clk]
    lappend test_clocks capture_clk
    set_propagated_clock [all_clocks]
}

# functional against test clocks
# The group clock multiplexers pass either clk and hclk or the test clocks,
# selected by test_mode, which changes only while every clock is stopped.
set_clock_groups -logically_exclusive -group {clk hclk} -group $test_clocks

# shift against capture
# Shift and capture are separate modes, selected by the controller from
# scan_en, so no path runs from a shift clock to the capture clock.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_clock_groups -logically_exclusive -group {shift_clk0 shift_clk1 shift_clk2 shift_clk3} -group capture_clk
}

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

# scan chains
# Chains 4k to 4k+3 belong to group k.
foreach group {0 1 2 3} {
    set chains {}
    foreach chain [list [expr {4 * $group}] [expr {4 * $group + 1}] [expr {4 * $group + 2}] [expr {4 * $group + 3}]] {
        lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set outside [at_mean_arrival shift_clk$group]
    set_input_delay {*}$outside -max 9.0 [get_ports [lsearch -all -inline $chains scan_in*]]
    set_input_delay {*}$outside -min 0.0 [get_ports [lsearch -all -inline $chains scan_in*]]
    set_output_delay {*}$outside -max 9.0 [get_ports [lsearch -all -inline $chains scan_out*]]
    set_output_delay {*}$outside -min 0.0 [get_ports [lsearch -all -inline $chains scan_out*]]
}

# test controls
# test_mode changes only while every clock is stopped, so it is bounded by
# one period of the scan clocks. The controller samples scan_en on a test_clk
# edge and moves the flops' scan enable only in an empty period, so scan_en is
# bounded by one test_clk period. Neither has a hold check.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports test_mode]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports {test_mode scan_en}]

# The flops' scan enable is a controller register on test_clk that moves
# only in the middle of an empty 20 ns period, 10 ns or more before the next
# group pulse and 25 ns after the last one. It is bounded by two test_clk
# periods and has no hold check, which would otherwise pad its whole tree
# against the 4 to 6 ns of group clock latency. Sign-off's shift and capture
# modes hold it constant. The control unit bench and the gate-level scan_en
# test move scan_en at every phase and check each group's pulses.
set_max_delay 10.0 -ignore_clock_latency -from [get_pins {*scan_enable_flop*/CLK}]
set_false_path -hold -from [get_pins {*scan_enable_flop*/CLK}]

# The flow's check counts an endpoint that only a set_max_delay from an
# unclocked port reaches as unconstrained, so these ports also get a clock.
# Their set_max_delay still sets the bound.
set_input_delay 0.0 -clock test_clk [get_ports {test_mode scan_en}]

# core reset
# rst_n is asynchronous at the port and enters only the reset synchronizer,
# so it is bounded by one clk period and has no hold check.
set_max_delay 7.272 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay 0.0 -clock clk [get_ports rst_n]

# clk and hclk
# The register bridge holds address, write data and read data stable while
# its toggle passes a two-stage synchronizer, and the interrupt and reset
# indications are synchronized too. Every path between the two clocks is
# bounded by one period of the capturing clock, with no hold check.
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# different shift clocks
# No chain crosses a group, and scan_en selects the scan input of every flop
# in shift, so a functional path between two groups is never captured. The
# kit's scan flop checks D without a condition, which would otherwise time
# such a path over the 5 ns between neighbouring shift edges.
foreach launch {0 1 2 3} {
    foreach capture {0 1 2 3} {
        if {$launch != $capture} {
            set_false_path -from [get_clocks shift_clk$launch] -to [get_clocks shift_clk$capture]
        }
    }
}
