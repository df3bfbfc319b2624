# usage: DATABASE=ODB REFERENCE_DESCRIPTION=FILE FAULT_CASE=CASE SCAN_DESCRIPTION=FILE VIEWS_SCAN=SCRIPT
#        openroad -exit -no_init tests/scan/database_fault.tcl

# One fault is made in the final database in memory, and the chain
# description script must then stop with the error of that fault. The
# flops are taken from the description of the undamaged database.
read_db $::env(DATABASE)
set block [ord::get_db_block]

set positions {}
set stream [open $::env(REFERENCE_DESCRIPTION)]
while {[gets $stream line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> chain]} {
        continue
    }
    if {[regexp {^(\d+) (\S+) } $line -> position name]} {
        dict set positions $chain $position [string map {[ \\[ ] \\]} $name]
    }
}
close $stream

proc flop {chain position} {
    set inst [$::block findInst [dict get $::positions $chain $position]]
    if {$inst eq "NULL"} {
        puts "FAIL database-fault: no flop at chain $chain position $position"
        exit 1
    }
    return $inst
}

proc reconnect {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

set case $::env(FAULT_CASE)
switch $case {
    fork {
        # a second scan data pin on the net that feeds chain 0 position 3
        reconnect [[flop 0 5] findITerm SCD] [[[flop 0 3] findITerm SCD] getNet]
        set expected "forks into"
    }
    twice {
        # scan_in[2] on the net of scan_in[1], so chain 2 meets chain 1's flops
        set port [$block findBTerm "scan_in\[2\]"]
        $port disconnect
        $port connect [[$block findBTerm "scan_in\[1\]"] getNet]
        set expected "reached twice"
    }
    clock {
        # a flop of chain 0 on the clock of chain 4, which is group 1
        reconnect [[flop 0 10] findITerm CLK] [[[flop 4 10] findITerm CLK] getNet]
        set expected "is clocked by group 1, not by group 0"
    }
    end {
        # scan_out[4] and scan_out[5] change places
        set first [$block findBTerm "scan_out\[4\]"]
        set second [$block findBTerm "scan_out\[5\]"]
        set first_net [$first getNet]
        set second_net [$second getNet]
        $first disconnect
        $second disconnect
        $first connect $second_net
        $second connect $first_net
        set expected "not at scan_out\[4\]"
    }
    count {
        # a scan flop that no chain reaches
        odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] fault_extra_flop
        set expected "scan flops, 1 on none"
    }
    default {
        puts "FAIL database-fault: unknown case $case"
        exit 1
    }
}

if {![catch {source $::env(VIEWS_SCAN)} message]} {
    puts "FAIL database-fault $case: the description was written from a damaged database"
    exit 1
}
if {[string first $expected $message] < 0} {
    puts "FAIL database-fault $case: stopped on another error: $message"
    exit 1
}
puts "PASS database-fault $case: $message"
