=================================
Tanana-RXD detector: integration
=================================

The detector comes to the chip as one hard block, ``rxd_top``, 2,938.56 by
2,211.30 um, with its signal pins on three edges, its supplies on TopMetal1
straps and TopMetal2 left free for the chip. These notes give what chip
integration needs to place, power, clock, time and test it. What is seen at
the ports is specified in *Tanana-RXD detector: interface*.

Two revisions ship from one frozen base (section Revisions). Release 1.2.4
laid both out again: the conditioning test's fixed-point inverse made each
lane 3,548 cells larger (20,599 cells against 17,051), the covariance former
keeps its density while the lanes fill their regions to 0.75, and the
placed design fills 71.0% of the core. The ports, the outline, the macros
and every signal pin are release 1.1's (section Pins). Of the figures in
these notes, only the following were measured again on the release 1.2.4
layouts: the sign-off figures named in this introduction, the base's and
the ECO revision's static drop and power totals, the base's power breakdown
(``make power-breakdown``), the clock reports of both revisions (``make
clock-report``, ``make eco-clock-report``), the base's clock arrivals from
its views (``make views-check``, which also checked the timing models,
abstract, port budgets and reset paths), the correlation of the base's
parasitics with its whole sign-off run (``make views-rc-check``) and the
effect of the kit's resistance spread on the base's slack (``make
rc-spread``). Every other figure below is that of an earlier release's
layouts, as its paragraph or table says, and was not measured again for
release 1.2.4; in particular the tables of port budgets, views and
interface paths give release 1.2.3's base and release 1.2.2's ECO revision.
The ECO revision's views of release 1.2.4 were not written or checked. The
base revision's layout is the one in ``build/rxd``, and the ECO revision's
is the one that the ECO stage built on it in ``build/eco/layout``. Where a
figure is given once, it holds for both revisions.

The base revision of release 1.2.4 was signed off in a whole sign-off run of
its layout in the working build (``build/signoff/rxd``), with sign-off's
``--record``: SIGNOFF PASS with 29 checks, setup slack +0.227 ns (func mode,
slow corner) and hold slack +0.078 ns (fast corner). The ECO revision's whole
run on the new base, in a copy of its patched tree with ``--record``, gave
SIGNOFF PASS with 30 checks, frozen 12 of 12, setup +0.206 ns and hold
+0.078 ns. Sign-off, synthesis, the layout and the views all take the kit's
own cell Liberty.

Views
=====

``make views`` writes the views of a routed build into its folder, and
``make views-check`` checks them (section Checks). Both run on the routed
database that the folder holds and never run the layout stages, so the
layout must be finished first (``make finish`` for the base, ``make
eco-layout`` for the ECO revision). The base's views land in
``build/rxd/views``, and the ECO revision's in ``build/eco/layout/views``
with ``make views BUILD_DIR=build/eco/layout`` (``make eco-views-check``
builds and checks them). None of them is committed. For release 1.2.4 the
base's views were written and checked again on its new layout (``make
views-check``, which passed), while the ECO revision's were checked last on
its release 1.2.2 layout.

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

``make rc-spread`` (and ``make eco-rc-spread``) shows what that spread does.
It writes copies of the slow corner's and the fast corner's parasitics with
every resistor 0.83 and 1.17 times nominal and the corner's capacitance
kept, and times the whole block in each mode at each corner, one corner a
session, with the layout tool's timer and the kit's Liberty. Against the
same timing on the nominal resistance:

==========================  ==================  ====================  ====================
Slack                       Nominal resistance  0.83 times            1.17 times
==========================  ==================  ====================  ====================
setup, slow (func)          +0.227 ns           +0.233 ns (+5.9 ps)   +0.218 ns (-9.3 ps)
hold, slow (every mode)     +0.301 ns           +0.294 ns (-7.1 ps)   +0.309 ns (+7.5 ps)
hold, fast (every mode)     +0.078 ns           +0.090 ns (+12.1 ps)  +0.061 ns (-16.8 ps)
==========================  ==================  ====================  ====================

The nominal column equals sign-off's slacks to 1 ps. These are the base's
figures of release 1.2.4 (``make rc-spread``,
``reports/rc_spread/rc_spread.rpt``).
No slack turns negative. In the base the largest loss of func setup is
9.3 ps at slow when the resistance rises, which leaves +0.218 ns. The
largest loss of hold is 7.1 ps at slow when the resistance falls, on
+0.301 ns, and at fast it is 16.8 ps when the resistance rises, which
leaves +0.061 ns (release 1.1: 16.3 ps of hold at either corner). Capture
mode's setup at slow, with 17.52 ns to spare, loses 48.2 ps at 1.17 times.
The ECO revision's figures are those of its release 1.2.2 layout (``make
eco-rc-spread``), which was not timed again. There its setup at slow was
+0.132 ns on the nominal resistance and moved by +5.7 and -6.3 ps. Its hold
at slow, +0.255 ns on the layout tool's timer (sign-off +0.250 ns), fell by
5.7 and 4.1 ps, its hold at fast, +0.028 ns, rose by 5.3 and 4.3 ps, and
capture mode's setup at slow lost 45.0 ps at 1.17 times, with no slack
negative. This is a report, not sign-off: sign-off times the nominal
resistance only.

``make views-rc-check`` compares each file with the parasitics that the
whole sign-off run of the same layout wrote for its corner
(``build/signoff/rxd/parasitics`` for the base and
``build/eco/tree/build/signoff/rxd_eco/parasitics`` for the ECO revision,
or the folder that ``VIEWS_RC_REFERENCE`` names). Every net must be in both
files. The total capacitance of each net must agree within 1% or 0.1 fF,
with a mean difference of at most 0.2%, and the sum of its resistors within
1% or 1 ohm. The block's func port timing on either file must agree within
0.5% or 2 ps at every point of the slew and load grid of section Checks.
The base's rows come from ``make views-rc-check`` on the release 1.2.4
layout, against the parasitics of its whole sign-off run in
``build/signoff/rxd``. The ECO revision's rows are those of the release
1.2.2 layouts (``make eco-views-rc-check``), against that release's whole
sign-off run of the ECO revision.

========  =================  =======  ====================  ==============  ============
Revision  Corner             Nets     Capacitance per net,  Resistance per  Port timing,
                                      largest and mean      net, largest    largest
========  =================  =======  ====================  ==============  ============
base      slow, max RC       171,949  0.00%, 0.000%         0.00%           0.1 ps
base      typical, nom RC    171,949  0.00%, 0.000%         0.00%           0.0 ps
base      fast, min RC       171,949  0.00%, 0.000%         0.00%           0.1 ps
ECO       slow, max RC       146,256  0.001%, under 0.001%  under 0.001%    0.1 ps
ECO       typical, nom RC    146,256  0.001%, under 0.001%  under 0.001%    0.0 ps
ECO       fast, min RC       146,256  0.001%, under 0.001%  under 0.001%    0.1 ps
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
of 0.96 um. They are not in bus order, because in release 1.1 each was
placed next to the logic that it reaches. clk_core is at x = 1064.2 um and
clk_mem at y = 1032.8 um. The exact shapes are in the abstract, which the
check holds to the layout pin by pin. The two revisions have the same pins,
shape for shape.

Every pin is at its place of release 1.1, shape for shape. The floorplan
places the 126 signal pins from a list written from release 1.1.1's final
DEF (``flow/pin_places.tcl``), and the floorplan check holds the placed pins
to it. The abstracts of both revisions have the same signal and supply pins
as release 1.1.1's abstract, and their final DEFs the same pins as its final
DEF, so a chip floorplan made for release 1.1 needs no change. The first
layouts of release 1.2 had moved 113 of the 126 signal pins along their
edges, and this was undone before the release.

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
pins is 0.090% on the worst rail in both revisions of release 1.2.4
(release 1.1: 0.07% on each), and its power at the typical corner on the
testbench's sustained workload is 104.01 mW in the release 1.2.4 base and
104.03 mW in its ECO revision (release 1.1.1: 128.85 and 129.04 mW), each
from a whole sign-off run.
The limit of 3% per rail in the specification is the block's alone, and the
chip's drop above the pins comes on top.

Where the release 1.2.4 base draws its power, from ``make power-breakdown``
on its whole sign-off run (the same activity and parasitics as sign-off's
figure, whose total it equals; ``runs/power/base-1.2.4.rpt``; release 1.2.2's
ECO revision's is ``runs/power/eco-1.2.2.rpt``, 92.552 mW)::

    group                                                     mW       %
    clock network                                         59.958   57.65
      clock buffers and inverters, internal               13.105   12.60
      clock gates (435 sg13g2_slgcp_1), internal           1.101    1.06
      clock wires, switching of the clock nets            13.166   12.66
      register clock pins, internal with the clock alone  32.586   31.33
    register internal power otherwise                     17.704   17.02
    register outputs, switching                            2.318    2.23
    combinational logic, internal and switching           21.440   20.61
      hold and repair cells among it                       7.472    7.18
    SRAM macros (19)                                       1.157    1.11
    spare cells                                            1.390    1.34
    leakage, all cells                                     0.042    0.04
    total                                                104.008  100.00

The split by unit of release 1.2.2's base is in ``runs/power/base-1.2.2.rpt``,
that of release 1.2.3's in ``runs/power/base-1.2.3.rpt`` and that of release
1.2.4's in ``runs/power/base-1.2.4.rpt``; the conditioning test's job
queue, pipeline and sums in the lanes load through enables on the
free-running clock, which is most of the 5.21 mW that the clock network
gained over release 1.2.3.

In the release 1.2.4 base 79.2% of the registers sit behind a clock gate
(19,646 of the 24,809 in sign-off's netlist, behind 435 gates; release
1.2.2: 82.6%, 18,694 of 22,629 behind 367). The power scales with the pixel
rate: on the workload a pixel enters every 30 cycles. A chip that keeps the
block idle gates clk_core outside it. The registers that stay ungated
inside are mainly the lanes' (4,380 of the 5,163), whose multiply-add
stages the schedule keeps busy in 117 of 120 slots and whose conditioning
test loads through enables.

Clocks
======

clk_core enters at the south edge and clocks the core and the 19 SRAM
macros. clk_mem enters at the east edge and clocks only the FIFO's read side
and the score port. The two are asynchronous in func mode and come from one
source in the test modes.

The table gives the arrival of the rising edge at the clock pins inside
the block, counted from the edge at the block's pin, with the 5% derate of
sign-off (late at the latest, early at the earliest), from
``reports/views_check/clocks_func_*.txt`` of each build folder. The base
columns are those of the release 1.2.4 layout (``make views-check``). The
ECO columns are those of the release 1.2.2 layouts (``make
eco-views-check``), because the ECO revision's views were not written again
on its later layouts. The mean over the registers is the point from which the
port budgets count. The macros' clock pins hang on an early branch, and
their lead is the registers' mean less the macros' arrival. The base of
release 1.2.4 has 24,732 clk_core registers. In release 1.2.2 both
revisions had 22,552, the 213 spare flops among them, because the ECO
revision's 19 new flops are spare flops that hang on clk_core leaves in the
base already.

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
     - 2.951
     - 2.812
     - 1.936
     - 1.881
     - 1.369
     - 1.352
   * - clk_core registers, earliest
     - 2.307
     - 2.157
     - 1.497
     - 1.391
     - 1.022
     - 0.953
   * - clk_core registers, mean
     - 2.589
     - 2.414
     - 1.678
     - 1.566
     - 1.166
     - 1.088
   * - clk_core macros
     - 1.234 to 1.537
     - 1.135 to 1.337
     - 0.811 to 1.028
     - 0.745 to 0.874
     - 0.575 to 0.750
     - 0.527 to 0.629
   * - macro lead
     - 1.05 to 1.35
     - 1.08 to 1.28
     - 0.65 to 0.87
     - 0.69 to 0.82
     - 0.42 to 0.59
     - 0.46 to 0.56
   * - clk_mem registers, latest
     - 0.409
     - 0.405
     - 0.270
     - 0.262
     - 0.195
     - 0.185
   * - clk_mem registers, mean
     - 0.378
     - 0.366
     - 0.247
     - 0.238
     - 0.176
     - 0.169

The base's earliest clk_core register arrives 0.28 ns ahead of the mean at
slow and 0.77 ns after the latest macro. The port budgets count from the
mean, not from these extremes. The figures are on the views' parasitics,
which are sign-off's. Against release 1.1 the base's clk_core registers see
the clock 0.27 ns later at the mean at slow (release 1.1: 2.318 ns), the
macros 0.12 to 0.19 ns later (release 1.1: 1.117 to 1.345 ns), and the
clk_mem registers 0.02 ns earlier (0.400 ns). The clk_mem reset
synchronizer's two stages are placed in the output region, which lies within
470 um of the east edge (``reports/floorplan/regions.rpt``), beside the read
side that they reset, so the clk_mem tree stays short.

The specification limits the clk_core insertion delay to 3.0 ns at the slow
corner. The project's clock report, on the flow's nominal extraction, gives
2.748 ns there for the release 1.2.4 base (release 1.1: 2.519 ns). On the
views' max extraction of the release 1.2.4 base, which sign-off's slow corner
times, the latest register sits at 2.811 ns before the derate (the table's
figure without its 5%) and at 2.951 ns with it, so the limit holds there
too, by 0.19 and 0.05 ns. The clock balance aims the macros' branch 1.2 ns
ahead of the register leaves at slow before routing. After routing, the
macro lead over the registers that launch into each macro is 1.003 to 1.321
ns at slow (floor 0.90 ns, ceiling 1.50 ns) and 0.410 to 0.523 ns at fast
(floor 0.35 ns). The skew of the clk_core port registers about the mean is
0.097 ns at slow and 0.032 ns at fast, and that of the clk_mem port
registers 0.004 and 0.002 ns. On release 1.2.4's ECO revision's layout
(``make eco-clock-report``) the same report gave 2.751 ns, a macro lead of
1.006 to 1.323 ns at slow and 0.413 to 0.525 ns at fast, and the same port
register skews. Every figure passes, in the release 1.2.4 base the
insertion delay with 252 ps and the macro lead with 103 ps at slow and 60 ps
at fast to spare.
The ECO revision's clock cells and the clock nets of all 24,809 registers
are the base's (the frozen check of its whole sign-off run).

On the release 1.2.2 layouts the ECO revision's clk_core registers saw their
clock 1.6 ps later at the mean and 0.2 ps later at the latest at slow than
that release's base, although its clock tree is the base's. The difference
comes from coupling to the ECO's new wires. The clock nets above the leaves
(the trunk, the taps and the trees down to the clock gates and the leaf
buffers, not the trees behind the gates) are routed on a rule of twice the
spacing on Metal2 to Metal5, and the ECO routing keeps that spacing from
them. ``make eco-clock-coupling`` compares the clock nets of the two
revisions' sign-off extractions (slow corner) and lists those whose
capacitance changed by over 1 fF
(``reports/eco/clock_coupling_slow_1p08V_125C.rpt`` of the ECO revision's
folder). It was not run again on the release 1.2.2 layouts, so the rest of
this paragraph gives the figures of the release 1.2.1 layouts, not
re-measured. There all 4,615 nets that the two final DEFs marked as clock
nets had the same pins and the same wiring, 365 of them on the rule, and the
report listed 29 nets. Four were nets of the rule, by +7.6 fF in all and at
most +2.29 fF (``clock_macro_line_3_1_net``), and they gained ground
capacitance only, no coupling. The other 25 had no rule, leaf nets and nets
of the trees behind the clock gates, and gained +98.3 fF in all, the largest
``clknet_2_0__f_u_covariance__00021_`` (+16.94 fF),
``clock_gate_group_3_net`` (+10.36 fF) and
``clknet_2_0_0_u_covariance__00009_`` (+9.49 fF). All of the coupling that
the report listed for them, 125.9 fF, was to nets that the ECO stage routed:
53.6 fF to the buffered copy of the arriving flag's tap
(``_0250__eco_buffered``), 21.8 fF of it on the first of those nets, and
45.4 fF to four of the five nets that the ECO buffered from the column
island's flops to their loads up to 1.19 mm away
(``scan_net_85_eco_buffered`` to ``scan_net_88_eco_buffered``). In release
1.1, without the rule, 41 nets changed, three trunk nets gained 10 to 13 fF
each, and the registers' mean moved by 13 ps. The clk_mem arrivals do not
change.

The timing models carry the tree as clock tree path arcs, from the earliest
sink (a macro) to the latest register, without the derate, so that with the
derate they are the table's macro and register extremes. For clk_core in
the base of release 1.2.3 that makes 1.200 and 2.583 ns at slow, 0.800 and
1.703 ns at typical and 0.572 and 1.205 ns at fast (``make views-check``).
On the release 1.2.2 layouts the ECO revision's arrivals gave the same
figures as that release's base to 1 ps.

Port budgets
============

The block's constraints give each port the share of the period that the
specification leaves outside, counted from the mean clock arrival at the
block's registers. The timing models state the same ports against the rising
edge at the block's own clock pin instead, with the tree inside counted in.
That is why the input setup figures below are negative and the hold figures
large. A neighbour whose flops are clocked at the block's mean arrival M
has T - M - setup for its outside path. That is the budget plus the block's
slack at that port, plus about 0.15 ns at slow and 0.08 ns at fast, mostly
the late derate on M that the block's own timing applies and the model
leaves out. For pix_valid at slow in the base it is 6.667 - 2.436 + 0.991 =
5.22 ns against the budget of 4.33 ns, with a slack of 0.747 ns at that
port (the table gives the worst of each group).

The figures are the worst of each group at no input slew and 20 fF on each
output, as the timer reads the models in a small top with the func mode's
0.2 ns setup and 50 ps hold uncertainty and 5% derate. Over the slew and
load grid of section Checks the func models equal the block's own within 4.9
ps in the base and 4.1 ps in the ECO revision. The models' setup and hold
arcs already hold the block's derate, and their delay arcs do not, so the
chip must apply its usual 5% cell derate to the models as well and add its
own uncertainty.

The table gives the base revision of release 1.2.3 (``make views-check``).
The ECO revision's figures, those of its release 1.2.2 layout, are in
section Revisions.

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
     - setup -0.922, hold 1.761
     - setup -0.358, hold 0.864
     - 0.678 and 0.529
     - 1.525 and 0.154
   * - pix_ready
     - clk_core
     - output 4.33 ns
     - out 3.014 to 3.457
     - out 1.301 to 1.506
     - 1.070 and 0.483
     - 1.703 and 0.136
   * - score_data, score_valid
     - clk_mem
     - output 3.6 ns
     - out 0.963 to 1.503
     - out 0.398 to 0.591
     - 3.054 and 0.537
     - 3.772 and 0.184
   * - score_ready
     - clk_mem
     - input 3.6 ns
     - setup 1.612, hold -0.513
     - setup 0.761, hold -0.156
     - 2.399 and 0.857
     - 3.461 and 0.312
   * - scan_in[6:0]
     - clk_core
     - input 2.667 ns
     - setup -0.659, hold 1.733
     - setup -0.310, hold 0.919
     - 2.078 and 0.557
     - 3.141 and 0.099
   * - scan_in[7]
     - clk_mem
     - input 3.2 ns
     - setup 1.266, hold -0.733
     - setup 0.571, hold -0.210
     - 3.145 and 1.076
     - 4.051 and 0.366
   * - scan_out[7:0]
     - clk_core
     - output 2.667 ns
     - out 3.011 to 4.848
     - out 1.291 to 2.006
     - 1.320 and 0.481
     - 2.855 and 0.126
   * - rst_core_n
     - clk_core
     - one period to the synchronizer
     - setup 0.056
     - setup 0.016
     - see Resets
     - see Resets
   * - rst_mem_n
     - clk_mem
     - one period to the synchronizer
     - setup 1.026
     - setup 0.531
     - see Resets
     - see Resets

The slack is the block's own, against the budget in its func constraints
without the driving cells, for setup and then hold. The typical model lies
between the two (pix_* setup -0.557 ns and hold 1.188 ns, pix_ready 1.906 to
2.199 ns).

Against release 1.1 the clk_core figures of the models moved with the later
clock of section Clocks (pix_* setup -0.800 and hold 1.743 ns at slow in
release 1.1, now -0.922 and 1.761 ns), and the block's own worst setup slack
at the pixel ports at slow is now 0.678 ns (pix_data[20]), against 0.677 ns
for pix_data in release 1.1. The clk_mem inputs changed more. scan_in[7] now
reaches a first stage of the write pointer's synchronizer,
``u_fifo.u_write_pointer_sync.stage_q[0][4]``, which is the first flop of
chain 7 (release 1.1: the FIFO flop
``u_fifo.read_pointer_q[3]``), so its setup at slow went from 2.346 to
1.266 ns and its hold from -1.533 to -0.733 ns. rst_mem_n went from setup
2.151 to 1.026 ns, and rst_core_n from -0.987 to +0.056 ns (section
Resets). score_ready's setup went from 2.074 to 1.612 ns and its hold from
-0.400 to -0.513 ns.

In shift and capture both clocks run at 25 MHz and every port has 16 ns
outside. The shift and capture models give the same figures as the func
model at every port but the resets, within 0.3 ps in the base, because the
scan flops' data and scan inputs have their setup and hold arcs whatever the
scan enable, and the tree is the same. The resets reach their registers
directly in those modes. At slow, rst_core_n has setup 4.622 ns and hold
0.862 ns against clk_core, and rst_mem_n setup 2.780 ns and hold -0.595 ns
against clk_mem in the base (ECO revision on its release 1.2.2 layout 4.759
and 1.231 ns, 2.928 and -0.789 ns). The block's worst slack against the test
modes' budgets at slow is 16.80 ns for setup (rst_core_n) and 0.481 ns for
hold (scan_out[2]) in the base, and 16.68 and 0.208 ns in the ECO revision
of release 1.2.2.

Resets
======

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. At power-up the chip asserts both together
with both clocks running, holds each for at least its minimum length, and may
release them in either order. The restart times count from the later
release (*Tanana-RXD detector: interface*, section Resets). The base
column is that of the release 1.2.3 layout (``make views-check``), and the
ECO column that of the release 1.2.2 layout.

==========  ===========================  ====================  ====================
Reset       Minimum length               Pin to synchronizer,  Pin to synchronizer,
                                         slow, base            slow, ECO
==========  ===========================  ====================  ====================
rst_core_n  2 clk_core cycles (13.4 ns)  1.893 of 6.667 ns     1.600 of 6.667 ns
rst_mem_n   2 clk_mem cycles (16 ns)     0.960 of 8.0 ns       1.173 of 8.0 ns
==========  ===========================  ====================  ====================

The clk_mem synchronizer sits in the output region (section Clocks), 1.4
to 2.0 mm east and 0.9 to 1.3 mm north of the reset pins on the south edge.
rst_core_n takes longer to reach its synchronizer than in release 1.1
(0.786 ns) and rst_mem_n less (2.079 ns). Both keep most of their period.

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
shift. Its buffer tree had 4,030 cells (2,749 buffers and 1,281 inverters)
in the views' netlist of release 1.2.1, which was not counted again for
release 1.2.2. No cell of the block drives more than eight loads (sign-off's
electrical check).

There are eight chains from scan_in[k] to scan_out[k], with 23,336 scan flops
in the release 1.2.3 base, the 213 spare flops among them (the floorplan and
spare cell checks on the placed and finished layouts, and the scan shift
simulation, in the CI trial of 45a1a4b). The ECO revision has the same
chains, flop for flop, because its new flops are spare flops that sit in
them already and the ECO stage adds, removes and moves no cell
(``reports/eco/eco_change.rpt``). Its chains were not traced again. Every
chain ends on a clk_core flop. Chain 7 starts with the 76 clk_mem flops, the
first of them a first stage of the write pointer's synchronizer, and continues
into clk_core flops behind the lockup latch ``scan_lockup_latch``
(sg13g2_dllrq_1), which adds no shift cycle, so each chain shifts in exactly
as many cycles as it has flops.

=======  ===========  ===========  =======================================
Chain    Flops, base  Flops, ECO   Clocks
=======  ===========  ===========  =======================================
0        2,923        2,923        clk_core
1        2,905        2,905        clk_core
2        2,950        2,950        clk_core
3        2,906        2,906        clk_core
4        2,906        2,906        clk_core
5        2,920        2,920        clk_core
6        2,904        2,904        clk_core
7        2,922        2,922        clk_mem (76), lockup latch, clk_core
=======  ===========  ===========  =======================================

The chains differ in length by at most 46 flops (1.6%; the floorplan
check's ``scan_chains`` item on the release 1.2.3 base).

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

The ECO revision is a change of wires and vias on the base's spare cells
(*Tanana-RXD detector: specification*, section Metal-only change). Its layout
has every cell of the base, fill included, of the same master at the same
place, and no cell was added, removed, moved or resized (the ECO stage's
check, over 326,672 cells). The ECO stage connects 143 of the 2,412 spares
(release 1.1: 141). 130 take the cells of the two new modules, 19 of them
flops: the column count's 65, all but two capture flops in the ``column``
island beside the cs9 slice near the south edge, and the window count's 65 in
the ``mark`` island in the covariance former. The other 13 are spare buffers
that drive new loads of long or heavily loaded nets, five in the ``column``
island and eight in seven regular islands, each within 250 um of its net's
driver (at most 178 um). Among these nets are the column count's five outputs
to cs9's spare data pins and the ``mark`` island, whose farthest loads are
1.44 to 1.48 mm away, and the arriving flag's tap from the row select, whose
two new loads are up to 1.94 mm away (``reports/eco/eco_change.rpt``). Two of
the buffers, 83 and 66 um from cs9's macro, drive the column count's reads of
its data outputs A_DOUT[12] and A_DOUT[13], so that the macro pins stay within
their load limit of 64 fF. A_DOUT[14] and A_DOUT[15] found no free buffer
within reach and drive their new loads directly. Each flop that captures one
of cs9's data outputs takes the free spare flop nearest that pin, so the two
that capture A_DOUT[14] and A_DOUT[15] sit in the regular island ``x05y00``
beside the pins, and their own outputs make the long way. In sign-off's
electrical check at slow the largest load on any pin of the ECO revision is
then the same as the base's, 47.69 fF on A_DOUT[46] of the line buffer's
slot 3. Eight spares had no access left on the release 1.2.1 base, and the
assignment still passes them by: two mux2 and four inverters of the ``column``
island and the first mux2 of the ``mark`` island for their outputs, and a
buf_8 of the ``column`` island for its input. The four tie cells of cs9's
spare data bits stay placed and lose their loads, because the column count now
drives those pins. The new flops are spare flops that already hang on clk_core
leaves and sit in the chains, so the clock tree and the chains are those of
the base. In release 1.2.1 eight of them were in chain 2 and eleven in chain
3, and this was not counted again for release 1.2.2.

The stage routes the 219 nets that change, 32 of them base nets that only
gain pins and keep their wires, on Metal2 to Metal4 with every other wire
held, and it keeps the clock rule's spacing from the clock nets above the
leaves (section Clocks). One of the 32 base nets that gain a load has wires
on Metal5 in this layout, so it gets its new branches in a second routing
pass, which keeps its wires and blocks Metal5 and Via4 around them
(``reports/eco/route_summary_upper.rpt``, release 1.2.1: two such nets,
release 1.1: three). The ECO revision so changes only the masks of Via1 to
Metal4 (section Spare cells).

The ECO revision's views and checks are those of its own build folder. Its
port figures follow, in the form of the table in section Port budgets. They
are those of its release 1.2.2 layout (``make eco-views-check``), because
its views were not written again on the release 1.2.3 layout, and the
comparisons of its port figures with the base's are with those of release
1.2.2's base. score_data, score_valid and score_ready have the base's
figures to 0.1 ps, scan_in[7] to 0.2 ps, and rst_mem_n is within 2.1 ps of
them.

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
     - setup -1.070, hold 2.061
     - setup -0.420, hold 0.995
     - 0.847 and 0.208
     - 1.591 and 0.015
   * - pix_ready
     - clk_core
     - output 4.33 ns
     - out 3.431 to 3.907
     - out 1.502 to 1.726
     - 0.595 and 0.921
     - 1.463 and 0.330
   * - score_data, score_valid
     - clk_mem
     - output 3.6 ns
     - out 1.026 to 1.576
     - out 0.423 to 0.614
     - 2.980 and 0.600
     - 3.750 and 0.198
   * - score_ready
     - clk_mem
     - input 3.6 ns
     - setup 1.780, hold -0.547
     - setup 0.810, hold -0.180
     - 2.232 and 0.890
     - 3.410 and 0.337
   * - scan_in[6:0]
     - clk_core
     - input 2.667 ns
     - setup -0.774, hold 2.013
     - setup -0.361, hold 0.947
     - 2.214 and 0.255
     - 3.195 and 0.063
   * - scan_in[7]
     - clk_mem
     - input 3.2 ns
     - setup 1.410, hold -0.882
     - setup 0.615, hold -0.254
     - 3.001 and 1.225
     - 4.005 and 0.412
   * - scan_out[7:0]
     - clk_core
     - output 2.667 ns
     - out 3.472 to 4.391
     - out 1.482 to 1.849
     - 1.775 and 0.938
     - 3.004 and 0.345
   * - rst_core_n
     - clk_core
     - one period to the synchronizer
     - setup -0.195
     - setup -0.068
     - see Resets
     - see Resets
   * - rst_mem_n
     - clk_mem
     - one period to the synchronizer
     - setup 1.240
     - setup 0.605
     - see Resets
     - see Resets

The typical model gives pix_* setup -0.652 ns and hold 1.371 ns, and
pix_ready 2.191 to 2.506 ns. Per port, the largest changes of the models
against the base are at slow and at most 26.3 ps. rst_core_n's setup grows
by 26.3 ps, scan_out[3] leaves up to 25.6 ps later (22.3 ps at its
earliest), scan_in[3]'s hold grows by 11.8 ps and its setup falls by
10.6 ps, and the other clk_core scan pins move by up to 14.9 ps
(scan_out[2]). The pixel stream and pix_ready move by up to 3.8 ps and
rst_mem_n by 2.1 ps. At slow and fast the block's own slack at a port gains
up to 45.8 ps (scan_out[3], hold at slow) and loses at most 26.6 ps
(rst_core_n's recovery at slow), among the data ports at most 23.7 ps
(scan_out[3], setup at fast). At typical the changes are smaller, at most
15.8 ps. Each revision's constraints refer the port delays to a register of
their own (below), and the block's own timing of a port depends on where that
register sits in the tree. Every port keeps its
budget with room in both revisions.

The other figures that differ are these.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - ECO revision
   * - Spare cells connected
     - none
     - 143 (130 of the modules, 13 buffers)
   * - Nets routed by the ECO stage
     - none
     - 219 (32 of them base nets that gain pins)
   * - clk_core registers' mean arrival, slow (views)
     - 2.436 ns
     - 2.414 ns
   * - Flow timing after routing, setup at slow, hold at slow and fast
     - +0.379, +0.197 and +0.097 ns
     - +0.234, +0.191 and +0.098 ns
   * - Register clock pin that stands for the mean arrival in the views'
       constraints (clk_core)
     - ``u_line_buffer.u_slot[0].u_slice.data_q[56]$_DFF_P_/CLK``
     - ``spare_x00y06_sdfrbpq_1_0/CLK``
   * - Whole sign-off run
     - SIGNOFF PASS, 29 checks (lock, no frozen)
     - SIGNOFF PASS, 29 checks (frozen, no lock)
   * - Sign-off setup slack (slow, func) and hold slack (fast)
     - +0.325 and +0.074 ns
     - +0.133 and +0.028 ns
   * - Power at the typical corner on the workload
     - 97.78 mW
     - 92.55 mW

The base column is that of the release 1.2.3 layout (``make views-check``,
``make interface-paths``, its whole sign-off run); the spare and ECO-route
rows and the whole ECO column are those of the release 1.2.2 layouts.

The flow timing is that of ``reports/eco/timing.rpt`` in each build folder,
on the flow's nominal extraction. There the ECO revision loses 0.058 ns of
setup slack at slow (release 1.1: none). Its worst path starts at
``u_covariance.second_q[6]``, whose net gains a load 574 um away through a
spare buffer 109 um from the flop, and ends at
``u_covariance.g_sum[21].g_product.sum_q[25]`` with +0.234 ns. The flop then
drives 44 fF (release 1.2.2's layouts). The release 1.2.3 base's worst path
at slow in the flow runs from ``u_solver.g_lane[0].u_lane.u_fma.result[22]``
to ``u_solver.g_lane[0].u_lane.norm_log_q[13]`` (+0.379 ns,
``reports/interface_paths/interface_paths.rpt``); sign-off, on the max
extraction and with its derate, finds its worst from
``u_solver.g_lane[0].u_lane.issue_q[11]`` to
``u_solver.g_lane[0].u_lane.u_fma.s1_special_sign`` (+0.325 ns).

The two abstracts are the same, pin for pin and shape for shape. Each
revision's constraints refer the port delays to a register whose clock
arrives at that revision's own mean, so the chip should take the SDC of
the same revision as the netlist and the models.

Spare cells
===========

The base carries 2,412 spare cells for metal-only fixes (*Tanana-RXD
detector: specification*, section Spare cells): 92 regular islands on a
250 um grid, each of 23 cells (two scan flops, two NAND2, two NOR2, two
inverters of drive 1 and one of drive 4, a buffer of drive 2 and one of
drive 8, MUX2, XOR2, XNOR2, AOI21, OAI21, a free tie pair and the five ties
that hold the inputs), and two large islands at the ECO's sites: ``column``
beside the cs9 slice, near (1050, 168) um, and ``mark`` east of ``mark_q``
in the covariance former. Every spare is named ``spare_ISLAND_TYPE_N`` and
is fixed in place. Gate inputs are tied low and outputs open. Spare flops
hang on free-running clk_core leaves and sit in the scan chains. The spares
take 0.0345 mm2, which is 1.3% of the cell area and 0.5 points of
utilization.

The ECO revision uses 143 of them (section Revisions). The ``column``
island gives 68 and keeps 82, the ``mark`` island gives 65 and keeps 81,
and seven regular islands give eight buffers and two flops, two buffers and
both flops from ``x05y00``. The table gives them by unit for the release 1.2.1
layouts, taking each island to the unit with the most cells around it
(``scripts/spare_report.py`` on the two final DEFs). It was not made again
for release 1.2.2, whose floorplan moved the lanes, so its shares may have
changed, and release 1.2.2 uses one spare fewer.

===================  =======  ======  ===============  =====
Unit                 Islands  Spares  Used by the ECO  Left
===================  =======  ======  ===============  =====
column sums          21       610     75               535
covariance former    22       629     69               560
input unit           1        23      0                23
line buffer          15       345     0                345
output and FIFO      4        92      0                92
solver lanes 0 to 3  31       713     0                713
===================  =======  ======  ===============  =====

The frozen check of the ECO revision's whole sign-off run compares its final
DEF with the base's and finds no change in the base layers, the clock tree or
the wiring on Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2, and no
cell added, removed, moved or resized. The comparison of the two revisions'
GDS, layer by layer (``make eco-masks``), was not repeated on release 1.2.2.
On release 1.2.1 it found 6 of the 34 layers changed: Via1, Metal2, Via2,
Metal3, Via3 and Metal4. Every front-end layer, Metal1, Via4, Metal5, TopVia1
and TopMetal1 were those of the base, and the layout had no TopVia2 or
TopMetal2 shape. The base's front-end masks, its Metal1 mask and its masks
from Via4 up should therefore serve both revisions again.

Checks
======

``make views-check`` holds the views to the routed database that they came
from, and ``make views-rc-check`` holds the parasitics to sign-off's
(section Parasitics). Every check is seen to fail on the faulty inputs in
``tests/faults/views``, which the same targets run each time, and they did so
in both build folders (the base's on its release 1.2.3 layout, the ECO
revision's on its release 1.2.2 layout).

The abstract check (``scripts/check_abstract.py``) reads the abstract and
the layout's DEF. Every pin must have the same name, direction, use, layer
and shapes in both, and no pin may be in one alone. Every point of the
layout's wiring, every via and the corners of every cell and macro must lie
under an obstruction on its layer, and no layer that the layout leaves free
may be blocked. In the base of release 1.2.3 (``make views-check``) and in
the ECO revision of release 1.2.2 all 128 pins with 421 shapes match, the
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
outputs are 0, 0.1 and 0.26 pF. The tables run from 0 to about 2.5 ns and
from each output's own capacitance to 0.3 pF, and the design rules allow a
transition of 2.5 ns and 0.3 pF on an output. In the release 1.2.1 models,
the last whose tables were read, the slew axes ended between 2.492 and
2.500 ns (2.492 ns in the data slew of rst_core_n's setup arcs, 2.495 ns in
the arcs of clk_mem) and the largest output capacitance was 0.050 pF
(score_data[11] at slow). Each clock slew meets
each data slew at the inputs and each load at the outputs, and the
constraints' own point (no slew, 20 fF) follows. Seven points lie off that
grid. In four the two clock pins are driven apart
(clk_core and clk_mem at 0 and 2.49 ns, 2.49 and 0, 0 and 1.0, 1.0 and 0
ns), with data slews and loads from both ends and the middle of the tables;
there each port's figures follow the slew on its own clock's pin. Three lie
between the grid's slews and loads, where the models interpolate: 0.5 ns
with 0.05 pF, 1.75 ns with 0.18 pF, and clock pins at 0.25 and 1.75 ns with
0.25 ns and 0.18 pF. That gives 16 points for the inputs and 17 for the
outputs. The largest differences, over all points and ports, were these.
The base's rows come from ``make views-check`` on the release 1.2.3 layout,
and the ECO revision's from ``make eco-views-check`` on the release 1.2.2
layout.

========  =================  =======================  =======================  =======================
Revision  Corner             func                     shift                    capture
========  =================  =======================  =======================  =======================
base      slow, max RC       4.9 ps (scan_out)        5.0 ps (scan_out)        4.9 ps (scan_out)
base      typical, nom RC    2.4 ps (scan_out)        2.4 ps (scan_out)        2.4 ps (scan_out)
base      fast, min RC       1.5 ps (rst_mem_n)       1.6 ps (rst_mem_n)       1.6 ps (rst_mem_n)
ECO       slow, max RC       4.1 ps (scan_out)        4.1 ps (scan_out)        4.1 ps (scan_out)
ECO       typical, nom RC    2.6 ps (scan_out)        2.6 ps (scan_out)        2.6 ps (scan_out)
ECO       fast, min RC       2.0 ps (scan_out)        2.0 ps (scan_out)        2.0 ps (scan_out)
========  =================  =======================  =======================  =======================

Every check passed, with 3,900 figures in func and 3,932 in shift and
capture. In the base the largest difference, 5.0 ps in shift and 4.9 ps in
func and capture, is 0.10% of its figure, a latest clock to output of
scan_out[7] at slow (4.797 ns), at the point between the grid's slews and
loads of 0.5 ns and 0.05 pF. At each clock slew of the grid (0, 1.0 and
2.49 ns) it is 4.4 to 4.5 ps, and with the clock pins apart 4.3 to 4.5 ps,
so the differences do not grow towards the edges of the grid. In the ECO
revision of release 1.2.2 the largest was 4.1 ps, the same at each clock
slew of the grid and 3.8 to 4.1 ps with the clock pins apart. In
proportion, over the figures of at least 0.1 ns, the largest is 1.1%,
1.1 ps on a setup of pix_data[29] of -0.104 ns at fast in the base, and
0.8%, 1.4 ps on one of -0.169 ns in the ECO revision, which the bound of
10 ps admits.

Each model fault below was seen to fail, the first two at the constraints'
point and the next two only at the far end of a table:

* score_valid 0.5 ns late (func model), and pix_valid without its setup arc
* score_valid 0.4 ns late at the largest load of its tables alone
* pix_valid's setup 0.5 ns larger at the largest data slew of its tables alone
* scan_out[3] 0.5 ns late (shift model), and score_ready without its hold arc
  (capture model)

The parasitics check failed on the max file with its capacitance back at
nominal, with the net score_valid 50% heavier, and without that net, and the
port timing on it failed with every resistance 50% higher, in both build
folders (``make views-rc-check``, the base's on release 1.2.3).

What was not checked
====================

* Slews and loads other than the 33 points, in particular beyond the
  tables (about 2.49 ns, 0.3 pF), where the models extrapolate. The grid's
  2.49 ns lay just inside every table of the release 1.2.1 models, clk_mem's
  included (section Checks).
* No fault input was made that only the points with the clock pins apart
  would catch; a model arc on the wrong clock pin already fails on the
  clock name at every point.
* The change of mode itself. scan_en and test_mode are held by case analysis
  in every mode, so neither the block's constraints nor the models time
  scan_en between the last shift and the capture pulse.
* The kit's spread of wire resistance between its min and max rule sets in
  sign-off or in the views: neither's max and min parasitics hold it. Its
  effect on the block's own slack is reported (section Parasitics), not
  signed off.
* The abstract's antenna figures, and obstructions against wire widths
  rather than wire centres.
* The GDS and the netlist of the views beyond the blocks' own sign-off.
  The sign-off runs' DRC (590 rules of the kit's deck, the macros as black
  boxes) and LVS passed on the same layouts. The kit's extra DRC rules,
  which those runs leave out, were not run on the release 1.2.2 GDS (they
  passed with no marker on release 1.1's, run record "Extra DRC rules").
* The clock rule's double spacing. Sign-off's routing check holds the nets
  of a non-default rule to the LEF's spacing, not to the rule's, so the
  spacing that the route and the ECO routing keep from the rule nets is
  the router's alone.
* The reset bound of one period, which the models cannot hold (section
  Resets).
