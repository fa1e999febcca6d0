======================================================
Release 1.2 repair: conditioning mark and FIFO entries
======================================================

Two design faults of release 1.2 were repaired in the RTL, the reference
model and the specification, and the block was laid out once more for both
revisions. The conditioning mark bounded the product q of the six
diagonal-to-pivot ratios at 2^20. That product multiplies every weak
direction of the background together, so it withheld windows across the
edge of two materials that FP32 solves to about 2e-6 (q of 1.6e8 and
5.6e8, every ratio below 123), and let two near-singular windows through
whose computed q fell just under 2^20 while their scores were 19% and 21%
low. The FIFO's entry gates were enabled by a decode of asynchronously reset
flops on different branches of the reset tree, so an assertion of rst_core_n
just before an edge could write one entry's word into an entry that clk_mem
was about to read.

Repairs
=======

Each ratio t[j] = A[j][j] * r[j] is now checked as it is written back,
against 2^13; the five products that formed q are gone, and the operation
list has 113 operations in 120 slots. The schedule was generated again.
The model's exact-arithmetic tests saw score errors of up to
4.75 * t * 2^-24 where one weak direction dominates, so a valid score is
within 2^-8 of the exact value with a factor of 1.7 in hand. The singular
case of the testbench, regenerated, holds the four windows of the report,
both exactly singular backgrounds, and each of t[1] to t[5] just inside and
just outside the bound. On the RTL of release 1.2 the locked testbench
fails it::

    BENCH FAIL: score 7 is c458b0a7f, expected e00000000 (case score 6)
    BENCH FAIL: score 8 is c46be6e91, expected e00000000 (case score 6)

and passes it on the repaired RTL. The test does not see a background whose
components form a chain of partly cancelling combinations (a Kahan
matrix): the model's tests hold one with every ratio below 1,363 and a
valid score 3.1% from the exact value (specification, section Marks).

The FIFO accept now sets one flop of a one-hot entry enable, reset to zero,
and stages the word; the entry takes the staged word at the next edge
through a gate driven straight from its flop, and the Gray write pointer
passes the entry at that edge. The FIFO unit bench forces the write pointer
low 0.3 ns before the edge that accepts entry 3's word, with entry 2 unread
and about to be read. On the RTL of release 1.2::

    ERROR 64989000: pointer reset early (bit 0, reset 0.05 ns after the edge): the word offered for entry 2 is 03f50037e, not entry 2's own word 03f50037d

and on the repaired RTL every variant passes ("entry 2 offered its own
word").

Layout
======

=====  ===========================================  ==================================  ============================
Run    Change                                       Global route                        Timing (flow, extracted)
=====  ===========================================  ==================================  ============================
1      new schedule (600 seeds, 61 sources)         stopped: 1 edge one track over      not reached
2      markers cleared before each route            0 and 0                             setup +0.026, hold +0.099
3      hold repair keeps 0.3 ns of setup            0 and 0                             setup +0.349, hold +0.100
4      FIFO's entry enables                         4 edges over (first route)          not reached
5      Metal4 reserve 0.05 in place of 0.1          3 edges over                        not reached
6      routability-driven global placement          869 tracks over                     not reached
7      schedule of 3,000 seeds, 57 sources          0 and 0                             setup +0.443, hold +0.098
=====  ===========================================  ==================================  ============================

Builds of the repaired RTL at every lane count from 3 to 10 take one pixel
every 40, 30, 24, 20, 18, 15, 14 and 12 cycles on the workload
(``scripts/lanes_bench.sh``), which is ceil(120 / LANES) at each.

Run 1 stopped after the repair's route with one horizontal edge one track
over beside the line buffer's slots 6 and 7. The route after the antenna diodes
had found no edge over, but the router keeps a route's congestion markers in
the database and wrote the old marker into the new report. Each route now
starts with the markers cleared, and the route after the diodes routes every
net again.

In run 2 the worst path met by +0.026 ns on the flow's extraction and by
+0.038 ns in sign-off's slack check (``signoff run --only
slack,electrical``). The hold repair at global route had put a 0.68 ns delay
cell (dlygate4sd3) on the output of a column-sum capture flop
(``u_column_sum.u_cs[5].u_slice.capture_q[4]``) for its scan path, where it
also delayed the adder path to ``sum_q[27]``::

    u_column_sum.u_cs[5].u_slice.capture_q[4]$_DFF_P_/Q (sg13g2_sdfrbpq_1)    0.342   3.074
    hold35187/X (sg13g2_dlygate4sd3_1)                                         0.678   3.751
    ...
    u_column_sum.u_cs[5].u_slice.sum_q[27]$_DFF_P_/D                                    8.704
                                                                              0.038   slack (MET)

With a setup margin of 0.3 ns for that repair, sign-off's slack check read
+0.236 ns setup and +0.065 ns hold (run 3).

With the FIFO's entry enables (run 4) the first global route left three or
four vertical Metal4 edges one track over, with physical tracks free, in
lanes 1 and 2 among the register files' word nets; the lanes fill 0.73 of
their regions. A smaller Metal4 reserve left the capacity at those edges
unchanged (16 tracks), and routability-driven placement spread the cells
against the regions and made it far worse; both were dropped. The nets there
feed the lanes' operand selects, so the schedule generator was run with
3,000 seeds in place of 600. Its best schedule keeps 31 registers a context
and needs 20, 11 and 26 operand sources (23, 12 and 26 before), and each lane
has 1.5% less cell area. Run 7 routed with no edge over at either global
route and 0 router violations.

The ECO revision on the new base needed two more spares passed by: the
router found no access point for the output of ``spare_mark_mux2_1_0`` and
the input of ``spare_column_buf_8_4`` (DRT-0073). It then routed to GDS
with 144 spares, none added, moved, resized or removed, and 6 of 34 GDS
layers (Via1 to Metal4) different from the base.

Sign-off
========

Whole sign-off runs of both layouts with ``--record`` in the working build
(``make signoff-run``, and ``signoff run signoff/rxd_eco.toml -j 4
--record`` in the ECO revision's patched copy), side by side:

===========================  ==========================  ==========================
Figure                       Base                        ECO revision
===========================  ==========================  ==========================
verdict                      SIGNOFF PASS, 29 checks     SIGNOFF PASS, 29 checks
setup, slow (ns)             +0.153                      +0.086
hold, fast (ns)              +0.035                      +0.038
power, typical (mW)          82.71                       82.73
cell area (mm2)              2.5202                      2.5202
wire length (m)              9.175                       9.194
static IR drop, VDD / VSS    0.092% / 0.097%             0.092% / 0.097%
mutants, all / control       29 of 30, 17 of 20          26 of 30, 16 of 20
lines / branches             99.18% / 98.09%             99.21% / 98.23%
wall time, peak memory       1 h 32 min, 10.8 GB         1 h 26 min, 14.3 GB
===========================  ==========================  ==========================

The base's worst setup path runs on the column bus from
``u_column_sum.u_cs[0].u_slice.select_q`` to ``u_covariance.chunk_q[29]``,
the path that the flow's extraction reads most optimistically (the flow
gave +0.443 ns). The ECO revision's runs from ``u_covariance.second_q[6]``,
whose net the ECO extends to the flag window (49.8 fF, a slew of 0.33 ns at
its output), to an outer-product sum; in the base the same path has
+0.299 ns. The two runs went side by side on four threads each.

The mutant draw of the base numbers its survivors anew: 10 is the capture
gate of cs1 held open, which the clock-gate bench kills (it was 11), and
the control survivors are 90 (``port_valid_q`` never reset), 98
(``current_q`` of lane 3 never reset, it was 99) and 110 (``ready_last_q``
never reset). ``make mutant-proofs`` proves that 90 and 110 change no
output; 98 stays listed with its reason (``tests/unit/gating/README.rst``).
The ECO revision's survivors are those of release 1.2.

The base's power is 0.62 mW above release 1.2's (``runs/power/base-1.2.1.rpt``
against ``runs/power/base-1.2.rpt``). The FIFO draws 1.85 mW (1.48 mW)
with its 68 new flops, of which the 32 entry enables run on the
free-running clock; the clock network as a whole draws 39.85 mW (39.46) and
the combinational logic 19.79 mW (19.92), with 3,099 hold cells in place
of 4,750.

Not run on these layouts: the kit's extra DRC rules (started on the base's
GDS at the end of this work, see below), and the view checks' comparison of
the Liberty models at more than one input slew and load.

Release run
===========

``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of 2200835, with
an empty home and build folder and the lock beside it, rebuilt both
revisions to GDS and ran in 3 h 14 min 36 s (peak 13.4 GB, beside the
kit's extra DRC rules on the working build's base). It gave SIGNOFF PASS
with 30 checks for the base (the lock 3 of 3, the record 17 of 17) and for
the ECO revision (frozen 12 of 12, the record 17 of 17), and every project
check and both revisions' view checks passed (make's exit status 0). Both
``final.def`` files are byte for byte the working build's.

The kit's extra DRC rules ran once on the base's GDS of the working build,
whose layout the release run rebuilt byte for byte (``signoff run
signoff/rxd_drc_extra.toml --only drc -j 2 -D layout=build/rxd``): drc
PASS, the deck's 862 rules with no marker, 0 shapes missing from the GDS,
in 3 h 42 min (16.1 GB). They were not run on the ECO revision's GDS.
