========================================================
Release 1.2.3 repair: the trace of the inverse factors
========================================================

Release 1.2.3's conditioning test bounded the smallest eigenvalue mu of the
computed factors' correlation matrix by 1 / ((sum of t[j]) * product of (1 +
a[j]^2)), evaluated in logarithms rounded upward. Each Schur step of that
bound takes the coupling column along the complement's weakest direction,
and the losses multiply over five steps. Across the edge of two materials
the six components correlate along the line between the two points, each 1
+ a[j]^2 is 1 to 5, and the bound fell to 2^-14.09 in a 9x9 window whose
exact smallest correlation eigenvalue is 2^-5.98 (and 2^-14.25 in a 7x7 one
at 2^-5.38). Both windows, and 11% to 73% of such windows that pass the
pivot and error-bound tests at noise levels of 8 to 3, were scored invalid
although the operation list gives them within 1.4e-7 of the exact value.

Repair
======

The trace of the inverse of a symmetric positive definite 6 x 6 matrix lies
between 1 / mu and 6 / mu, so its reciprocal is a lower bound of mu that is
never more than a factor of 6 below it. The lane forms the inverse of the
scaled unit lower factor L' = P * L * inverse(P), P = diag(2^-e[i]) with e[i]
half the exponent of A[i][i], in fixed point as the L words are written back,
and bounds mu >= (1 - norm(Rg))^2 / T, where T is the trace of the inverse
of the scaled matrix that the fixed-point inverse factors exactly and Rg the
scaled residual L' * X - I (specification, section Marks, subsection Error
bound). T is summed by rows in logarithms rounded upward and each row
divided by its scaled pivot. A background whose smallest correlation
eigenvalue is 2^-7.75 or more always passes (T below 2^11.8 against the
limit of 2^13.28); the chain, near-singular and amplified-chain windows of
the specification stay invalid, the amplified chains and the near-singular
windows by an L' out of its range.

The formats were chosen against the lane's room. The first form kept the
inverse in 10 fraction bits and L' in 17 (limit 445), with both contexts'
15 entries: a lane synthesized alone to 325,912 um2 against release 1.2.3's
267,935, and the block to 146,325 cells. Only acc[4][0] and acc[5][0] of the
next pixel meet this pixel's last job (L[5][4]), so 17 registers serve both
contexts, and 7 and 14 fraction bits (residual norm 0.107, scaled 0.214,
limit 425) keep a well-conditioned background 1.5 binary orders inside the
limit: 312,728 um2 a lane, 140,478 cells in the flow's synthesis (126,409 in
release 1.2.3), each lane 20,599 cells. The operation list and the schedule
are unchanged (117 operations, 28 registers, 25, 20 and 26 operand sources;
the generator no longer emits the last-L-of-a-column flag, and with the
same command it gives the same table). Every locked case's stream is
unchanged.

Tests
=====

- The model's tests (tests/model/test_solver.py) hold the two windows
  (valid, score words 0x4273338B and 0x42199D6B, within 2^-8), a search of
  their family (seed 41, 200 windows at each noise level 3, 5, 8 and 10 and
  size 9 and 7: 1,454 valid, 804 with a smallest correlation eigenvalue of
  2^-7.75 or more and a passing pivot and error-bound test, none of them
  marked, T at most 299, every valid score within 3.9e-5 of exact), 300
  matrices drawn with one, three or five eigenvalues at 2^-7.75 (all pass, T
  at most 330), an exact rebuild of the fixed-point inverse and its residual
  bound on every solved window, and the bound checked exactly against the
  factors' own matrix on 600 windows, from both sides. On release 1.2.3's
  solver the two windows and the family search fail (``self.assertFalse(
  result.condition_bad) AssertionError: True is not false``; in the family
  48 of the 804 well-conditioned windows were marked).
- The singular case of the testbench (regenerated, 3,579 words, 102 scores)
  holds the two windows as strips that expect valid scores. The locked
  testbench fails it on release 1.2.3's RTL (d56b5a6): ``BENCH FAIL: score
  13 is e00000000, expected d4273338b``; it passes on the repaired RTL.
- The solver unit bench compares each lane's inverse entries, row sums,
  pivot logs, trace sum and range flag with the model at 4, 7 and 9 lanes,
  and checks the job queue and that every row joins the trace before the
  score leaves.

Layout
======

Run 1 to 10 in this build; the stages after synthesis take about 5 minutes
at 8 threads.

=====  ===============================================  ==========================================
Run    Change                                           Result
=====  ===============================================  ==========================================
1      10 and 17 fraction bits, two contexts of 15      floorplan stopped: the covariance former's
       entries                                          region 0.92 full (centre density)
2      17 shared registers, 7 and 14 fraction bits      floorplan stopped at 0.90
3      the covariance former keeps 0.81; lanes 0.75     53 horizontal edges over (71 tracks) in
                                                        the band between rows N1 and N2, at the
                                                        corridor's mouth
4      soft blockage over that mouth                    1 vertical edge at the corridor's foot by
                                                        slot 7's corner (6 tracks)
5      Metal4 reserve 0.05                              first global route clean; after repairs
                                                        3 vertical edges in lane 2, one track
                                                        over on Metal4
6      covariance former at 0.85 (lanes 0.73)           3 edges at the first global route
7      routability-driven placement as well             725 edges; dropped
8      back to run 5                                    as run 5
9      100 full rounds at the last global route         as run 5; dropped
10     Metal4 reserve 0                                 0 and 0, 0 router violations; flow setup
                                                        +0.189 ns, hold +0.071 ns (fast)
=====  ===============================================  ==========================================

The mouth above N2 is the band that rows N1 and N2 share for their slices
(N2 is mirrored, pins up); the blockages of the other corridor mouths
already kept theirs clear. The placed design fills 71.0% of the core after
placement repair (67.6% in release 1.2.3), which stays open in
``signoff/pending``.

The ECO revision on the new base needed no change of its settings: make
eco-check passes (0 cells moved, resized, removed or added; 144 spares used),
make eco-masks finds Via1 to Metal4 alone different (6 of 34 layers), make
eco-equiv proves the netlist equal to the ECO RTL, and make
eco-readback-check reads every net joined. No ECO of the base was made, so
no ECO or metal-only script stays behind.

Sign-off
========

The base's whole sign-off run with ``--record`` in the working build (1 h 30
min, beside the ECO revision's): SIGNOFF PASS, 29 checks. Setup +0.227 ns
(lane 3, ``issue_q[16]`` through the operand selects to the multiply-add's
``s1_nan``), hold +0.078 ns (fast), 104.01 mW (the clock network 59.96 mW,
5.21 mW more than in release 1.2.3), cell area 2.9905 mm2, static IR drop
0.090%, mutants 27 of 30 and 15 of 20 in control logic (survivors in the
mutant record). The kit's extra DRC rules were not run.

The ECO revision's whole run with ``--record`` in a copy of its patched
tree, reading the working build's layouts: SIGNOFF PASS, 30 checks (the lock
2 of 2), frozen 12 of 12, setup +0.206 ns, hold +0.078 ns (fast), 104.03 mW,
mutants 26 of 30 and 16 of 20 with the eight survivors of release 1.2.1.
Its figures and the base's are in ``runs/release-1.2.4-figures.rst`` and
``runs/signoff.csv``; the base's power breakdown is
``runs/power/base-1.2.4.rpt``.

On the base, ``make rc-spread`` finds no slack turning negative at 0.83 and
1.17 times the resistance (largest losses 11.7 ps of func setup at fast and
16.8 ps of hold at fast), ``make views-check`` and ``make views-rc-check``
pass, and ``make clock-report`` gives an insertion delay of 2.748 ns at slow
against the limit of 3.0 ns.
