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

source flow/clock_procs.tcl

set delay_prefix clock_delay
set delay_index 0
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set ahb_mux [$block findInst test_clocks.ahb_clock_select.mux]
for {set group 0} {$group < 4} {incr group} {
    set mux($group) [$block findInst "test_clocks.group\\\[$group\\\].clock_select.mux"]
}
set gated [dict create]
set gate_flops [dict create]
set sources [flops_by_source]
for {set group 0} {$group < 4} {incr group} {
    set flops($group) [dict get $sources [$mux($group) getName]]
}
set ahb_flops [dict get $sources [$ahb_mux getName]]

# spread leaves
# Leaves that span more than 400 um or stand more than 200 um from their
# driver are split into clusters of at most 100 um before anything is
# measured, so that the balance below sees them as they will be routed.
# The tree's own leaves span up to 300 um (its clusters are meant to be
# 50 um across): splitting every leaf over 120 um took 1,104 buffers on
# 431 leaves of the fourth pass's tree.
split_spread_leaves 400 200 100 8 sg13g2_buf_4
detailed_placement
estimate_parasitics -placement

# far branches
# A tree buffer fed from more than 300 um away is fed from a nearer net of
# the same clock, within 200 um, that arrives no later and at most 0.2 ns
# earlier.
reparent_far_branches 300 200 8 0.2
detailed_placement
estimate_parasitics -placement

# memories
# The tree builder pads each memory's clock to its group's latency or
# beyond, which costs the read path setup and the memory's inputs hold
# (0.84 ns of hold time at the slow corner). Each memory's clock pin moves
# up its chain of tree buffers to the first net that arrives 0.5 ns or more
# before the mean of its group's flops, and buffers left without a load go.
set macro_moves {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm A_CLK]
    set net [$clock_pin getNet]
    set group -1
    set walk $net
    set chain {}
    while {$walk ne "NULL"} {
        set driver [driver_of $walk]
        if {$driver eq "NULL"} {
            break
        }
        set source [$driver getInst]
        lappend chain [list $walk [arrival "[$source getName]/[[$driver getMTerm] getName]"]]
        if {![string match "sg13g2_buf_*" [[$source getMaster] getName]]} {
            for {set candidate 0} {$candidate < 4} {incr candidate} {
                if {$source eq $mux($candidate)} {
                    set group $candidate
                }
            }
            break
        }
        set walk [[$source findITerm A] getNet]
    }
    if {$group < 0} {
        error "[$inst getName]: clock reaches no group multiplexer"
    }
    set target [expr {[lindex [spread $flops($group)] 1] - 0.5}]
    set chosen $net
    foreach entry $chain {
        lassign $entry chain_net chain_arrival
        set chosen $chain_net
        if {$chain_arrival <= $target} {
            break
        }
    }
    if {$chosen ne $net} {
        set before [arrival "[$inst getName]/A_CLK"]
        $clock_pin disconnect
        $clock_pin connect $chosen
        while {[llength [$net getITerms]] == 1} {
            set driver [driver_of $net]
            set source [$driver getInst]
            if {![string match "sg13g2_buf_*" [[$source getMaster] getName]]} {
                break
            }
            set upstream [[$source findITerm A] getNet]
            odb::dbInst_destroy $source
            odb::dbNet_destroy $net
            set net $upstream
        }
        lappend macro_moves [list [$inst getName] $before]
    }
}
estimate_parasitics -placement
foreach move $macro_moves {
    lassign $move name before
    puts [format "%s: clock %.3f ns, was %.3f" $name [arrival "$name/A_CLK"] $before]
}

# AHB slave in test mode
# The AHB slave's flops join group 0 in test mode through the hclk
# multiplexer at the west edge, whose tree is much shorter than group 0's
# tree below the multiplexer at the die centre. Buffers on the
# multiplexer's test input make up the difference, so that they delay only
# the test clock.
make_up $ahb_mux A1 {expr {[lindex [spread $flops(0)] 1] - [lindex [spread $ahb_flops] 1]}} "AHB test clock"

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
        # gates in the order of their names, not of their handles, whose
        # order follows memory addresses and changes from run to run
        set gates {}
        if {[dict exists $::gated [$mux getName]]} {
            set by_name [dict create]
            foreach gate [dict get $::gated [$mux getName]] {
                dict set by_name [$gate getName] $gate
            }
            set gates [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
        }
        if {$group == 0} {
            lappend flops {*}[dict get $sources [$::ahb_mux getName]]
        }
        lappend groups [list $flops $gates]
    }
    return $groups
}

# The group's latest arrival and the mean of its ungated flops are taken
# once, before the first round, so that the targets do not move.
foreach group {0 1 2 3} entry [group_flops] {
    lassign $entry members gates
    set fixed_latest($group) [lindex [spread $members] 2]
}
for {set round 0} {$round < 12} {incr round} {
    set added 0
    foreach group {0 1 2 3} entry [group_flops] {
        lassign $entry members gates
        set group_latest $fixed_latest($group)
        set gated_flops [dict create]
        foreach gate $gates {
            foreach inst [dict get $gate_flops [$gate getName]] {
                dict set gated_flops $inst 1
            }
        }
        set ungated {}
        foreach inst $members {
            if {![dict exists $gated_flops $inst]} {
                lappend ungated $inst
            }
        }
        if {$round == 0} {
            set ungated_mean($group) [lindex [spread $ungated] 1]
        }
        set target $ungated_mean($group)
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
        foreach inst $members {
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
    detailed_placement
    estimate_parasitics -placement
}

# groups in test mode
# In capture every group takes the same test_clk edge, so the four test
# clock paths from the controller's gates to the group multiplexers are
# brought to the latest group's mean latency, once the groups are trimmed.
# Shift clock k rises 5k ns after shift clock 0.
proc test_latency {group} {
    set members $::flops($group)
    if {$group == 0} {
        lappend members {*}$::ahb_flops
    }
    return [expr {[lindex [spread $members] 1] - 5.0 * $group}]
}
set latest 0.0
for {set group 0} {$group < 4} {incr group} {
    set latest [expr {max($latest, [test_latency $group])}]
}
for {set group 0} {$group < 4} {incr group} {
    make_up $mux($group) A1 "expr {$latest - \[test_latency $group\]}" "group $group test clock"
}
detailed_placement
estimate_parasitics -placement

# skew within each group in shift mode
set gated [dict create]
set gate_flops [dict create]
set sources [flops_by_source]
foreach group {0 1 2 3} {
    set members [dict get $sources [$mux($group) getName]]
    if {$group == 0} {
        lappend members {*}[dict get $sources [$ahb_mux getName]]
    }
    lassign [spread $members] earliest mean latest
    puts [format "shift_clk%d: %d flops, arrival %.3f to %.3f ns, mean %.3f, skew %.3f ns" \
        $group [llength $members] $earliest $latest $mean [expr {$latest - $earliest}]]
}

global_connect
write_db $build/4_2_balance.odb
