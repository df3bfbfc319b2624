Runs
====

Each row is a run that decided something. Setup figures are the worst slack
at the slow corner with 5% derates, from the flow's SDC, with ideal clocks
up to placement and propagated clocks after the tree; hold is the worst
hold slack at the fast corner. Figures before routing rest on estimated
parasitics.

========================= ======== ========== ========= ========= ====== ======== ===== ================================
Run                       Commit   Stage      WNS (ns)  TNS (ns)  Hold   Overflow DRC   Cell area (um²)
========================= ======== ========== ========= ========= ====== ======== ===== ================================
first synthesis, L = 8    513ba2c  synthesis  n/a       n/a       n/a    n/a      n/a   915,854
first synthesis, L = 6    513ba2c  synthesis  n/a       n/a       n/a    n/a      n/a   864,158
first placement, L = 8    513ba2c  placement  -1.20     -18.5     n/a    n/a      n/a   916,472 (synthesis)
placement, L = 6          61da991  placement  -0.04     -0.05     n/a    n/a      n/a   900,499 (synthesis), 55.5% placed
first clock tree          00d38f5  tree       -10.7     -35,546   -4.5   n/a      n/a   AHB flops 3.06 ns early in test mode
faster warp, R18          0dd3825  placement  -0.22     -0.74     n/a    n/a      n/a   913,899 (synthesis), 55.6% placed
tree, balance, repair     14ebe5c  tree       +0.02     0         +0.03  n/a      n/a   1,129,426, hold buffers 1.38%
global route, adj. 0.65   14ebe5c  global     -9.35     -1,322    -5.98  0        n/a   estimate on global routes, 7.36 m
routed, sign-off          42635f9  final      -7.15     -1,573    -2.10  0        0     1,135,770; detours round the middle row
bands by area             1a469e2  global     -2.31     -27.8     -0.33  0        n/a   older netlist, hold slow; 75 nets cross the middle row
second pass               fdcb31d  global     -0.81     -83.9     -0.65  0        n/a   hold slow; 6.27% hold buffers (both corners)
second pass               fdcb31d  final      +0.18     0         -0.92  0        0     1,180,857; own extraction without SPEF, not a timing figure (routing.rst)
third pass, tree          5125234  tree       +0.05     0         +0.03  n/a      n/a   1,122,225; hold buffers 1.58%; placement estimates
third pass                5125234  global     -0.56     -18.0     -0.24  0        n/a   hold slow
third pass, sign-off      5125234  final      -0.84     -10.3     -0.36  0        0     func setup; hold worst of all modes (capture, slow)
clean checkout            f059de7  final      -1.13     -26.97    -0.70  0        0     make signoff from a clone; 1,129,141; hold: capture, slow
ECO trial, no estimates   n/a      final      -1.80     -19.2     -0.10  0        0     scripts before 2769b48 (no structural session); own extraction
ECO trial, structure      2769b48  final      -0.52     -10.6     -0.07  0        0     third pass's route; own extraction, func only
fourth pass, sign-off     2ee3358  final      -0.56     -3.67     -0.27  0        0     1,157,654; ECO in the chain; hold: capture, slow
clean checkout            1e545e3  final      -0.558    -3.67     -0.27  0        0     make signoff from a clone; the fourth pass's figures again
fifth pass, balance       e69f475  tree       +0.05     0         +0.03  n/a      n/a   far leaves split, far branches re-fed; shift skew est. 0.30-0.40
fifth pass                e69f475  global     -0.59     -15.7     -0.45  0        n/a   hold slow
fifth pass, sign-off      e69f475  final      -0.555    -4.40     -0.18  0        0     1,158,846 (no fill); shift skew met; hold: capture, slow
ECO trial                 8980df4  final      -0.338    n/a       -0.35  0        n/a   fifth pass's route; sign-off slack, clocks, electrical only
sixth pass, sign-off      1bbdb54  final      -0.290    -1.99     -0.39  0        0     clean checkout; port skew met; hold: capture, slow
ECO trial                 91a9380  final      -0.033    -0.03     -0.15  0        n/a   fifth pass's route; hold: hresetn; shift skew group 2 0.655
seventh pass, sign-off    480935d  final      +0.055    0         -0.13  0        0     fifth pass's route; full sign-off; hold: capture, slow (hresetn)
ECO trial                 fa41c5b  final      -0.271    n/a       -0.03  0        n/a   fifth pass's route; synchronizer advanced; hold: capture, fast (hresetn)
eighth pass, ECO          42b1af1  final      -0.0235   -0.02     -0.007 0        0     fifth pass's route; hresetn bound one hclk period; hold: shift, fast
make from the balance     42b1af1  final      -0.161    n/a       -0.022 0        n/a   rebuilt tree repairs, route, ECO; sign-off stopped in DRC
eighth pass, touch-up     b6b1ccb  final      +0.144    0         +0.008 0        0     31 cells changed; DRC by --only drc; skew 0.609 and 0.699 ns (own check)
skew session on eighth    29a5217  final      +0.144    0         +0.007 0        0     eighth pass's ECO database; SIGNOFF PASS; skew 0.455 and 0.354 ns
ninth pass, make signoff  eb4c5f0  final      +0.223    0         +0.048 0        0     stages of 42b1af1's run; SIGNOFF PASS; skew at most 0.505 ns
tenth pass, clean build   24402e1  final      +0.147    0         +0.004 0        0     empty build folder; 74,521 cells; SIGNOFF FAIL: one memory input slew
eleventh pass, clean      bf6a82c  final      +0.147    0         +0.044 0        0     empty build folder, continued once; 74,526 cells; SIGNOFF PASS; release 1.0
touch-up trial            9d3b6e5  final      +0.144    0         +0.056 0        n/a   eleventh pass's ECO database; kit's Liberty: shift hold +0.009
follow-up trial           9dd9108  final      +0.144    0         +0.067 0        n/a   same databases; kit's Liberty: every hold at least +0.036
twelfth pass, clean       9d3b6e5  final      +0.144    0         +0.056 0        0     empty build folder; 74,609 cells; SIGNOFF PASS; views step failed; not released
thirteenth pass, clean    31f4a12  final      +0.144    0         +0.067 0        0     empty build folder; 74,612 cells; SIGNOFF PASS; 8 of 8 steps; release 1.0.1
fourteenth, first start   c5c3be9  final      -0.128    n/a       +0.202 0        n/a   design repairs, empty folder; capture-mode hold cells on backtrack.bin
fourteenth, second start  29a806e  final      +0.130    0         +0.050 0        0     delay cells shortened; SIGNOFF PASS; kit-timing -0.038
fourteenth pass           8e69d03  final      +0.304    0         +0.045 0        0     setup margin 0.15 ns; 72,538 cells; SIGNOFF PASS; 8 of 8 steps; release 1.1
fifteenth, window         3c478c5  placement  -0.40     -21.7     n/a    n/a      n/a   924,047 (synthesis); group 2 at 28.6% of scan flops, stopped
fifteenth, groups         6f8d149  placement  diverged  n/a       n/a    n/a      n/a   scan groups rebalanced; wire length 146 m after 8,000 iterations
placement, stop at 0.2    8bbeb76  placement  -5.06     -1,274    n/a    n/a      n/a   first timing-driven round's buffers kept
placement, no buffers     6dbac9c  placement  -8.84     -5,065    n/a    n/a      n/a   buf_1 fanout chains in the warp search
placement, round at 0.30  25600b7  placement  -0.87     -65.5     n/a    n/a      n/a   924,047 (synthesis); 54.62% placed
fifteenth, tree           25600b7  tree       -1.20     -20.2     +0.03  n/a      n/a   search stall into warp.advance_gate enable; parked record in c2c941d
fifteenth, parked record  c2c941d  placement  -1.38     n/a       n/a    n/a      n/a   925,081 (synthesis), 52.39%; warp.search.parked into entry_target
fifteenth, stage register 666a9ff  placement  -0.18     n/a       n/a    n/a      n/a   925,745 (synthesis), 52.41%; regs.enable into kalman.queue
fifteenth, stage register 666a9ff  final      -0.18     -0.31     n/a    0        0     kit's Liberty (+0.097 sign-off's); sign-off electrical failed (memory pins)
fifteenth, fix stage      985fa0a  final      -0.09     n/a       n/a    0        n/a   kit's Liberty (+0.138 sign-off's); one memory pin 0.6017 ns at sign-off
fix stage trial, rounds   95e4f6e  fix        -0.02     -0.02     n/a    0        0     666a9ff's touch-up database, four threads; stage_coarse[0]
fifteenth, third step     a4e1814  placement  -0.27     -1.22     n/a    n/a      n/a   924,370 (synthesis), 52.37%; bear_1.dout into warp.bear_o_addr
fifteenth, third step     a4e1814  global     -0.90     -28.9     -0.68  0        n/a   hold slow; no timing repair at this stage
release 1.2               9252fb3  final      +0.125    0         +0.010 0        0     kit's Liberty (+0.263, hold +0.056 sign-off's); SIGNOFF PASS, 8 of 8 steps
rebuild from empty        4222e0a  final      +0.125    0         +0.010 0        0     head's bench; layout and figures as release 1.2; SIGNOFF PASS, 8 of 8 steps
========================= ======== ========== ========= ========= ====== ======== ===== ================================

Records: First synthesis and the number of lanes (the cell count and L),
Placement (the two placements and the global placement of the window netlist), Clock tree and repair run record (the tree, its
balance for the scan modes and the repairs, the fifth pass's far leaves
and branches), Routing run record (global and detailed routing, ECO route trials),
Sign-off run record (the first full sign-off, the second to thirteenth pass, the
clean-checkout runs, the run of commit 42b1af1 from the balance and the
ECO trials; figures in ``signoff.csv``, written by ``signoff run --record``
in the thirteenth pass), Cells by kind run record (the final databases' cells by kind).
