==========================
Placement at 4 lanes
==========================

The runs below were made with ``make BUILD_DIR=build/closure THREADS=6
place`` at the slow corner with 5% derate, 0.2 ns setup uncertainty, ideal
clocks and no timing repair at placement. The first one used the 8-lane
regions' successor and the RTL as it stood after the sizing change.

================  ==========================  =========  ==========  =========  ==========
Run               clk_core WNS / TNS / ends   clk_mem    recovery    cells      cell area
================  ==========================  =========  ==========  =========  ==========
r1                -3.124 / -332.3 / 348       +0.670     +0.817      110,112    2.204 mm2
r2                -2.411 / -4.78 / 4          +1.777     +1.242      110,692    2.243 mm2
r4                -2.389 / -5.82 / 6          +1.954     +0.544      111,000    2.252 mm2
r5                -1.665 / -1.665 / 1         +1.780     +1.383      110,949    2.252 mm2
================  ==========================  =========  ==========  =========  ==========

Cell area counts every flop at its scan twin. Utilization was 64% in every run
(63.7% in r5). Congestion stayed below the raw capacity everywhere; the
figures in the runs table count edges over the adjusted capacity only.

Causes and fixes
================

In r1, 226 endpoints failed on the 64-bit row bus, where the 10x10 multiplies
ran straight after about 1.1 mm of wire from the row select under row N3 to
the outer products above row S3. A pixel register now sits at the multipliers,
and that wire has +5.34 ns.

The load bus lost 2.68 ns because one set of solver registers drove lanes
about 1.7 mm apart through 0.23 pF. Each lane now registers its own load,
which adds one cycle to the solver latency (+2.35 ns after).

The lane's operand read lost 0.72 ns through a 2.3 ns buffer tree from one
context flop to every register-file word. Each operand now has its own copy
of the context select.

The window setting (-1.55 ns) and the threshold (-1.23 ns) came from
input-unit flops at the west edge. The line buffer, column sums and
covariance former keep local copies of the window bit, and a copy of the
threshold without reset sits in the output region.

The column sums' own logic had no region and drifted between the outer
products and the slices (-1.23 ns). It joined the covariance region, and the
slices load their addend, add and delta operands a cycle ahead. The
field-masked 65-bit add ran as one carry chain into the next slice
(-0.66 ns), so each field now has its own adder and the carry between
neighbouring slices is registered by the slice above.

In r4 the retire pulse into the credit counter lost 1.13 ns; it is now
registered in the input unit, which can only delay an admission by a cycle.

In r1 and r3 synthesis reported the clock out of reach and relaxed the whole
design, so adders came out as ripple chains. Splitting the integer to FP32
conversion into four stages brought its estimate to a 0.90 ns miss, which it
treats as in reach; its worst path is then the lane multiply-add's stage 3.

The one path left in r5 runs from the scan lockup latch (clk_mem) into the
first clk_core flop's scan input of chain 7. It exists only in shift, since
scan_en holds every scan flop on D in func, and the func constraints now give
it a false path with that reason. Without it clk_core has +0.135 ns.

Worst column-sum add path (plan review R3), r5: +0.264 ns within one field
(cs6), +0.571 ns from the slice below into the carry register, and +0.700 ns
from the carry register into the write data.

Lane layout
===========

With the covariance former over the middle of row S3, the four lanes east of
it alone would need a density of 1.55, against 0.68 for the whole centre. The
regions therefore put one column of two lanes on each side of the middle
column, at 0.75 each. The middle column stays centred because the row bus
comes from slices along the whole north band, and the addend and column buses
from slices along the whole south band.

Not checked
===========

Hold was not timed, nothing was routed, and sign-off's early run was not
repeated on these placements. The scan stitch hops across macro rows in
places (a cs6 capture flop drives a cs1 scan input about 290 um away, 0.16 pF),
which loads functional outputs and is open for the stitch order.
