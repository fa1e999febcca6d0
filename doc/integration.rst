=================================
Tanana-RXD detector: integration
=================================

The detector comes to the chip as one hard block, ``rxd_top``, 2,938.56 by
2,211.30 um, with its signal pins on three edges, its supplies on TopMetal1
straps and TopMetal2 left free for the chip. These notes give what chip
integration needs to place, power, clock, time and test it. What is seen at
the ports is specified in *Tanana-RXD detector: interface*.

Two revisions ship from one frozen base (section Revisions). The layouts of
release 1.2 carry the power recovery (clock gates, SRAM enables and a
spacing rule on the clock nets above the leaves; the ports, pins, outline
and macros are release 1.1's). For them these notes give the power
(section Power), the clock figures (section Clocks) and the sign-off
results (below). The other figures in these notes, the models' port
timing and the tables of section Revisions among them, are from the runs
of the release 1.1 layouts and have not been written again for 1.2; the
views of the 1.2 layouts pass ``make views-check`` (base) and are built
and checked by ``make views``, ``make views-check`` and their ECO
counterparts as before.

For the release 1.2 layouts, whole sign-off runs with ``--record`` gave
SIGNOFF PASS for both revisions: setup +0.298 ns (base) and +0.187 ns
(ECO revision) at slow in func mode, hold +0.066 and +0.066 ns at fast,
84.43 and 84.45 mW at the typical corner on the workload (run record
"Power recovery").

The figures below that are not marked as release 1.2's are from the runs
of the release 1.1 layouts. The base
revision's layout is the one in ``build/rxd``, and the ECO revision's is the
one that the ECO stage built on it in ``build/eco/layout``. The views of both
revisions, their checks and the correlation of their parasitics with
sign-off's were written by ``make views-check`` and ``make views-rc-check``
in ``build/rxd`` and, with ``BUILD_DIR=build/eco/layout``, in
``build/eco/layout``. The clock report's figures come from ``make
clock-report`` on the base layout. Where a figure is given once, it holds
for both revisions.

The whole sign-off runs of these layouts (``make signoff-run`` and ``make
eco-signoff-run``) gave SIGNOFF PASS with 29 checks each. The base's run
includes the lock check and the ECO revision's the frozen check, and each
run found the other check not applicable. The setup slack is +0.308 ns in
both (func mode, slow corner), and the hold slack +0.095 ns in both (fast
corner). Those runs timed the block with the flow platform's older copy of
the cell Liberty (revision 0.1.3). Sign-off now takes the kit's own
(revision 0.1.4), which synthesis, the layout and these views use; on it
the same layouts gave SIGNOFF PASS again, with setup +0.203 ns and hold
+0.071 ns in both revisions, and 128.8 and 129.0 mW (run record "Sign-off
on the kit's own Liberty"). The views were always written with the kit's
library, so they match the newer runs.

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

``make rc-spread`` (and ``make eco-rc-spread``) shows what that spread does.
It writes copies of the slow corner's and the fast corner's parasitics with
every resistor 0.83 and 1.17 times nominal and the corner's capacitance
kept, and times the whole block in each mode at each corner, one corner a
session, with the layout tool's timer and the kit's Liberty. Against the
same timing on the nominal resistance, on the layouts of release 1.1:

==========================  ==================  ====================  ====================
Slack                       Nominal resistance  0.83 times            1.17 times
==========================  ==================  ====================  ====================
setup, slow (func)          +0.204 ns           +0.205 ns (+0.6 ps)   +0.204 ns (0.0 ps)
hold, slow (every mode)     +0.305 ns           +0.289 ns (-16.3 ps)  +0.306 ns (+1.3 ps)
hold, fast (every mode)     +0.071 ns           +0.081 ns (+9.6 ps)   +0.055 ns (-16.3 ps)
==========================  ==================  ====================  ====================

The nominal column equals sign-off's slacks on the kit's Liberty to 1 ps.
These are the base's. The ECO revision's are the same but for hold at slow
at 0.83 times, +0.296 ns (-9.0 ps). No slack turns negative, and the largest
loss is 16.3 ps of hold. This is a report, not sign-off: sign-off times the
nominal resistance only.

``make views-rc-check`` compares each file with the parasitics that the
whole sign-off run of the same layout wrote for its corner
(``build/signoff/rxd/parasitics`` for the base and
``build/eco/tree/build/signoff/rxd_eco/parasitics`` for the ECO revision,
or the folder that ``VIEWS_RC_REFERENCE`` names). Every net must be in both
files. The total capacitance of each net must agree within 1% or 0.1 fF,
with a mean difference of at most 0.2%, and the sum of its resistors within
1% or 1 ohm. The block's func port timing on either file must agree within
0.5% or 2 ps at every point of the slew and load grid of section Checks.
The check was run against the parasitics of the whole sign-off runs of
these layouts.

========  =================  =======  ====================  ==============  ============
Revision  Corner             Nets     Capacitance per net,  Resistance per  Port timing,
                                      largest and mean      net, largest    largest
========  =================  =======  ====================  ==============  ============
base      slow, max RC       136,682  0.001%, under 0.001%  under 0.001%    0.1 ps
base      typical, nom RC    136,682  0.001%, under 0.001%  under 0.001%    0.0 ps
base      fast, min RC       136,682  0.001%, under 0.001%  under 0.001%    0.1 ps
ECO       slow, max RC       136,787  0.001%, under 0.001%  under 0.001%    0.1 ps
ECO       typical, nom RC    136,787  0.001%, under 0.001%  under 0.001%    0.0 ps
ECO       fast, min RC       136,787  0.001%, under 0.001%  under 0.001%    0.1 ps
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
pins is 0.076% on VDD and 0.069% on VSS in release 1.2's base (0.07% on
each in release 1.1), and its power at the typical corner on the
testbench's sustained workload is 84.43 mW in the base and 84.45 mW in
the ECO revision of release 1.2 (release 1.1.1: 128.85 and 129.04 mW;
whole sign-off runs on the kit's Liberty). The limit of 3% per rail in the
specification is the block's alone, and the chip's drop above the pins
comes on top.

Where release 1.2's base draws its power, from ``make power-breakdown`` on
its whole sign-off run (the same activity and parasitics as sign-off's
figure, whose total it equals)::

    group                                                     mW       %
    clock network                                         41.876   49.60
      clock buffers and inverters, internal               11.553   13.68
      clock gates (390 sg13g2_slgcp_1), internal           0.988    1.17
      clock wires, switching of the clock nets            10.068   11.92
      register clock pins, internal with the clock alone  19.267   22.82
    register internal power otherwise                     17.927   21.23
    register outputs, switching                            2.157    2.55
    combinational logic, internal and switching           19.892   23.56
      hold and repair cells among it                       7.356    8.71
    SRAM macros (19)                                       1.156    1.37
    spare cells                                            1.386    1.64
    leakage, all cells                                     0.036    0.04
    total                                                 84.430  100.00

    unit, with the clock network shared out by sinks          mW
    input unit                                             0.664
    line buffer, with its nine macros                      3.155
    column sums, with their ten macros                    12.339
      outer products                                       2.490
    covariance former                                      8.546
    solver                                                47.423
      each of the four lanes                      11.49 to 11.94
    output unit                                            0.056
    FIFO                                                   1.783
    hold and repair cells at the top                       7.359
    spare cells                                            2.958

87.2% of the registers sit behind a clock gate. The power scales with the
pixel rate: on the workload a pixel enters every 30 cycles. A chip that
keeps the block idle gates clk_core outside it; the registers that stay
ungated inside are mainly the lanes' multiply-add stages, which the
schedule keeps busy in 118 of 120 slots.

Clocks
======

clk_core enters at the south edge and clocks the core and the 19 SRAM
macros. clk_mem enters at the east edge and clocks only the FIFO's read side
and the score port. The two are asynchronous in func mode and come from one
source in the test modes.

The table gives, for release 1.1's layouts, the arrival of the rising edge
at the clock pins inside the block, counted from the edge at the block's pin, with the 5% derate of
sign-off (late at the latest, early at the earliest). The mean over the
registers is the point from which the port budgets count. The macros' clock
pins hang on an early branch, and their lead is the registers' mean less the
macros' arrival. Both revisions have 22,156 clk_core registers, the 213
spare flops among them, because the ECO revision's 19 new flops are spare
flops that hang on clk_core leaves in the base already.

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
     - 2.657
     - 2.675
     - 1.707
     - 1.719
     - 1.175
     - 1.184
   * - clk_core registers, earliest
     - 2.061
     - 2.070
     - 1.324
     - 1.332
     - 0.906
     - 0.912
   * - clk_core registers, mean
     - 2.318
     - 2.331
     - 1.494
     - 1.503
     - 1.031
     - 1.037
   * - clk_core macros
     - 1.117 to 1.345
     - 1.119 to 1.346
     - 0.728 to 0.886
     - 0.735 to 0.886
     - 0.509 to 0.635
     - 0.510 to 0.635
   * - macro lead
     - 0.97 to 1.20
     - 0.98 to 1.21
     - 0.61 to 0.77
     - 0.62 to 0.77
     - 0.40 to 0.52
     - 0.40 to 0.53
   * - clk_mem registers, latest
     - 0.432
     - 0.432
     - 0.283
     - 0.283
     - 0.201
     - 0.201
   * - clk_mem registers, mean
     - 0.400
     - 0.400
     - 0.261
     - 0.261
     - 0.185
     - 0.185

In release 1.2's base the views give (ns, same derate): clk_core
registers latest, earliest and mean 3.172, 2.488 and 2.785 at slow, 2.082,
1.619 and 1.802 at typical, 1.500, 1.116 and 1.251 at fast; the macros
1.580 to 1.896, 1.037 to 1.253 and 0.736 to 0.907; the clk_mem registers'
mean 0.716, 0.479 and 0.342 (``reports/views_check/clocks_func_*.txt``).
The ECO revision's views give its clk_core registers' mean 1.9 ps and
their latest 2.3 ps later than the base's at slow (2.787 and 3.174 ns),
against 13 and 18 ps in release 1.1; its clk_mem figures are the base's.
The port budgets count from the mean, and the views' checks hold every
port's budget on them.

The earliest clk_core register of release 1.1 arrives 0.26 ns ahead of the
mean at slow and 0.72 ns after the latest macro. The port budgets count from the mean,
not from these extremes. The figures are on the views' parasitics, which
are sign-off's.

The ECO revision's clk_core registers see their clock later than the base's,
by 13 ps at the mean and 18 ps at the latest at slow, although its clock
cells and clock wires are the base's: all 4,058 clock nets of the two final
DEFs have the same pins and the same wiring. The difference is coupling to
the ECO's new wires. ``make eco-clock-coupling`` compares the clock nets of
the two revisions' sign-off extractions (slow corner) and lists 41 whose
capacitance changed by over 1 fF. The largest are three of the tree's trunk
nets, ``clock_macro_line_4_1_net`` (+12.95 fF), ``clock_arm_west_1_net``
(+11.49 fF) and ``clock_feed_1_net`` (+10.01 fF), and
``clock_gate_group_3_net`` (+7.97 fF); each gains 10 to 17 fF of coupling
and loses 2 to 4 fF to ground. Nearly all of the gained coupling is to the
five nets that the ECO buffers from the column island's flops to their
loads beside the cs9 slice and in the window site's island, up to 1.3 mm
away (``scan_net_80_eco_buffered`` to ``scan_net_84_eco_buffered``), which
run beside the trunks on Metal2 to Metal4; the rest is to other new ECO
nets. The ECO routing keeps no spacing
from clock wires. The clk_mem arrivals do not
change.

The specification limits the clk_core insertion delay to 3.0 ns at the slow
corner. The project's clock report, on the flow's nominal extraction, gives
2.971 ns there for release 1.2's base (2.519 ns in release 1.1): the trees
behind the 94 new clock gates are a level deeper, and the latest registers
are a lane's register file. The macro lead over the registers that launch
into each macro is 0.909 to 1.102 ns at slow (floor 0.90 ns) and 0.363 to
0.411 ns at fast. The skew of the clk_core port registers about the mean is
0.132 ns at slow and 0.048 ns at fast, and that of the clk_mem port
registers 0.056 and 0.009 ns. On the ECO revision's layout (``make
eco-clock-report``) the same report gives 2.971 ns, a macro lead of 0.908
to 1.100 ns at slow and 0.363 to 0.410 ns at fast, and port register skews
of 0.132 and 0.047 ns (clk_core) and 0.056 and 0.009 ns (clk_mem); every
figure passes, the insertion delay with 29 ps and the macro lead with 8 ps
to spare. Its clock cells and the clock nets of all 22,273 registers are
the base's (the ECO stage's check).

In release 1.2 the 504 clock nets above the leaves (the trunk, the taps and
the trees down to the clock gates and the leaf buffers, not the trees
behind the gates) are routed on a rule of twice the spacing on Metal2 to
Metal5, and the ECO routing keeps that spacing from them. ``make
eco-clock-coupling`` on the two revisions' sign-off extractions (slow
corner) lists 31 clock nets whose capacitance changed by over 1 fF: 5 of
the rule's nets, by +11.8 fF in all and at most +3.5 fF
(``clock_macro_line_3_1_net``), and 26 nets of the trees behind the clock
gates, which have no rule, by +88.7 fF in all and at most +9.35 fF. In
release 1.1 three trunk nets had gained 10 to 13 fF each, and the
registers' arrivals moved by 13 ps at the mean; in release 1.2 they move
by 1.9 ps.

The timing models carry the tree as clock tree path arcs, from the earliest
sink (a macro) to the latest register, without the derate. For clk_core in
the base these are 1.175 and 2.530 ns at slow, 0.766 and 1.626 ns at typical
and 0.536 and 1.119 ns at fast, which with the derate are the table's macro
and register extremes. The ECO revision's models give 1.178 and 2.547 ns,
0.774 and 1.637 ns, and 0.537 and 1.128 ns.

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
model leaves out. For pix_valid at slow it is 6.667 - 2.318 + 0.880 =
5.23 ns against the budget of 4.33 ns.

The figures are the worst of each group at no input slew and 20 fF on each
output, as the timer reads the models in a small top with the func mode's
0.2 ns setup and 50 ps hold uncertainty and 5% derate. Over the slew and
load grid of section Checks they equal the block's own within 3.9 ps in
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
     - setup -0.800, hold 1.743
     - setup -0.281, hold 0.852
     - 0.677 and 0.432
     - 1.516 and 0.108
   * - pix_ready
     - clk_core
     - output 4.33 ns
     - out 2.929 to 3.346
     - out 1.270 to 1.464
     - 1.042 and 0.497
     - 1.685 and 0.171
   * - score_data, score_valid
     - clk_mem
     - output 3.6 ns
     - out 1.072 to 1.550
     - out 0.439 to 0.615
     - 3.056 and 0.615
     - 3.764 and 0.199
   * - score_ready
     - clk_mem
     - input 3.6 ns
     - setup 2.074, hold -0.400
     - setup 0.940, hold -0.114
     - 1.901 and 0.774
     - 3.262 and 0.286
   * - scan_in[6:0]
     - clk_core
     - input 2.667 ns
     - setup -0.048, hold 1.572
     - setup -0.104, hold 0.846
     - 1.587 and 0.602
     - 3.002 and 0.114
   * - scan_in[7]
     - clk_mem
     - input 3.2 ns
     - setup 2.346, hold -1.533
     - setup 0.954, hold -0.495
     - 2.029 and 1.907
     - 3.648 and 0.667
   * - scan_out[7:0]
     - clk_core
     - output 2.667 ns
     - out 2.804 to 4.716
     - out 1.226 to 1.944
     - 1.357 and 0.372
     - 2.857 and 0.127
   * - rst_core_n
     - clk_core
     - one period to the synchronizer
     - setup -0.987
     - setup -0.358
     - see Resets
     - see Resets
   * - rst_mem_n
     - clk_mem
     - one period to the synchronizer
     - setup 2.151
     - setup 0.949
     - see Resets
     - see Resets

The slack is the block's own, against the budget in its func constraints
without the driving cells, for setup and then hold. The typical model lies
between the two (pix_* setup -0.462 ns and hold 1.157 ns, pix_ready 1.865 to
2.140 ns).

In shift and capture both clocks run at 25 MHz and every port has 16 ns
outside. The shift and capture models give the same figures as the func
model at every port but the resets, because the scan flops' data and scan
inputs have their setup and hold arcs whatever the scan enable, and the
tree is the same. The resets reach their registers directly in those modes.
At slow, rst_core_n has setup 3.352 ns and hold 1.655 ns against clk_core,
and rst_mem_n setup 3.808 ns and hold -1.582 ns against clk_mem (ECO
revision 3.354 and 1.663 ns, 3.808 and -1.583 ns). The block's worst slack
against the test modes' budgets at slow is 18.19 ns for setup (rst_core_n)
and 0.372 ns for hold (scan_out) in the base, and 18.17 and 0.406 ns in the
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
rst_core_n  2 clk_core cycles (13.4 ns)  0.786 of 6.667 ns     0.797 of 6.667 ns
rst_mem_n   2 clk_mem cycles (16 ns)     2.079 of 8.0 ns       2.080 of 8.0 ns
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
shift. Its buffer tree in the views' netlist has 4,034 cells (2,641 buffers
and 1,393 inverters), none driving more than eight loads.

There are eight chains from scan_in[k] to scan_out[k], with 22,232 scan
flops, the 213 spare flops among them (place stage's chain report). The ECO
revision has the same chains, flop for flop, because its new flops are spare
flops that sit in them already (the ECO stage's check). Every chain ends on a
clk_core flop. Chain 7 starts with the 76 clk_mem flops and continues into
clk_core flops behind the lockup latch ``scan_lockup_latch``
(sg13g2_dllrq_1), which adds no shift cycle, so each chain shifts in exactly
as many cycles as it has flops.

=======  ===========  ===========  =======================================
Chain    Flops, base  Flops, ECO   Clocks
=======  ===========  ===========  =======================================
0        2,785        2,785        clk_core
1        2,767        2,767        clk_core
2        2,779        2,779        clk_core
3        2,801        2,801        clk_core
4        2,766        2,766        clk_core
5        2,770        2,770        clk_core
6        2,766        2,766        clk_core
7        2,798        2,798        clk_mem (76), lockup latch, clk_core
=======  ===========  ===========  =======================================

The chains differ in length by at most 35 flops.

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
(*Tanana-RXD detector: specification*, section Metal-only change). Its
layout has every cell of the base, fill included, of the same master at the
same place, and no cell was added, removed, moved or resized. The ECO stage
connects 141 of the 2,412 spares. 130 take the cells of the two new modules,
19 of them flops: the column count's 65 in the ``column`` island beside the
cs9 slice near the south edge, and the window count's 65 in the ``mark``
island in the covariance former. The other 11 are spare buffers that drive
the new loads of long nets, six in the ``column`` island and one in each of
five regular islands, each within 250 um of its net's driver. Among these
nets are the column count's five outputs to cs9's spare data pins and the
``mark`` island, and the arriving flag's tap from the row select, whose two
new loads are about 2 mm away. The four tie cells of cs9's spare data bits
stay placed and lose their loads, because the column count now drives those
pins. The new flops are spare flops that already hang on clk_core leaves and
sit in the chains, eight of them in chain 2 and eleven in chain 3, so the
clock tree and the chains are those of the base.

The stage routes the 210 changed nets on Metal2 to Metal4 with every other
wire held. The three base nets with Metal5 wires that gain a load keep their
wires, and a second pass adds their new branches. The ECO revision so
changes only the masks of Via1 to Metal4 (section Spare cells).

The ECO revision's views and checks are those of its own build folder. Its
port figures follow, in the form of the table in section Port budgets.
score_data, score_valid and score_ready have exactly the base's figures, and
scan_in[7] and rst_mem_n are within 1 ps of them.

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
     - setup -0.814, hold 1.758
     - setup -0.286, hold 0.860
     - 0.679 and 0.432
     - 1.515 and 0.105
   * - pix_ready
     - clk_core
     - output 4.33 ns
     - out 2.945 to 3.364
     - out 1.277 to 1.472
     - 1.062 and 0.524
     - 1.672 and 0.161
   * - score_data, score_valid
     - clk_mem
     - output 3.6 ns
     - out 1.072 to 1.550
     - out 0.439 to 0.615
     - 3.056 and 0.615
     - 3.764 and 0.199
   * - score_ready
     - clk_mem
     - input 3.6 ns
     - setup 2.074, hold -0.400
     - setup 0.940, hold -0.114
     - 1.901 and 0.774
     - 3.262 and 0.286
   * - scan_in[6:0]
     - clk_core
     - input 2.667 ns
     - setup -0.056, hold 1.597
     - setup -0.108, hold 0.842
     - 1.584 and 0.593
     - 3.000 and 0.123
   * - scan_in[7]
     - clk_mem
     - input 3.2 ns
     - setup 2.346, hold -1.533
     - setup 0.954, hold -0.495
     - 2.028 and 1.907
     - 3.648 and 0.667
   * - scan_out[7:0]
     - clk_core
     - output 2.667 ns
     - out 2.827 to 4.727
     - out 1.236 to 1.949
     - 1.339 and 0.406
     - 2.870 and 0.121
   * - rst_core_n
     - clk_core
     - one period to the synchronizer
     - setup -0.992
     - setup -0.362
     - see Resets
     - see Resets
   * - rst_mem_n
     - clk_mem
     - one period to the synchronizer
     - setup 2.152
     - setup 0.949
     - see Resets
     - see Resets

The typical model gives pix_* setup -0.471 ns and hold 1.169 ns, and
pix_ready 1.876 to 2.151 ns. Per port, the largest changes of the models are
at slow: scan_out[3] leaves up to 27 ps later, and the figures of the other
clk_core scan pins move by up to 25 ps. The pixel stream and pix_ready move
by up to 18 ps and rst_core_n by 5.5 ps. Most of these changes follow the
later clk_core arrivals of section Clocks. At slow and fast, the block's own
slack at any port changes by at most 37 ps (scan_in[6], setup at slow).
Every port keeps its budget with room in both revisions.

The other figures that differ are these.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - ECO revision
   * - Spare cells connected
     - none
     - 141 (130 of the modules, 11 buffers)
   * - Nets routed by the ECO stage
     - none
     - 213 (210, and 3 in the second pass)
   * - clk_core registers' mean arrival, slow (views)
     - 2.318 ns
     - 2.331 ns
   * - Flow timing after routing, setup at slow, hold at slow and fast
     - +0.456, +0.206 and +0.099 ns
     - +0.462, +0.212 and +0.099 ns
   * - Register clock pin that stands for the mean arrival in the views'
       constraints (clk_core)
     - ``u_solver.g_lane[3].u_lane.g_context[0].g_word[20].word_q[31]$_DFF_P_/CLK``
     - ``u_solver.g_lane[2].u_lane.g_context[1].g_word[17].word_q[15]$_DFF_P_/CLK``
   * - Whole sign-off run
     - SIGNOFF PASS, 29 checks (lock, no frozen)
     - SIGNOFF PASS, 29 checks (frozen, no lock)
   * - Power at the typical corner (kit's Liberty; platform's copy)
     - 128.8 mW (127.4 mW)
     - 129.0 mW (127.6 mW)

The flow timing is that of ``reports/eco/timing.rpt`` in each build folder,
on the flow's nominal extraction. The two abstracts are the same, pin for
pin and shape for shape. Each revision's constraints refer the port delays
to a register whose clock arrives at that revision's own mean, so the chip
should take the SDC of the same revision as the netlist and the models.

Spare cells
===========

The base carries 2,412 spare cells for metal-only fixes (*Tanana-RXD
detector: specification*, section Spare cells): 92 regular islands on a
250 um grid, each of 23 cells (two scan flops, two NAND2, two NOR2, two
inverters of drive 1 and one of drive 4, a buffer of drive 2 and one of
drive 8, MUX2, XOR2, XNOR2, AOI21, OAI21, a free tie pair and the five ties
that hold the inputs), and two large islands at the ECO's sites: ``column``
beside the cs9 slice, near (1045, 136) um, and ``mark`` east of ``mark_q``
in the covariance former. Every spare is named ``spare_ISLAND_TYPE_N`` and
is fixed in place. Gate inputs are tied low and outputs open. Spare flops
hang on free-running clk_core leaves and sit in the scan chains. The spares
take 0.0345 mm2, which is 1.4% of the cell area and 0.5 points of
utilization.

The ECO revision uses 141 of them (section Revisions). The ``column``
island gives 71 and keeps 79, the ``mark`` island gives 65 and keeps 81,
and five regular islands give one buffer each. By unit, taking each island
to the unit with the most cells around it:

===================  =======  ======  ===============  =====
Unit                 Islands  Spares  Used by the ECO  Left
===================  =======  ======  ===============  =====
column sums          24       679     73               606
covariance former    18       537     68               469
input unit           1        23      0                23
line buffer          14       322     0                322
output and FIFO      4        92      0                92
solver lanes 0 to 3  33       759     0                759
===================  =======  ======  ===============  =====

A comparison of the two revisions' GDS, layer by layer (``make
eco-masks``), finds 6 of the 34 layers changed: Via1, Metal2, Via2,
Metal3, Via3 and Metal4. Every front-end layer, Metal1, Via4, Metal5,
TopVia1 and TopMetal1 are those of the base, and the layout has no TopVia2
or TopMetal2 shape. The base's front-end masks, its Metal1 mask and its
masks from Via4 up therefore serve both revisions.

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
each output's own capacitance (at most 0.049 pF, score_data[0] at slow) to
0.3 pF, and the design rules allow a transition of 2.5 ns and 0.3 pF on an
output. Each clock slew meets each data slew at the inputs and each load at
the outputs, and the constraints' own point (no slew, 20 fF) follows. Seven
points lie off that grid. In four the two clock pins are driven apart
(clk_core and clk_mem at 0 and 2.49 ns, 2.49 and 0, 0 and 1.0, 1.0 and 0
ns), with data slews and loads from both ends and the middle of the tables;
there each port's figures follow the slew on its own clock's pin. Three lie
between the grid's slews and loads, where the models interpolate: 0.5 ns
with 0.05 pF, 1.75 ns with 0.18 pF, and clock pins at 0.25 and 1.75 ns with
0.25 ns and 0.18 pF. That gives 16 points for the inputs and 17 for the
outputs. The largest differences, over all points and ports, were these
(``make views-check`` and ``make eco-views-check``, 24 December 2026, on the
layouts of release 1.1).

========  =================  =======================  =======================  =======================
Revision  Corner             func                     shift                    capture
========  =================  =======================  =======================  =======================
base      slow, max RC       3.9 ps (scan_out)        3.9 ps (scan_out)        3.9 ps (scan_out)
base      typical, nom RC    2.3 ps (scan_out)        2.3 ps (scan_out)        2.3 ps (scan_out)
base      fast, min RC       1.8 ps (scan_out)        1.7 ps (scan_out)        1.8 ps (scan_out)
ECO       slow, max RC       3.9 ps (scan_out)        3.9 ps (scan_out)        3.9 ps (scan_out)
ECO       typical, nom RC    2.3 ps (scan_out)        2.3 ps (scan_out)        2.3 ps (scan_out)
ECO       fast, min RC       1.8 ps (scan_out)        1.7 ps (scan_out)        1.8 ps (scan_out)
========  =================  =======================  =======================  =======================

Every check passed, with 3,900 figures in func and 3,932 in shift and
capture. The largest difference is at most 0.09% of its figure, always a
latest clock to output of scan_out, and it does not grow towards the edges
of the grid or off it (at fast, 1.8 ps is at 0.5 ns and 0.05 pF, one of the
points between the grid's). With the grid of release 1.1 alone (19 points)
the largest differences were the same, 1.7 ps at fast.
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

* Slews and loads other than the 33 points, in particular beyond the
  tables (2.49 ns, 0.3 pF), where the models extrapolate.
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
  The whole sign-off runs' DRC and LVS passed on the same layouts, and
  the kit's extra DRC rules, which those runs leave out, passed with no
  marker on each revision's final GDS in a run of their own (run record
  "Extra DRC rules").
* The reset bound of one period, which the models cannot hold (section
  Resets).
