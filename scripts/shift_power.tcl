set_thread_count 2

set output $::env(SHIFT_POWER)

# typical corner, as for the workload's power
read_db $::env(DATABASE)
set block [ord::get_db_block]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $macro_masters [$master getName]] < 0} {
        lappend macro_masters [$master getName]
        read_liberty $kit/sg13g2_sram/lib/[$master getName]_typ_1p20V_25C.lib
    }
}

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted ($::env(SPEF))"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Clocks are propagated only once the database holds a tree. An unbuffered
# clock net propagated before that has slews of nanoseconds, which would
# inflate the internal power of every flop.
set buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        incr buffers
    }
}
set ::clock_tree_built [expr {$buffers > 0}]
read_sdc constraints/shift.sdc
puts "shift power: typical corner, parasitics $parasitics, clocks [expr {$::clock_tree_built ? "propagated" : "ideal (no tree yet)"}]"

# activity of a shift with random data
# Every scan flop is clocked at 50 MHz by its group's shift clock, and its Q
# changes with probability 0.5 at each shift, so Q gets 0.5 transitions per
# shift clock period with a duty of 0.5. The timer carries that activity
# through the functional logic behind each flop. The tester holds the
# functional inputs, so inputs get no activity except the scan inputs,
# which carry random data too. The test clock controller's own flops keep
# the activity that the timer derives for them.
#
# The activity is given as a density per ns. set_power_activity -activity
# divides by the period of the fastest clock (test_clk) even when -clock
# names another, which would count four times the shifts.
set_power_activity -input -density 0.0
set groups [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_memory]} {
        continue
    }
    set clocks {}
    foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
    }
    if {[llength $clocks] != 1} {
        error "[get_full_name $pin] is clocked by [llength $clocks] clocks in shift mode: $clocks"
    }
    set clock [lindex $clocks 0]
    if {![regexp {^shift_clk[0-3]$} $clock]} {
        continue
    }
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    if {[llength $outputs] != 1} {
        error "[get_full_name $inst] has [llength $outputs] outputs, not one Q"
    }
    dict lappend groups $clock [lindex $outputs 0]
}
foreach group {0 1 2 3} {
    if {![dict exists $groups shift_clk$group]} {
        error "no scan flop is clocked by shift_clk$group"
    }
    set pins [dict get $groups shift_clk$group]
    set density [expr {0.5 / [get_property [get_clocks shift_clk$group] period]}]
    set_power_activity -pins $pins -density $density -duty 0.5
    set_power_activity -input_ports [get_ports [list "scan_in\[[expr {4 * $group}]\]" "scan_in\[[expr {4 * $group + 1}]\]" \
        "scan_in\[[expr {4 * $group + 2}]\]" "scan_in\[[expr {4 * $group + 3}]\]"]] -density $density -duty 0.5
    puts [format "shift_clk%d: %d scan flops, Q at %.4f transitions a ns" $group [llength $pins] $density]
}

report_power

# power per instance, in watts at 1 times the shift power, by database name
set scene [sta::cmd_scene]
set stream [open $output w]
puts $stream "instance\ttotal_w"
set total 0.0
set count 0
foreach inst [get_cells *] {
    set power [lindex [sta::instance_power $inst $scene] 3]
    if {![string is double -strict $power] || $power != $power} {
        error "no power for [get_full_name $inst]: $power"
    }
    puts $stream "[[sta::sta_to_db_inst $inst] getName]\t$power"
    set total [expr {$total + $power}]
    incr count
}
close $stream
puts [format "shift power: %.2f mW over %d instances, written to %s" [expr {1000.0 * $total}] $count $output]
