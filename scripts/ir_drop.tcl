set_thread_count 2

set limit_mv [expr {[info exists ::env(IR_LIMIT_MV)] ? $::env(IR_LIMIT_MV) : 24.0}]
set scale 1.25
set supply 1.2
set taps $::env(TAPS_DIR)
set output $::env(IR_DIR)
file mkdir $output
file delete {*}[glob -nocomplain $output/ir_*.csv $output/ir_*.png]

set failures 0
proc result {status item text} {
    puts [format "%-4s %-16s %s" $status $item $text]
    if {$status ne "PASS"} {
        incr ::failures
    }
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $macro_masters [$master getName]] < 0} {
        lappend macro_masters [$master getName]
        read_liberty $kit/sg13g2_sram/lib/[$master getName]_typ_1p20V_25C.lib
    }
}

# the kit's layer resistances, as sign-off takes them
foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        set_layer_rc -layer [$layer getName] \
            -resistance [expr {[$layer getResistance] / ([$layer getWidth] / double($dbu)) / 1000.0}]
    } elseif {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
        set_layer_rc -via [$layer getName] -resistance [expr {[$layer getResistance] / 1000.0}]
    }
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# power per instance
# The functional power is sign-off's own, from the workload on the final
# netlist. Its table names each instance and gives a total column whose
# unit stands in the header. The shift power comes from shift_power.tcl.
proc read_power {file} {
    if {![file exists $file]} {
        error "$file does not exist"
    }
    set stream [open $file]
    set header {}
    while {[gets $stream line] >= 0} {
        if {[string trim $line] ne "" && ![string match #* [string trim $line]]} {
            set header [split $line \t]
            break
        }
    }
    set name_column -1
    set power_column -1
    set index 0
    foreach field $header {
        set key [string tolower [regsub -all {[ ()\[\]]+} [string trim $field] _]]
        set key [string trim $key _]
        if {$name_column < 0 && [regexp {^(instance|inst|instance_name|name)$} $key]} {
            set name_column $index
        } elseif {$power_column < 0 && [regexp {^(total|total_power|power)_(w|mw|uw|nw)$} $key -> - unit]} {
            set power_column $index
            set factor [dict get {w 1.0 mw 1e-3 uw 1e-6 nw 1e-9} $unit]
        }
        incr index
    }
    if {$name_column < 0 || $power_column < 0} {
        close $stream
        error "$file: no instance column or no total power column with a unit in the header '[join $header { | }]'"
    }
    set powers [dict create]
    set number 1
    while {[gets $stream line] >= 0} {
        incr number
        if {[string trim $line] eq "" || [string match #* [string trim $line]]} {
            continue
        }
        set fields [split $line \t]
        set name [string trim [lindex $fields $name_column]]
        set value [lindex $fields $power_column]
        if {$name eq "" || ![string is double -strict $value]} {
            close $stream
            error "$file line $number: cannot read '$line'"
        }
        dict set powers $name [expr {$value * $factor}]
    }
    close $stream
    return $powers
}

# The database and a Verilog netlist escape names differently (brackets,
# hierarchy), so names are matched with every backslash removed. A plain
# name that two instances share cannot be placed and fails.
set plain_names [dict create]
foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {[dict exists $plain_names $plain]} {
        dict set plain_names $plain {}
    } else {
        dict set plain_names $plain [$inst getName]
    }
}

proc place_power {powers} {
    set placed [dict create]
    set missing {}
    dict for {name power} $powers {
        set plain [string map {\\ ""} $name]
        if {![dict exists $::plain_names $plain] || [dict get $::plain_names $plain] eq ""} {
            if {$power > 0.0} {
                lappend missing $name
            }
            continue
        }
        set inst_name [dict get $::plain_names $plain]
        if {[dict exists $placed $inst_name]} {
            lappend missing "$name (listed twice)"
            continue
        }
        dict set placed $inst_name $power
    }
    return [list $placed $missing]
}

set modes {}
set powers [dict create]
foreach mode {func shift} variable {FUNC_POWER SHIFT_POWER} {
    if {![info exists ::env($variable)]} {
        result FAIL "$mode power" "$variable is not set"
        continue
    }
    if {[catch {read_power $::env($variable)} table]} {
        result FAIL "$mode power" $table
        continue
    }
    lassign [place_power $table] placed missing
    set total [tcl::mathop::+ 0.0 {*}[dict values $table]]
    if {[llength $missing] > 0} {
        result FAIL "$mode power" "[llength $missing] instances of $::env($variable) are not in the database, first [lindex $missing 0]"
        continue
    }
    set absent 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER" && ![dict exists $placed [$inst getName]]} {
            incr absent
        }
    }
    puts [format "%s power: %.2f mW over %d instances, from %s; %d cells without an entry take none" \
        $mode [expr {1000.0 * $total}] [dict size $placed] $::env($variable) $absent]
    dict set powers $mode $placed
    lappend modes $mode
}

# sign-off's total, where its report exists
if {[dict exists $powers func] && [info exists ::env(SIGNOFF_REPORT)] && [file exists $::env(SIGNOFF_REPORT)]} {
    set stream [open $::env(SIGNOFF_REPORT)]
    set report [read $stream]
    close $stream
    if {[regexp {"power_mw"\s*:\s*([0-9.eE+-]+)} $report -> reported]} {
        set total [expr {1000.0 * [tcl::mathop::+ 0.0 {*}[dict values [dict get $powers func]]]}]
        if {abs($total - $reported) > 0.02 * $reported} {
            result FAIL "func power" [format "the table sums to %.2f mW, the sign-off report gives %.2f mW" $total $reported]
            dict unset powers func
            set modes [lsearch -all -inline -not $modes func]
        } else {
            puts [format "func power: the sign-off report gives %.2f mW" $reported]
        }
    }
}

# A cell without a supply connection drops out of the analysis silently,
# so every cell that draws power must have both.
set unsupplied {}
foreach inst [$block getInsts] {
    set supplies {}
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$term getNet] ne "NULL"} {
            lappend supplies [[$term getNet] getName]
        }
    }
    if {"VDD" in $supplies && "VSS" in $supplies} {
        continue
    }
    foreach mode $modes {
        if {[dict exists $powers $mode [$inst getName]] && [dict get $powers $mode [$inst getName]] > 0.0} {
            lappend unsupplied [$inst getName]
            break
        }
    }
}
if {[llength $unsupplied] > 0} {
    result FAIL supplies "[llength $unsupplied] cells with power lack a VDD or VSS connection, first [lindex $unsupplied 0]"
    set modes {}
}

proc set_powers {placed factor} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set power [expr {[dict exists $placed $name] ? $factor * [dict get $placed $name] : 0.0}]
        set_pdnsim_inst_power -inst $name -power $power
    }
}

proc node_voltages {file} {
    set voltages [dict create]
    set stream [open $file]
    gets $stream
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] inst term layer x y voltage
        dict set voltages [list $inst $term] [list $layer $x $y $voltage]
    }
    close $stream
    return $voltages
}

# baseline of the timer's own power
# analyze_power_grid adds the power that the timer finds for each instance
# to the figure set for it, so every mode is run against a baseline with
# nothing set, and its drop is the difference node by node. The grid is
# linear, so the difference is the drop of the mode's power alone. The
# tool's own summary lines include the timer's power and are not the figure.
if {[llength $modes] > 0} {
    set_powers {} 0.0
    foreach net_name {VDD VSS} {
        analyze_power_grid -net $net_name -vsrc $taps/taps_$net_name.loc -voltage_file $output/baseline_$net_name.csv
        set baseline($net_name) [node_voltages $output/baseline_$net_name.csv]
    }
}

foreach mode $modes {
    set_powers [dict get $powers $mode] $scale
    foreach net_name {VDD VSS} {
        analyze_power_grid -net $net_name -vsrc $taps/taps_$net_name.loc -voltage_file $output/raw_${mode}_$net_name.csv
        set map [open $output/ir_${mode}_$net_name.csv w]
        puts $map "instance,terminal,layer,x_um,y_um,voltage_v,drop_mv"
        set worst 0.0
        set where {}
        set nodes 0
        dict for {node value} [node_voltages $output/raw_${mode}_$net_name.csv] {
            lassign $value layer x y voltage
            if {![dict exists $baseline($net_name) $node]} {
                error "$node of the $mode run is missing from the baseline"
            }
            set drop [expr {abs($voltage - [lindex [dict get $baseline($net_name) $node] 3])}]
            set level [expr {$net_name eq "VDD" ? $supply - $drop : $drop}]
            puts $map [format "%s,%s,%s,%.4f,%.4f,%.6f,%.4f" {*}$node $layer $x $y $level [expr {1000.0 * $drop}]]
            incr nodes
            if {$drop > $worst} {
                set worst $drop
                set where "[join $node /] at $x $y um"
            }
        }
        close $map
        file delete $output/raw_${mode}_$net_name.csv
        if {$nodes == 0} {
            result FAIL "$mode $net_name" "the analysis wrote no node voltages"
            continue
        }
        set worst_mv [expr {1000.0 * $worst}]
        set status [expr {$worst_mv <= $limit_mv ? "PASS" : "FAIL"}]
        result $status "$mode $net_name" [format "%.2f mV (%.2f%% of %.1f V, limit %.1f mV) at %.2f times the power, worst at %s" \
            $worst_mv [expr {100.0 * $worst / $supply}] $supply $limit_mv $scale $where]
    }
}

if {$failures > 0} {
    puts "static drop: $failures failed"
    exit 1
}
puts "static drop: passed"
