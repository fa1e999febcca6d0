===============================
Tanana-RXD detector: interface
===============================

The detector takes pixel words on a 64-bit valid/ready stream at its west
edge, clocked by clk_core, and gives score words on a 36-bit valid/ready
stream at its east edge, clocked by clk_mem. The two clocks are asynchronous.
Configuration words in the pixel stream set the threshold, the window and the
line length of each strip. Two mode pins select scan test, and both are held
at 0 in function.

Ports
=====

Every signal is launched and sampled on the rising edge of its clock. The
budget is the delay outside the block, in func mode. In shift and capture
every signal port has a budget of 16 ns, which is 40% of the 40 ns shift
period.

===========  =========  =====  ============================  =====  ==================
Port         Direction  Width  Clock                         Edge   Budget
===========  =========  =====  ============================  =====  ==================
clk_core     in         1                                    south  6.667 ns period
clk_mem      in         1                                    east   8.0 ns period
rst_core_n   in         1      asserted asynchronously,      south  16 ns in shift and
                               released in clk_core                 capture
rst_mem_n    in         1      asserted asynchronously,      south  16 ns in shift and
                               released in clk_mem                  capture
pix_valid    in         1      clk_core                      west   input 4.33 ns
pix_data     in         64     clk_core                      west   input 4.33 ns
pix_ready    out        1      clk_core                      west   output 4.33 ns
score_valid  out        1      clk_mem                       east   output 3.6 ns
score_data   out        36     clk_mem                       east   output 3.6 ns
score_ready  in         1      clk_mem                       east   input 3.6 ns
scan_en      in         1      static in func                south  16 ns in shift and
                                                                    capture
test_mode    in         1      static                        south  16 ns in shift and
                                                                    capture
scan_in      in         8      clk_core, scan_in[7] clk_mem  south  16 ns, and in func
                                                                    2.667 ns
                                                                    (scan_in[7] 3.2 ns)
scan_out     out        8      clk_core                      south  16 ns, and in func
                                                                    2.667 ns
===========  =========  =====  ============================  =====  ==================

The supplies VDD and VSS are the TopMetal1 straps that run across the whole
block.

Handshake
=========

Both streams follow the same rules. A transfer takes place at a rising edge
of the port's clock at which valid and ready are both high.

* Once the sender raises valid, it keeps valid high and the data unchanged
  until the transfer. For the pixel port this is a rule for the sender, and
  for the score port the block guarantees it, except that rst_mem_n drops
  score_valid at once.
* The receiver may raise and lower ready at any edge, whether valid is high
  or not.
* pix_ready and score_valid come straight from flops. Neither depends on the
  other side's signal in the same cycle, so the sender may wait for pix_ready
  before it raises pix_valid, and the consumer may wait for score_valid before
  it raises score_ready.

Words
=====

The block tells a pixel word from a configuration word by pix_data[63].

Pixel word
----------

=========  =================================================================
Bits       Field
=========  =================================================================
[63]       0
[62:61]    reserved, ignored by the block and sent as zero
[60]       bad-pixel flag
[59:0]     six principal-component scores, score k in [10k+9:10k], signed
           two's complement (-512 to 511)
=========  =================================================================

Configuration word
------------------

=========  =================================================================
Bits       Field
=========  =================================================================
[63]       1
[62:41]    reserved, ignored by the block and sent as zero
[40]       window: 0 for 9x9, 1 for 7x7 (the guard window is always 3x3)
[39:32]    line length minus one, 0 to 255 for 1 to 256 columns
[31:0]     threshold, FP32
=========  =================================================================

Score word
----------

=========  =================================================================
Bits       Field
=========  =================================================================
[35]       first of its strip
[34]       last of its row
[33]       invalid
[32]       anomaly
[31:0]     squared Mahalanobis distance, FP32
=========  =================================================================

A score is invalid when the solver's bound on its rounding error may reach
2^-8 of the score, when the solver cannot show its background well
enough conditioned (its lower bound, taken from the computed factors, of the
smallest eigenvalue of the background's correlation matrix is below 2^-14),
when the result is not finite, or when
its centre pixel is flagged. A valid score is within 2^-8 of the exact
b' * inverse(A) * b, as a fraction of that value. The exact rule, its
derivation and the searches that check it are given in *Tanana-RXD detector:
specification*, section Marks. An invalid score is sent as +0.0 with anomaly
clear. A valid score is anomalous when it is above the threshold by the IEEE
comparison, so +0.0 and -0.0 compare equal, a subnormal threshold is ordered
by its value, and a NaN threshold marks nothing. With a negative threshold
every valid score is anomalous and no invalid one is.

The block's ECO revision widens the last condition. There a score is also
invalid when any pixel of its outer window is flagged, guard window and
centre included. For the score of the pixel at row y and column c (section
Strips), these are the H x W pixels in rows y - H + 1 to y and columns
c - W + 1 to c of the same strip. Every such window lies inside its strip, so
flags of an earlier strip never count. Both revisions are otherwise the same
at the ports. For example, with a 7x7 window and L = 20, one flagged pixel at
row 10 and column 5 makes invalid the scores of the centres in rows 7 to 13
and columns 3 to 8, which are the scores of the pixels in rows 10 to 16 and
columns 6 to 11, as far as the strip has those rows.

Configuration registers
=======================

The configuration is write-only. Each configuration word sets all three
fields, and they apply to the strip that the word starts.

===============  ==========  ================  ============================
Register         Width       Set by            Reset value (rst_core_n)
===============  ==========  ================  ============================
threshold        32, FP32    pix_data[31:0]    +infinity (0x7F800000)
line length      8           pix_data[39:32]   255 (256 columns)
window           1           pix_data[40]      0 (9x9)
===============  ==========  ================  ============================

No score is ever formed with the reset values, because the block opens no
strip until a configuration word arrives.

Strips
======

A strip is a configuration word followed by rows of L pixel words, where L is
the line length that the word sets. Rows arrive one after another, each from
column 0 to column L - 1, and the block sets no limit on the number of rows.
Write H = W for the window (9 or 7) and h = (H - 1) / 2.

The pixel at row y and column c gives a score when y >= H - 1 and
c >= W - 1. The score is that of the centre pixel at row y - h and column
c - h, over the outer window minus the 3x3 guard window around it. Every other
pixel gives no score. A full row from row H - 1 on therefore gives L - W + 1
scores, and a strip with L < W gives none.

* Scores leave in the order in which their pixels arrived.
* The score of the pixel in column L - 1 is marked last of its row.
* The first score of a strip, that of the pixel at row H - 1 and column W - 1,
  is marked first of its strip. When L = W, each row has one score, and the
  first of them carries both marks.
* A configuration word ends the strip before it, also in the middle of a row.
  The partial last row gives the scores of the pixels that arrived, and none
  of them is marked last of its row.
* The score stream has no end-of-strip word. A strip ends where the next
  first-of-strip score begins, and a strip without scores leaves no trace.
* After rst_core_n, and at power-up, pixel words are accepted, at least one
  word a step, and discarded until the first configuration word arrives.

For example, with L = 20 and a 7x7 window, rows 0 to 5 give no score. From
row 6 on, the pixels in columns 6 to 19 give 14 scores a row, for centres in
columns 3 to 16 of row y - 3. The score of column 19 is last of its row, and
the score of row 6, column 6 is the first of the strip.

Throughput
==========

The block works in column steps of P = ceil(120 / LANES) clk_core cycles,
where LANES is a build parameter of 3 to 10. The step is 30 cycles at the
built 4 lanes (15 at the planned 8). The block admits at most one pixel word
at the start of each step. With pix_valid always high and score_ready always
high, it takes one pixel every 30 cycles, which is 5 Mpixel/s at 150 MHz. The
exact cycles in which pix_ready is high are not specified. The block keeps a
two-entry skid buffer behind the port, so with the skid buffer empty it takes
two words on consecutive edges and then holds pix_ready low.

The block admits a pixel only when the output FIFO, as clk_core sees it, has
a free entry for every score in flight plus one. The FIFO holds 32 scores,
more than the credit loop needs at any LANES from 3 to 10, so with
score_ready high the credit never lowers the rate. When the consumer stalls,
the block stops admitting pixels once the scores in flight fill the FIFO,
pix_ready falls after the skid buffer fills, and no score is lost.

A configuration word waits until every score of the old strip has been
written into the FIFO or dropped by a flush. A waiting word is applied at a
step start at most LANES * P + 180 clk_core cycles after the admission of the
old strip's last pixel, rounded up to a multiple of P, which is 300 cycles at
the built 4 lanes.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Line buffer, 9x9 window: the read of the leaving pixel and the write of
       the arriving pixel go to the same macro and address (slot y mod 9,
       column c) in one step
     - The read comes first, so the leaving pixel is the old word from row
       y - 9. With a 7x7 window the two go to different macros.
   * - Column sums: the read-modify-write of column c and the re-read of
       column c - W share the single port of each macro in one step
     - The read is at cycle r, the write-back at r + 4 and the re-read at
       r + 5. They never overlap, the re-read addresses a column written W
       steps earlier, and no bypass is needed.
   * - Column sums: the next step's read of column c + 1 and this step's
       write of column c
     - The next read comes P cycles after this read, and P is at least 12,
       so it follows the write. The addresses differ in any case.
   * - A configuration word while scores of the old strip are in flight
     - The word is held until every score of the old strip has been written
       to the FIFO or dropped by a flush. Words behind it wait in order. The
       old scores use the old configuration.
   * - A flush request from the core side while a score is offered
       (score_valid high)
     - The offered score completes first, when score_ready takes it. The
       read side then empties and offers nothing until the flush ends.
   * - A flush request from the memory side while pix_ready is high
     - A pixel word taken at that edge is kept, and it is admitted in order
       after the flush ends. No pixel word is lost.
   * - A reset against a transfer on either port
     - No port accepts a transfer while the logic behind it is in reset. A
       transfer at the clock edge at which the reset is asserted is not
       taken.
   * - A configuration word during a flush
     - It waits for the old strip like any configuration word, and it may be
       applied while the flush is still open. No pixel of the new strip is
       admitted before the flush ends.

Resets
======

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own clock domain. Neither reaches the other domain.
After either reset the two sides of the output FIFO run a flush handshake,
and the score stream always restarts with the first score of a strip. Both
resets are asserted together at power-up.

rst_core_n alone
----------------

pix_ready falls as soon as rst_core_n is asserted. The core pipeline, the
configuration (reset values above), the strip counters, the credit and the
write side of the FIFO are cleared, and the pixels and scores in flight are
lost.

On the score port, a score that is already offered stays offered until
score_ready takes it. The read side then drops every score held in the FIFO
and offers nothing until the flush ends.

After the flush, pix_ready can rise again. Pixel words are discarded until a
configuration word arrives, and the first score of that strip is the first
one sent.

rst_mem_n alone
---------------

score_valid falls as soon as rst_mem_n is asserted, and the read side of the
FIFO is cleared. The core pipeline keeps running, and no pixel word is lost.
The block admits no pixel until the flush ends. The write side empties the
FIFO and then drops scores until the next first-of-strip score after the
flush ends, so the rest of the current strip gives no score, unless its first
score reaches the FIFO after that, in which case the strip is delivered
whole.

Both together
-------------

Both sides are cleared, and the block behaves as after rst_core_n alone.

Lengths and restart times
-------------------------

A reset must stay asserted for at least its minimum length, with both clocks
running. A shorter reset does no harm, because assertion is asynchronous and
the FIFO's flush request flop holds the request after the release, but the
times below are given for the minimum length and longer.

==========  ============================  ===============
Reset       Minimum length                In func
==========  ============================  ===============
rst_core_n  2 clk_core cycles             13.4 ns
rst_mem_n   2 clk_mem cycles              16 ns
==========  ============================  ===============

After a release the FIFO's flush handshake closes on each side within the
times below, with score_ready high. With both resets, the times count from
the later release. While the core side is open the block admits no pixel, and
while the memory side is open it offers no new score. The bounds assume that
every crossing between the clocks resolves one edge late. The measured
figures come from the FIFO's unit testbench at 6.667 ns and 8 ns.

================  ==========================  ==========================
Reset             Core side closed            Memory side closed
================  ==========================  ==========================
rst_core_n alone  16 clk_core cycles          10 clk_mem cycles
                  (11 to 12 measured)         (7 measured)
rst_mem_n alone   12 clk_core cycles          14 clk_mem cycles
                  (9 to 10 measured)          (10 measured)
both together     22 clk_core cycles          17 clk_mem cycles
                  (15 measured)               (12 measured)
================  ==========================  ==========================

The ports then restart as follows. Each time runs to the first rising edge
at which a transfer can complete.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Pixel port
     - Score port
   * - rst_core_n alone
     - pix_ready rises 2 clk_core cycles after the core side closes, so the
       first pixel word can be accepted within 18 clk_core cycles of the
       release (13 to 14 measured). If a score waits on the score port, the
       handshake waits for score_ready to take it and then closes within 15
       clk_core cycles of that transfer or of the release, whichever is
       later.
     - A score offered when the reset is asserted stays offered and is
       delivered. A new score can still be offered at the first two clk_mem
       edges after the assertion, or at the third when the request's
       synchronizer resolves late, and at none after. The next score offered
       is the first score of the new strip.
   * - rst_mem_n alone
     - pix_ready does not fall for the reset. Admission stops within 4
       clk_core cycles of the assertion and resumes when the core side
       closes. With the skid buffer full of pixel words, the first waiting
       word is accepted within P + 16 clk_core cycles of the release. Pixel
       words of the open strip are then accepted as flow control allows. A
       configuration word that arrives waits until every score of the old
       strip has been written or dropped (section Throughput), and once the
       skid buffer is full pix_ready stays low for that time. That wait
       bounds the first accepted word when a configuration word is pending.
     - score_valid falls at once. Nothing is offered before the memory side
       closes. The first score offered is always the first of a strip, at
       most 5 clk_mem cycles and one clk_core cycle after it is written into
       the FIFO.
   * - both together
     - pix_ready rises 2 clk_core cycles after the core side closes, within
       24 clk_core cycles of the later release.
     - score_valid falls at once. The first score offered is the first score
       of the new strip, at most 5 clk_mem cycles and one clk_core cycle after
       it is written into the FIFO.

Modes
=====

=========  =======  =========  ==========================================
Mode       scan_en  test_mode  Clocks
=========  =======  =========  ==========================================
function   0        0          clk_core 150 MHz, clk_mem 125 MHz,
                               asynchronous
shift      1        1          both 25 MHz from one source
capture    0        1          both 25 MHz from one source
=========  =======  =========  ==========================================

Other combinations are not used. Either clock may run slower than its rated
frequency, at any ratio to the other. The rate and the restart times are
given for the rated frequencies.

In test_mode the reset synchronizers are bypassed, so rst_core_n and
rst_mem_n reach the registers straight from the pins. In capture the logic
otherwise works as in function. In shift, scan_en also holds every clock gate
open.

Scan has eight chains, from scan_in[k] to scan_out[k], balanced in length
within 10%. Chains 0 to 6 hold clk_core flops only. Chain 7 starts with the
clk_mem flops and continues into clk_core flops behind a lockup latch. The
chain lengths are set when the chains are stitched, after the first global
placement.
