set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build/5_fix.odb
global_connect
check_placement

# Every port's net carries the port's name. The ECO's output port buffers
# leave the port on the buffer's new net and the old net, named like the
# port, on the driver; the netlist writer then joins the two names, and
# on the fourth pass the sign-off found 37 outputs driven twice and looped
# through their buffers. Renaming changes no connection or wire.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getName] eq $name} {
        continue
    }
    set other [$block findNet $name]
    if {$other ne "NULL"} {
        set inner "${name}_int"
        if {[$block findNet $inner] ne "NULL" || ![$other rename $inner]} {
            error "cannot rename net $name to $inner"
        }
    }
    if {![$net rename $name]} {
        error "cannot rename net [$net getName] to $name"
    }
    incr renamed
}
puts "$renamed port nets renamed after their ports"
foreach bterm [$block getBTerms] {
    if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getName] ne [$bterm getName]} {
        error "port [$bterm getName] still on net [[$bterm getNet] getName]"
    }
}

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/6_final.v

# extraction at the slow corner
# Extraction comes before the platform's RC settings, so that cuts keep the
# LEF's resistance.
source flow/extract.tcl
extract_corners $build/6_final slow 0 0

# extracted timing of functional mode at the slow corner, kit Liberty
# The slow corner alone: with both corners in one session the timer mixes
# their latencies up to the test clock gates. The functional SDC is
# sign-off's main mode; the flow SDC reads the same budgets and exceptions
# (constraints/common.sdc). The parasitics are read before and after the
# SDC, as sign-off reads them, so that the port budgets pick their
# reference pins on the extracted clock arrival.
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_spef $build/6_final_slow.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $build/6_final_slow.spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
