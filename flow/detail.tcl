set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build/5_1_grt.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Fill goes in before detailed routing, so that the router sees it. The
# kit's decap cells break Metal1 spacing and are not used.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# detailed route
detailed_route -output_drc $build/5_route_drc.rpt -verbose 1

# antennas
# Routed wires can break the ratio where the global routes did not. Each
# round puts diodes on what is left and routes again.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $build/5_route_drc.rpt -verbose 1
}
check_antennas

write_db $build/5_route.odb
