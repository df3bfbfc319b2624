# shift mode
source constraints/common.sdc

kokyu_test_clock
kokyu_shift_clocks

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test_mode high selects the test clocks at the group clock multiplexers and
# scan_en high asks the controller for shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The flops' scan enable is the controller's register, which follows scan_en
# only in the empty period before the first shift pulse and then stays high.
# The timer carries no constant through a flop, so its output is held here.
set_case_analysis 1 [get_pins {*scan_enable_flop*/Q}]

kokyu_environment
kokyu_scan_budgets

# functional ports
# The tester holds them through the shift, at the scan ports' timing. Every
# group's clock is named, since each port may reach flops of every group.
set functional_inputs [get_ports {meas_valid meas_data* bound_ready hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set functional_outputs [get_ports {meas_ready bound_valid bound_data* hreadyout hresp hrdata* irq}]
foreach group {0 1 2 3} {
    set outside [at_mean_arrival shift_clk$group]
    set_input_delay {*}$outside -max 9.0 -add_delay $functional_inputs
    set_input_delay {*}$outside -min 0.0 -add_delay $functional_inputs
    set_output_delay {*}$outside -max 9.0 -add_delay $functional_outputs
    set_output_delay {*}$outside -min 0.0 -add_delay $functional_outputs
}

kokyu_core_reset
kokyu_shift_crossings
