# Extraction of a routed database for the flow's own timing (final.tcl,
# eco.tcl).
#
# extract_parasitics alone leaves most nets of this design without
# annotated parasitics in the timer: on the second pass it read +0.18 ns
# of setup where the same parasitics, written and read back as SPEF, read
# -1.28 ns. So the parasitics always go through a SPEF file.
#
# The kit's rules are nominal. The sign-off's extraction of the second
# pass gave the slow corner 1.12 and the fast corner 0.88 times the nominal
# capacitance (its SPEF's C_UNIT), with the same resistance, so the flow
# writes one SPEF per corner with that unit. The cut resistances are the
# technology LEF's: extraction runs before the platform's setRC.tcl, which
# sets them to a tenth for the placement estimates.
#
# extract_corners writes $prefix.spef and $prefix_<corner>.spef and reads
# each corner's file into the timer unless read is 0 (read_corners reads
# them later); named is 0 in a session that defines no corners.
set ::corner_cap_unit {slow 1.12 fast 0.88 typ 1.0}

proc extract_corners {prefix corners {named 1} {read 1}} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    write_spef $prefix.spef
    foreach corner $corners {
        set unit [dict get $::corner_cap_unit $corner]
        set in [open $prefix.spef r]
        set out [open ${prefix}_$corner.spef w]
        set replaced 0
        while {[gets $in line] >= 0} {
            if {!$replaced && [string match "\*C_UNIT *" $line]} {
                if {$line ne "*C_UNIT 1 PF"} {
                    error "$prefix.spef: unexpected unit line '$line'"
                }
                set line "*C_UNIT $unit PF"
                set replaced 1
            }
            puts $out $line
        }
        close $in
        close $out
        if {!$replaced} {
            error "$prefix.spef: no C_UNIT line"
        }
    }
    if {$read} {
        read_corners $prefix $corners $named
    }
}

# reads the SPEF files that extract_corners wrote
proc read_corners {prefix corners {named 1}} {
    foreach corner $corners {
        if {!$named} {
            read_spef ${prefix}_$corner.spef
        } else {
            read_spef -corner $corner ${prefix}_$corner.spef
        }
    }
}
