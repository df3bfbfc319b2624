# capture mode
source constraints/common.sdc

kokyu_test_clock
kokyu_capture_clock

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test_mode high selects the test clocks at the group clock multiplexers and
# scan_en low asks the controller for capture.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The flops' scan enable is the controller's register, which follows scan_en
# only in the empty period before the capture pulse and then stays low. The
# timer carries no constant through a flop, so its output is held here.
set_case_analysis 0 [get_pins {*scan_enable_flop*/Q}]

kokyu_environment

# scan and functional ports
# The tester applies every input and strobes every output at the scan ports'
# timing around the capture pulse.
set inputs [get_ports {scan_in* meas_valid meas_data* bound_ready hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set outputs [get_ports {scan_out* meas_ready bound_valid bound_data* hreadyout hresp hrdata* irq}]
set outside [at_mean_arrival capture_clk]
set_input_delay {*}$outside -max 9.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 9.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

kokyu_core_reset
