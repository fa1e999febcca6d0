==============
Power recovery
==============

Power of the base at the typical corner on the bench's workload, where it
goes and what took it down, from the release 1.1.1 base (run record
"Release 1.1.1") to the layouts of release 1.2. Every figure is sign-off's
power check (``power_mw``) or the power breakdown (``make power-breakdown``,
``scripts/power_breakdown.py``), which reads the activity, parasitics,
layout and SRAM views of a finished sign-off run and equals its figure.

Where the power went in release 1.1.1
=====================================

``make power-breakdown POWER_RUN=...`` on the base's whole sign-off run of
the release 1.1.1 run (2 threads, about 4 minutes): its total is 128.847 mW,
sign-off's figure to the last digit. By group::

    group                                                  cells       mW       %
    clock network                                           4352   79.142   61.42
      clock buffers and inverters, internal                 4056   14.099   10.94
      clock gates (sg13g2_slgcp_1), internal                 296    0.741    0.58
      clock wires, switching of the clock nets              4352   15.689   12.18
      register clock pins, internal with the clock alone   22020   48.614   37.73
    register internal power otherwise                      22020   17.758   13.78
    register outputs, switching                            22020    2.244    1.74
    combinational logic, internal and switching           104561   19.439   15.09
      hold and repair cells                                23153    6.670    5.18
    SRAM macros, internal and switching                       19    8.840    6.86
    spare cells (spare_*), internal and switching           2412    1.388    1.08
    leakage, all cells                                    317455    0.036    0.03
    total                                                 317455  128.847  100.00

The register clock pins' power is the flops' internal power computed a
second time with every pin but the clock given no transitions. By unit,
with the clock network shared out by the sinks below each of its cells::

    unit                          cells mW   with clock network mW
    input (u_input)                  2.221                   3.154
    line buffer (u_line_buffer)      8.791                  13.445
    column sums (u_column_sum)      20.355                  26.439
      each slice cs0 to cs8     1.43 to 1.57            1.80 to 1.99
      cs9                            0.464                   0.640
      outer products                 4.552                   6.256
    covariance former               11.704                  15.588
    solver (u_solver)               40.401                  50.237
      each lane                 9.83 to 9.88          12.12 to 12.31
    output (u_output)                0.219                   0.313
    FIFO (u_fifo)                    7.273                  10.744
    clock network at the top        29.772                       -
    hold and repair cells            6.673                   6.673
    spare cells                      1.388                   2.156

Clock gating: 62.1% of the registers were behind one of the 296 gates, none
of the input unit, line buffer, outer products, output unit, FIFO or the
solver's own registers. 7,632 flops in 510 registers were clocked every
cycle and changed less than once in four cycles; they drew 48.5 mW, 43.9 mW
of it in their clock pins. The largest: the FIFO's storage (1,152 flops,
6.66 mW, its Q changing once in 10,000 cycles), the outer products
(480, 3.46 mW), the covariance former's word pipelines (966, 6.51 mW), the
line and column slices' capture and data registers (about 1,700, 9.1 mW),
the load registers of the solver and each lane (480, 3.2 mW) and the input
unit's skid, capture and token words (250, 1.3 mW).

SRAM: the ten column-sum macros made 3.00 accesses a pixel each against the
2.88 that the schedule needs (364 reads each of words that the slice then
zeroes: the first row of a strip and columns below zero); the nine
line-buffer macros together made 3.23, exactly what it needs. No macro was
enabled without an access, but every read enable was the complement of the
write pin and so high in every idle cycle, which the macros' views charge.

The whole report of this run is ``runs/power/release-1.1.1-base.rpt``
(written by ``scripts/power_breakdown.py``; the clock gates' duties, every
slow register and the SRAM counts are in it).

The changes, from the breakdown
===============================

Largest share first. Flop clock pins were 37.7% of the power and the
registers that load rarely held 43.9 mW of it, so clock gates on those
registers came first; the SRAMs were next (6.9%), then the clock network's
coupling. Each RTL change is recorded in the specification's *RTL freeze*
section with the figures that called for it.

1. Covariance former: one gate per word-pipeline stage, opened by a shift
   register of open flags around the load window of a pixel that gives a
   score (966 flops).
2. FIFO storage, one gate per entry on its write (1,152 flops); the output
   word, the solver's load and result registers and each lane's load
   registers on their own loads; the input unit's capture, skid, step and
   threshold registers (2,096 flops in all, 43 gates).
3. Line buffer and column sums: the line slices' capture, data and address,
   the row select, the outer products' pixel and terms, the addend bus, the
   column slices' capture and address, the descriptor (2,558 flops, 43
   gates); cs0 to cs8 skip the 364 reads a macro whose words the slice
   zeroes; every write pin rises only with a write of its macro.
4. SRAM read enables: each macro's A_REN rises only with a read
   (``enable & ~write``), where it was ``~write``, high in every idle cycle.
5. The clock nets above the leaves on a rule of twice the spacing (section
   below), with Metal5's routing reserve from 0.15 to 0.1 for the tracks
   that it takes.

Operand isolation of the outer-product multipliers and the FP32 lanes was
not taken: the outer products' inputs now hold still behind their gated
registers, and the lanes issue an operation in 118 of their 120 slots,
so that a lane's multiply-add is idle in 1.7% of its cycles. Hold repair by
clock lead was not needed for power: the hold cells draw 0.08 mW in all.
Cell sizes were not recovered after routing.

Figures of each step, each from a layout routed to the end and sign-off's
power check on it (``signoff run --only power`` with its own ``--out``),
against the release 1.1.1 base. Slacks are the flow's after extraction
(slow, func), cells are placed cells without fill and antenna diodes, area
is synthesis's (macros included)::

    layout                    power mW  saved mW  setup ns  hold ns, slow / fast  cells    synth area um2
    release 1.1.1 base        128.85    -         +0.456    +0.206 / +0.099       137,174  3,640,104
    1. covariance pipelines   122.93    5.92      +0.339    +0.094 / +0.064       140,492  3,638,675
    1 to 4, reserve 0.25 on   84.70     44.15     +0.394    +0.092 / +0.024       137,685  3,619,646
      Metal2 and Metal3
    1 to 5, the base of 1.2   84.43     44.42     +0.285    +0.061 / +0.030       138,319  3,619,646
    6. release 1.1's pins,    82.09     46.76     +0.449    +0.170 / +0.101       136,406  3,619,646
      reset synchronizer
      together, lead 1.2 ns

The first layout was routed with the global router's one-track overflow
let through for the measurement alone (a scratch copy of the route stage);
the others route with none. Its 140,492 cells are repair buffers that the
placement of that netlist needed; the gated netlist's own layout has 137,685.
Rows 1 to 5 end in sign-off's figure on the first candidate's routed base
(the whole sign-off run with ``--record``, section below); its flow slacks
are those of the same layout. The last row is sign-off's figure on the
base that replaced it (run record "Release 1.2: the first candidate, held
back"), whose clock tree no longer pads three quadrants up to a slow
fourth: 4,211 clock buffers and inverters against 4,404, the clock network
39.46 mW against 41.88. Its sign-off setup slack is +0.207 ns and hold
+0.060 ns (fast). Its cell count is sign-off's (placed_cells), which gives
138,306 for the row above.

Where the 44.15 mW of changes 1 to 4 came from, by unit, from the two
layouts' per-cell power (sign-off's power check)::

    unit                         1.1.1 mW   1 to 4 mW   change
    solver lanes                   39.41       37.03     -2.38
    clock network                  29.77       21.69     -8.09
    column-sum slices and SRAMs    13.92        4.56     -9.35
    line-buffer slots and SRAMs     8.00        0.84     -7.16
    FIFO                            7.01        0.38     -6.62
    covariance word pipelines       6.51        1.20     -5.30
    repair buffers                  5.89        6.20     +0.31
    outer products                  4.55        2.09     -2.46
    covariance former, the rest     4.37        4.37      0.00
    input unit                      2.22        0.43     -1.79
    column sums, own cells          1.88        1.57     -0.31
    spare cells                     1.39        1.39      0.00
    solver, own cells               0.99        0.37     -0.62
    line buffer, own cells          0.79        0.28     -0.51
    covariance sums                 0.78        0.78      0.00
    output unit                     0.22        0.01     -0.20
    other                           0.20        0.23     +0.03
    total                         128.85       84.70    -44.14

The SRAMs alone went from 8.84 to 1.16 mW, most of it from the read
enables (change 4), and the clock gates from 296 cells (0.76 mW) to 390
(1.02 mW).

The clock rule
==============

``flow/clock_ndr.tcl`` (route stage, before the first global route) puts
every clk_core and clk_mem net that drives a tree buffer, inverter or clock
gate on the rule ``clock_spacing``: the default width (0.20 um) and twice
the layers' spacing (0.42 um) on Metal2 to Metal5, so that each such wire
keeps the tracks on both its sides free. The nets behind the clock gates
are left out: they lie inside their units and toggle only while their gate
is open, and with the rule on them too (1,628 nets) global routing left 48
edges (55 tracks) over at reserves of 0.25 and 35 (36 tracks) at 0.2, where
the lanes' and the line slots' gated trees crowd together. Without them the
rule covers 504 nets (the trunk, the taps and the trees down to the gates
and the leaf buffers); one edge in the line buffer's north channel, where
the corridor beside slot 1 meets it, stayed one track over until Metal5's
reserve went from 0.15 to 0.1. Twice the width as well was tried on an
earlier build of the same flow (release 1.1's netlist): on the 153 nets
whose wire resistance came to half their driver's or more it cut their
resistance by two fifths but added a fifth to their capacitance and made
the insertion delay 32 ps longer, so the rule keeps the default width.

Its cost, between the gated layout without the rule (reserve 0.15 on
Metal5) and the base of release 1.2, both from the global router's final
report and the flow's own timing after extraction:

==========================  ===================  ===================
Figure                      without the rule     with the rule
==========================  ===================  ===================
global-route demand         1,251,389 tracks     1,282,653 (+2.5%)
Metal2 / 3 / 4 / 5 usage    21.7 / 31.2 /        22.2 / 31.9 /
                            29.3 / 23.9%         30.0 / 23.0%
gcell edges over            0                    0
detailed-route violations   0                    0
setup / hold (flow)         +0.394 / +0.024 ns   +0.285 / +0.030 ns
sign-off setup / hold       not run              +0.298 / +0.066 ns
clk_core insertion (slow)   2.974 ns             2.971 ns
==========================  ===================  ===================

Metal5's usage falls because its reserve fell: its resource grew by 7%.

Clock power and coupling with the rule, from the power breakdown of each
layout (sign-off's typical parasitics and activity): the clock network went
from 41.97 to 41.88 mW, its wires' switching from 10.16 to 10.07 mW. In
sign-off's typical extraction the 504 rule nets' capacitance went from
13.70 to 13.19 pF (-3.7%), and the coupling capacitors that it keeps on
them from 0.63 to 0.02 pF (summed over the nets of
``reports/route/clock_ndr.rpt`` with the SPEF reader of
``scripts/spef_coupling.py``); that extractor keeps only near neighbours
as coupling and grounds the rest. The rule's gain is in coupling and in
what a later change may do beside the trunk (section ECO revision), not in
power.

The base of release 1.2
=======================

The layouts of this section and the next (commit a9cbcf4 and before) were
the first candidate of release 1.2. They were held back for moved pins and
a split reset synchronizer, and the layouts that replaced them keep release 1.1's
pins (run record "Release 1.2: the first candidate, held back"); their
figures are in that record.

Whole sign-off of the base's layout with ``--record`` (``make signoff-run``,
commit 0a9c5fe's layout, 1 h 2 min, beside the ECO revision's run and the
release 1.1.1 run): SIGNOFF PASS, 29 checks (the record is written, not
compared). Against release 1.1.1:

=============================  ================  ================
Figure (sign-off)              release 1.1.1     base of 1.2
=============================  ================  ================
power, typical, workload       128.85 mW         84.43 mW (-34.5%)
setup slack (slow, func)       +0.203 ns         +0.298 ns
hold slack (fast)              +0.071 ns         +0.066 ns
cell area                      2.5287 mm2        2.5468 mm2 (+0.7%)
wire length                    8.954 m           9.287 m (+3.7%)
cells from synthesis           111,063           108,074
placed cells (no fill)         137,174           138,319
hold cells (hold*)             2,511             5,531
clock gates                    296               390
registers behind a gate        62.1%             87.2%
clk_core insertion (slow)      2.519 ns          2.971 ns
static IR drop VDD / VSS       0.069 / 0.072%    0.076 / 0.069%
mutants (all / control)        30 of 30, 17/20   29 of 30, 18/20
coverage lines / branches      99.1 / 98.0%      99.2 / 98.1%
=============================  ================  ================

By group, from ``runs/power/base-1.2.rpt`` (its total is sign-off's
84.430 mW)::

    group                                                  cells      mW       %
    clock network                                           4794  41.876   49.60
      clock buffers and inverters, internal                 4404  11.553   13.68
      clock gates (sg13g2_slgcp_1), internal                 390   0.988    1.17
      clock wires, switching of the clock nets              4794  10.068   11.92
      register clock pins, internal with the clock alone   22060  19.267   22.82
    register internal power otherwise                      22060  17.927   21.23
    register outputs, switching                            22060   2.157    2.55
    combinational logic, internal and switching           105226  19.892   23.56
      hold and repair cells                                27243   7.356    8.71
    SRAM macros, internal and switching                       19   1.156    1.37
    spare cells (spare_*), internal and switching           2412   1.386    1.64
    leakage, all cells                                    319576   0.036    0.04
    total                                                 319576  84.430  100.00

By unit, with the clock network shared out by sinks: input 0.66 mW, line
buffer 3.16, column sums 12.34, covariance former 8.55, solver 47.42 (each
lane 11.49 to 11.94), output 0.06, FIFO 1.78, repair cells at the top
7.36, spare cells 2.96. The lanes now hold 56% of the power; their register
files were gated already, and their multiply-add runs in 118 of 120 slots.

What the recovery cost: the clock tree behind 94 more gates is deeper, and
the latest register (a lane's register file) sees the clock at 2.971 ns
against the limit of 3.0 ns; the macro lead at slow is 0.909 ns against its
floor of 0.90 ns. Both pass, with 29 and 9 ps to spare. The hold repair
doubled its cells (0.19 mW). Survivor 11 of the base's mutant draw is a
clock gate's enable stuck at 1 in cs1's capture gate: the gate then opens
every cycle and the flops load the word that the macro still holds, so no
output and no register value changes, only power. No functional test can
catch it; it is listed.

The ECO revision on the new base
================================

The spares, the insert map and the metal-only stage were remade on the
new base's routed layout (``make eco-spare-assign``, ``make eco-layout``):

- The insert map's one synthesized net name (mark_q's data net) is now
  taken from mark_q's D pin, so that it follows any new synthesis.
- Five spares of the column island have no access left for their outputs
  on the new base (two mux2, and three inverters once the clock rule's wider
  copies stand beside them, DRT-0073); the assignment passes them by.
- No base net gains a load on Metal5 on this base, so the second routing
  pass is left out (the net lists' awk had read an empty first file as the
  whole second one, and routed nothing).
- The first whole sign-off of the ECO revision (``--record``) failed
  electrical: cs9's A_DOUT[12], with the column count's read, carried
  66.25 fF against the macro pin's 64 fF at the slow corner. New loads of a
  macro's output now take a spare buffer within 250 um where there is one:
  A_DOUT[12] and [13] got buffers of a regular island 83 and 66 um away,
  [14] and [15] found none and stay as they were.

``make eco-check`` (0 cells added, removed, moved or resized, fill
included; the clock network and the chains as in the base; 145 spares
used), ``make eco-masks`` (6 of 34 layers differ, Via1 to Metal4) and
``make eco-equiv`` pass. The second whole sign-off with ``--record``
(72 min 36 s, beside the base's ``--release`` run): SIGNOFF PASS, 29 checks,
frozen 12 of 12, setup +0.187 ns, hold +0.066 ns, 84.45 mW (release 1.1.1:
129.04 mW, -34.6%). Its mutants of the patched units: 26 of 30 and 16 of 20
control; the survivors are a gate enable stuck at 1 (1, 95), test enables
of gates inverted or stuck at 0 (15, 29), an enable flop never reset (13,
98), a schedule bit inverted in an address gate's enable (101) and the
mark register stuck at its old value (105).

Coupling between the revisions (``make eco-clock-coupling``, slow): 31
clock nets change by over 1 fF; 5 of the rule's nets by +11.8 fF in all (at
most +3.5 fF, ``clock_macro_line_3_1_net``) and 26 nets of the gated
trees, which have no rule, by +88.7 fF (at most +9.35 fF). In release 1.1
the three largest were trunk nets at +10 to +13 fF. The ECO's clk_core
register arrivals in its views are 1.9 ps later at the mean than the
base's (13 ps in release 1.1). The ECO clock report: insertion 2.971 ns,
macro lead 0.908 to 1.100 ns (slow), 0.363 to 0.410 ns (fast).

Release bars
============

``signoff run signoff/rxd.toml --release`` on the base's layout (its own
``--out``): SIGNOFF PASS, 30 checks, lock 3 of 3, record 17 of
17. The ECO revision's ``signoff run signoff/rxd_eco.toml --release``, in
its patched copy with its own ``--out``: SIGNOFF PASS, 30 checks, frozen
12 of 12, record 17 of 17. Both revisions' view checks pass on the new layouts (``make
views-check`` and ``make eco-views-check``). ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone of this state was not run,
for lack of time in the session: release 1.2 is not named.

Not done: the kit's extra DRC rules on the new GDS (about 3.5 hours and
16 GB each, alone); operand isolation and cell-size recovery (not needed
for the goal); double width on the clock trunk.

Clock-gate bench
================

The survivors of sign-off's mutation check that the clock gating makes
possible change no score at the ports, so the locked testbench cannot see
them. ``tests/unit/gating`` is a bench of the gates' intent, written from
the specification (section *RTL freeze*, its table of load windows, and
sections *Front-end schedule*, *Covariance former to solver* and *Clocks,
resets and modes*): the top on the committed cases ``bubbles``,
``reset_b``, ``reset_a`` and ``reset_c`` (180 scores compared), each of 91
gates against its window in the column step, all 390 gates open under
scan_en, and no macro enabled while a reset, cut into the column sums' and
line buffer's accesses, holds the core (details in its README).

``make gating-bench`` and ``make gating-bench-eco`` (on the working tree,
25 December 2026): GATING PASS on both revisions, 33,062 cycles, 28 s with
the build. ``make gating-mutants``, 10 min 32 s: both clean runs pass, and
the bench fails on each of the 15 mutants that it claims, every one a sed
script in ``tests/unit/gating/mutants``: the base's survivor 11 (cs1's
capture gate open every cycle), the ECO revision's survivors 1, 13, 15, 29,
95, 98, 101 and 105, and six control mutants of the other checks. First
failures, for example::

    base_11_capture_gate  GATING FAIL cs1 capture_q gate opened in cycle 65, offset 23 after the step start at cycle 42, outside its window
    eco_13_enable_reset   GATING FAIL cycle 16451: clk_core is in reset but macro enables are high (line buffer 000000000, column sums 0000001000)
    eco_29_address_scan   GATING FAIL at 99737 ns: scan_en is high but tb_gating.u_dut.u_column_sum.u_cs[8].u_slice.u_address_gate.u_gate_monitor did not pass the clock edge
    eco_105_mark_hold     GATING FAIL cycle 88: load flags (score, last row, first strip, mark) went from 0000 to 0001 between loads, index 1

Two survivors of the base's control draw are run and not killed, and are
listed: 90 (``u_input.port_valid_q`` never reset), which the project's
proof ``make mutant-proof-input-port_valid`` shows to change no output of
the input unit, and 99 (lane 3's ``current_q`` never reset), which only
changes which of a lane's two interchangeable contexts takes the first
pixel after a reset; the documents give neither flop a reset value. Gates
that the specification gives no window for (the column slices' addend,
add and delta gates, the covariance former's sum, guard, delay, background
and centre gates, the lanes' register files, the input's skid, step and
threshold-copy gates) get only the scan check. Sign-off's mutant figures
are not changed by this bench, which sign-off does not run; ``make ci``
runs both clean benches.
