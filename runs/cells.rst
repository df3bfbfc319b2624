Cells by kind run record
========================

``make cell-kinds`` (``scripts/cell_kinds.tcl``) sorts every instance of a
final database into one kind and fails on a cell that fits none. Clock
cells are found by the clock nets that they drive (the flow SDC leaves
``test_mode`` free, so every mode's tree is found in one pass), the
repair, hold and port cells by the names that the flow gives them, and
logic by its name in the synthesized netlist. The table compares the
tenth pass, the clean build of commit 24402e1, whose placement shares the
tie cells, the eleventh pass, the clean build of commit bf6a82c (release
1.0), the twelfth pass, the clean build of commit 9d3b6e5 (a candidate
that was not released), and the thirteenth pass, the clean build of
commit 31f4a12 (release 1.0.1). The tenth was counted by the script of
commit 1cfa376, the later ones by ``make cell-kinds`` in their own
``make signoff``.
Areas are in um².

=============================== ====== ========= ====== ========= ====== ========= ====== =========
Kind                            Tenth pass       Eleventh pass    Twelfth pass     Thirteenth pass
------------------------------- ---------------- ---------------- ---------------- ----------------
\                               Cells  Area      Cells  Area      Cells  Area      Cells  Area
=============================== ====== ========= ====== ========= ====== ========= ====== =========
tie cells                        2,137    15,510  2,137    15,510  2,137    15,510  2,137    15,510
clock tree buffers               2,455    58,168  2,455    58,168  2,455    58,168  2,455    58,168
clock balance buffers              693     7,477    693     7,477    693     7,477    693     7,477
other buffers on clock nets          7       256      7       256      7       256      7       256
clock gates                         43     1,326     43     1,326     43     1,326     43     1,326
clock multiplexers                   5       100      5       100      5       100      5       100
hold cells                       1,835    29,820  1,838    29,863  1,901    30,745  1,904    30,781
setup and electrical repair      7,865    90,689  7,866    90,713  7,866    90,738  7,866    90,738
port buffers                       150     2,177    150     2,177    150     2,177    150     2,177
antenna diodes                     188     1,023    189     1,029    209     1,138    209     1,138
scan-out gates                      16       145     16       145     16       145     16       145
resized logic                      114     3,043    114     3,043    115     3,055    115     3,055
logic                           59,013   909,631 59,013   909,631 59,012   909,622 59,012   909,622
standard cells                  74,521 1,119,365 74,526 1,119,438 74,609 1,120,457 74,612 1,120,494
memories                            14 1,040,437     14 1,040,437     14 1,040,437     14 1,040,437
=============================== ====== ========= ====== ========= ====== ========= ====== =========

Synthesis gives 59,177 standard cells (two of them its own tie cells), so
the flow adds 15,346 in the tenth pass, 15,351 in the eleventh, 15,434
in the twelfth and 15,437 in the thirteenth. The eleventh pass differs from the tenth in the touch-up
alone: one memory input buffer more, and hold cells of its own. The
twelfth differs from the eleventh in the touch-up alone as well: 63 hold
cells more (its margin of 0.06 ns, memory inputs, longer cells in
rounds), one more logic cell sized up for setup, and 20 antenna diodes
more after its route. The thirteenth differs from the twelfth in the touch-up alone again
(a held input at its longest allowed cell takes the next cell up the
path): three hold cells more, 36 um² of them.

Fifteenth pass
--------------

The fifteenth pass (release 1.2, ``make cell-kinds`` in the make of
commit 9252fb3) lays out the RTL with the warp search's window, whose
synthesis gives 59,949 standard cells, and the flow adds 17,132. Its
script names the setup and electrical repair buffers "repair buffers",
and counts the fix stage's repeaters and output buffers among them;
two of the fix stage's repeaters stand on the clock nets of two memories
and are counted as other buffers on clock nets. Areas are in um².

=============================== ====== =========
Kind                            Cells  Area
=============================== ====== =========
tie cells                        2,188    15,880
clock tree buffers               2,445    57,671
clock balance buffers            1,191    11,948
other buffers on clock nets         10       327
clock gates                         45     1,388
clock multiplexers                   5       100
hold cells                       2,162    34,789
repair buffers                   8,731   104,727
port buffers                       141     2,047
antenna diodes                     246     1,339
scan-out gates                      16       145
resized logic                      165     5,057
logic                           59,734   918,462
standard cells                  77,079 1,153,879
memories                            14 1,040,437
=============================== ====== =========

Of the repair buffers, 41 are the fix stage's repeaters on long memory
input wires (``fix_repeat_*``) and 2 its buffers beside heavy memory
outputs (``fix_output_*``). The 7,194 ``RESET_B`` pins of
``sg13g2_sdfrbpq_1`` flops without a reset and 57 of ``sg13g2_sdfrbpq_2``
are held by ``sg13g2_tiehi`` cells.

Tie cells
---------

Every flop of the scan groups is a scan flop with an asynchronous reset
pin, so the 7,119 flops without a reset have their ``RESET_B`` held high.
Synthesis leaves one tie cell for all constant pins, and the floorplan's
``repair_tie_fanout`` gives every load a cell of its own, which made
10,402 tie cells (6.4% of the standard-cell area) in the ninth pass.
After global placement and ``repair_design``, ``flow/ties.tcl`` now joins
the tie cells of each 40 um square in runs of up to 8 loads, the Liberty
fanout limit: the first cell of a run moves to the run's centre and drives
the others' loads, and the others go. In the tenth pass it removed 6,312
of 7,983 ``sg13g2_tiehi`` and 1,953 of 2,419 ``sg13g2_tielo``, the
farthest load 47.6 um from its run's centre. A tie net is a constant, so
it carries no timing, and it starts at a drain, so it needs no antenna
diode. The tenth pass's 2,137 tie cells drive these loads:

========================================= ======
Load                                      Pins
========================================= ======
scan flop ``RESET_B`` (high)               7,119
memory BIST data and mask (low)            1,408
memory bit mask ``A_BM`` (high)              384
memory BIST address and controls (low)       182
memory ``A_DLY`` (high)                       14
inputs of logic cells                      1,295
========================================= ======

About 1,300 inputs of NAND, inverter and multiplexer cells are held at a
constant, so their cells compute a constant or pass one input. Synthesis
keeps them; they are left for area recovery after release, as is the
reset pin of the scan flops without a reset (a scan flop without reset,
which the kit does not have, would need no tie at all).
