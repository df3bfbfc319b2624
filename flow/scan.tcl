# Scan chains are stitched by location once global placement has placed the
# flops. Each group's flops are split by height into eight bands of equal
# count, and chain 4g+c runs from its scan_in pin on the east edge west
# through band 2c and back east through band 2c+1 to its scan_out pin.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            return $iterm
        }
    }
    return NULL
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# group of a flop, from its clock pin up through buffers and clock gates to
# the group clock multiplexers of test_clocks
proc clock_group {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set inst [driver_inst $net]
        if {$inst eq "NULL"} {
            return -1
        }
        set name [$inst getName]
        if {[regexp {test_clocks\.group\\?\[([0-3])\\?\]\.clock_select} $name -> group]} {
            return $group
        }
        if {[string match "test_clocks.ahb_clock_select*" $name]} {
            return $::ahb_group
        }
        set master [[$inst getMaster] getName]
        if {[string match "sg13g2_*lgcp*" $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match "sg13g2_buf*" $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return -1
        }
    }
    return -1
}

# the AHB slave's flops run on group 0's clock in test mode
set ahb_group 0

# scan flops by group
array set flops {0 {} 1 {} 2 {} 3 {}}
set lost {}
foreach inst [$block getInsts] {
    if {![string match "sg13g2_sdfrbpq_*" [[$inst getMaster] getName]]} {
        continue
    }
    set group [clock_group [[$inst findITerm CLK] getNet]]
    if {$group < 0} {
        lappend lost [$inst getName]
        continue
    }
    lassign [$inst getLocation] x y
    lappend flops($group) [list $inst $x $y]
}
if {[llength $lost] > 0} {
    error "[llength $lost] scan flops reach no group clock, first [lindex $lost 0]"
}

# A synchronizer's first stage is followed in its chain by its own second
# stage, so that its output drives nothing but the second stage.
proc keep_synchronizers {chain} {
    set names {}
    foreach inst $chain {
        lappend names [$inst getName]
    }
    foreach inst $chain {
        set name [$inst getName]
        if {![regsub {first_stage} $name second_stage partner]} {
            continue
        }
        set at [lsearch -exact $names $partner]
        if {$at < 0} {
            continue
        }
        set chain [lreplace $chain $at $at]
        set names [lreplace $names $at $at]
        set first [lsearch -exact $names $name]
        set chain [linsert $chain [expr {$first + 1}] [$::block findInst $partner]]
        set names [linsert $names [expr {$first + 1}] $partner]
    }
    return $chain
}

# order of the chains
# The group's bands are joined into one path first, so that a synchronizer
# keeps its stages together, and the path is then cut into four chains. A
# cut never falls between a first stage and its second stage.
set chains {}
foreach group {0 1 2 3} {
    set members [lsort -integer -index 2 $flops($group)]
    set count [llength $members]
    set path {}
    for {set band 0} {$band < 8} {incr band} {
        set entries [lsort -integer -index 1 [lrange $members [expr {$band * $count / 8}] [expr {($band + 1) * $count / 8 - 1}]]]
        if {$band % 2 == 0} {
            set entries [lreverse $entries]
        }
        foreach entry $entries {
            lappend path [lindex $entry 0]
        }
    }
    set path [keep_synchronizers $path]
    set start 0
    for {set part 1} {$part <= 4} {incr part} {
        set end [expr {$part * $count / 4 - 1}]
        if {[string match "*first_stage*" [[lindex $path $end] getName]]} {
            incr end
        }
        lappend chains [lrange $path $start $end]
        set start [expr {$end + 1}]
    }
}

# test_mode after its input buffer
set test_mode_net [[$block findBTerm test_mode] getNet]
set first_load [lindex [$test_mode_net getITerms] 0]
if {[llength [$test_mode_net getITerms]] == 1 && [string match "sg13g2_buf*" [[[$first_load getInst] getMaster] getName]]} {
    set test_mode_net [[output_iterm [$first_load getInst]] getNet]
}

# stitching
# The flops' scan inputs hold their own outputs until now. scan_out takes
# the last flop through an AND gate with test_mode, so that it stays low in
# functional mode as it did before stitching.
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set lengths {}
set report [open $::env(BUILD_DIR)/scan_chains.txt w]
puts $report "# written by flow/scan.tcl: chain, position, flop"
for {set chain 0} {$chain < 16} {incr chain} {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    foreach inst [lindex $chains $chain] {
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm Q] getNet]
        puts $report "$chain $position [$inst getName]"
        incr position
    }
    lappend lengths $position

    # the port's driver loses its tie cell and takes the gate
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set port_driver [driver_inst $port_net]
    set gate_net [odb::dbNet_create $block "scan_out_net_$chain"]
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm X] connect $gate_net
    if {$port_driver ne "NULL" && [string match "sg13g2_buf*" [[$port_driver getMaster] getName]]} {
        set buffer_input [$port_driver findITerm A]
        set tie_net [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $gate_net
        lassign [$port_driver getLocation] x y
    } else {
        if {$port_driver ne "NULL"} {
            [output_iterm $port_driver] disconnect
        }
        odb::dbNet_destroy $gate_net
        [$gate findITerm X] connect $port_net
        set tie_net NULL
        lassign [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox] x y
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    # a tie cell left without loads goes
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [driver_inst $tie_net]
        if {$tie ne "NULL" && [string match "sg13g2_tie*" [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
}
close $report

set sorted [lsort -integer $lengths]
set spread [expr {100.0 * ([lindex $sorted end] - [lindex $sorted 0]) / [lindex $sorted 0]}]
puts [format "scan chains: 16 of %d to %d flops (%.1f%%), %d flops" [lindex $sorted 0] [lindex $sorted end] $spread [expr [join $lengths +]]]
