set limit [expr {[info exists ::env(HOLD_LIMIT_PCT)] ? $::env(HOLD_LIMIT_PCT) : 10.0}]

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# hold buffers against the standard cells
# repair_timing -hold names its buffers hold1, hold2 and so on, the ECO its
# scan input cells eco_<session>_scan_<n> and the touch-up its delay cells
# touch_<session>_<n> (its touch_skew_delay cells are clock buffers). Fill
# and decap cells (CORE SPACER) and the SRAMs are left out of the cell area.
set cell_area 0.0
set cells 0
set hold_area 0.0
set hold_cells [dict create]
set strangers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {^(hold|eco_[a-z_]+_scan_|touch_(func|shift|capture)_)} [$inst getName]]} {
        if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
            lappend strangers "[$inst getName] ([$master getName])"
            continue
        }
        set hold_area [expr {$hold_area + $area}]
        dict incr hold_cells [$master getName]
    }
}

set hold_count [tcl::mathop::+ 0 {*}[dict values $hold_cells]]
puts [format "standard cells: %d, %.1f um2 (no fill, decap or SRAM)" $cells $cell_area]
puts [format "hold buffers:   %d, %.1f um2" $hold_count $hold_area]
dict for {name count} $hold_cells {
    puts [format "  %-22s %6d" $name $count]
}

# An instance under the hold prefix that is no buffer or delay cell would
# mean the prefix no longer marks the repair's buffers, so the figure fails.
set failed 0
if {[llength $strangers] > 0} {
    puts "FAIL hold buffers: [llength $strangers] instances named hold* are no buffer or delay cell, first [lindex $strangers 0]"
    set failed 1
}
if {$cells == 0} {
    puts "FAIL hold buffers: no standard cells in $::env(DATABASE)"
    exit 1
}
set ratio [expr {100.0 * $hold_area / $cell_area}]
set status [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
puts [format "%s hold buffers: %.2f%% of the cell area (limit %.2f%%)" $status $ratio $limit]
if {$status eq "FAIL" || $failed} {
    exit 1
}
