set corner $::env(CORNER)
set design $::env(DESIGN)
set_thread_count $::env(THREADS)

# one corner a session
# With several corners loaded, the fast model takes the slow corner's
# clock-to-output delays and hides hold at the chip's top level.
read_db $::env(DATABASE)
foreach lib $::env(LIBS) {
    read_liberty $lib
}

# functional mode
# The constraints are read without set_driving_cell, because the model
# would otherwise add the port driver's delay on clk to every arc.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        error "clock [get_property $clock name] is not propagated"
    }
}

# extracted parasitics, with the corner's capacitance unit of the flow's
# own timing (flow/extract.tcl: the kit's rules are nominal), through a
# SPEF file, since extract_parasitics alone leaves most nets unannotated
source flow/extract.tcl
extract_corners $::env(SPEF_PREFIX) [list $corner] 0
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEWS_DIR)/${design}_$corner.lib
