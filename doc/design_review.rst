Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second review of the plan added R12 to
R15. Each row gives the failing case, the fix now in the specification and
the test or run that covers it. A row whose test is still missing says so.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Background at 40 m and an object at 5 m in source columns 100 to 119,
       1 m forward. Background sources land on 65 to 95 first, and a search
       that only moves right never places the object on 65 to 89.
     - serious
     - The warp's target search steps in both directions. The warped prior is
       defined as the least candidate of each column, independent of visiting
       order.
     - bench case ``fold`` (warped priors of columns 65 to 89 near 4 m in the
       model, boundary words compared), warp unit test
   * - R2
     - After a core reset in frame 6, entries with tag 1 written in frame 5
       count as priors of the new frame 1.
     - serious
     - Valid bit in every entry, cleared in all 960 entries after every core
       reset and enable before ``meas_ready`` rises. The first frame has no
       prior.
     - bench run with a core reset in mid-frame, frames after it compared with
       the model started empty; gate simulation from random memory contents
   * - R3
     - Target reads and z-test writes on one single-port macro two cycles
       apart clash (targets 100, 101, 102; 99, 100, 110, 111, 112; 100, 101,
       100).
     - serious
     - A write queue per state macro, forwarding from every write in flight
       or queued, a one-cycle wait on a clash.
     - warp unit test with the three sequences; assertions in the macro port
       selection
   * - R4
     - Plain multiplexers on divided test clocks give a group an extra edge
       when scan_en changes between edges.
     - serious
     - Each group's test clock is test_clk through a clock gate enabled by a
       controller that changes mode only at count 0 and leaves an empty
       20 ns period before capture.
     - control unit test counting pulses per group with scan_en changed at
       every test_clk phase; the gate-level scan_en test of ``make
       scan-sim`` on the final netlist (40 sequences, scan_en moved 0.25 to
       19.75 ns after the sampling edge in 0.5 ns steps), passed on the
       eleventh pass
   * - R5
     - A synchronized hresetn holds the slave in reset for two cycles after
       the fabric releases it, and the first write completes with OKAY and is
       lost.
     - serious
     - hresetn is a synchronous AHB input used directly by the slave. Only its
       synchronized copy goes to the core.
     - bench run with a write in the first hclk cycle after hresetn rises,
       read back
   * - R6
     - A core reset clears the bridge's read data after acknowledge, and an
       hresetn alone after an odd transfer count makes a false request.
     - serious
     - Held registers are not reset. The acknowledge copies the
       synchronized request on either side's reset, and a pending access
       ends with ERROR. The request toggle clears on ``hresetn`` (R18).
     - bench run with rst_n asserted in each cycle of a bridge read and write,
       and hresetn after odd and even transfer counts
   * - R7
     - Groups of 23% and 27% of the flops give chains 17% apart, against the
       5% rule.
     - serious
     - Every group within 2.4% of the mean, assigned by register bank through
       a parameter table.
     - synthesis group report, checked in CI
   * - R8
     - In shift, group k launches at 5k ns and group k+1 captures 5 ns later,
       which leaves 4.1 ns for a functional path built for 7 ns.
     - serious
     - The shift constraints declare paths between different shift clocks
       false, because no chain crosses a group.
     - shift-mode timing at sign-off; scan shift simulation of ``make
       scan-sim`` on the final netlist
   * - R9
     - Group multiplexers at the east end add about 2.4 ns of clock latency
       to clk and hclk.
     - serious
     - The clk multiplexers stand at the die centre below the clk pin, the
       hclk multiplexer beside the AHB logic.
     - floorplan script and check; the own clock-skew check's latency table
       on sign-off's extraction, eleventh pass: late arrival of clk 4.67 to
       5.29 ns at the flops (mean 4.97 ns) and of hclk 0.87 to 0.89 ns at
       the slow corner; the views' latency table, midway between early and
       late arrival, gives clk a mean of 4.70 ns over every flop
   * - R10
     - Functional mode may draw 29 mW against 17 mW in shift, so a grid
       sized for shift drops about 33 mV in functional.
     - minor
     - The grid is sized from the larger mode, and both modes are analysed.
     - the own ir-drop check of both modes at 1.25 times each mode's power
       on the routed grid, eleventh pass: functional 6.74 mV VDD and 7.72 mV
       VSS at 1.25 x 95.90 mW, shift 9.58 mV and 13.55 mV at 1.25 x
       92.16 mW, against 24 mV; sign-off ir passed (4.87 mV)
   * - R11
     - The estimates left out the 704 pin registers of the macros.
     - minor
     - The estimates include them.
     - first synthesis, flops per unit and per group
   * - R12
     - A core reset after an access flips the request toggle but before the
       core acts: the core copies the request into its previous-value
       register and never acknowledges, so the bridge hangs for good. Half
       of the power-up states hang the same way.
     - serious
     - During its own reset and the other side's indication, the core half
       also loads its acknowledge from the synchronized request. The minimum
       reset lengths cover the acknowledge's return.
     - bench run with rst_n in each cycle of a transfer and accesses after
       it; control unit test from random toggle values
   * - R13
     - scan_en falls after the last shift pulse, but the gate for the next
       edge was enabled in shift, so group 0 captures functional data over
       its pattern.
     - serious
     - The flops' scan enable is a controller register that falls only in
       the empty period after the last shift pulse and rises only between
       the capture pulse and the next shift pulse.
     - control unit test; gate-level scan_en test of ``make scan-sim`` on
       the final netlist, whose scan_out streams include the captured bits
   * - R14
     - Frame 0's warp is skipped and consumes no ego-motion set, so every
       later frame is warped by the previous frame's motion.
     - serious
     - Every frame consumes exactly one committed set, frame 0 included, and
       its input waits for it.
     - bench runs commit a different set for every frame; register run
       checks the wait and the overrun
   * - R15
     - A post moves forward over the background and the span from its last
       source to the next background source runs backwards. Filling it puts
       false near depths over visible background.
     - serious
     - A reversed span, or one across a depth step larger than EDGE_STEP, is
       never filled. Every source still writes its own target.
     - bench case ``reversed``; model unit test
   * - R16
     - The first placement missed setup by 1.20 ns in the backtrack loop: the
       pointer select chose which of six pointer macros to enable next, and
       those macros are strung along 2.35 mm of the floorplan.
     - serious
     - Each backtrack step reads all three pointer macros of the column's
       parity at once, so the macro enables follow the column counter alone
       and the loop ends at the bin register. The extra reads cost power
       only. Two cycles a column are kept.
     - array unit bench (enables only ever one parity's three macros);
       placement run of commit 61da991, slack -0.04 ns
   * - R17
     - The workload run's frame overhead was 1,238 cycles against 1,100,
       and 1,470 in the motion case. The warp outlasted the backtrack
       because a full search queue dropped records and fetched them again,
       the window of four bearing pairs slid back and forth over noisy
       targets, and the merge took at most two candidates in five cycles
       per state macro.
     - serious
     - The projection and the divider stand still on a clock gate while the
       search queue is full, so no record is dropped. The window holds eight
       pairs, and the merge reserves three writes per macro with the same
       two-entry write queues.
     - bench workload run of commit f9181d0 (overhead 1,003 cycles), motion
       runs (worst 1,074); warp unit bench
   * - R18
     - A four-state simulation of the netlist, started with every flop
       unknown, still had ``irq`` and ``meas_ready`` unknown 1.8 us after
       both resets. Neither bridge toggle was reset, so the comparison of
       request and acknowledge stayed unknown and reached CTRL.enable and
       IRQ_STATUS once the clear ended. Silicon would settle, because the
       acknowledge follows the request during a reset.
     - moderate
     - The request toggle clears on ``hresetn``. The acknowledge copies the
       synchronized request in every cycle of either reset, not only when
       they differ, and a reset of either side alone still makes or loses no
       request.
     - four-state reset simulation on the netlist; bench runs ahb_reset,
       core_reset and reset_sweep; control unit bench
   * - R19
     - Input offered every cycle, each set committed 10 to 300 cycles after
       the previous frame's first word, every column present at random
       depths of 3.5 to 4.3 m, a 90-degree bearing table, SPAN_CAP 511,
       and motions of 1.7 m forward, or 0.01 rad of yaw with 1.5 m back and
       0.3 m lateral. Frames took up to 10,983 cycles at L = 6 against
       7,680 + 1,100, and a road scene with a depth jump every 50 columns
       up to 9,650. The warp started only after the last kalman write-back,
       and its search slid a window of eight bearing pairs by one pair a
       read, so its time grew with the distance between consecutive
       targets (68,628 reads for targets alternating across the field).
     - serious
     - The warp of frame n+1 runs during the forward pass of frame n and
       reads each column pair of bank n once the kalman has written it
       back, in cycles that the kalman leaves free. The search is a
       bisection with the first three levels of midpoints held from the
       start, at most six bearing probes a record and four records in
       flight, so its port work is at most 6.52 cycles a source. Every
       stage then keeps pace with the kalman when SPAN_CAP is at most
       96/L (Specification, Frame schedule).
     - bench workload run with the jumps case (five frames of this input
       and three of the road scene after the workload frames), longest
       frame 8,672 cycles; warp unit bench, scattered and alternating
       scenes (3,167 and 3,056 cycles against 1,114 and 92,630 before);
       control unit bench (frame order of the sequencer)
   * - R20
     - Input offered every cycle, every column of a straight street
       present (curbs 4 m to either side, a box, a post and a wall 80 m
       ahead), 2.5 m of forward motion a frame, the reset configuration,
       and each set committed 67 cycles before the last column of the
       frame before. Frames took 9,836 to 9,845 cycles at L = 6 against
       7,680 + 1,100, and 6,050 to 6,059 at L = 12. The bisection gave
       every source five or six bearing probes whatever the scene, which
       the kalman hid when the set came early; with a late set most of the
       warp ran alone after the forward pass, for about 3,100 cycles.
     - serious
     - The search keeps a window of 16 bearing sums that follows the
       targets. A record inside it takes its target without a probe, one
       just above it waits while the window slides up a pair a read, and
       only the rest are searched by bisection. Along a street the warp
       then takes about two cycles a source and ends inside the drain and
       the backtrack. Where targets jump, a late set still delays the next
       forward pass by up to about 3,700 cycles (Specification, Frame
       schedule).
     - bench workload run with the avenue case, each set committed in the
       last 100 cycles of the forward pass before (longest frame 8,672
       cycles; 4,832 at L = 12 with a hand-built copy of the bench); warp
       unit bench, curbs scene (999 cycles against 2,950 before)
