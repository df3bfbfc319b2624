read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set misses 0
set waits 0
proc report {status item text} {
    puts [format "%-5s %-18s %s" $status $item $text]
    if {$status eq "MISS"} {
        incr ::misses
    } elseif {$status eq "WAIT"} {
        incr ::waits
    }
}
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# utilization
# The outline is solved for 52% of the cell area at RTL freeze and snapped
# to the site width and the row height. A later netlist keeps that outline
# and may move the starting utilization by up to half a point. Repair and
# timing buffers added at placement do not count against it.
set property [odb::dbDoubleProperty_find $block starting_area_um2]
if {$property eq "NULL"} {
    report MISS utilization "the database carries no starting area from the floorplan"
} else {
    set starting [expr {100.0 * [$property getValue] / ([um [$core dx]] * [um [$core dy]])}]
    set placed 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set placed [expr {$placed + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set placed [expr {100.0 * $placed / ([um [$core dx]] * [um [$core dy]])}]
    set status [expr {abs($starting - 52.0) <= 0.5 ? "PASS" : "MISS"}]
    report $status utilization [format "starting %.2f%% (52 +- 0.5), placed %.2f%%" $starting $placed]
}

# aspect ratio
set aspect [expr {double([$die dx]) / [$die dy]}]
set status [expr {abs($aspect / 3.5 - 1.0) <= 0.02 ? "PASS" : "MISS"}]
report $status aspect [format "die %.2f x %.2f um, %.3f:1 (3.5 +- 2%%)" [um [$die dx]] [um [$die dy]] $aspect]

# macros by role
set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {(?:^|[./])state_([01])_([01])(?:[./]|$)} $name -> bank parity]} {
        dict set macros S$bank[lindex {E O} $parity] $inst
    } elseif {[regexp {(?:^|[./])ptr_([0-5])(?:[./]|$)} $name -> index]} {
        dict set macros BP$index $inst
    } elseif {[regexp {(?:^|[./])bear_([01])(?:[./]|$)} $name -> parity]} {
        dict set macros BT$parity $inst
    } elseif {[regexp {(?:^|[./])obuf_([01])(?:[./]|$)} $name -> parity]} {
        dict set macros OB$parity $inst
    } else {
        report MISS macros "$name has no role in the floorplan"
    }
}
set planned {
    BT0 north down  S0E north down  S0O north down  S1E north down  S1O north down
    BT1 middle up   BP3 middle down BP4 middle down BP5 middle down
    OB0 south up    OB1 south up    BP0 south up    BP1 south up    BP2 south up
}
set found 0
foreach {role row facing} $planned {
    if {[dict exists $macros $role]} {
        incr found
    } else {
        report MISS macros "$role not found"
    }
}
report [expr {$found == 14 ? "PASS" : "MISS"}] macros "$found of 14 found by name"

# orientation: the side that holds the signal pins faces the logic
foreach {role row facing} $planned {
    if {![dict exists $macros $role]} {
        continue
    }
    set inst [dict get $macros $role]
    set box [$inst getBBox]
    set low 0
    set high 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin yMax] - [$box yMin] <= $dbu} {
            incr low
        } elseif {[$box yMax] - [$pin yMin] <= $dbu} {
            incr high
        }
    }
    set actual [expr {$low > 0 && $high == 0 ? "down" : $high > 0 && $low == 0 ? "up" : "mixed"}]
    set status [expr {$actual eq $facing ? "PASS" : "MISS"}]
    report $status orientation "$role ([$inst getName], [$inst getOrient]) pins face $actual, planned $facing"
}

# rows: north above middle above south, pointer groups stacked by parity
set rows_ok 1
foreach {role row facing} $planned {
    if {![dict exists $macros $role]} {
        set rows_ok 0
        continue
    }
    set row_bottom([string range $row 0 0]$role) [[[dict get $macros $role] getBBox] yMin]
}
if {$rows_ok} {
    foreach north {BT0 S0E S0O S1E S1O} {
        foreach middle {BT1 BP3 BP4 BP5} {
            if {$row_bottom(n$north) <= $row_bottom(m$middle)} {
                set rows_ok 0
            }
        }
    }
    foreach middle {BT1 BP3 BP4 BP5} {
        foreach south {OB0 OB1 BP0 BP1 BP2} {
            if {$row_bottom(m$middle) <= $row_bottom(s$south)} {
                set rows_ok 0
            }
        }
    }
    foreach group {0 1 2} {
        set even [[[dict get $macros BP$group] getBBox] xMin]
        set odd [[[dict get $macros BP[expr {$group + 3}]] getBBox] xMin]
        if {$even != $odd} {
            set rows_ok 0
        }
    }
}
report [expr {$rows_ok ? "PASS" : "MISS"}] rows "three macro rows, BP(g+3) stacked over BP(g)"

# keep-outs: a hard blockage around every macro, and no cell inside one
set keepouts {}
foreach role [dict keys $macros] {
    set inst [dict get $macros $role]
    set box [$inst getBBox]
    set covered 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] || [$blockage getInstance] ne $inst} {
            continue
        }
        set area [$blockage getBBox]
        set margin 5000
        set left [expr {[$box xMin] - [$core xMin] < $margin || [$box xMin] - [$area xMin] >= $margin}]
        set right [expr {[$core xMax] - [$box xMax] < $margin || [$area xMax] - [$box xMax] >= $margin}]
        set bottom [expr {[$box yMin] - [$core yMin] < $margin || [$box yMin] - [$area yMin] >= $margin}]
        set top [expr {[$core yMax] - [$box yMax] < $margin || [$area yMax] - [$box yMax] >= $margin}]
        if {$left && $right && $bottom && $top} {
            set covered 1
            lappend keepouts [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
        }
    }
    if {!$covered} {
        report MISS keep-out "$role has no hard keep-out of 5 um or more on each side"
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach area $keepouts {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr intruders
            break
        }
    }
}
set status [expr {[llength $keepouts] == [dict size $macros] && $intruders == 0 ? "PASS" : "MISS"}]
report $status keep-out "[llength $keepouts] macros with keep-outs, $intruders cells inside them"

# pins by edge
set sides {
    {^(clk|rst_n|meas_valid|meas_ready|meas_data.*)$} north
    {^(bound_valid|bound_ready|bound_data.*)$} south
    {^(hclk|hresetn|hsel|haddr.*|htrans.*|hwrite|hsize.*|hwdata.*|hready|hreadyout|hresp|hrdata.*|irq)$} west
    {^(test_clk|test_mode|scan_en|scan_in.*|scan_out.*)$} east
}
set counts [dict create north 0 south 0 west 0 east 0]
set pin_misses $misses
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set planned_side {}
    foreach {pattern side} $sides {
        if {[regexp $pattern $name]} {
            set planned_side $side
        }
    }
    set bpins [$bterm getBPins]
    if {$planned_side eq "" || [llength $bpins] == 0} {
        report MISS pins "$name has no planned side or no pin"
        continue
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set actual [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south"
                : [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
            if {$actual ne $planned_side} {
                report MISS pins "$name on $actual, planned $planned_side"
            } else {
                dict incr counts $actual
            }
        }
    }
}
report [expr {$misses == $pin_misses ? "PASS" : "MISS"}] pins "on their sides: [dict get $counts north] north, [dict get $counts south] south, [dict get $counts west] west, [dict get $counts east] east"

# clock multiplexers and test controller
proc clock_users {port} {
    set users {}
    foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend users [$iterm getInst]
        }
    }
    return [lsort -unique $users]
}
proc centre_of {instances} {
    set x 0.0
    set y 0.0
    foreach inst $instances {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $instances]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $instances]}]
    }
    return [list [um $x] [um $y]]
}
set die_width [um [$die dx]]
set die_height [um [$die dy]]
lassign [centre_of [clock_users clk]] x y
set status [expr {abs($x - $die_width / 2.0) <= 100.0 && abs($y - $die_height / 2.0) <= 100.0 ? "PASS" : "MISS"}]
report $status clock-mux [format "clk multiplexers at %.0f %.0f, die centre %.0f %.0f (within 100 um)" $x $y [expr {$die_width / 2}] [expr {$die_height / 2}]]
lassign [centre_of [clock_users hclk]] x y
set status [expr {$x - [um [$core xMin]] <= 100.0 ? "PASS" : "MISS"}]
report $status clock-mux [format "hclk multiplexer at %.0f %.0f, west core edge %.0f" $x $y [um [$core xMin]]]
lassign [centre_of [clock_users test_clk]] x y
set status [expr {[um [$core xMax]] - $x <= 100.0 ? "PASS" : "MISS"}]
report $status clock-mux [format "test controller at %.0f %.0f, east core edge %.0f" $x $y [um [$core xMax]]]

# routing layers
set top_level [[$tech findLayer TopMetal1] getRoutingLevel]
set signal_top [[$tech findLayer Metal5] getRoutingLevel]
set layer_misses {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [expr {[$box isVia] ? "" : [$box getTechLayer]}]
            if {$layer ne "" && [$layer getRoutingLevel] > $top_level} {
                lappend layer_misses "[$net getName] on [$layer getName]"
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set level [[$box getTechLayer] getRoutingLevel]
                if {$level > $top_level || (!$supply && $level > $signal_top)} {
                    lappend layer_misses "pin [$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
}
foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getRoutingLevel] > $signal_top} {
        lappend layer_misses "tracks on [[$grid getTechLayer] getName]"
    }
}
set max_layer [$block getMaxRoutingLayer]
if {$max_layer <= 0 || $max_layer > $signal_top} {
    lappend layer_misses "signal routing up to level $max_layer"
}
if {[llength $layer_misses] == 0} {
    report PASS layers "signals on Metal2 to Metal5, grid up to TopMetal1, nothing on TopMetal2"
} else {
    report MISS layers [join [lrange $layer_misses 0 9] ", "]
}

# scan groups
set scan_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
        lappend scan_flops $inst
    }
}
if {![file readable $::env(GROUPS)]} {
    report MISS groups "no group report at $::env(GROUPS)"
} else {
    set groups [dict create]
    set stream [open $::env(GROUPS)]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*(?:group\s*)?([0-3])\D+(\d+)} $line -> group count]} {
            dict set groups $group $count
        }
    }
    close $stream
    if {[dict size $groups] != 4} {
        report MISS groups "$::env(GROUPS) names [dict size $groups] of the four groups"
    } else {
        set total 0
        dict for {group count} $groups {
            incr total $count
        }
        set shares {}
        set outside {}
        dict for {group count} $groups {
            set share [expr {100.0 * $count / $total}]
            lappend shares [format "%d: %d (%.1f%%)" $group $count $share]
            if {$share < 23.0 || $share > 27.0} {
                lappend outside $group
            }
        }
        set counts [lsort -integer [dict values $groups]]
        set longest [expr {([lindex $counts end] + 3) / 4}]
        set shortest [expr {[lindex $counts 0] / 4}]
        set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
        set status [expr {[llength $outside] == 0 && $spread <= 5.0 && $total == [llength $scan_flops] ? "PASS" : "MISS"}]
        report $status groups [format "%s; chains of %d to %d flops (%.1f%%, 5%% allowed); %d in the report, %d scan flops placed" \
            [join $shares ", "] $shortest $longest $spread $total [llength $scan_flops]]
    }
}

# scan chains
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}
# follows buffers and inverters between two links of a chain
proc next_links {net} {
    set links [scan_loads $net]
    if {[llength $links] > 0} {
        return $links
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm getIoType] eq "INPUT" && [regexp {_(buf|inv|dlygate)} [$master getName]]} {
            set next [output_net [$iterm getInst]]
            if {$next ne "NULL"} {
                return [next_links $next]
            }
        }
    }
    return {}
}
set stitched 0
set lengths {}
set synchronizer_ends {}
for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set links [next_links [$bterm getNet]]
    if {[llength $links] == 0} {
        continue
    }
    incr stitched
    set length 0
    set visited [dict create]
    set flop NULL
    while {[llength $links] == 1 && ![dict exists $visited [lindex $links 0]]} {
        set flop [lindex $links 0]
        dict set visited $flop 1
        incr length
        set links [next_links [output_net $flop]]
    }
    lappend lengths $length
    if {$flop ne "NULL" && [string match "*first_stage*" [$flop getName]]} {
        lappend synchronizer_ends "$chain ([$flop getName])"
    }
}
if {[llength $synchronizer_ends] > 0} {
    report MISS chain_ends "chains end on a synchronizer's first stage: [join $synchronizer_ends {, }]"
} elseif {$stitched > 0} {
    report PASS chain_ends "no chain ends on a synchronizer's first stage"
}
if {$stitched == 0} {
    report MISS chains "no scan_in port reaches a scan input: the chains are not stitched"
} else {
    set sorted [lsort -integer $lengths]
    set spread [expr {[lindex $sorted 0] > 0 ? 100.0 * ([lindex $sorted end] - [lindex $sorted 0]) / [lindex $sorted 0] : 100.0}]
    set sum [expr [join $lengths +]]
    set status [expr {$stitched == 16 && $spread <= 5.0 && $sum == [llength $scan_flops] ? "PASS" : "MISS"}]
    report $status chains [format "%d chains of %d to %d flops (%.1f%%), %d of %d scan flops on a chain" \
        $stitched [lindex $sorted 0] [lindex $sorted end] $spread $sum [llength $scan_flops]]
}

puts "floorplan check: $misses missed, $waits waiting"
if {$misses > 0} {
    exit 1
}
