# usage: tclsh tests/scan/cross_check.tcl NETLIST_TRACE DESCRIPTION

# Both folders hold chains.txt and flops.txt, one from the trace of the
# netlist (tests/scan/chains.tcl) and one from the hand-off description
# (tests/scan/description.tcl). Every chain must agree in group, ports,
# polarity, length and flop order.
set chain_count 16

proc read_folder {directory} {
    set chains {}
    foreach {name fields} {chains.txt 6 flops.txt 3} {
        set path [file join $directory $name]
        if {![file exists $path]} {
            puts "FAIL: no $path"
            exit 1
        }
        set stream [open $path]
        while {[gets $stream line] >= 0} {
            if {[regexp {^\s*(#.*)?$} $line]} {
                continue
            }
            set words [regexp -all -inline {\S+} $line]
            if {[llength $words] != $fields} {
                puts "FAIL: $path: line not understood: $line"
                exit 1
            }
            if {$name eq "chains.txt"} {
                lassign $words chain group length inverted scan_in scan_out
                dict set chains $chain header "group $group scan_in $scan_in scan_out $scan_out inverted $inverted length $length"
                dict set chains $chain flops {}
            } else {
                lassign $words chain position instance
                if {![dict exists $chains $chain]} {
                    puts "FAIL: $path: chain $chain is not in chains.txt"
                    exit 1
                }
                set flops [dict get $chains $chain flops]
                if {$position != [llength $flops]} {
                    puts "FAIL: $path: chain $chain position $position out of order"
                    exit 1
                }
                dict set chains $chain flops [lappend flops $instance]
            }
        }
        close $stream
    }
    return $chains
}

lassign $argv trace_directory description_directory
set trace [read_folder $trace_directory]
set description [read_folder $description_directory]

set failures 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![dict exists $trace $chain] || ![dict exists $description $chain]} {
        puts [format "chain %2d  FAIL: missing in the netlist trace or in the description" $chain]
        incr failures
        continue
    }
    set traced [dict get $trace $chain header]
    set described [dict get $description $chain header]
    set traced_flops [dict get $trace $chain flops]
    set described_flops [dict get $description $chain flops]
    set problems {}
    foreach {key value} $traced {
        if {[dict get $described $key] ne $value} {
            lappend problems "$key $value in the netlist, [dict get $described $key] in the description"
        }
    }
    set differ 0
    set position 0
    foreach traced_flop $traced_flops described_flop $described_flops {
        if {$traced_flop ne $described_flop} {
            if {!$differ} {
                set first "position $position holds $traced_flop in the netlist, $described_flop in the description"
            }
            incr differ
        }
        incr position
    }
    if {$differ} {
        lappend problems "$differ positions differ"
    }
    if {[llength $problems]} {
        puts [format "chain %2d  FAIL: %s" $chain [join $problems {, }]]
        if {$differ} {
            puts "  first difference at $first"
        }
        incr failures
    } else {
        puts [format "chain %2d  %s  same flops in the same order" $chain $traced]
    }
}

if {$failures} {
    puts "FAIL cross-check: $failures of $chain_count chains differ between $trace_directory and $description_directory"
    exit 1
}
puts "PASS cross-check: the description and the netlist trace agree in all $chain_count chains"
