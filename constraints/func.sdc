# functional mode
source constraints/common.sdc

kokyu_functional_clocks
kokyu_test_clock

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test_mode low selects clk and hclk at the group clock multiplexers, holds
# the test clock controller cleared and gates the flops' scan enable off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_in reaches only the scan inputs of the flops, which functional mode
# never selects, and the tester holds it low there.
set_case_analysis 0 [get_ports scan_in*]

kokyu_environment
kokyu_functional_budgets
kokyu_core_reset
kokyu_clock_crossings
