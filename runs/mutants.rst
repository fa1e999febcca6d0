==========================
First mutant draw
==========================

Sign-off drew mutants for the first time once every bench run passed
(``signoff run signoff/rxd.toml --only mutants -j 6``, on the RTL of commit
91c3742, 407 s). The bench caught 29 of the 30 mutants drawn over all modules
(one more was proved equivalent), and 16 of the 20 drawn in control logic,
against bars of 85% and 70%.

Survivors
=========

============================================================  ==========================================
Mutant                                                        Why the bench misses it
============================================================  ==========================================
``u_lane.fma_result[23]`` stuck at 0 in the q test            Only a q whose exponent field is odd and
(``fma_result[30:23] >= 8'd147``)                             exactly at the 2^20 boundary shows it; the
                                                              singular cases give q far above the limit
``u_input.port_valid_q`` never reset                          The push also needs ``ready_last_q``, which
                                                              is reset, so the first word after reset is
                                                              never taken from the capture flop
``u_input.ready_last_q`` never reset                          The mirror case: ``port_valid_q`` is reset
``u_lane.current_q`` never reset (lane 3)                     The context select is rewritten by the first
                                                              load after reset, before any result leaves
``u_write_flush.release_q``, ``!peer_acknowledge`` stuck at   A stale acknowledge after a reset in the
1                                                             release state is needed, which no run makes
============================================================  ==========================================

The two reset mutants of the input unit change nothing that the ports can
show: the synchronized reset covers at least two clk_core edges, during which
``ready_last_q`` loads the reset ``ready_q``, and ``port_valid_q`` is read only
through it. The lane's context select is only used relative to itself, and
both contexts' side bits are reset. They differ only with test_mode high,
which bypasses the reset synchronizers.

The other two got tests. The singular run now repeats the windows whose q
lies just inside and just outside 2^20 in every lane, and reset_core checks
that pix_ready stays low for the fewest edges that the flush takes after
rst_core_n. The same draw then gave 30 of 30 caught overall (one proved
equivalent) and 17 of 20 in control logic, on the testbench of commit
e6878e2.

Coverage over all runs (``--only coverage``) is 98.85% of lines (687 of 695)
and 96.91% of branches (251 of 259). Two exclusions with their reasons stand
in the sign-off configuration. Two reachable gaps are left without one: the
true sign of a linear column-sum difference that overflows, which needs a
generated strip with -512 and +511 in alternate window widths, and the
multiply-add's NaN, infinity and overflow paths, which only an overflowing q
would reach.

==========================
Second mutant draw
==========================

Sign-off drew the mutants again on the working tree of 2026-12-24, with the
bench of release 1.0 unchanged: ``signoff run signoff/rxd.toml --only mutants
-j 2 --out build/mut/base`` for the base (706 s), and ``signoff run
signoff/rxd_eco.toml --only mutants -j 3 --out build/mut/eco/mutants0`` in
the ECO revision's copy, made by ``make eco-tree ECO_DIR=build/mut/eco``
(201 s). All 51 change texts of the base draw are those of the first draw, so
the numbers name the same mutants, and the ECO draw's survivors are the eight
of the ECO run record.

==========  ======================  ======================  ======================
Revision    All modules             Control logic           Survivors
==========  ======================  ======================  ======================
Base        30 of 30 (1 proved      17 of 20                90, 98, 109
            equivalent)
ECO         27 of 30                15 of 20                9, 10, 13, 99, 101,
                                                            104, 107, 109
==========  ======================  ======================  ======================

The figures are those of the first draws: the bench is unchanged, because
tracing each survivor's readers in the RTL showed no bench case at the
signed-off size of 4 lanes that a survivor would fail. Five change no output
that is read, which a proof now shows, one is caught by a run at 7 lanes,
and five stay listed misses.

==========================================  ========================  ==========================================
Mutant                                      Outcome                   Reason
==========================================  ========================  ==========================================
Base 90, ``u_input.port_valid_q`` never     proved: no output of the  push is its only reader, and
reset                                       input unit changes        ``ready_last_q`` is low in every cycle in
                                                                      which it can differ (during a reset and
                                                                      up to the first edge after it, which
                                                                      loads the reset ``ready_q``)
Base 109, ``u_input.ready_last_q`` never    proved, as for 90         the mirror case: ``port_valid_q`` is low
reset                                                                 whenever it can differ
Base 98, lane 3 ``current_q`` never reset   listed miss               The two contexts of a lane are alike and
                                                                      all their side bits are reset, so the
                                                                      lane runs as the clean one with its
                                                                      contexts swapped. A lockstep miter cannot
                                                                      state that; a proof under the swap was
                                                                      not written
ECO 9 and 99, ``enable_q`` of cs3 and cs1;  listed miss               In function mode the reset lasts two
ECO 109, ``addend_load_q`` of cs7, never                              clk_core edges after the synchronizer,
reset                                                                 and their inputs come from the reset
                                                                      token timing, so they end a reset low.
                                                                      Between a reset's assertion and its first
                                                                      edge they may give one more macro read or
                                                                      addend load, which is overwritten before
                                                                      use. The proof needs the column sums with
                                                                      a model of the macros; sign-off's own,
                                                                      with the macros cut and test_mode free,
                                                                      finds a difference
ECO 10, scan enable inverted at the         caught at 7 lanes,        The gate is always open, so the
background clock gate's test pin            survives the draw         background reloads in each of the nine
                                                                      load cycles. At 4 lanes its inputs hold
                                                                      for those cycles (a step is 30 cycles);
                                                                      at 7 lanes the step is 18 and the
                                                                      bubble run fails at score 33. Sign-off
                                                                      runs the bench at 4 lanes only
ECO 13, cs8 ``address_q[2]`` inverted       listed miss               Every read, write and re-read of cs8
                                                                      moves alike, and every column word is
                                                                      written before it is read (the first row
                                                                      of a strip reads zero). Not proved: it
                                                                      needs a model of the macro, and
                                                                      sign-off's analysis did not set it aside
ECO 101, ``mark_q`` stuck at 1 on its hold  proved: the flags match   The lanes read the four load flags only
path; 104 and 107, hold paths of            at every load's first     at a load's first word, two registers
``load_last_row_q`` and                     word                      after the covariance former, and the
``load_first_strip_q``                                                mutated register reaches no other output
==========================================  ========================  ==========================================

The proofs
==========

``make mutant-proofs`` (include ``tests/mutants/mutant_proofs.mk``) writes
each mutant as a sed script on its module, puts the clean and the mutated
module side by side in a miter and proves it with SymbiYosys: k-induction of
depth 8 with Yices, the clocks and asynchronous resets modelled edge by edge,
from a start of zeros and with every reset a free input. The input unit's
miter compares every output in every cycle, so its proofs cover resets of any
length, also the edge-less reset that test_mode allows. The covariance
former's miter holds scan_en low, models the kit's clock gate as a latch and
an AND (``tests/mutants/clock_gate_cell.sv``), compares the mutated flag at
each load's first word and the other flags, load_valid, load_index and
load_lane in every cycle. A Yosys cone check shows that the mutated register
reaches no output but its own flag, which is why load_data is left out. Both
miters also assert that the registers the mutant leaves alone match, which
lets the induction close.

Each miter has a control mutant that the ports do see, and it must end in
FAIL with a trace. ``skid_count_q`` without its reset changes pix_ready at
step 13, and ``load_first_strip_q`` loading the last-row bit changes the
flag of a load's first word at step 87 (bounded check of 120 steps). The cone
check fails on ``third_q``, which reaches other outputs.

==========================================  ===================  ========
Proof                                       Result               Time
==========================================  ===================  ========
input unit, 90 (port_valid)                 PASS                 1.7 s
input unit, 109 (ready_last)                PASS                 1.6 s
input unit, control (skid_count)            FAIL at step 13      1.3 s
covariance former, 101 (mark_hold)          PASS, cone check     1.7 s
covariance former, 104 (last_row_hold)      PASS, cone check     1.8 s
covariance former, 107 (first_strip_hold)   PASS, cone check     1.9 s
covariance former, control                  FAIL at step 87      50 s
==========================================  ===================  ========

The whole target took 51 s on three threads (60 s in an earlier run). An
earlier input-unit miter without the state assertions was proved for 90 by property-directed
reachability alone, in 1,224 s. ``make mutant-lanes-background`` runs the
bubble run on a 7-lane copy of the ECO RTL, which passes, and on the same
copy with ECO 10, which fails (100 s). Not checked: that the solver and the
lanes read the load flags only at a load's first word is taken from their RTL
and not proved, and base 98 and ECO 9, 13, 99 and 109 have neither a proof
nor a test.

=======================================
Draw on the RTL of the error-bound test
=======================================

The whole sign-off runs of the repaired revisions drew the mutants again
(run record "Release 1.2.1 repair: the error-bound test"). The base caught 28
of 30 over all modules (2 set aside by rule, 1 proved equivalent) and 18 of
20 in control logic; the ECO revision 26 of 30 and 16 of 20.

==========  =====================================  ==========================================
Revision    Survivor                               Outcome
==========  =====================================  ==========================================
Base        11, cs1's capture gate stuck open      killed by the clock-gate bench (the same
                                                   change text as 10 of the draw before)
Base        23, lane 0, bit 4 of the selected      killed by the solver unit bench at its
            diagonal word stuck at 1 when A[4][4]  first load, which reads lane 0's
            is selected                            error-bound sum (``make solver-mutants``:
                                                   "sum 6184 present 1 score log 4149,
                                                   expected 6182 1 4149"); no case at the
                                                   ports turns that bit on in lane 0
Base        90 and 98 (control)                    as before: 90 proved, 98 listed
ECO         1, 13, 15, 29, 95, 98, 101, 105        the eight of release 1.2.1 under the same
                                                   numbers, handled as there
==========  =====================================  ==========================================

Release 1.2.3
=============

The whole sign-off run of the base with the conditioning test drew the
mutants again (run record "Release 1.2.2 repair: the conditioning test"); the
CI trial's ``--only mutants`` run of the same tree drew the same survivors.
The base caught 26 of 30 over all modules (2 set aside by rule, 2 proved
equivalent) and 17 of 20 in control logic.

==========  =====================================  ==========================================
Revision    Survivor                               Outcome
==========  =====================================  ==========================================
Base        11, cs1's capture gate stuck open      killed by the clock-gate bench, as before
Base        22, lane 2's diagonal half not loaded  killed by the solver unit bench
            at x and pivot write-backs             (``base_22_diagonal_half_enable.sed``:
                                                   "sum 6035 present 1 score log 4119,
                                                   expected 6166 1 4119")
Base        23, bit 3 of lane 1's column log       killed by the solver unit bench
            stuck at 1 where the next is formed    (``base_23_column_log_bit.sed``: column
                                                   log 655, expected 631)
Base        28, lane 3's column-presence context   killed by the solver unit bench
            stuck at 1                             (``base_28_present_context.sed``: column
                                                   log 428, expected 635)
Base        96 (control), a finished column taken  killed by the solver unit bench
            as having a term in lane 0             (``control_96_done_present.sed``: column
                                                   log 270, expected 0), through its
                                                   whitebox read of the column log
Base        90 and 101 (control)                   90 proved as before; 101 is lane 3's
                                                   ``current_q`` never reset, the listed
                                                   miss of the earlier draws (98 there)
==========  =====================================  ==========================================

The ECO revision's whole run on the new base caught 26 of 30 and 16 of 20
in control logic; its survivors are 1, 13, 15, 29, 95, 98, 101 and 105, the
eight of release 1.2.1 under the same numbers, handled as there.

Release 1.2.4
=============

The whole sign-off run of the base with the trace-based conditioning test
drew the mutants again (run record "Release 1.2.3 repair: the trace of the
inverse factors"). The base caught 27 of 30 over all modules (2 set aside by
rule, 6 and 27; 1 proved equivalent) and 15 of 20 in control logic (1
proved equivalent). The solver unit bench's scripts for the survivors of
release 1.2.3's draw whose logic is gone (``base_23_column_log_bit``,
``base_28_present_context``, ``control_96_done_present``) were deleted with
it; they run at commit d56b5a6.

==========  =====================================  ==========================================
Revision    Survivor                               Outcome
==========  =====================================  ==========================================
Base        11, cs1's capture gate stuck open      killed by the clock-gate bench, as before
Base        26, lane 3's second job slot, row      not killed: only L[5][3] (row 5, bit 1
            bit 1 stuck at 0                       clear) ever waits in that slot under the
                                                   schedule, 505, 513 and 523 times at 4, 7
                                                   and 9 lanes in an instrumented bench run;
                                                   listed with that reason
                                                   (``equivalent/base_26_job_slot_row_bit``)
Base        28, bit 9 of lane 3's inverse          killed by the solver unit bench
            register 14 stuck at 1                 (``base_28_inverse_register_14_bit.sed``:
                                                   "acc entry 14 523, expected 11"); register
                                                   14 holds acc[5][4], which no step reads
                                                   and whose term the row sum takes from the
                                                   update stage, so no output shows it: a
                                                   register the design keeps to no use
Base        90 (control), lane 0's inverse         killed by the solver unit bench
            register 6 never clocked               (``base_90_inverse_6_enable.sed``: "acc
                                                   entry 6 0, expected 6")
Base        91 (control), ``port_valid_q`` never   proved to change no output (``make
            reset                                  mutant-proofs``), as survivor 90 of the
                                                   earlier draws
Base        94 (control), lane 0's                 killed by the solver unit bench's check
            ``pivot_ready_q[0]`` inverted          that a row joins the trace sum in the
                                                   cycle after its row and pivot are in
                                                   (``base_94_pivot_ready_inverted.sed``:
                                                   "rows joined after the cycle that follows
                                                   their row and pivot 2, expected 0"); its
                                                   values stay the model's
Base        99 (control), lane 3's                 the listed miss of the earlier draws (98
            ``current_q`` never reset              and 101 there)
Base        104 (control), bit 2 of lane 3's       killed by the solver unit bench
            job step inverted in its increment     (``base_104_job_step_bit.sed``: "operands
                                                   of acc not final or overwritten 4,
                                                   expected 0")
==========  =====================================  ==========================================

The ECO revision's whole run on the new base caught 26 of 30 and 16 of 20
in control logic; its survivors are 1, 13, 15, 29, 95, 98, 101 and 105, the
eight of release 1.2.1 under the same numbers, handled as there.
