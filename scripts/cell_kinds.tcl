read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

# clock network of every mode
# The flow's merged constraints leave test_mode free, so the group clock
# multiplexers pass both the functional and the test clocks and every
# clock net of the three modes is found in one session.
read_sdc constraints/flow.sdc
set clock_drivers [dict create]
foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set clock_drivers [[$iterm getInst] getName] 1
        }
    }
}
if {[dict size $clock_drivers] == 0} {
    error "no cell drives a clock net in $::env(DATABASE)"
}

# synthesized cells
# Names are compared without their escapes, since the netlist and the
# database escape brackets and backslashes differently.
proc plain {name} {
    return [string map {\\ {}} $name]
}
set synthesized [dict create]
set stream [open $::env(SYNTH)]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s+(\S+)\s+(\S+)\s*\($} $line -> master name]} {
        dict set synthesized [plain $name] $master
    }
}
close $stream
if {[dict size $synthesized] == 0} {
    error "no cells in $::env(SYNTH)"
}

# naming of the flow's cells
# Each rule is a kind, a label and a pattern on the instance name. Names
# that the clock tree builder and the flow's balance and skew sessions give
# must sit on a clock net, and a cell on a clock net under any other of
# these names is counted as a clock buffer of that step.
set clock_rules {
    {clock tree buffers}    clkbuf_*             {^clkbuf_}
    {clock tree buffers}    clkload*             {^clkload\d+$}
    {clock tree buffers}    delaybuf_*           {^delaybuf_\d+_}
    {clock balance buffers} clock_delay_*        {^clock_delay_\d+$}
    {clock balance buffers} func_delay_*         {^func_delay_\d+$}
    {clock balance buffers} clock_leaf_*         {^clock_leaf_\d+$}
    {clock balance buffers} eco*_skew_delay_*    {^eco\d*_skew_delay_\d+$}
    {clock balance buffers} eco_func_delay_*     {^eco\d*_func_delay_\d+$}
    {clock balance buffers} eco_clock_relay_*    {^eco\d*_clock_relay_\d+$}
    {clock balance buffers} eco_clock_split_*    {^eco\d*_clock_split_\d+$}
    {clock balance buffers} eco_clock_drive_*    {^eco\d*_clock_drive_\d+(_\d+)?$}
    {clock balance buffers} touch_skew_delay_*   {^touch_skew_delay_\d+$}
}
set flow_rules {
    {hold cells}            hold*                {^hold\d+$}
    {hold cells}            eco_*_scan_*         {^eco\d*_(capture|shift)_(slow|fast)_scan_\d+(_\d+)?$}
    {hold cells}            touch_func_*         {^touch_func_\d+(_\d+)?$}
    {hold cells}            touch_shift_*        {^touch_shift_\d+(_\d+)?$}
    {hold cells}            touch_capture_*      {^touch_capture_\d+(_\d+)?$}
    {repair buffers}        place*               {^place\d+$}
    {repair buffers}        rebuffer*            {^rebuffer\d+$}
    {repair buffers}        split*               {^split\d+$}
    {repair buffers}        clone*               {^clone\d+$}
    {repair buffers}        wire*                {^wire\d+$}
    {repair buffers}        max_length*          {^max_length\d+$}
    {repair buffers}        fanout*              {^fanout\d+$}
    {repair buffers}        load_slew*           {^load_slew\d+$}
    {repair buffers}        max_cap*             {^max_cap\d+$}
    {repair buffers}        eco_drive_*          {^eco\d*_drive_\d+(_\d+)?$}
    {repair buffers}        touch_drive_*        {^touch_drive_\d+(_\d+)?$}
    {repair buffers}        fix_repeat_*         {^fix_repeat_\d+_\d+(_\d+)?$}
    {repair buffers}        fix_output_*         {^fix_output_\d+(_\d+)?$}
    {port buffers}          input*               {^input\d+$}
    {port buffers}          output*              {^output\d+$}
    {port buffers}          eco_port_*           {^eco\d*_port_\d+(_\d+)?$}
    {scan-out gates}        scan_out_gate_*      {^scan_out_gate_\d+$}
}
proc matches {rules name} {
    set found {}
    foreach {kind label pattern} $rules {
        if {[regexp $pattern $name]} {
            lappend found [list $kind $label]
        }
    }
    return $found
}

# one kind a cell
set kinds [dict create]
set area_of [dict create]
set labels [dict create]
set label_area [dict create]
set present [dict create]
set tie_loads [dict create]
set added 0
set problems {}
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    set type [$master getType]
    set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
    set clock_names [matches $clock_rules $name]
    set flow_names [matches $flow_rules $name]
    dict set present [plain $name] 1
    set original [expr {[dict exists $synthesized [plain $name]] ? [dict get $synthesized [plain $name]] : ""}]
    set kind ""
    set label $master_name
    if {[$master isBlock]} {
        set kind memories
    } elseif {$type eq "CORE_SPACER" && [string match sg13g2_fill_* $master_name]} {
        set kind fill
    } elseif {$type eq "CORE_SPACER" && [string match sg13g2_decap_* $master_name]} {
        set kind decap
    } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set kind {tap cells}
    } elseif {$type eq "CORE_ANTENNACELL"} {
        set kind {antenna diodes}
    } elseif {$master_name in {sg13g2_tiehi sg13g2_tielo}} {
        set kind {tie cells}
    } elseif {[dict exists $clock_drivers $name]} {
        if {[llength $clock_names] + [llength $flow_names] > 1} {
            lappend problems "$name ($master_name): more than one naming rule"
        } elseif {[llength $clock_names] == 1} {
            lassign [lindex $clock_names 0] kind label
        } elseif {[llength $flow_names] == 1} {
            set kind {other buffers on clock nets}
            set label [lindex $flow_names 0 1]
        } elseif {$original ne "" && [regexp {^sg13g2_s?lgcp_} $master_name]} {
            set kind {clock gates}
        } elseif {[regexp {^clone_\d+_(.+)$} $name -> cloned] && [dict exists $synthesized [plain $cloned]]
                  && [regexp {^sg13g2_s?lgcp_} $master_name]} {
            # a clock gate that the timing repair cloned to split its fanout
            set kind {clock gates}
            set label clone_*
        } elseif {$original ne "" && [regexp {^sg13g2_mux} $master_name]} {
            set kind {clock multiplexers}
        } else {
            lappend problems "$name ($master_name): drives a clock net and is no clock buffer, gate or multiplexer"
        }
    } elseif {[llength $clock_names] > 0} {
        lappend problems "$name ($master_name): named as a clock cell and drives no clock net"
    } elseif {[llength $flow_names] > 1 || ([llength $flow_names] == 1 && $original ne "")} {
        lappend problems "$name ($master_name): more than one naming rule or also a synthesized name"
    } elseif {[llength $flow_names] == 1} {
        lassign [lindex $flow_names 0] kind label
    } elseif {$original eq $master_name} {
        set kind logic
        set label synthesized
    } elseif {$original ne ""} {
        set kind {resized logic}
        set label "synthesized as another size"
    } else {
        lappend problems "$name ($master_name): matches no rule and is no synthesized cell"
    }
    if {$kind eq ""} {
        continue
    }
    dict incr kinds $kind
    dict set area_of $kind [expr {[dict exists $area_of $kind] ? [dict get $area_of $kind] + $area : $area}]
    set key [list $kind $label]
    dict incr labels $key
    dict set label_area $key [expr {[dict exists $label_area $key] ? [dict get $label_area $key] + $area : $area}]
    if {$kind eq "tie cells"} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[$load getInst] eq $inst} {
                    continue
                }
                set load_master [[$load getInst] getMaster]
                set pin [regsub {\[\d+\]$} [[$load getMTerm] getName] {}]
                if {[$load_master isBlock]} {
                    dict incr tie_loads [list $master_name "memory $pin"]
                } else {
                    dict incr tie_loads [list $master_name "[$load_master getName]/$pin"]
                }
            }
            foreach bterm [[$iterm getNet] getBTerms] {
                dict incr tie_loads [list $master_name "port [$bterm getName]"]
            }
        }
    }
    if {$kind ni {memories fill decap}} {
        incr cell_count
        if {$original eq ""} {
            incr added
        }
        set cell_area [expr {$cell_area + $area}]
    }
}

# report
set lines {}
proc line {text} {
    lappend ::lines $text
}
set order {{tie cells} {clock tree buffers} {clock balance buffers} {other buffers on clock nets} {clock gates}
    {clock multiplexers} {hold cells} {repair buffers} {port buffers} {antenna diodes} {scan-out gates}
    {tap cells} {resized logic} logic memories decap fill}
line "cell kinds of $::env(DATABASE)"
line [format "%-30s %8s %12s %8s" kind cells "area um2" "of cells"]
set total 0
foreach kind $order {
    if {![dict exists $kinds $kind]} {
        continue
    }
    set count [dict get $kinds $kind]
    set area [dict get $area_of $kind]
    incr total $count
    if {$kind in {memories fill decap}} {
        line [format "%-30s %8d %12.1f" $kind $count $area]
    } else {
        line [format "%-30s %8d %12.1f %7.2f%%" $kind $count $area [expr {100.0 * $area / $cell_area}]]
    }
}
line [format "%-30s %8d %12.1f" "standard cells" $cell_count $cell_area]
foreach kind {memories decap fill} {
    if {[dict exists $kinds $kind]} {
        line [format "%-30s %8d" $kind [dict get $kinds $kind]]
    }
}
set instances [llength [$block getInsts]]
line [format "%-30s %8d (database: %d instances)" total $total $instances]
if {$total != $instances || $total != [tcl::mathop::+ {*}[dict values $kinds]]} {
    lappend problems "the kinds add up to $total cells of $instances instances"
}

line "\nby name"
foreach kind $order {
    dict for {key count} $labels {
        lassign $key label_kind label
        if {$label_kind eq $kind && $kind ni {logic fill}} {
            line [format "%-30s %-30s %8d %12.1f" $kind $label $count [dict get $label_area $key]]
        }
    }
}

line "\ntie cell loads"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $tie_loads] {
    line [format "%-14s %-40s %8d" {*}$key $count]
}

# against the synthesized netlist
set synth_cells 0
set synth_memories 0
set removed {}
dict for {name master} $synthesized {
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master ne "NULL" && [$lib_master isBlock]} {
        incr synth_memories
    } else {
        incr synth_cells
    }
    if {![dict exists $present $name]} {
        lappend removed "$name ($master)"
    }
}
line "\nsynthesized netlist $::env(SYNTH): $synth_cells standard cells, $synth_memories memories"
line "  [expr {$synth_cells + $synth_memories - [llength $removed]}] in the database, [llength $removed] removed[expr {[llength $removed] ? ": [join [lrange $removed 0 9] {, }]" : ""}]"
line "  $added standard cells added by the flow"

foreach problem [lrange $problems 0 49] {
    line "FAIL $problem"
}
if {[llength $problems] > 0} {
    line "cell kinds: [llength $problems] cells of no single kind"
}
file mkdir [file dirname $::env(REPORT)]
set stream [open $::env(REPORT) w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
if {[llength $problems] > 0} {
    exit 1
}
