set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# functional mode at the slow corner with sign-off's Liberty
# Sign-off times the standard cells with the platform's copy of the slow
# library, an earlier revision than the kit's, which the flow closes
# against. On the ninth pass's layout, with sign-off's parasitics, the two
# gave +0.223 and +0.014 ns of setup. This report reads the final stage's
# extraction with that library, so that its worst path can be set beside
# sign-off's.
read_liberty $::env(SIGNOFF_CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $build/6_final.odb
read_spef $build/6_final_slow.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $build/6_final_slow.spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
