# Timing of the final database with the kit's own standard-cell and memory
# Liberty, on sign-off's extraction, in one mode at one corner a session.
# Sign-off times the standard cells with the platform's copy of the
# Liberty, an earlier revision; the kit's revision is the one that the flow,
# the hand-off timing models and a chip team timing the block flat read.
# The two differ mostly in the input capacitance of the cells: the kit's
# revision gives each input a range, whose low end loads the early paths
# and whose high end the late ones (Sign-off run record, "Twelfth pass").
#
# Setup and hold are each reported with the worst path and the count of
# endpoints under 0.03 ns; a negative slack, or a section that the session
# does not print, fails.
set_thread_count 1

set corner $::env(CORNER)
set mode $::env(MODE)
set margin 0.03

set failures 0
proc result {status item text} {
    puts [format "%-4s %-26s %s" $status $item $text]
    if {$status ne "PASS" && $status ne "NOTE"} {
        incr ::failures
    }
}

set views {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
if {![dict exists $views $corner]} {
    error "CORNER must be slow or fast, not $corner"
}
if {[lsearch {func shift capture} $mode] < 0} {
    error "MODE must be func, shift or capture, not $mode"
}
lassign [dict get $views $corner] cell_view macro_view

source flow/liberty_revision.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
read_liberty $cell_lib
set macro_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $macro_masters [$master getName]] < 0} {
        lappend macro_masters [$master getName]
        read_liberty $kit/sg13g2_sram/lib/[$master getName]_$macro_view.lib
    }
}
if {![llength $macro_masters]} {
    result FAIL "memories" "no memory in $::env(DATABASE)"
}
puts "standard cells: kit's Liberty, revision [liberty_revision $cell_lib] ($cell_lib)"

# parasitics before and after the SDC, as sign-off reads them
if {![file exists $::env(SPEF)]} {
    result FAIL "parasitics" "$::env(SPEF) is missing"
    exit 1
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $::env(SPEF)
puts "mode $mode, corner $cell_view, parasitics $::env(SPEF)"

# The path objects are read out before report_checks, which frees them.
foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
    set thin {}
    foreach p [lrange $paths 0 19] {
        lappend thin [format "  %8.4f %s" [get_property $p slack] [get_full_name [get_property $p endpoint]]]
    }
    set count [llength $paths]
    set worst [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {![llength $worst]} {
        result FAIL "$check" "no constrained path"
        continue
    }
    set path [lindex $worst 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e3} {
        result FAIL "$check" "no slack on the worst path"
        continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set text [format "worst %.4f ns, %s to %s; %d endpoints under %.2f ns" $slack $start $end $count $margin]
    if {$slack < 0} {
        result FAIL "$check" $text
    } else {
        result PASS "$check" $text
    }
    puts [format "kit timing: %s %s %s %.4f" $mode $corner $check $slack]
    puts [join $thin \n]
    report_checks -path_delay $side -format full_clock_expanded -fields {cap slew} -digits 4
}
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# A failed check ends the session normally; the make rule reads this line.
if {$failures} {
    puts "kit timing: $mode $corner failed ($failures)"
    exit 0
}
puts "kit timing: $mode $corner passed"
