set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# ECO on the routed design, one session a mode and corner, each against
# parasitics extracted from the wires as they stand (flow/extract.tcl):
#
# - structure, first, functional mode at the slow corner: a buffer at the
#   sinks of clock leaves far from their driver, clock nets over the
#   fanout limit split, a buffer at each port that meets logic, a strong
#   buffer on nets that repair_design leaves too slow or too loaded, then
#   repair_design. These edits come ahead of the hold repairs, which then
#   see them.
# - skew, shift mode at the slow corner: the AHB slave's test clock
#   make-up and buffers ahead of early clock leaves, so that each shift
#   group's registers arrive within 0.42 ns of the group's latest on the
#   routed design (flow/eco_procs.tcl, eco_trim_early_leaves).
# - guard: functional mode at the slow corner lists the nets whose driver
#   has less than 0.8 ns of setup slack, a little more than a delay cell
#   takes at that corner. The scan-mode sessions cannot see functional
#   setup, and on the third pass's routed design their hold buffers took
#   functional setup from -0.84 to -1.07 ns (TNS -10 to -114 ns) when
#   nothing was held. They leave those nets alone; a scan hold miss that
#   this leaves stays open in the sign-off.
# - capture and shift, slow then fast corner, one corner alone, since with
#   both loaded the timer gives the generated scan clocks the slow latency
#   up to their gates at the fast corner too: hold repair only (the scan
#   modes have more than 2.9 ns of setup to spare at 20 ns).
# - func, last, both corners: slew and capacitance, setup (on estimates
#   scaled to the routed wires' capacitance), and hold, so
#   that no hold buffer goes onto a functional path that would miss setup
#   at the slow corner. The setup and electrical repairs leave the hold
#   buffers of every mode as they are.
#
# Each session removes the fill, edits, legalizes the new and resized cells
# with every other cell locked and removes the detailed wires of the nets
# that changed, so that the next session's extraction leaves them out;
# flow/eco_route.tcl then routes the whole design again and puts the fill
# back. Nets that a repair creates or changes carry placement estimates
# until that route. The sessions keep no incremental global route: with
# one open, the setup repair on placement estimates stopped with
# GRT-0703 (no routing segment at a pin).
set step $::env(ECO_STEP)
set prefix 5_eco
set start 5_route
# the names of the cells and nets that the structural edits add
set ::eco_tag eco
set steps [dict create \
    structure    [list $start.odb                ${prefix}_structure.odb    slow func] \
    skew         [list ${prefix}_structure.odb     ${prefix}_skew.odb         slow shift] \
    guard        [list ${prefix}_skew.odb          ${prefix}_guard.txt        slow func] \
    capture_slow [list ${prefix}_skew.odb          ${prefix}_capture_slow.odb slow capture] \
    capture_fast [list ${prefix}_capture_slow.odb  ${prefix}_capture_fast.odb fast capture] \
    shift_slow   [list ${prefix}_capture_fast.odb  ${prefix}_shift_slow.odb   slow shift] \
    shift_fast   [list ${prefix}_shift_slow.odb    ${prefix}_shift_fast.odb   fast shift] \
    func         [list ${prefix}_shift_fast.odb    ${prefix}_func.odb         both func]]
lassign [dict get $steps $step] input output corner mode
read_db $build/$input
if {$corner eq "both"} {
    set corners {slow fast}
    define_corners slow fast
    read_liberty -corner slow $::env(CELL_LIB)
    foreach lib $::env(MACRO_LIBS) {
        read_liberty -corner slow $lib
    }
    read_liberty -corner fast $::env(CELL_LIB_FAST)
    foreach lib $::env(MACRO_LIBS_FAST) {
        read_liberty -corner fast $lib
    }
} else {
    set corners $corner
    set suffix [expr {$corner eq "slow" ? "" : "_FAST"}]
    read_liberty $::env(CELL_LIB$suffix)
    foreach lib $::env(MACRO_LIBS$suffix) {
        read_liberty $lib
    }
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
# Liberty's fanout limit, which the resizer does not take from the library:
# without it the setup repair's buffer removal left ECO buffers driving up
# to 21 loads.
set_max_fanout 8 [current_design]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

source flow/eco_procs.tcl
source flow/extract.tcl
# Shift skew (step skew): the spread that the trim leaves below each
# group's latest register, 0.18 ns inside the limit of 0.6 ns for the
# route of the changed nets and the later sessions, and the delay of one
# sg13g2_buf_2 in the tree at the slow corner.
set skew_window 0.42
set skew_step 0.115
set block [ord::get_db_block]

# Extracted parasitics of the wires as they stand. The extraction runs
# before the platform's RC settings, so that cuts keep the technology
# LEF's resistance.
set named [expr {$corner eq "both"}]
set spef $build/${prefix}_$step
extract_corners $spef $corners $named
puts "before ($step)"
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout

if {$step ne "guard"} {
    remove_fillers
    set cells_before [eco_cell_snapshot $block]
    set nets_before [eco_net_snapshot $block]
}
if {$step eq "structure"} {
    # Clock leaves far from their driver, then fanout: Liberty limits
    # every pin to a fanout of 8, clock pins too.
    eco_relay_far_clock_sinks $block 300 200 sg13g2_buf_8
    eco_split_clock_fanout $block 8 sg13g2_buf_8
    eco_buffer_slow_clock_drivers $block 0.3 sg13g2_buf_16
    eco_port_buffers $block sg13g2_buf_4
    # repair_design gives up on some long routed nets (RSZ-0075): the
    # state memories' data inputs, driven over a few hundred microns by
    # o21ai_1 cells, kept slews up to 1.72 ns against their 0.595 ns in
    # the third pass, and a register output 313 fF against 300 fF. Such
    # nets, any driver over 0.8 ns and any net over 200 fF get a buffer
    # beside the driver first. The memory input threshold is 0.40 ns: on
    # the fifth pass a data input at 0.45 ns here (a buf_1 250 um away)
    # came out of the route at 0.599 ns against its 0.595 ns limit, and
    # the setup miss of that pass began at a register driving 184 fF at
    # 1.16 ns and a buf_1 driving 160 fF at 1.01 ns.
    eco_buffer_slow_nets $block 0.40 0.8 200e-15 sg13g2_buf_8
    # The changed nets lose their wires, so that the extraction of the
    # edited design leaves them out rather than keeping their old loads.
    puts "[eco_unroute_changed $block $cells_before $nets_before] nets unrouted by the edits"
    set spef $build/${prefix}_${step}_edited
    extract_corners $spef $corners $named 0
}
if {$step eq "skew"} {
    # The four groups' test clocks and the AHB slave's make-up first,
    # then the leaves against the group latest that they leave.
    source flow/clock_procs.tcl
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
    set delay_prefix "eco1_skew_delay"
    set delay_index 0
    eco_group_flops
    eco_test_clock_make_up $skew_step
    puts "[eco_unroute_changed $block $cells_before $nets_before] nets unrouted by the make-up"
    set spef $build/${prefix}_${step}_edited
    extract_corners $spef $corners $named 0
}
if {$step eq "func"} {
    # the groups' functional clocks on the routed tree, before the repairs
    source flow/clock_procs.tcl
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
    set delay_prefix "${::eco_tag}_func_delay"
    set delay_index 0
    eco_group_flops
    if {[eco_func_clock_make_up $skew_step]} {
        puts "[eco_unroute_changed $block $cells_before $nets_before] nets unrouted by the make-up"
        set spef $build/${prefix}_${step}_edited
        extract_corners $spef $corners $named 0
    }
}
if {$step in {capture_slow capture_fast shift_slow shift_fast}} {
    # Scan inputs short of hold on nets that the guard holds move onto a
    # buffer of their own first, on the extracted parasitics, so that the
    # hold repair can delay them without touching the functional loads.
    eco_guard_nets $block $build/${prefix}_guard.txt 1
    set isolated [eco_isolate_scan_inputs $block 0.03 sg13g2_buf_1 ${::eco_tag}_${step}_scan]
    eco_guard_nets $block $build/${prefix}_guard.txt 0
    puts "$isolated scan inputs on held nets behind buffers of their own"
    if {$isolated} {
        puts "[eco_unroute_changed $block $cells_before $nets_before] nets unrouted by the isolation"
        set spef $build/${prefix}_${step}_edited
        extract_corners $spef $corners $named 0
    }
}

# Placement estimates under the extracted parasitics: a net that a repair
# creates or changes, or one without wires, is estimated from placement,
# where it would otherwise have no parasitics at all. Without the
# estimates (third pass) the sessions put delay cells and port buffers
# onto long unrouted nets as if they were free, and after routing a delay
# cell took 1.3 to 1.5 ns on an input path that then missed setup by
# 1.80 ns.
# The functional session's estimates have the signal wires' capacitance
# scaled by 1.25: on the fifth pass's routed design, nets of 100 to 150 fF
# extracted 1.17 times their placement estimate and nets over 150 fF 1.25
# to 1.31 times (79,339 nets; Routing run record,
# "Placement estimates against routed wires"), and the worst setup path,
# +0.07 ns in this session, came out of the route at -0.71 ns, 0.29 ns of
# it in a register whose output net was 0.12 pF estimated and 0.18 pF
# routed. The hold sessions keep the platform's values, which give the
# shorter delays. The estimates are made once: the SPEF read again after a
# repair annotates the nets that the repair split with their old wires
# (STA-1651).
if {$mode eq "func"} {
    eco_scale_signal_wires 1.25
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement
read_corners $spef $corners $named

if {$step eq "guard"} {
    set names [eco_setup_critical_nets $block 0.8]
    set out [open $build/$output w]
    puts $out [join $names \n]
    close $out
    puts "[llength $names] nets with less than 0.8 ns of functional setup slack"
    exit
}

set guard $build/${prefix}_guard.txt
if {$step eq "structure"} {
    puts "after the structural edits"
    report_tns -max
    report_worst_slack -max
    report_worst_slack -min
    # Slew and capacitance keep the margins of the earlier stages.
    repair_design -slew_margin 20 -cap_margin 35
} elseif {$step eq "skew"} {
    eco_group_flops
    puts "[eco_trim_early_leaves $skew_window $skew_step] buffers ahead of early leaves"
} elseif {$mode ne "func"} {
    puts "[eco_guard_nets $block $guard 1] nets held for functional setup"
    repair_timing -hold -hold_margin 0.03 -max_buffer_percent 5
    eco_guard_nets $block $guard 0
} else {
    set held {}
    foreach inst [$block getInsts] {
        if {[string match "hold*" [$inst getName]]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    puts "[llength $held] hold buffers held"
    # Setup keeps 100 ps for the nets that are routed anew, hold 80 ps
    # (the fifth pass kept 50 and 30 ps and missed by 0.56 and 0.05 ns;
    # with 50 ps of hold the seventh pass missed by 0.026 ns at a memory
    # address input).
    repair_design -slew_margin 20 -cap_margin 35
    repair_timing -setup -setup_margin 0.10 -repair_tns 100
    # The repair strings rebuffer cells in series on long nets and then
    # fails on them: on a trial of commit 91a9380 a chain of 18 buf_1 and
    # buf_2 cells (cost_array.base[0] into a lane) set the routed worst
    # path at -0.033 ns. Chains of four or more are taken out and the
    # repair runs again without buffering; on the same trial that removed
    # 37 cells in three chains and the routed design met setup
    # (+0.055 ns; Sign-off run record, seventh pass).
    set removed [eco_remove_buffer_chains $block 4]
    puts "$removed buffers of repair chains removed"
    repair_design -slew_margin 20 -cap_margin 35
    if {$removed} {
        repair_timing -setup -setup_margin 0.10 -repair_tns 100 -skip_buffering
    }
    puts "after the setup repair"
    report_tns -max
    report_worst_slack -max
    # Hold repair may add a cell ahead of a held one: with them held it
    # stopped on a port whose only load was a hold buffer (RSZ-3009).
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    repair_timing -hold -hold_margin 0.08 -max_buffer_percent 5
}

set changed [eco_changed_cells $block $cells_before]
puts "[llength $changed] new or resized cells"
eco_legalize $block $changed
set unrouted [eco_unroute_changed $block $cells_before $nets_before]
puts "$unrouted nets lose their detailed wires"
check_placement

if {$step eq "skew"} {
    # the trimmed leaves' nets are unrouted now: extracted again, estimated
    set spef $build/${prefix}_${step}_after
    extract_corners $spef $corners $named 0
    estimate_parasitics -placement
    read_corners $spef $corners $named
    eco_group_flops
    foreach group {0 1 2 3} {
        lassign [spread $group_flops($group)] earliest mean latest
        puts [format "after: shift_clk%d, arrival %.3f to %.3f ns (%.3f ns)" $group $earliest $latest [expr {$latest - $earliest}]]
    }
}
puts "after ($step), changed nets on placement estimates"
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout

write_db $build/$output
