set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Touch-up of the ECO's routed design. The ECO route routes every net
# afresh, which moves single paths by a few tens of picoseconds against
# the sessions' view, so the last misses are repaired here without
# another full route: each session edits against the parasitics of the
# routed wires, and the last one routes only the nets that the edits
# changed and keeps the wires of every other net.
#
# - skew: shift mode at the slow corner, in each shift group whose spread
#   exceeds 0.5 ns: the clock buffers above leaves that arrive more than
#   0.225 ns after the group's mean sized up where a trial shows a gain,
#   then buffers ahead of the highest clock cell whose registers all
#   arrive more than 0.45 ns before the group's latest (at a clock
#   multiplexer, on its test clock input alone). The ECO's full route
#   moves single clock leaves by a few tenths of a nanosecond (the eighth
#   pass's route took groups 0 and 2 from inside the limit of 0.6 ns to
#   0.609 and 0.699 ns), which these edits take back on the routed wires.
# - setup: functional mode at the slow corner, cells on the failing paths
#   sized up.
# - func: the fast corner with the functional SDC, hold as in the scan
#   modes below, for the registers whose clock the skew session moved.
# - shift, capture: the fast corner alone with each scan mode's SDC, a
#   delay cell in front of each failing register or memory input, a plain
#   buffer where its net has less than 0.8 ns of functional setup slack
#   and the input itself has less too, and under 0.3 ns the cell on the
#   nearest net up the path with more (lists of the setup session); rounds
#   that give a touch-up cell still under the margin the next longer delay.
# - route: fill, detailed route of the changed nets, antenna rounds.
#
# The skew session reads the SPEF that the ECO route wrote of the routed
# design, and extracts the design again after it has written its
# database, without the nets that it changed; every later session reads
# that SPEF over placement estimates, which give the changed and new nets
# their parasitics. The edits are made directly and not by repair_timing,
# which stops with EST-0104 on parasitics read from a SPEF alone, and a
# session extracts only after its last write_db, since wires that the
# extractor stores again are what the detailed router cannot read back
# (DRT-1010; Routing run record, "Second pass: bands sized by area").
set step $::env(TOUCH_STEP)
set steps {
    skew    {5_eco.odb           5_touch_skew.odb     slow shift}
    setup   {5_touch_skew.odb    5_touch_setup.odb    slow func}
    func    {5_touch_setup.odb   5_touch_func.odb     fast func}
    shift   {5_touch_func.odb    5_touch_shift.odb    fast shift}
    capture {5_touch_shift.odb   5_touch_capture.odb  fast capture}
    route   {5_touch_capture.odb 5_touch.odb          slow func}
}
lassign [dict get $steps $step] input output corner mode
read_db $build/$input
set suffix [expr {$corner eq "slow" ? "" : "_FAST"}]
read_liberty $::env(CELL_LIB$suffix)
foreach lib $::env(MACRO_LIBS$suffix) {
    read_liberty $lib
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set block [ord::get_db_block]
source flow/eco_procs.tcl
source flow/extract.tcl

if {$step eq "route"} {
    # The incremental global router takes only the nets that are created
    # or changed while it is open, and a net that an earlier session
    # created is unknown to it, so every net without wires is made again
    # under its own name inside that window.
    global_route -start_incremental
    set remade 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} {
            continue
        }
        set iterms [$net getITerms]
        set bterms [$net getBTerms]
        if {[llength $iterms] + [llength $bterms] < 2} {
            continue
        }
        set name [$net getName]
        set fresh [odb::dbNet_create $block ${name}_touch]
        $fresh setSigType [$net getSigType]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $fresh
        }
        foreach bterm $bterms {
            $bterm disconnect
            $bterm connect $fresh
        }
        odb::dbNet_destroy $net
        if {![$fresh rename $name]} {
            error "cannot name net ${name}_touch back to $name"
        }
        incr remade
    }
    puts "$remade nets without wires made again for the router"
    global_route -end_incremental -congestion_report_file $build/5_touch_congestion.rpt
    filler_placement $fill_cells
    global_connect
    check_placement
    detailed_route -output_drc $build/5_touch_drc.rpt -verbose 1
    for {set pass 1} {$pass <= 3 && [check_antennas] > 0} {incr pass} {
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
        filler_placement $fill_cells
        global_connect
        detailed_route -output_drc $build/5_touch_drc.rpt -verbose 1
    }
    check_antennas
    check_placement
    set open {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            lappend open [$net getName]
        }
    }
    if {[llength $open]} {
        error "[llength $open] nets without wires after the route: [lrange $open 0 9]"
    }
    write_db $build/$output

    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    extract_corners $build/5_touch_after slow 0
    puts "after the touch-up route (func)"
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
    report_tns -max
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
    exit
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
if {$step eq "skew"} {
    read_spef $build/5_eco_after_$corner.spef
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    read_spef $build/5_touch_skew_after_$corner.spef
}

# the next drive strength of a combinational cell, or "" at the largest
proc touch_stronger {master} {
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> base drive]} {
        return ""
    }
    foreach next {2 4 8 16} {
        if {$next > $drive && [[ord::get_db] findMaster ${base}_$next] ne "NULL"} {
            return ${base}_$next
        }
    }
    return ""
}

# The combinational stage of an endpoint's worst path whose next drive
# strength gains the endpoint most without losing design slack, sized up;
# each candidate is tried and taken back. Returns {instance old new gain}
# or {} when no stage gains.
proc touch_size_best_stage {block endpoint} {
    set pin [get_pins $endpoint]
    set start [get_property $pin slack_max]
    set worst [sta::worst_slack -max]
    set path [find_timing_paths -path_delay max -to $pin -group_path_count 1]
    set names {}
    foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        if {[get_property $point_pin direction] eq "output"} {
            lappend names [file dirname [get_full_name $point_pin]]
        }
    }
    set best {}
    set best_gain 0.001
    foreach name [lsort -unique $names] {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL" || [[$inst getMaster] isSequential]} {
            continue
        }
        set old [[$inst getMaster] getName]
        set new [touch_stronger $old]
        if {$new eq ""} {
            continue
        }
        replace_cell [get_cells $name] [get_lib_cells */$new]
        set gain [expr {[get_property $pin slack_max] - $start}]
        set loss [expr {$worst - [sta::worst_slack -max]}]
        replace_cell [get_cells $name] [get_lib_cells */$old]
        if {$gain > $best_gain && $loss < 0.001} {
            set best [list $name $old $new $gain]
            set best_gain $gain
        }
    }
    if {[llength $best]} {
        lassign $best name old new
        replace_cell [get_cells $name] [get_lib_cells */$new]
    }
    return $best
}

# The delay cell on an endpoint's worst path whose next shorter delay gains
# the endpoint most without losing design slack, shortened. Scan-mode hold
# repairs before the route put delay cells on paths that the route left
# short of functional setup (the fourteenth pass: three of the longest on
# the backtrack's 32-way select into backtrack.bin[2], -0.47 ns after the
# ECO route, where no stage gains by its size); the hold sessions below
# then restore hold at the fast corner up the path, on nets with setup
# slack. Returns {instance old new gain} or {}.
proc touch_shorten_delay {block endpoint} {
    set shorter {
        sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1
        sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
        sg13g2_dlygate4sd1_1 sg13g2_buf_1
    }
    set pin [get_pins $endpoint]
    set start [get_property $pin slack_max]
    set worst [sta::worst_slack -max]
    set path [find_timing_paths -path_delay max -to $pin -group_path_count 1]
    set names {}
    foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        if {[get_property $point_pin direction] eq "output"} {
            lappend names [file dirname [get_full_name $point_pin]]
        }
    }
    set best {}
    set best_gain 0.001
    foreach name [lsort -unique $names] {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL"} {
            continue
        }
        set old [[$inst getMaster] getName]
        if {![dict exists $shorter $old]} {
            continue
        }
        set new [dict get $shorter $old]
        replace_cell [get_cells $name] [get_lib_cells */$new]
        set gain [expr {[get_property $pin slack_max] - $start}]
        set loss [expr {$worst - [sta::worst_slack -max]}]
        replace_cell [get_cells $name] [get_lib_cells */$old]
        if {$gain > $best_gain && $loss < 0.001} {
            set best [list $name $old $new $gain]
            set best_gain $gain
        }
    }
    if {[llength $best]} {
        lassign $best name old new
        replace_cell [get_cells $name] [get_lib_cells */$new]
    }
    return $best
}

# The load pin nearest the endpoint on a hold path, outside the touch-up's
# own cells and the nets in strict, whose net can take one more cell in
# front of it: as many as the functional setup slack of the net under the
# touch-up's cells there allows (net_slack, 1.5 ns where a net is missing),
# less 0.1 ns, at about 0.12 ns a plain buffer and 0.3 ns a delay cell at
# the slow corner, and at most four. Returns {instance iterm net master}
# or {}.
proc touch_hold_room {block path strict net_slack ladder} {
    set points [get_property $path points]
    foreach point [lreverse [lrange $points 0 end-1]] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        if {![regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> owner pin_name]} {
            continue
        }
        set inst [$block findInst [string map {[ \\[ ] \\]} $owner]]
        if {$inst eq "NULL" || [string match "touch_*" [$inst getName]]} {
            continue
        }
        set iterm [$inst findITerm $pin_name]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set ahead 0
        set probe $net
        while {1} {
            set driver [$probe getFirstOutput]
            if {$driver eq "NULL" || ![string match "touch_*" [[$driver getInst] getName]]
                || [llength [$probe getITerms]] != 2} {
                break
            }
            incr ahead
            set probe [[[$driver getInst] findITerm A] getNet]
        }
        if {[dict exists $strict [$probe getName]]} {
            continue
        }
        set room [expr {[dict exists $net_slack [$probe getName]] ? [dict get $net_slack [$probe getName]] : 1.5}]
        if {$room >= 0.8} {
            set master [lindex $ladder 1]
            set cost 0.3
        } else {
            set master [lindex $ladder 0]
            set cost 0.12
        }
        if {$ahead < min(4, int(($room - 0.1) / $cost))} {
            return [list $inst $iterm $net [[ord::get_db] findMaster $master]]
        }
    }
    return {}
}

# the clock cells above a register, nearest first, through buffers and
# unit clock gates up to the first other cell (its group's or the AHB
# slave's clock multiplexer), which ends the list
proc touch_clock_chain {inst} {
    set chain {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        lappend chain $cell
        set master [[$cell getMaster] getName]
        if {[string match "sg13g2_buf_*" $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[string match "sg13g2_*lgcp*" $master] && ![string match "test_clocks.*" [$cell getName]]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            break
        }
    }
    return $chain
}

# the latest and earliest clock arrival (late, rising) over registers
proc touch_latest {flops} {
    set latest -1e9
    foreach inst $flops {
        set latest [expr {max($latest, [arrival "[$inst getName]/CLK"])}]
    }
    return $latest
}

# Shift skew of one group: sizing above late leaves, then delay ahead of
# early subtrees. target is the spread above which the group is edited,
# window the spread that the edits aim at, step the delay of one buffer.
proc touch_skew_group {block group target window step memory_cells} {
    set flops $::group_flops($group)
    lassign [spread $flops] earliest mean latest
    puts [format "shift_clk%d: arrival %.3f to %.3f ns (%.3f ns), mean %.3f ns" \
        $group $earliest $latest [expr {$latest - $earliest}] $mean]
    if {$latest - $earliest <= $target} {
        puts "shift_clk$group: within [format %.2f $target] ns, left"
        return 0
    }
    set edits 0

    # late leaves: their leaf cell and the two clock buffers above it get
    # the next drive strength, one at a time, where a trial gains the
    # leaf's latest register more than 5 ps
    set late_limit [expr {$mean + $window / 2.0}]
    set leaves [dict create]
    foreach inst $flops {
        set leaf [lindex [touch_clock_chain $inst] 0]
        dict lappend leaves [$leaf getName] $inst
    }
    foreach leaf_name [lsort [dict keys $leaves]] {
        set members [dict get $leaves $leaf_name]
        set last [touch_latest $members]
        if {$last <= $late_limit} {
            continue
        }
        set chain [lrange [touch_clock_chain [lindex $members 0]] 0 2]
        for {set round 0} {$round < 4 && $last > $late_limit} {incr round} {
            set best {}
            set best_gain 0.005
            foreach cell $chain {
                set name [$cell getName]
                set old [[$cell getMaster] getName]
                if {![string match "sg13g2_buf_*" $old] || [dict exists $memory_cells $name]} {
                    continue
                }
                set new [touch_stronger $old]
                if {$new eq ""} {
                    continue
                }
                replace_cell [get_cells $name] [get_lib_cells */$new]
                set gain [expr {$last - [touch_latest $members]}]
                replace_cell [get_cells $name] [get_lib_cells */$old]
                if {$gain > $best_gain} {
                    set best [list $name $old $new $gain]
                    set best_gain $gain
                }
            }
            if {![llength $best]} {
                break
            }
            lassign $best name old new gain
            replace_cell [get_cells $name] [get_lib_cells */$new]
            set last [touch_latest $members]
            puts [format "shift_clk%d: leaf %s at %.3f ns, %s from %s to %s, %.3f ns gained" \
                $group $leaf_name $last $name $old $new $gain]
            incr edits
        }
    }

    # early subtrees: the highest clock cell whose registers all arrive
    # before the group's latest less the window takes buffers ahead of its
    # input, one for each step short, as long as its latest register stays
    # half a step before the group's latest
    lassign [spread $flops] earliest mean latest
    set threshold [expr {$latest - $window}]
    set below [dict create]
    set chains [dict create]
    foreach inst $flops {
        set value [arrival "[$inst getName]/CLK"]
        set chain [touch_clock_chain $inst]
        dict set chains [$inst getName] [list $value $chain]
        foreach cell $chain {
            set name [$cell getName]
            if {![dict exists $below $name]} {
                dict set below $name [list $value $value]
            } else {
                lassign [dict get $below $name] first last
                dict set below $name [list [expr {min($first, $value)}] [expr {max($last, $value)}]]
            }
        }
    }
    set chosen [dict create]
    dict for {name entry} $chains {
        lassign $entry value chain
        if {$value >= $threshold} {
            continue
        }
        foreach cell [lreverse $chain] {
            set cell_name [$cell getName]
            lassign [dict get $below $cell_name] first last
            if {$last < $threshold && ![dict exists $memory_cells $cell_name]} {
                dict set chosen $cell_name $cell
                break
            }
        }
    }
    set buffers 0
    foreach cell_name [lsort [dict keys $chosen]] {
        set cell [dict get $chosen $cell_name]
        lassign [dict get $below $cell_name] first last
        set count [expr {int(ceil(($threshold - $first) / $step))}]
        set room [expr {int(floor(($latest - $step / 2.0 - $last) / $step))}]
        set count [expr {min($count, $room)}]
        if {$count < 1} {
            continue
        }
        set master [[$cell getMaster] getName]
        if {[string match "sg13g2_buf_*" $master]} {
            set pin A
        } elseif {[string match "sg13g2_*lgcp*" $master]} {
            set pin CLK
        } elseif {[string match "sg13g2_mux2_*" $master]} {
            # the test clock input: functional mode keeps its clock
            set pin A1
        } else {
            puts "shift_clk$group: $cell_name ($master) is no buffer, gate or multiplexer, left"
            continue
        }
        delay_input $cell $pin $count
        puts [format "shift_clk%d: %s (%s) registers %.3f to %.3f ns, %d buffers at %s" \
            $group $cell_name $master $first $last $count $pin]
        incr buffers $count
    }
    puts "shift_clk$group: $buffers buffers ahead of early subtrees"
    return [expr {$edits + $buffers}]
}

puts "before ($step)"
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min

remove_fillers
set cells_before [eco_cell_snapshot $block]
set nets_before [eco_net_snapshot $block]
# The margins cover the gap between this view and sign-off's parasitics,
# and between sign-off's Liberty and the kit's: on the eleventh pass,
# margins of 0.02 ns left functional setup at +0.029 ns and hold at
# -0.014 to +0.013 ns with the kit's Liberty on sign-off's extraction, where
# this view had said +0.01 to +0.02 ns. On the fourteenth pass the route of
# the changed nets took 0.09 ns from a setup session that ended at +0.05 ns
# (the kit's Liberty at -0.04 ns on the final extraction), so setup keeps
# 0.15 ns here.
set setup_margin 0.15
set hold_margin 0.06
if {$step eq "skew"} {
    # Groups over 0.5 ns are edited (0.1 ns inside the limit of 0.6 ns),
    # towards a spread of 0.45 ns; a sg13g2_buf_2 in the tree takes about
    # 0.115 ns at the slow corner. Cells above a memory's clock are left
    # alone, since the memories' timing was closed on their latency.
    set ::block $block
    source flow/clock_procs.tcl
    set ::buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
    set ::delay_prefix touch_skew_delay
    set ::delay_index 0
    set memory_cells [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match "*CLK*" [[$iterm getMTerm] getName]]} {
                continue
            }
            while {$net ne "NULL"} {
                set driver [driver_of $net]
                if {$driver eq "NULL"} {
                    break
                }
                set cell [$driver getInst]
                set master [[$cell getMaster] getName]
                dict set memory_cells [$cell getName] 1
                if {[string match "sg13g2_buf_*" $master]} {
                    set net [[$cell findITerm A] getNet]
                } elseif {[string match "sg13g2_*lgcp*" $master]} {
                    set net [[$cell findITerm CLK] getNet]
                } else {
                    break
                }
            }
        }
    }
    puts "[dict size $memory_cells] clock cells above memories"
    eco_group_flops
    set edits 0
    foreach group {0 1 2 3} {
        incr edits [touch_skew_group $block $group 0.5 0.45 0.115 $memory_cells]
    }
    puts "$edits skew edits"
} elseif {$step eq "setup"} {
    # memory inputs near their slew limit
    # The memories' Liberty limits their inputs to 0.595 ns at the slow
    # corner. The ECO's structural session buffers those over 0.40 ns, but
    # its route can lengthen a net after that check: on the tenth pass a
    # placement buffer 230 um from state_1_1's A_DIN[8] reached 0.616 ns at
    # sign-off. A memory input over 0.54 ns gets a strong buffer beside its
    # driver, as in the ECO.
    set ::eco_tag touch
    puts "[eco_buffer_slow_nets $block 0.54 100.0 1.0 sg13g2_buf_8] slow memory nets buffered"

    # up to three stages a failing endpoint, worst endpoint first; a delay
    # cell on the path is shortened before any stage is sized, up to three
    # steps of the delay ladder
    for {set round 0} {$round < 6} {incr round} {
        set sized 0
        set endpoints {}
        foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin] {
            lappend endpoints [get_full_name [get_property $path endpoint]]
        }
        foreach endpoint $endpoints {
            set pin [get_pins $endpoint]
            set slack [get_property $pin slack_max]
            if {$slack >= $setup_margin} {
                continue
            }
            set stage [touch_shorten_delay $block $endpoint]
            if {![llength $stage] && $round < 3} {
                set stage [touch_size_best_stage $block $endpoint]
            }
            if {![llength $stage]} {
                puts "$endpoint: slack $slack ns, no stage gains"
                continue
            }
            lassign $stage name old new gain
            puts [format "%s: slack %.3f ns, %s from %s to %s, %.3f ns gained" $endpoint $slack $name $old $new $gain]
            incr sized
        }
        if {!$sized} {
            break
        }
    }
} else {
    # A register input on a net with less than 0.8 ns of functional setup
    # slack gets a plain buffer (about 0.1 ns at the slow corner) in place
    # of the delay cell, and one under 0.3 ns is left alone.
    # The cells from the shortest to the longest delay: the smallest delay
    # cell gained 0.06 ns at the fast corner on the eleventh pass, the next
    # two about 0.04 and 0.17 ns more (0.08 and 0.38 ns more at the slow
    # corner).
    set ladder {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
    set strict [dict create]
    set in [open $build/5_touch_guard_strict.txt r]
    while {[gets $in name] >= 0} {
        dict set strict $name 1
    }
    close $in
    set input_slack [dict create]
    set in [open $build/5_touch_guard_inputs.txt r]
    while {[gets $in line] >= 0} {
        dict set input_slack [lindex $line 0] [lindex $line 1]
    }
    close $in
    set net_slack [dict create]
    set in [open $build/5_touch_guard_slack.txt r]
    while {[gets $in line] >= 0} {
        dict set net_slack [lindex $line 0] [lindex $line 1]
    }
    close $in
    eco_guard_nets $block $build/5_touch_guard.txt 1
    set count 0
    # Each round times the edits of the one before on placement estimates
    # and takes every input still under the margin again: a cell that the
    # touch-up put in front of it alone takes the next longer delay, within
    # what the input's functional setup slack allows. On the eleventh pass
    # one round of cells, chosen by their expected gain, left the capture
    # session at 0.00 ns on its own view.
    for {set round 0} {$round < 4} {incr round} {
        set edits 0
        set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin]
        set endpoints {}
        foreach path $paths {
            lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $path]
        }
        puts "round $round: [llength $endpoints] inputs under [format %.2f $hold_margin] ns"
        foreach entry $endpoints {
            lassign $entry name slack path
            if {![regexp {^(.*)/([^/]+)$} $name -> owner pin]} {
                puts "$name: not a cell input, left"
                continue
            }
            set inst [$block findInst [string map {[ \\[ ] \\]} $owner]]
            if {$inst eq "NULL"} {
                puts "$name: not a cell input, left"
                continue
            }
            set memory [[$inst getMaster] isBlock]
            if {!$memory && $pin ni {D SCD}} {
                puts "$name: not a register or memory input, left"
                continue
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            set need [expr {$hold_margin - $slack}]
            set known [dict exists $input_slack $name]
            set own [expr {$known ? [dict get $input_slack $name] : 0.0}]

            # the longest cell that the input may take: a scan input takes
            # no functional path; a functional input on a net that is not
            # held has 0.8 ns of functional setup slack on its driver's worst
            # path; on a held net the input's own slack counts, and a plain
            # buffer is all that an input under 0.5 ns takes
            set driver [$net getFirstOutput]
            set behind [expr {$driver ne "NULL" && [string match "touch_*" [[$driver getInst] getName]]
                              && [llength [$net getITerms]] == 2}]
            set source_net $net
            if {$behind} {
                set source_net [[[$driver getInst] findITerm A] getNet]
            }
            if {$pin eq "SCD"} {
                set longest 3
            } elseif {$known && $own >= 1.2} {
                set longest 3
            } elseif {($known && $own >= 0.8) || ![$source_net isDoNotTouch]} {
                set longest 2
            } elseif {$known && $own >= 0.5} {
                # the smallest delay cell, at most 0.3 ns at the slow corner
                set longest 1
            } else {
                set longest 0
            }

            # a cell of the touch-up in front of this input alone: the next
            # longer delay
            if {$behind} {
                set cell [$driver getInst]
                set step_now [lsearch $ladder [[$cell getMaster] getName]]
                if {$step_now < 0 || $step_now >= $longest} {
                    # a held functional input at its longest cell: a cell
                    # up the path where a net has the room (on the twelfth
                    # pass meas_in.tail_r[2], behind a plain buffer with
                    # 0.31 ns of its own, ended at +0.009 ns in shift with
                    # the kit's Liberty)
                    set upstream {}
                    if {$pin ne "SCD" && [$source_net isDoNotTouch]} {
                        set upstream [touch_hold_room $block $path $strict $net_slack $ladder]
                    }
                    if {![llength $upstream]} {
                        puts [format "%s: hold slack %.3f ns, behind %s (%s), the longest that the input allows, left" \
                            $name $slack [$cell getName] [[$cell getMaster] getName]]
                        continue
                    }
                    lassign $upstream where up_iterm up_net master
                    set held [$up_net isDoNotTouch]
                    $up_net setDoNotTouch 0
                    lassign [$where getLocation] x y
                    eco_buffer_loads $block $up_net [list $up_iterm] $master touch_${step}_$count $x $y 1
                    $up_net setDoNotTouch $held
                    puts [format "%s: hold slack %.3f ns, behind %s at the longest that the input allows, %s touch_%s_%d at %s/%s" \
                        $name $slack [$cell getName] [$master getName] $step $count [$where getName] [[$up_iterm getMTerm] getName]]
                    incr count
                    incr edits
                    continue
                }
                set next [[ord::get_db] findMaster [lindex $ladder [expr {$step_now + 1}]]]
                $cell swapMaster $next
                puts [format "%s: hold slack %.3f ns, %s now %s" $name $slack [$cell getName] [$next getName]]
                incr edits
                continue
            }
            # One touch-up cell a functional input at a time: the list of
            # nets that functional setup needs does not know the nets of
            # earlier sessions. A scan input takes a second one, since its
            # net carries the scan path alone (on a make run of commit
            # 29a5217 the capture session left a scan input at -0.05 ns
            # behind the shift session's cell, and another behind the
            # functional session's).
            if {$pin ne "SCD" && $driver ne "NULL" && [string match "touch_*" [[$driver getInst] getName]]} {
                puts "$name: behind [[$driver getInst] getName] already, which drives other inputs, left"
                continue
            }

            # A held net is held for its driver's worst path, which may end at
            # another load. The cell drives this input alone, so an input whose
            # own paths have 0.8 ns of functional setup slack takes a delay
            # cell all the same (eleventh pass: cost_array.lanes[4].unit.centre[1]
            # took a plain buffer in capture and stayed at -0.014 ns with the
            # kit's Liberty, while its own input had 5.7 ns to spare).
            set held_input [expr {[$net isDoNotTouch] && $pin ne "SCD"}]
            if {$held_input && $known && $own >= 0.8} {
                puts "$name: on a held net, [format %.2f $own] ns of functional setup slack at the input"
                set held_input 0
            }
            # the first cell by the expected gain, within what the input allows
            if {$need > 0.1 && $longest >= 3} {
                set step_first 3
            } elseif {$need > 0.06 && $longest >= 2} {
                set step_first 2
            } else {
                set step_first [expr {min(1, $longest)}]
            }
            set master [[ord::get_db] findMaster [lindex $ladder $step_first]]

            # A register input on a net with less than 0.3 ns of functional setup
            # slack takes its cell further up the failing path instead, on the
            # nearest net with more: on the tenth pass the shift hold of
            # meas_in.tail_r[13] from meas_data[13] stayed at +0.004 ns, since
            # its D net also carries meas_valid's late select path, while the
            # multiplexer's data input had about 3 ns to spare.
            set where $inst
            if {$held_input && [dict exists $strict [$net getName]]} {
                set upstream [touch_hold_room $block $path $strict $net_slack $ladder]
                if {![llength $upstream]} {
                    puts "$name: on a net with less than 0.3 ns of functional setup slack, and no room above it, left"
                    continue
                }
                lassign $upstream where iterm net upstream_master
                puts "$name: on a net with less than 0.3 ns of functional setup slack, cell at [$where getName]/[[$iterm getMTerm] getName]"
            }

            # a scan input takes no functional path, so a held net is opened for it
            if {$held_input && [$net isDoNotTouch]} {
                set master [[ord::get_db] findMaster [lindex $ladder 0]]
            }
            if {[info exists upstream_master]} {
                set master $upstream_master
                unset upstream_master
            }
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            if {$memory && $where eq $inst} {
                # beside the memory's pin, not at the memory's origin
                lassign [$iterm getAvgXY] found x y
            } else {
                lassign [$where getLocation] x y
            }
            eco_buffer_loads $block $net [list $iterm] $master touch_${step}_$count $x $y 1
            $net setDoNotTouch $held
            puts [format "%s: hold slack %.3f ns, %s touch_%s_%d" $name $slack [$master getName] $step $count]
            incr count
            incr edits
        }
        if {!$edits} {
            break
        }
    }
    eco_guard_nets $block $build/5_touch_guard.txt 0
}
set changed [eco_changed_cells $block $cells_before]
puts "[llength $changed] new or resized cells"
eco_legalize $block $changed
puts "[eco_unroute_changed $block $cells_before $nets_before] nets unrouted by the edits"

if {$step eq "setup"} {
    # the nets that the hold sessions leave alone, as in the ECO
    foreach {file guard} {5_touch_guard.txt 0.8 5_touch_guard_strict.txt 0.3} {
        set names [eco_setup_critical_nets $block $guard]
        set out [open $build/$file w]
        puts $out [join $names \n]
        close $out
        puts "[llength $names] nets with less than $guard ns of functional setup slack"
        set held($guard) $names
    }

    # each net under 1.5 ns with its driver's functional setup slack (the
    # worst load's where a port drives), for the cells that the hold
    # sessions put up a path
    set out [open $build/5_touch_guard_slack.txt w]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {[$iterm isOutputSignal]} {
                set pins [list $pin]
                break
            }
            lappend pins $pin
        }
        set worst ""
        foreach pin $pins {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
        if {$worst ne "" && $worst < 1.5} {
            puts $out [list [$net getName] $worst]
            incr count
        }
    }
    close $out
    puts "$count nets with less than 1.5 ns of functional setup slack"

    # register inputs on the held nets, with their own setup slack
    set out [open $build/5_touch_guard_inputs.txt w]
    set count 0
    foreach name $held(0.8) {
        foreach iterm [[$block findNet $name] getITerms] {
            set memory [[[$iterm getInst] getMaster] isBlock]
            if {[$iterm isInputSignal] && ($memory || [[$iterm getMTerm] getName] eq "D")} {
                set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                puts $out [list [get_full_name $pin] [get_property $pin slack_max]]
                incr count
            }
        }
    }
    close $out
    puts "$count register inputs on those nets"
}

write_db $build/$output
if {$step eq "skew"} {
    # Extraction after write_db (see above), without the changed nets,
    # which the placement estimates then stand for: the SPEF of every
    # later session, and the spreads as the edits leave them.
    extract_corners $build/5_touch_skew_after {slow fast} 0 0
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    read_spef $build/5_touch_skew_after_slow.spef
    foreach group {0 1 2 3} {
        lassign [spread $::group_flops($group)] earliest mean latest
        puts [format "after: shift_clk%d, arrival %.3f to %.3f ns (%.3f ns)" $group $earliest $latest [expr {$latest - $earliest}]]
    }
}
puts "after ($step), changed nets on placement estimates"
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min
