lassign $argv slow typ fast

# {pin related_pin timing_type table} -> values of the first row
proc arcs {file} {
    set arcs {}
    set pin ""
    set related ""
    set type ""
    set table ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[regexp {^pin\("?([^")]+)"?\)} $line -> pin]} {
            set table ""
        } elseif {[regexp {^bus\(} $line]} {
            set pin ""
            set table ""
        } elseif {[regexp {^timing\(\)} $line]} {
            set related ""
            set type ""
            set table ""
        } elseif {[regexp {^related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
        } elseif {[regexp {^timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
        } elseif {[regexp {^values\("([^"]*)"} $line -> values]} {
            if {$table ne ""} {
                dict set arcs [list $pin $related $type $table] [split [string map {" " ""} $values] ,]
            }
        } elseif {[regexp {^index_} $line]} {
        } elseif {[regexp {^(\w+)\(} $line -> group]} {
            set table [expr {$group in {cell_rise cell_fall rise_constraint fall_constraint} ? $group : ""}]
        }
    }
    close $channel
    return $arcs
}

proc select {arcs type} {
    return [dict filter $arcs script {key values} {expr {[lindex $key 2] eq $type}}]
}

proc count {arcs} {
    set keys {}
    foreach key [dict keys $arcs] {
        lappend keys [lrange $key 0 2]
    }
    return [llength [lsort -unique $keys]]
}

proc worst {arcs} {
    set found {}
    dict for {key values} $arcs {
        if {$found eq "" || [lindex $values 0] > [lindex [dict get $arcs $found] 0]} {
            set found $key
        }
    }
    return $found
}

set models [dict create slow [arcs $slow] typ [arcs $typ] fast [arcs $fast]]
dict for {view arcs} $models {
    if {![dict size [select $arcs rising_edge]] || ![dict size [select $arcs setup_rising]]} {
        puts "FAIL $view model has no clock-to-output or no setup arcs"
        exit 1
    }
}

# sanity figures
# The arcs are the slowest clock-to-output and the largest setup of the slow
# model, at the smallest load of their tables.
set output [worst [select [dict get $models slow] rising_edge]]
set input [worst [select [dict get $models slow] setup_rising]]
lassign $output output_pin output_clock
lassign $input input_pin input_clock
puts [format "%-5s %-28s %-28s %-10s %-5s %-5s" view "$output_clock to $output_pin" "setup $input_pin to $input_clock" "hold" arcs holds]
dict for {view arcs} $models {
    set hold [list $input_pin $input_clock hold_rising [lindex $input 3]]
    set held [expr {[dict exists $arcs $hold] ? [format "%.3f ns" [lindex [dict get $arcs $hold] 0]] : "none"}]
    set clock_to_output [expr {[dict exists $arcs $output] ? [format "%.3f ns" [lindex [dict get $arcs $output] 0]] : "none"}]
    set setup [expr {[dict exists $arcs $input] ? [format "%.3f ns" [lindex [dict get $arcs $input] 0]] : "none"}]
    puts [format "%-5s %-28s %-28s %-10s %-5d %-5d" $view $clock_to_output $setup $held \
        [count $arcs] [count [select $arcs hold_rising]]]
}

# corner order
# Every clock-to-output entry must fall from the slow to the typical and
# from the typical to the fast model. The first ten tables out of order are
# listed.
set failures 0
set compared 0
dict for {key slowest} [select [dict get $models slow] rising_edge] {
    foreach faster {typ fast} slower {slow typ} {
        set small_values [expr {[dict exists $models $faster $key] ? [dict get $models $faster $key] : {}}]
        set large_values [expr {[dict exists $models $slower $key] ? [dict get $models $slower $key] : {}}]
        set out 0
        foreach small $small_values large $large_values {
            incr compared
            if {![string is double -strict $small] || ![string is double -strict $large] || $small >= $large} {
                incr out
            }
        }
        if {!$out && ![llength $small_values]} {
            set out 1
        }
        if {$out && [incr failures] <= 10} {
            puts "FAIL $key: $faster [lindex $small_values 0] ns, $slower [lindex $large_values 0] ns, $out entries"
        }
    }
}
if {$failures || !$compared} {
    puts "FAIL corner order: $failures tables out of order, $compared clock-to-output entries compared"
    exit 1
}
puts "PASS corner order: $compared clock-to-output entries, slow > typ > fast"
