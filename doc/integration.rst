=================================
Tanana-RXD detector: integration
=================================

The detector comes to the chip as one hard block, ``rxd_top``, 2,938.56 by
2,211.30 um, with its signal pins on three edges, its supplies on TopMetal1
straps and TopMetal2 left free for the chip. These notes give what chip
integration needs to place, power, clock, time and test it. What is seen at
the ports is specified in *Tanana-RXD detector: interface*.

Unless a table says otherwise, the figures come from the routed base of
commit 1258fa5. They were taken by ``make views`` and ``make views-check`` on
a copy of that build folder, and by ``make clock-report`` on the same
database. The design is not signed off yet (see the README), so these views
are those of the best routed database, not of a released one.

Views
=====

``make views`` writes the views of a routed build into its folder, and
``make views-check`` checks them (section Checks). Both run on the routed
database that the folder holds and never run the layout stages, so the
layout must be finished first (``make finish`` for the base). The base's
views land in ``build/rxd/views``, and the ECO revision's in
``build/eco/layout/views`` with ``make views BUILD_DIR=build/eco/layout``.
None of them is committed.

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
(``reports/views/rc_max.rpt`` and ``rc_min.rpt``).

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
um from the block's lower left corner.

=======  ========  =================================================  ================
Edge     Layer     Pins                                               Span
=======  ========  =================================================  ================
west     Metal3    pix_data[63:0], pix_valid, pix_ready (66)          y 966.4 to 1252.0
east     Metal3    score_data[35:0], score_valid, score_ready,        y 983.2 to 1212.5
                   clk_mem (39)
south    Metal2    clk_core, rst_core_n, rst_mem_n, scan_en,          x 947.0 to 1067.0
                   test_mode, scan_in[7:0], scan_out[7:0] (21)
=======  ========  =================================================  ================

The west and east pins sit on a grid of 0.84 um and the south pins on one
of 0.96 um. They are not in bus order, because each was placed next to the
logic that it reaches. clk_core is at x = 1066.1 um and clk_mem at
y = 1028.6 um. The exact shapes are in the abstract, which the check holds to
the layout pin by pin.

Supplies and grid
=================

VDD and VSS are the block's TopMetal1 straps, which run across its whole
height. There are 48 VDD and 49 VSS straps, 2.2 um wide, each net at a pitch
of 60 um and the two nets 30 um apart, the first VSS strap at x = 23.98 um
and the first VDD strap at x = 53.98 um. Three short TopMetal1 pieces near
the south edge belong to the pins as well. The chip should join every strap
from its TopMetal2 grid.

Below the straps the block has Metal1 rails along the cell rows and Metal5
straps over the macros only, 2.0 um wide at a 28 um pitch, which cross the
macros' Metal4 supply pins. The block's own static drop from its TopMetal1
pins is 0.09% on VDD and 0.07% on VSS (whole sign-off run of commit
3dff402). The limit of 3% per rail in the specification is the block's
alone, and the chip's drop above the pins comes on top.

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
macros' arrival.

====================================  ==============  ==============  ==============
Figure (ns)                           slow, max RC    typical, nom    fast, min RC
====================================  ==============  ==============  ==============
clk_core registers, latest            2.598           1.622           1.069
clk_core registers, earliest          2.050           1.273           0.835
clk_core registers, mean              2.313           1.432           0.937
clk_core macros                       1.084 to 1.312  0.679 to 0.817  0.453 to 0.555
macro lead                            1.00 to 1.23    0.62 to 0.75    0.38 to 0.48
clk_mem registers, latest             0.393           0.247           0.168
clk_mem registers, mean               0.364           0.229           0.156
====================================  ==============  ==============  ==============

The specification limits the clk_core insertion delay to 3.0 ns at the slow
corner. The project's clock report, on the flow's nominal extraction, gives
2.536 ns there, and a macro lead over the registers that launch into each
macro of 1.052 to 1.160 ns at slow and 0.404 to 0.455 ns at fast. The skew of
the port registers about the mean is 0.125 ns (clk_core) and 0.007 ns
(clk_mem) at slow. The timing models carry the tree as clock tree path
arcs, from the earliest sink (a macro) to the latest register, without the
derate. For clk_core these are 1.141 and 2.475 ns at slow, 0.715 and 1.545 ns
at typical and 0.477 and 1.018 ns at fast, which with the derate are the
table's macro and register extremes.

Port budgets
============

The block's constraints give each port the share of the period that the
specification leaves outside, counted from the mean clock arrival at the
block's registers. The timing models state the same ports against the rising
edge at the block's own clock pin instead, with the tree inside counted in.
That is why the input setup figures below are negative and the hold figures
large. A neighbour whose flops are clocked at the block's mean arrival M
has T - M - setup for its outside path. That is the budget plus the block's
slack in the last column, less about 0.14 ns at slow and 0.06 ns at fast,
mostly the late derate on M that the block's own timing applies. For
pix_valid at slow it is 6.667 - 2.313 + 0.840 = 5.19 ns against the budget
of 4.33 ns.

The figures are the worst of each group, as the timer reads the models in a
small top with the func mode's 0.2 ns setup and 50 ps hold uncertainty and
5% derate, and they equal the block's own to within 1.2 ps (section Checks).
The models' setup and hold arcs already hold the block's derate, and their
delay arcs do not, so the chip must apply its usual 5% cell derate to the
models as well and add its own uncertainty.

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
     - setup -0.820, hold 1.813
     - setup -0.221, hold 0.764
     - 0.708 and 0.363
     - 1.560 and 0.110
   * - pix_ready
     - clk_core
     - output 4.33 ns
     - out 2.810 to 3.199
     - out 1.130 to 1.297
     - 1.248 and 0.446
     - 1.759 and 0.126
   * - score_data, score_valid
     - clk_mem
     - output 3.6 ns
     - out 1.067 to 1.673
     - out 0.422 to 0.621
     - 2.883 and 0.661
     - 3.731 and 0.219
   * - score_ready
     - clk_mem
     - input 3.6 ns
     - setup 2.178, hold -0.452
     - setup 0.949, hold -0.143
     - 1.835 and 0.794
     - 3.285 and 0.288
   * - scan_in[6:0]
     - clk_core
     - input 2.667 ns
     - setup -0.339, hold 1.429
     - setup -0.051, hold 0.679
     - 1.891 and 0.747
     - 3.052 and 0.196
   * - scan_in[7]
     - clk_mem
     - input 3.2 ns
     - setup 1.648, hold -1.096
     - setup 0.666, hold -0.304
     - 2.764 and 1.438
     - 3.968 and 0.450
   * - scan_out[7:0]
     - clk_core
     - output 2.667 ns
     - out 2.824 to 3.983
     - out 1.135 to 1.554
     - 2.070 and 0.459
     - 3.156 and 0.131
   * - rst_core_n
     - clk_core
     - one period to the synchronizer
     - setup -0.505
     - setup -0.086
     - see Resets
     - see Resets
   * - rst_mem_n
     - clk_mem
     - one period to the synchronizer
     - setup 1.956
     - setup 0.853
     - see Resets
     - see Resets

The slack is the block's own, against the budget in its func constraints,
for setup and then hold. The typical model lies between the two (pix_* setup
-0.435 ns and hold 1.145 ns, pix_ready 1.732 to 1.983 ns). In shift and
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

==========  ===============================  ============================
Reset       Minimum length                   Pin to synchronizer, slow
==========  ===============================  ============================
rst_core_n  2 clk_core cycles (13.4 ns)      1.218 ns of 6.667 ns
rst_mem_n   2 clk_mem cycles (16 ns)         1.879 ns of 8.0 ns
==========  ===============================  ============================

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
shift. Its buffer tree has 3,761 buffers, none driving more than eight loads.

There are eight chains from scan_in[k] to scan_out[k], 22,019 scan flops in
all (place stage's chain report). Every chain ends on a clk_core flop. Chain
7 starts with the 76 clk_mem flops and continues into clk_core flops behind
the lockup latch ``scan_lockup_latch`` (sg13g2_dllrq_1), which adds no shift
cycle, so each chain shifts in exactly as many cycles as it has flops.

=======  ======  =======================================
Chain    Flops   Clocks
=======  ======  =======================================
0 to 2   2,753   clk_core
3 to 6   2,752   clk_core
7        2,752   clk_mem (76), lockup latch, clk_core
=======  ======  =======================================

Revisions
=========

Two revisions ship, because the window rule has not been approved. Both come
from the one frozen base and have the same ports, pins, macros and clock
tree, so the chip's floorplan takes either in the same place. The base revision
marks a score invalid when its centre pixel is flagged, and the ECO revision
when any pixel of its outer window is flagged (*Tanana-RXD detector:
interface*, section Words). At the ports they differ only in which scores
leave with the invalid bit (score_data[33]) set, and so as +0.0 with anomaly
clear. The ECO's gates sit beside the cs9 slice and ``mark_q``, away from
the port registers, and its new flops join the existing clock leaves and
scan chains, so its chains are longer by its 19 new flops in all.

The ECO revision's views and checks are those of its own build folder. They
had not been built when these notes were written, so none of the figures
above is the ECO's, and its port timing, chain lengths and abstract are still
to be checked with ``make views-check BUILD_DIR=build/eco/layout``.

Checks
======

``make views-check`` holds the views to the routed database that they came
from. Both checks are seen to fail on the faulty inputs in
``tests/faults/views``, which the same target runs each time.

The abstract check (``scripts/check_abstract.py``) reads the abstract and
the layout's DEF. Every pin must have the same name, direction, use, layer
and shapes in both, and no pin may be in one alone. Every point of the
layout's wiring, every via and the corners of every cell and macro must lie
under an obstruction on its layer, and no layer that the layout leaves free
may be blocked. On 1258fa5 all 128 pins with 420 shapes match, the layout
uses Metal1 to TopMetal1, and TopMetal2 is free.

The port timing check (``scripts/port_timing.tcl`` and
``scripts/compare_port_timing.py``) times the routed block itself, with its
libraries and parasitics of the corner, and a small top whose only cell is
the block, read from the abstract and that corner's model. Both take the
block's func constraints with every port delay at zero against the port's
own clock, and the top keeps every command of them that names no object
inside the block. For each input the check compares setup and hold, and for
each output the latest and earliest clock to output. Every figure of the
block must be matched within 3% or 10 ps.

=================  =======  ==================================  ============
Corner             Figures  Largest difference                  Result
=================  =======  ==================================  ============
slow, max RC       238      0.9 ps (scan_out, score_data)       pass
typical, nom RC    238      1.2 ps (scan_out, score_data)       pass
fast, min RC       238      0.8 ps (score_data)                 pass
=================  =======  ==================================  ============

What was not checked
====================

* The ECO revision's views, which had no build yet.
* The timing models outside func mode, and away from zero input slew and the
  20 fF load of the constraints, where they interpolate their tables.
* The max and min extraction against a reference extractor. They rest on the
  scaled rules above, while sign-off extracts its own corners.
* The abstract's antenna figures, and obstructions against wire widths
  rather than wire centres.
* The GDS and the netlist of the views beyond the block's own sign-off (DRC,
  LVS), whose open items are listed in ``signoff/pending``.
* The reset bound of one period, which the models cannot hold (section
  Resets).
