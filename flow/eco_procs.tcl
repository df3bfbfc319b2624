# Procedures of the ECO stage (flow/eco.tcl): what a repair changed, so
# that only the changed cells move and only the changed nets lose their
# detailed wires.

# instance name -> {master x y} of every placed standard cell
proc eco_cell_snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        dict set cells [$inst getName] [list [$master getName] $x $y]
    }
    return $cells
}

# net name -> sorted list of its instance pins and ports
proc eco_net_snapshot {block} {
    set nets [dict create]
    foreach net [$block getNets] {
        set type [$net getSigType]
        if {$type ne "SIGNAL" && $type ne "CLOCK"} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# names of the cells that are new or have another master since the snapshot
proc eco_changed_cells {block before} {
    set changed {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set name [$inst getName]
        if {![dict exists $before $name]
            || [lindex [dict get $before $name] 0] ne [$master getName]} {
            lappend changed $name
        }
    }
    return $changed
}

# Legalizes the new and resized cells alone: every other cell is locked
# while the detailed placer runs, and gets its own status back after.
proc eco_legalize {block changed} {
    set movable [dict create]
    foreach name $changed {
        dict set movable $name 1
    }
    set restore {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [dict exists $movable [$inst getName]]} {
            continue
        }
        set status [$inst getPlacementStatus]
        if {$status in {PLACED FIRM}} {
            lappend restore $inst $status
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach {inst status} $restore {
        $inst setPlacementStatus $status
    }
}

# Removes the detailed wires of every net whose pins changed, or whose
# cells moved or took another master, and returns their number. The router
# then routes those nets along their new global routes and keeps the rest.
proc eco_unroute_changed {block cells_before nets_before} {
    set moved [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set name [$inst getName]
        lassign [$inst getLocation] x y
        if {![dict exists $cells_before $name]
            || [dict get $cells_before $name] ne [list [$master getName] $x $y]} {
            dict set moved $name 1
        }
    }
    set after [eco_net_snapshot $block]
    set count 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $after $name]} {
            continue
        }
        set dirty [expr {![dict exists $nets_before $name]
                         || [dict get $nets_before $name] ne [dict get $after $name]}]
        if {!$dirty} {
            foreach iterm [$net getITerms] {
                if {[dict exists $moved [[$iterm getInst] getName]]} {
                    set dirty 1
                    break
                }
            }
        }
        if {$dirty && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

# Clock nets whose driver has more loads than the Liberty fanout limit get
# one buffer for each group of at most that many loads, grouped by
# position, so that every load of the net gains the same stage.
proc eco_split_clock_fanout {block limit buffer_cell} {
    set master [[ord::get_db] findMaster $buffer_cell]
    set split 0
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend nets [list [$net getName] $net]
        }
    }
    foreach entry [lsort -index 0 $nets] {
        lassign $entry net_name net
        set loads {}
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lassign [[$iterm getInst] getLocation] x y
                lappend loads [list $x $y [[$iterm getInst] getName] $iterm]
            }
        }
        if {$driver eq "NULL" || [llength $loads] <= $limit} {
            continue
        }
        set groups [expr {([llength $loads] + $limit - 1) / $limit}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        set loads [lsort -integer -index 0 [lsort -index 2 $loads]]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set group [lrange $loads $first [expr {$first + $size - 1}]]
            set name ${::eco_tag}_clock_split_$split
            set buffer [odb::dbInst_create $block $master $name]
            set inner [odb::dbNet_create $block ${name}_net]
            $inner setSigType CLOCK
            set sx 0
            set sy 0
            foreach load $group {
                lassign $load x y inst iterm
                incr sx $x
                incr sy $y
                $iterm disconnect
                $iterm connect $inner
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $inner
            $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
            $buffer setPlacementStatus PLACED
            incr split
        }
        puts "clock net $net_name: [llength $loads] loads under $groups new buffers"
    }
    return $split
}

# Moves the given loads (instance pins and ports) of a net onto new
# buffers, at most limit loads a buffer, grouped by position; each buffer
# stands at x y and is fed from the net. Returns the new buffers' number.
proc eco_buffer_loads {block net loads master prefix x y limit} {
    set entries {}
    foreach load $loads {
        if {[string match "*dbITerm*" $load]} {
            lassign [[$load getInst] getLocation] lx ly
            lappend entries [list $lx $ly "[[$load getInst] getName]/[[$load getMTerm] getName]" $load]
        } else {
            set box [$load getBBox]
            lappend entries [list [$box xMin] [$box yMin] [$load getName] $load]
        }
    }
    set entries [lsort -integer -index 0 [lsort -index 2 $entries]]
    set groups [expr {([llength $entries] + $limit - 1) / $limit}]
    set size [expr {([llength $entries] + $groups - 1) / $groups}]
    set count 0
    for {set first 0} {$first < [llength $entries]} {incr first $size} {
        set name ${prefix}_$count
        if {$count == 0} {
            set name $prefix
        }
        set buffer [odb::dbInst_create $block $master $name]
        set inner [odb::dbNet_create $block ${name}_net]
        foreach entry [lrange $entries $first [expr {$first + $size - 1}]] {
            set load [lindex $entry 3]
            $load disconnect
            $load connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr count
    }
    return $count
}

# Ports whose net meets logic with no buffer of its own between: an input
# whose net has any load but a single buffer, an output whose driver is not
# a buffer that drives the port alone. Each gets a buffer at the port,
# which takes the port's loads (input) or the port (output); the legalizer
# then moves it into a free site beside the pin.
proc eco_port_buffers {block buffer_cell} {
    set master [[ord::get_db] findMaster $buffer_cell]
    set count 0
    set ports {}
    foreach bterm [$block getBTerms] {
        lappend ports [list [$bterm getName] $bterm]
    }
    foreach entry [lsort -index 0 $ports] {
        lassign $entry port bterm
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set driver NULL
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads $iterm
            }
        }
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        if {$input} {
            if {[llength $loads] == 0 || ([llength $loads] == 1
                && [string match "sg13g2_buf_*" [[[[lindex $loads 0] getInst] getMaster] getName]])} {
                continue
            }
        } elseif {$driver eq "NULL" || ([llength $loads] == 0 && [llength [$net getBTerms]] == 1
                  && [string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]])} {
            continue
        }
        set name ${::eco_tag}_port_$count
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$input} {
            set made [eco_buffer_loads $block $net $loads $master $name $x $y 8]
        } else {
            set made [eco_buffer_loads $block $net [list $bterm] $master $name $x $y 8]
        }
        puts "port $port: $made buffers $name ([llength $loads] loads)"
        incr count
    }
    return $count
}

# Names of the nets whose driver has less setup slack than the guard, read
# in a functional-mode session.
proc eco_setup_critical_nets {block guard} {
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        # the driver's slack, or the worst load's where a port drives
        set pins {}
        foreach iterm [$net getITerms] {
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {[$iterm isOutputSignal]} {
                set pins [list $pin]
                break
            }
            lappend pins $pin
        }
        foreach pin $pins {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < $guard} {
                lappend names [$net getName]
                break
            }
        }
    }
    return [lsort $names]
}

# Marks (value 1) or clears (0) dont_touch on the nets named in a file.
proc eco_guard_nets {block file value} {
    set in [open $file r]
    set count 0
    while {[gets $in name] >= 0} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "$file: no net $name"
        }
        $net setDoNotTouch $value
        incr count
    }
    close $in
    return $count
}

# Nets that repair_design leaves too slow (it gives up on some long routed
# nets with RSZ-0075): a memory input whose slew is over macro_slew (ns),
# or a driver whose own slew is over max_slew (ns) or whose load is over
# max_load (farad). Each such net gets a strong buffer beside its driver,
# which takes all its loads.
proc eco_buffer_slow_nets {block macro_slew max_slew max_load buffer_cell} {
    set master [[ord::get_db] findMaster $buffer_cell]
    set nets [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "NULL" || $pin eq ""} {
                continue
            }
            if {[get_property $pin slew_max] > $macro_slew} {
                dict set nets [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                set load [[get_nets -of_objects $pin] capacitance [sta::cmd_scene] max]
                if {[get_property $pin slew_max] > $max_slew || $load > $max_load} {
                    dict set nets [$net getName] $net
                }
                break
            }
        }
    }
    set count 0
    foreach name [lsort [dict keys $nets]] {
        set net [dict get $nets $name]
        set driver NULL
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {$driver eq "NULL" || [llength $loads] == 0} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        set made [eco_buffer_loads $block $net [concat $loads [$net getBTerms]] $master ${::eco_tag}_drive_$count $x $y 8]
        puts "net $name: $made buffers ${::eco_tag}_drive_$count ([llength $loads] loads)"
        incr count
    }
    return $count
}

# Clock nets whose driver stands far from its sinks (a leaf buffer of a
# gated lane tree 1.2 mm from its five flops gave 379 ps of clock slew at
# the typical corner on the third pass) get a buffer at the sinks' centre,
# which takes all the sinks. Leaf nets alone, whose sinks are all
# registers: the trunks are long by design and balanced as they stand,
# and only the registers that hang far out on them are relayed.
proc eco_relay_far_clock_sinks {block max_distance tree_distance buffer_cell} {
    set master [[ord::get_db] findMaster $buffer_cell]
    set dbu [$block getDbUnitsPerMicron]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend nets [list [$net getName] $net]
        }
    }
    set count 0
    foreach entry [lsort -index 0 $nets] {
        lassign $entry net_name net
        set driver NULL
        set loads {}
        set sx 0
        set sy 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads $iterm
                lassign [[$iterm getInst] getLocation] x y
                incr sx $x
                incr sy $y
            }
        }
        if {$driver eq "NULL" || [llength $loads] == 0} {
            continue
        }
        set leaf 1
        foreach iterm $loads {
            if {![string match "sg13g2_*df*" [[[$iterm getInst] getMaster] getName]]} {
                set leaf 0
            }
        }
        lassign [[$driver getInst] getLocation] dx dy
        if {!$leaf} {
            # A tree net that also clocks registers: those over
            # tree_distance from the driver (the fifth pass's four clock
            # slew misses, 285 ps at the typical corner, hung on a level-5
            # net 525 um from its buffer; on a trial of commit 8980df4 one
            # register 280 um from its level-5 buffer, on a net of 276 fF,
            # saw 194 ps) go behind a buffer halfway between the driver
            # and them, which halves both wires.
            set far {}
            set sx 0
            set sy 0
            foreach iterm $loads {
                if {![string match "sg13g2_*df*" [[[$iterm getInst] getMaster] getName]]} {
                    continue
                }
                lassign [[$iterm getInst] getLocation] x y
                if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) > $tree_distance} {
                    lappend far $iterm
                    incr sx $x
                    incr sy $y
                }
            }
            if {![llength $far]} {
                continue
            }
            set fx [expr {$sx / [llength $far]}]
            set fy [expr {$sy / [llength $far]}]
            set distance [expr {(abs($fx - $dx) + abs($fy - $dy)) / double($dbu)}]
            set loads $far
            set cx [expr {($fx + $dx) / 2}]
            set cy [expr {($fy + $dy) / 2}]
        } else {
            set cx [expr {$sx / [llength $loads]}]
            set cy [expr {$sy / [llength $loads]}]
            set distance [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($dbu)}]
            if {$distance <= $max_distance} {
                continue
            }
        }
        set name ${::eco_tag}_clock_relay_$count
        set buffer [odb::dbInst_create $block $master $name]
        set inner [odb::dbNet_create $block ${name}_net]
        $inner setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
        $buffer setLocation $cx $cy
        $buffer setPlacementStatus PLACED
        puts [format "clock net %s: driver %.0f um from its %d sinks, buffer %s" $net_name $distance [llength $loads] $name]
        incr count
    }
    return $count
}

# Skew within each shift group on the routed design. The balance of the
# tree stage (cts_balance.tcl) works on placement estimates; routed, the
# fifth pass's groups spread 0.45 to 0.67 ns at the slow corner where the
# estimates gave 0.30 to 0.40 ns. Shift mode, slow corner, with the clock
# procedures of the tree stage (flow/clock_procs.tcl).
#
# eco_test_clock_make_up: in capture mode the four groups take one
# test_clk edge, and their test clocks were balanced on placement
# estimates by buffers on each group multiplexer's test input
# (cts_balance.tcl). On the fifth pass's routed tree group 0's registers
# arrived 0.8 ns before the other groups' in capture mode. In shift mode a
# group's latency less 5 ns for each group before it is its capture
# latency (shift clock k rises 5k ns after shift clock 0 on the same
# tree), so the groups are measured here, and each is brought to within
# half a buffer of the latest group's mean with buffers on its
# multiplexer's test input, which delay only the test clock. The AHB
# slave's registers join group 0 in the scan modes through buffers on the
# hclk multiplexer's test input: buffers come off that chain, or are
# added, until their mean is within half a buffer of the mean of group
# 0's other registers as group 0's make-up leaves it. Everything is
# measured before the first change.
proc eco_test_clock_make_up {step} {
    set latencies {}
    foreach group {0 1 2 3} {
        set members [expr {$group == 0 ? $::flops_group0 : $::group_flops($group)}]
        lassign [spread $members] - mean -
        lappend latencies [expr {$mean - 5.0 * $group}]
    }
    lassign [spread $::flops_ahb] - ahb_mean -
    set latest [tcl::mathfunc::max {*}$latencies]
    set counts {}
    foreach group {0 1 2 3} latency $latencies {
        set count [expr {int(round(($latest - $latency) / $step))}]
        lappend counts $count
        puts [format "group %d test clock: capture latency %.3f ns against %.3f ns, %d buffers" \
            $group $latency $latest $count]
    }
    set regs_mean [expr {[lindex $latencies 0] + [lindex $counts 0] * $step}]
    set ahb_count [expr {int(round(($ahb_mean - $regs_mean) / $step))}]
    puts [format "AHB registers: mean %.3f ns against %.3f ns for group 0, %+d buffers" \
        $ahb_mean $regs_mean [expr {-$ahb_count}]]
    foreach group {0 1 2 3} count $counts {
        if {$count > 0} {
            set mux [$::block findInst "test_clocks.group\\\[$group\\\].clock_select.mux"]
            delay_input $mux A1 $count
        }
    }
    set input [$::ahb_mux findITerm A1]
    for {set index 0} {$index < $ahb_count} {incr index} {
        set net [$input getNet]
        set source [[driver_of $net] getInst]
        if {![string match "clock_delay_*" [$source getName]] || [llength [$net getITerms]] != 2} {
            puts "AHB test clock: no more buffers of the balance to take off"
            break
        }
        set upstream [[$source findITerm A] getNet]
        $input disconnect
        odb::dbInst_destroy $source
        odb::dbNet_destroy $net
        $input connect $upstream
    }
    if {$ahb_count < 0} {
        delay_input $::ahb_mux A1 [expr {-$ahb_count}]
    }
}

# eco_trim_early_leaves: in each group, a leaf driver whose earliest
# register arrives more than window ns before the group's latest gets
# buffers ahead of its input, one for each step ns short, as long as its
# own latest register stays step/2 before the group's latest. Drivers
# that also clock a memory, and multiplexers, are left alone. Returns the
# number of buffers.
proc eco_trim_early_leaves {window step} {
    set added 0
    foreach group {0 1 2 3} {
        set members $::group_flops($group)
        lassign [spread $members] earliest mean latest
        set leaves [dict create]
        foreach inst $members {
            set driver [driver_of [[$inst findITerm CLK] getNet]]
            dict lappend leaves [[$driver getInst] getName] $inst
        }
        set trimmed 0
        set buffers 0
        foreach driver_name [lsort [dict keys $leaves]] {
            set driver [$::block findInst $driver_name]
            set master [[$driver getMaster] getName]
            if {[string match "sg13g2_mux*" $master]} {
                continue
            }
            set clocks_memory 0
            foreach iterm [[[$driver findITerm [expr {[string match "sg13g2_*lgcp*" $master] ? "GCLK" : "X"}]] getNet] getITerms] {
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    set clocks_memory 1
                }
            }
            if {$clocks_memory} {
                continue
            }
            lassign [spread [dict get $leaves $driver_name]] first - last
            set short [expr {$latest - $window - $first}]
            if {$short <= 0} {
                continue
            }
            set count [expr {int(ceil($short / $step))}]
            set room [expr {int(floor(($latest - $step / 2.0 - $last) / $step))}]
            set count [expr {min($count, $room)}]
            if {$count < 1} {
                continue
            }
            delay_input $driver [expr {[string match "sg13g2_*lgcp*" $master] ? "CLK" : "A"}] $count
            incr trimmed
            incr buffers $count
        }
        puts [format "shift_clk%d: arrival %.3f to %.3f ns (%.3f ns), %d leaves trimmed with %d buffers" \
            $group $earliest $latest [expr {$latest - $earliest}] $trimmed $buffers]
        incr added $buffers
    }
    return $added
}

# the registers of each shift group, and group 0's own and the AHB slave's
proc eco_group_flops {} {
    set ::gated [dict create]
    set ::gate_flops [dict create]
    set sources [flops_by_source]
    foreach group {0 1 2 3} {
        set mux [$::block findInst "test_clocks.group\\\[$group\\\].clock_select.mux"]
        set ::group_flops($group) [dict get $sources [$mux getName]]
    }
    set ::ahb_mux [$::block findInst test_clocks.ahb_clock_select.mux]
    set ::flops_ahb [dict get $sources [$::ahb_mux getName]]
    set ::flops_group0 $::group_flops(0)
    lappend ::group_flops(0) {*}$::flops_ahb
}

# Placement estimates with the signal wires' capacitance per micron scaled
# by factor from the platform's value (setRC.tcl), which is read back from
# the estimator so that the platform stays the one source of it. The
# resistance is left as it is.
proc eco_scale_signal_wires {factor} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set scene [sta::cmd_scene]
    # the estimator answers in ohm/m and F/m, set_wire_rc takes the
    # Liberty units per micron (kohm and pF here)
    set r [expr {[est::wire_signal_resistance $scene] * 1e-9}]
    set c [expr {[est::wire_signal_capacitance $scene] * 1e6 * $factor}]
    set_wire_rc -signal -resistance $r -capacitance $c
    set scaled [est::wire_signal_capacitance $scene]
    puts [format "signal wires: %.4g pF/um, %.4g kohm/um (x%.2f)" $c $r $factor]
    if {abs($scaled - $c * 1e-6) > 1e-3 * $scaled} {
        error "signal wire capacitance is $scaled F/m after scaling, expected [expr {$c * 1e-6}]"
    }
}

# Scan inputs whose hold repair the guard blocks: a register's SCD pin
# with less hold slack than margin, on a net held for functional setup,
# moves onto a buffer of its own beside the register (named prefix_N), so
# that a second hold repair can delay that branch alone. The functional
# loads keep the held net, which gains the buffer's input in place of the
# scan input. On the fifth pass's routed design the capture session at
# the fast corner left scan inputs up to 0.08 ns short this way. Returns
# the number of buffers.
proc eco_isolate_scan_inputs {block margin buffer_cell prefix} {
    set master [[ord::get_db] findMaster $buffer_cell]
    set count 0
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
        set name [get_full_name [get_property $path endpoint]]
        if {[string match "*/SCD" $name]} {
            lappend pins [list $name [get_property $path slack]]
        }
    }
    foreach entry [lsort -index 0 $pins] {
        lassign $entry name slack
        # the database escapes the brackets of bus bits in instance names
        set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 end-4]]]
        if {$inst eq "NULL"} {
            error "scan input $name: no instance"
        }
        set iterm [$inst findITerm SCD]
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isDoNotTouch]} {
            continue
        }
        lassign [$inst getLocation] x y
        # the held net is opened for the edit alone
        $net setDoNotTouch 0
        eco_buffer_loads $block $net [list $iterm] $master ${prefix}_$count $x $y 1
        $net setDoNotTouch 1
        puts [format "scan input %s: hold slack %.3f ns on held net %s, buffer %s_%d" $name $slack [$net getName] $prefix $count]
        incr count
    }
    return $count
}

# eco_func_clock_make_up: in functional mode each group's registers take
# clk through the functional input (A0) of the group's clock multiplexer,
# balanced on placement estimates by the tree stage (cts_func.tcl). On the
# routed design of commit 8980df4 group 3's registers arrived 0.21 ns after
# the other groups' on average (means 4.66, 4.65, 4.65 and 4.87 ns at the
# slow corner), and the worst setup paths ran from late group 3 registers
# into early group 0 registers. Each group is brought to within half a
# buffer of the latest group's mean with buffers on its multiplexer's
# functional input, which delay only the functional clock. Measured
# before the first change; returns the number of buffers.
proc eco_func_clock_make_up {step} {
    set means {}
    foreach group {0 1 2 3} {
        set members [expr {$group == 0 ? $::flops_group0 : $::group_flops($group)}]
        lassign [spread $members] - mean -
        lappend means $mean
    }
    set latest [tcl::mathfunc::max {*}$means]
    set added 0
    foreach group {0 1 2 3} mean $means {
        set count [expr {int(round(($latest - $mean) / $step))}]
        puts [format "group %d functional clock: mean %.3f ns against %.3f ns, %d buffers" \
            $group $mean $latest $count]
        if {$count > 0} {
            set mux [$::block findInst "test_clocks.group\\\[$group\\\].clock_select.mux"]
            delay_input $mux A0 $count
            incr added $count
        }
    }
    return $added
}

# Clock gates and multiplexers that drive a long clock net with a slow
# edge: on the routed design of commit 8980df4 three groups' test clock
# gates (sg13g2_slgcp_1, the kit's only test-enabled gate) drove 178 to
# 225 fF with 1.1 to 1.4 ns slews at the slow corner, 1.09 ns of delay in
# one, and a capture-mode hold path through one read 0.41 ns worse after
# the route than the ECO's session had estimated it. Each such driver gets
# a strong buffer beside it, which takes all its loads. Returns the number
# of buffers.
proc eco_buffer_slow_clock_drivers {block max_slew buffer_cell} {
    set master [[ord::get_db] findMaster $buffer_cell]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match "sg13g2_*lgcp*" [[$inst getMaster] getName]]
                && ![string match "sg13g2_mux*" [[$inst getMaster] getName]]} {
                continue
            }
            set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $max_slew} {
                lappend nets [list [$net getName] $net $iterm $slew]
            }
        }
    }
    set count 0
    foreach entry [lsort -index 0 $nets] {
        lassign $entry name net driver slew
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        lassign [[$driver getInst] getLocation] x y
        set prefix ${::eco_tag}_clock_drive_$count
        set made [eco_buffer_loads $block $net $loads $master $prefix $x $y 8]
        for {set index 0} {$index < $made} {incr index} {
            set buffer [expr {$index == 0 ? $prefix : "${prefix}_$index"}]
            [$block findNet ${buffer}_net] setSigType CLOCK
        }
        puts [format "clock net %s: driver slew %.3f ns, %d buffers %s_clock_drive_%d" $name $slew $made $::eco_tag $count]
        incr count
    }
    return $count
}

# Chains of repair buffers: the setup repair can string rebuffer* cells
# one after another on a long net. On a trial of the functional session
# (commit 1bbdb54 with the functional make-up) it left 18 sg13g2_buf_1 and
# buf_2 cells in series, 2.5 ns, on the worst path after the route. Chains
# of at least min_length rebuffer cells, each driving only the next, are
# removed; the electrical repair then drives the net anew. Returns the
# number of cells removed.
proc eco_remove_buffer_chains {block min_length} {
    set next [dict create]
    set is_rebuffer [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match "rebuffer*" $name] || ![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
            continue
        }
        dict set is_rebuffer $name 1
    }
    set fed [dict create]
    dict for {name -} $is_rebuffer {
        set out [[[$block findInst $name] findITerm X] getNet]
        set loads {}
        foreach iterm [$out getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads [[$iterm getInst] getName]
            }
        }
        if {[llength $loads] == 1 && [llength [$out getBTerms]] == 0
            && [dict exists $is_rebuffer [lindex $loads 0]]} {
            dict set next $name [lindex $loads 0]
            dict set fed [lindex $loads 0] 1
        }
    }
    set names {}
    dict for {name -} $is_rebuffer {
        if {[dict exists $fed $name]} {
            continue
        }
        set chain [list $name]
        while {[dict exists $next [lindex $chain end]]} {
            lappend chain [dict get $next [lindex $chain end]]
        }
        if {[llength $chain] >= $min_length} {
            puts "buffer chain of [llength $chain] from [lindex $chain 0]"
            lappend names {*}$chain
        }
    }
    # remove_buffers with no argument would take every buffer off
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    return [llength $names]
}
