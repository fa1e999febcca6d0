=================================
Tanana-RXD detector: integration
=================================

The detector comes to the chip as one hard block, ``rxd_top``, 2,938.56 by
2,211.30 um, with its signal pins on three edges, its supplies on TopMetal1
straps and TopMetal2 left free for the chip. These notes give what chip
integration needs to place, power, clock, time and test it. What is seen at
the ports is specified in *Tanana-RXD detector: interface*.

Two revisions ship from one frozen base (section Revisions). The base
revision's figures come from the routed layout of commit c061362, which later
commits build unchanged. Its views and their checks were written by
``make views`` and ``make views-check`` of commit 42704d1 in ``build/rxd``.
The whole sign-off run of 42704d1 then rebuilt the same layout (the netlist
is identical and the GDS differs only in its time stamps), and the clock
report's figures come from ``make clock-report`` on that rebuild. The ECO
revision's figures come from ``build/eco/layout``, which the ECO stage of
commit 16d54c2 built on that base, and from the same targets run there with
``BUILD_DIR=build/eco/layout``. Where a figure is given once, it holds for
both revisions.

The base revision is signed off. The whole sign-off of commit 42704d1 gave
SIGNOFF PASS with 28 checks passed, with a setup slack of +0.363 ns (func
mode, slow corner) and a hold slack of +0.079 ns (fast corner). The ECO
revision's whole sign-off was still running when these notes were written.
Its result is recorded in the README and in the run table and records of
``runs/``.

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
     - timing model at the slow corner, on the max extraction
   * - ``rxd_top_typ_1p20V_25C.lib``
     - timing model at the typical corner, on the nominal extraction
   * - ``rxd_top_fast_1p32V_m40C.lib``
     - timing model at the fast corner, on the min extraction
   * - ``rxd_top_max.spef``, ``rxd_top_nom.spef``, ``rxd_top_min.spef``
     - parasitics of the three extraction corners
   * - ``rxd_func.sdc``, ``rxd_shift.sdc``, ``rxd_capture.sdc``
     - the constraints of each mode as the block is timed, with the port
       delays written against a register clock pin at the clock tree's mean
       arrival

The nominal extraction uses the rules of the kit's OpenROAD platform, which
the flow uses too. The kit has no max or min rules of that kind, so those
are the nominal rules with each layer scaled by the spread that the kit's own
min, nominal and max rule sets show. The max corner takes resistance 1.17
times nominal on Metal2 to Metal5 (1.23 on Metal1) and capacitance 1.13 to
1.14 times, and the min corner 0.83 and 0.86 to 0.88 times
(``reports/views/rc_max.rpt`` and ``rc_min.rpt``, the same in both
revisions).

Each timing model is written in a session of its own, with only its corner's
libraries loaded, from the func mode's constraints less the driving cells,
which would otherwise be counted into every arc of the clock pins. The
models hold the func mode only. scan_en and test_mode are held at 0 there, so
they have no arcs, and neither do pix_data[62:61], which the block does not
read.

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
macros' Metal4 supply pins. The base revision's own static drop from its
TopMetal1 pins is 0.10% on VDD and 0.07% on VSS, and its power is 126.1 mW at
the typical corner on the testbench's sustained workload (whole sign-off run
of commit 42704d1). Neither has been measured on the ECO revision yet, whose
sign-off is still running. The limit of 3% per rail in the specification is
the block's alone, and the chip's drop above the pins comes on top.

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
     - 2.592
     - 2.594
     - 1.613
     - 1.614
     - 1.063
     - 1.063
   * - clk_core registers, earliest
     - 1.246
     - 1.248
     - 0.774
     - 0.776
     - 0.522
     - 0.523
   * - clk_core registers, mean
     - 2.301
     - 2.303
     - 1.429
     - 1.430
     - 0.940
     - 0.941
   * - clk_core macros
     - 1.082 to 1.403
     - 1.083 to 1.405
     - 0.676 to 0.875
     - 0.677 to 0.876
     - 0.450 to 0.591
     - 0.450 to 0.592
   * - macro lead
     - 0.90 to 1.22
     - 0.90 to 1.22
     - 0.55 to 0.75
     - 0.55 to 0.75
     - 0.35 to 0.49
     - 0.35 to 0.49
   * - clk_mem registers, latest
     - 0.425
     - 0.425
     - 0.265
     - 0.265
     - 0.178
     - 0.178
   * - clk_mem registers, mean
     - 0.382
     - 0.382
     - 0.241
     - 0.241
     - 0.164
     - 0.164

The earliest clk_core register arrives within the macros' range, 1.05 ns
ahead of the mean at slow. The port budgets count from the mean, not from
these extremes.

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
the base these are 1.139 and 2.469 ns at slow, 0.711 and 1.536 ns at typical
and 0.473 and 1.012 ns at fast, which with the derate are the table's macro
and register extremes. The ECO revision's models give 1.140 and 2.470 ns,
0.712 and 1.537 ns, and 0.474 and 1.012 ns.

Port budgets
============

The block's constraints give each port the share of the period that the
specification leaves outside, counted from the mean clock arrival at the
block's registers. The timing models state the same ports against the rising
edge at the block's own clock pin instead, with the tree inside counted in.
That is why the input setup figures below are negative and the hold figures
large. A neighbour whose flops are clocked at the block's mean arrival M
has T - M - setup for its outside path. That is the budget plus the block's
slack in the last columns, plus about 0.14 ns at slow and 0.06 ns at fast,
mostly the late derate on M that the block's own timing applies and the
model leaves out. For pix_valid at slow it is 6.667 - 2.301 + 1.130 =
5.50 ns against the budget of 4.33 ns.

The figures are the worst of each group, as the timer reads the models in a
small top with the func mode's 0.2 ns setup and 50 ps hold uncertainty and
5% derate, and they equal the block's own to within 2.9 ps in either
revision (section Checks). The models' setup and hold arcs already hold the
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
     - setup -0.766, hold 1.854
     - setup -0.211, hold 0.784
     - 0.661 and 0.307
     - 1.545 and 0.092
   * - pix_ready
     - clk_core
     - output 4.33 ns
     - out 2.791 to 3.175
     - out 1.114 to 1.277
     - 1.216 and 0.394
     - 1.779 and 0.104
   * - score_data, score_valid
     - clk_mem
     - output 3.6 ns
     - out 1.077 to 1.627
     - out 0.426 to 0.612
     - 2.966 and 0.638
     - 3.757 and 0.209
   * - score_ready
     - clk_mem
     - input 3.6 ns
     - setup 2.093, hold -0.479
     - setup 0.963, hold -0.142
     - 1.901 and 0.836
     - 3.262 and 0.295
   * - scan_in[6:0]
     - clk_core
     - input 2.667 ns
     - setup 0.374, hold 1.472
     - setup 0.210, hold 0.661
     - 1.184 and 0.688
     - 2.787 and 0.216
   * - scan_in[7]
     - clk_mem
     - input 3.2 ns
     - setup 1.906, hold -1.187
     - setup 0.750, hold -0.329
     - 2.488 and 1.544
     - 3.875 and 0.481
   * - scan_out[7:0]
     - clk_core
     - output 2.667 ns
     - out 2.775 to 4.176
     - out 1.112 to 1.607
     - 1.858 and 0.376
     - 3.103 and 0.101
   * - rst_core_n
     - clk_core
     - one period to the synchronizer
     - setup -0.858
     - setup -0.255
     - see Resets
     - see Resets
   * - rst_mem_n
     - clk_mem
     - one period to the synchronizer
     - setup 1.279
     - setup 0.596
     - see Resets
     - see Resets

The slack is the block's own, against the budget in its func constraints,
for setup and then hold. The typical model lies between the two (pix_* setup
-0.409 ns and hold 1.169 ns, pix_ready 1.712 to 1.958 ns). In shift and
capture every port has 16 ns, which the models do not hold, because they are
written for func alone. Timing in those modes at the chip needs the
netlist, the parasitics and the mode's constraints of the views.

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
rst_core_n  2 clk_core cycles (13.4 ns)  0.767 of 6.667 ns     0.774 of 6.667 ns
rst_mem_n   2 clk_mem cycles (16 ns)     1.219 of 8.0 ns       1.224 of 8.0 ns
==========  ===========================  ====================  ====================

The block's func constraints bound each reset's wire to one period of its
clock, with the clock latency left out, and take off its removal check. A
timing model keeps no such bound on a pin, so the models give the reset pins
only as setup against their clock (the synchronizer's recovery check). The
chip must keep the bound in its own constraints, or take it from
``rxd_func.sdc`` of the views. In test_mode the synchronizers are bypassed and
the reset pins reach the registers directly, with 16 ns in shift and
capture.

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
     - setup -0.769, hold 1.855
     - setup -0.212, hold 0.785
     - 0.660 and 0.305
     - 1.545 and 0.092
   * - pix_ready
     - clk_core
     - output 4.33 ns
     - out 2.793 to 3.177
     - out 1.115 to 1.278
     - 1.214 and 0.391
     - 1.779 and 0.103
   * - score_data, score_valid
     - clk_mem
     - output 3.6 ns
     - out 1.077 to 1.627
     - out 0.426 to 0.612
     - 2.966 and 0.638
     - 3.757 and 0.209
   * - score_ready
     - clk_mem
     - input 3.6 ns
     - setup 2.093, hold -0.479
     - setup 0.963, hold -0.142
     - 1.901 and 0.836
     - 3.262 and 0.295
   * - scan_in[6:0]
     - clk_core
     - input 2.667 ns
     - setup 0.372, hold 1.464
     - setup 0.209, hold 0.658
     - 1.181 and 0.697
     - 2.786 and 0.219
   * - scan_in[7]
     - clk_mem
     - input 3.2 ns
     - setup 1.906, hold -1.187
     - setup 0.750, hold -0.329
     - 2.488 and 1.544
     - 3.875 and 0.481
   * - scan_out[7:0]
     - clk_core
     - output 2.667 ns
     - out 2.824 to 4.181
     - out 1.129 to 1.609
     - 1.853 and 0.422
     - 3.102 and 0.117
   * - rst_core_n
     - clk_core
     - one period to the synchronizer
     - setup -0.852
     - setup -0.253
     - see Resets
     - see Resets
   * - rst_mem_n
     - clk_mem
     - one period to the synchronizer
     - setup 1.284
     - setup 0.598
     - see Resets
     - see Resets

The typical model gives pix_* setup -0.411 ns and hold 1.171 ns, and
pix_ready 1.713 to 1.959 ns. Per port, the largest changes are at slow:
scan_out[2] leaves up to 58 ps later, the setup and hold figures of
scan_in[3] shift by 43 ps, and the other scan pins move by up to 25 ps.
Across the pixel stream, pix_ready and the resets the change is at most
7 ps, and the score stream and the clk_mem arrivals do not change. Every port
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
     - ``u_column_sum.u_cs[3].u_slice.addend_q[4]$_DFF_P_/CLK``
     - ``u_covariance.delay_product_q[2][13][4]$_DFF_P_/CLK``
   * - Whole sign-off
     - SIGNOFF PASS, 28 checks (42704d1)
     - still running, recorded in the README and ``runs/``
   * - Static IR drop, power
     - 0.10% (VDD), 0.07% (VSS), 126.1 mW
     - not measured yet (part of its sign-off)

The flow timing is that of ``reports/eco/timing.rpt`` in each build folder,
on the flow's nominal extraction. The two abstracts differ only in the
antenna figures of rst_mem_n. Each revision's constraints refer the port
delays to a register whose clock arrives at that revision's own mean, so the
chip should take the SDC of the same revision as the netlist and the models.

Checks
======

``make views-check`` holds the views to the routed database that they came
from. Both checks are seen to fail on the faulty inputs in
``tests/faults/views``, which the same target runs each time, and they did
so in both build folders.

The abstract check (``scripts/check_abstract.py``) reads the abstract and
the layout's DEF. Every pin must have the same name, direction, use, layer
and shapes in both, and no pin may be in one alone. Every point of the
layout's wiring, every via and the corners of every cell and macro must lie
under an obstruction on its layer, and no layer that the layout leaves free
may be blocked. In both revisions all 128 pins with 421 shapes match, the
layout uses Metal1 to TopMetal1, and TopMetal2 is free.

The port timing check (``scripts/port_timing.tcl`` and
``scripts/compare_port_timing.py``) times the routed block itself, with its
libraries and parasitics of the corner, and a small top whose only cell is
the block, read from the abstract and that corner's model. Both take the
block's func constraints with every port delay at zero against the port's
own clock, and the top keeps every command of them that names no object
inside the block. For each input the check compares setup and hold, and for
each output the latest and earliest clock to output. Every figure of the
block must be matched within 3% or 10 ps.

============  =================  =======  ==================================  ============
Revision      Corner             Figures  Largest difference                  Result
============  =================  =======  ==================================  ============
base          slow, max RC       238      2.9 ps (scan_out)                   pass
base          typical, nom RC    238      1.3 ps (scan_out)                   pass
base          fast, min RC       238      0.6 ps (score_data)                 pass
ECO           slow, max RC       238      2.9 ps (scan_out)                   pass
ECO           typical, nom RC    238      1.5 ps (scan_out)                   pass
ECO           fast, min RC       238      0.6 ps (score_data)                 pass
============  =================  =======  ==================================  ============

What was not checked
====================

* The ECO revision's whole sign-off, which was still running, and with it
  its static IR drop and power. Its result is recorded in the README and in
  ``runs/``.
* The timing models outside func mode, and away from zero input slew and the
  20 fF load of the constraints, where they interpolate their tables.
* The max and min extraction against a reference extractor. They rest on the
  scaled rules above, while sign-off extracts its own corners.
* The abstract's antenna figures, and obstructions against wire widths
  rather than wire centres.
* The GDS and the netlist of the views beyond the block's own sign-off. For
  the base, that run's DRC and LVS passed on the same layout.
* The reset bound of one period, which the models cannot hold (section
  Resets).
