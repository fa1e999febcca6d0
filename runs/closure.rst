==========================================
Closure of the frozen design to sign-off
==========================================

The first whole sign-off (commit 3dff402, record "Routing to GDS and the
first whole sign-off") failed on DRC, and three project checks stood in the
pending list. These runs fixed each miss at its cause, in the flow at
``make finish`` with 8 threads, and then ran the whole sign-off from a fresh
clone with ``make signoff``.

DRC: NW.b1 beside the mirrored macros
=====================================

Sign-off's DRC found one NW.b1 marker (1.8 um between NWells of different
nets) along the whole pin edge of each macro of rows N2 and S3, 1.56 um
apart. The macros' GDS shows why. Both SRAMs carry one NWell over the 43 um
of their pin side, and it reaches 0.225 um beyond the LEF outline at the pin
edge. A cell's NWell runs from 1.75 to 4.17 um in its row, 0.39 um past the
row's top. Rows were cut 2.0 um from every macro edge, and since the macro
height (118.78 um) is not a whole number of rows, the first row beyond a
top edge always started 2.18 um above it. Whether that row turned its NWell
or its ground rail to the macro depended on the macro's row index:

=====  =========  ===========  ==================  ================  =========
Row    Macro      Macro row    First row above     NWell to macro    Markers
       orient.    index        (index, orient.)    NWell (um)
=====  =========  ===========  ==================  ================  =========
S1     MX         0            32, R0              3.71              0
S3     MX         101          133, MX             1.56              3
N2     MX         489          521, MX             1.56              3
=====  =========  ===========  ==================  ================  =========

The edges below the macros and the top edges of the R0 macros were safe only
by distance (3.78 um) or by the 10 um keep-out of a pinless edge. Rows now
end 2.42 um from every macro edge: 1.8 um plus the cell's 0.39 um and the
macro's 0.225 um overhang. That holds for a row of either orientation along
any macro edge, so no row parity or blockage is needed for the rule. It
costs one row of sites above each macro top edge.

``signoff run signoff/rxd.toml --only drc,slack,electrical`` on the layout
of c061362 (``-D layout=build/fin4``): the main deck reports no marker (3 of
4 items passed, 1,378 s); the fourth item only asked to remove the pending
row, which that commit still held. Slack +0.363 / +0.079 ns and
electrical 28 of 28 passed in the same run.

Wiring: the two Metal1 rings
============================

The project's wiring check found two rings on every layout: on
``u_covariance._11270_`` (an ``and2_1`` output X, a C-shaped pin, and a
``nor2_1`` input beside it) and on ``net7504`` (an ``inv_1`` output of the
ECO stage's repair). In both the router ran a short Metal1 wire beside the
pin that touched the same pin twice, at its lower arm and at its bar, so the
pin's metal closed a loop. The tool's route-finishing step found both and
could not open them (2 markers left after windows of 3 to 14 pitches), and a
trial route with vias kept inside Metal1 pins left a ring on another net
(``u_line_buffer.u_slot[2].u_slice.capture_q[24]``). A trial route of the
same placement with signal wires from Metal2 up left none, with 0 router
violations, so the flow now routes signals on Metal2 to Metal5 and uses
Metal1 only for the ways into pins. Global routing then went one track over
the reserve on one vertical edge in lane 1 after the hold repair, and
Metal4, which no pin needs, now keeps 10% free instead of 15%.

Equivalence: clock-gate copies
==============================

The project's equivalence check had given no answer on the routed netlist,
because the clock stage copied the three largest clock gates (648, 1,539
and 513 registers) and the copies had no partner in the RTL. The checker can
be told that paired registers take copies of clock gates, but only with
registers paired one to one and as a key that lets something off, so the
clock stage was changed instead: each register group of a large gate gets a
buffer of its own behind the gate (2, 4 and 2 buffers). The gate's extra
buffer level moved the insertion delay from 2.536 to 2.557 ns. The check
then proved the routed netlist equal to the RTL in 60 s (EQUIVALENT,
exit 0), and ``layout_equiv`` left the pending list.

Outline
=======

The floorplan now takes the core from the settings (2,918.40 x 2,188.62 um,
die 2,938.56 x 2,211.30 um, 6.498 mm2), fixed at the freeze, instead of
deriving it from the netlist, so that an ECO keeps it. The locked limits
hold the die area to 6.40 to 6.60 mm2 and the throughput to 30 cycles a
pixel.

Figures
=======

Flow reports (``reports/eco/timing.rpt``, ``reports/finish/``, ``make
clock-report``), before on 3dff402 and after on c061362, which a4bb3a9 and
later commits build unchanged:

==================================  =====================  =====================
Figure                              3dff402                c061362
==================================  =====================  =====================
Global route overflow               0                      0
Router violations                   0                      0
Wiring faults (rings)               2                      0
NW.b1 markers (sign-off DRC)        6                      0
Project equivalence check           no answer (exit 2)     EQUIVALENT, 60 s
Setup, slow, func                   +0.296 ns              +0.127 ns
Hold, slow / fast                   +0.218 / +0.097 ns     +0.156 / +0.099 ns
ECO stage hold buffers              772                    817
Insertion delay clk_core, slow      2.536 ns               2.557 ns
Macro lead, slow / fast (ns)        1.052-1.160 /          0.967-1.193 /
                                    0.404-0.455            0.388-0.460
Port register skew clk_core, slow   0.125 ns               0.110 ns
Utilization (placed)                65.8%                  63.8%
==================================  =====================  =====================

The setup slack fell by 0.17 ns. The worst path is now in the cs8 column
slice, from ``zero_q`` to ``delta_q[39]`` and ``sum_q[39]``, about 30 cells
of the add (5.3 ns) whose capture clock arrives 0.27 ns before its launch
clock; the ECO stage kept its 0.05 ns margin on it.

Whole sign-off from a fresh clone
=================================

``make signoff`` was run once from a fresh clone of 42704d1 with an empty
build folder and an empty home folder. It rebuilt synthesis and every layout
stage to the GDS (about 4 minutes at 8 threads), ran the whole sign-off
(3,904 s at ``-j 4``, with the ECO revision's sign-off running beside it for
its last 16 minutes) and then the project's checks. Its layout is the same
as c061362's. An earlier attempt from a clone of d448ff1 was killed by the
kernel for memory after 6 minutes of sign-off, while a second sign-off run
(``--only drc,slack,electrical``) and other work shared the machine; the
project's checks of that clone all passed.

::

    PASS  drc          3 of 3 items passed, 1535 s
    PASS  rtl          7 of 7 items passed, 2263 s
    PASS  electrical   28 of 28 items passed, 2374 s
    PASS  slack        63 of 63 items passed, 2381 s
    PASS  lvs          11 of 11 items passed, 2428 s
    PASS  ir           2 of 2 items passed, 3118 s
    PASS  gatesim      20 of 20 items passed, 3760 s
    PASS  mutants      2 of 2 items passed, 3904 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS rxd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The project's checks in the same ``make signoff`` all passed: the layout
check (10 of 10), the equivalence of the routed netlist (EQUIVALENT, 61 s),
the floorplan and scan check (7 of 7), the clock report, the scan shift
simulation of the eight chains, the four-state netlist simulation and the
7-lane bench. ``runs/signoff.csv`` holds the run's figures.

=================================  ==========================  ==========================
Figure (sign-off)                  3dff402                     42704d1
=================================  ==========================  ==========================
Verdict                            FAIL, 27 passed (drc)       PASS, 28 passed
DRC markers                        6 (NW.b1)                   0
Setup slack, func slow             +0.270 ns                   +0.363 ns
Hold slack, fast (every mode)      +0.104 ns                   +0.079 ns
Hold slack, slow                   not recorded                +0.317 ns
Placed cells                       135,727                     135,177
Cell area                          2.500 mm2                   2.499 mm2
Power (workload, typical)          125.9 mW                    126.1 mW
Static IR drop, VDD / VSS          0.09% / 0.07%               0.10% / 0.07%
Wire length                        8.91 m                      8.95 m
=================================  ==========================  ==========================

Sign-off's worst setup path (func, slow) runs from a lane's issue register
into its multiply-add's first stage (``u_solver.g_lane[0].u_lane.issue_q[5]``
to ``u_fma.s1_infinite``); the flow's own extraction puts the column-sum add
of cs8 first at +0.127 ns, so the two extractions order the near-critical
paths differently. The worst hold path, +0.079 ns at the fast corner in all
three modes, is a scan hop in lane 2 (``g_word[8].word_q[5]`` to
``u_fma.s1_nan``'s scan input).

Worst paths by interface
========================

``make interface-paths`` on c061362's layout, flow extraction, setup at the
slow corner and hold at both (ns):

==============  ========  ==========  =========  =========
Group           Mode      Setup slow  Hold fast  Hold slow
==============  ========  ==========  =========  =========
clk_core        func      0.127       0.099      0.156
clk_mem         func      1.842       0.163      0.470
clk_core        shift     20.312      0.099      0.156
clk_core        capture   20.312      0.099      0.156
pixel_input     func      0.598       0.102      0.349
pix_ready       func      1.306       0.130      0.415
score_stream    func      1.842       0.225      0.628
column_sum_add  func      0.198       0.152      0.520
sram_read       func      0.705       1.206      3.626
sram_write      func      2.498       0.118      0.156
fifo_crossing   capture   37.305      0.335      0.947
==============  ========  ==========  =========  =========

The shift and capture rows of the interfaces have the same hold figures as
func and setup slack above 19 ns. Notes on each:

- clk_core: the column-sum add in cs8 (``zero_q`` to ``delta_q[39]``),
  about 30 cells and a capture clock 0.27 ns ahead of the launch. Next: a
  faster adder structure for the slice fields, or a later capture leaf.
- pixel input: the port budget (4.33 ns in) leaves 2.14 ns inside, of which
  a hold delay cell at the port takes about 0.75 ns. Next: smaller delay
  cells on those ports, or port register leaves nearer the mean arrival.
- pix_ready and the score stream: the port budgets and a ``buf_1`` output
  buffer; nothing needed.
- SRAM read: the macro's 5.5 ns access at slow, then a weak buffer driving
  a long wire where the capture flop sits far from its pin. Next: hold each
  slice's capture flops in the band at its macro's pins.
- SRAM write (review finding R7): hold into the macros' inputs is met at both
  corners, +0.118 ns fast and +0.156 ns slow, with about half the data and
  address pins fed through a hold cell. Next: a slightly longer macro clock
  lead, since setup has room.
- FIFO crossings in capture (review finding R5): hold +0.335 ns fast and
  +0.947 ns slow, closed by delay cells on the read-pointer bits against the
  0.87 ns skew between the two clock trees.

Not run here: the kit's extra DRC rules (left out, as a release run of a
block over 10,000 cells leaves them out), density, and the SRAMs' insides,
which sign-off takes as black boxes.
