# Tie cells shared by nearby loads, once global placement has placed them
# and repair_design has run.
# The floorplan gives each load its own tie cell (repair_tie_fanout), which
# left about 7,000 sg13g2_tiehi on the reset pins of the scan flops without
# a reset. Here the tie cells of each square of the grid below are taken in
# rows and joined in runs of up to the Liberty fanout limit of 8 loads: the
# first cell of a run drives the others' loads from the run's centre, and
# the others go. A tie net is a constant, so it carries no timing; it runs
# at most about one square and a half, from a drain, with no antenna
# concern. Detailed placement then legalizes the moved cells.

set tie_square_um 40.0
set tie_fanout 8

proc tie_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            return $iterm
        }
    }
    return NULL
}

proc share_ties {block master_name square_um fanout} {
    set dbu [$block getDbUnitsPerMicron]
    set square [expr {round($square_um * $dbu)}]
    set cells {}
    set before 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        incr before
        set net [[tie_output $inst] getNet]
        if {$net eq "NULL"} {
            error "tie cell [$inst getName] drives no net"
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend loads $iterm
            }
        }
        if {[llength [$net getBTerms]] > 0 || [llength $loads] != 1} {
            # a port or a shared net stays as it is
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend cells "[expr {$x / $square}],[expr {$y / $square}]" [list $y $x $inst $net [lindex $loads 0]]
    }
    set removed 0
    set longest 0
    dict for {key members} $cells {
        set members [lsort -integer -index 1 [lsort -integer -index 0 $members]]
        for {set first 0} {$first < [llength $members]} {incr first $fanout} {
            set run [lrange $members $first [expr {$first + $fanout - 1}]]
            lassign [lindex $run 0] - - keeper keeper_net
            set sum_x 0
            set sum_y 0
            foreach member $run {
                lassign $member y x
                incr sum_x $x
                incr sum_y $y
            }
            set centre_x [expr {$sum_x / [llength $run]}]
            set centre_y [expr {$sum_y / [llength $run]}]
            foreach member [lrange $run 1 end] {
                lassign $member y x inst net load
                $load disconnect
                $load connect $keeper_net
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
            }
            foreach member $run {
                lassign $member y x
                set longest [expr {max($longest, abs($x - $centre_x) + abs($y - $centre_y))}]
            }
            set width [[$keeper getMaster] getWidth]
            set height [[$keeper getMaster] getHeight]
            $keeper setLocation [expr {$centre_x - $width / 2}] [expr {$centre_y - $height / 2}]
            $keeper setPlacementStatus PLACED
        }
    }
    puts [format "tie cells %s: %d before, %d removed, %d left, farthest load %.1f um from its run's centre" \
        $master_name $before $removed [expr {$before - $removed}] [expr {double($longest) / $dbu}]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            set net [[tie_output $inst] getNet]
            if {[llength [$net getITerms]] - 1 > $fanout} {
                error "tie cell [$inst getName] drives more than $fanout loads"
            }
        }
    }
}

share_ties [ord::get_db_block] sg13g2_tiehi $tie_square_um $tie_fanout
share_ties [ord::get_db_block] sg13g2_tielo $tie_square_um $tie_fanout
