# The revision that a Liberty file states in its header
# (revision : "$Revision: 0.1.4 $"). The kit's standard-cell revision and
# sign-off's differ in the cells' input capacitance, so the timing steps name
# the one that they read.
proc liberty_revision {file} {
    set in [open $file r]
    set text [read $in 4000]
    close $in
    if {![regexp {revision\s*:\s*"\$Revision:\s*([^ $]+)\s*\$"} $text -> revision]} {
        error "$file: no revision in its header"
    }
    return $revision
}
