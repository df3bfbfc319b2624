set mode $::env(MODE)
set design $::env(DESIGN)
set_thread_count $::env(THREADS)

# one corner a session
# The mode SDC picks its reference pins at the corner that the session loads.
# With several corners loaded the timer mixes the generated clocks'
# latencies, so the fast corner is timed in a session of its own
# (ARRIVALS_OUT), which writes each referenced clock's register arrivals and
# the register that the mode SDC picks there; the slow session (ARRIVALS_IN)
# then names, for each clock, the register whose arrival is nearest that of
# the mode SDC's pick at both corners, early and late (the largest of the
# four distances is least), which is what the hand-off SDC check compares. Picked at the slow
# corner alone, the functional clock's register was 11.9 ps off the fast
# mean on the twelfth pass.
read_db $::env(DATABASE)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
# parasitics before and after the SDC, as sign-off reads them: the budgets
# pick their reference pins on the extracted clock arrival, and a set_load
# read after the parasitics reaches a net only once they are read again
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $::env(SPEF)
report_worst_slack -max
report_worst_slack -min

# {clock {pin {early late}}} and {clock pin}: each register's early and late
# rising clock arrival, where the clock reaches it upright, and the mode
# SDC's pick, at the session's one corner, for the clocks that the SDC names a reference pin
# for. A budget's hold check counts from the reference pin's early arrival
# and its setup check from the late one, so both are matched.
proc reference_clocks {} {
    set clocks {}
    foreach key [array names ::clock_arrival::chosen] {
        if {![regexp {^([^,]+),} $key -> clock]} { error "reference pin key '$key' names no clock" }
        lappend clocks $clock
    }
    if {![llength $clocks]} { error "the SDC names no reference pin" }
    return [lsort -unique $clocks]
}
proc arrivals {clocks} {
    set times {}
    set picks {}
    foreach clock $clocks {
        set keys [array names ::clock_arrival::chosen "$clock,*"]
        if {[llength $keys] != 1} { error "$clock: [llength $keys] reference pins picked, one expected" }
        dict set picks $clock [sta::get_full_name $::clock_arrival::chosen([lindex $keys 0])]
        lassign [::clock_arrival::measure $clock] name pins corner_means
        if {[dict size $corner_means] != 1} { error "$clock: [dict size $corner_means] corners loaded, one expected" }
        dict for {pin corners} $pins {
            set vertex [lindex [$pin vertices] 0]
            set sides {}
            foreach side {min max} {
                dict for {key time} [::clock_arrival::edges $vertex rise $side] {
                    if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} { lappend sides $time }
                }
            }
            if {[llength $sides] != 2} continue
            dict set times $clock [sta::get_full_name $pin] $sides
        }
        if {![dict exists $times $clock [dict get $picks $clock]]} { error "$clock: no arrival at its pick [dict get $picks $clock]" }
    }
    return [list $times $picks]
}

if {[info exists ::env(ARRIVALS_OUT)]} {
    lassign [arrivals [reference_clocks]] times picks
    set out [open $::env(ARRIVALS_OUT).new w]
    dict for {clock pins} $times {
        puts $out [list pick $clock [dict get $picks $clock]]
        dict for {pin time} $pins { puts $out [list arrival $clock $pin $time] }
    }
    close $out
    file rename -force $::env(ARRIVALS_OUT).new $::env(ARRIVALS_OUT)
    puts "arrivals: [dict size $times] clocks in $::env(ARRIVALS_OUT)"
    exit
}

# the other corner's arrivals
set fast_times {}
set fast_picks {}
set in [open $::env(ARRIVALS_IN) r]
while {[gets $in line] >= 0} {
    switch -- [lindex $line 0] {
        pick { dict set fast_picks [lindex $line 1] [lindex $line 2] }
        arrival { dict set fast_times [lindex $line 1] [lindex $line 2] [lindex $line 3] }
        default { error "$::env(ARRIVALS_IN): unparsed line '$line'" }
    }
}
close $in

# the register nearest the mode SDC's pick at both corners
set picked {}
lassign [arrivals [reference_clocks]] slow_times slow_picks
foreach clock [reference_clocks] {
    if {![dict exists $fast_picks $clock] || ![dict exists $fast_times $clock]} { error "$::env(ARRIVALS_IN) has no arrivals of $clock" }
    set slow_pick [dict get $slow_picks $clock]
    set fast_pick [dict get $fast_picks $clock]
    set slow_target [dict get $slow_times $clock $slow_pick]
    set fast_target [dict get $fast_times $clock $fast_pick]
    set ranked {}
    dict for {pin slow} [dict get $slow_times $clock] {
        if {![dict exists $fast_times $clock $pin]} continue
        set fast [dict get $fast_times $clock $pin]
        set offs {}
        foreach time [concat $slow $fast] target [concat $slow_target $fast_target] { lappend offs [expr {$time - $target}] }
        set off [tcl::mathfunc::max {*}[lmap value $offs { expr {abs($value)} }]]
        lappend ranked [list $off $pin $offs]
    }
    if {![llength $ranked]} { error "$clock: no register has an arrival at both corners" }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off pin offs
    dict set picked $clock $pin
    puts [format "reference pin of %s: %s, early and late %.1f and %.1f ps from the mode SDC's pick at the slow corner (%s), %.1f and %.1f ps at the fast (%s)" \
        $clock $pin {*}[lmap value [lrange $offs 0 1] { expr {1e12 * $value} }] $slow_pick {*}[lmap value [lrange $offs 2 3] { expr {1e12 * $value} }] $fast_pick]
}

set written $::env(VIEWS_WORK)/written_$mode.sdc
write_sdc -no_timestamp -digits 6 $written

# plain SDC
# write_sdc names a clock bare in set_clock_uncertainty, which another timer
# can take for the port of the same name, so the clock is named by
# get_clocks. Its ruled comment lines give way to the file's own head.
set commands {
    current_design set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path set_load set_driving_cell
    set_input_transition set_case_analysis set_disable_timing set_timing_derate set_max_transition
    set_max_capacitance set_max_fanout
}
set in [open $written r]
set lines {}
set command ""
while {[gets $in line] >= 0} {
    if {$command eq "" && [string match "#*" $line]} {
        continue
    }
    append command $line "\n"
    if {[string index $line end] eq "\\" || ![info complete $command]} {
        continue
    }
    set name [lindex [regexp -inline {^\s*([^\s\\]+)} $command] 1]
    if {$name ni $commands} {
        error "$written: '$name' is not among the SDC commands of the hand-off"
    }
    if {[regexp {(^|[\s\[;])(source|proc)\s} $command] || [string match "*/opt/signoff*" $command]} {
        error "$written: [string trim $command]"
    }
    regsub {^(set_clock_(uncertainty|latency|transition) .*) ([^\s\[\]]+)\n$} $command "\\1 \[get_clocks {\\3}\]\n" command
    # the reference pin that both corners agree on
    if {[string match "*-reference_pin*" $command]} {
        if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\].*\-reference_pin \[get_pins \{([^\}]+)\}\]} $command -> clock pin]
            || ![dict exists $picked $clock]} {
            error "$written: unparsed reference pin in '[string trim $command]'"
        }
        regexp -indices {\-reference_pin \[get_pins \{([^\}]+)\}\]} $command -> span
        set command [string replace $command {*}$span [dict get $picked $clock]]
    }
    lappend lines [string trimright $command "\n"]
    set command ""
}
close $in
if {$command ne ""} {
    error "$written: unfinished command at the end"
}

set references [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} [join $lines "\n"]]]
if {[llength $references] != [dict size $picked]} {
    error "$written: [llength $references] reference pins for [dict size $picked] clocks"
}
set out [open $::env(VIEWS_DIR)/${design}_$mode.sdc w]
puts $out "# written by flow/views_sdc.tcl (OpenSTA write_sdc) from constraints/$mode.sdc on the final layout, slow corner"
puts $out "# port budgets count from the clock pin named by -reference_pin, the register whose early and late clock arrivals are nearest, at the slow and at the fast corner, those of the register nearest the clock's mean register arrival at that corner"
puts $out "set_units -time ns -capacitance pF"
puts $out [join $lines "\n"]
close $out

foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> pin
    puts "reference pin: $pin"
}
puts "hand-off constraints: [llength $lines] commands in $::env(VIEWS_DIR)/${design}_$mode.sdc"
