===================================
Tanana-RXD detector: specification
===================================

Tanana-RXD is the local dual-window RX anomaly detector of the on-board
hyperspectral processor. Each pixel arrives as six signed 10-bit
principal-component scores and a bad-pixel flag. For every pixel whose outer
window fits inside the strip, the block returns the squared Mahalanobis
distance of the centre pixel from its background. The background is the 9x9
(or 7x7) outer window minus the 3x3 guard window around the centre.

The block is one flat level, ``rxd``, with top module ``rxd_top``, in IHP
SG13G2. The core logic and the 19 single-port SRAM macros run on clk_core at
150 MHz. The score port runs on clk_mem at 125 MHz, which is asynchronous to
clk_core. Everything seen at the ports, including the word formats, the strip
rules and the reset behaviour, is specified in *Tanana-RXD detector:
interface*.

RTL freeze
==========

The RTL is frozen from commit 3bfd4e2 on, the first whose layout was routed
to GDS at full size. After the freeze an RTL change needs a reason from a
report, a review or a failing test, written in its commit. The ECO revision
of section *ECO provisions* is such a change.

2026-12-25, clock gates in the covariance former's word pipelines. The power
run of release 1.1 (typical corner, bench workload) found the three word
pipelines' 966 flops (select, partial products, entry and the four stages of
the integer-to-FP32 conversion, 6.51 mW) on the free-running clock, though
each stage carries a word only in the nine load cycles of a pixel that gives
a score. Each of the seven stages now has one gate for all three pipelines,
opened by a shift register of open flags: the select stage over the nine
select cycles of a scored pixel and the cycle after, which loads the zero
that follows, and each later stage one cycle after the stage before it.
Outside its window a stage holds its response to a zero input, which is the
value it would have loaded, so every stage holds the same value in every
cycle as before once the first flags have passed. The flags reset to all
ones, so each stage also loads that response once after a reset. A scratch
layout of this change alone gave 122.93 mW by sign-off's power check, against
128.85 mW.

2026-12-25, clock gates in the output, solver and input units. The power run
of release 1.1 (typical corner, workload) showed these registers without a
gate although they change rarely or carry data in few cycles. Each entry of
the output FIFO's storage now has its own gate, opened by a write of that
entry (1,152 flops, 6.66 mW). The storage is a packed array for that, so its
flops are now numbered ``storage_q[36 * entry + bit]``. The score word
``u_output.word_q`` opens on ``result_valid`` (36 flops, 0.21 mW). The
solver's load registers open for the load cycles and one cycle more
(``load_data_q`` 96 flops, 0.67 mW), and each lane's load registers open for
that lane's own load only (96 flops, 0.64 mW a lane). The solver's
``result_score`` opens for a result and the cycle after it (32 flops, 0.21
mW). In the input unit the capture word opens while pix_ready is high
(``port_data_q``, 62 flops, 0.33 mW) and the skid buffer on a push or a step
start with a word waiting (124 flops, 0.65 mW). The configuration, strip
position and token registers open on a step start with a word waiting and keep
their exact load conditions (``threshold_q`` 0.21 mW, ``line_last_q`` 0.05 mW,
``token_pixel_q`` 61 flops, 0.33 mW). The threshold copy opens at each token
start and from a reset until the port is enabled (32 flops, 0.21 mW). The
lanes' multiply-add stages stay ungated, because the schedule issues an
operation in 117 of its 120 slots.

2026-12-25, clock gates in the line buffer and the column sums. The power
run of release 1.1 (typical corner, bench workload) found the registers below
on the free-running clock, although each changes in a few cycles of a step.
Each group now has a clock gate that opens only in the cycles in which its
input can change, so it holds the same value in every cycle as before, with
two exceptions. The line-buffer address holds while its macro is idle, and
only the macro reads it, while its enable is asserted. The capture flops of
cs0 to cs8 keep the last word read where a read is now skipped (below), and
the slice replaces that word by zero (zero_q) in both cycles that use it.
The cs9 capture flops stay on the free-running clock, since the ECO
revision's flagged count joins their clock leaf.

==============================  =====  =========  ===================================
Registers                       Flops  Power 1.1  Clocked in
==============================  =====  =========  ===================================
line slices, capture_q          549    3.09 mW    the cycle after a read of the macro
line slices, data_q, address_q  621    3.22 mW    the token_start cycle
row select, row_q               61     0.45 mW    the cycles before ROW_ARRIVING,
                                                  ROW_LEAVING, ROW_LEAVING + 1 and
                                                  ROW_GUARD to ROW_GUARD + 3
line buffer, role registers     36     0.22 mW    at_q[LINE_READ-1]
line buffer, at_q               12     0.08 mW    while a token is in the chain
outer products, pixel_q         60     0.42 mW    one cycle after row_q
outer products, terms_q         480    3.46 mW    two cycles after row_q
addend bus, addend_bus_q        64     0.51 mW    ADDEND_BUS - 1 to ADDEND_BUS + 9
column slices, capture_q        576    3.17 mW    the cycle after a read, cs0 to cs8
column slices, address_q        80     0.42 mW    DESCRIPTOR, COLUMN_REREAD - 2 and
                                                  COLUMN_REREAD - 1
column-sum descriptor           19     0.08 mW    at_q[DESCRIPTOR-1]
==============================  =====  =========  ===================================

The load windows come from flops that are set in reset, so that the gates
stay open in reset and the registers take the same values there too. Macros
cs0 to cs8 no longer read column c in the first row of a strip or re-read a
column below zero, since the slices replace those words by zero. Macro cs9
keeps those reads, so that its pins carry the same values in the ECO
revision. The write pin of every macro now rises only with a write of that
macro. In the bench workload this takes cs0 to cs8 from 3.00 to 2.88
accesses a pixel each and leaves the nine line-buffer macros at 3.23
accesses a pixel in all. Each macro's read enable now rises only with a
read of that macro, where it was the complement of the write pin and so
high in every idle cycle.

Column step
===========

Everything in the block is paced by the column step. The solver needs 120
issue slots for one pixel, and it has LANES lanes that each issue one
operation a cycle. The block can therefore take one pixel every 120 / LANES
cycles, rounded up to a whole step of P cycles.

A free-running step counter starts a step every P cycles. The input unit
admits at most one pixel at the start of a step. The admitted pixel starts a
token that travels down a fixed schedule, and every unit acts at a fixed
offset from its token. A step without a pixel is a bubble that changes no
state. No unit stalls, so the only flow control inside the block is the
admission decision at the input.

======================  ==========================================  ========
Name                    Rule                                        Value
======================  ==========================================  ========
LANES                   sizing parameter in ``rxd_pkg``, 3 to 10    4
Step P                  ceil(120 / LANES) clk_core cycles           30
Lane frame F            LANES * P cycles                            120
Solver issue slots      one a cycle in each lane                    120
Line length L           1 to 256 columns                            256 max
Window H = W            9 (window bit 0) or 7 (window bit 1)
Half window h           (H - 1) / 2                                 4 or 3
Background pixels N     W * H - 9                                   72 or 40
FIFO depth              covers about 2 * LANES + 8 scores           32
======================  ==========================================  ========

LANES was planned at 8 and is set by the first synthesis to the value whose
cell count comes nearest the planned 105,000. At 8 lanes the block came to
159,531 cells, of which each lane is about 12,400 and the rest about 60,100,
so 4 lanes give about 109,800 and 3 lanes about 97,400 (run record *Sizing:
first synthesis at 8 lanes*). With 4 lanes the step is 30 cycles, so the block
takes 150 MHz / 30 = 5 Mpixel/s, and a row of 256 columns takes 7,680 cycles
(51.2 us). The lane frame stays 120 cycles. At 7 lanes the step would be
ceil(17.1) = 18 cycles and at 9 lanes ceil(13.3) = 14 cycles, so the lane frame
is 126 cycles in both cases. At 3 and 10 lanes the frame is 120 cycles.

The fixed front-end schedule assumes a step of at least 12 cycles, the step at
10 lanes. The RTL stops at elaboration when the step is shorter.

The work of one step for the pixel at row y and column c is listed below. The
centre of its windows is at row y - h and column c - h.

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
              four cycles after the read, then re-read column c - W
Covariance    update the horizontal outer sum by column c minus column c - W,
former        keep the last three guard columns, form Sb, Qb, A and b, convert
              to FP32, load the lane
Solver        lane (step number mod LANES) runs the operation list in its
              two frames
Output        compare, mark, write the FIFO
============  ==============================================================

Reads of a row before the strip's first row, guard reads of a column below
zero, the column-sum read in the strip's first row, and re-reads of a column
below zero all give zero. The SRAMs therefore never need to be cleared. The
horizontal sums restart at column 0 of every row, because the re-read alone
would keep the last W columns of the previous row.

Strips
======

A strip starts with a configuration word and holds rows of L pixels, row 0
first and column 0 first. The pixel at row y and column c scores the centre
pixel at row y - h and column c - h when y >= H - 1 and c >= W - 1. Every
other pixel gives no score. Scores leave in the order in which their pixels
arrived.

A configuration word ends the strip before it. The input unit holds the word
until every score of the old strip has been written to the FIFO (or dropped
by a flush) and the old strip's last pixel has left the front end, which is
when its lane load ends (section Front-end schedule). Only then does the new
configuration take effect, so the threshold, window and line length are
constant for every score of a strip. A partial last row gives the scores of
the pixels that arrived, and none of them is marked last of its row.

After rst_core_n the block holds the default configuration (line length 256,
9x9, threshold +infinity) but has no open strip. Pixel words are accepted and
discarded until the first configuration word arrives. A sender that carries
on with a strip across a clk_core reset would otherwise have the rest of its
rows cut at 256 columns, whatever its real line length.

Arithmetic
==========

For a scoring pixel with centre x (six integers), let Sb be the background sum
of x over the N background pixels, and Qb the background sum of x*x' (21
distinct entries). The block computes exactly, in integers,

::

    A = N*Qb - Sb*Sb'        21 entries, 34-bit signed
    b = N*x  - Sb            6 entries, 18-bit signed

and then rounds each entry once to FP32 (round to nearest, ties to even). The
score is b' * inverse(A) * b. With C the background covariance and d the
centre's deviation from the background mean, A = N^2 * C and b = N * d, so the
factors of N cancel and the score equals d' * inverse(C) * d.

Field widths
------------

A score lies in -512 to 511, so a linear term is at most 512 and a product at
most 512^2 = 262,144 in magnitude. The widths follow from the number of pixels
that each sum covers.

=========================  ======  =====================  ==============
Quantity                   Pixels  Largest magnitude      Signed bits
=========================  ======  =====================  ==============
Column sum, linear         9       4,608                  14
Column sum, product        9       2,359,296              24 (23 needed)
Horizontal sum, linear     81      41,472                 17
Horizontal sum, product    81      21,233,664             26
b                                  73,728                 18
A                                  below 1,358,954,496    34
=========================  ======  =====================  ==============

A column product sum needs 23 bits (2,359,296 is below 2^22). The field is
24 bits wide, which leaves one bit of margin and places eight product fields
in the 192 bits of row S3 with nothing left over. The background sums are
outer sums minus guard sums and fit the horizontal widths. A is carried at 34
bits, the width of the 17 x 17-bit product Sb*Sb'. Its entries themselves stay
below N^2 * 512^2 = 1,358,954,496 in magnitude, which is below 2^31, so no
entry can overflow.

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

For every other d the seed is +0.0. Two Newton steps on the FMA take the
7-bit seed to full FP32 precision.

Solver operation list
---------------------

Indices run from 0 to 5, and A[i][j] with i >= j is the lower triangle. Each
line below is one issue slot. Accumulations run in the order written. The
result depends only on this list, not on when each operation issues.

::

    for j in 0..5:
        acc = A[j][j]
        for k in 0..j-1:  acc = NFMA(W[j][k], L[j][k], acc)
        d[j] = acc                    (the lane forms SEED(d[j]), no slot)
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
    x[5] = y[5]
    for i in 4 down to 0:
        acc = y[i]
        for k in 5 down to i+1:  acc = NFMA(L[k][i], x[k], acc)
        x[i] = acc
    score = MUL(s, 1.0)

The list has 117 operations in 120 slots. They are 35 for the off-diagonal
entries W and L, 24 Newton operations for the six reciprocals, 15 for the
diagonal accumulations, 15 for the forward substitution, 12 for the weighted
norm s, 15 for the back substitution x = inverse(A) * b and the last one,
which hands s to the output once the tests below have seen every x[i]. The
seeds take no slot. The lane forms SEED(d[0]) as A[0][0] is loaded and
SEED(d[j]) as the last accumulation of d[j] is written back, into a seed
register of the pixel's context that the Newton operations read.

Marks
-----

A score is invalid when any of these holds:

* some pivot d[j] is not above zero (negative, zero, flushed or NaN)
* the lower bound of the smallest eigenvalue of the factors' correlation
  matrix may be below 2^-14, some L[i][j] is infinite or NaN, or a scaled
  L[i][j] or an entry of the inverse of the scaled factor leaves its
  fixed-point range (the conditioning test)
* the bound on the score's rounding error may reach 2^-8 of the score (the
  error-bound test)
* s is not finite
* the bad-pixel mark is set

In the base revision the bad-pixel mark is the flag of the centre pixel. In
the ECO revision it is set when any pixel of the outer window is flagged
(section ECO provisions).

The pivot test looks at A[0][0] as it is loaded and at each d[j] as it is
written back, where the seed is formed. The conditioning test takes the same
written-back d[j] (d[0] is A[0][0] itself) and each L[i][j] as it is written
back. The error-bound test takes x[5] (that is y[5]) and each x[i] as they
are written back. Both decide as the score operation is written back, where
the score leaves. A pivot with a zero exponent field counts as zero, as every
FMA input does.

An invalid score is sent as +0.0 with the anomaly bit clear. A valid score is
anomalous when it is above the threshold by the IEEE comparison, and never
when the threshold is NaN. A subnormal threshold is ordered by its value,
because only the solver flushes subnormals.

Error bound
~~~~~~~~~~~

Let u = 2^-24, and let Ds be the diagonal matrix of the square roots of the
FP32 words A[i][i]. A matrix M is measured in its scaled form Ds^-1 * M *
Ds^-1, in which A becomes the background's correlation matrix. We follow the
usual backward analysis of LDL', with products of two roundings left out.
Three matrices stand for the arithmetic of the list:

* G = L * D * L', formed exactly from the written-back words L[i][j] and d[j];
* H, for which the list's s is b' * inverse(H) * b times (1 + h), where h is at
  most 7u in magnitude (the products y[j] and the sum of six positive terms);
* K, which the back substitution's words x[i] solve exactly, K * x = b.

Every entry of G - A and of H - A is at most 19u * sqrt(A[i][i] * A[j][j]),
and every entry of K - H at most 11u * sqrt(A[i][i] * A[j][j]). The 19 is u
for rounding A to FP32, 6u for the longest accumulation of the factorization
with its multiplier L, 2u for the Newton reciprocal, which acts as a change of
the pivot, and 10u for the two triangular factors of the forward
substitution; the 11 is u for the products y[j] and 10u for the triangular
factors of the two substitutions. The entries of abs(L) * D * abs(L') are at
most sqrt(A[i][i] * A[j][j]), which is why the bounds take that form. A scaled
6 x 6 matrix with entries of at most c * u has a norm of at most 6c * u, so
the scaled G - A and H - A have norms of at most phi = 114u.

**Conditioning test.** The test bounds the smallest eigenvalue mu of the
scaled G from below. It reads only the words that G is made of, and G is
exactly L * D * L', so its pivots are exactly the d[j] and its multipliers
exactly the L[i][j], whatever the rounding did to them on the way. For a
symmetric positive definite 6 x 6 matrix, the trace of the inverse lies
between 1 / mu and 6 / mu, so its reciprocal is a lower bound of mu that is
never more than a factor of 6 below it. The lane forms that trace from an
inverse of the factor in fixed point, and counts the error of that inverse.

Let e[i] = floor((E[i] - 127) / 2), where E[i] is the exponent field of the
word A[i][i], and w[i] = A[i][i] * 2^(-2 * e[i]), which lies in [1, 4). With P
the diagonal matrix of the 2^(-e[i]), the matrix P * G * P = L' * D' *
transpose(L') has the unit lower factor L'[k][j] = L[k][j] * 2^(e[j] - e[k])
and the pivots d'[k] = d[k] * 2^(-2 * e[k]), both exact. The lane forms X, an approximate inverse of
the unit lower L', and R = L' * X - I is its residual. Then P * G * P = (I + R)
* M * (I + R)', where M = inverse(X) * D' * inverse(X)', and with Gamma the
diagonal matrix of the 1 / sqrt(w[i]) the scaled G is

::

    Gamma * P * G * P * Gamma = (I + Rg) * (Gamma * M * Gamma) * (I + Rg)',   Rg = Gamma * R * inverse(Gamma)

so that, since the smallest eigenvalue of Gamma * M * Gamma is at least the
reciprocal of the trace of its inverse,

::

    mu >= (1 - norm(Rg))^2 / T,   T = sum over k of (1 / d'[k]) * sum over i <= k of w[i] * X[k][i]^2

with X[k][k] = 1; the row k = 0 gives w[0] / d'[0] = A[0][0] / d[0] = 1.

X is formed in fixed point, as acc = -X with 7 fraction bits. acc[k][i]
starts at L'[k][i] with its magnitude truncated to 7 fraction bits, and each
later column j (i < j < k) takes from it L'[k][j], truncated to 14 fraction
bits, times acc[j][i], floored to 7 fraction bits. Every L' must lie below
2^5 and every acc below 2^6 in magnitude, or the test fails. So R[k][i] is
the sum of one truncation of L'[k][i] (below 2^-7), n = k - 1 - i floors
(each below 2^-7) and n truncations of an L' times an acc (each below 2^-14
* 2^6), and abs(R[k][i]) < 2^-7 * (1 + 1.5 n). Over the 15 entries below the
diagonal, the Frobenius norm of R is below 13.7 * 2^-7 = 0.107, and that of
Rg below 0.214, because each entry of Rg is an entry of R times sqrt(w[i] /
w[k]), which is below 2. The test passes when T, evaluated with each
rounding upward, is at most 2^(425/32), and no L' or acc left its range, so
that mu >= (1 - 0.214)^2 * 2^(-425/32) >= 2^-14. By Weyl's inequality the
scaled A then has a smallest eigenvalue lambda >= mu - phi >= 0.888 * 2^-14,
and the scaled H one of at least mu - 2 * phi >= 0.777 * 2^-14. A background
that passes is therefore positive definite and has a finite distance.

A background whose scaled A has its smallest eigenvalue at 2^-7.75 or above
always passes. Its scaled G has mu above 2^-7.75 - phi, and its trace of the
inverse is at most 5 / mu + 1 / (6 - 5 * mu), below 2^10.08, since the six
eigenvalues add up to 6. Each L'[k][j] is below 2 * sqrt(A[j][j] / d[j]) <=
2 / sqrt(mu) < 2^4.88 in magnitude. Each acc, and each partial sum of one, is
an entry of the fixed-point inverse of the factor of a principal submatrix,
whose rows have a norm of at most 1 / sqrt(mu) in the scaled form; with the
residual (a factor of at most 1 + 0.107) and the scaling (2), every such
value stays below 2^5.1. The residual adds at most a factor of (1 + 0.214)^2
to the trace, and the logarithms below overstate it by at most 35 units (1.1
binary orders). The lane's T then stays below 2^11.8, 1.5 binary orders
inside the limit.

Where rounding has destroyed a weak direction of the background, the pivot
that should have been small is not, and the ratios A[j][j] / d[j] look
harmless; but the factors must still reproduce the large entries of A that
the weak direction ties together, and they do so through large multipliers.
Those leave the range of L', or give the inverse of the factor large entries,
which T counts. A chain of partly cancelling components is the typical case:
its first pivots shrink by ratios of about a thousand each, the next
component amplifies what is left, and the FP32 pivot of that component is
the rounding of the earlier steps, with a ratio of 1 to 3 where the exact one
is 3e4 to 5e6. In the amplified chains of the table below, L'[2][1] is 2^5 or
more, and the smallest correlation eigenvalue of A is 2^-41 or below.

**Score error.** Let x be the solver's own words x[i], xh = inverse(H) * b and
xa = inverse(A) * b, and let m and mh be the sums of sqrt(A[i][i]) * abs(x[i])
and of sqrt(A[i][i]) * abs(xh[i]). With E = H - A, A * xh = b - E * xh, so xa =
xh + inverse(A) * E * xh and, exactly,

::

    b' * inverse(A) * b - b' * inverse(H) * b = xh' * E * xh + (E * xh)' * inverse(A) * (E * xh)

The first term is at most 19u * mh^2 in magnitude. The second is at least zero
and at most the squared norm of the scaled E * xh, which is at most 6 * (19u *
mh)^2, divided by lambda. From K * x = b and H * xh = b, xh - x = inverse(H) *
(K - H) * x, whose scaled form has a norm of at most sqrt(6) * 11u * m / (mu -
2 * phi), so mh <= m * (1 + 66u / (mu - 2 * phi)) <= 1.083 * m. Together,

::

    abs(b' * inverse(A) * b - b' * inverse(H) * b) <= 19u * mh^2 * (1 + 114u / lambda)
                                                   <= 19u * 1.083^2 * 1.126 * m^2 <= 25.1u * m^2

The error-bound test passes only when m^2 <= 2^11 * s, so a valid score is
within 25.1u * 2^11 + 7u = 0.00307 of s, and within 0.00308, that is 0.79 *
2^-8, of the exact value b' * inverse(A) * b. The derivation leaves out no
term as second order in the error of the factorization, and it does not
assume that the factorization kept the background's weak directions, so it
holds for every background. m^2 / s is 1 for a background of uncorrelated
components and grows as the centre points along a weak direction of the
background, by the reciprocal of that direction's share of the variance.

The lane evaluates both tests in logarithms, in 1/32 of a binary order of
magnitude. For an FP32 word v with exponent field E and top five mantissa
bits k (v[22:18])::

    log_up(v)   = 32 * E + LOG_UP[k]
    log_down(v) = 32 * E + LOG_DOWN[k]
    LOG_UP[k]   = ceil(32 * log2(1 + (k + 1) / 32)),  k = 0..31
    LOG_DOWN[k] = floor(32 * log2(1 + k / 32)),      k = 0..31
    LOG_ADD[g]  = ceil(32 * log2(1 + 2^(-g / 8))),   g = 0..63

    LOG_UP    2  3  5  6  7  8 10 11 12 13 14 15 16 17 18 19
             20 21 22 23 24 25 26 26 27 28 29 30 30 31 32 32
    LOG_DOWN  0  1  2  4  5  6  7  9 10 11 12 13 14 15 16 17
             18 19 20 21 22 23 24 25 25 26 27 28 29 29 30 31
    LOG_ADD  32 31 29 27 25 24 22 21 19 18 17 16 14 13 13 12
             11 10  9  9  8  7  7  6  6  6  5  5  4  4  4  4
              3  3  3  3  2  2  2  2  2  2  2  2  2  1  1  1
              1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1

A log-add of N and a term gives max(N, term) + LOG_ADD[min(abs(N - term) >>
2, 63)], an upper bound of the log of the sum of the two magnitudes.

The conditioning test forms acc for the pixel as the L words are written
back. Each L[k][j] written back with an exponent field of 255 makes the score
invalid, and one of 0 reads as zero. Any other is scaled by the shift e[j] -
e[k] of its column's and its row's diagonal words into L' with 14 fraction
bits, its magnitude truncated; at 2^5 or more in magnitude the test fails.
For each L[k][j], in write-back order, the lane takes floor(L'[k][j] *
acc[j][i]) to 7 fraction bits from acc[k][i] for i = 0 to j - 1, and then
sets acc[k][j] to L'[k][j] with 7 fraction bits, its magnitude truncated.
Any acc of 2^6 or more in magnitude fails the test, and the lane keeps its
low 14 bits. The schedule writes back every L of a column before the next
column, so each acc[j][i] that an L of column j reads is final, and the L
of column k - 1 finish row k of acc with L[k][k-1]. The lane does one
product or setting a cycle, 35 a pixel, with room for the job of one more L
behind the one in progress.

Row k's sum S[k] starts at WLOG(A[k][k]) as the L[k][k-1] job sets its
first entry, and log-adds 2 * XLOG(acc[k][i]) + WLOG(A[i][i]) for each
nonzero acc[k][i] of that job, in order of i. Once both that row and the
pivot d[k] are in, the trace sum, which starts at 0 (row 0 is exactly 1),
log-adds S[k] - DLOG(d[k], A[k][k]), rows 1 to 5 in order. The score fails
the test when the trace sum is above 425. With v[22:18] the top five
mantissa bits of a word v, p the position of the leading one of abs(a) and
b the five bits below it (zeros below bit 0)::

    WLOG(v)    = 32 * ((E - 127) mod 2) + LOG_UP[v[22:18]]              (32 * log2 w, rounded up)
    XLOG(a)    = 32 * (p - 7) + LOG_UP[b]                               (32 * log2 abs(a / 2^7), rounded up)
    DLOG(d, v) = 32 * (E(d) - 127) + LOG_DOWN[d[22:18]] - 64 * e(v)    (32 * log2 d', rounded down)

Each term of a row overstates its exact log by at most 7.3 units, a row's
pivot by 2.4 and each log-add by 2.5, which gives the 35 units above. Row 5
is in about a dozen cycles after L[5][4] is written back, long before the
score operation.

For the error-bound test, x[5], x[4] and on to x[0], in that order, an
exponent field of 255 makes the score invalid and one of 0 adds no term. Any
other x[i] adds the term log_up(x[i]) + ceil(log_up(A[i][i]) / 2), which is 32
* log2(sqrt(A[i][i]) * abs(x[i])) + 6096 rounded up. The first term sets N,
and each later one is log-added into it. The score fails the test when a term
was taken and 2 * N > log_down(s) + 8480, because 8480 = 2 * 6096 - 4064 + 11
* 32. Rounding m up and s down puts 2 * N - log_down(s) at most 1.04 bits
(33.4 units) above the exact value, so the test withholds no score whose m^2 /
s is below 2^9.96.

Where A is singular, b' * x is the same for every x with A * x = b when b
lies in the range of A, and that value takes the place of b' * inverse(A) *
b; where b lies outside that range the distance is infinite. A singular
background never passes the conditioning test, so neither case gives a valid
score.

The model's tests check the rule against exact rational arithmetic on random
backgrounds, on backgrounds with one weak direction, on chains of partly
cancelling components with the centre along the weakest direction or mostly
along another, on the amplified chains below and a search of their family,
on windows across the edge of two materials (a search of that family at four
levels of noise and both sizes), and on exactly singular backgrounds with
centres on and off their degenerate planes. They also check, on the scaled G
of such backgrounds, that the test's bound (1 - 0.214)^2 * 2^(-T / 32) is
below its smallest eigenvalue and that the residual of the fixed-point
inverse keeps within its bound, and, on matrices drawn with a given
spectrum, that every background whose smallest correlation eigenvalue is
2^-7.75 or more passes.

These windows show the tests at work. In the amplified chains, component 1 is
component 0 plus a fresh part of a few units, component 2 is about 500 / k
times that fresh part plus one of its own (of up to k units), and component 3
the same again on component 2's fresh part; in the last one, component 3 has
no fresh part, so the background is singular, and its centre lies one unit
off the plane. The two windows across the edge of two materials after the
first two hold half of the background near each of two points, with noise of
8 in each component, and the centre near the first. The margin is the trace
sum less 425 in binary orders, below zero where the conditioning test passes;
"range" marks a window where an L' reaches 2^5.

===================================  =========  ==========  =========  ==============
Window                               Exact      FP32 error  Condition  Error bound
===================================  =========  ==========  =========  ==============
material boundary, 9x9               83.81346   1.8e-6      -4.4       2.1 bits inside
material boundary, 7x7               40.64888   9.6e-7      -4.1       2.0 bits inside
edge of two materials, 9x9           60.80033   1.4e-7      -6.1       4.8 bits inside
edge of two materials, 7x7           38.40373   1.6e-8      -6.4       9.0 bits inside
near-singular, 9x9                   5,488.26   18.9% low   range      11.0 bits over
near-singular, 7x7                   30,886.44  21.1% low   range      11.0 bits over
chain of cancelling components, 9x9  5,924,561  27.2% low   8.5        12.4 bits over
chain of cancelling components, 7x7  1,482,061  34.5% low   8.8        12.8 bits over
amplified chain 1, 9x9               101.563    87% low     range      3.3 bits inside
amplified chain 2, 7x7               126.831    68% low     range      6.3 bits inside
amplified chain 3, 9x9               8.979      30% low     range      4.3 bits inside
amplified chain 4, 9x9 (singular)    infinite   -           range      5.2 bits inside
===================================  =========  ==========  =========  ==============

The reference model implements these operations and tests in the same order,
so the testbench compares every score bit for bit. Because the model shares
the block's rounding, it cannot find a case like the ones above by itself.
The model is therefore also checked against an exact rational evaluation of
b' * inverse(A) * b, and the singular case of the testbench holds the
singular backgrounds, the near-singular, material-boundary, edge, chain and
amplified-chain windows, and windows just inside and just outside each test.

Units
=====

=================  ===========================  ================================
Unit               Module                       Contents
=================  ===========================  ================================
Input              rxd_input                    port flops, two-entry skid
                                                buffer, word decode,
                                                configuration registers, strip
                                                counters, credit, step counter
Line buffer        rxd_line_buffer              nine 256x64 macros, a capture
                                                and select slice at each, row
                                                select
Column sums        rxd_column_sum               21 10x10 signed multipliers,
                                                nine 256x64 macros and one
                                                256x16, an add slice at each
Covariance former  rxd_covariance               horizontal and guard sums, A and
                                                b, FP32 conversion, mark_q, lane
                                                loading
Solver             rxd_solver, rxd_lane,        LANES lanes, each an FP32 FMA
                   rxd_fma                      and a register file for two
                                                pixel contexts
Output             rxd_output, rxd_async_fifo   threshold compare, marks,
                                                32-entry asynchronous FIFO
Wrappers           rxd_sram_256x64,             every SRAM, clock gate and
                   rxd_sram_256x16,             synchronizer is instantiated
                   rxd_clock_gate, rxd_sync,    through these
                   rxd_reset_sync
=================  ===========================  ================================

Line buffer
-----------

Row slot s (0 to 8) is one 256x64 macro, addressed by column. Word [59:0]
holds the six scores (score k in [10k+9:10k]), [60] the flag and [63:61]
zero.

The four reads of a step (the leaving pixel and three guard pixels) always
come from four different macros. With a 9x9 window the leaving row y - 9 is
in the write slot y mod 9 itself. The read comes first in the step, so the
leaving pixel is the old word. With a 7x7 window the write goes to a fifth
macro. Each macro has a capture and select slice at its pins, and the
captured words are gated one at a time onto one 64-bit row bus to the row
select. The bus is built at the slices, three groups of three as the macros
stand (slot s in macro row N1, N2 or N3 by s / 3, column s mod 3): the middle
slice of each group ORs the words of its west and east neighbours and the bus
of the group above onto its own, and slot 7's bus, under the row select, holds
all nine. Only 61 bits, not 549, therefore reach the centre, and one bus
passes between two rows of macros.

Column sums
-----------

The 592-bit column word lives in macros cs0 to cs8 (256x64) and cs9 (256x16)
at the same address. Word bits [383:0] are cs0 to cs5 in order (cs0 holds
[63:0]), bits [395:384] are cs9[11:0], and bits [587:396] are cs6 to cs8 in
order. cs9[15:12] is spare and written as zero in the base revision. In the
ECO revision it holds the column's flagged count (section ECO provisions).

==============  ==========================================
Word bits       Fields, least significant first
==============  ==========================================
[83:0]          linear sums 0 to 5, 14 bits each
[395:84]        product sums 0 to 12, 24 bits each
[587:396]       product sums 13 to 20, 24 bits each
==============  ==========================================

The product index k of the pair (i, j) with i >= j is i(i+1)/2 + j. Row S3 of
the floorplan holds cs6 to cs8, which are exactly eight product fields, so no
field crosses out of that row. Inside it, product sums 15 and 18 cross from
cs6 to cs7 and from cs7 to cs8, which are neighbours in that row. The other
fields that cross a macro boundary are linear sum 4 and product sums 1, 4, 7,
9 and 12. Their carries join cs0 and cs1, cs1 and cs2, cs2 and cs3, cs3 and
cs4, cs4 and cs5, and cs5 and cs9. The floorplan must place each of these
pairs next to each other in channel S, so that every carry stays between two
neighbouring slices.

The read-modify-write reads the macro at cycle r, captures the data at the
macro at r + 1, registers the carries between neighbouring slices at r + 2,
adds at r + 3 into the write-data register, and writes at r + 4, four cycles
after the read and within the plan's five. The re-read of column c - W uses
the same port at r + 5. The port is busy for six cycles of a step of at least
12. The next step reads column c + 1 at r + P, well after the write of column
c, and the re-read addresses a column that was written W steps earlier. No
step reads a column that another step has still to write, so there is no
bypass. Each slice then forms the change between the written column and the
re-read one, with a carry cycle of its own, and sends it to the covariance
former.

Front-end schedule
------------------

Every front-end unit acts at a fixed offset from the admission of its pixel,
the same at every LANES. The offsets below count clk_core cycles after the
cycle in which the input unit admits the pixel at a step start. A register
"at cycle t" holds its new value from cycle t on.

======  =====================================================================
Cycle   Step
======  =====================================================================
3       line-buffer read of the leaving and three guard pixels
4       line-buffer write of the arriving pixel, arriving pixel in the row
        select
5       leaving pixel in the row select
6, 7    outer products of the arriving and the leaving pixel
8       column change (arriving minus leaving) in the difference register
9       first addend chunk on the addend bus (chunk j at 9 + j)
13      first guard pixel in the row select (one a cycle, to 15)
15      outer products of the first guard pixel (one a cycle, to 17)
18      column-sum read of column c (r)
19      capture at the macro
20      carries between neighbouring slices
21      add into the write-data register
22      write-back
23      re-read of column c - W
24      re-capture
25      carries of the change
26      change of the column, guard column and centre pixel shifted down
        their delay lines
27      first chunk of the change in the covariance former (chunk j at
        27 + j)
38      background sums, first load word selected
45      load index 0, after seven word stages (select, multiply, subtract
        and four conversion stages)
53      load index 8
======  =====================================================================

The column change goes to the column-sum slices over a 64-bit addend bus, and
the change against the re-read column goes to the covariance former over a
64-bit column bus. Both carry ten chunks, one a cycle, in word-bit order: cs0
to cs5, cs9, cs6 to cs8. The difference of two 14-bit linear sums needs a
fifteenth bit, so bits [67:64] of the column bus carry the true signs of the
linear fields that end in the chunk. The product fields have a bit of margin
and need none.

The column bus, too, is built at the slices, by the macros' places: in
channel S, cs1 ORs in cs0 and cs2, cs2 ORs in cs9 and cs5, and cs3 ORs in
cs4; the west bus (cs1) joins cs6 and the east bus (cs3) joins cs8 in row
S3, and cs7, under the covariance former, ORs in cs6 and cs8. One 68-bit bus
thus goes up each of the two middle corridors, and one reaches the former.

Solver
------

Each lane is a pipelined FP32 FMA with a latency of 5 cycles and a register
file of 28 words for each of two pixel contexts. Each context also has a seed
register, the top bits of its six diagonal entries A[j][j] (exponent and five
mantissa bits, taken as the load writes them), the error-bound test's sum
N and the conditioning test's row sum, pivot log and trace sum. The 15
entries of acc are 17 registers of 14 bits that the two contexts share, but
for acc[4][0] and acc[5][0], which each context has of its own: the next
pixel's L of column 0 set those while this pixel's L[5][4] still reads and
updates them, and its first L of column 1 come after this pixel's last
update. A fixed 120-slot schedule, generated from the
operation list, gives for every slot at most one operation and the context
(current frame or previous frame) it belongs to. It also marks each L[i][j]
with its row and column; the schedule writes back the L of a column in row
order and every L of a column before any of the next, so the rows of acc
that an L reads are complete. The conditioning test's job queue, its
multiplier (a 20 x 14-bit product) and its log stages are shared by the two
contexts; each job carries its context. A pixel's operations span its lane's
two frames. The lane is chosen by step number, so
every lane has a frame of exactly LANES * P cycles, and the lane itself does
not change with LANES. At 7 and 9 lanes the frame is 126 cycles and the
schedule has an idle tail. A frame that starts with a bubble leaves its
context empty and gives no score.

An operation issued in the cycle in which a result leaves the FMA, 5 cycles
after that result's own issue, takes it straight from the FMA (bypass). The
schedule uses the bypass only inside one frame. A dependency that crosses
from the first frame into the second waits one cycle more and reads the
register file, which lets the same 120-slot table run in a 126-cycle frame.

The latency and the seed width are fixed together, because the longest chain
must fit in two frames. One pivot takes 31 cycles on that chain: the final
accumulation, one cycle for the seed register, four Newton operations and the
multiplier L, each operation 5 cycles. The readers of x[5] cannot all issue in
the cycle that it is ready, so the generator staggers them by a cycle each,
and the longest chain of the whole list is then 210 cycles. Counted from the
start of a pixel's first frame, the generated table issues its last operation
at cycle 225 and writes back its last result at cycle 230. That is the limit,
2 * 120 - 9 - 1, because the next pixel's load writes the context in the last
nine cycles of the second frame.

Output and FIFO
---------------

The output unit takes each lane's result at a fixed offset, forms the score
word and writes it into a 32-entry asynchronous FIFO. Its read side in
clk_mem drives the score port from flops. Lane frames are staggered by one
step, so at most one result reaches the output unit in a step.

The write side accepts a word at the edge that ends its ``fifo_write`` cycle,
unless it drops it. At that edge the word is staged in ``staged_word_q``,
whose clock gate opens on the accept, and the flop of ``entry_enable_q`` that
belongs to the entry under the write pointer is set. At the next edge the
entry takes the staged word through its own clock gate, which that flop
enables directly, and the Gray write pointer passes the entry. Counted from
admission as in section *Front-end schedule*, ``result_valid`` is at cycle
287 with a 120-cycle frame, ``fifo_write`` at 288, the staged word and the
entry's enable at 289, and the entry and the Gray write pointer at 290.

The entry enables reset to zero, so a reset can only lower them. An enable
decoded from the write pointer and the handshake flops, which sit on
different branches of the reset tree, could select another entry with the
write still enabled when rst_core_n is asserted just before an edge, and that
entry may be one that clk_mem is about to read. The accept is still decoded
from such flops, so the staged word's gate may open on a reset. That changes
only the staged word, because no entry enable can then be high but the one
set together with the word staged before. An enable flop that the reset
reaches after an edge may take a wrong value at that edge, and its own reset
clears it before the gate samples it at the next edge. rst_core_n must
therefore reach the write side's flops within one clk_core period of each
other, less the enable flop's reset-to-output delay and the gate's setup.

The read side advances its read pointer when it moves a score into its output
flop, so behind a stalled score port the output flop holds a 33rd score.

Credit and FIFO depth
---------------------

The input unit admits a pixel only when the FIFO, as the write side sees it,
has a free entry for every score in flight plus one. The scores in flight are
counted from admission to the FIFO's accept (or drop), so the count stays
right across either reset.

A credit comes back only when clk_mem pops a score and the read pointer has
crossed back into clk_core. The loop runs from admission through the front
end to the last load cycle (53 cycles), through the lane to the result
(FRAME + 114 cycles), the output register and the FIFO's staged write (3
cycles), the write pointer's crossing and the pop (about 4 clk_mem cycles, 5
clk_core cycles) and the read pointer's crossing into ``fifo_free`` (4
cycles). With a 120-cycle frame that is about 300 cycles, or 20 steps at 8
lanes. With D entries the block can admit one pixel every max(P, 300 / D)
cycles. A 16-entry FIFO would allow one pixel every 18.75 cycles against a
step of 15, while 32 entries give 9.4, so the step sets the rate. In general
the loop is two frames (2 * LANES steps) plus a few steps of front end and
pointer round trip, about 2 * LANES + 8 entries with margin. That is 28 at
10 lanes, so 32 entries cover the whole range of LANES.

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

``fifo_free`` is registered in the FIFO and already counts a word from the
edge that accepts it, which ends the word's ``score_retired`` pulse. The
pulse comes from across the die and is registered in the input unit before
the count, so for one cycle the score is counted both in flight and in the
FIFO. That can only
delay an admission by a cycle.

A configuration word is applied at a step start once the scores in flight
are zero and the last admitted pixel's load has ended. A counter loaded at
each admission covers the cycles up to that pixel's last load cycle.

Covariance former to solver
---------------------------

Every step, including a bubble, loads one lane, the lane given by
``step_lane`` of that step. A load lasts nine consecutive cycles with
``load_valid`` high, ``load_index`` 0 to 8, ``load_lane`` constant and
``load_data[95:0]`` carrying words 3k, 3k+1 and 3k+2 in [31:0], [63:32] and
[95:64]. Words 0 to 20 are A in lower-triangle row order (A00, A10, A11, A20,
A21, A22, ..., A55) and words 21 to 26 are b0 to b5, all FP32. The flags
``load_score`` (the pixel gives a score), ``load_last_row``,
``load_first_strip`` and ``load_mark`` are valid with index 0 and held until
the next load. A bubble or a pixel that gives no score loads all-zero data,
and its mark is low, because ``mark_q`` is loaded with the centre's flag ANDed
with ``load_score``.

The solver registers the load bus once, and each lane registers its own load
again, because the lanes lie up to about 1.7 mm apart. The lane's frame for
this pixel therefore starts three cycles after the load's last cycle at the
solver ports, the same for every lane.

``load_mark`` is the bad-pixel mark. It is driven straight from the single
flop ``mark_q`` in the covariance former, which is loaded together with A and
b and carried through the lane with the pixel. The mark register must sit
here and not in the output unit, because the output unit sees a pixel two
lane frames (16 steps at 8 lanes) after the front end. The ECO's box count is
formed in the front end, and it would meet a mark register in the output unit
up to 16 pixels late.

Solver to output
----------------

For every frame whose pixel gives a score, the solver pulses ``result_valid``
for one cycle with ``result_score[31:0]`` (s), ``result_invalid`` (any mark of
the Marks section, the bad-pixel mark included), ``result_last_row`` and
``result_first_strip``. Results leave in admission order.

``result_valid`` comes FRAME + 114 cycles after the load's last cycle at the
solver ports. That is the three cycles to the frame start, the final s issued
at slot 105 of the second frame, its write-back 5 cycles later and the
solver's result register.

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
                   read_data[63:0]. Read data is valid after the edge
                   of a read and held until the next read.
rxd_sram_256x16    the same with 16-bit data
rxd_clock_gate     clk, enable, test_enable, gated_clk (sg13g2_slgcp_1)
rxd_sync           clk, rst_n, d, q, with parameters WIDTH, STAGES and
                   RESET_VALUE
rxd_reset_sync     clk, rst_in_n, test_mode, rst_out_n
=================  ===================================================

The SRAM wrappers tie A_DLY high, the bit masks high and every BIST input
inactive.

Memories
========

==========================  ===============================  =====  =================
Instance group              Macro                            Count  Word
==========================  ===============================  =====  =================
Line buffer slots 0 to 8    RM_IHPSG13_1P_256x64_c2_bm_bist  9      scores and flag
Column sums, bits 0 to 575  RM_IHPSG13_1P_256x64_c2_bm_bist  9      packed fields
Column sums, 576 to 591     RM_IHPSG13_1P_256x16_c2_bm_bist  1      packed fields,
                                                                    [15:12] spare
==========================  ===============================  =====  =================

The address is always the column. The macros' slow-corner access time is
5.2 ns of the 6.667 ns period. Their data-in hold is 1.05 ns at the slow
corner and 0.41 ns at the fast one, and it grows with slow input slews. It
binds ahead of the address hold of 0.85 ns. Each macro's outputs therefore go
straight into capture flops at its pins, its inputs are driven by flops in its
slice with sharp slews, and its clock pin is fed from an early branch of the
clk_core tree.

The lead of that branch over the register leaves is about 1.1 ns at the slow
corner. The figures below are for the slow corner, with 0.28 ns of clock to
output at the slice flops.

========================  ======================================  ==========
Check                     Arithmetic                              Left
========================  ======================================  ==========
Read into pin flops       6.667 + 1.1 - 5.2 - 0.2 uncertainty     2.37 ns
Write into the macro      6.667 - 1.1 - 1.0 setup - 0.2 - 0.28    about 4 ns
Data-in hold              1.1 + 0.28 - (1.05 + 0.05)              0.28 ns
Same with a 0.4 ns lead   0.4 + 0.28 - (1.05 + 0.05)              -0.42 ns
========================  ======================================  ==========

The read gains the lead, and the write still leaves about 4 ns for logic. The
hold margin of 0.28 ns is before on-chip variation. A lead of only 0.4 ns
would fail by about 0.5 ns after derates on about 1,300 data and address pins.
The address hold reaches 1.38 ns with slow input slews, which the same lead
would not cover, so the slices must drive the macro inputs with sharp slews.
At the fast corner the tree delays and the lead shrink together with the
hold requirement. The clock tree report gives the lead at both corners.

Clocks, resets and modes
========================

========  ===========  ==============================  ======================
Mode      clk_core     clk_mem                         Case analysis
========  ===========  ==============================  ======================
func      6.667 ns     8.0 ns, asynchronous            scan_en 0, test_mode 0
shift     40 ns        40 ns, same source              scan_en 1, test_mode 1
capture   40 ns        40 ns, same source              scan_en 0, test_mode 1
========  ===========  ==============================  ======================

Uncertainty is 0.2 ns for setup and 50 ps for hold in every mode. The SRAMs
run on clk_core. clk_mem clocks only the read side of the output FIFO and the
score port.

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. No reset reaches the other domain. In
test_mode the synchronizers are bypassed, so that the reset pins reach the
registers directly.

Timing exceptions
-----------------

In shift and capture both clocks come from one source, so the FIFO's
crossings get a same-edge hold check against the skew between the two trees.
A read-pointer bit launched on the short clk_mem tree (about 0.6 ns) arrives
at a clk_core synchronizer on a 2.0 ns tree about 1.15 ns early, uncertainty
included.

Every exception of the constraints is listed below with its reason. The
synchronizers' first-stage data pins are the D pins of the only flops that
sample a signal of the other clock. Their scan inputs keep every check.

=============================  =========  ======================================
Paths                          Modes      Constraint and reason
=============================  =========  ======================================
Pointers, requests and         func,      maximum delay 6.0 ns, ignoring clock
acknowledges into the first    shift      latency. This is under the shorter
synchronizer stage                        period, so every bit of a pointer
                                          lands before the next change can be
                                          launched.
The same pins                  func,      hold cut. In func the clocks have no
                               shift      phase relation. In shift the scan flop
                                          captures its scan input, so the D path
                                          is never captured.
FIFO storage read by clk_mem   func       maximum delay 8.0 ns, ignoring clock
                                          latency, and hold cut. A word is
                                          stable for at least two clk_mem
                                          periods before its pointer leaves the
                                          read side's synchronizer.
rst_core_n, rst_mem_n to       func       maximum delay of one period of the
their synchronizers                       clock that the pin resets, and no
                                          removal check. Assertion is
                                          asynchronous and release is
                                          synchronized.
Lockup latch of chain 7 into   func       6.0 ns maximum delay ignoring clock
the first clk_core scan flop              latency, no hold check. scan_en
                                          holds every scan flop on its D input,
                                          so the latch reaches no captured pin,
                                          but the crossing keeps a bound.
=============================  =========  ======================================

Capture keeps every hold check on the crossings, because both clocks pulse
from one source and a real hold failure there would fail the scan test. The
layout meets it with delay cells on those data pins.

Flush handshake
---------------

Each side of the FIFO runs two handshakes, its own after its own reset and
the peer's after the peer's reset, with three flops.

=================  ===========  ============================================
Flop               Reset value  Meaning
=================  ===========  ============================================
``request_q``      1            own flush requested, peer not yet answered
``release_q``      0            peer's acknowledge seen, waiting for its fall
``acknowledge_q``  0            peer's request answered
=================  ===========  ============================================

Requests and acknowledges cross through two-stage synchronizers. The Gray
pointers cross through three stages, one more than the request, so that a
side sees the other's request no later than the pointer change that its reset
made. The FIFO storage has no reset.

The own handshake runs from REQUEST (``request_q`` high) to RELEASE
(``release_q`` high) when the side sees the peer's acknowledge, and from
RELEASE to IDLE when it sees that acknowledge fall. The peer's handshake
answers a request. When the synchronized peer request is high,
``acknowledge_q`` is low and the port is idle, the side sets its pointer to
zero and raises ``acknowledge_q`` in the same cycle. ``acknowledge_q`` falls
when the request is seen low. While it is high, the pointer stays at zero and
the side stays blocked. The read side's port is idle when it offers no score
or score_ready is high, so a score already offered is taken first. The write
side has no port to wait for.

The write side's flush clears the binary and the Gray write pointer at the
same edge. A word accepted at the edge before is still written into its entry
at the flush edge, and no pointer passes that entry again before a new word
is written into it.

A side is blocked while ``request_q``, ``release_q`` or ``acknowledge_q`` is
high, or while the synchronized peer request is high. While the core side is
blocked the input unit admits no pixel, and while the memory side is blocked
the read side offers no new score. ``flush_busy`` is the core side's blocked
signal. It takes the peer request straight from the synchronizer, with no
register, because the peer's pointer can jump in the same cycle in which the
request is seen.

After any flush, and after rst_core_n, the write side drops writes until a
word with the first-of-strip bit set. The first score that it accepts after a
flush is therefore always the first of a strip, and the score stream restarts
at a strip.

The extra pointer stage matters after a reset of clk_core alone. The write
pointer goes to zero at once, while the read side still holds its own
pointer (at 20, say). Without the extra stage the read side would see the
pointers differ before it saw the request, and it would offer stale words.
With it, the request arrives first and blocks every new offer.

Reset lengths and restart times
-------------------------------

Every register behind a reset is cleared when the reset is asserted, and the
request flop is set at the same moment. A flush therefore starts whatever the
length of the reset, and it clears every handshake in flight between the
clocks. The minimum length covers the reset synchronizer with both clocks
running. A shorter reset does no harm, because assertion is asynchronous and
the request flop holds the request after the release.

After release, the side that was reset returns to traffic in the steps
below. The cycle counts are those of the synchronizers. A crossing can take
one more cycle of the receiving clock, depending on the phase of the two
clocks.

============================================================  ==========  =============================
Step                                                          Clock       Cycles
============================================================  ==========  =============================
Reset synchronizer releases the domain                        reset side  2
Acknowledge reaches the reset side                            reset side  2
Request falls                                                 reset side  1
The fall reaches the other side, which drops its acknowledge  other side  2 + 1
The fall of the acknowledge reaches the reset side            reset side  2
The release flop clears and the side is no longer blocked     reset side  1
pix_ready rises, or the read side offers a score              port        2 on clk_core, 1 on clk_mem
============================================================  ==========  =============================

The second step assumes that the reset lasted long enough for the other side
to see the request and acknowledge it, which takes 2 + 1 cycles of the other
clock. After a shorter reset the difference is added after release.

These times assume that the other port is not stalled. A side that sees a
flush request first finishes a transfer already offered on its port, so a
consumer that holds score_ready low delays the flush for as long as it does
so.

The minimum length of each reset and the times from its release to the first
accepted transfer follow from these steps. They were measured on the FIFO's
unit testbench at 6.667 ns and 8 ns, and bounded by assuming that every
crossing resolves one edge late. They are given in *Tanana-RXD detector:
interface*, section Resets.

Port budgets
============

The port delays outside the block are fixed by its neighbours. The rest of
the period, less the setup uncertainty, is left for the path inside.

========================  ========  ==============  =======  ===================================
Ports                     Period    Outside         Inside   Inside path
========================  ========  ==============  =======  ===================================
pix_valid, pix_data       6.667 ns  4.33 ns (65%)   2.1 ns   pin to capture flop, scan mux only
pix_ready                 6.667 ns  4.33 ns (65%)   2.1 ns   flop straight to the pin
score_valid, score_data   8.0 ns    3.6 ns (45%)    4.2 ns   read-side flops to the pins
score_ready               8.0 ns    3.6 ns (45%)    4.2 ns   pin to the read side
scan, reset, mode pins    40 ns     16 ns (40%)     23.8 ns  in shift and capture
scan_in[6:0], scan_out    6.667 ns  2.667 ns (40%)  3.8 ns   in func, on clk_core
scan_in[7]                8.0 ns    3.2 ns (40%)    4.6 ns   in func, head of chain 7 on clk_mem
========================  ========  ==============  =======  ===================================

In func the scan pins are idle, but they keep 40% of the period of the clock
whose flops they reach, so that no port is left unconstrained.

The pixel budget is the tight one. The projection block sits across the die,
launches from its last adder stage and takes pix_ready straight into its stall
logic. pix_valid and pix_data therefore go straight into flops at the west
pins, with only the scan mux in front. pix_ready comes straight from a flop,
so the input unit predicts it one cycle ahead and keeps a two-entry skid
buffer for the words that arrive meanwhile. The budgets assume that the
block's clk_core insertion delay is at most 3.0 ns, the figure on which the
neighbours' budgets are built.

Floorplan
=========

Core and die
------------

The layout and the sign-off read the kit's own technology and cell LEFs. The
core is sized from the macros and the cells at a starting utilization of
62%. The macros take 1.705 mm2 by their LEF sizes (18 of 784.48 x 118.78 um
and one of 236.8 x 118.78 um). The cells of the units above come to an
estimated 2.5 mm2, mostly the lanes' two contexts (about 17,000 scan flops at
8 lanes). That gives (1.705 + 2.5) / 0.62 = 6.8 mm2, or 3,010 by 2,260 um at
4:3, inside a die with a 10 um margin (3,030 by 2,280 um, aspect 1.33).

The first synthesis, at 8 lanes, gave 2.751 mm2 of cells, or 3.206 mm2 with
every flop counted at its scan twin, beside the macros. That set LANES to 4
(section Column step). At 4 lanes the block has about 110,900 cells and
2.252 mm2 of cells with their scan twins. That gives a core of 2,918.40 by
2,188.62 um (6.387 mm2) and a die of 2,938.56 by 2,211.30 um (6.498 mm2,
aspect 1.33).

The outline was fixed at RTL freeze at exactly that core and die, and the
specification's limits hold the die area to 6.40 to 6.60 mm2. The floorplan
no longer derives the core from the netlist: it takes the core's width and
height from the flow's settings and reports the utilization that the netlist
gives. After placement repair the placed design is at about 64%, and the
floorplan check accepts 62% within 3 points. An ECO or another netlist change
therefore keeps the outline, the macro places and the pins.

The width must hold three 256x64 macros and four corridors of at least 100 um
in one row. The four corridors are equal and take whatever the core width
leaves, (2,918.40 - 3 x 784.48) / 4 = 141 um. Row S1 holds three
256x64 macros and the 256x16, 2,590 um in all, which leaves about 327 um of
gaps.

Macro rows
----------

The macros block Metal1 to Metal4, so nothing crosses a macro row vertically,
and the only signal layer over a macro is Metal5. Their pins are on Metal2
along one long edge. The macros stay horizontal (R0 or MX), where the pins
escape in their own preferred direction. The macros form two bands, the line
buffer along the north edge and the column sums along the south edge. All
other logic lies in the centre between them and flows from the input at the
west edge to the output at the east edge.

=====  ======================  ===========  ==========  ==========================
Row    Band                    Orientation  Pins face   Macros
=====  ======================  ===========  ==========  ==========================
N1     north, at the core      R0           channel N   3 line buffer
       edge
N2     north                   MX           channel N   3 line buffer
N3     north, facing the       R0           centre      3 line buffer
       centre
S3     south, facing the       MX           centre      cs6, cs7, cs8 (eight
       centre                                           product fields)
S2     south                   R0           channel S   cs1, cs2, cs3
S1     south, at the core      MX           channel S   cs0, cs9, cs5, cs4
       edge
=====  ======================  ===========  ==========  ==========================

The column-sum macros are listed from west to east. cs0 faces cs1 across
channel S, cs3 faces cs4, and cs4, cs5 and cs9 stand side by side in S1. Every
pair that a carry joins (section Column sums) is therefore adjacent in channel
S, or in row S3 for cs6 to cs8.

Channels and corridors
----------------------

N2 and N3 sit back to back 20 um apart, as do S2 and S3. Channel N is 100 um
high and channel S 120 um, because the column-sum slices are larger. The
north band is then 3 x 118.78 + 100 + 20 = 476 um deep and the south band
496 um, which leaves a centre about 1,210 um high at 4 lanes.

In rows N2, N3, S2 and S3 the gaps between macros and at the row ends are the
corridors, aligned from row to row. They carry every signal between the outer
channels and the centre. Cells stay 10 um clear of a macro's edges without
pins, and the placement rows stop 2.42 um short of every macro edge, the pin
edge included. That distance comes from rule NW.b1 (1.8 um between NWells of
different nets): a cell's NWell reaches 0.39 um past its row, and a macro's
NWell 0.225 um past its pin edge, so a row of either orientation keeps its
NWell far enough from the macro's. One gap of row S1, at least 100 um wide, lines up with the
corridor west of the middle macro column, and the south pins pass through it.
cs9 sits in row S1 just east of that gap, so its slice is one corridor away
from the covariance former.

The column-sum adders sit at their own macros, so the 592-bit word never
travels to a central adder. No other bus wider than about 200 bits leaves a
band. Wider transfers are spread over the cycles of the step.

Centre and pins
---------------

In the centre the row select lies under the middle of N3. The middle column
above S3 holds the covariance former together with the column sums' own
logic (outer products, difference, addend bus and commands),
while the add slices stay at their macros. The four lanes stand as one column
of two lanes on each side of the middle column, each lane kept together by a
placement region. East of the former alone they would need a density of
about 1.6, against about 0.77 for the whole centre. The lanes' operand
selects are the most wire-heavy logic of the centre, so the lanes of both
outer columns also take the corners of the centre beside the input and
output regions, out to the core's edge, and placement aims at a density of
0.66, which spreads them into those corners. The middle column stays
centred, because the row bus comes from slices along the whole north band and
the addend and column buses from slices along the whole south band.

The input unit sits at the west edge at mid height, and the output unit and
the FIFO at the east edge at mid height. The output region is held at a
density of 0.5, because the FIFO's storage and read select made it the worst
congestion spot of the placed design. Synthesis flattens the FIFO, so each
top-level cell joins the region that holds most of the cells on its nets.
The row select stands at a density of 0.5, flat under the band of slices of
N3. The bands of slices along the macro rows' pin edges are 50 um deep and
kept clear of the unit regions. Soft blockages keep the corridors between back-to-back
macro rows, and their mouths into the bands of slices, for the buses that
turn there, and the corners of every macro's keep-out are blocked.

The 66 west pins (pix_data, pix_valid and pix_ready) and the 38 east signal
pins (score_data, score_valid and score_ready) are on Metal3 at mid height.
clk_mem sits on the east edge beside the score pins. The 21 south pins
(clk_core, both resets, scan_en, test_mode and the sixteen scan pins) pass
through the gap of row S1, about 5 um apart in 100 um. Signals stay on Metal1
to Metal5, and TopMetal2 is left to the chip.

Every signal pin stands at its place of release 1.1, shape for shape
(``flow/pin_places.tcl``, written by ``scripts/pin_places.py`` from that
release's final DEF), and the floorplan check holds the placed pins to that
list. The pin placer used to choose the places along each edge from the
netlist, and the power recovery's netlist moved 113 of the 126 signal pins
(clk_core by 0.96 um, clk_mem by 32.8 um), which the chip's floorplan would
have had to follow.

The clk_mem reset synchronizer is a top-level module whose two stages share
no small net with any unit, so the placer was free to split them: on the
power recovery's netlist it put the first stage by the rst_mem_n pin and
the second beside the FIFO, 1.7 mm apart, which pulled the clk_mem tree
down to the south edge. Both stages now join the output region by name
(``top_level_regions`` in the flow's settings), beside the read side that
they reset. The clk_core reset synchronizer, which no setting places, now
sits beside it too, 1.8 mm from the rst_core_n pin in a straight line (2.5 mm along the axes); its two stages
stand 42 um apart, and the pin reaches the first in 1.117 ns at slow, within
the constraints' bound of one clk_core period.

Clock tree
==========

The clk_core pin sits in the S1 gap, under the corridor west of the middle
macro column. The tree is an H-shaped trunk over the centre, buffered at a
fixed spacing, with branches into each band through the corridors. The
trunk's four taps feed trees of at most eight sinks a buffer. The SRAM
clock pins are taken off the register tree and driven by chains of their
own from the root, tuned with delay buffers to their lead. Clock leaves next
to the two ECO reserves are cut to at most six sinks, and a sink moved for
that goes only to a leaf of its own clock. The trunk
to the far corners is about 3.4 mm long, and the buffer spacing is set so
that this path meets the insertion limit. The macros' clock pins hang on an early branch
that leads the register leaves by about 1.2 ns at the slow corner before
routing (about 1.0 to 1.25 ns after it, against the clock report's floor of
0.90 ns).

The clk_core insertion delay must stay at or below 3.0 ns at the slow corner.
A project script measures it over the registers and the macro clock pins. The
clk_mem pin is on the east edge next to the FIFO, so its tree stays short.

Clock gates are sg13g2_slgcp_1 with scan_en on the test enable. Scan has
eight chains, balanced within 10%. Seven hold clk_core flops only. Chain 7
starts with the clk_mem flops and continues into clk_core flops behind a
lockup latch. Scan flops are swapped in after the floorplan and stitched by
location after the first global placement. The scan shift simulation expects
every bit at scan_out after exactly as many shift cycles as the traced chain
has scan flops, because the lockup latch adds no shift cycle.

Power grid
==========

The grid uses Metal1 rails along the cell rows, TopMetal1 straps across the
whole die, which are also the block's supply pins, and Metal5 straps over the
macros only, which cross the macros' Metal4 supply pins. The channels and the
centre carry no Metal5 straps, so Metal5 stays free for signals there.
TopMetal2 belongs to the chip.

The block is one level, so the whole static drop limit of 3% per rail is its
own share, measured from its TopMetal1 pins. The chip's drop above those pins
is counted at the chip level.

ECO provisions
==============

The ECO revision marks a score invalid when any pixel of its outer window is
flagged, the guard ring and the centre included. Both revisions are built from
the one frozen base, and they differ only in this mark. The base revision's
rule stays as written in section Marks.

Window rule
-----------

Each column keeps a flagged count in the four spare bits of cs9. After the
step of the pixel at row y and column c, cs9[15:12] at address c holds the
number of flagged pixels in rows y - H + 1 to y of column c, at most 9. The
count is updated in the same read-modify-write as the column sums, by the
arriving flag minus the leaving flag, and it reads as zero exactly where the
sums do: the read in the strip's first row gives zero, and a leaving pixel of
a row before the strip has no flag. The re-read of column c - W, which the
horizontal sums already use, gives the count of the column that leaves the
window, and zero when c < W.

The box count follows the horizontal sums. It restarts at column 0 of every
row and then changes once a step by the count of column c minus the count of
column c - W. For the pixel at row y and column c it is the number of flagged
pixels in rows y - H + 1 to y and columns c - W + 1 to c, which is the outer
window of the centre at row y - h and column c - h. At most 81 pixels are
flagged, so it has 7 bits. The change of one column's count lies in -9 to 9
and is carried in 5 bits.

``mark_q`` is loaded high when the pixel gives a score and its box count is
above zero. The base revision's term, the centre's flag, stays ORed in. The
box count already includes the centre, so the term changes nothing.

For example, with a 7x7 window and L = 20, a flagged pixel at row 10 and
column 5 marks the scores of the centres in rows 7 to 13 and columns 3 to 8.
Centres in column 2 would also hold it in their windows, but they give no
score.

Timing
------

The count is held in one 5-bit register beside the cs9 slice. It takes the
flag difference, then the new count, which drives cs9[15:12] on the write,
and then the change against the re-read count. The cycles below count from
admission as in section Front-end schedule.

======  =====================================================================
Cycle   Step
======  =====================================================================
4       arriving flag in the row select register
5       arriving flag registered beside the cs9 slice, leaving flag in the
        row select register
6       leaving flag registered
16      arriving minus leaving flag in the count register
19      count of column c captured at the macro with the sums
21      count plus the flag difference in the count register, with the add
22      write-back of cs9[15:12]
24      count of column c - W re-captured
26      count register holds the new count minus the re-read count
27      box count updated, or set to that change at column 0
38      box count above zero registered as the window flag
45      ``mark_q`` loaded, high when the pixel gives a score and the
        centre's flag or the window flag is set
======  =====================================================================

The times fit the shortest step of 12 cycles. The two flag registers hold
until the next step's flags arrive at 17, so the difference moves into the
count register at 16. That is after the previous step's change has been
taken into the box count, at its cycle 26, which is cycle 14 of this step.
The box count needs the restart bit of the descriptor that the covariance
former takes at 26, so it is updated at 27. At the shortest step it is
overwritten at 39, before the load of ``mark_q`` at 45, and the window flag
carries it across. The capture flops at the macro hold the count of column
c - W only until the next step's read, at 30 at the shortest step, so the
change is formed from it at 25, together with the slices' own change.

The window flag reaches the input of ``mark_q`` only in the cycle in which
``mark_q`` is loaded with A and b, and only for a pixel that gives a score.
``mark_q`` therefore still holds its value between loads, and a pixel that
gives no score still loads a low mark.

Reset and start of a strip
--------------------------

The new registers have no reset, as the column-sum data path has none. Every
value is written in each step before it is used: the flag and count
registers at their cycles above, and the window flag at 38, which meets
``mark_q`` only together with the load strobe and the score bit. The box
count restarts at column 0, and every strip starts at column 0. rst_core_n
clears ``mark_q`` as in the base. The spare bits of cs9 are never cleared,
because the read in a strip's first row gives a count of zero. A step without
a pixel writes no count, because its read-modify-write is not enabled, and it
does not change the box count, whose update is gated by the descriptor's
valid bit. The window setting changes only between strips, so the column
count and the box count always cover the window of the strip they serve.

Logic
-----

The ECO revision adds two modules, each synthesized on its own and inserted
into the routed base. ``rxd_flag_column`` sits beside the cs9 slice and holds
the two flag registers, four capture flops at the macro's outputs Q[15:12],
and the count register, which drives the macro's inputs D[15:12] (tied low
in the base). ``rxd_flag_window`` sits beside ``mark_q`` and holds the box
count, the window flag and the OR at the input of ``mark_q``. Every signal
between a new module and the base comes from a register output, a macro pin
or the clock, except the input of ``mark_q`` itself. The two modules are
joined by the five bits of the count register.

The column count takes the row select's flag register, bits 4 and 5 of the
column-sum unit's token delay line, and the addend, add, delta and zero
command registers of the cs9 slice. The window count takes bits 26, 37 and 44
of the covariance former's token delay line, the valid and restart bits of
its second descriptor and the score bit of the third. Synthesized alone at
the slow corner, the two modules come to the figures below. The figures are
before the scan flops are swapped in, which adds 14.5 um2 per flop, and the
tie cell holds the flops' unused reset pins high.

================  =====  =====  ==========  ===========
Module            Flops  Gates  Tie cells   Area (um2)
================  =====  =====  ==========  ===========
rxd_flag_column   11     41     1           990
rxd_flag_window   8      52     1           923
================  =====  =====  ==========  ===========

The base provisions list the flags of the arriving and leaving pixels as
tapped where the outer-product unit receives them. That register has no load
in the base, so synthesis removes it. The ECO takes the flag from the row
select register instead, one cycle earlier, and the path from the row select
under row N3 to the cs9 slice in row S1 crosses the whole centre in one
cycle.

The base layout prepares for this change in these ways:

* free placement sites of about 2,500 um2 each beside the cs9 slice and
  beside ``mark_q`` in the covariance former
* clock leaves in both places with at most six sinks, so that new flops join
  them without a new clock buffer
* ``mark_q`` kept as a single flop that a new gate can drive, loaded with A
  and b, so that the box count meets the mark of the same pixel.

Macros, pins and the clock tree are frozen for the ECO, and at most 200
existing cells may move or resize.

Spare cells
-----------

After release 1.0, the base also carries spare cells, so that a later fix
can be made in the metal layers alone. They go in after the first global
placement, before the scan chains are stitched, and are held in place
through every later stage. The flow's setting ``spares`` turns them off,
and the flow then builds the base of release 1.0, with its two empty
reserves and the cut clock leaves described above.

Every spare is named ``spare_ISLAND_TYPE_N``, where ISLAND is ``xCCyRR``
for a regular island (grid column and row), ``column`` or ``mark``, and
TYPE is the cell's name without ``sg13g2_``. The gates and tie cells are
marked dont_touch, so that no repair resizes or removes them. Each gate
input is tied low and each output is left open. Each spare flop has its data
input tied low, its reset tied high, its clock on clk_core and its scan
enable on scan_en. It is an ordinary sink for the tree builder, so it hangs
on a free-running clk_core leaf. In the scan stitch it follows the nearest
clk_core flop of the chains, which keeps the order of the design's own flops
as it is without spares. A tie cell drives at most eight inputs, the
sign-off fanout limit.

Regular islands stand on a grid of 250 um, 12 by 9 points centred on the
core. An island takes the free rows nearest its grid point, within 100 um,
and spreads its cells evenly over four rows at 70% fill. It keeps out of the
macros and the hard blockages, and out of the corridors' soft blockages,
which hold the buses, unless they hold the only free rows within reach. That
is so for four islands, in the two middle corridors between back-to-back
rows in each band. Other grid points over the macro bands find no rows, so
92 of the 108 points get an island. A fix anywhere in the rows then has an island within 250 um, and
about as far as the column count's wires reached in release 1.0 (190 um).
A finer pitch costs more cells than the base can spare: at 150 um nearly
three times as many islands would take about 4.5% of the cells.

A regular island holds the mix below, 18 cells, and its own four tie-low
and one tie-high cells for its 28 tied inputs and the two resets. The mix's
own tie pair stays free for the constants of a fix.

==================  =====  ======================================
Cell                Count  Use in a fix
==================  =====  ======================================
sg13g2_sdfrbpq_1    2      register, with scan and reset
sg13g2_nand2_1      2      logic
sg13g2_nor2_1       2      logic
sg13g2_inv_1        2      logic
sg13g2_inv_4        1      inversion on a long net
sg13g2_buf_2        1      buffer
sg13g2_buf_8        1      buffer on a long net
sg13g2_mux2_1       1      enable or select
sg13g2_xor2_1       1      adders and compares
sg13g2_xnor2_1      1      adders and compares
sg13g2_a21oi_1      1      logic
sg13g2_o21ai_1      1      logic
sg13g2_tiehi        1      constant
sg13g2_tielo        1      constant
==================  =====  ======================================

Two large islands take the place of the reserves: ``column`` is centred on
the reserve beside the cs9 slice and ``mark`` on the reserve east of
``mark_q``, each within 40 um of it, at 60% fill. They are sized from the
ECO's own logic. ``make eco-spare-map`` synthesizes each new module with
every cell outside the spare types barred, and each large island holds one
and a half times every type that its module needs. Their buffers cover one
and a half times the 14 that the ECO's long nets took in release 1.0.

==================  ====================  ====================
Cell                rxd_flag_column /     rxd_flag_window /
                    ``column`` island     ``mark`` island
==================  ====================  ====================
sg13g2_sdfrbpq_1    11 / 17               8 / 12
sg13g2_nand2_1      6 / 9                 15 / 23
sg13g2_nor2_1       10 / 15               7 / 11
sg13g2_inv_1        9 / 14                8 / 12
sg13g2_inv_4        0 / 4                 0 / 4
sg13g2_buf_2        0 / 6                 0 / 5
sg13g2_buf_8        0 / 6                 0 / 5
sg13g2_mux2_1       4 / 6                 6 / 9
sg13g2_xor2_1       8 / 12                4 / 6
sg13g2_xnor2_1      3 / 5                 6 / 9
sg13g2_a21oi_1      9 / 14                5 / 8
sg13g2_o21ai_1      5 / 8                 6 / 9
sg13g2_tiehi        1 / 2                 1 / 2
sg13g2_tielo        0 / 2                 0 / 2
==================  ====================  ====================

The spare flops count as the module's flops after the scan swap, and the
module's tie-high cell holds the flops' resets, which the spare flops have
tied already. ``scripts/check_spares.py`` (``make ci-spares``) holds the
finished layout to these rules: names and fixed placement, the islands'
spread and grid, the pitch, the mix, the ties, the open outputs, the flops'
clock leaves, scan enable and chains, the chains' balance, and the large
islands against the mapped modules.

Metal-only change
-----------------

From release 1.1 the ECO revision is built on these spares and changes no
cell of the base: its layout has the base's cells, fill included, at the
base's places, and differs from it in wires and vias alone. The ECO stage
(``flow/eco_spares.tcl``) reads the base's finished, filled layout, and:

- maps each cell of the two modules, synthesized onto the spare types
  (``make eco-spare-map``), onto a free spare of its type in the island
  nearest the module's connections. The committed map ``eco/spares.map``
  names the spare of every gate and flop; ``make eco-spare-assign`` writes it
  afresh, and the stage checks it against the modules and the base;
- takes each used spare's inputs off their tie cells onto the modules'
  nets and connects its outputs; a spare flop keeps its clock leaf and its
  place in the chains, and its Q net, which is its scan path, takes the
  module's loads as well. The modules' own tie cells take no spare: a
  constant input keeps the tie that it has where that gives its value, and
  otherwise joins a tie net of the island with room under the fanout limit
  of eight. The four tie cells of cs9's spare data bits stay placed and lose
  their loads;
- puts a spare buffer (buf_8, else buf_2) beside the driver of every
  changed net whose new loads reach more than 500 um away, or whose driver
  would drive more than eight loads: the buffer takes every new load, and
  the furthest base loads as well where the driver would still pass eight.
  Among them are the arriving flag's tap from the row select, about 2 mm,
  the column count's five outputs, which drive cs9's spare data pins and
  the mark island, and two base registers of cs9 that take new loads at a
  fanout of eight;
- routes only the nets whose pins changed (``flow/eco_route.tcl``): every
  other net's wiring is written as special wiring that the router holds
  (``scripts/hold_wires.py``), the changed nets are routed on Metal2 to
  Metal4 in that scratch design, and their wiring is spliced into the
  patched layout. A base net that only gains pins keeps its wires; those
  of them with wires on Metal5 are routed in a second pass of their own,
  with their wiring kept, Metal5 open to the router and routing blockages
  on Metal5 and Via4 everywhere but 0.6 um around their own shapes there,
  so that only their new branches are added, on Metal2 to Metal4. The
  splice is compared net by net with the patched layout, and fails if any
  held net's wiring differs; every net's wiring on Metal5, Via4 and the top
  layers is compared with the base's, and any difference fails the stage;
- times the result on extracted wires and checks it as the base's finish
  stage checks the base (``flow/eco_final.tcl``), then writes the netlist
  and the GDS.

The ECO revision so changes the masks of Via1, Metal2, Via2, Metal3, Via3
and Metal4 alone; ``make eco-masks`` compares the two revisions' GDS layer by
layer and fails if any other layer differs. A base load that the buffer
takes over leaves its net, which is then routed again whole on Metal2 to
Metal4: should such a net have Metal5 wires, the stage fails on the held
layers' compare, and the change needs another spare or a Metal5 mask.

A spare whose open output the base's wires leave without access for the
router is passed by; ``eco_spares_blocked`` in ``flow/eco_settings.tcl``
lists the two that a first route of the change found.


Design review
=============

The findings of the reviews of this specification, their fixes and the tests
or runs that cover them are listed in *Tanana-RXD detector: design review*.
