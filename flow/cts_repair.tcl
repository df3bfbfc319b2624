set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Setup is repaired with the slow corner alone. Hold is repaired with both
# corners loaded, so that no hold buffer goes onto a path that then misses
# setup at the slow corner: a session with the fast corner alone put 662
# hold buffers in and left setup 2.06 ns short at the slow corner. With two
# corners the timer gives the generated test clocks the slow latency up to
# their gates at the fast corner as well, which can only add hold buffers
# in the scan modes, and those are bounded by setup as well.
set corner $::env(REPAIR_CORNER)
if {$corner eq "slow"} {
    read_db $build/4_2_balance.odb
    read_liberty $::env(CELL_LIB)
    foreach lib $::env(MACRO_LIBS) {
        read_liberty $lib
    }
} else {
    read_db $build/4_3_setup.odb
    define_corners slow fast
    read_liberty -corner slow $::env(CELL_LIB)
    foreach lib $::env(MACRO_LIBS) {
        read_liberty -corner slow $lib
    }
    read_liberty -corner fast $::env(CELL_LIB_FAST)
    foreach lib $::env(MACRO_LIBS_FAST) {
        read_liberty -corner fast $lib
    }
}

# The capture clock and the port budgets follow the tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

estimate_parasitics -placement
puts "before repair ($corner)"
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min

# timing repair
# Setup keeps 50 ps and hold 30 ps of margin for the difference between
# placement and extracted parasitics.
if {$corner eq "slow"} {
    repair_design
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
    repair_timing -hold -hold_margin 0.03 -max_buffer_percent 10
} else {
    repair_timing -hold -hold_margin 0.03 -max_buffer_percent 10
}
detailed_placement
global_connect
check_placement -verbose

# report
estimate_parasitics -placement
puts "after repair ($corner)"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_design_area

set hold_area 0.0
set cell_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match "hold*" [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}
puts [format "hold buffers %.0f um2 of %.0f um2 cell area (%.2f%%)" $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]

write_db $build/[expr {$corner eq "slow" ? "4_3_setup.odb" : "4_cts.odb"}]
