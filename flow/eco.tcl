set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# As after the tree, setup, slew and capacitance are repaired with the slow
# corner alone, and hold with both corners loaded, so that hold buffers
# stay off paths that would then miss setup at the slow corner.
set corner $::env(ECO_CORNER)
if {$corner eq "slow"} {
    read_db $build/5_route.odb
    read_liberty $::env(CELL_LIB)
    foreach lib $::env(MACRO_LIBS) {
        read_liberty $lib
    }
} else {
    read_db $build/5_2_setup.odb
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
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# extracted parasitics
# The kit's extraction rules are nominal, so both corners take the same
# parasitics.
proc extract {name} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    write_spef $name
    if {$::corner eq "slow"} {
        read_spef $name
    } else {
        read_spef -corner slow $name
        read_spef -corner fast $name
    }
}
extract $build/5_eco_${corner}_before.spef
puts "routed design ($corner)"
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance

# cells and their nets before the repair
proc cell_state {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isFiller]} {
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                lappend nets [$net getName]
            }
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $state
}
set before [cell_state]

# repair
remove_fillers
global_route -start_incremental
if {$corner eq "slow"} {
    repair_design
    repair_timing -setup -setup_margin 0.02 -repair_tns 100
} else {
    repair_timing -hold -hold_margin 0.02 -max_buffer_percent 10
}
detailed_placement

# Nets of every cell that was added, removed, resized or moved lose their
# wires, so that the router connects them again. Other wires stay.
set after [cell_state]
set touched [dict create]
dict for {name entry} $after {
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange $entry 0 2]} {
        foreach net [lindex $entry 3] {
            dict set touched $net 1
        }
    }
}
dict for {name entry} $before {
    if {![dict exists $after $name]} {
        foreach net [lindex $entry 3] {
            dict set touched $net 1
        }
    }
}
set rewired 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
    }
}
puts "[dict size $touched] nets touched, $rewired wires removed"
global_route -end_incremental

# route the changes
filler_placement $fill_cells
global_connect
detailed_route -output_drc $build/5_eco_${corner}_drc.rpt -verbose 1
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $build/5_eco_${corner}_drc.rpt -verbose 1
}
check_antennas
check_placement

# result
extract $build/5_eco_${corner}_after.spef
puts "after repair ($corner)"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build/[expr {$corner eq "slow" ? "5_2_setup.odb" : "5_eco.odb"}]
