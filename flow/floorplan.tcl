set build $::env(BUILD_DIR)
set_thread_count 4

# kit views and netlist
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design kokyu_fst
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# occupied area, scan flops included
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# cell area by band
source [file join [file dirname [info script]] bands.tcl]
set band_area [dict create N 0.0 S 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set band [unit_band [$inst getName]]
    if {![$master isBlock] && $band ne ""} {
        dict set band_area $band [expr {[dict get $band_area $band] + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}

# the check reads the starting area back from the database
odb::dbDoubleProperty_create $block starting_area_um2 [expr {$cell_area + $macro_area}]

# outline
# The outline is solved for 52% utilization of the cell area at RTL freeze
# and stays fixed, so that a later netlist keeps the die of the outline
# goal; the floorplan check holds its own utilization to 52 +- 0.5%. The die
# is 3.5 times as wide as it is tall. The core margin of 30.24 um lies on
# both the site grid (0.48 um) and the row grid (3.78 um).
set frozen_cell_area 913899
set utilization 0.52
set aspect 3.5
set margin 30.24
set core_target [expr {($frozen_cell_area + $macro_area) / $utilization}]
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set site_width 0.48
set row_height 3.78
set core_width [expr {round(($aspect * $die_height - 2.0 * $margin) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2.0 * $margin) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "cells %.0f um2, macros %.0f um2, die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $die_width $die_height [expr {$die_width / $die_height}] \
    $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# tracks on the cells' grid
# The kit's tracks miss the cell pins, so Metal1 to Metal5 follow the site
# width in x and the Metal1 pitch in y. TopMetal1 holds only the grid and
# TopMetal2 is the chip's, so neither gets signal tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# macros by role
set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {(?:^|[./])state_([01])_([01])(?:[./]|$)} $name -> bank parity]} {
        set role S$bank[lindex {E O} $parity]
    } elseif {[regexp {(?:^|[./])ptr_([0-5])(?:[./]|$)} $name -> index]} {
        set role BP$index
    } elseif {[regexp {(?:^|[./])bear_([01])(?:[./]|$)} $name -> parity]} {
        set role BT$parity
    } elseif {[regexp {(?:^|[./])obuf_([01])(?:[./]|$)} $name -> parity]} {
        set role OB$parity
    } else {
        error "macro $name has no place in the floorplan"
    }
    dict set macros $role $inst
}
foreach role {BT0 S0E S0O S1E S1O BT1 BP3 BP4 BP5 OB0 OB1 BP0 BP1 BP2} {
    if {![dict exists $macros $role]} {
        error "macro $role not found in the netlist"
    }
}

proc macro_width {role} {
    return [um [[[dict get $::macros $role] getMaster] getWidth]]
}
set macro_height [um [[[dict get $macros S0E] getMaster] getHeight]]

# macro rows
# x in um from the die origin, y of the row's lower edge. The north row sits
# flush with the core top and the south row with the core bottom. The middle
# row splits the rest between band N and band S in proportion to their
# units' cell area, so that both bands fill to the same density. The
# pointer memories stand 60 um apart, which leaves the wires between band N
# and band S a crossing between each pair.
set neighbour 20.0
set pointer_gap 60.0
set pin_gap 60.0
set crossing_gap 100.0
set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
set centre [expr {$die_width / 2.0}]

proc snap {value grid origin} {
    return [expr {$origin + round(($value - $origin) / $grid) * $grid}]
}
proc snap_down {value grid origin} {
    return [expr {$origin + floor(($value - $origin) / $grid + 1e-9) * $grid}]
}

set north_y [snap_down [expr {$core_top - $macro_height}] $row_height $core_bottom]
set south_y $core_bottom
set free_height [expr {$north_y - $south_y - 2.0 * $macro_height}]
set north_share [expr {[dict get $band_area N] / ([dict get $band_area N] + [dict get $band_area S])}]
set middle_y [snap [expr {$north_y - $north_share * $free_height - $macro_height}] $row_height $core_bottom]
puts [format "band N %.0f um2, band S %.0f um2, band N takes %.1f%% of the free height" \
    [dict get $band_area N] [dict get $band_area S] [expr {100.0 * $north_share}]]

# north row: state macros around the north pin gap at the die centre
# Positions are snapped away from the neighbour already placed, so no space
# shrinks below its planned width.
proc snap_up {value grid origin} {
    return [expr {$origin + ceil(($value - $origin) / $grid - 1e-9) * $grid}]
}
set x(S0O) [snap_down [expr {$centre - $pin_gap / 2.0 - [macro_width S0O]}] $site_width 0.0]
set x(S0E) [snap_down [expr {$x(S0O) - $neighbour - [macro_width S0E]}] $site_width 0.0]
set x(S1E) [snap_up [expr {$centre + $pin_gap / 2.0}] $site_width 0.0]
set x(S1O) [snap_up [expr {$x(S1E) + [macro_width S1E] + $neighbour}] $site_width 0.0]
set x(BT0) $core_left

# south row from the west edge: output buffer, south pin gap, even pointers
set x(OB0) $core_left
set x(OB1) [snap_up [expr {$x(OB0) + [macro_width OB0] + $neighbour}] $site_width 0.0]
set x(BP0) [snap_up [expr {$x(OB1) + [macro_width OB1] + $pin_gap}] $site_width 0.0]
set x(BP1) [snap_up [expr {$x(BP0) + [macro_width BP0] + $pointer_gap}] $site_width 0.0]
set x(BP2) [snap_up [expr {$x(BP1) + [macro_width BP1] + $pointer_gap}] $site_width 0.0]

# middle row: odd pointers stacked over the even ones of their group
set x(BP3) $x(BP0)
set x(BP4) $x(BP1)
set x(BP5) $x(BP2)
set x(BT1) [snap_down [expr {$x(BP3) - $crossing_gap - [macro_width BT1]}] $site_width 0.0]

# pins face south (R0) or north (MX), towards the logic that uses them
set rows {
    BT0 north R0  S0E north R0  S0O north R0  S1E north R0  S1O north R0
    BT1 middle MX BP3 middle R0 BP4 middle R0 BP5 middle R0
    OB0 south MX  OB1 south MX  BP0 south MX  BP1 south MX  BP2 south MX
}
set row_y [dict create north $north_y middle $middle_y south $south_y]
foreach {role row orient} $rows {
    set inst [dict get $macros $role]
    set left $x($role)
    set bottom [dict get $row_y $row]
    if {$left < $core_left - 1e-6 || $left + [macro_width $role] > $core_right + 1e-6} {
        error "macro $role does not fit in the core"
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "%-4s %-24s %s x %8.2f y %7.2f" $role [$inst getName] $orient $left $bottom]
}

# spacing between neighbours in each row
foreach {first second} {BT0 S0E S0E S0O S0O S1E S1E S1O BT1 BP3 BP3 BP4 BP4 BP5 OB0 OB1 OB1 BP0 BP0 BP1 BP1 BP2} {
    set space [um [expr {[[[dict get $macros $second] getBBox] xMin] - [[[dict get $macros $first] getBBox] xMax]}]]
    if {$space < $neighbour - 1e-6} {
        error [format "%s and %s are %.2f um apart" $first $second $space]
    }
}

# keep-outs
# The pin edge keeps 6 um free for the pin wires so that the pin registers
# sit right below it. The other edges keep 10 um, which closes the 20 um
# spaces between neighbours.
set pin_halo 6.0
set side_halo 10.0
set keepouts {}
foreach role [dict keys $macros] {
    set inst [dict get $macros $role]
    set box [$inst getBBox]
    set bottom_halo $side_halo
    set top_halo $side_halo
    if {[$inst getOrient] eq "R0"} {
        set bottom_halo $pin_halo
    } else {
        set top_halo $pin_halo
    }
    set x0 [expr {max([um [$box xMin]] - $side_halo, $core_left)}]
    set y0 [expr {max([um [$box yMin]] - $bottom_halo, $core_bottom)}]
    set x1 [expr {min([um [$box xMax]] + $side_halo, $core_right)}]
    set y1 [expr {min([um [$box yMax]] + $top_halo, $core_top)}]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] $inst]
    lappend keepouts [list $x0 $y0 $x1 $y1]
}

# channels
# Soft blockages keep global placement out of the spaces up to 120 um wide
# between macros of one row, whose mouths overflow in routing once logic
# fills them. The legaliser may still use them.
foreach {first second} {BT0 S0E S0O S1E BT1 BP3 BP3 BP4 BP4 BP5 OB1 BP0 BP0 BP1 BP1 BP2} {
    set left_box [[dict get $macros $first] getBBox]
    set right_box [[dict get $macros $second] getBBox]
    set x0 [expr {[um [$left_box xMax]] + $side_halo}]
    set x1 [expr {[um [$right_box xMin]] - $side_halo}]
    if {$x1 - $x0 < $site_width || $x1 - $x0 > 120.0 - 2.0 * $side_halo} {
        continue
    }
    set y0 [um [$left_box yMin]]
    set y1 [um [$left_box yMax]]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
    lappend keepouts [list $x0 $y0 $x1 $y1]
    puts [format "channel %s-%s: %.2f um wide" $first $second [expr {$x1 - $x0}]]
}

# rows stop at the keep-outs
cut_rows -halo_width_x $side_halo -halo_width_y $side_halo

# clock multiplexers and test controller
# Cells are placed side by side in the free row nearest to the target and
# fixed there: the clk multiplexers at the die centre below the clk pin, the
# hclk multiplexer at the west edge by the AHB logic, and the controller at
# the east edge.
proc blocked {x0 y0 x1 y1} {
    foreach box $::keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    return 0
}

proc place_cluster {instances x y} {
    set width 0.0
    foreach inst $instances {
        set width [expr {$width + [um [[$inst getMaster] getWidth]]}]
    }
    set best {}
    set best_distance {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set row_left [um [$box xMin]]
        set row_right [um [$box xMax]]
        set bottom [um [$box yMin]]
        set top [um [$box yMax]]
        if {$row_right - $row_left < $width} {
            continue
        }
        set left [snap [expr {$x - $width / 2.0}] $::site_width $row_left]
        set left [expr {min(max($left, $row_left), $row_right - $width)}]
        if {[blocked $left $bottom [expr {$left + $width}] $top]} {
            continue
        }
        set distance [expr {abs($left + $width / 2.0 - $x) + abs(($bottom + $top) / 2.0 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $row $left $bottom $top]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free row for [llength $instances] cells near $x $y"
    }
    lassign $best row left bottom top
    foreach inst $instances {
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {round($left * $::dbu)}] [expr {round($bottom * $::dbu)}]
        $inst setPlacementStatus FIRM
        set left [expr {$left + [um [[$inst getMaster] getWidth]]}]
    }
    lappend ::keepouts [list [expr {$left - $width}] $bottom $left $top]
    return [list [expr {$left - $width / 2.0}] [expr {($bottom + $top) / 2.0}]]
}

# cells that take a port clock on an input, in the order of their names
# (sorting the database handles themselves ordered them by memory address,
# which placed the test controller's cells differently from run to run)
proc clock_users {port} {
    set users [dict create]
    set net [[$::block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT"} {
            dict set users [$inst getName] $inst
        }
    }
    return [lmap name [lsort [dict keys $users]] {dict get $users $name}]
}

set clk_muxes [clock_users clk]
set hclk_muxes [clock_users hclk]
set controller [clock_users test_clk]
if {[llength $clk_muxes] != 4 || [llength $hclk_muxes] != 1 || [llength $controller] == 0} {
    error "test_clocks: [llength $clk_muxes] clk and [llength $hclk_muxes] hclk multiplexers, [llength $controller] controller cells"
}

set band_north_y [expr {($north_y + $middle_y + $macro_height) / 2.0}]
set die_middle [expr {$die_height / 2.0}]
puts [format "clk multiplexers at %.2f %.2f" {*}[place_cluster $clk_muxes $centre $die_middle]]
puts [format "hclk multiplexer at %.2f %.2f" {*}[place_cluster $hclk_muxes $core_left $band_north_y]]

# the controller goes in rows of four cells, each row the nearest one still free
for {set first 0} {$first < [llength $controller]} {incr first 4} {
    set cells [lrange $controller $first [expr {$first + 3}]]
    puts [format "test controller cells at %.2f %.2f" {*}[place_cluster $cells $core_right $die_middle]]
}

# pins by edge
proc bus {name} {
    set bits {}
    foreach bterm [$::block getBTerms] {
        if {[regexp "^${name}\\\\?\\\[(\\d+)\\\\?\\\]\$" [$bterm getName] -> index]} {
            lappend bits [list $index [$bterm getName]]
        }
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc place_edge {edge pins from to} {
    set count [llength $pins]
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach pin $pins {
        set position [expr {$from + ($index + 0.5) * $step}]
        incr index
        if {$pin eq ""} {
            continue
        }
        switch $edge {
            north {
                set location [list [snap $position 0.48 0.0] [expr {$::die_height - 0.5}]]
                place_pin -pin_name $pin -layer Metal4 -location $location -pin_size {0.2 1.0} -force_to_die_boundary
            }
            south {
                set location [list [snap $position 0.48 0.0] 0.5]
                place_pin -pin_name $pin -layer Metal4 -location $location -pin_size {0.2 1.0} -force_to_die_boundary
            }
            west {
                set location [list 0.5 [snap $position 0.42 0.0]]
                place_pin -pin_name $pin -layer Metal3 -location $location -pin_size {1.0 0.2} -force_to_die_boundary
            }
            east {
                set location [list [expr {$::die_width - 0.5}] [snap $position 0.42 0.0]]
                place_pin -pin_name $pin -layer Metal3 -location $location -pin_size {1.0 0.2} -force_to_die_boundary
            }
        }
    }
}

# north: over the gap between the bank 0 and bank 1 state macros, clk in the middle
# An empty slot on each side of clk keeps its wider wire clear of the
# neighbouring pins, which the router otherwise leaves a spacing error
# against.
set meas_data [bus meas_data]
set north [concat [lrange $meas_data 0 23] meas_valid {{}} clk {{}} rst_n meas_ready [lrange $meas_data 24 end]]
set gap_left [um [[[dict get $macros S0O] getBBox] xMax]]
set gap_right [um [[[dict get $macros S1E] getBBox] xMin]]
place_edge north $north [expr {$gap_left + $side_halo}] [expr {$gap_right - $side_halo}]

# south: over the gap beside the output buffer
set south [concat [bus bound_data] bound_valid bound_ready]
set gap_left [um [[[dict get $macros OB1] getBBox] xMax]]
set gap_right [um [[[dict get $macros BP0] getBBox] xMin]]
place_edge south $south [expr {$gap_left + $side_halo}] [expr {$gap_right - $side_halo}]

# west: AHB-Lite along band N, hclk in the middle
set west [concat hresetn hsel [bus haddr] [bus htrans] hwrite [bus hsize] [bus hwdata] hready \
    hclk hreadyout hresp [bus hrdata] irq]
set band_bottom [expr {$middle_y + $macro_height + $side_halo}]
set band_top [expr {$north_y - $pin_halo}]
place_edge west $west $band_bottom $band_top

# east: scan chains over the core height, tester pins at the middle
set scan_in [bus scan_in]
set scan_out [bus scan_out]
set east [concat [lrange $scan_in 0 7] [lrange $scan_out 0 7] test_mode test_clk scan_en \
    [lrange $scan_in 8 end] [lrange $scan_out 8 end]]
place_edge east $east $core_bottom $core_top

set unplaced {}
foreach bterm [$block getBTerms] {
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} {
            set placed 1
        }
    }
    if {!$placed} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "ports without a side: $unplaced"
}

# tie cells
# Every scan flop has an asynchronous reset pin held high. Synthesis leaves
# one tie cell for all of them, so each load gets its own tie cell here, and
# placement joins those of nearby loads (flow/ties.tcl).
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

write_db $build/1_floorplan.odb
