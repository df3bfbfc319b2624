lassign $argv mode corner handoff work
set limit 0.005
set label "$mode $corner"
file mkdir $work

proc fail {message} {
    puts "$::label FAIL $message"
    exit 1
}

# plain SDC
set channel [open $handoff r]
set text [read $channel]
close $channel
foreach {pattern what} {
    {(^|[\s\[;])source\s} "sources a file"
    {(^|[\s\[;])proc\s} "defines a procedure"
    {/opt/signoff} "names the sign-off installation"
} {
    if {[regexp -line $pattern $text line]} {
        fail "$handoff $what"
    }
}

# Two sessions on the same netlist, Liberty and SPEF, because OpenSTA
# has no command that clears the constraints of a session, and its modes
# (read_sdc -mode with a scene each) time without cell or wire delays in this
# build. The hand-off session runs in the work folder, where no relative path
# of the project resolves.
proc session {role sdc folder log} {
    set ::env(ROLE) $role
    set ::env(SDC) [file normalize $sdc]
    set script [file normalize flow/views_sdc_slack.tcl]
    set here [pwd]
    cd $folder
    if {$role eq "project"} {
        set command [list openroad -no_init -exit $script]
    } else {
        set command [list sta -no_init -no_splash -exit $script]
    }
    set status [catch {exec timeout 900 {*}$command > $log 2>@1}]
    cd $here
    set channel [open $log r]
    set text [read $channel]
    close $channel
    if {$status} {
        fail "$role session ended with an error or timed out ($log)"
    }
    if {![regexp -line {^sdc messages: (\d+)$} $text -> messages]} {
        fail "$role session read no SDC ($log)"
    }
    set slacks [list $messages]
    foreach {side name} {max setup min hold} {
        if {![regexp -line "^worst slack $side (-?\[0-9\]+\\.\[0-9\]+)\$" $text -> slack] || abs($slack) > 1e3} {
            fail "$role session has no worst $name slack ($log)"
        }
        lappend slacks $slack
    }
    return $slacks
}

set env(NETLIST) [file normalize $env(NETLIST)]
set env(DATABASE) [file normalize $env(DATABASE)]
set env(SPEF) [file normalize $env(SPEF)]
set project_slacks [session project constraints/$mode.sdc . [file normalize $work/project_${mode}_$corner.log]]
set handoff_slacks [session handoff $handoff $work [file normalize $work/handoff_${mode}_$corner.log]]

set result PASS
set report {}
foreach name {messages setup hold} project $project_slacks hand $handoff_slacks {
    if {$name eq "messages"} {
        if {$hand} {
            set result FAIL
            lappend report "$hand errors or warnings in the hand-off SDC"
        }
        continue
    }
    lappend report [format "%s %.4f %.4f" $name $project $hand]
    if {abs($project - $hand) > $limit} {
        set result FAIL
    }
}
# the standard-cell Liberty that both sessions read, by its revision
set cell_lib [lindex $env(LIBS) 0]
source flow/liberty_revision.tcl
if {![string match "*sg13g2_stdcell_*" $cell_lib] || [catch {liberty_revision $cell_lib} revision]} {
    fail "no standard-cell Liberty with a revision first in LIBS ($cell_lib)"
}
puts "$label $result [join $report {, }] (ns, project and hand-off; standard cells [file tail $cell_lib], revision $revision)"
exit [expr {$result ne "PASS"}]
