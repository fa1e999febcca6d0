=============================================
Release 1.2.2 repair: the conditioning test
=============================================

Release 1.2.2 marked a score invalid when its first-order error bound (m^2
above 2^11 * s) or a ratio guard (a pivot 2^13 times below its diagonal
entry) said so. Both read the pivots d[j] and the back substitution x as if
they belonged to A. In backgrounds whose components form an amplified chain
(component 2 about 500 / k times component 1's fresh part of up to k units,
component 3 the same again on component 2's), FP32 loses the weak direction:
the exact d[3] of the first window is 68.1, a ratio of 4.9e6, while the
computed one is the rounding of the earlier steps, with a ratio of 3.2. The
computed factors then describe a matrix far better conditioned than A, and
four such windows scored valid 13.209, 40.177, 6.264 and 22.178 against
exact distances of 101.563, 126.831, 8.979 and infinity. A search of that
family found 1,639 such misses in 3,072 valid scores of 240,000 windows.

Repair
======

The conditioning test (specification, section Marks, subsection Error bound)
reads the written-back words L[i][j] and d[j] as what they exactly are: the
factors of a matrix G = L * D * L', whose entries lie within 19u *
sqrt(A[i][i] * A[j][j]) of A's. A Schur-complement recursion bounds the
smallest eigenvalue of the scaled G from below by 1 / (sum of t[j] times the
product of (1 + a[j]^2)), with t[j] = A[j][j] / d[j] and a[j]^2 the sum of
L[i][j]^2 * A[j][j] / A[i][i] below the pivot. The test asks that bound to
be at least 2^-14. Weyl's inequality then keeps A positive definite with a
smallest correlation eigenvalue of at least 0.888 * 2^-14, and an exact
identity for b' * inverse(A) * b - b' * inverse(H) * b, with no term left out
as second order, keeps a valid score that also passes the error-bound test
within 0.79 * 2^-8 of the exact value. Where rounding destroyed a weak
direction, the factors carry large multipliers in its place: in the four
windows a[1]^2 is 5,000 to 7,200, and the test fails by 20 to 22 binary
orders. The ratio guard, which the test makes redundant, is gone.

The lane keeps, for each context, the log-added sum of the ratios (d[1] to
d[5]), a column sum into which each L's term is log-added in row order, and
the column log, to which each finished column adds log_add(0, sum). The
first form summed each column exactly in units of 2^-10 (a 24-bit shifter,
adder and leading-one log a lane: 2,590 cells); the log-added sums cost
2,070 and leave the material-boundary windows within 0.06 of a binary order
of the exact sums' margins. The schedule generator keeps the L of each column
in row order and every column before the next, so one column sum a context
serves, and it marks each L with its row and column and the last of each
column. The operation list is unchanged (117 operations), and so is every
score and every locked case's stream.

Tests
=====

- The model's tests (tests/model/test_solver.py) hold the four windows
  (invalid by the conditioning test alone), a search of their family (3,000
  windows: component 0 uniform in +-R, R from 200 to 511, chains of 3 to 6
  components with fresh parts of up to 2 to 12 units and K near 500 / k, the
  last fresh part full, sparse or zero, the centre's fresh parts three times
  wider but its last one -1, 0 or +1, half the windows in a random component
  order): 0 valid, 1,970 finite, 981 with b outside the range of A and 49
  singular with b in it. In that search the ratio guard would pass 53 scores,
  38 of them wrong, and the pivot and error-bound tests alone 144, 101 of
  them wrong.
- The test's bound is checked in exact rational arithmetic against the
  smallest eigenvalue of the scaled G on 530 windows, and A minus the margin
  is checked positive definite wherever the test passes (174 windows).
- Valid counts against release 1.2.2's rule: random backgrounds 484 of 500
  (488), one weak direction 47 of 600 (68), chain search 25 and 11 of 800
  each at 9x9 and 7x7 (147 and 113). The test withholds accurate scores whose
  correlation's smallest eigenvalue lies up to about 43 times above 2^-14;
  the chain search's floor of valid 9x9 scores was lowered from 25 to 18 with
  the rule, and all 10 scores that the log-added sums withhold against the
  exact ones are within 1e-5.
- The singular case, regenerated (3,447 words, 100 scores), adds the four
  windows, six of the family and ten at the edge of the conditioning test
  (inside 0 to 13 units below its limit, outside 1 to 3 above), and moves the
  error-bound edge windows onto backgrounds that pass the conditioning test.
  On release 1.2.2's RTL (978334a) the locked testbench fails it at the four
  windows, scored valid with the words of the report, and at 17 later
  scores (``scripts/run_bench.sh --rtl DIR --only singular``, 21 failures)::

      BENCH FAIL: score 17 is c4153589f, expected e00000000 (case score 16)
      BENCH FAIL: score 18 is c4220b4de, expected e00000000 (case score 16)
      BENCH FAIL: score 19 is c40c87276, expected e00000000 (case score 16)
      BENCH FAIL: score 20 is c41b16d4a, expected e00000000 (case score 16)

  and on the repaired RTL it passes, with every other run of the bench.
- The solver unit bench compares each lane's ratio sum, column log and each
  finished column's sum with the model at 4, 7 and 9 lanes, and 25 hand
  mutants of the new logic are each killed by it (``make solver-mutants``, 27
  killed of 27 with the two earlier ones).

Layout
======

Each lane grew from 15,147 to 17,051 cells from synthesis, and the block
from 118,716 to 126,409. The placed design fills 67.6% of the core (65.9% in
release 1.2.2). Runs 1 to 5 stopped at global route; run 6 routed.

=====  ===============================================  =================================  ======================
Run    Change                                           Global route                       Timing (flow, extracted)
=====  ===============================================  =================================  ======================
1      exact column sums, schedule of release 1.2.2     3 edges over, line buffer's north  not reached
                                                        channel
2      log-added column sums, schedule with ordered L   2 edges over, lane 2               not reached
       (3,000 seeds, 76 operand sources)
3      middle column moved for equal lane room          2 edges over, line buffer's north  not reached
                                                        channel and lane 3
4      Metal4 and Metal5 reserves 0.05                  0; after repairs 2 edges, lane 0   not reached
5      Metal2 reserve 0.22 as well                      0; after repairs 4 edges, lanes    not reached
                                                        0 and 3
6      Metal2 0.25, Metal4 0.1, Metal5 0.05; schedule   0 and 0, 0 router violations       +0.366, +0.061 (fast)
       of 12,000 seeds (71 operand sources)
=====  ===============================================  =================================  ======================

In run 2 the west lanes filled 0.70 of their regions against the east lanes'
0.59, because the middle column sat halfway between the input and output
regions and the output region's corners give the east lanes more room; the
floorplan now moves the middle column 73 um east so that every lane region
is filled to 0.64. The line buffer's north channel, where the corridor
beside slot 1 meets it, went one track over in runs 1 and 3 and not with
Metal5's reserve at 0.05. The edges left in lanes 0 and 3 lay among the
register files' word nets at a capacity of 16 tracks, which neither reserve
changed, as in release 1.2's repair; there the schedule with fewer operand
sources routed them, and here the generator, run with 12,000 seeds, found
one with 28 registers and 71 operand sources (25, 20 and 26), against 76 with
3,000 seeds and 73 in release 1.2.2.

The ECO revision on the new base passes five more spares of the mark island
by: the router found no access point for the output of mux2 number 7 and the
inputs of inverters 5 and 6 and o21ai 6 (DRT-0073), and with o21ai 5, whose
input the base's wires walled in, the upper pass routed at_q[36] off its
Metal5 wire, which the frozen layers forbid (flow/eco_settings.tcl).

Sign-off
========

The first whole sign-off run of the base (``make signoff-run``, ``--record``)
failed its parasitics check on one net: reading the finished DEF, sign-off's
extraction left net1116 (rebuffer1116's output to six loads) in two pieces,
the driver's Metal2 wire apart from the rest, at every corner. The DEF's
wires join: four Metal2 wires meet at one pin's via, and the statement of
the driver's wire starts at that point before any other statement reaches
it. Routing the net again in the ECO stage gave the same wires and the same
split; the same DEF with that statement moved after the one that ends at
the point extracted whole. The finish stages now write each net's
statements in an order in which each starts where an earlier one reached
(flow/def_wire_order.py; 132,482 nets change order, none changes shape), and
``make readback-check`` extracts a finished DEF as sign-off does and fails on
a net whose pins do not all join (on the router's order it names net1116;
CI also sees it fail on a copy with one net's wires taken out). The layout's
cells and wires are those of run 6; the run was stopped.

The second whole run of the base ended, after 27 checks had passed, when the
machine's disk filled (scratch extractions of the readback experiments), and
the first whole run of the ECO revision, beside it and beside the extra
DRC rules' run, was stopped by the machine's memory limit after 11 minutes
(peak 14.4 GB). Both were run again.

The third whole run of the base (``make signoff-run``, with ``--record``,
in the working build, 1 h 30 min beside the ECO revision's run and the CI
trial) gave SIGNOFF PASS with 29 checks:

===========================  ===================================================
Figure                       Base
===========================  ===================================================
Verdict                      SIGNOFF PASS, 29 checks (not applicable: frozen,
                             rebuilt, levels, faults, record)
Setup, func, slow            +0.325 ns (lane 0, ``issue_q[11]`` to the
                             multiply-add's ``s1_special_sign``)
Hold, fast                   +0.074 ns
Power, typical, workload     97.78 mW (92.53 in release 1.2.2)
Cell area                    2.7450 mm2 (69.7% of the core in sign-off's count)
Static IR drop               0.098% on the worst rail
Mutants                      26 of 30 (2 proved equivalent, 2 set aside) and
                             17 of 20 control; survivors 11, 22, 23, 28, 90,
                             96 and 101
===========================  ===================================================

The kit's extra DRC rules (``signoff run signoff/rxd_drc_extra.toml --only
drc -j 2``) passed on the base's GDS: 3 of 3 items, 16,422 s (4 h 34 min, the
main deck beside the extra deck), 17.2 GB::

    PASS  drc          3 of 3 items passed, 16422 s
      gds/wires 0 shapes of the database are missing from the GDS
      gds/cells 0 cells differ between the GDS and the database
      deck ran 862 KLayout rules; markers in .../drc (0 violations)

That GDS was streamed from the finished DEF before the wiring statements were reordered; the layout's cells
and every net's wiring are the same in both DEFs (compared net by net), so
only the order of the GDS's elements differs. They were not run on the ECO
revision's GDS: two runs side by side with a whole sign-off run do not fit
the machine's memory, and a second run would have ended after this session.

Of the mutant survivors, 22, 23, 28 and control 96 lie in the new logic;
each is rebuilt as a hand mutant of the same fault in the same lane and
killed by the solver unit bench (``make solver-mutants``, 31 of 31). 11 is
the capture-gate mutant that the clock-gate bench kills, 90 is the proved
``port_valid_q``, and 101 is lane 3's ``current_q`` never reset, the listed
miss of the earlier draws (98 there).

The ECO revision's second whole run with ``--record`` (``signoff run
signoff/rxd_eco.toml -j 4 --record -D eco=... -D base=...`` in a copy of its
patched tree, reading the working build's layouts; 1 h 32 min) gave SIGNOFF
PASS with 29 checks (not applicable: lock, rebuilt, levels, faults, record):
frozen 12 of 12, setup +0.206 ns (``u_covariance.second_q[6]``, whose net the
ECO extends, to ``g_sum[7].g_product.sum_q[25]``), hold +0.074 ns (fast),
97.79 mW, cell area 2.7450 mm2, mutants 26 of 30 and 16 of 20 control with
survivors 1, 13, 15, 29, 95, 98, 101 and 105, the eight of release 1.2.1
under the same numbers. Its ECO rows replace release 1.2.2's in
``runs/signoff.csv``. Its clock report (``make eco-clock-report``) gives the
base's figures but a clk_core port register skew of 0.063 ns at slow.
