set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build/3_place.odb

# slow corner for setup, fast corner for hold
define_corners slow fast
read_liberty -corner slow $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner slow $lib
}
read_liberty -corner fast $::env(CELL_LIB_FAST)
foreach lib $::env(MACRO_LIBS_FAST) {
    read_liberty -corner fast $lib
}
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The clock gates and multiplexers stand only where the RTL puts them.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# clock trees
# Liberty limits every pin to a fanout of 8, clock pins too, so leaf
# clusters hold 8 sinks. Buffers stand at most 100 um apart on the trunks
# that run from the multiplexers at the die centre to the group's flops.
# Each group clock below its multiplexer, and each gated clock below its
# gate, gets a tree of its own, balanced by level against its group.
# The tree builder moves and clones a clock gate whose sinks lie apart,
# unless it is fixed. The multiplexers stay at the die centre, where the
# floorplan puts them, and the test clock gates and the controller stay at
# the east edge, since the shift and capture clocks are defined on their
# outputs.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "test_clocks.*" [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

repair_clock_inverters
clock_tree_synthesis \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -root_buf sg13g2_buf_8 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 50 \
    -distance_between_buffers 100 \
    -dont_use_dummy_load \
    -repair_clock_nets

estimate_parasitics -placement
detailed_placement
write_db $build/4_1_tree.odb

