set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build/4_1_tree.odb
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

# the clock multiplexer above a register and the unit clock gate between
# them, if any, through the tree's buffers
proc clock_sources {inst} {
    set gate NULL
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return [list NULL $gate]
        }
        set master [[$driver getMaster] getName]
        if {[string match "sg13g2_buf_*" $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match "sg13g2_*lgcp*" $master] && ![string match "test_clocks.*" [$driver getName]]} {
            if {$gate eq "NULL"} {
                set gate $driver
            }
            set net [[$driver findITerm CLK] getNet]
        } else {
            return [list $driver $gate]
        }
    }
    return [list NULL $gate]
}

proc arrival {pin_name} {
    return [get_property [sta::find_pin $pin_name] arrival_max_rise]
}

# scan flops by the multiplexer that clocks them, and by their gate
proc flops_by_source {} {
    set found [dict create]
    foreach inst [$::block getInsts] {
        if {![string match "sg13g2_sdfrbpq_*" [[$inst getMaster] getName]]} {
            continue
        }
        lassign [clock_sources $inst] source gate
        if {$source ne "NULL"} {
            dict lappend found [$source getName] $inst
            if {$gate ne "NULL"} {
                dict lappend ::gated [$source getName] $gate
                dict lappend ::gate_flops [$gate getName] $inst
            }
        }
    }
    return $found
}

# buffers ahead of an input pin
proc delay_input {inst pin count} {
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set input [$inst findITerm $pin]
        set feed [$input getNet]
        set name "clock_delay_$::delay_index"
        incr ::delay_index
        set net [odb::dbNet_create $::block "${name}_net"]
        set buffer [odb::dbInst_create $::block $::buffer_master $name]
        $input disconnect
        [$buffer findITerm A] connect $feed
        [$buffer findITerm X] connect $net
        $input connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
}

proc spread {flops} {
    set arrivals {}
    foreach inst $flops {
        lappend arrivals [arrival "[$inst getName]/CLK"]
    }
    set arrivals [lsort -real $arrivals]
    set sum 0.0
    foreach value $arrivals {
        set sum [expr {$sum + $value}]
    }
    return [list [lindex $arrivals 0] [expr {$sum / [llength $arrivals]}] [lindex $arrivals end]]
}

# AHB slave in test mode
# The AHB slave's flops join group 0 in test mode through the hclk
# multiplexer at the west edge, whose tree is much shorter than group 0's
# tree below the multiplexer at the die centre. Buffers on the
# multiplexer's test input make up the difference, so that they delay only
# the test clock.
set delay_index 0
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set group_mux [$block findInst {test_clocks.group\[0\].clock_select.mux}]
set ahb_mux [$block findInst test_clocks.ahb_clock_select.mux]
set gated [dict create]
set gate_flops [dict create]
set sources [flops_by_source]
set group_flops [dict get $sources [$group_mux getName]]
set ahb_flops [dict get $sources [$ahb_mux getName]]

set inserted 0
set step 0.1
for {set round 0} {$round < 10} {incr round} {
    set shortfall [expr {[lindex [spread $group_flops] 1] - [lindex [spread $ahb_flops] 1]}]
    if {$round == 0} {
        puts [format "AHB flops %.3f ns ahead of group 0 in shift mode" $shortfall]
    } elseif {$added > 0} {
        set step [expr {max(0.02, ($previous - $shortfall) / $added)}]
    }
    set added [expr {$round == 0 ? 1 : int($shortfall / $step)}]
    if {$shortfall < $step / 2.0 || $added < 1} {
        break
    }
    set previous $shortfall
    delay_input $ahb_mux A1 $added
    incr inserted $added
    estimate_parasitics -placement
}
puts [format "AHB test clock: %d buffers, AHB flops %.3f ns ahead of group 0" $inserted $shortfall]

# early branches
# The tree builder balances a gated branch against the rest of its group
# only coarsely, so each group is trimmed from below in rounds of one
# buffer. A gate whose flops arrive on average more than 0.15 ns before the
# group's ungated flops gets a buffer ahead of its clock pin, which also
# gives its enable more time. Then a leaf driver whose earliest flop is
# more than 0.4 ns before the group's latest flop gets one ahead of its
# input. A branch whose latest flop is within 0.15 ns of the group's latest
# gets none, so the latest arrival does not move.
proc group_flops {} {
    set ::gated [dict create]
    set ::gate_flops [dict create]
    set sources [flops_by_source]
    set groups {}
    foreach group {0 1 2 3} {
        set mux [$::block findInst "test_clocks.group\\\[$group\\\].clock_select.mux"]
        set flops [dict get $sources [$mux getName]]
        set gates [expr {[dict exists $::gated [$mux getName]] ? [lsort -unique [dict get $::gated [$mux getName]]] : {}}]
        if {$group == 0} {
            lappend flops {*}[dict get $sources [$::ahb_mux getName]]
        }
        lappend groups [list $flops $gates]
    }
    return $groups
}

for {set round 0} {$round < 12} {incr round} {
    set added 0
    foreach group {0 1 2 3} entry [group_flops] {
        lassign $entry flops gates
        set group_latest [lindex [spread $flops] 2]
        set gated_flops [dict create]
        foreach gate $gates {
            foreach inst [dict get $gate_flops [$gate getName]] {
                dict set gated_flops $inst 1
            }
        }
        set ungated {}
        foreach inst $flops {
            if {![dict exists $gated_flops $inst]} {
                lappend ungated $inst
            }
        }
        set target [lindex [spread $ungated] 1]
        set moved [dict create]
        foreach gate $gates {
            set branch [dict get $gate_flops [$gate getName]]
            lassign [spread $branch] earliest mean latest
            if {$mean < $target - 0.15 && $latest < $group_latest - 0.15} {
                delay_input $gate CLK 1
                foreach inst $branch {
                    dict set moved $inst 1
                }
                incr added
            }
        }
        set leaves [dict create]
        foreach inst $flops {
            if {[dict exists $moved $inst]} {
                continue
            }
            foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict lappend leaves [[$iterm getInst] getName] $inst
                }
            }
        }
        dict for {driver_name branch} $leaves {
            lassign [spread $branch] earliest mean latest
            set driver [$block findInst $driver_name]
            if {$earliest > $group_latest - 0.4 || $latest > $group_latest - 0.15
                || [string match "sg13g2_mux*" [[$driver getMaster] getName]]} {
                continue
            }
            delay_input $driver [expr {[string match "sg13g2_*lgcp*" [[$driver getMaster] getName]] ? "CLK" : "A"}] 1
            incr added
        }
    }
    puts "trim round $round: $added buffers"
    if {$added == 0} {
        break
    }
    estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# skew within each group in shift mode
set gated [dict create]
set gate_flops [dict create]
set sources [flops_by_source]
foreach group {0 1 2 3} {
    set flops [dict get $sources [[$block findInst "test_clocks.group\\\[$group\\\].clock_select.mux"] getName]]
    if {$group == 0} {
        set flops [concat $flops [dict get $sources [$ahb_mux getName]]]
    }
    lassign [spread $flops] earliest mean latest
    puts [format "shift_clk%d: %d flops, arrival %.3f to %.3f ns, mean %.3f, skew %.3f ns" \
        $group [llength $flops] $earliest $latest $mean [expr {$latest - $earliest}]]
}

global_connect
write_db $build/4_2_balance.odb
