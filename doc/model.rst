Reference model
===============

The reference model (``model/fst_model.py``) computes every boundary word of
kokyu-fst bit for bit from the arithmetic of the specification. It is plain
Python 3 with integers only and needs nothing beyond the standard library. The
generator ``model/gen_cases.py`` renders scenes, runs them through the model
and writes the case files that the testbench replays.

Organization
------------

``Tracker`` is built from a ``Config`` (the configuration registers, reset
values by default) and the 480 BEARING words. It holds the tracked state as two
banks of 480 entries, each with depth, variance, tag and valid bit, and
``enable()`` clears both banks and restarts the frame count, as writing
CTRL.enable does. ``process_frame(ego, words)`` takes the committed ego-motion
set (cos, sin, forward, lateral as signed integers) and the 480 measurement
words in the order they are offered, and returns the 480 boundary words and
the 480 warped priors of that frame. Frame 0 consumes its ego-motion set
without a warp. A ``Config`` given as a third argument replaces the one in
use from that frame on. The core takes the registers when a frame takes its
ego-motion set, so the frame keeps them from its warp to its last boundary
word, although the next frame may take new values before that word is sent.

The methods follow the sections of the specification:

=================================== ==========================================
Method                              Specification section
=================================== ==========================================
``reproject``, ``target``, ``warp`` Warp (reprojection, view test, target)
``resample``                        Warp (spans and the nearest candidate)
``update``, ``kalman``              Kalman update, edge flag and weight
``aggregate``, ``aggregate_column`` Cost aggregation
``backtrack``                       Backtrack
``output``                          Output and stream words
=================================== ==========================================

A word whose column field is not its position in the frame is handled as that
position with no measurement. After each frame ``Tracker.record`` holds the
frame's diagnostics: the columns with an order error, the gated columns, the
edge flags, the sources that left the view on each side, the span counts
(filled, capped, blocked at a depth edge, reversed) and the posterior, best and
smoothed bin and the column minimum m(c) of every column.

``model/test_model.py`` checks the arithmetic that is easy to get wrong: the
tie order of the back pointers, the decomposed column minimum against the
plain one, the gain with R = 0 and with S = 0, the arithmetic shift of a
negative innovation, the gate threshold, the edge flag, the view limits, the
span rules and the frame tags. It runs in under a second:

.. code-block:: text

   python3 -m unittest discover -s model -p 'test_*.py'

Case files
----------

Each case NAME is a set of ``$readmemh`` files in ``tests/cases/``. Every file
starts with one ``//`` line that marks it as generated, then holds one
hexadecimal word per line.

================ ====== ============================================================
File             Width  Contents
================ ====== ============================================================
NAME.setup.hex   48     [47:44] 1 for an AHB write, 2 for a frame marker and 0 for
                        the end of the list, [43:32] byte address, [31:0] data.
                        The list writes NEAR to SPAN_CAP and the 480 BEARING
                        entries, never CTRL. The writes after a marker with
                        frame n in [31:0] change registers from frame n on, and
                        the testbench makes them during frame n-1.
NAME.ego.hex     64     one set per frame: [63:48] cos, [47:32] sin, [31:16]
                        forward, [15:0] lateral. Frame n commits line n.
NAME.meas.hex    48     measurement words, 480 per frame, in the order offered
NAME.bound.hex   48     expected boundary words, 480 per frame
NAME.prior.hex   48     warped prior of every column in the state-entry layout,
                        480 per frame, zero where the column has no prior
================ ====== ============================================================

The number of frames is the number of words in NAME.ego.hex. The testbench
takes the case as ``+case=NAME +frames=N``. Stalls on either stream never
change the expected words, so every case can be run with any stall pattern.

Cases
-----

The camera is a pinhole with a focal length of 400 pixels and its centre at
column 239.5, so BEARING[c] is (c - 239.5)/400 rounded to signed Q2.30. The
cases reconfigure, jumps and avenue have a 90-degree field instead, with bits
31:16 of BEARING[c] equal to 16384 (c - 239.5)/239.5 rounded, and the lower bits
the nearest Q2.30 value that keeps them. A scene is a set of line segments in
the ground plane. Each column's depth is the forward distance to the nearest
segment along its ray. Its standard
deviation grows with depth as for a stereo matcher, 0.22 m plus 0.0006 z² (z in
metres), and the variance is kept between 0.05 and 2.5 m². Noise follows that
variance. Each case has
its own seed, so the files are the same on every run.

============ ====== ================================================================
Case         Frames Scene and purpose
============ ====== ================================================================
workload     6      street with a wall at 31 to 45 m, cars, a pedestrian, a post and
                    a fence at 5 to 25 m, 0.5 to 1.0 m forward a frame with a small
                    yaw, 3% of columns and a block of eight absent, 1% outliers
fold         3      wall at 40 m, an object at 5 m in columns 100 to 119, 1 m
                    forward without yaw. Frame 1 has its priors near 4 m in columns
                    65 to 89 although background sources land there as well.
reversed     4      post at 5 m in columns 300 and 301 before a wall at 50 m,
                    0.5 m forward, SPAN_CAP 6 and EDGE_STEP 52 m, so that only the
                    direction of a span keeps it from being filled
gate         5      wall at 20 m and a box at 10 m, 0.25 m forward. Columns 300 to
                    339 of frame 2 report 6 m with 0.1 m², which the gate rejects,
                    and return to the wall in frame 3.
order        3      street of the workload. Frame 1 has wrong column fields at
                    positions 50, 120, 300 to 302 and 479, and reserved bits at
                    positions 10, 200 and 400.
empty        4      street, every column absent in frames 0 and 2 (with random depth
                    and variance fields) and present in frames 1 and 3
fence        3      wall at 30 m behind a wire-mesh fence at 3 m with wires in every
                    other column (odd to 69, even from 70 to 126), a tenth of the
                    usual noise, columns 0 to 7 absent in frame 0. Frame 1 goes
                    2.85 m forward, so the warp starts at column 8 and the wires end
                    up beside the camera between wall sources in view. Frame 2
                    reverses 3 m with a small yaw, so sources share targets.
motion       5      street with two more boxes at the sides, 1 m forward, yaw of up
                    to 3.5 degrees alternating in sign and up to 0.4 m lateral, so
                    that sources leave the view on both sides
reconfigure  4      street in the 90-degree field, 0.5 m forward, columns 100 to
                    119 and 300 to 329 absent. Frame 0 has no measurement, so
                    every word is the centre of bin 0. NEAR is 2 m in frame 0,
                    16 m in frames 1 and 2 and 2 m again in frame 3, and STEP is
                    0 in frame 2, so that every word on a bin centre depends on
                    the frame's own registers.
jumps        8      90-degree field. Frames 0 to 4 report every column at a
                    random 3.5 to 4.3 m with a variance of 0.04 to 0.16 m², with
                    SPAN_CAP 511 and EDGE_STEP 0xFFFF. Odd frames go 1.7 m
                    forward, even ones 1.5 m back with 0.3 m lateral and a yaw
                    of 0.01 rad. Frames 5 to 7 have the reset configuration and
                    a road boundary drawn anew each frame, a random walk from 1
                    to 60 m in steps of up to 0.2 m with a jump to a random
                    depth in about one column of 50, 93% of columns present,
                    1.5 m forward. The targets of neighbouring sources jump
                    apart in every frame, which gives the warp its heaviest
                    load.
crowd        3      a stretch of 60 to 240 columns, a new one each frame, with 90%
                    of its columns at a random 1.2 to 6 m, SPAN_CAP 511 and
                    EDGE_STEP 8 m, random motions of up to 2 m forward or back,
                    0.6 m lateral and a yaw of up to 1 degree, so that forward
                    and backward spans put many candidates on the same columns
avenue       6      90-degree field and the reset configuration. A straight street
                    with curbs 4 m to either side, a box 25 to 29 m ahead and 1.5
                    to 3 m to one side, a post 18 to 18.3 m ahead and 1.0 to 1.3 m
                    to the other and a wall at 80 m, seen from 2.5 m further along
                    in each frame. Every column is present, with depth noise of up
                    to 5 cm and a variance of 8 + z²/4 steps of 1/256 m² at z
                    metres. Every column is a source, so the warp has its full
                    load whenever its set arrives.
distant      2      every column 0.98 to 1 m beyond the centre of bin 95 (49.5 m),
                    with a variance of 0.25 m², WEIGHT 255, P2 and P2_edge 255 and
                    no motion. Each data cost is 255 but that of bin 95, 249 to
                    254, so the column minimum m(c) stays at 249 to 254, the
                    least lane candidate m(c-1) + m(c) at 498 to 508, and the best
                    bin of every column is bin 95: the cost array's sums stand
                    near the top of their range.
============ ====== ================================================================

Regenerating the cases
----------------------

The cases are written by

.. code-block:: text

   python3 model/gen_cases.py

which prints one line per case with its frame count and totals over its
frames (tracked, measured and gated columns, edge flags, spans filled, capped,
blocked at an edge and reversed, smoothed columns, order errors, sources that
left the view). A column counts as smoothed when the centre of its smoothed
bin lies more than two steps from its posterior depth. Before it writes, it
checks that every case shows what it is for: edges, filled and capped
spans and smoothed columns in the workload, the fold priors, no
reversed-span depth between the post and the wall, the gated jump and its
return, the order errors and their unmeasured columns, the empty
and full frames, sources leaving on both sides, and for the fence a warp that
starts above column 3, at least 20 sources beside the camera next to one in
view and at least 20 sources on a taken target. The reconfigure case must
have no tracked column in frame 0, at least 20 words on the centre of a bin
above 0 in frame 1 and at least 20 on a bin centre in frame 2. The jumps
case must fill at least 100 spans in each of frames 1 to 4 and have at least
10 spans over the cap in each of frames 5 to 7, and the crowd case at least
40 filled and 40 reversed spans in each of frames 1 and 2. In every frame of
the avenue case, each column nearer than 40 m without a depth step of more
than 2 m to a neighbour must be within 0.5 m plus that step of the scene, and
the box and the post must each cover at least four columns, 90% of them
within 0.5 m. The distant case must have bin 95 as the best and the
smoothed bin of every column, and m(c-1) and m(c) of at least 249 in every
column from 1. A case that fails its check
is reported, the program exits with status 1 and no file is written.
