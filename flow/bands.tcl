# units by band
# Band N holds the units that work on the state and bearing memories of the
# north row, band S the cost array and the units around the pointer and
# output memories. Top-level cells belong to no unit.
set north_units {ahb_slave regs warp kalman meas_in frame_ctrl state_* state_select_* bear_* bearing_select_*}
set south_units {cost_array backtrack bound_out obuf_* obuf_select_* ptr_* pointer_select_*}

proc unit_band {name} {
    set unit [lindex [split [string trimleft $name \\] ./\[] 0]
    foreach pattern $::north_units {
        if {[string match $pattern $unit]} {
            return N
        }
    }
    foreach pattern $::south_units {
        if {[string match $pattern $unit]} {
            return S
        }
    }
    return ""
}
