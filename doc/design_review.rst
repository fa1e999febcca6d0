===================================
Tanana-RXD detector: design review
===================================

Before any design work the plan was read against the requirements by
reviewers who had no part in it and were given only the requirements and the
plan. They worked concrete cases through it and reported only faults that
they could show with a failing case. Rows R1 to R9 are the serious
findings of the first review and rows L1 to L8 its less serious ones. Rows C1
to C5 come from a second review of the revised specification. Every fix below
is part of *Tanana-RXD detector: specification*.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the lane chosen by pixel index at 8 lanes, a one-step gap before
       pixel 8 puts its first half on slots that pixel 0's second half still
       uses. At 7 or 9 lanes the 126-cycle frame collides without any gap.
     - Serious
     - A free-running step counter chooses the lane (step number mod LANES).
       A bubble leaves its context empty, and the schedule is built for a
       frame of LANES * P cycles with an idle tail.
     - bubbles (every run of 1 to LANES empty steps from every lane),
       solver unit bench at 7 and 9 lanes
   * - R2
     - The credit loop is about 300 cycles (20 steps) at 8 lanes, so a
       16-entry FIFO admits one pixel every 18.75 cycles against a step of
       15.
     - Serious
     - The FIFO has 32 entries, from about 2 * LANES + 8.
     - workload (one pixel a step with score_ready high), stalls
       (score_ready low, then random, no score lost)
   * - R3
     - Packing the column-sum fields in plain order split a field between a
       macro of row S3 (pins to the centre) and one of row S2 (pins to
       channel S). Its carry would travel about 260 um inside the one-cycle
       add.
     - Serious
     - Row S3 holds exactly eight product fields. Every other crossing is
       between neighbouring macros.
     - run record *Placement at 4 lanes* (worst column-sum add path, placed).
       Sign-off timing after routing: not run yet.
   * - R4
     - With score_valid high and score_ready low, rst_core_n dropped
       score_valid up to 4.4 ns into a clk_mem cycle, and the consumer could
       take a dropped score. rst_mem_n dropped pix_ready late in a clk_core
       cycle, and a pixel that the sender counted as sent was lost.
     - Serious
     - No reset crosses domains. A synchronized flush handshake empties the
       other side after any offered transfer completes. Only rst_core_n drops
       pix_ready, and after a flush scores are dropped until the next strip.
     - reset_core, reset_mem, reset_both (mid-traffic, other port stalled and
       free, each cycle of a pointer transfer, minimum length, access in the
       first cycle after release), each also from a random start state, and
       reset_both in the four-state simulator. FIFO unit bench.
   * - R5
     - In shift and capture both clocks share a source, so a read-pointer bit
       from the short clk_mem tree reaches a clk_core synchronizer about
       1.15 ns early. The scan flop's D hold arc ignores scan_en, so shift
       checks it too.
     - Serious
     - Hold was cut on the synchronizers' data pins only, with a maximum
       delay as in func. C4 later kept the check in capture.
     - hold on the FIFO crossings in capture at +0.335 ns (fast) and
       +0.947 ns (slow), ``make interface-paths`` on the layout of c061362;
       sign-off's slack check passes every mode and corner in the whole run
       of 42704d1 (run record *Closure of the frozen design to sign-off*)
   * - R6
     - With background components 1 and 2 equal, FP32 leaves the second
       pivot at +2.55e-5, and a centre with x2 = 1 scores about 2.0e8 as a
       valid anomaly. The bit-exact model agrees, so the testbench alone
       cannot catch it.
     - Serious
     - A floor on each pivot was adopted first. The conditioning test of C1
       replaced it. Here t[1] is about 1.7e7 and the test's trace sum is
       11.9 binary orders over, so the score is invalid.
     - singular, the model's own tests (exact rational arithmetic)
   * - R7
     - With a 0.4 ns lead of the SRAM clock, the data-in hold of 1.05 ns
       fails by about 0.5 ns at the slow corner on about 1,300 pins, which
       would need about 1,300 delay cells.
     - Serious
     - The macros' clock branch leads the register leaves by about 1.1 ns at
       the slow corner, which still leaves about 4 ns for the write logic.
     - clock tree report (lead 0.967 to 1.193 ns slow, 0.388 to 0.460 ns
       fast) and hold into the SRAMs' inputs at +0.118 ns (fast) and
       +0.156 ns (slow), ``make interface-paths`` on the layout of c061362;
       sign-off's slack check passes hold in every mode and corner in the
       whole run of 42704d1
   * - R8
     - The planned units need about 2.5 mm2 of cells, not 1.8 mm2, and a
       2,750 um core cannot hold three 784.48 um macros and four 100 um
       corridors (2,753 um).
     - Serious
     - The core is derived from the units, about 6.8 mm2 (3,010 by
       2,260 um). The measured area of the first synthesis replaces the
       estimate.
     - run records *Sizing: first synthesis at 8 lanes* (cells and area) and
       *Placement at 4 lanes* (utilization and density), floorplan check
       (utilization)
   * - R9
     - With the 256x16 macro in row S1, no gap lay under the middle corridor,
       so clk_core had to detour through channel S.
     - Serious
     - A gap of row S1, at least 100 um wide, lines up with the middle
       corridor and carries the south pins. clk_mem moved to the east edge
       beside the FIFO.
     - floorplan check (pin sides). Clock tree report (insertion delay): not
       run yet.
   * - L1
     - The zero re-read alone leaves the previous row's last W columns in the
       horizontal sums.
     - Less serious
     - The horizontal outer and guard sums restart at column 0 of every row.
     - short7 (7x7 strips of 1 to 256 columns), front-end unit bench, the
       model's own tests (row start clears the sums)
   * - L2
     - The throughput limit of 15.0 cycles per pixel holds at 8 lanes only.
     - Less serious
     - The limit becomes ceil(120 / LANES) if the first synthesis sets
       another LANES.
     - workload (one pixel a step at 4 lanes), solver unit bench at 7 and 9
       lanes
   * - L3
     - The solver's dependency chain must fit two lane frames, which ties the
       multiply-add latency to the seed width.
     - Less serious
     - Latency 5, a 7-bit seed and two Newton steps, with a chain of about
       210 of 240 cycles.
     - workload and bubbles (bit-exact compare with the model), solver unit
       bench (every score at its fixed latency)
   * - L4
     - A score that is not finite, or an invalid score against a negative
       threshold, could carry the anomaly bit.
     - Less serious
     - A score that is not finite is invalid, and an invalid score never
       carries the anomaly bit.
     - singular (negative, -0.0 and NaN thresholds), the model's own tests
   * - L5
     - A configuration word in mid-row ends the strip, and the result of the
       partial last row was not specified.
     - Less serious
     - The partial row gives the scores of the pixels that arrived, none
       marked last of its row.
     - singular (a configuration word in mid-row), reset_core, reset_mem and
       reset_both (strips cut in mid-row), the model's own tests
   * - L6
     - The clock trunk to the far corners is about 3.4 mm long.
     - Less serious
     - The buffer spacing is set for the 3.0 ns insertion limit.
     - clock tree report: not run yet
   * - L7
     - The ECO needs about 2,100 um2 of free sites in two places, with clock
       leaves of at most six sinks.
     - Less serious
     - Both places are reserved, about 2,500 um2 each, with leaves of at
       most six sinks.
     - ECO reserves set as blockages by the floorplan and placement
       scripts. Free sites after routing and ECO sign-off: not run yet.
   * - L8
     - The SRAM address hold reaches 1.38 ns at the slow corner with slow
       input slews.
     - Less serious
     - Flops in each slice drive the macro inputs with sharp slews.
     - sign-off timing in func (hold into the SRAMs): not run yet
   * - C1
     - A 9x9 background with x1 = 501s, x2 = x1 + e and x3 = 500e (s and e
       balanced and uncorrelated) is exactly singular, but rounding leaves
       the third pivot at 15.8 million against a floor of 1,236. The centre
       (0, 0, 500, 0, 0, 0) scores a valid 82.
     - Serious
     - The lane bounds the smallest eigenvalue of the correlation matrix
       that the computed factors L * D * L' represent, from their own words,
       by the reciprocal of the trace of its inverse, which is never more
       than a factor of 6 below it: it forms the inverse of the scaled unit
       lower factor in fixed point (L' with 14 fraction bits, the inverse
       with 7), sums its rows over the scaled pivots in logarithms rounded
       upward, and counts the fixed-point residual, so that a trace sum
       within 2^(425/32), with no value out of its range, puts the bound at
       2^-14 or above (the conditioning test). A bound of 2^-14 leaves the
       background's own correlation matrix positive definite after the
       factorization's rounding, and with the error-bound test (m^2 at most
       2^11 * s, m the sum of sqrt(A[j][j]) * abs(x[j])) it keeps a valid
       score within 0.79 * 2^-8 of the exact value, with no term left out as
       second order. Every background whose smallest correlation eigenvalue
       is 2^-7.75 or more passes, 1.5 binary orders inside the limit. Here
       L'[2][1] leaves its range, so the score is invalid. Tests that read
       the pivots and the solution as if they were A's missed chains whose
       weak direction the rounding had lost: a ratio guard at 2^13 and the
       error-bound test passed scores up to 97% wrong, and a bound on each
       ratio alone up to 35%. A product of one Schur step's worst case per
       column, in place of the trace, withheld accurate scores across the
       edge of two materials (specification, section Marks).
     - singular (this case, the near-singular, material-boundary, edge,
       chain and amplified-chain windows, and windows just inside and just
       outside each test, all expecting the rule's result), the model's own
       tests against exact rational arithmetic (random, one weak direction,
       chain, amplified-chain family, two-material family and singular
       searches, matrices drawn with a given spectrum, the fixed-point
       residual, and the test's bound against the eigenvalues of the
       factors' own matrix), the solver unit bench
   * - C2
     - A clk_core reset alone clears the write pointer while the read side
       still holds its own (at 20, say), so the read side offers stale words
       until the flush request arrives.
     - Serious
     - The request flop resets to "requested". The Gray pointers cross in
       three stages against the request's two, offers are blocked while the
       request is seen, and the storage has no reset.
     - FIFO unit bench, reset_core, reset_both
   * - C3
     - With the mark register in the output unit behind the solver, the
       ECO's box count would meet the mark up to 16 pixels late.
     - Serious
     - The mark register is the single flop mark_q in the covariance former,
       loaded with A and b and carried through the lane. The ECO's free
       sites and clock leaves are beside it.
     - workload and singular with flagged pixels (base revision), the
       model's own tests (mark follows the revision). Runs of the ECO
       revision: not made yet.
   * - C4
     - Cutting hold on the FIFO crossings in capture hides a real scan-test
       failure, because both clocks pulse from one source.
     - Serious
     - Hold is cut on the synchronizers' data pins in func and shift only.
       In shift the functional D path is not captured. Capture keeps the
       check, and the layout meets it with delay cells.
     - sign-off timing in capture: not run yet
   * - C5
     - After a clk_core reset in mid-strip, the rest of the strip would be
       cut at the default line length of 256.
     - Serious
     - After rst_core_n the input unit accepts and discards pixel words until
       a configuration word arrives.
     - reset_core (pixel words after rst_core_n, then a strip narrower than
       256), singular (pixel words before the first configuration word), the
       model's own tests
