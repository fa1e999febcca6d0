===========================================
ECO revision: window bad-pixel rejection
===========================================

These runs took the ECO revision from its RTL patch to a routed, filled
layout on the frozen base's routed database and through its own whole
sign-off. The base is the layout of c061362, which every later commit
rebuilds unchanged; the ECO stage starts from its ``eco.odb`` (routed and
repaired, before fill) and the ``[frozen]`` table compares with its
``eco.def``.

The change
==========

``eco/rtl.patch`` adds two modules. ``rxd_flag_column`` beside the cs9
slice keeps the per-column flagged count in the 256x16 macro's spare bits
[15:12], and ``rxd_flag_window`` beside ``mark_q`` keeps the 7-bit box
count and ORs its "above zero" into ``mark_q``'s input. Each module,
synthesized alone, came to 52 and 61 cells with 11 and 8 flops (113 cells,
19 flops, about 1,910 um2 before the scan swap). The ECO testbench (every
base run with the ECO's expected scores, plus seven directed flag cases)
passes 10 of 10 runs on the patched RTL and fails on the base RTL, as it
must (``flags``: score 2 is d4038253b, expected e00000000).

Runs of the ECO stage
=====================

=========================================  ===============================  ====================================
Run                                        Result                           Next
=========================================  ===============================  ====================================
Insert map with ``flag_take`` on           layout checks pass, 0 base       the map named the wrong register:
``at_q[37]`` (5e783d0's first map)         cells moved; sign-off equiv      ``window_flag_q``'s enable is
                                           fails on ``window_flag_q``;      ``at_q[36]`` in the whole ECO
                                           project check no answer          synthesis
                                           (exit 2, 531 s)
Map on ``at_q[36]`` (5e783d0)              sign-off equiv 6 of 6, frozen    whole sign-off
                                           4 of 4; project check
                                           EQUIVALENT in 63 s
Whole sign-off of 5e783d0's layout         electrical 10 of 28: slew 2.15   repair slew, load and fanout on
                                           ns on the macro's A_DIN[13]      the new cells' nets; the run was
                                           (at most 0.595 ns), fanout 10    stopped after power (20 checks
                                           and 9 on two base registers;     passed) to free memory for the
                                           drc, lvs, rtl, frozen, equiv,    next
                                           slack and routing pass
``repair_design`` on the new nets          14 buffers in 8 nets; sign-off   whole sign-off
(16d54c2)                                  electrical 28 of 28, slack
                                           63 of 63
=========================================  ===============================  ====================================

The new count register stands in the reserve about 190 um from the macro's
pins, and it drove the long wires to A_DIN[12] to A_DIN[15] with no
buffer. Two base registers (``u_column_sum.u_cs[9].u_slice.addend_load_q``
and ``u_covariance.second_q[7]``) took new loads past sign-off's fanout
limit of 8. The stage's repair had been setup and hold only. It now runs
``repair_design`` first, with every base net held, so that only the new
cells' nets get buffers.

Layout of 16d54c2
=================

==================================  =============================================
Figure                              Value
==================================  =============================================
Cells added                         128: 113 of the modules (19 flops), 14
                                    repair buffers, 1 antenna diode (sign-off's
                                    frozen check counts 127)
Base cells moved / resized          0 / 0 (at most 200)
Base cells removed                  4 tie-low cells of cs9's spare data bits
Scan chains                         2,753 2,753 2,761 2,763 2,752 2,752 2,752
                                    2,752 flops (spread 0.4%)
Clock                               19 new flops on existing leaves, 4,489 clock
                                    cells as in the base, insertion 2.558 ns
Setup / hold (flow extraction)      +0.127 ns / +0.155 ns slow, +0.099 ns fast
Router violations, wiring faults    0, 0
Project equivalence (ECO RTL)       EQUIVALENT, 63 s
==================================  =============================================

Whole sign-off of 16d54c2's layout
==================================

Run from the patched copy (``cd build/eco/tree && signoff run
signoff/rxd_eco.toml -j 4 --record``) on a snapshot of the ECO build, 3,645 s,
beside the base's release run for most of its length::

    PASS  frozen       4 of 4 items passed, 795 s
    PASS  electrical   28 of 28 items passed, 830 s
    PASS  slack        63 of 63 items passed, 836 s
    PASS  equiv        6 of 6 items passed, 978 s
    PASS  lvs          11 of 11 items passed, 1667 s
    PASS  drc          3 of 3 items passed, 2600 s
    PASS  ir           2 of 2 items passed, 3118 s
    PASS  gatesim      20 of 20 items passed, 3595 s
    PASS  mutants      13 of 13 items passed, 3645 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS rxd_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

=================================  =====================  =====================
Figure (sign-off)                  Base (42704d1)         ECO (16d54c2)
=================================  =====================  =====================
Setup slack, func slow             +0.363 ns              +0.363 ns
Hold slack, fast                   +0.079 ns              +0.078 ns
Placed cells                       135,177                135,301
Registers                          22,019                 22,038
Cells added / removed / moved      -                      127 / 4 / 0
Cells resized, nets rerouted       -                      0, 182
Power (workload, typical)          126.1 mW               126.4 mW
Static IR drop, VDD / VSS          0.10% / 0.07%          0.10% / 0.07%
Mutants caught, all / control      30 of 30, 17 of 20     27 of 30, 15 of 20
Lines / branches covered           99.1% / 98.0%          99.2% / 98.2%
=================================  =====================  =====================

The ECO's mutants fall only in the modules that it changes or adds. Eight
survive, none of them in the two new modules: ``enable_q`` and
``addend_load_q`` of three column slices never reset (9, 99, 109), the scan
enable inverted at the background clock gate's test pin (10), an inverted
address bit of cs8 (13), ``mark_q``'s hold branch stuck at 1 (101), and the
hold paths of ``load_last_row_q`` and ``load_first_strip_q`` (104, 107). A
second draw on the working tree of 2026-12-24 gave the same survivors and
figures (run record "Second mutant draw"). The lanes read the load flags and
``mark_q`` only at a load's first word, and a proof of the covariance former
against each mutant (``make mutant-proofs``) shows that 101, 104 and 107
change no flag at that word and reach no other output. Mutant 10 reloads the
background in every load cycle, which a step of 30 cycles at 4 lanes hides;
the bubble run of a 7-lane copy catches it (``make
mutant-lanes-background``), but the draw runs at 4 lanes. 9, 99 and 109
differ only between a reset's assertion and its first edge, and 13 moves
every access of cs8 alike; none of the four has a proof or a test yet, so
they stay listed misses.
