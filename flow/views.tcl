set views $::env(VIEWS_DIR)
set design $::env(DESIGN)
set_thread_count $::env(THREADS)

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# pin order
# Pins are listed by edge and counted from the west end of the north and
# south edges and from the south end of the west and east edges.
set edges {north {} south {} west {} east {}}
set supplies {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        continue
    }
    set found {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set touched {}
            if {[$box yMax] == [$die yMax]} { lappend touched north }
            if {[$box yMin] == [$die yMin]} { lappend touched south }
            if {[$box xMin] == [$die xMin]} { lappend touched west }
            if {[$box xMax] == [$die xMax]} { lappend touched east }
            if {[llength $touched] == 1} {
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                lappend found [list [lindex $touched 0] $name [[$box getTechLayer] getName] $x $y]
            }
        }
    }
    if {![llength $found]} {
        error "pin $name is not on an edge of the die"
    } elseif {[llength $found] > 1} {
        error "pin $name has [llength $found] shapes on the edges of the die"
    }
    set pin [lindex $found 0]
    dict lappend edges [lindex $pin 0] $pin
}

set file [open $views/pin_order.txt w]
puts $file "# written by flow/views.tcl from $::env(DATABASE): edge, index along the edge, pin, layer, x and y (um)"
dict for {edge pins} $edges {
    set axis [expr {$edge in {north south} ? 3 : 4}]
    set index 0
    foreach pin [lsort -real -index $axis $pins] {
        lassign $pin edge name layer x y
        puts $file [format "%s %d %s %s %.3f %.3f" $edge [incr index] $name $layer $x $y]
    }
    puts "pin order: $edge [llength $pins] pins"
}
close $file

# abstract
# Every layer from Metal1 to TopMetal1 is covered whole, because the chip
# routes over the block only on TopMetal2.
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# abstract read back
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "$views/$design.lef defines no macro $design"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    error "macro $design is [$master getWidth] x [$master getHeight], the die [$die dx] x [$die dy]"
}
set terms [llength [$block getBTerms]]
if {[llength [$master getMTerms]] != $terms} {
    error "macro $design has [llength [$master getMTerms]] pins, the block $terms"
}
foreach mterm [$master getMTerms] {
    if {![llength [$mterm getMPins]]} {
        error "pin [$mterm getName] of the abstract has no shape"
    }
}
if {![llength $supplies]} {
    error "the block has no supply pins"
}
foreach name $supplies {
    set layers {}
    foreach mpin [[$master findMTerm $name] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    if {[lsort -unique $layers] ne "TopMetal1"} {
        error "supply pin $name of the abstract lies on {[lsort -unique $layers]}, not on TopMetal1 alone"
    }
    puts "abstract: supply pin $name, [llength $layers] TopMetal1 shapes"
}
set covered {}
foreach box [$master getObstructions] {
    lappend covered [[$box getTechLayer] getName]
}
set covered [lsort -unique $covered]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {$layer ni $covered} {
        error "the abstract has no obstruction on $layer"
    }
}
puts "abstract: [llength [$master getMTerms]] pins, obstructions on $covered"

# netlist
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views/$design.v
