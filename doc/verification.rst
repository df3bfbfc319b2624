Verification
============

The top-level testbench ``kokyu_fst_tb`` (``tb/kokyu_fst_tb.sv``) drives
kokyu-fst as the stereo matcher, the occupancy-fusion block and the AHB host
would, and compares every boundary word with the case files of the reference
model (Reference model, Case files). It is written from the Interface and
Specification documents and sees the design only at its ports. It instantiates
the design once as ``dut`` with its default parameters, uses no DPI and writes
no files. Verilator builds it with ``--binary --timing``. Each run is one
entry of plusargs, started from the repository root with ``+period_ns``
appended, and ends with ``BENCH PASS`` or ``BENCH FAIL``.

Testbench
---------

Clocks and resets
~~~~~~~~~~~~~~~~~

``clk`` runs at ``+period_ns`` (7.272 ns). ``hclk`` runs at 10 ns and starts
at ``+hclk_phase_ns`` (3.1 ns unless a run gives another value), so the two
clocks drift through every phase against each other. ``test_clk``,
``test_mode``, ``scan_en`` and ``scan_in`` are held low.

Every input changes 1 ns after the rising edge of its clock, and every output
is sampled on the falling edge. The bench therefore never races the design's
own sampling edge, which Verilator does not order against a bench process
woken by the same edge.

``rst_n`` is asserted at an arbitrary time, as an asynchronous reset may be.
``hresetn`` is asserted and released 1 ns after a rising edge of ``hclk``. A
reset at the minimum length of the Interface document (Resets) is held for
81 ns, which holds 8 rising edges of ``hclk`` and at least 8 of ``clk``.

Stream agents
~~~~~~~~~~~~~

The measurement source offers the case's words in file order. Without stalls
``meas_valid`` stays high from the enable to the last word, across frame
boundaries. With ``+stall=P`` a gap of 1 to 12 cycles follows P percent of
the transfers. ``meas_data`` carries random bits while ``meas_valid`` is low.

The boundary sink holds ``bound_ready`` high, or with ``+stall=P`` low for P
percent of bursts of 1 to 16 cycles. The ``backpressure`` run also holds it
low for 3,000 to 5,000 cycles at column 100 of every odd frame, so that the
array of the next frame reaches output-buffer entries that have not been
sent.

AHB-Lite master
~~~~~~~~~~~~~~~

The master issues single transfers and back-to-back batches of up to eight,
with the address phase of each transfer in the data phase of the one before.
It holds an address phase through wait states and continues after an ERROR
response. While idle it drives ``htrans`` IDLE with random ``hsel``,
``haddr``, ``hwrite`` and ``hsize``. A second slave on the same bus (``hsel``
low) can answer with wait states, so the design sees ``hready`` low while its
own address phase waits. ``hready`` is ``hreadyout`` of whichever slave owns
the data phase. ``hwdata`` is random in the data phase of a read.

Host
~~~~

The host writes the case's setup list (all configuration registers and the
480 BEARING words, eight writes to a batch), sets IRQ_ENABLE to 7 and writes
CTRL.enable. It commits ego-motion set 0 at once and set n+1 during frame n
(as soon as column 0 has been accepted, unless the run sets another commit
mode), so that every frame, frame 0 included, consumes exactly one commit.
When ``irq`` is high it reads IRQ_STATUS, notes the bits and writes them
back.

A case can change configuration registers from a later frame n on. The host
writes them once word 100 of frame n-1 has been accepted and commits set n
only after them, so the new values belong to frame n and every later frame
(Interface, Registers).

A run can add further cases with ``+next_case=NAME,NAME +next_frames=N,N``.
After the frames of each case the host writes CTRL.enable to 0, writes the
setup list of the next case, bearing table included, and starts it from a
new enable.

Each case runs in one of four commit modes. ``+commit_late`` and
``+commit_end`` set the mode of every case of the run, and
``+next_commit=MODE,MODE`` that of each further case. Without them the
further cases of the workload run commit spread and those of other runs
keep the mode of the first case.

======== ======================================================================
Mode     Commit of set n+1
======== ======================================================================
early    as soon as column 0 of frame n has been accepted
spread   at a random point 10 to 300 cycles after column 0 of frame n, with the
         shadow set written right after the commit before
late     after the last word of frame n has been accepted, so the warp runs on
         its own at full pace
end      with the shadow set written right after the commit before, once the
         columns left in frame n take 80 cycles at 96/L cycles a column. The
         write must complete within the last 100 cycles before the last word
         of frame n is accepted, so the warp of frame n+1 starts at the end of
         the forward pass of frame n.
======== ======================================================================

After a core reset, and after enable while the state is cleared, core
registers answer ERROR. Writes in that window are repeated until they answer
OKAY, up to 280 ``clk`` plus 60 ``hclk`` cycles after the reset or the enable
write. An ERROR after that fails the run.

Checks
------

These checks run in every run:

=============================================== ======================================================
Check                                           Rule
=============================================== ======================================================
every boundary word                             equals the case's word for its frame and column (depth,
                                                bin, column, tracked, measured, first, last, reserved)
expected words, when the case is loaded         column, first and last match the position, reserved
                                                bits zero, bin 95 or less, measured only with a present
                                                measurement in its own column, tracked whenever one is
                                                present, and the file lengths match ``+frames``
``bound_valid`` and ``bound_data``              never fall or change without a transfer, except after
                                                CTRL.enable is written to 0 or ``rst_n`` falls
``meas_ready`` and ``bound_valid``              low from 4 ``clk`` cycles after ``rst_n`` falls or
                                                CTRL.enable is written to 0 until the next enable
first measurement after enable                  accepted no earlier than 238 ``clk`` cycles after the
                                                enable write starts (the 240-cycle state clear, less
                                                the bench's own uncertainty of two cycles)
frame_done                                      raises ``irq`` once per frame, never before the frame's
                                                last word has been transferred, within 400 ``hclk``
                                                cycles of it
IRQ_STATUS                                      order set exactly when the case has a word with a wrong
                                                column field, ego_overrun never set by the host, zero
                                                at the end, and ``irq`` never high without an enabled
                                                bit
ERROR response                                  ``hreadyout`` low with ``hresp`` high for one cycle, then
                                                both high. An OKAY response never has ``hresp`` high
idle transfer with ``hsel`` high                zero-wait OKAY
during ``hresetn``                              ``hreadyout`` high, ``hresp`` low
every access                                    completes within 100 wait states
``scan_out``                                    0 while ``test_mode`` is low
watchdog                                        a stream transfer at least every 40,000 ``clk`` cycles
                                                while frames are due, and a run limit of 600 us plus
                                                100 us a frame (200 us a frame with stalls)
frame period, in runs without stalls on either  at most 480 x 96/L + 1,100 cycles for every frame whose
stream                                          set was committed before the last word of the frame
                                                before was accepted (Specification, Frame schedule)
commit window, in the end mode                  set n+1 committed within the last 100 cycles before the
                                                last word of frame n is accepted
=============================================== ======================================================

Register access after a core reset is checked by back-to-back attempts two
``hclk`` cycles apart while they answer ERROR. Each attempt writes a new value
to NEAR. Until the first OKAY, ERROR is allowed. After it, every access must
answer OKAY, and NEAR must read back the value of the last write that
answered OKAY, so a write answered ERROR that still changed the register is
found. Runs start these attempts at different offsets after the reset, so the
first ``hclk`` cycle after the reset indication falls is met by an attempt.

Runs
----

The runs are listed in design.json in this order. Every run with a case
prints, for each frame, the cycle at which column 0 was accepted, the cycles
since the previous frame and the latency, so a warp that outlasts the
backtrack shows as a longer frame.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Plusargs
     - Stimulus and checks
     - Covers
   * - ``+test=workload +case=workload +frames=6 +next_case=avenue,jumps +next_frames=6,8 +next_commit=end,spread``
     - Street scene, input offered every cycle, no backpressure, then from
       new enables with the same streams the avenue case, each set committed
       at the end of the forward pass of the frame before, and the jumps
       case with spread commits. Prints the period
       of every frame (from column 0 of the frame before to its own column 0)
       and the longest one, ``FIGURE frame_cycles`` (the longest period over
       every frame but the first after an enable), ``FIGURE latency_cycles``
       (worst frame, from the transfer of column 479 to the transfer of the
       frame's first boundary word) and ``FIGURE lanes`` (CAPABILITY[7:0]).
       Gives the activity for power.
     - throughput and latency targets, R14, warp with target jumps in every
       frame, warp of a full frame started at the end of the forward pass
   * - ``+test=backpressure +case=motion +frames=5 +seed=2``
     - Input gaps and random ``bound_ready`` at 30%, and a stall of 3,000 to
       5,000 cycles in the output of every odd frame.
     - output-buffer interlock, stream stability
   * - ``+test=core_reset +case=workload +frames=6 +seed=3 +hclk_phase_ns=1.7``
     - ``rst_n`` for the minimum length at column 240 of frame 5, NEAR written
       from the first ``hclk`` cycle after ``rst_n`` rises until it answers
       OKAY, every register read at its reset value, the case set up again
       and frames 0 to 2 compared with the model started empty. Frame 1 then
       meets entries of bank 1 with tag 1 written before the reset. Before
       that start a set (22.5 degrees, 12 m) is committed with CTRL.enable
       at 0. For 1,000 cycles after the clear no word may be accepted and
       STATUS must read 0b000010 in bits 5:0, until the first commit after
       the enable.
     - R2, core reset in mid-traffic, first access after the reset, commit
       while disabled
   * - ``+test=ahb_reset +case=fence +frames=3 +seed=4 +commit_late``
     - ``hresetn`` for the minimum length in frames 1 and 2, 3 and 6 cycles
       into a write (EGO_LATERAL, IRQ_ENABLE). A write of EGO_SIN in the first
       ``hclk`` cycle after ``hresetn`` rises, read back. The cut register
       holds its old or its new value. The frames go on and are compared.
       The fence case starts the warp of frame 1 at column 8, puts its wires
       beside the camera between wall sources that stay in view, and
       reverses in frame 2. Sets are committed after the last word of the
       frame before, so the divider's engines take records at full pace,
       with sources beside the camera (quotient overflow) between sources
       in view.
     - R5, ``hresetn`` in mid-traffic, sources beside the camera, the
       divider's overflow flag per engine
   * - ``+test=reset_sweep +seed=5 +hclk_phase_ns=6.9``
     - Random register contents first. ``hresetn`` alone, ``rst_n`` alone and
       both together at the minimum length. ``rst_n`` asserted in each of
       ``hclk`` cycles 0 to 11 of a read and of a write of NEAR (at a random
       point of the cycle), ``hresetn`` alone in cycles 0 to 11 of a write,
       both together in even cycles 0 to 10. A read is correct or ERROR, every
       register holds its reset value after ``rst_n``, and after ``hresetn``
       alone only the cut register may differ, with its old or its new value.
       Then ``hresetn`` after a commit that is still pending (the third after
       the enable, since frames 0 and 1 take the first two), twice, 11
       transfers apart, so the request toggle stands once at each value: the
       commit must not repeat (ego_overrun stays clear).
     - R6, R12, resets at minimum length, an access cut by a reset
   * - ``+test=registers +case=gate +frames=5 +seed=6``
     - Reset values, every read/write register with all ones, a pattern and
       zero, ERROR for read-only writes, ten unmapped addresses (among them
       0x780, 0x7FC, 0xF80 and 0xFFC), byte,
       halfword and doubleword size, unaligned addresses, bearing access while
       enabled. Back-to-back batch with an ERROR and a second slave in the
       middle. The whole bearing table read back. ERROR for the first access
       after enable (clearing). Frame 0 waits 2,000 cycles with
       ``meas_ready`` low and STATUS.ego_wait set until its commit. STATUS
       phase and frame tag in frames 0 and 1, with STATUS.ego_wait set for
       frame 1 during the forward pass of frame 0. Frame 1 takes its set at
       once. Two commits before frame 2 takes a set: ego_pending,
       ego_overrun, ``irq`` masked and enabled within 4 ``hclk`` cycles,
       write-one-to-clear, and frame 2 compared, which the earlier set (22.5
       degrees, 12 m) would change. Frame 3 waits for its commit with the
       input stalled. Then CTRL.enable written to 0 in frame 1 of a new start
       under backpressure. Eight more starts are each stopped while the warp
       of frame 1 reads the bearing table: four with set 1 committed early,
       by a write of CTRL.enable to 0 at a random point 1,000 to 7,500 cycles
       after the first word of frame 0, while the warp runs behind the
       kalman, and four with set 1 committed after the last word of frame 0,
       by a write 50 to 593 cycles after that word, at a random point of each
       136-cycle stretch. A last start is compared from the empty state.
     - R14, registers, enable and disable, disable during the warp, R2 for
       enable
   * - ``+test=stream +case=order +frames=3 +stall=10 +seed=7``
     - Wrong column fields in frame 1, light stalls.
     - IRQ_STATUS.order, a frame keeps its length
   * - ``+test=stream +case=fold +frames=3 +next_case=reconfigure +next_frames=4 +commit_late``
     - Object at 5 m over a background at 40 m, 1 m forward (frame 1 warps
       frame 0's posterior over a fold). Every set is committed only after
       the last word of the frame before, so each warp runs on its own at
       full pace and its candidates meet in the merge's write queues. Then
       the reconfigure case, whose
       NEAR and STEP change during frames 0, 1 and 2, before set n+1 is
       committed. Frame n+1 takes the new values during the forward pass of
       frame n, before frame n's output starts.
     - R1, configuration taken once a frame
   * - ``+test=stream +case=reversed +frames=4 +stall=20 +seed=9 +next_case=distant +next_frames=2``
     - Post at 5 m, forward motion, span cap 6, stalls on both streams.
       Then the distant case: every column just beyond the last bin centre
       at full weight with P2 at 255, so that the column minimum stays at
       249 to 254, the least lane candidate at 498 to 508 and the best bin
       at bin 95 (Reference model, Cases).
     - R15, the cost array's minimum over the lanes near the top of its
       range
   * - ``+test=stream +case=motion +frames=5 +stall=50 +seed=10``
     - Yaw and lateral motion with sources leaving the view, heavy stalls.
     - warp view limits under stalls
   * - ``+test=stream +case=empty +frames=4 +stall=15 +seed=11 +next_case=crowd +next_frames=3 +commit_late``
     - Every column absent in one frame, all present in the next. Then the
       crowd case: near sources at random depths of 1.2 to 6 m over a
       stretch of columns, with SPAN_CAP 511, so that many forward and
       backward spans put candidates of several sources on the same
       columns, and sets committed after the last word of the frame before,
       so that these candidates reach the merge at full pace.
     - untracked columns, restart of tracking, forwarding in the merge's
       write queues
   * - ``+test=stream +case=gate +frames=5 +stall=5 +seed=12 +hclk_phase_ns=4.4``
     - Measurements far from the prior and back.
     - Kalman gate

Readings of the interface
-------------------------

Where the Interface document leaves the outcome open, the bench applies the
following readings:

* A core reset is followed by the state clear, and core registers answer
  ERROR during both. "The first access after the core reset" is taken as the
  first access after the clear. STATUS must read 0 once the clear is over
  with CTRL.enable at 0.
* ``meas_ready`` and ``bound_valid`` may stay high for up to 4 ``clk``
  cycles after ``rst_n`` falls (the reset synchronizer) or after a write of
  CTRL.enable to 0 completes. Words transferred then are compared as usual.
* A read cut by ``rst_n`` that answers OKAY must return the value from before
  the reset. OKAY with the reset value counts as a failure, since the access
  was then still waiting when ``rst_n`` fell.
* A set committed while CTRL.enable is 0 belongs to no frame, so frame 0
  waits for the first commit after the enable. Every other commit is made
  while CTRL.enable is 1. A read of EGO_COMMIT is not tested.
* ``irq`` must follow a write of IRQ_STATUS or IRQ_ENABLE within 4 ``hclk``
  cycles after the write completes.
* STATUS reads 0b000010 in bits 5:0 while frame 0 waits for its set. During
  a forward pass it reads 0b100 in bits 2:0 once the next frame has its set,
  and 0b110 while that frame waits for it. Its frame tag is n mod 4 during
  the forward pass of frame n.

Mutant survivors
----------------

The mutants below survive every run of the sign-off mutant check, whose
runs start with every register and memory bit at one. All but the last one
in the table can change no port in functional mode from that start, for the
reasons given. The last one can move a frame by a few cycles, which no run
of the top-level bench checks to the cycle. The warp unit bench
(``tests/unit/warp``) catches it: ``make budget`` there fails a scene that
takes more cycles than its figure in ``cycles_budget.txt``, and with this
mutant applied by hand to a copy of the RTL of commit 666a9ff, 17 of its
79 scenes ran over their budget (``random11`` by 127 cycles). The sign-off
mutant check runs the top-level bench alone, so it still lists the mutant.

A memory wrapper shows in cycle ``t+2`` on ``dout`` what its macro did in
cycle ``t``, and the port takes one request a cycle. Every reader (warp
source and merge, kalman, backtrack and bound_out) takes ``dout`` only in
cycle ``t+2`` of its own read. A mutant that changes ``dout`` only after a
write or after a cycle without a request therefore reaches no reader, even
though ``dout`` no longer holds until the next read as the Units document
(Memory wrappers) states.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Mutant
     - Place
     - Why no port shows it
   * - A_REN high during a write (write-through), ``wen`` stuck at 0 in
       ``~wen`` or ``~wen`` stuck at 1
     - ``sram_256x48.v`` (state_0_0), ``sram_256x32.v`` (obuf_0),
       ``sram_256x64.v`` (ptr_4), line 22
     - The written word reaches ``dout`` two cycles after the write, in a
       cycle that no reader uses.
   * - ``array_men`` stuck at 1 in the macro enable of ptr_1
     - ``pointer_select.v`` line 15
     - The write enable is unchanged, so the extra accesses are reads at the
       backtrack address in cycles without a request. Their data reaches
       ``dout`` in cycles that backtrack does not use.
   * - ``stage[2]`` inverted as the load condition of ``a_column``
     - ``kalman.v`` line 131
     - ``a_column`` then copies ``in_column`` in every cycle except stage 2.
       ``in_column`` changes only when a column is taken, at least 8 cycles
       apart, so ``a_column`` holds the same column in stages 3 and 8, the
       only stages that read it.
   * - ``gate_enable[3]`` stuck at 1 at the test clock gate of group 3
     - ``clock_gate.v`` line 8 (``test_clocks.group[3]``)
     - Group 3 then takes every ``test_clk`` edge, but only while
       ``test_mode`` is high. The block does not work functionally in capture,
       so a capture run has no reference to compare with. The memory
       wrappers hold A_MEN low while ``test_mode`` is high (Units, Memory
       wrappers), and the clock gates of the cost array take ``test_mode``
       as their test enable, so they stay open in both scan modes (Clocks
       and modes, Clock structure). The Interface document gives no other
       behaviour of the functional ports in capture, nor the state after a
       return to functional mode. ``scan_out`` is tied low until the chains
       are stitched, so only a shift simulation of the stitched netlist can
       see group 3 shift four bits a period.
   * - ``aimed`` inverted in its hold after ``start`` of the warp search
     - ``warp_search.v`` line 481
     - ``aimed`` then toggles in every cycle after a frame's start instead
       of staying set, so a fill of the window can wait one cycle. The
       targets are unchanged. A warp that runs late can end a few cycles
       later, and a frame that waits for it starts as much later. Caught by
       the warp unit bench's cycle budget, which sign-off does not run.

Selects outside a vector
------------------------

A fault can make the RTL read bits beyond the end of a vector. The change
of ``2 * quad + 1 < PAIRS`` to ``2 * quad - 1 < PAIRS`` in
``cost_array.v`` line 360 is one: at L = 6 (three pairs, two quads) quad
1 then compares pair 2 with bits 39:30 of the 30-bit ``pair_candidate``
and bits 35:27 of the 27-bit ``pair_data``, and takes its lane numbers
from bits 15:12 of 12-bit vectors. Those bits do not exist, so their value
is whatever a simulator or a synthesis tool makes of them.

The sign-off bench builds the bench with Verilator's random values for
unknown bits, and every run starts with seed 1. A copy of that build with
a display of the four selects (not one of the project's runs) read 653 for
the candidate, 337 for the data sum and 0 for both lane numbers at seed 1;
at seeds 2 to 8 it read 463, 721, 538, 300, 425, 374 and 625 for the
candidate and 353, 379, 199, 222, 428, 413 and 281 for the data sum. At
the values of seed 1 no input can make the fault show at a port:

* The least lane candidate of a column is at most m(c-1) + 255, since the
  bin with the least cost of column c-1 offers m(c-1) and a data cost is at
  most 255. m(c) itself is at most 255: the reduced term A - m(c-1) is at
  most the data cost of that bin. So the least candidate is at most 510,
  and a fixed entry of 653 never wins the minimum over the lanes.
* The data sum decides m(c) or best(c) only where it lies at or below the
  reduced term, at most 255, so a fixed entry of 337 never wins either.

The quad's value then differs only where pair 2 is above 653 or 337 and
is not the column's minimum, which nothing reads. Two checks catch the
fault:

* ``make lint``, the first step of ``make ci``, lints the RTL with
  Verilator and fails on every constant select outside its vector. On this
  fault it fails with four SELRANGE errors (lines 364, 365, 373 and 374)
  whatever values a simulator would give. It does not see an index that is
  computed at run time.
* The distant case (in the reversed run) keeps every column's least
  candidate at 498 to 508 and m(c) at 249 to 254, with the best bin at 95,
  so an entry below those values wins with a lane of bins 0 to 15 and
  moves the best bin. The sign-off build of the bench with this fault
  applied, run on the distant case alone (not one of the project's runs),
  fails at seeds 2, 4, 5, 6 and 7 ("mismatch frame 0 column 0: expected
  0x0e00005f327a seen 0x0e0000000200" at seed 2) and passes at seeds 1, 3
  and 8, whose values all lie above both bounds. ``make bench``, whose
  Verilator build reads the missing bits as zero, fails 11 of its 12 runs
  on this fault without the distant case.

The sign-off bench, which starts every run at seed 1, therefore cannot
show this fault at a port, and its runs with the registers started at
ones or zeros read the same values. The sign-off mutant check also runs
at seed 1, from a build of its own, which was not probed. ``make lint``
in CI fails on the fault.

Scan and reset simulation
-------------------------

The benches in ``tests/scan`` run on a netlist given as ``SCAN_NETLIST`` to
``make scan-sim`` (by default the final netlist, ``6_final.v``) with the
PDK's cell and SRAM models. They take the chains from the hand-off scan
chain description (``SCAN_DESCRIPTION``, by default
``build/kokyu_fst/views/kokyu_fst_scan.txt``, which ``make scan-sim``
writes first when it is missing or out of date), so the simulation and the
handed-off chains cannot disagree. As an independent check, the chains are
also traced in the netlist from each ``scan_out`` back to ``scan_in``
through the scan data inputs, buffers and the ``test_mode`` gate. Every
flop of chain ``c`` must be clocked through the test clock gate of group
``c / 4``, and every scan flop must lie on exactly one chain.

=========== ========== ================================================================
Check       Simulator  Rule
=========== ========== ================================================================
cross-check none       The netlist trace and the description agree in every chain:
                       group, ports, length and the order of the flops.
shift       Verilator  ``test_mode`` and ``scan_en`` high, twice the longest chain plus
                       100 random bits into all 16 chains at once. Each ``scan_out``
                       returns its ``scan_in`` delayed by exactly the described length,
                       and in every period the flop at position ``j`` holds the bit
                       that went in ``j + 1`` periods before.
scan_en     Verilator  40 shift and capture sequences with ``scan_en`` moved 0.25 to
                       19.75 ns after the sampling edge in 0.5 ns steps, in both
                       directions. The ``scan_out`` stream of every period, captured
                       bits included, equals that of a run that moves ``scan_en``
                       10.25 ns after the edge, and each shift sequence returns
                       ``scan_in`` after the chain lengths (design review, R4).
reset       Icarus     Every flop, latch, memory and data input unknown, ``rst_n`` and
                       ``hresetn`` together for 8 ``clk`` and 8 ``hclk`` cycles.
                       ``meas_ready``, ``bound_valid``, ``hreadyout``, ``hresp``,
                       ``irq`` and ``scan_out`` are known at every clock edge for 400
                       ``clk`` cycles after the release.
=========== ========== ================================================================

Verilator does not drive the delayed signals of ``$recrem``, which would hold
every flop in reset, so the cell models are compiled from a copy in the build
folder in which each ``$recrem`` is written as a ``$setuphold``. Icarus gives
every flop 100 ps from clock to Q through SDF, because a flop behind a longer
clock path would otherwise take its neighbour's new value.

The testbench reads every scan flop's output by its instance name, numbered
in the netlist's order (``probes.tcl``), and the description only maps chain
positions to those numbers. A changed description therefore needs no new
model. ``CXX_OPT=-O0`` compiles the model in about a sixth of the time, but
it then runs about seven times slower, too slow for the 600 s limit of each
scan_en run. ``make -C tests/scan description-fault`` converts a copy of the
description with flops 100 and 101 of chain 5 swapped, which must fail the
cross-check in chain 5 alone, and a copy without one flop of chain 7, which
must fail the conversion. ``description-fault-shift`` runs the shift test on
the swapped copy, which must fail in chain 5 alone. ``database-fault`` makes
one fault a session in the final database (``DATABASE``) and requires the
description script to stop with that fault's error: a fork into two scan
data inputs, two ``scan_in`` ports on one net, a flop on another group's
clock, two ``scan_out`` ports exchanged and a scan flop on no chain.

The scan_en check compares every offset with one fixed offset, so a fault
that shows at every offset alike would pass it. The control unit bench
remains the check of the controller's rules. No check compares each flop's
captured bit with its D input.

Each check was seen to fail once: the shift check with one chain's expected
length raised by one, the chain trace with one scan input rewired in a
netlist copy, and the reset check on the netlist before the change of design
review R18, where ``irq`` was unknown from 1,794 ns and ``meas_ready`` from
1,853 ns after the release.

On the placed netlist of commit 0dd3825 the chains hold 439 to 449 flops
and all three checks pass.

Layout checks
-------------

Three targets of the specification are not measured by sign-off: the skew
within each shift group, the area of hold buffers and the static drop in
shift mode. Scripts in ``scripts/`` measure them on the database named by
``DATABASE`` (``make layout-checks`` takes ``6_final.odb``, or the database
given as ``CHECK_DATABASE``), print a PASS or FAIL line for each item and
exit non-zero on a miss. A missing file, an unreadable table or a database
without a clock tree also fails. The skew and drop checks read sign-off's
extracted parasitics and power from ``build/signoff/kokyu_fst``, so the
sign-off command must have run first.

.. list-table::
   :header-rows: 1
   :widths: 22 20 14 44

   * - Target
     - Script
     - Limit
     - Measurement
   * - Skew within each shift group
     - ``clock_skew.tcl``
     - 0.6 ns
     - Each mode's constraints with propagated clocks on sign-off's
       extracted parasitics, one session for each mode (shift, func,
       capture) and each of the slow and fast corners, the six side by
       side. In shift mode, the spread of the early and of the late
       arrival at the clock pins of the group's flops, taken apart so that
       the derates of the shared tree do not count as skew. Every session
       prints the latency of each clock of its mode.
   * - Hold buffers
     - ``hold_buffers.tcl``
     - 10% of the cell area
     - Area of the hold cells against every standard cell except fill and
       decap: those that ``repair_timing -hold`` names ``hold*``, the ECO's
       scan input cells (``eco_*_scan_*``) and the touch-up's delay cells
       (``touch_func_*``, ``touch_shift_*``, ``touch_capture_*``). Before
       the touch-up's and the ECO's cells were counted, the ninth pass read
       2.53% where they make 2.56%.
   * - Static drop, functional and shift
     - ``shift_power.tcl``, ``ir_drop.tcl``
     - 24 mV per rail
     - 1.25 times each mode's power per instance, fed at the five taps per
       rail on TopMetal1, with the kit's layer resistances. Functional power
       is the sign-off workload's per instance. Shift power is computed at
       the typical corner on sign-off's typical parasitics, with every scan
       flop's Q at 0.5 transitions per 20 ns shift period, carried by the
       timer through the logic behind it, and with the functional inputs
       held.
   * - IR maps
     - ``ir_map.py``
     - none
     - The node voltages of each mode and rail as a table and a heat map,
       for the hand-off.

``analyze_power_grid`` adds the timer's own power to the power given for
each instance, so each mode is run against a baseline with no power given
and its drop is the difference at each node. The grid is linear, so the
difference is the drop of that mode's power alone. OpenSTA's
``set_power_activity -clock`` divides by the fastest clock's period
whatever clock is named, so the shift activity is given as a density.

The limits can be lowered by ``SKEW_LIMIT_NS``, ``HOLD_LIMIT_PCT`` and
``IR_LIMIT_MV`` to see a check fail, and each was seen to fail that way. The
skew check also failed for real on the first clock tree, where the AHB
slave's flops arrived 3 ns before the rest of group 0.

``make cell-kinds`` (``cell_kinds.tcl``) sorts every cell of the database
into one kind by its master, its name and whether it drives a clock net,
such as tie cells, clock tree and balance buffers, clock gates and
multiplexers, hold cells, repair and port buffers, antenna diodes,
scan-out gates, synthesized and resized logic, memories and fill. It
compares the cells with the synthesized netlist and fails on a cell of no
kind or of more than one.

``make signoff`` runs the sign-off command, the scan simulation, the hold
buffer check and the cell kinds side by side, and the clock skew check,
the static drop and the hand-off views after the command, whose parasitics
and power they read. The views also wait for the scan simulation, which
writes the scan chain description. Every step runs whatever the others
give, writes its log and result to ``build/steps/``, and the last line
counts the steps that passed and failed.
