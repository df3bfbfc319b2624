set_thread_count 2

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "shift"}]
set limit [expr {[info exists ::env(SKEW_LIMIT_NS)] ? $::env(SKEW_LIMIT_NS) : 0.6}]

set failures 0
proc result {status item text} {
    puts [format "%-4s %-22s %s" $status $item $text]
    if {$status ne "PASS"} {
        incr ::failures
    }
}

# one corner a session
# With several corners loaded, a generated clock's latency mixes them, so
# each corner is timed in a session of its own.
set views {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
if {![dict exists $views $corner]} {
    error "CORNER must be slow or fast, not $corner"
}
lassign [dict get $views $corner] cell_view macro_view

read_db $::env(DATABASE)
set block [ord::get_db_block]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
set macro_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $macro_masters [$master getName]] < 0} {
        lappend macro_masters [$master getName]
        read_liberty $kit/sg13g2_sram/lib/[$master getName]_$macro_view.lib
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

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
puts "mode $mode, corner $cell_view, parasitics $parasitics"

# clock buffers
# Without a tree the propagated arrivals describe unbuffered nets and mean
# nothing, so the check fails rather than report them.
set buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
        incr buffers
    }
}
if {$buffers == 0} {
    result FAIL "clock tree" "no clock tree buffers in $::env(DATABASE)"
} else {
    puts "clock tree buffers: $buffers"
}

# arrivals per clock pin
# Each register's rising clock pin gets its early and late arrival from the
# rising edge of the clock source, less the ideal edge time, so the figure
# is the latency including the test clock gates. report_clock_skew is not
# used, because it adds the clock uncertainty and takes the clock pins of
# the clock gates, which sit higher in the tree than any flop.
sta::worst_slack_cmd max
set arrivals [dict create]
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$pin instance]
    set kind [expr {[get_property $inst is_memory] ? "sram" : "flop"}]
    set vertex [lindex [$pin vertices] 0]
    set found [dict create]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
                continue
            }
            set latency [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[sta::find_clock $clock] time rise]]}]
            if {![dict exists $found $clock $side]} {
                dict set found $clock $side $latency
            } else {
                dict set found $clock $side [tcl::mathfunc::$side [dict get $found $clock $side] $latency]
            }
        }
        $paths finish
    }
    if {[dict size $found] == 0} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    dict for {clock sides} $found {
        if {![dict exists $sides min] || ![dict exists $sides max]} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        dict lappend arrivals $clock [list $kind [get_full_name $pin] [dict get $sides min] [dict get $sides max]]
    }
}

# latency of every clock
puts "\nlatency at the registers (late arrival, ns)"
puts [format "%-12s %-5s %6s %7s %7s %7s" clock kind pins min mean max]
foreach clock [lsort [dict keys $arrivals]] {
    foreach kind {flop sram} {
        set late {}
        foreach entry [dict get $arrivals $clock] {
            if {[lindex $entry 0] eq $kind} {
                lappend late [lindex $entry 3]
            }
        }
        if {[llength $late] == 0} {
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
        puts [format "%-12s %-5s %6d %7.3f %7.3f %7.3f" $clock $kind [llength $late] \
            [tcl::mathfunc::min {*}$late] $mean [tcl::mathfunc::max {*}$late]]
    }
}
puts ""

# skew within each shift group
# The spread is taken over early arrivals and over late arrivals apart,
# because mixing them would count the 5% derates of the shared tree as skew.
if {$mode eq "shift"} {
    if {[llength $unclocked] > 0} {
        result FAIL "clocked flops" "[llength $unclocked] register clock pins see no rising clock edge, first [lindex $unclocked 0]"
    }
    foreach group {0 1 2 3} {
        set clock shift_clk$group
        set flops {}
        if {[dict exists $arrivals $clock]} {
            foreach entry [dict get $arrivals $clock] {
                if {[lindex $entry 0] eq "flop"} {
                    lappend flops $entry
                }
            }
        }
        if {[llength $flops] == 0} {
            result FAIL "skew $clock" "no flop is clocked by $clock"
            continue
        }
        set worst 0.0
        set detail {}
        foreach index {2 3} side {early late} {
            set sorted [lsort -real -index $index $flops]
            set first [lindex $sorted 0]
            set last [lindex $sorted end]
            set spread [expr {[lindex $last $index] - [lindex $first $index]}]
            lappend detail [format "%s %.3f" $side $spread]
            if {$spread >= $worst} {
                set worst $spread
                set ends [format "%s %.3f to %s %.3f" [lindex $first 1] [lindex $first $index] [lindex $last 1] [lindex $last $index]]
            }
        }
        set status [expr {$worst <= $limit ? "PASS" : "FAIL"}]
        result $status "skew $clock" [format "%.3f ns (limit %.3f) over %d flops, %s; %s" \
            $worst $limit [llength $flops] [join $detail ", "] $ends]

        # late arrivals by unit
        set units [dict create]
        foreach entry $flops {
            dict lappend units [lindex [split [lindex $entry 1] .] 0] [lindex $entry 3]
        }
        foreach unit [lsort [dict keys $units]] {
            set late [dict get $units $unit]
            puts [format "     %-20s %5d flops %7.3f to %7.3f ns" $unit [llength $late] \
                [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
        }
    }
}

if {$failures > 0} {
    puts "clock skew: $failures failed ($mode, $cell_view)"
    exit 1
}
puts "clock skew: passed ($mode, $cell_view)"
