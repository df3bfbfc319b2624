set build $::env(BUILD_DIR)
set_thread_count 4

read_db $build/2_pdn.odb
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slow corner with 5% on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# routing layers
# Signals use Metal2 to Metal5. TopMetal1 carries only the grid and
# TopMetal2 belongs to the chip. The 0.3 adjustment matches the kit's cell
# pin grid to the tracks made at the floorplan.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# global placement
# The bands hold cells at about 30% of their area, so a target density of
# 0.55 leaves room without pulling the pin registers away from the macros.
# The second timing-driven round comes at 30% overflow and placement stops
# at 20%. With the round at 20% its repair of some 9,500 buffers has sent
# the placement diverging (wire length up thirtyfold) on some netlists.
global_placement -timing_driven -routability_driven -density 0.55 -overflow 0.2 \
    -timing_driven_net_reweight_overflow {64 30}

source [file join [file dirname [info script]] scan.tcl]

# The clock multiplexers and the test controller are fixed for global
# placement only. Repair may resize them, so the legaliser may move them.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

# electrical repair and legalisation
estimate_parasitics -placement
repair_design

# Tie cells are shared after the repair. The resizer keeps the drivers
# that timing-driven placement listed, and repair_design crashed (signal
# 11 in repairDriver) on the tie cells that the sharing had removed.
source [file join [file dirname [info script]] ties.tcl]
detailed_placement
global_connect
check_placement -verbose

# macros: on the site grid, inside the core, apart
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set misplaced {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] % $site_width != 0 || ([$box yMin] - [$core yMin]) % [[[lindex [$block getRows] 0] getSite] getHeight] != 0} {
        lappend misplaced "[$inst getName] off the placement grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend misplaced "[$inst getName] outside the core"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
            && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            lappend misplaced "[$inst getName] overlaps [$other getName]"
        }
    }
}
if {[llength $misplaced] > 0} {
    error "illegal macros: [join $misplaced {, }]"
}
puts "macros: [llength $macros] on the placement grid, inside the core, no overlap"

# every supply pin on the grid
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}

# timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_worst_slack -max
report_tns -max
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
puts $unconstrained
set endpoints 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $unconstrained -> endpoints
puts "unconstrained endpoints: $endpoints"

# utilization over the core, macros included
set occupied 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set occupied [expr {$occupied + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "utilization %.2f%%" [expr {100.0 * $occupied / ([$core dx] * double([$core dy]))}]]
report_design_area

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v

# first look at the static drop
# Layer resistances go back to the kit's values, which sign-off uses. Power
# rests on the plan's estimates until the workload's activity exists:
# functional 29 mW with 44 pJ a cycle in the SRAMs at 137.5 MHz, shift
# 17 mW in the flops and clocks, each taken 1.25 times and spread by area.
foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        set_layer_rc -layer [$layer getName] \
            -resistance [expr {[$layer getResistance] / ([$layer getWidth] / double($dbu)) / 1000.0}]
    } elseif {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
        set_layer_rc -via [$layer getName] -resistance [expr {[$layer getResistance] / 1000.0}]
    }
}
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0

# The analysis always adds the timer's own power to the figures given per
# instance, and changing the activity or the clocks after timing crashes
# the timer. The grid is linear, so each mode's drop is the difference
# from a run with the timer's power alone, node by node. The tool's own
# summary lines include that power and are not the figure.
proc node_voltages {file} {
    set voltages [dict create]
    set stream [open $file]
    gets $stream
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] inst term layer x y voltage
        dict set voltages $inst/$term [list $x $y $voltage]
    }
    close $stream
    return $voltages
}

proc set_powers {per_area sram_power} {
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set power $sram_power
        } else {
            set power [expr {$per_area * [$master getWidth] * [$master getHeight]}]
        }
        set_pdnsim_inst_power -inst [$inst getName] -power $power
    }
}

set_powers 0.0 0.0
foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -vsrc $build/taps_$net_name.loc -voltage_file $build/ir_timer_$net_name.csv
    set timer_voltages($net_name) [node_voltages $build/ir_timer_$net_name.csv]
}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set drops {}
foreach {mode total sram} {func 29.0e-3 6.05e-3 shift 17.0e-3 0.0} {
    set_powers [expr {1.25 * ($total - $sram) / $cell_area}] [expr {1.25 * $sram / [llength $macros]}]
    foreach net_name {VDD VSS} {
        analyze_power_grid -net $net_name -vsrc $build/taps_$net_name.loc -voltage_file $build/ir_${mode}_$net_name.csv
        set worst 0.0
        set where {}
        dict for {node value} [node_voltages $build/ir_${mode}_$net_name.csv] {
            lassign $value x y voltage
            set drop [expr {abs($voltage - [lindex [dict get $timer_voltages($net_name) $node] 2])}]
            if {$drop > $worst} {
                set worst $drop
                set where "$node at $x $y"
            }
        }
        lappend drops [format "%-5s %-3s %6.2f mV %5.2f%%  %s" $mode $net_name [expr {1000.0 * $worst}] [expr {100.0 * $worst / 1.2}] $where]
    }
}
puts "static drop at 1.25 times the estimated power, five taps per rail:"
puts [join $drops "\n"]

if {$endpoints > 0} {
    error "$endpoints unconstrained endpoints"
}
