set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Last setup repair of the touch-up's routed design, functional mode at the
# slow corner with the kit's Liberty, on the extracted wires.
#
# The touch-up sizes one stage a step and keeps a size only where a trial
# on its view gains; a stage whose weakness is the wire it drives gains
# little from one size up and nothing from a move. On the fifteenth pass
# two endpoints stayed under the margin after the touch-up's route:
# warp.project.second_unit.middle_product[14] at -0.18 ns, whose last gate
# (an xor2_1) drove 200 um of wire to the one buffer in front of the
# register, and warp.search.stage_coarse[0] at -0.13 ns, through three
# buf_1 and an a21oi_1 on wires of 50 to 120 um. On the worst path of each
# endpoint under the margin, worst endpoint first:
#
# - a buffer that is the only load of its input net and lies more than
#   $far um from that net's driver moves beside the driver, so that the
#   buffer and not the gate drives the long wire;
# - a stage of drive 1 or 2 whose net then still reaches more than
#   $reach um, or drives more than $fanout loads, takes the next drive
#   strength (a buffer of drive 1 the next but one), once a round;
#
# in rounds, until no endpoint under the margin has such a stage left on
# its worst path.
#
# Electrical limits first. On the same pass sign-off found seven data
# inputs of state_0_1 at up to 0.95 ns of slew (limit 0.595 ns): their
# drivers stood 1.7 to 2.2 mm from the macro, and the buffers that the
# ECO and the touch-up put beside those drivers drove the whole wire. A
# memory output, ptr_2's A_DOUT[34], drove 64.98 fF against its 64 fF.
#
# - a memory input over $macro_slew ns gets a chain of buffers on the line
#   from its driver to the memory, one each $segment um (the threshold of
#   the ECO's structure session: with 0.50 ns, state_0_1's A_DIN[40] read
#   0.489 ns here and 0.6017 ns at sign-off after the route);
# - a memory output whose net carries more than $macro_load F gets a
#   buffer beside its pin for its loads (the memories' Liberty limits their
#   outputs to 64 fF at the slow corner).
#
# The edits are legalized with every other cell locked, the changed nets
# are routed again with the wires of every other net kept, and the session
# reports the timing of the result on a fresh extraction, after its last
# write, since wires that the extractor has stored are what the detailed
# router cannot read back (DRT-1010). Sign-off and the kit-timing step judge
# the result.
set margin 0.10
set far 60.0
set reach 30.0
set fanout 3
set macro_slew 0.40
set macro_load 55e-15
set segment 600.0
set repeater sg13g2_buf_8
set output_buffer sg13g2_buf_4

read_db $build/5_touch.odb
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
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

# the touch-up route's extraction of the same wires
set ::clock_tree_built 1
read_spef $build/5_touch_after_slow.spef
read_sdc constraints/func.sdc
read_spef $build/5_touch_after_slow.spef
puts "before (fix)"
report_tns -max
report_worst_slack -max
report_worst_slack -min

# the database instance of a timer's instance name
proc fix_inst {block name} {
    foreach candidate [list $name [string map {\\ {}} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "no instance $name in the database"
}

# centre of an instance in um
proc fix_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# the output net of an instance, its driver and its loads
proc fix_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc fix_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

proc fix_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

# farthest load of a net from its driver, Manhattan, in um
proc fix_reach {inst net} {
    lassign [fix_centre $inst] x y
    set reach 0.0
    foreach load [fix_loads $net] {
        lassign [fix_centre $load] lx ly
        set reach [expr {max($reach, abs($lx - $x) + abs($ly - $y))}]
    }
    if {[llength [$net getBTerms]]} {
        set reach [expr {max($reach, 1.0e6)}]
    }
    return $reach
}

proc fix_stronger {master} {
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> base drive]} {
        return ""
    }
    set ladder [expr {$base eq "sg13g2_buf" ? {4 8 16} : {2 4 8 16}}]
    foreach next $ladder {
        if {$next > $drive && [[ord::get_db] findMaster ${base}_$next] ne "NULL"} {
            return ${base}_$next
        }
    }
    return ""
}

remove_fillers
set cells_before [eco_cell_snapshot $block]
set nets_before [eco_net_snapshot $block]

# memory pins over their limits, all found before any edit
set slow_inputs {}
set loaded_outputs {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set label "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin [sta::find_pin $label]
        if {$pin eq "NULL" || $pin eq ""} {
            error "no timer pin for $label"
        }
        if {[$iterm isInputSignal]} {
            set slew [get_property $pin slew_max]
            if {$slew > $macro_slew} {
                lappend slow_inputs [list $iterm $label $slew]
            }
        } elseif {[$iterm isOutputSignal]} {
            set load [[get_nets -of_objects $pin] capacitance [sta::cmd_scene] max]
            if {$load > $macro_load} {
                lappend loaded_outputs [list $iterm $label $load]
            }
        }
    }
}
set repeated 0
foreach entry $slow_inputs {
    lassign $entry iterm label slew
    set net [$iterm getNet]
    set driver [fix_driver $net]
    if {$driver eq "NULL"} {
        error "$label: no driver"
    }
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$driver getLocation] dx dy
    set length [expr {(abs($dx - $px) + abs($dy - $py)) / 1000.0}]
    set count [expr {max(1, int(ceil($length / $segment)) - 1)}]
    # from the memory back to the driver, each buffer taking the one after
    # it (the memory pin first)
    set loads [list $iterm]
    for {set k $count} {$k >= 1} {incr k -1} {
        set x [expr {int($dx + ($px - $dx) * $k / ($count + 1.0))}]
        set y [expr {int($dy + ($py - $dy) * $k / ($count + 1.0))}]
        set name fix_repeat_${repeated}_$k
        eco_buffer_loads $block $net $loads [[ord::get_db] findMaster $repeater] $name $x $y 8
        set loads [list [[$block findInst $name] findITerm A]]
    }
    puts [format "  %s: slew %.3f ns, %.0f um from %s, %d buffers" $label $slew $length [$driver getName] $count]
    incr repeated
}
set isolated 0
foreach entry $loaded_outputs {
    lassign $entry iterm label load
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set loads {}
    foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
            lappend loads $other
        }
    }
    eco_buffer_loads $block $net $loads [[ord::get_db] findMaster $output_buffer] fix_output_$isolated $px $py 8
    puts [format "  %s: %.1f fF, a buffer beside the pin" $label [expr {$load * 1e15}]]
    incr isolated
}
puts "$repeated memory inputs given repeaters, $isolated memory outputs buffered"

set moved {}
set sized {}
set done [dict create]
# rounds until no endpoint under the margin has a stage left to edit:
# sizes take effect on the extracted wires at once, and the next round
# sees the next worst path of the same endpoint
for {set round 1} {$round <= 6} {incr round} {
    set edits [expr {[llength $moved] + [llength $sized]}]
    set sized_now [dict create]
    puts "round $round"
    foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $margin] {
        set endpoint [get_full_name [get_property $path endpoint]]
        puts [format "%s: slack %.3f ns" $endpoint [get_property $path slack]]
        # the combinational stages of the path, as {database instance, timer name}
        set stages {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set name [file dirname [get_full_name $pin]]
            set cell [get_cells $name]
            set master [[ord::get_db] findMaster [get_property $cell ref_name]]
            if {$master eq "NULL" || [$master isSequential] || [$master isBlock]} {
                continue
            }
            lappend stages [list [fix_inst $block $name] $name]
        }
        # moves first, so that the sizes see the wires after them
        foreach stage $stages {
            lassign $stage inst timer_name
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {[dict exists $done $name] || ![string match sg13g2_buf_* $master]} {
                continue
            }
            set input "NULL"
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set input [$iterm getNet]
                }
            }
            if {$input eq "NULL" || [llength [fix_loads $input]] != 1 || [llength [$input getBTerms]]} {
                continue
            }
            set driver [fix_driver $input]
            if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
                continue
            }
            lassign [fix_centre $driver] dx dy
            lassign [fix_centre $inst] bx by
            set distance [expr {abs($dx - $bx) + abs($dy - $by)}]
            if {$distance <= $far} {
                continue
            }
            lassign [$driver getLocation] x y
            $inst setLocation $x $y
            dict set done $name 1
            lappend moved $name
            puts [format "  %s (%s) moved %.0f um to its driver %s" $name $master $distance [$driver getName]]
        }
        foreach stage $stages {
            lassign $stage inst timer_name
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {[dict exists $sized_now $name] || ![regexp {_[12]$} $master]} {
                continue
            }
            set net [fix_output_net $inst]
            if {$net eq "NULL"} {
                continue
            }
            set span [fix_reach $inst $net]
            set loads [llength [fix_loads $net]]
            if {$span <= $reach && $loads <= $fanout} {
                continue
            }
            set new [fix_stronger $master]
            if {$new eq ""} {
                continue
            }
            replace_cell [get_cells $timer_name] [get_lib_cells */$new]
            dict set sized_now $name 1
            lappend sized $name
            puts [format "  %s from %s to %s (%d loads, %.0f um)" $name $master $new $loads $span]
        }
    }
    if {[llength $moved] + [llength $sized] == $edits} {
        break
    }
}
set sized [lsort -unique $sized]
puts "[llength $moved] buffers moved, [llength $sized] stages sized"

set changed [concat $moved [eco_changed_cells $block $cells_before]]
foreach inst [$block getInsts] {
    if {[string match fix_* [$inst getName]]} {
        lappend changed [$inst getName]
    }
}
eco_legalize $block [lsort -unique $changed]
puts "[eco_unroute_changed $block $cells_before $nets_before] nets to route again"

# route of the changed nets, as the touch-up's route: a net that has no
# wires is made again under its own name inside the incremental window,
# since the incremental global router takes only nets that change while
# it is open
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
    set fresh [odb::dbNet_create $block ${name}_fix]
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
        error "cannot name net ${name}_fix back to $name"
    }
    incr remade
}
puts "$remade nets without wires made again for the router"
global_route -end_incremental -congestion_report_file $build/5_fix_congestion.rpt
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $build/5_fix_drc.rpt -verbose 1
for {set pass 1} {$pass <= 3 && [check_antennas] > 0} {incr pass} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $build/5_fix_drc.rpt -verbose 1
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
write_db $build/5_fix.odb

extract_corners $build/5_fix_after slow 0
puts "after the fix route (func)"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_tns -max
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
