yosys -import

set out $::env(SYNTH_DIR)
set cell_lib $::env(CELL_LIB)
set period_ps $::env(CLOCK_PERIOD_PS)

proc read_lines {path} {
    set stream [open $path]
    set lines [lsearch -all -inline -not [split [string trim [read $stream]] "\n"] {}]
    close $stream
    return $lines
}

proc write_lines {path lines} {
    set stream [open $path w]
    puts $stream [join $lines "\n"]
    close $stream
}

# kit views, macros as black boxes
read_liberty -lib $cell_lib
foreach view $::env(MACRO_LIBS) {
    read_liberty -lib $view
}

# rtl
foreach file $::env(RTL_FILES) {
    read_verilog -defer -sv $file
}
hierarchy -check -top kokyu_fst

# coarse, with the hierarchy kept for the unit report
# -nordff keeps each read pointer of the small queues out of the read port.
# Folded in, it comes back from memory_map as an unnamed copy of the
# pointer, which equivalence cannot pair with the RTL.
synth -top kokyu_fst -booth -nordff -run :fine
chformal -remove
delete {t:$print}
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast

# Flops are named after their registers before mapping, so that equivalence
# pairs them by name. A flop that drives no named net stops synthesis here.
splitnets
yosys rename -wire t:*DFF*
select -assert-none t:*DFF* {c:$*} %i

# flops
# Every kit flop has a reset pin. Flops without an asynchronous reset get
# RESET_B tied high, and the scan flop swap below keeps that pin.
set flop_dont_use {}
foreach cell {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl*} {
    lappend flop_dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$flop_dont_use
opt

# logic
# ABC maps for delay with its own buffering, which lets it judge fanout, and
# the buffers are then taken out again. repair_design buffers from the
# placement, and ABC's buffers would only stand in its way.
set constraint_file $out/abc.constr
set stream [open $constraint_file w]
puts $stream "set_driving_cell sg13g2_buf_4"
puts $stream "set_load 6.0"
close $stream

set logic_dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_antennanp
              sg13g2_ebufn_* sg13g2_einvn_* sg13g2_*_16 sg13g2_fill_* sg13g2_decap_*} {
    lappend logic_dont_use -dont_use $cell
}
setundef -zero
abc -liberty $cell_lib {*}$logic_dont_use -constr $constraint_file -D $period_ps \
    -script "+strash;dch;map -B 0.9;topo;buffer -c;upsize -c;dnsize -c;stime -c"
techmap -map $::env(FLOW_DIR)/synth_cells.v t:sg13g2_buf_*
opt_clean -purge

# The unit report works on flat names, so record the module of every
# top-level instance first.
set instances {}
tee -q -o $out/modules.txt select -list-mod *
foreach module [read_lines $out/modules.txt] {
    tee -q -o $out/selected.txt select -list kokyu_fst/t:$module
    foreach name [read_lines $out/selected.txt] {
        lappend instances [list [string range $name [string length kokyu_fst/] end] $module]
    }
}
write_lines $out/instances.txt $instances
foreach pair $instances {
    if {[string match *test_clocks [lindex $pair 1]]} {
        set controller_instance [lindex $pair 0]
    }
}

# the scan enable net must survive flattening, since nothing in the RTL reads it
setattr -set keep 1 *test_clocks/w:scan_enable

# flat netlist
flatten
opt_clean -purge

# Cells that the mapper named keep their unit's path, so that the netlist
# still shows where each cell came from.
tee -q -o $out/selected.txt select -list {c:$flatten*}
yosys cd kokyu_fst
set count 0
foreach name [read_lines $out/selected.txt] {
    set old [string range $name [string length kokyu_fst/] end]
    set inner [string range $old [string length "\$flatten\\"] end]
    set path [string range $inner 0 [expr {[string first ".\$" $inner] - 1}]]
    incr count
    yosys rename $old "$path._${count}_"
}
yosys cd ..

# scan
# Every flop but the test controller's becomes a mux-D scan flop. The
# controller's flops are the ones clocked straight from test_clk. A scan
# flop's enable comes from the controller's scan enable register, and its
# scan input holds its own output until the chains are stitched after
# placement.
select -set controller w:test_clk %co1:+\[CLK\] t:sg13g2_dfrbpq_1 %i
select -set scan t:sg13g2_dfrbpq_1 @controller %d
techmap -map $::env(FLOW_DIR)/synth_cells.v @scan
tee -q -o $out/selected.txt select -list t:sg13g2_sdfrbpq_1
set enable_net "\\$controller_instance.scan_enable"
foreach name [read_lines $out/selected.txt] {
    connect -port [string range $name [string length kokyu_fst/] end] SCE $enable_net
}
file delete $out/selected.txt $out/modules.txt

# ties and pass-through nets
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# reports and netlist
tee -q -o $out/check.txt check -mapped -assert
set liberty_args [list -liberty $cell_lib]
foreach view $::env(MACRO_LIBS) {
    lappend liberty_args -liberty $view
}
tee -q -o $out/stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/kokyu_fst.v
write_rtlil $out/kokyu_fst.il
