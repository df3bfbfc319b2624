set mode $::env(MODE)
set design $::env(DESIGN)
set_thread_count $::env(THREADS)

# slow corner only
# The reference pins are chosen at the corner that the session loads. With
# several corners loaded the timer mixes the generated clocks' latencies.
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
    lappend lines [string trimright $command "\n"]
    set command ""
}
close $in
if {$command ne ""} {
    error "$written: unfinished command at the end"
}

set references [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} [join $lines "\n"]]]
set out [open $::env(VIEWS_DIR)/${design}_$mode.sdc w]
puts $out "# written by flow/views_sdc.tcl (OpenSTA write_sdc) from constraints/$mode.sdc on the final layout, slow corner"
puts $out "# port budgets count from the clock pin named by -reference_pin, a register whose clock arrival is that clock's mean register arrival"
puts $out "set_units -time ns -capacitance pF"
puts $out [join $lines "\n"]
close $out

foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> pin
    puts "reference pin: $pin"
}
puts "hand-off constraints: [llength $lines] commands in $::env(VIEWS_DIR)/${design}_$mode.sdc"
