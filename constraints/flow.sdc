# merged constraints of the flow
# The flow closes every mode at once, so test_mode and scan_en are left free
# and the group clock multiplexers pass both the functional and the test
# clocks. It reads the same clocks, budgets and exceptions as the three mode
# SDCs (common.sdc); sign-off times each mode on its own, with its own SDC.
source constraints/common.sdc

kokyu_functional_clocks
kokyu_test_clock
kokyu_shift_clocks

# A second generated clock on the gate outputs stops the clock tree builder
# (CTS-0114), so the capture clock joins once the tree is built.
set test_clocks {test_clk shift_clk0 shift_clk1 shift_clk2 shift_clk3}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    kokyu_capture_clock 1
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

kokyu_environment
kokyu_functional_budgets
kokyu_scan_budgets

# test controls
# test_mode changes only while every clock is stopped, so it is bounded by
# one period of the scan clocks. The controller samples scan_en on a test_clk
# edge and moves the flops' scan enable only in an empty period, so scan_en is
# bounded by one test_clk period. Neither has a hold check.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports test_mode]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports {test_mode scan_en}]

# The flops' scan enable is a controller register on test_clk that moves
# only in an empty 20 ns period. It falls 10 ns after the last shift pulse
# and 15 ns before the capture pulse, and rises 25 ns after a capture pulse
# and 15 ns before the next shift pulse. It is bounded by two test_clk
# periods and has no hold check, since 10 ns exceeds the 4 to 6 ns of group
# clock latency and a hold check would only pad its whole tree. Sign-off's shift and capture
# modes hold it constant. The control unit bench and the gate-level scan_en
# test move scan_en at every phase and check each group's pulses.
set_max_delay 10.0 -ignore_clock_latency -from [get_pins {*scan_enable_flop*/CLK}]
set_false_path -hold -from [get_pins {*scan_enable_flop*/CLK}]

# The flow's check counts an endpoint that only a set_max_delay from an
# unclocked port reaches as unconstrained, so these ports also get a clock.
# Their set_max_delay still sets the bound.
set_input_delay 0.0 -clock test_clk [get_ports {test_mode scan_en}]

kokyu_core_reset
# as above, rst_n also gets a clock for the flow's unconstrained check
set_input_delay 0.0 -clock clk [get_ports rst_n]

kokyu_clock_crossings
kokyu_shift_crossings
