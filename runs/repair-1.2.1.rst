=============================================
Release 1.2.1 repair: the error-bound test
=============================================

Release 1.2.1 marked a score invalid when a diagonal-to-pivot ratio reached
2^13. Backgrounds whose components form a chain, each partly cancelling the
ones before it, keep every ratio small while the smallest eigenvalue of their
correlation matrix is far smaller, and four such windows gave valid scores
3% to 35% from the exact distance (4,310,750 for 5,924,561, 970,866.1 for
1,482,061.5, 2,234,384 for 2,151,379.7 and 507,709.2 for 524,057.6). The
specification listed these backgrounds as an exception. The repair makes
every valid score meet the stated 2^-8.

Repair
======

The score's first-order error is at most 19u * m^2, where m is the sum of
sqrt(A[i][i]) * abs(x[i]) and x = inverse(A) * b (specification, section
Marks). The operation list now solves for x by back substitution (15
operations) and hands the score out through one more operation once the lane
has taken every x[i]; the lane adds up m in logarithms with three small
tables and marks the score when m^2 may exceed 2^11 * s. The seeds of the
pivots are formed by the lane as each pivot is loaded or written back, so the
six SEED operations leave the list, and the six ratio operations go: 117
operations in 120 slots, 28 registers a context, last write-back at cycle 230.
The scores themselves are unchanged bit for bit, and so is every locked
case's stream.

The error-bound test alone passed an exactly singular background whose
centre lies one unit off its degenerate plane (x3 = 500 * (x2 - x1), centre
(0, 1, 499, 500, -500, 500)): its distance is infinite, but rounding lifts the
zero eigenvalue and the test read a valid 28.7. A ratio guard at 2^13, on the
same logarithms, stays beside the test and marks such backgrounds whatever
the centre.

The singular case of the testbench, regenerated, holds the four windows, the
near-singular and material-boundary windows, both exactly singular
backgrounds, two singular backgrounds that only the guard marks, and for
each of the five neighbouring pairs of components one window just inside and
one just outside the bound. On the RTL of release 1.2.1 the locked testbench
fails it from the first chain window on (the bench then waits for that
score, so every later score fails too; the first four are the four chain
windows, all scored valid)::

    BENCH FAIL: score 13 is c4a838dbc, expected e00000000 (case score 12)
    BENCH FAIL: score 14 is c496d0722, expected e00000000 (case score 12)
    BENCH FAIL: score 15 is c4a086040, expected e00000000 (case score 12)
    BENCH FAIL: score 16 is c48f7e7a7, expected e00000000 (case score 12)

and passes it on the repaired RTL.

Layout
======

Each lane grew from 12,195 to 15,147 cells from synthesis (lane area 220,148
to 249,251 um2): about 1,000 cells of the error-bound test's logarithms, the
seed registers and the diagonal entries, and operand selects that need 26,
21 and 26 sources on the three ports where 20, 11 and 26 served before. The
whole block went from 106,848 to 118,716 cells, and the centre's density
from 0.72 to 0.77. Runs 1 to 9 stopped at global route; run 12 routed.

=====  ==============================================  ================================  ===========================
Run    Change                                          Global route                      Timing (flow, extracted)
=====  ==============================================  ================================  ===========================
1      new RTL, the floorplan of release 1.2.1         12 edges one track over, lanes    after the tree: +0.257, +0.034
2      covariance former 0.06 denser (lanes 0.74)      3 edges over                      not reached
3      0.09 denser (lanes 0.72)                        2 edges over, lane 2              not reached
4      0.12 denser (lanes 0.71, former 0.89)           0; after repairs 1 edge, lane 1   not reached
5      0.09, Metal4 reserve 0.05                       1 edge, lane 2                    not reached
6      0.12, Metal4 reserve 0.05                       1 edge, lane 1                    not reached
7      0.13                                            2 edges over at the slices of S3  not reached
8      0.12, Metal4 0.05, Metal2 0.22                  1 edge, lane 1                    not reached
9      as 6, 150 congestion iterations                 1 edge, lane 1                    not reached
10     lanes take the centre's corners, target 0.70    1 edge, lane 3                    not reached
11     corners, placement target 0.62                  39 edges over (61 tracks)         not reached
12     corners, placement target 0.66                  0 and 0, 0 router violations      +0.292, +0.098 (fast)
=====  ==============================================  ================================  ===========================

The edges over lay among the register files' word nets and the operand
selects of whichever lane was fullest, one track over the derated capacity
with physical tracks free. Giving the covariance former more density moved
the last edge from lane to lane and then opened edges in the band of slices
above S3 (run 7), and the router's iterations stopped at about iteration 24
in every try. The free corners of the centre beside the input and output
regions, out to the core's edge, then went to the lanes of the outer columns
(run 10), but at the placement target of 0.70 the placer left them nearly
empty, since each lane already sat at about that density. At 0.66 the lanes
spread into them; at 0.62 the covariance former, still at 0.77 of its region,
packed past its room. Run 12's layout is the one signed off.

After placement repair the design fills 65.9% of the core, against 64.0% in
release 1.2.1 and the floorplan check's 62 +- 3. The outline is fixed since
RTL freeze, and 62% would need a die above the specification's 6.60 mm2, so
the item stands in signoff/pending. The generator's search found no schedule
with fewer than 28 registers a context in 9,000 seeds (the register file is
most of a lane's area).

The ECO revision was rebuilt on the new base with the same spare map: 143
spares connected, none added, moved, resized or removed, 6 of 34 GDS layers
different (Via1 to Metal4), the ECO netlist equivalent to its RTL.

The ECO revision first failed sign-off's electrical check at one pin: cs9's
``A_DOUT[15]`` carried 72.21 fF at the slow corner (64.99 fF at the typical)
against the macro's 64 fF. Its capture flop sat in the column island west of
the macro, 258 um from the pin at the macro's east end, and island x05y00
beside the pins had no free buffer left, so the ECO stage had left the net as
it was. The spare assignment now gives each flop that captures a macro output
the free spare flop nearest that pin, the closest pair first; ``capture_q[3]``
and ``capture_q[2]`` took the two flops of x05y00, and the run was made again.

Sign-off
========

Whole sign-off runs of both layouts with ``--record`` (``make signoff-run``,
and ``signoff run signoff/rxd_eco.toml -j 4 --record`` in a copy of the ECO
revision's patched tree), side by side with the flow's project checks:

===========================  ==========================  ==========================
Figure                       Base                        ECO revision
===========================  ==========================  ==========================
verdict                      SIGNOFF PASS, 29 checks     SIGNOFF PASS, 29 checks
setup, slow (ns)             +0.201                      +0.133
hold, fast (ns)              +0.032                      +0.028
power, typical (mW)          92.53                       92.55
cell area (mm2)              2.6499                      2.6499
cells placed                 146,628                     146,628
wire length (m)              9.759                       9.779
static IR drop, VDD / VSS    0.188% / 0.093%             0.188% / 0.093%
mutants, all / control       28 of 30, 18 of 20          26 of 30, 16 of 20
lines / branches             99.22% / 97.16%             99.25% / 97.36%
wall time                    1 h 23 min                  1 h 12 min
===========================  ==========================  ==========================

The base's worst setup path runs in lane 1 from ``issue_q[7]`` through the
operand selects into the multiply-add's ``s1_nan``; the flow's own worst is
the error-bound test's log-add into ``norm_log_q[12]`` (+0.292 ns on its
extraction). The ECO revision's worst runs from ``u_covariance.second_q[6]``,
whose net the ECO extends to the flag window, to an outer-product sum, as in
release 1.2.1. The worst hold path of both is the pixel port into
``u_input.port_data_q[49]`` at the fast corner. The power rose from 82.71 to
92.53 mW: the clock network from 39.85 to 49.99 mW (register clock pins 19.40
to 25.54 mW), since the lanes' new registers, about 260 flops a lane, load
through enables on the free-running clock; the combinational logic from 19.79
to 20.53 mW.

Mutants. The base draw's survivors are 11 (cs1's capture gate open, killed by
the clock-gate bench, whose script is renamed from 10), 23 (in lane 0, bit 4
of the selected diagonal word stuck at 1; killed by the solver unit bench,
``make solver-mutants``), and the control survivors 90 (proved, as before)
and 98 (listed, as before). The ECO draw's survivors are the eight of release
1.2.1 under the same numbers.

Project checks on both layouts passed: the layout and floorplan checks (the
utilization item OPEN with its pending row), clock report (insertion 2.605 ns,
macro lead 1.037 to 1.295 ns slow and 0.400 to 0.540 ns fast), spares, scan
shift through the eight chains, the four-state check, equivalence of the RTL
with the synthesized and the routed netlists (both revisions), interface
paths, the views and their parasitics against sign-off's, the wire
resistance spread, the ECO checks and masks (6 of 34 layers), the lanes bench
at 7 lanes (18 cycles a pixel) and the CI trial of a1bca13 from a clean clone
with an empty home (pass, 44 min 26 s).

Not run: a release run (``make signoff SIGNOFF_FLAGS=--release``) from a
fresh clone, and the kit's extra DRC rules on either GDS.
