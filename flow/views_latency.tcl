set corner $::env(CORNER)
set mode $::env(MODE)
set_thread_count $::env(THREADS)

# one corner and one mode a session
read_db $::env(DATABASE)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
# parasitics before and after the SDC, as sign-off reads them: the budgets
# pick their reference pins on the extracted clock arrival, and a set_load
# read after the parasitics reaches a net only once they are read again
read_spef $::env(SPEF)
read_sdc constraints/$mode.sdc
read_spef $::env(SPEF)

# port registers
# Fanout and fanin follow the enabled arcs only, so a port that the mode
# holds constant (test_mode, scan_en, scan_in in functional mode) reaches
# no register.
set registers [dict create]
foreach cell [all_registers -edge_triggered -cells] {
    dict set registers [get_full_name $cell] $cell
}
set port_registers [dict create]
foreach cell [concat \
    [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only -only_cells -trace_arcs enabled] \
    [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells -trace_arcs enabled]] {
    set name [get_full_name $cell]
    if {[dict exists $registers $name]} {
        dict set port_registers $name 1
    }
}

# clock pin arrivals
# A register's latency is taken midway between the early and the late
# arrival of its active clock edge, less the ideal edge time, which is how
# the port budgets' mean clock arrival counts it. The derates are 5% each
# way, so the midway figure is the tree's delay without variation.
proc active_edge {vertex} {
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "Reg Clk to Q"} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    return $active
}

proc latencies {vertex edge} {
    set found [dict create]
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
                continue
            }
            set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[sta::find_clock $clock] time $source_edge]]}]
            if {[dict exists $found $clock $side]} {
                set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
            }
            dict set found $clock $side $time
        }
        $paths finish
    }
    return $found
}

sta::worst_slack_cmd max
set all [dict create]
set ports [dict create]
set unread {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [active_edge $vertex]
    set name [get_full_name [$pin instance]]
    set at_port [dict exists $port_registers $name]
    if {$edge eq ""} {
        if {$at_port} {
            lappend unread "[get_full_name $pin] (no clock-to-output arc)"
        }
        continue
    }
    set found [latencies $vertex $edge]
    if {[dict size $found] == 0 && $at_port} {
        lappend unread "[get_full_name $pin] (no propagated clock arrival)"
    }
    dict for {clock sides} $found {
        if {![dict exists $sides min] || ![dict exists $sides max]} {
            lappend unread "[get_full_name $pin] ($clock has no early or late arrival)"
            continue
        }
        set latency [expr {([dict get $sides min] + [dict get $sides max]) / 2.0}]
        if {![get_property [$pin instance] is_memory]} {
            dict lappend all $clock $latency
        }
        if {$at_port} {
            dict lappend ports $clock $latency
        }
    }
}

# table rows
# The mean over every register leaves the SRAMs out, as the mean clock
# arrival of the port budgets does.
set failures {}
if {[llength $unread] > 0} {
    lappend failures "[llength $unread] port register clock pins without a readable arrival, first [lindex $unread 0]"
}
set rows {}
foreach clock $::env(CLOCKS) {
    if {[sta::find_clock $clock] eq "NULL"} {
        lappend failures "$clock is no clock of constraints/$mode.sdc"
        continue
    }
    if {![get_property [sta::find_clock $clock] is_propagated]} {
        lappend failures "$clock is not propagated"
        continue
    }
    if {![dict exists $ports $clock]} {
        lappend failures "$clock clocks no port register"
        continue
    }
    set values [dict get $ports $clock]
    if {![dict exists $all $clock]} {
        lappend failures "$clock clocks no flop"
        continue
    }
    set every [dict get $all $clock]
    lappend rows [format "%-12s %-5s %-8s %6d %7.3f %7.3f %7.3f %6d %7.3f" $clock $corner $mode [llength $values] \
        [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values] [llength $every] [expr {[tcl::mathop::+ {*}$every] / [llength $every]}]]
}
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
set stream [open $::env(OUTPUT) w]
puts $stream [join $rows "\n"]
close $stream
puts [join $rows "\n"]
