=====================================
Tanana-RXD detector: specification
=====================================

Tanana-RXD is the local dual-window RX anomaly detector of the on-board
hyperspectral processor. It takes a stream of pixels, each six signed 10-bit
principal-component scores with a bad-pixel flag, and for every pixel whose
outer window fits inside the strip it returns the squared Mahalanobis distance
of the centre pixel from the background. The background is the 9x9 (or 7x7)
outer window minus the 3x3 guard window around the centre. The block is one
flat level, ``rxd``, with top module ``rxd_top``, in IHP SG13G2. The core logic
and the 19 single-port SRAMs run on clk_core at 150 MHz. The score port runs on
clk_mem at 125 MHz, asynchronous to clk_core.

What is seen at the ports is specified in the interface specification
(``doc/interface.rst``). This document gives the function, the
micro-architecture that sets timing and area, and the derivations.

Sizes
=====

========================  ==========================================  =========
Name                      Rule                                        Value
========================  ==========================================  =========
LANES                     sizing parameter in ``rxd_pkg``, 3 to 10     8
Step P                    ceil(120 / LANES) clk_core cycles            15
Lane frame F              LANES * P cycles                             120
Solver issue slots        one a cycle in each lane                     120
Line length L             1 to 256 columns                             256 max
Window H = W              9 (window bit 0) or 7 (window bit 1)
Half window h             (H - 1) / 2                                  4 or 3
Background pixels N       W * H - 9                                    72 or 40
FIFO depth                covers 2*LANES + 8 scores and the pointers   32
========================  ==========================================  =========

Throughput is one pixel a step, 150 MHz / 15 = 10 Mpixel/s at 8 lanes.

Strips and positions
====================

A strip starts with a configuration word and holds rows of L pixels, row 0
first, column 0 first. The pixel at row y and column c scores the centre pixel
at row y - h and column c - h when y >= H - 1 and c >= W - 1. Every other
pixel gives no score. Scores leave in the order in which their pixels arrived.

A configuration word ends the strip before it. A partial last row gives the
scores of the pixels that arrived, none of them marked last of row. The
configuration takes effect only after every score of the old strip has been
written to the FIFO (or dropped by a flush, see below) and the old strip's
last pixel has left the front end. The threshold, window and line length are
therefore constant for every score of a strip.

After rst_core_n the block has the default configuration (line length 256,
9x9, threshold +infinity) but no open strip. Pixel words are accepted and
discarded until the first configuration word arrives. This keeps a sender that
continues a strip across a clk_core reset from having its lines cut at the
wrong length.

Arithmetic
==========

For a scoring pixel with centre x (six integers) let Sb be the background sum
of x over the N background pixels and Qb the background sum of x*x' (21
distinct entries). The block computes exactly, in integers,

::

    A = N*Qb - Sb*Sb'        21 entries, 34-bit signed
    b = N*x  - Sb            6 entries, 18-bit signed

and then rounds each entry once to FP32 (round to nearest, ties to even). The
score is b' * inverse(A) * b, which equals d' * inverse(C) * d with C the
background covariance and d the centre's deviation, since the factors of N
cancel.

Field widths: a column sum of the outer height holds up to 9 pixels, so the
linear fields need 14 bits (9 * 512 = 4,608) and the product fields 24 bits
(9 * 512^2 = 2,359,296). The horizontal and background sums over up to 81
pixels need 17 and 26 bits.

FP32 operations
---------------

The solver has one operation, the fused multiply-add FMA(a, b, c) = a*b + c,
formed exactly and rounded once to FP32 with round to nearest, ties to even.
An input with a zero exponent field is taken as zero of its sign. A result
whose rounded magnitude, with an unbounded exponent, is below 2^-126 is
flushed to zero of the sign of the exact result. A rounded result above the
largest finite value is infinity of its sign. A NaN input, infinity times
zero, or infinities of opposite signs give the quiet NaN 0x7FC00000. An exact
zero result is +0 unless a*b and c are both zero of negative sign, which gives
-0. Two derived forms are used: MUL(a, b) = FMA(a, b, -0.0) and NFMA(a, b, c)
= FMA(-a, b, c), where -a only inverts the sign bit.

SEED(d) gives the starting reciprocal. For d with sign 0 and exponent field E
in 1 to 252, with the top seven mantissa bits i = d[22:16], the seed has sign
0, exponent field 253 - E and mantissa T[i] << 16, where

::

    T[i] = min(127, floor(128 * (2 / (1 + (2i + 1)/256) - 1) + 0.5))

For every other d the seed is +0.0.

Solver operation list
---------------------

Indices run from 0 to 5. A[i][j] with i >= j is the lower triangle. Each line
is one issue slot. Accumulations run in increasing k. The result depends only
on this list, not on when each operation issues.

::

    for j in 0..5:
        acc = A[j][j]
        for k in 0..j-1:  acc = NFMA(W[j][k], L[j][k], acc)
        d[j] = acc
        x = SEED(d[j])
        repeat 2 times:
            e = NFMA(d[j], x, 1.0)
            x = FMA(x, e, x)
        r[j] = x
        for i in j+1..5:
            acc = A[i][j]
            for k in 0..j-1:  acc = NFMA(W[i][k], L[j][k], acc)
            W[i][j] = acc
            L[i][j] = MUL(W[i][j], r[j])
    z[0] = b[0]
    for i in 1..5:
        acc = b[i]
        for k in 0..i-1:  acc = NFMA(L[i][k], z[k], acc)
        z[i] = acc
    for j in 0..5:  y[j] = MUL(z[j], r[j])
    s = MUL(y[0], z[0])
    for j in 1..5:  s = FMA(y[j], z[j], s)
    for j in 0..5:  t[j] = MUL(A[j][j], r[j])
    q = t[0]
    for j in 1..5:  q = MUL(q, t[j])

That is 35 + 30 + 15 + 15 + 12 + 11 = 118 operations (SEED counts as one), in
120 slots.

Marks
-----

A score is invalid when any of these holds:

* some pivot d[j] is not above zero (negative, zero, flushed or NaN);
* q is not below 2^20 (this includes infinity and NaN);
* s is not finite;
* the bad-pixel mark is set. In the base revision the mark is the flag of the
  centre pixel.

q is the product of A[j][j] / d[j] over the pivots, the ratio det-free measure
of how far the background is from singular. FP32 keeps about 2^-24 of
relative error in each operation, and that error reaches the pivots multiplied
by q, so q below 2^20 keeps the pivots' relative error under about 2^-4. This
test replaces the plan's per-pivot floor (2^-20 of the diagonal), which let
through an exactly singular background whose rounding left every single pivot
large enough (second review of the plan, case 1). Every pivot ratio is at least
one in exact arithmetic, so q bounds each ratio as well.

An invalid score is sent as +0.0 with anomaly clear. A valid score is
anomalous when it is above the threshold by the FP32 comparison (never when the
threshold is NaN).

Column step and units
=====================

A free-running step counter starts a step every P cycles. The input unit
admits at most one pixel at the start of a step. The admitted pixel starts a
token that travels down a fixed schedule, and every unit acts at a fixed
offset from its token. A step without a pixel is a bubble that changes no
state. No unit stalls.

============  ==============================================================
Unit          Work in the step of the pixel at row y, column c
============  ==============================================================
Line buffer   read the leaving pixel (row y - H, column c) and the three guard
              pixels (rows y - h - 1 to y - h + 1, column c - h + 1) from four
              different macros in one cycle, then write the arriving pixel to
              slot y mod 9 at column c in a later cycle
Outer         form the 21 products and 6 linear terms of the arriving, leaving
products      and three guard pixels, one pixel a cycle
Column sums   read column c, add (arriving - leaving), write column c back
              three cycles after the read, then re-read column c - W
Covariance    update the horizontal outer sum by (column c - column c - W),
former        keep the last three guard columns, form Sb, Qb, A, b, convert to
              FP32, load the lane
Solver        lane (step number mod LANES) runs the operation list in its
              two frames
Output        compare, mark, write the FIFO
============  ==============================================================

Reads of a row before the strip's first row, the column-sum read in the strip's
first row, and re-reads of a column below zero all give zero, so no SRAM is
ever cleared. The horizontal sums restart at column 0 of every row.

Line buffer
-----------

Slot s (0 to 8) is macro ``u_line_buffer`` slot s, address = column. Word
[59:0] holds the six scores (score k in [10k+9:10k]), [60] the flag, [63:61]
zero. With H = 9 the leaving row is in the write slot itself; the read comes
first in the step, so the leaving pixel is the old word. The five slots used
in one step are always different. Each macro has a capture and select slice at
its pins, and the captured words are gated one at a time onto one 64-bit row
bus to the row select.

Column sums
-----------

The 592-bit column word lives in macros cs0 to cs8 (256x64) and cs9
(256x16), at the same address. Word bits [383:0] are cs0 to cs5 in order (cs0
holds [63:0]), bits [395:384] are cs9[11:0], bits [587:396] are cs6 to cs8 in
order, and cs9[15:12] is spare and written zero.

==============  ==========================================
Word bits       Fields, least significant first
==============  ==========================================
[83:0]          linear sums 0 to 5, 14 bits each
[395:84]        product sums 0 to 12, 24 bits each
[587:396]       product sums 13 to 20, 24 bits each
==============  ==========================================

Product index k for (i, j)
with i >= j is i(i+1)/2 + j. Row S3 of the floorplan holds cs6 to cs8, exactly
eight product fields, so no field crosses out of that row. Every other
crossing is between macros that sit next to each other in channel S.

The read-modify-write takes the macro read at cycle r, captures the data at
the macro at r + 1, adds at r + 2 into the write-data register, and writes at
r + 3. The re-read of column c - W uses the same port at r + 4. Because the
step is 12 cycles or more and consecutive steps address different columns, no
step reads a column that another step has still to write, and there is no
bypass.

Solver
------

Each lane is a pipelined FP32 FMA of latency 5 and a register file for two
pixel contexts. A fixed 120-slot schedule, generated from the operation list,
gives for every slot at most one operation and the context (current frame or
previous frame) it belongs to. A pixel's operations span its lane's two
frames. The lane is chosen by step number, so every lane has a frame of
exactly LANES * P cycles. At 7 and 9 lanes the frame is 126 cycles and the
schedule has an idle tail. A frame that starts with a bubble leaves its context
empty and gives no score.

The longest chain of the operation list is six pivots of 35 cycles (final
accumulation, seed, four Newton operations, the multiplier L) plus the norm,
about 210 cycles, inside two frames of 240.

Output and FIFO
---------------

The output unit takes each lane's result at a fixed offset, forms the score
word and writes it into a 32-entry asynchronous FIFO, whose read side in
clk_mem drives the score port from flops.

Credit
------

The input unit admits a pixel only when the FIFO, as the write side sees it,
has a free entry for every score in flight plus one. The scores in flight are
counted from admission to the FIFO write (or drop), so the count stays right
across either reset.

Unit interfaces
===============

All units but the FIFO's read side run on clk_core. Widths come from
``rxd_pkg`` (LANES, STEP = P, FRAME = LANES * P, FMA_LATENCY = 5).

Input to front end and output
-----------------------------

``rxd_input`` owns the port flops, the skid buffer, the configuration
registers (threshold, window, line length), the strip counters, the credit and
the step counter. It gives ``step_start`` (one cycle every P cycles) and
``step_lane`` (step number mod LANES), the token of an admitted pixel, and the
configuration to the other units. It counts scores in flight from admission of
a scoring pixel to a ``score_retired`` pulse from ``rxd_output``, and takes
``fifo_free`` (free entries as the write side sees them) and ``flush_busy``
from ``rxd_async_fifo``. It admits a pixel only when ``flush_busy`` is low and
``fifo_free`` exceeds the scores in flight.

Covariance former to solver (load bus)
--------------------------------------

Every step, including bubbles, loads one lane, lane = ``step_lane`` of that
step. A load lasts nine consecutive cycles with ``load_valid`` high,
``load_index`` 0 to 8, ``load_lane`` constant and ``load_data[95:0]`` carrying
words 3k, 3k+1 and 3k+2 in [31:0], [63:32] and [95:64]. Words 0 to 20 are A in
lower-triangle row order (A00, A10, A11, A20, A21, A22, ..., A55) and words 21
to 26 are b0 to b5, all FP32. With index 0 come ``load_score`` (the pixel gives
a score), ``load_last_row``, ``load_first_strip`` and ``load_mark`` (the
bad-pixel mark, driven straight from the single flop ``mark_q`` in the
covariance former). The lane's frame for this pixel starts a fixed number of
cycles after the load's last cycle, the same for every lane.

Solver to output
----------------

For every frame whose pixel gives a score, the solver pulses ``result_valid``
for one cycle with ``result_score[31:0]`` (s), ``result_invalid`` (any mark of
the Marks section, the bad-pixel mark included), ``result_last_row`` and
``result_first_strip``. Results leave in admission order.

Output to FIFO
--------------

``rxd_output`` forms the score word (score +0.0 when invalid, anomaly only
when valid and above the threshold) and writes it to the FIFO with
``fifo_write``. The FIFO's write side drops the word instead while it is
flushing or waiting for a first-of-strip score. Either way ``rxd_output``
pulses ``score_retired``.

Wrappers
--------

=================  ===================================================
Wrapper            Ports
=================  ===================================================
rxd_sram_256x64    clk, enable, write, address[7:0], write_data[63:0],
                   read_data[63:0]; read data is valid after the edge
                   of a read and held until the next read
rxd_sram_256x16    the same with 16-bit data
rxd_clock_gate     clk, enable, test_enable, gated_clk (sg13g2_slgcp_1)
rxd_sync           clk, rst_n, d, q; parameters WIDTH, STAGES
rxd_reset_sync     clk, rst_in_n, test_mode, rst_out_n
=================  ===================================================

The SRAM wrappers tie A_DLY high, the bit masks high and every BIST input
inactive.

Clocks and resets
=================

========  ===========  ==============================  =====================
Mode      clk_core     clk_mem                         Case analysis
========  ===========  ==============================  =====================
func      6.667 ns     8.0 ns, asynchronous            scan_en 0, test_mode 0
shift     40 ns        40 ns, same source              scan_en 1, test_mode 1
capture   40 ns        40 ns, same source              scan_en 0, test_mode 1
========  ===========  ==============================  =====================

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. No reset reaches the other domain. In
test_mode the synchronizers are bypassed.

Flush handshake
---------------

Each side of the FIFO has a flush request flop, reset to "requested", and a
flush acknowledge flop, reset to zero. Requests and acknowledges cross through
two-stage synchronizers. The Gray pointers cross through three stages, one
more than the request, so that a side sees the other's request no later than
the pointer change that its reset made.

The side that comes out of reset keeps its request high until it sees the
other side's acknowledge, then drops it, and is done when it sees the
acknowledge fall. A side that sees the other's request first finishes a
transfer already offered on its port, empties its own pointer (read side: read
pointer to zero and no offer; write side: write pointer to zero and scores
dropped), raises its acknowledge, and lowers it once the request has fallen.

While either handshake is open on the core side, the input unit admits no
pixel. While either is open on the memory side, the read side offers no new
score. After a flush the write side drops scores until a score marked first of
its strip, so the score stream always restarts at a strip.

Review table
============

See the review table (``doc/design_review.rst``).
