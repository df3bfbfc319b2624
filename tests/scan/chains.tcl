# usage: tclsh tests/scan/chains.tcl NETLIST CHAINS FLOPS

# Chains are traced from each scan_out back to scan_in along the scan data
# inputs, without any knowledge of how they were stitched, and every flop on
# a chain must be clocked by the chain's own group.
set chain_count 16
set chains_per_group 4

lassign $argv netlist_path chains_path flops_path

proc net_name {text} {
    set text [string trim $text]
    regsub {^\\} $text "" text
    regsub {\s+\[} $text {[} text
    return $text
}

# bits of an assign side, one name per bit as written
proc bits {text} {
    set text [string trim $text]
    if {[regexp {^\{(.*)\}$} $text -> inner]} {
        set text $inner
    }
    set found {}
    foreach item [regexp -all -inline {\\\S+(?:\s*\[[0-9:]+\])?|[^\s,]+} $text] {
        lappend found [net_name $item]
    }
    return $found
}

# read the flat netlist statement by statement, which covers both the one pin
# a line of Yosys and the packed instances of OpenROAD
set stream [open $netlist_path]
set text [read $stream]
close $stream
regsub -all {/\*.*?\*/} $text "" text
regsub -all -line {//.*$} $text "" text

set output_pins {Q Q_N X Y GCLK L_HI L_LO}
set types {}
set pins {}
set drivers {}
set aliases {}
set inputs {}
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^input\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$} $statement -> high low name]} {
        if {$high eq ""} {
            lappend inputs [net_name $name]
        } else {
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend inputs "[net_name $name]\[$bit\]"
            }
        }
    } elseif {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right]} {
        set targets [bits $left]
        set sources [bits $right]
        if {[llength $targets] != [llength $sources]} {
            puts "FAIL: assign not understood: $statement"
            exit 1
        }
        foreach target $targets source $sources {
            dict set aliases $target $source
        }
    } elseif {[regexp {^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> type name body]} {
        if {$type in {module input output wire inout}} {
            continue
        }
        set instance [net_name $name]
        dict set types $instance $type
        foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*((?:\\\S+\s*(?:\[\d+\])?)|[^()]*?)\s*\)} $body] {
            set net [net_name $net]
            dict set pins $instance $pin $net
            if {$pin in $output_pins} {
                dict set drivers $net [list $instance $pin]
            }
        }
    }
}

proc resolve {net} {
    global aliases
    set seen 0
    while {[dict exists $aliases $net] && [incr seen] < 100} {
        set net [dict get $aliases $net]
    }
    return $net
}

proc pin {instance name} {
    global pins
    if {![dict exists $pins $instance $name]} {
        return ""
    }
    return [resolve [dict get $pins $instance $name]]
}

# the net a buffered net starts from
proc source {net} {
    global drivers types
    for {set step 0} {$step < 100} {incr step} {
        set net [resolve $net]
        if {![dict exists $drivers $net]} {
            break
        }
        set instance [lindex [dict get $drivers $net] 0]
        if {![string match sg13g2_buf_* [dict get $types $instance]]} {
            break
        }
        set net [pin $instance A]
    }
    return $net
}

proc is_scan_flop {type} {
    return [string match sg13g2_sdfrbpq_* $type]
}

# group of a clock net: back through buffers and clock gates to a group
# multiplexer, then along its test input to the test clock gate of the group
array set group_memo {}
proc clock_group {net} {
    global drivers types group_memo
    set start $net
    if {[info exists group_memo($start)]} {
        return $group_memo($start)
    }
    set past_mux 0
    set result "none: clock not traced"
    for {set step 0} {$step < 200} {incr step} {
        set net [resolve $net]
        if {![dict exists $drivers $net]} {
            set result "none: clock from undriven net $net"
            break
        }
        set instance [lindex [dict get $drivers $net] 0]
        set type [dict get $types $instance]
        if {[string match sg13g2_mux2_* $type] && [source [pin $instance S]] eq "test_mode"} {
            set past_mux 1
            set net [pin $instance A1]
        } elseif {[string match sg13g2_*lgcp_* $type]} {
            if {$past_mux && [source [pin $instance CLK]] eq "test_clk"} {
                if {[regexp {group\[(\d+)\]} $instance -> group]} {
                    set result $group
                } else {
                    set result "none: test clock gate $instance has no group number"
                }
                break
            }
            set net [pin $instance CLK]
        } elseif {[string match sg13g2_buf_* $type] || [string match sg13g2_dlygate* $type]} {
            set net [pin $instance A]
        } else {
            set result "none: clock passes $type $instance"
            break
        }
    }
    set group_memo($start) $result
    return $result
}

# trace every chain
set failures 0
set on_chain {}
set chain_lines {}
set flop_lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set group [expr {$chain / $chains_per_group}]
    set net [resolve "scan_out\[$chain\]"]
    set flops {}
    set inverted 0
    set gated 0
    set problem ""
    set visited {}
    while {$problem eq ""} {
        if {[dict exists $visited $net]} {
            set problem "loop at net $net"
            break
        }
        dict set visited $net 1
        if {$net eq "scan_in\[$chain\]"} {
            break
        }
        if {$net in $inputs} {
            set problem "reaches input $net"
            break
        }
        if {![dict exists $drivers $net]} {
            set problem "net $net has no driver"
            break
        }
        lassign [dict get $drivers $net] instance output
        set type [dict get $types $instance]
        if {[is_scan_flop $type] && $output eq "Q"} {
            lappend flops $instance
            set net [pin $instance SCD]
        } elseif {[string match sg13g2_buf_* $type] || [string match sg13g2_dlygate* $type]} {
            set net [pin $instance A]
        } elseif {[string match sg13g2_inv_* $type]} {
            set inverted [expr {!$inverted}]
            set net [pin $instance A]
        } elseif {[string match sg13g2_and2_* $type] && !$gated && ![llength $flops]
                  && "test_mode" in [list [source [pin $instance A]] [source [pin $instance B]]]} {
            set gated 1
            set net [expr {[source [pin $instance A]] eq "test_mode" ? [pin $instance B] : [pin $instance A]}]
        } else {
            set problem "$type $instance drives $net"
        }
    }
    if {$problem eq "" && !$gated} {
        set problem "scan_out is not gated by test_mode"
    }
    if {$problem eq "" && ![llength $flops]} {
        set problem "no flops"
    }
    set flops [lreverse $flops]

    set wrong_group 0
    set position 0
    foreach flop $flops {
        if {[dict exists $on_chain $flop]} {
            set problem "flop $flop is also on chain [dict get $on_chain $flop]"
        }
        dict set on_chain $flop $chain
        set flop_group [clock_group [pin $flop CLK]]
        if {$flop_group ne $group} {
            if {!$wrong_group} {
                puts "chain $chain: flop $flop is clocked by group $flop_group"
            }
            incr wrong_group
        }
        lappend flop_lines "$chain $position $flop"
        incr position
    }
    if {$problem eq "" && $wrong_group} {
        set problem "$wrong_group flops outside group $group"
    }

    set length [llength $flops]
    if {$problem eq ""} {
        puts [format "chain %2d  group %d  length %4d%s" $chain $group $length [expr {$inverted ? "  inverted" : ""}]]
        lappend chain_lines "$chain $group $length $inverted scan_in\[$chain\] scan_out\[$chain\]"
    } else {
        puts [format "chain %2d  group %d  FAIL: %s" $chain $group $problem]
        incr failures
    }
}

# every scan flop on exactly one chain
set scan_flops 0
set off_chain 0
dict for {instance type} $types {
    if {[is_scan_flop $type]} {
        incr scan_flops
        if {![dict exists $on_chain $instance]} {
            if {$off_chain < 5} {
                puts "not on a chain: $instance"
            }
            incr off_chain
        }
    }
}
puts "scan flops $scan_flops, on chains [dict size $on_chain], on no chain $off_chain"
if {$off_chain || !$scan_flops} {
    incr failures
}

if {$failures} {
    puts "FAIL: $failures faults in the chains of $netlist_path"
    exit 1
}

set stream [open $chains_path w]
puts $stream "# generated by tests/scan/chains.tcl from $netlist_path"
puts $stream "# chain group length inverted scan_in scan_out"
puts $stream [join $chain_lines "\n"]
close $stream

set stream [open $flops_path w]
puts $stream "# generated by tests/scan/chains.tcl from $netlist_path"
puts $stream "# chain position instance, position 0 next to scan_in"
puts $stream [join $flop_lines "\n"]
close $stream
puts "PASS: chains traced in $netlist_path"
