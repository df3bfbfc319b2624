# Procedures of the clock tree balance stages (cts_balance.tcl for the
# scan modes, cts_func.tcl for functional mode). They use the globals
# block, buffer_master, delay_prefix, delay_index, gated and gate_flops.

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
        set name "${::delay_prefix}_$::delay_index"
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

# Buffers ahead of a clock input until the shortfall that a measure script
# returns is below half a buffer. The first round adds one buffer to learn
# its delay.
proc make_up {inst pin measure label} {
    set inserted 0
    set step 0.1
    set added 0
    for {set round 0} {$round < 10} {incr round} {
        set shortfall [uplevel #0 $measure]
        if {$round == 0} {
            set first $shortfall
        } elseif {$added > 0} {
            set step [expr {max(0.02, ($previous - $shortfall) / $added)}]
        }
        set added [expr {$round == 0 ? 1 : int($shortfall / $step)}]
        if {$shortfall < $step / 2.0 || $added < 1} {
            break
        }
        set previous $shortfall
        delay_input $inst $pin $added
        incr inserted $added
        detailed_placement
        estimate_parasitics -placement
    }
    puts [format "%s: %.3f ns short, %d buffers, %.3f ns left" $label $first $inserted $shortfall]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}


# Clock leaves whose registers lie far apart or far from their driver.
# The tree builder's leaves of the gated lane trees (registers spread along
# the cost array's whole width) stood up to 1,030 um from their driver or
# spanned up to 1,510 um on the fourth pass's tree, and took the clock
# slew of their registers to 348 ps at the typical corner and their
# latency well past their group's. A leaf net whose registers span more
# than max_span um, or whose driver stands more than max_distance um from
# their centre, gets its registers grouped by position into clusters of at
# most limit registers spanning at most cluster_span um, each behind a new
# buffer at the cluster's centre, fed from the leaf's driver. This runs
# ahead of the balance, which then trims the other branches to them.
proc split_spread_leaves {max_span max_distance cluster_span limit buffer_cell} {
    set master [[ord::get_db] findMaster $buffer_cell]
    set dbu [$::block getDbUnitsPerMicron]
    set nets {}
    foreach net [$::block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend nets [list [$net getName] $net]
        }
    }
    set count 0
    set split 0
    foreach entry [lsort -index 0 $nets] {
        lassign $entry net_name net
        set driver [driver_of $net]
        set sinks {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match "sg13g2_*df*" [[$inst getMaster] getName]]} {
                set leaf 0
                break
            }
            lassign [$inst getLocation] x y
            lappend sinks [list $x $y [$inst getName] $iterm]
        }
        if {!$leaf || $driver eq "NULL" || [llength $sinks] == 0} {
            continue
        }
        set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
        set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
        set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
        set cx [expr {([lindex $xs end] + [lindex $xs 0]) / 2}]
        set cy [expr {([lindex $ys end] + [lindex $ys 0]) / 2}]
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($dbu)}]
        if {$span <= $max_span && $distance <= $max_distance} {
            continue
        }
        # clusters along x, then y, each within cluster_span and limit
        set clusters {}
        set current {}
        foreach sink [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $sinks]]] {
            lassign $sink x y
            if {[llength $current] > 0} {
                set cxs [lsort -integer [concat [lmap s $current {lindex $s 0}] $x]]
                set cys [lsort -integer [concat [lmap s $current {lindex $s 1}] $y]]
                set grown [expr {([lindex $cxs end] - [lindex $cxs 0] + [lindex $cys end] - [lindex $cys 0]) / double($dbu)}]
                if {[llength $current] >= $limit || $grown > $cluster_span} {
                    lappend clusters $current
                    set current {}
                }
            }
            lappend current $sink
        }
        lappend clusters $current
        foreach cluster $clusters {
            set name "clock_leaf_$count"
            set buffer [odb::dbInst_create $::block $master $name]
            set inner [odb::dbNet_create $::block "${name}_net"]
            $inner setSigType CLOCK
            set sx 0
            set sy 0
            foreach sink $cluster {
                lassign $sink x y inst iterm
                incr sx $x
                incr sy $y
                $iterm disconnect
                $iterm connect $inner
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $inner
            $buffer setLocation [expr {$sx / [llength $cluster]}] [expr {$sy / [llength $cluster]}]
            $buffer setPlacementStatus PLACED
            incr count
        }
        puts [format "clock leaf %s: %d registers over %.0f um, driver %.0f um away, %d clusters" \
            $net_name [llength $sinks] $span $distance [llength $clusters]]
        incr split
    }
    puts "$split clock leaves split, $count buffers"
    return $count
}

# The multiplexer and unit clock gate above a clock net, as clock_sources
# gives them for a register, joined into one key: nets with the same key
# carry the same clock.
proc clock_net_key {net} {
    set gate NULL
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match "sg13g2_buf_*" $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match "sg13g2_*lgcp*" $master] && ![string match "test_clocks.*" [$inst getName]]} {
            if {$gate eq "NULL"} {
                set gate [$inst getName]
            }
            set net [[$inst findITerm CLK] getNet]
        } else {
            return "[$inst getName]|$gate"
        }
    }
    return ""
}

# Tree buffers whose feeding buffer stands more than max_hop um away. The
# tree builder joined some leaves of the register trees to a tap up to
# 1,180 um away (the fourth pass's tree: three group 3 leaves behind one
# tap, 0.58 ns from the tap's output to the leaf's against 0.27 ns for a
# near leaf, and the latest registers of their group). Each such buffer is
# fed instead from a net of the same clock (same multiplexer and gate)
# whose driver stands within radius um of it, has room under the fanout
# limit and arrives no later than the old feed: of those, the latest, so
# that the branch moves as little as it can. A feeding buffer left without
# a load goes. A feed more than window ns earlier than the old one is not
# taken: with no such bound, branches moved up to 0.6 ns earlier onto the
# trunks, and the trim below left 1.9 ns of skew in group 3.
proc reparent_far_branches {max_hop radius limit window} {
    set dbu [$::block getDbUnitsPerMicron]
    set feeds {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set pin "[$inst getName]/X"
        lappend feeds [list [$net getName] $net [clock_net_key $net] $x $y [arrival $pin] \
            [expr {[llength [$net getITerms]] - 1}]]
    }
    set feeds [lsort -index 0 $feeds]
    set loads [dict create]
    foreach feed $feeds {
        dict set loads [lindex $feed 0] [lindex $feed 6]
    }
    set moved 0
    set removed 0
    set branches {}
    foreach inst [$::block getInsts] {
        if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL" && [$out getSigType] eq "CLOCK"} {
                lappend branches [list [$inst getName] $inst]
            }
        }
    }
    foreach entry [lsort -index 0 $branches] {
        lassign $entry name inst
        set input [$inst findITerm A]
        set feed_net [$input getNet]
        set parent [driver_of $feed_net]
        if {$parent eq "NULL"} {
            continue
        }
        set parent_inst [$parent getInst]
        if {![string match "sg13g2_buf_*" [[$parent_inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        lassign [$parent_inst getLocation] px py
        set hop [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
        if {$hop <= $max_hop} {
            continue
        }
        set key [clock_net_key $feed_net]
        set feed_arrival [arrival "[$parent_inst getName]/X"]
        set best ""
        foreach feed $feeds {
            lassign $feed feed_name net feed_key fx fy feed_time
            if {$feed_key ne $key || $net eq $feed_net || [dict get $loads $feed_name] >= $limit
                || $feed_time > $feed_arrival || $feed_time < $feed_arrival - $window
                || [[driver_of $net] getInst] eq $inst} {
                continue
            }
            set distance [expr {(abs($x - $fx) + abs($y - $fy)) / double($dbu)}]
            if {$distance > $radius} {
                continue
            }
            if {$best eq "" || $feed_time > [lindex $best 1] + 1e-4
                || (abs($feed_time - [lindex $best 1]) <= 1e-4 && $distance < [lindex $best 2])} {
                set best [list $feed_name $feed_time $distance $net]
            }
        }
        if {$best eq ""} {
            puts [format "clock branch %s: fed from %.0f um, no nearer feed" $name $hop]
            continue
        }
        lassign $best feed_name feed_time distance net
        $input disconnect
        $input connect $net
        dict incr loads $feed_name
        dict incr loads [$feed_net getName] -1
        incr moved
        puts [format "clock branch %s: fed from %.0f um (%.3f ns), now from %s at %.0f um (%.3f ns)" \
            $name $hop $feed_arrival $feed_name $distance $feed_time]
        # feeds left without a load go, up the chain
        set net $feed_net
        while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            set source [[driver_of $net] getInst]
            if {![string match "sg13g2_buf_*" [[$source getMaster] getName]]} {
                break
            }
            set upstream [[$source findITerm A] getNet]
            dict set loads [$net getName] $limit
            odb::dbInst_destroy $source
            odb::dbNet_destroy $net
            dict incr loads [$upstream getName] -1
            incr removed
            set net $upstream
        }
    }
    puts "$moved clock branches fed anew, $removed feeding buffers removed"
    return $moved
}
