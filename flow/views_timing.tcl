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
# parasitics before and after the SDC, as sign-off reads them: the budgets
# pick their reference pins on the extracted clock arrival, and a set_load
# read after the parasitics reaches a net only once they are read again
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        error "clock [get_property $clock name] is not propagated"
    }
}

# sign-off's parasitics of this corner
read_spef $::env(SPEF)
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEWS_DIR)/${design}_$corner.lib

# The model names the standard-cell Liberty that it was timed with, in the
# library's comment, since the kit's revision and sign-off's differ in the
# cells' input capacitance.
source flow/liberty_revision.tcl
set cell_lib [lindex $::env(LIBS) 0]
if {![string match "*sg13g2_stdcell_*" $cell_lib]} {
    error "the first Liberty of LIBS is not the standard cells': $cell_lib"
}
set statement "timed with the standard-cell Liberty [file tail $cell_lib], revision [liberty_revision $cell_lib], and the memories' Liberty of the kit"
set model $::env(VIEWS_DIR)/${design}_$corner.lib
set in [open $model r]
set text [read $in]
close $in
if {![regsub {comment(\s*):\s*"";} $text "comment\\1: \"$statement\";" text]} {
    error "$model: no empty comment in the library header"
}
set out [open $model w]
puts -nonewline $out $text
close $out
puts "model: $statement"
