# Clocks, budgets and exceptions shared by the three mode SDCs and the flow
# SDC. Each is written once here and called by name, so that placement, the
# tree and every repair close against the bounds that sign-off times. Each
# mode SDC calls the procedures that its mode needs, after its clocks and
# case analysis; the flow SDC calls them all (see the clocking document,
# section "Constraints").

source /opt/signoff/sdc.tcl

# functional clocks
proc kokyu_functional_clocks {} {
    create_clock -name clk -period 7.272 [get_ports clk]
    set_clock_uncertainty -setup 0.2182 [get_clocks clk]
    set_clock_uncertainty -hold 0.05 [get_clocks clk]

    create_clock -name hclk -period 10.0 [get_ports hclk]
    set_clock_uncertainty -setup 0.3 [get_clocks hclk]
    set_clock_uncertainty -hold 0.05 [get_clocks hclk]
}

# test clock
proc kokyu_test_clock {} {
    create_clock -name test_clk -period 5.0 [get_ports test_clk]
    set_clock_uncertainty -setup 0.15 [get_clocks test_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks test_clk]
}

# shift clocks
# The controller passes one test_clk pulse in four to group k, in count k,
# through the group's test clock gate. The gates follow the group numbers
# of test_clocks.
proc kokyu_shift_clocks {} {
    foreach group {0 1 2 3} {
        set gate [get_cells -filter "ref_name == sg13g2_slgcp_1" "*group\[$group\].test_gate*"]
        set edges [list [expr {2 * $group + 1}] [expr {2 * $group + 2}] [expr {2 * $group + 9}]]
        create_generated_clock -name shift_clk$group -source [get_ports test_clk] -edges $edges \
            [get_pins -of_objects $gate -filter "direction == output"]
        set_clock_uncertainty -setup 0.6 [get_clocks shift_clk$group]
        set_clock_uncertainty -hold 0.05 [get_clocks shift_clk$group]
    }
}

# capture clock
# The controller passes the test_clk pulse of count 0 to every group, one in
# four, through the four test clock gates. Beside the shift clocks on the
# same pins (the flow SDC), it is a second clock on them (-add).
proc kokyu_capture_clock {{beside_shift 0}} {
    set gates [get_cells -filter "ref_name == sg13g2_slgcp_1" {*group[*].test_gate*}]
    set pins [get_pins -of_objects $gates -filter "direction == output"]
    if {$beside_shift} {
        create_generated_clock -name capture_clk -source [get_ports test_clk] -edges {1 2 9} -add \
            -master_clock test_clk $pins
    } else {
        create_generated_clock -name capture_clk -source [get_ports test_clk] -edges {1 2 9} $pins
    }
    set_clock_uncertainty -setup 0.6 [get_clocks capture_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks capture_clk]
}

# ports and on-chip variation
# The timing models are written without the port driving cell, so that
# their arcs start at the pins: ::kokyu_pin_model set to 1 leaves it out.
proc kokyu_environment {} {
    if {![info exists ::kokyu_pin_model] || !$::kokyu_pin_model} {
        set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
    }
    set_load 0.020 [all_outputs]

    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -net_delay 1.05
}

# measurement and boundary streams, AHB-Lite and interrupt
proc kokyu_functional_budgets {} {
    set stream_inputs [get_ports {meas_valid meas_data* bound_ready}]
    set stream_outputs [get_ports {meas_ready bound_valid bound_data*}]
    set outside [at_mean_arrival clk]
    set_input_delay {*}$outside -max 2.9 $stream_inputs
    set_input_delay {*}$outside -min 0.0 $stream_inputs
    set_output_delay {*}$outside -max 2.9 $stream_outputs
    set_output_delay {*}$outside -min 0.0 $stream_outputs

    set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
    set ahb_outputs [get_ports {hreadyout hresp hrdata* irq}]
    set outside [at_mean_arrival hclk]
    set_input_delay {*}$outside -max 5.5 $ahb_inputs
    set_input_delay {*}$outside -min 0.0 $ahb_inputs
    set_output_delay {*}$outside -max 5.5 $ahb_outputs
    set_output_delay {*}$outside -min 0.0 $ahb_outputs
}

# scan chains
# Chains 4k to 4k+3 belong to group k.
proc kokyu_scan_budgets {} {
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
}

# core reset
# rst_n is asynchronous at the port and enters only the reset synchronizer,
# so it is bounded by one clk period in every mode and has no hold check.
proc kokyu_core_reset {} {
    set_max_delay 7.272 -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
}

# clk and hclk
# The register bridge holds address, write data and read data stable while
# its toggle passes a two-stage synchronizer, and the interrupt and reset
# indications are synchronized too. Every path between the two clocks is
# bounded by one period of the capturing clock, with no hold check.
# hresetn reaches the core only through the reset indication's synchronizer.
# It must arrive there no later than the change of the request toggle, which
# it clears at the next hclk edge, so it is bounded by one hclk period and not
# by the clk period of the bridge's held registers. The core drops an access
# taken in the cycle before the indication rises, which covers a toggle that
# resolves one clk edge earlier.
proc kokyu_clock_crossings {} {
    set_max_delay 7.272 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
    set_max_delay 10.0 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
    set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
}

# different shift clocks
# No chain crosses a group, and scan_en selects the scan input of every flop
# in shift, so a functional path between two groups is never captured. The
# kit's scan flop checks D without a condition, which would otherwise time
# such a path over the 5 ns between neighbouring shift edges.
proc kokyu_shift_crossings {} {
    foreach launch {0 1 2 3} {
        foreach capture {0 1 2 3} {
            if {$launch != $capture} {
                set_false_path -from [get_clocks shift_clk$launch] -to [get_clocks shift_clk$capture]
            }
        }
    }
}
