================================
CI from a clean clone
================================

``.ci/run`` ran on a fresh clone of commit 78fc393 with an empty HOME, on six
cores (``taskset``), and passed in about 20 minutes. The clone has no
locked folder beside it, so sign-off's lock check printed N/A there. The
lines below are sign-off's own, shortened at the end.

Bench, mutants and design::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        12 of 12 items passed, 44 s
    PASS  mutants      2 of 2 items passed, 530 s
    figures: bench_cycles_per_pixel=30
    SIGNOFF PARTIAL rxd (not signed off): 3 passed; not applicable: lock; ...

Early constraint check on the placed DEF::

    PASS  exceptions   3 of 3 items passed, 315 s
    PASS  constrained  26 of 26 items passed, 316 s
    PASS  sdc          33 of 33 items passed, 317 s
    figures: timed_endpoints=1.3931e+05 exceptions=16 excepted_endpoints=150 max_delays_ns=20.667
    SIGNOFF PARTIAL rxd (not signed off): 3 passed; not applicable: lock, placement; ...

The project's own steps in the same run: the placed netlist was proved equal
to the RTL, the floorplan check passed 7 of 7 items, all eight scan chains
shifted clean, the four-state run saw no unknown control output (36 of 36
scores), and the 7-lane build passed the bubble run and the workload at
18.000 cycles a pixel.

Not run in CI: the clock tree, routing, finishing and the whole sign-off,
because global routing still overflows (see "Clock tree and global
routing").

Trials with both revisions
==========================

``.ci/run`` ran from fresh clones with an empty home folder, beside whole
sign-off runs of the two revisions:

==========  ============  ========  ==============================================
Commit      Result        Time      Note
==========  ============  ========  ==============================================
52e22e3     fail          1,164 s   the ECO bench's lock-only run judged nothing
                                    in a clean checkout and failed; everything
                                    else passed
326a290     pass          1,199 s   the whole flow of both revisions, their
                                    checks and equivalence
14a7645     pass          1,084 s   the same, after the timing procedure was
                                    shared by three stages
aecf03c     pass          1,941 s   release 1.2's first layouts, with the power
                                    recovery's RTL and the two equivalence jobs
5e186f3     fail          stopped   the layout with release 1.1's pins: the
                                    spare check's chain tracer stopped at 8
                                    buffers and read chain 4 as ending after
                                    153 flops (the scan shift simulation
                                    passed it); stopped after that finding
27688e4     pass          1,655 s   the tracer fixed; the clock-gate benches,
                                    the pin check and its fault included, beside
                                    the fresh-clone release run of the same commit
2200835     pass          2,888 s   release 1.2.1's repair with the FIFO unit
                                    bench, beside the fresh-clone release run,
                                    the extra DRC rules on the base and the
                                    views of both revisions on the same machine
a1bca13     pass          2,666 s   release 1.2.2's error-bound test with the
                                    solver unit bench and its mutant run, beside
                                    the whole sign-off runs of both revisions
e382183     pass          2,686 s   the ECO's capture flops beside cs9's pins,
                                    beside the revisions' project checks
6b81feb     no verdict    2,881 s   release 1.2.3's conditioning test; ended in
                                    the ECO's steps when the machine's disk
                                    filled (scratch extractions beside it), no
                                    step had failed on its own before that
45a1a4b     pass          3,864 s   release 1.2.3's conditioning test with the
                                    DEF readback check and its fault, beside
                                    the whole sign-off runs of both revisions;
                                    both revisions' final.def byte for byte
                                    the working build's
e1c5634     pass          3,978 s   release 1.2.4's trace conditioning test, its
                                    solver bench and 58 mutant scripts, after
                                    both revisions' whole sign-off runs; both
                                    revisions' final.def byte for byte the
                                    working build's
c632859     pass          4,290 s   the same with the solver bench's join
                                    timing check and sign-off's survivors
                                    (62 of 62 solver mutants killed); both
                                    revisions' final.def byte for byte the
                                    working build's
==========  ============  ========  ==============================================

CI now takes about an hour, twice the 30 minutes that it aims at, with the
flow to GDS, the ECO stage, both benches, the solver unit bench's mutant
run and sign-off's mutant draw. A first start of the e1c5634 trial, with
PDK_ROOT passed into its environment, was stopped by hand at once and the
trial started again with the environment of the earlier trials.
