# The chains are traced in the final connectivity and not taken from the
# stitching report of flow/scan.tcl, because later stages put buffers and
# delay cells on the scan paths and may reconnect them.

set chain_count 16
set chains_per_group 4

# a session that holds a database already (tests/scan/database_fault.tcl) is traced as it stands
if {[ord::get_db_block] eq "NULL"} {
    read_db $::env(DATABASE)
}
set block [ord::get_db_block]

# names as the final netlist writes them, without the database's escapes
proc netlist_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc signal_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            return $iterm
        }
    }
    return NULL
}

# loads of a net past buffers and delay cells, as {pin ITERM} or {port BTERM}
proc loads {net} {
    set found {}
    set pending [list $net]
    set visited {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                set output [signal_output $inst]
                if {$output ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } else {
                lappend found [list pin $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port $bterm]
            }
        }
    }
    return $found
}

# source of a net back through buffers and delay cells: a port name or an instance
proc net_source {net} {
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return [list none [$net getName]]
        }
        if {![is_buffer $driver]} {
            return [list inst $driver]
        }
        set net [[$driver findITerm A] getNet]
    }
    return [list none "no source"]
}

# Shift group of a clock net, back through buffers and clock gates to the
# group clock multiplexer. The AHB clock multiplexer takes a group's test
# clock in test mode, so it is followed along its A1 input to that group's
# test clock gate.
proc clock_group {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        lassign [net_source $net] kind inst
        if {$kind ne "inst"} {
            return "none (clock from $kind $inst)"
        }
        set name [netlist_name $inst]
        set master [[$inst getMaster] getName]
        if {[regexp {^test_clocks\.group\[([0-9]+)\]\.(clock_select|test_gate)} $name -> group]} {
            return $group
        }
        if {[string match test_clocks.ahb_clock_select* $name] && [string match sg13g2_mux2_* $master]} {
            if {[net_source [[$inst findITerm S] getNet]] ne {port test_mode}} {
                return "none ($name is not selected by test_mode)"
            }
            set net [[$inst findITerm A1] getNet]
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return "none (clock passes $master $name)"
        }
    }
    return "none (clock not traced)"
}

# scan flops
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] -1
    }
}
if {![dict size $scan_flops]} {
    error "no scan flops (sg13g2_sdfrbpq_*) in the database"
}

# Every step from a net must reach exactly one scan data pin or one scan_out
# gate. Other loads of a flop's output are its functional fanout.
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set group [expr {$chain / $chains_per_group}]
    set scan_in "scan_in\[$chain\]"
    set scan_out "scan_out\[$chain\]"
    set port [$block findBTerm $scan_in]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "chain $chain: no port $scan_in or no net on it"
    }
    set net [$port getNet]
    set from "port $scan_in"
    set flops {}
    while 1 {
        set steps {}
        foreach load [loads $net] {
            lassign $load kind object
            if {$kind eq "port"} {
                if {[string match scan_out* [$object getName]]} {
                    error "chain $chain: $from reaches port [$object getName] without a test_mode gate"
                }
                continue
            }
            set inst [$object getInst]
            set master [[$inst getMaster] getName]
            set pin [[$object getMTerm] getName]
            if {[string match sg13g2_sdfrbpq_* $master] && $pin eq "SCD"} {
                lappend steps [list flop $inst]
            } elseif {[string match sg13g2_and2_* $master] && $pin in {A B}} {
                set other [$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]]
                if {[net_source [$other getNet]] ne {port test_mode}} {
                    continue
                }
                set ports {}
                foreach gate_load [loads [[signal_output $inst] getNet]] {
                    lassign $gate_load gate_kind gate_object
                    if {$gate_kind eq "port" && [string match scan_out* [$gate_object getName]]} {
                        lappend ports [$gate_object getName]
                    }
                }
                if {[llength $ports]} {
                    lappend steps [list gate $inst $ports]
                }
            }
        }

        if {![llength $steps]} {
            error "chain $chain: $from reaches no scan data pin and no scan_out gate"
        }
        if {[llength $steps] > 1} {
            set names {}
            foreach step $steps {
                lappend names [netlist_name [lindex $step 1]]
            }
            error "chain $chain: the scan path from $from forks into [join $names {, }]"
        }
        lassign [lindex $steps 0] kind inst ports
        set name [netlist_name $inst]

        if {$kind eq "gate"} {
            if {$ports ne [list $scan_out]} {
                error "chain $chain: ends through $name at [join $ports {, }], not at $scan_out"
            }
            if {![llength $flops]} {
                error "chain $chain: $scan_in reaches $scan_out without a flop"
            }
            break
        }

        set on_chain [dict get $scan_flops [$inst getName]]
        if {$on_chain >= 0} {
            error "chain $chain: flop $name reached twice (first on chain $on_chain)"
        }
        dict set scan_flops [$inst getName] $chain
        set clock [[$inst findITerm CLK] getNet]
        set flop_group [expr {$clock eq "NULL" ? "none (no clock net)" : [clock_group $clock]}]
        if {$flop_group ne $group} {
            error "chain $chain: flop $name is clocked by group $flop_group, not by group $group"
        }
        set output [signal_output $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            error "chain $chain: flop $name drives no net"
        }
        lappend flops [list $name SCD [[$output getMTerm] getName]]
        set net [$output getNet]
        set from "flop $name"
    }
    lappend chains [list $chain $group $scan_in $scan_out $flops]
}

# every scan flop on a chain
set total 0
foreach item $chains {
    incr total [llength [lindex $item 4]]
}
set missing {}
dict for {name chain} $scan_flops {
    if {$chain < 0} {
        lappend missing [string map {\\ ""} $name]
    }
}
if {[llength $missing] || $total != [dict size $scan_flops]} {
    error "chains hold $total of [dict size $scan_flops] scan flops, [llength $missing] on none (first [lindex $missing 0])"
}

# Written under a temporary name and moved, because the sign-off runs the
# views and the scan simulation side by side and both may build this file.
set path $::env(SCAN_DESCRIPTION)
set temporary $path.[pid]
set stream [open $temporary w]
puts $stream "# written by flow/views_scan.tcl from $::env(DATABASE)"
puts $stream "# Each chain line is followed by its flops from scan_in to scan_out, one a line:"
puts $stream "#   chain <index> group <shift group> scan_in <port> scan_out <port> length <flops>"
puts $stream "#   <position> <instance> <scan data pin> <output pin>"
puts $stream "# Position 0 is next to scan_in. Instance names are those of the final netlist"
puts $stream "# without Verilog escapes. scan_out is the last flop's output ANDed with test_mode."
puts $stream "# The last line gives the number of scan flops: total <flops>"
foreach item $chains {
    lassign $item chain group scan_in scan_out flops
    puts $stream "chain $chain group $group scan_in $scan_in scan_out $scan_out length [llength $flops]"
    set position 0
    foreach flop $flops {
        puts $stream "$position [join $flop { }]"
        incr position
    }
    puts [format "scan chain %2d: group %d, %s to %s, %d flops" $chain $group $scan_in $scan_out [llength $flops]]
}
puts $stream "total $total"
close $stream
file rename -force $temporary $path
puts "scan description: $chain_count chains, $total scan flops, $path"
