set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Route of the ECO, as the route stages do it: global route with the same
# layers and adjustments, antenna diodes, fill, detailed route and antenna
# rounds. The detailed router cannot read back some of its own wires
# (off-grid jogs at memory and port pins: DRT-1010, unsupported
# non-orthogonal wire, on 99 nets of the third pass that the ECO had not
# touched), so every signal wire goes and the whole design is routed again.
# Keeping the wires of the nets that the sessions left alone was tried on
# the fifth pass: 2,119 untouched nets then had such wires (the sessions'
# extraction stores wires in another order), and with those unrouted too
# the router stopped at its first pass with DRT-1231 (no access point) on
# the scan inputs of three registers whose nets the sessions had changed
# (Routing run record, "ECO route keeping the untouched nets' wires").
set prefix 5_eco
read_db $build/${prefix}_func.odb
define_corners slow fast
read_liberty -corner slow $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner slow $lib
}
read_liberty -corner fast $::env(CELL_LIB_FAST)
foreach lib $::env(MACRO_LIBS_FAST) {
    read_liberty -corner fast $lib
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
}
puts "$removed wires removed"

global_route -congestion_iterations 100 -congestion_report_file $build/${prefix}_congestion.rpt -verbose
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_antennas

filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $build/${prefix}_drc.rpt -verbose 1

# antennas, as in the route stage
for {set pass 1} {$pass <= 3 && [check_antennas] > 0} {incr pass} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $build/${prefix}_drc.rpt -verbose 1
}
check_antennas
check_placement
write_db $build/$prefix.odb

# extracted timing of functional mode at both corners
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/extract.tcl
extract_corners $build/${prefix}_after {slow fast}
puts "after the ECO route (func)"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
