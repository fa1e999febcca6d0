=================================
Tanana-RXD detector: integration
=================================

The detector comes to the chip as one hard block, ``rxd_top``, 2,938.56 by
2,211.30 um, with its signal pins on three edges, its supplies on TopMetal1
straps and TopMetal2 left free for the chip. These notes give what chip
integration needs to place, power, clock, time and test it. What is seen at
the ports is specified in *Tanana-RXD detector: interface*.

Two revisions ship from one frozen base (section Revisions). The base
revision's layout is that of commit c061362, which later commits build
unchanged, and the ECO revision's is the one that the ECO stage of commit
16d54c2 built on it in ``build/eco/layout``. The release runs of both
revisions read these layouts, rebuilt from a fresh clone of commit 55cc498
with the same netlists (run record "Release 1.0"). The views of both
revisions, their checks and the correlation of their parasitics with
sign-off's were written by ``make views-check`` and ``make views-rc-check``
of release 1.0.1, in ``build/rxd`` and, with ``BUILD_DIR=build/eco/layout``,
in ``build/eco/layout``. The clock report's figures come from ``make
clock-report`` on the same layouts. Where a figure is given once, it holds
for both revisions.

Both revisions are signed off. Their release runs (``signoff run
--release``) gave SIGNOFF PASS with 29 checks for the base and 30 for the
ECO revision, frozen included. The setup slack is +0.363 ns in both (func
mode, slow corner), and the hold slack +0.079 ns in the base and +0.078 ns
in the ECO revision (fast corner).

Views
=====

``make views`` writes the views of a routed build into its folder, and
``make views-check`` checks them (section Checks). Both run on the routed
database that the folder holds and never run the layout stages, so the
layout must be finished first (``make finish`` for the base, ``make
eco-layout`` for the ECO revision). The base's views land in
``build/rxd/views``, and the ECO revision's in ``build/eco/layout/views``
with ``make views BUILD_DIR=build/eco/layout`` (``make eco-views-check``
builds and checks them). None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``rxd_top.gds``
     - the layout, cells and macros included (the finish stage's
       ``final.gds``)
   * - ``rxd_top.lef``
     - abstract: pins, antenna figures of every signal pin, obstructions
   * - ``rxd_top.v``
     - netlist without the fill cells
   * - ``rxd_top_slow_1p08V_125C.lib``
     - timing model of the func mode at the slow corner, on the max
       extraction
   * - ``rxd_top_typ_1p20V_25C.lib``
     - timing model of the func mode at the typical corner, on the nominal
       extraction
   * - ``rxd_top_fast_1p32V_m40C.lib``
     - timing model of the func mode at the fast corner, on the min
       extraction
   * - ``rxd_top_shift_CORNER.lib``, ``rxd_top_capture_CORNER.lib``
     - timing models of the shift and capture modes at the same three
       corners and extractions
   * - ``rxd_top_max.spef``, ``rxd_top_nom.spef``, ``rxd_top_min.spef``
     - parasitics of the three extraction corners, as sign-off extracts
       them (section Parasitics)
   * - ``rxd_func.sdc``, ``rxd_shift.sdc``, ``rxd_capture.sdc``
     - the constraints of each mode as the block is timed, with the port
       delays written against a register clock pin at the clock tree's mean
       arrival

Each timing model is written in a session of its own, with only its
corner's libraries loaded, from its mode's constraints less the driving
cells, which would otherwise be counted into every arc of the clock pins.
The func models keep the file names of release 1.0. scan_en and test_mode
are held by case analysis in every mode, so no model has arcs for them, and
none has arcs for pix_data[62:61], which the block does not read. In shift
and capture the reset synchronizers are bypassed, so the reset pins have
recovery and removal arcs (setup and hold) against their clocks. The shift
models also keep the arcs of the pixel and score ports, which the shift
constraints time like every other port.

Parasitics
==========

The views' parasitics are the ones that sign-off times the block on.
OpenROAD's extractor reads the finished DEF with the flow's rule set (the
kit's OpenROAD platform rules) and the via resistance of the kit's
high-resistance extraction rules: 22 ohm a cut on Cont, 20 ohm on Via1 to
Via4, 4 ohm on TopVia1 and 2.2 ohm on TopVia2. The nominal file is that
extraction. The max and min files scale every ground and coupling
capacitance by 1.12 and 0.88 and keep the nominal resistance, as sign-off's
max and min corners do. The kit's own spread of wire resistance (about 17%
either way between its min and max rule sets) is therefore in neither.

``make views-rc-check`` compares each file with the parasitics that the
whole sign-off run of the same layout wrote for its corner
(``build/signoff/rxd/parasitics`` for the base and
``build/eco/tree/build/signoff/rxd_eco/parasitics`` for the ECO revision,
or the folder that ``VIEWS_RC_REFERENCE`` names). Every net must be in both
files. The total capacitance of each net must agree within 1% or 0.1 fF,
with a mean difference of at most 0.2%, and the sum of its resistors within
1% or 1 ohm. The block's func port timing on either file must agree within
0.5% or 2 ps at every point of the slew and load grid of section Checks.
The check was run against the parasitics of the release runs.

========  =================  =======  ====================  ==============  ============
Revision  Corner             Nets     Capacitance per net,  Resistance per  Port timing,
                                      largest and mean      net, largest    largest
========  =================  =======  ====================  ==============  ============
base      slow, max RC       136,379  0.001%, under 0.001%  under 0.001%    0.1 ps
base      typical, nom RC    136,379  0.001%, under 0.001%  under 0.001%    0.0 ps
base      fast, min RC       136,379  0.001%, under 0.001%  under 0.001%    0.1 ps
ECO       slow, max RC       136,506  0.001%, under 0.001%  under 0.001%    0.1 ps
ECO       typical, nom RC    136,506  0.001%, under 0.001%  under 0.001%    0.0 ps
ECO       fast, min RC       136,506  0.001%, under 0.001%  under 0.001%    0.1 ps
========  =================  =======  ====================  ==============  ============

The files match to the rounding of their figures, as they should, since both
come from the same extractor, rules and layout.

Up to release 1.0 the views' parasitics came from the layout tool's own
extraction, with the via resistance of the flow's wire estimates (2 ohm a
cut), and max and min corners scaled layer by layer by the kit's rule sets
(resistance 1.17 and 0.83 times, capacitance 1.13 to 1.14 and 0.86 to 0.88
times). Against sign-off's nominal extraction of the base, the nominal file
had 10.6% more capacitance per net on average (1.9% more in total, and up to
2.6 times as much on small nets) and a quarter of the resistance. With the
kit's via resistance, that extraction's resistance came within 0.5% of
sign-off's on average, but its capacitance did not move, so the views now
take OpenROAD's extractor.

Pins
====

Every signal pin is a rectangle at the die edge, 0.72 um deep and 0.20 um
wide, and the chip's wire meets it on the same layer from outside. The
abstract blocks Metal1 to TopMetal1 over the whole block. Coordinates are in
um from the block's lower left corner, at the pin's centre.

=======  ========  =================================================  ================
Edge     Layer     Pins                                               Span
=======  ========  =================================================  ================
west     Metal3    pix_data[63:0], pix_valid, pix_ready (66)          y 966.4 to 1252.0
east     Metal3    score_data[35:0], score_valid, score_ready,        y 984.9 to 1216.7
                   clk_mem (39)
south    Metal2    clk_core, rst_core_n, rst_mem_n, scan_en,          x 947.0 to 1067.0
                   test_mode, scan_in[7:0], scan_out[7:0] (21)
=======  ========  =================================================  ================

The west and east pins sit on a grid of 0.84 um and the south pins on one
of 0.96 um. They are not in bus order, because each was placed next to the
logic that it reaches. clk_core is at x = 1064.2 um and clk_mem at
y = 1032.8 um. The exact shapes are in the abstract, which the check holds to
the layout pin by pin. The two revisions have the same pins, shape for
shape.

Supplies and grid
=================

VDD and VSS are the block's TopMetal1 straps, which run across its whole
height. There are 48 VDD and 49 VSS straps, 2.2 um wide, each net at a pitch
of 60 um and the two nets 30 um apart, the first VSS strap at x = 23.98 um
and the first VDD strap at x = 53.98 um. Four short TopMetal1 pieces near
the south edge, two of each net, belong to the pins as well. The chip should
join every strap from its TopMetal2 grid.

Below the straps the block has Metal1 rails along the cell rows and Metal5
straps over the macros only, 2.0 um wide at a 28 um pitch, which cross the
macros' Metal4 supply pins. The block's own static drop from its TopMetal1
pins is 0.10% on VDD and 0.07% on VSS in both revisions, and its power at
the typical corner on the testbench's sustained workload is 126.1 mW in the
base and 126.4 mW in the ECO revision (release runs). The limit of 3% per
rail in the specification is the block's alone, and the chip's drop above
the pins comes on top.

Clocks
======

clk_core enters at the south edge and clocks the core and the 19 SRAM
macros. clk_mem enters at the east edge and clocks only the FIFO's read side
and the score port. The two are asynchronous in func mode and come from one
source in the test modes.

The table gives the arrival of the rising edge at the clock pins inside the
block, counted from the edge at the block's pin, with the 5% derate of
sign-off (late at the latest, early at the earliest). The mean over the
registers is the point from which the port budgets count. The macros' clock
pins hang on an early branch, and their lead is the registers' mean less the
macros' arrival. The ECO revision has 21,962 clk_core registers against the
base's 21,943, because its 19 new flops joined existing leaves.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure (ns)
     - slow, max RC, base
     - slow, max RC, ECO
     - typical, nom, base
     - typical, nom, ECO
     - fast, min RC, base
     - fast, min RC, ECO
   * - clk_core registers, latest
     - 2.666
     - 2.668
     - 1.732
     - 1.733
     - 1.209
     - 1.209
   * - clk_core registers, earliest
     - 1.273
     - 1.275
     - 0.810
     - 0.812
     - 0.563
     - 0.564
   * - clk_core registers, mean
     - 2.370
     - 2.372
     - 1.529
     - 1.530
     - 1.056
     - 1.057
   * - clk_core macros
     - 1.110 to 1.435
     - 1.112 to 1.437
     - 0.724 to 0.918
     - 0.725 to 0.919
     - 0.509 to 0.642
     - 0.509 to 0.643
   * - macro lead
     - 0.94 to 1.26
     - 0.94 to 1.26
     - 0.61 to 0.80
     - 0.61 to 0.81
     - 0.41 to 0.55
     - 0.41 to 0.55
   * - clk_mem registers, latest
     - 0.436
     - 0.436
     - 0.279
     - 0.279
     - 0.198
     - 0.198
   * - clk_mem registers, mean
     - 0.394
     - 0.394
     - 0.257
     - 0.257
     - 0.181
     - 0.181

The earliest clk_core register arrives within the macros' range, 1.10 ns
ahead of the mean at slow. The port budgets count from the mean, not from
these extremes. The figures are on the views' parasitics, which are
sign-off's. Up to release 1.0 they were on the layout tool's own extraction,
which put the mean at slow 69 ps earlier (2.301 ns).

The specification limits the clk_core insertion delay to 3.0 ns at the slow
corner. The project's clock report, on the flow's nominal extraction, gives
2.557 ns there for the base and 2.558 ns for the ECO revision. In both, the
macro lead over the registers that launch into each macro is 0.967 to
1.193 ns at slow and 0.388 to 0.460 ns at fast. The skew of the clk_core port
registers about the mean is 0.110 ns at slow and 0.048 ns at fast in the base
(0.109 and 0.050 ns in the ECO revision), and that of the clk_mem port
registers 0.006 and 0.002 ns in both.

The timing models carry the tree as clock tree path arcs, from the earliest
sink (a macro) to the latest register, without the derate. For clk_core in
the base these are 1.169 and 2.539 ns at slow, 0.762 and 1.650 ns at typical
and 0.536 and 1.151 ns at fast, which with the derate are the table's macro
and register extremes. The ECO revision's models give 1.170 and 2.541 ns,
0.763 and 1.651 ns, and 0.536 and 1.152 ns.

Port budgets
============

The block's constraints give each port the share of the period that the
specification leaves outside, counted from the mean clock arrival at the
block's registers. The timing models state the same ports against the rising
edge at the block's own clock pin instead, with the tree inside counted in.
That is why the input setup figures below are negative and the hold figures
large. A neighbour whose flops are clocked at the block's mean arrival M
has T - M - setup for its outside path. That is the budget plus the block's
slack in the last columns, plus about 0.15 ns at slow and 0.07 ns at fast,
mostly the late derate on M that the block's own timing applies and the
model leaves out. For pix_valid at slow it is 6.667 - 2.370 + 1.193 =
5.49 ns against the budget of 4.33 ns.

The figures are the worst of each group at no input slew and 20 fF on each
output, as the timer reads the models in a small top with the func mode's
0.2 ns setup and 50 ps hold uncertainty and 5% derate. Over the slew and
load grid of section Checks they equal the block's own within 3.8 ps in
either revision. The models' setup and hold arcs already hold the
block's derate, and their delay arcs do not, so the chip must apply its usual
5% cell derate to the models as well and add its own uncertainty.

The table gives the base revision. The ECO revision's figures are in section
Revisions.

.. list-table::
   :header-rows: 1
   :widths: 18 10 16 16 16 12 12

   * - Ports
     - Clock
     - Budget outside (func)
     - Model, slow (ns)
     - Model, fast (ns)
     - Slack, slow (ns)
     - Slack, fast (ns)
   * - pix_data, pix_valid
     - clk_core
     - input 4.33 ns
     - setup -0.849, hold 1.936
     - setup -0.338, hold 0.916
     - 0.671 and 0.289
     - 1.548 and 0.069
   * - pix_ready
     - clk_core
     - output 4.33 ns
     - out 2.851 to 3.245
     - out 1.225 to 1.410
     - 1.213 and 0.384
     - 1.792 and 0.127
   * - score_data, score_valid
     - clk_mem
     - output 3.6 ns
     - out 1.082 to 1.639
     - out 0.442 to 0.638
     - 2.946 and 0.629
     - 3.755 and 0.205
   * - score_ready
     - clk_mem
     - input 3.6 ns
     - setup 2.067, hold -0.462
     - setup 0.954, hold -0.128
     - 1.914 and 0.831
     - 3.251 and 0.296
   * - scan_in[6:0]
     - clk_core
     - input 2.667 ns
     - setup 0.298, hold 1.554
     - setup 0.085, hold 0.780
     - 1.187 and 0.670
     - 2.788 and 0.205
   * - scan_in[7]
     - clk_mem
     - input 3.2 ns
     - setup 1.931, hold -1.203
     - setup 0.794, hold -0.368
     - 2.450 and 1.572
     - 3.812 and 0.536
   * - scan_out[7:0]
     - clk_core
     - output 2.667 ns
     - out 2.844 to 4.316
     - out 1.248 to 1.817
     - 1.784 and 0.375
     - 3.009 and 0.136
   * - rst_core_n
     - clk_core
     - one period to the synchronizer
     - setup -0.923
     - setup -0.355
     - see Resets
     - see Resets
   * - rst_mem_n
     - clk_mem
     - one period to the synchronizer
     - setup 1.284
     - setup 0.610
     - see Resets
     - see Resets

The slack is the block's own, against the budget in its func constraints
without the driving cells, for setup and then hold. The typical model lies
between the two (pix_* setup -0.521 ns and hold 1.285 ns, pix_ready 1.807 to
2.070 ns).

In shift and capture both clocks run at 25 MHz and every port has 16 ns
outside. The shift and capture models give the same figures as the func
model at every port but the resets, because the scan flops' data and scan
inputs have their setup and hold arcs whatever the scan enable, and the
tree is the same. The resets reach their registers directly in those modes.
At slow, rst_core_n has setup 3.497 ns and hold 1.634 ns against clk_core,
and rst_mem_n setup 2.770 ns and hold -0.821 ns against clk_mem (ECO
revision 3.503 and 1.629 ns, 2.775 and -0.825 ns). The block's worst slack
against the test modes' budgets at slow is 17.99 ns for setup (rst_core_n)
and 0.289 ns for hold (pix_data) in the base, and 17.98 and 0.290 ns in the
ECO revision.

Resets
======

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. At power-up the chip asserts both together
with both clocks running, holds each for at least its minimum length, and may
release them in either order. The restart times count from the later
release (*Tanana-RXD detector: interface*, section Resets).

==========  ===========================  ====================  ====================
Reset       Minimum length               Pin to synchronizer,  Pin to synchronizer,
                                         slow, base            slow, ECO
==========  ===========================  ====================  ====================
rst_core_n  2 clk_core cycles (13.4 ns)  0.771 of 6.667 ns     0.778 of 6.667 ns
rst_mem_n   2 clk_mem cycles (16 ns)     1.237 of 8.0 ns       1.242 of 8.0 ns
==========  ===========================  ====================  ====================

The block's func constraints bound each reset's wire to one period of its
clock, with the clock latency left out, and take off its removal check. A
timing model keeps no such bound on a pin, so the func models give the reset
pins only as setup against their clock (the synchronizer's recovery check). The
chip must keep the bound in its own constraints, or take it from
``rxd_func.sdc`` of the views. In test_mode the synchronizers are bypassed and
the reset pins reach the registers directly, with 16 ns in shift and
capture, and the shift and capture models give their recovery and removal
arcs (section Port budgets).

Test
====

scan_en and test_mode are tied to 0 in function. In shift both are 1, in
capture scan_en is 0 and test_mode 1, and both clock pins then run at
25 MHz from one tester source. scan_en also holds every clock gate open in
shift. Its buffer tree in the views' netlist has 3,813 cells in the base
(2,728 buffers and 1,085 inverters) and 3,817 in the ECO revision, none
driving more than eight loads.

There are eight chains from scan_in[k] to scan_out[k], with 22,019 scan flops
in the base (place stage's chain report) and 22,038 in the ECO revision (its
ECO stage's change report). Every chain ends on a clk_core flop, and
on the same flop in both revisions. Chain 7 starts with the 76 clk_mem flops and
continues into clk_core flops behind the lockup latch ``scan_lockup_latch``
(sg13g2_dllrq_1), which adds no shift cycle, so each chain shifts in exactly
as many cycles as it has flops.

=======  ===========  ===========  =======================================
Chain    Flops, base  Flops, ECO   Clocks
=======  ===========  ===========  =======================================
0 to 1   2,753        2,753        clk_core
2        2,753        2,761        clk_core
3        2,752        2,763        clk_core
4 to 6   2,752        2,752        clk_core
7        2,752        2,752        clk_mem (76), lockup latch, clk_core
=======  ===========  ===========  =======================================

Revisions
=========

Two revisions ship, because the window rule has not been approved. Both come
from the one frozen base and have the same ports, pins, macros and clock
tree, so the chip's floorplan takes either in the same place. The base revision
marks a score invalid when its centre pixel is flagged, and the ECO revision
when any pixel of its outer window is flagged (*Tanana-RXD detector:
interface*, section Words, and *Tanana-RXD detector: specification*,
section ECO provisions). At the ports they differ only in which scores leave
with the invalid bit (score_data[33]) set, and so as +0.0 with anomaly
clear. Every other behaviour at the ports is the same.

The ECO stage added 128 cells, which are the two new modules' 113 cells
(19 of them registers), 14 buffers of the repair and one antenna diode, all
inside the two reserves. The column count sits beside the cs9 macro near the
south edge, at (1027.1, 132.5) um, and the window count in the covariance
former, at (915.7, 1276.4) um. No base cell was moved or resized. Four tie cells on the spare data bits of the cs9
macro were removed, because the new logic drives those pins. The new flops
joined existing clock leaves, eight of them in chain 2 and eleven in
chain 3.

The ECO revision's views and checks are those of its own build folder. Its
port figures follow, in the form of the table in section Port budgets.
score_data, score_valid and score_ready have exactly the base's figures and
scan_in[7] is within 0.1 ps of them. The other rows move by a few
picoseconds, except at the scan ports of chains 2 and 3.

.. list-table::
   :header-rows: 1
   :widths: 18 10 16 16 16 12 12

   * - Ports
     - Clock
     - Budget outside (func)
     - Model, slow (ns)
     - Model, fast (ns)
     - Slack, slow (ns)
     - Slack, fast (ns)
   * - pix_data, pix_valid
     - clk_core
     - input 4.33 ns
     - setup -0.852, hold 1.938
     - setup -0.339, hold 0.917
     - 0.672 and 0.290
     - 1.546 and 0.067
   * - pix_ready
     - clk_core
     - output 4.33 ns
     - out 2.853 to 3.246
     - out 1.225 to 1.410
     - 1.193 and 0.361
     - 1.752 and 0.086
   * - score_data, score_valid
     - clk_mem
     - output 3.6 ns
     - out 1.082 to 1.639
     - out 0.442 to 0.638
     - 2.946 and 0.629
     - 3.755 and 0.205
   * - score_ready
     - clk_mem
     - input 3.6 ns
     - setup 2.067, hold -0.462
     - setup 0.954, hold -0.128
     - 1.914 and 0.831
     - 3.251 and 0.296
   * - scan_in[6:0]
     - clk_core
     - input 2.667 ns
     - setup 0.297, hold 1.546
     - setup 0.085, hold 0.777
     - 1.186 and 0.681
     - 2.785 and 0.207
   * - scan_in[7]
     - clk_mem
     - input 3.2 ns
     - setup 1.931, hold -1.203
     - setup 0.794, hold -0.368
     - 2.450 and 1.572
     - 3.811 and 0.536
   * - scan_out[7:0]
     - clk_core
     - output 2.667 ns
     - out 2.891 to 4.322
     - out 1.264 to 1.820
     - 1.839 and 0.398
     - 3.053 and 0.124
   * - rst_core_n
     - clk_core
     - one period to the synchronizer
     - setup -0.918
     - setup -0.353
     - see Resets
     - see Resets
   * - rst_mem_n
     - clk_mem
     - one period to the synchronizer
     - setup 1.289
     - setup 0.611
     - see Resets
     - see Resets

The typical model gives pix_* setup -0.523 ns and hold 1.286 ns, and
pix_ready 1.808 to 2.071 ns. Per port, the largest changes of the models are
at slow: scan_out[2] leaves up to 55 ps later, the setup and hold figures of
scan_in[3] shift by 40 ps, and the other scan pins move by up to 21 ps.
Across the pixel stream, pix_ready and the resets the change is at most
6 ps, and the score stream and the clk_mem arrivals do not change. The
block's own slack at pix_ready is 20 ps smaller at slow and 41 ps smaller at
fast than in the base, for setup and hold alike, while its model figures are
within 2 ps of the base's. That difference has not been traced. Every port
keeps its budget with room in both revisions.

The other figures that differ are these.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - ECO revision
   * - Cells added to the frozen base, and removed
     - none
     - 128 added, 4 tie cells removed
   * - clk_core registers
     - 21,943
     - 21,962
   * - Scan flops, chains 2 and 3
     - 2,753 and 2,752
     - 2,761 and 2,763
   * - clk_core insertion delay, slow (clock report)
     - 2.557 ns
     - 2.558 ns
   * - Flow timing after routing, setup at slow, hold at slow and fast
     - +0.127, +0.156 and +0.099 ns
     - +0.127, +0.155 and +0.099 ns
   * - Largest area ratio of rst_mem_n on Metal4 (abstract)
     - 82.4
     - 85.3
   * - Register clock pin that stands for the mean arrival in the views'
       constraints (clk_core)
     - ``u_solver.g_lane[2].u_lane.g_context[0].g_word[17].word_q[7]$_DFF_P_/CLK``
     - ``u_column_sum.u_cs[4].u_slice.delta_q[18]$_DFF_P_/CLK``
   * - Release run of the whole sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - Power at the typical corner
     - 126.1 mW
     - 126.4 mW

The flow timing is that of ``reports/eco/timing.rpt`` in each build folder,
on the flow's nominal extraction. The register that stands for the mean
arrival was chosen again on the views' new parasitics, so both differ from
those of release 1.0. The two abstracts differ only in the
antenna figures of rst_mem_n. Each revision's constraints refer the port
delays to a register whose clock arrives at that revision's own mean, so the
chip should take the SDC of the same revision as the netlist and the models.

Checks
======

``make views-check`` holds the views to the routed database that they came
from, and ``make views-rc-check`` holds the parasitics to sign-off's
(section Parasitics). Every check is seen to fail on the faulty inputs in
``tests/faults/views``, which the same targets run each time, and they did so
in both build folders.

The abstract check (``scripts/check_abstract.py``) reads the abstract and
the layout's DEF. Every pin must have the same name, direction, use, layer
and shapes in both, and no pin may be in one alone. Every point of the
layout's wiring, every via and the corners of every cell and macro must lie
under an obstruction on its layer, and no layer that the layout leaves free
may be blocked. In both revisions all 128 pins with 421 shapes match, the
layout uses Metal1 to TopMetal1, and TopMetal2 is free.

The port timing check (``scripts/port_timing.tcl`` and
``scripts/compare_port_timing.py``) runs for each mode at each corner. It
times the routed block itself, with its libraries and parasitics of the
corner, and a small top whose only cell is the block, read from the abstract
and that mode's model. Both take the mode's constraints with every port delay
at zero against the port's own clock, and the top keeps every command of
them that names no object inside the block. For each input the check
compares setup and hold, and for each output the latest and earliest clock
to output. Every figure of the block must be matched within 3% or 10 ps.

The ports are driven and loaded as a chip may do it, on a grid that spans
the models' tables within the design rules. The input slews are 0, 1.0 and
2.49 ns, on the clock pins and the other inputs alike, and the loads on the
outputs are 0, 0.1 and 0.26 pF. The tables run from 0 to 2.49 ns and from
each output's own capacitance (at most 0.036 pF) to 0.3 pF, and the design
rules allow a transition of 2.5 ns and 0.3 pF on an output. Each clock slew
meets each data slew at the inputs and each load at the outputs, which with
the constraints' own point (no slew, 20 fF) gives 9 points for the inputs
and 10 for the outputs. The largest differences, over the grid and all
ports, were these.

========  =================  =======================  =======================  =======================
Revision  Corner             func                     shift                    capture
========  =================  =======================  =======================  =======================
base      slow, max RC       3.7 ps (scan_out)        3.7 ps (scan_out)        3.7 ps (scan_out)
base      typical, nom RC    2.5 ps (scan_out)        2.5 ps (scan_out)        2.5 ps (scan_out)
base      fast, min RC       1.4 ps (scan_out)        1.4 ps (scan_out)        1.4 ps (scan_out)
ECO       slow, max RC       3.8 ps (scan_out)        3.7 ps (scan_out)        3.8 ps (scan_out)
ECO       typical, nom RC    2.5 ps (scan_out)        2.5 ps (scan_out)        2.5 ps (scan_out)
ECO       fast, min RC       1.5 ps (scan_out)        1.4 ps (scan_out)        1.5 ps (scan_out)
========  =================  =======================  =======================  =======================

Every check passed, with 2,234 figures in func and 2,252 in shift and
capture. The largest difference is 0.10% of its figure, always a latest clock
to output of scan_out, and it does not grow towards the edges of the grid.
Each model fault below was seen to fail, the first two at the constraints'
point and the next two only at the far end of a table:

* score_valid 0.5 ns late (func model), and pix_valid without its setup arc
* score_valid 0.4 ns late at the largest load of its tables alone
* pix_valid's setup 0.5 ns larger at the largest data slew of its tables alone
* scan_out[3] 0.5 ns late (shift model), and score_ready without its hold arc
  (capture model)

The parasitics check failed on the max file with its capacitance back at
nominal, with the net score_valid 50% heavier, and without that net, and the
port timing on it failed with every resistance 50% higher.

What was not checked
====================

* Slews and loads between the points of the grid, where the models
  interpolate their tables, and beyond the tables (2.49 ns, 0.3 pF), where
  they extrapolate.
* Different slews on the two clock pins. The grid drives both alike.
* The change of mode itself. scan_en and test_mode are held by case analysis
  in every mode, so neither the block's constraints nor the models time
  scan_en between the last shift and the capture pulse.
* The kit's spread of wire resistance between its min and max rule sets,
  which neither sign-off's nor the views' max and min parasitics hold
  (section Parasitics).
* The abstract's antenna figures, and obstructions against wire widths
  rather than wire centres.
* The GDS and the netlist of the views beyond the blocks' own sign-off. The
  release runs' DRC and LVS passed on the same layouts.
* The reset bound of one period, which the models cannot hold (section
  Resets).
