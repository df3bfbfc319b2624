foreach lib $::env(LIBS) {
    read_liberty $lib
}
# The project's SDC is timed on the final database in openroad, as sign-off
# times it: its budgets then leave the memories' clock pins out of the mean
# arrival, as they did when the hand-off SDC was written. Read from the
# netlist, the mean took them in, and on the tenth pass a shift budget moved
# by 5.3 ps.
if {$::env(ROLE) eq "project"} {
    read_db $::env(DATABASE)
} else {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
}
# parasitics before and after the SDC, as sign-off reads them: the budgets
# pick their reference pins on the extracted clock arrival, and a set_load
# read after the parasitics reaches a net only once they are read again
read_spef $::env(SPEF)

# The hand-off SDC is read with source refused and no file under
# /opt/signoff open to it, so that it can lean on nothing of the sign-off
# installation.
if {$::env(ROLE) eq "handoff"} {
    rename ::source ::refused_source
    proc ::source {args} {
        error "source $args: the hand-off SDC sources a file"
    }
    rename ::open ::open_file
    proc ::open {name args} {
        if {[string match /opt/signoff* [file normalize $name]]} {
            error "open $name: the hand-off SDC reads the sign-off installation"
        }
        return [::open_file $name {*}$args]
    }
} else {
    set ::clock_tree_built 1
}

# Every line of the SDC is read, and each error or warning is counted.
set ::sta_continue_on_error 1
sta::redirect_string_begin
read_sdc $::env(SDC)
set messages [sta::redirect_string_end]
read_spef $::env(SPEF)
puts $messages
puts "sdc messages: [regexp -all -line {^(Error|Warning)} $messages]"

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
