=========================================
ECO revision on the spares, metal only
=========================================

These runs rebuilt the ECO revision (window bad-pixel rejection) on the base
with spares (run record "Spare cells in the base") as a change of wires and
vias alone (specification, section *Metal-only change*). The runs up to
section Whole sign-off runs were on this machine at THREADS 8, in a working
tree after 1f833c2 that joins main after 6ca3c24; the base was the spares
base of that tree. Section Metal5 and Via4 held records the runs of 24
December 2026, on the same base rebuilt from b411eaa.

Spare map
=========

``make eco-spare-map`` synthesized the two modules onto the spare types:
``rxd_flag_column`` 66 cells (11 flops, 54 gates, one tie-high) and
``rxd_flag_window`` 66 cells (8 flops, 57 gates, one tie-high), 132 in all
against 113 with the whole library. ``make eco-spare-assign`` gave each its
spare in the island nearest the module's base pins: the column count in the
``column`` island (226 um from the mean of its base pins, which the arriving
flag's tap in the line buffer pulls north) and the window count in the
``mark`` island (38 um). The map is ``eco/spares.map``, 132 lines.

Runs
====

==========================================  ==================================  ===================================
Run                                         Result                              Next
==========================================  ==================================  ===================================
Buffer beside the driver of every changed   stops: no free buf_8 within 250 um  buffer only the new loads, past
net with a load over 300 um away            of ``u_column_sum.at_q[4]``, whose  500 um, with buf_2 as a second
                                            base loads spread over the column   choice
                                            sums
Spares reconnected                          stops: the spares are dont_touch    free each spare, tie net and net
                                                                                that the change touches
Changed nets routed with every other wire   stops: no access point for the      Metal2 bars over every open spare
held                                        outputs of                          output in the base
                                            ``spare_x03y02_buf_2_0`` and
                                            ``spare_mark_mux2_1_5``, which the
                                            base's Metal2 covers
Metal2 bars over the 1,893 open outputs     the base's router left 2,114        bars taken out again; the two
in the base                                 violations after 16 rounds (the     spares listed as blocked, which
                                            tie nets against the bars) and 273  the assignment passes by
                                            nets over the antenna ratio
Two spares listed as blocked                215 nets routed in 12 s, 0 marks    sign-off frozen and equiv
                                            on them; held wiring unchanged;
                                            flow setup +0.459 ns, hold +0.099
                                            ns (fast)
Sign-off frozen and equiv                   equiv 6 of 6; frozen fails on       hold the grid's layers only
(``make eco-frozen``)                       Via4 and Metal5: three base nets
                                            that take a new load were routed
                                            again whole and lost their Metal5
                                            wires
Those three nets' wiring kept for the       the router kept the base wiring of  not taken; Via4 and Metal5 are not
router to extend (a trial in a copy)        23 of the 32 nets that only gain a  held
                                            load, not that of
                                            ``u_column_sum.at_q[5]``
==========================================  ==================================  ===================================

The change
==========

From ``reports/eco/eco_change.rpt`` of the last run: 132 spares take the
modules' cells and nine more spare buffers drive the new loads of long nets
(five column count outputs to the ``mark`` island, the arriving flag's tap
from ``u_line_buffer.row_q[60]``, about 2 mm, the column sum's
``at_q[4]`` and ``at_q[5]`` and the covariance former's ``second_q[6]``).
19 spare flops are taken, all in the two large islands. 215 nets change
pins: 122 new, 36 base nets that gain a load and 57 that lose one (among
them the tie nets and the four ties of cs9's spare data bits, which stay
placed without loads). No cell is added, removed, moved or resized.

The scratch design held 136,593 nets as special wiring. The router left no
mark on a routed net and three between held shapes alone, where the base's
merged wiring had slivers. Splicing the routes back changed no held net's
wiring (``hold_wires.py compare``: 136,622 nets compared, 0 differ), the
finished ECO layout's wiring equals the base's final DEF on every net but
the 215 (the same comparison, which ``make eco-check`` runs), and the
router's check of the finished wiring found nothing.

============================================  =====================================
Check                                         Result
============================================  =====================================
Layout check (``scripts/check_layout.py``)    10 of 10: router 0, final DRC 0,
                                              antenna 0, wiring 0, unrouted 0,
                                              supply, placement, endpoints; setup
                                              +0.459 ns, hold +0.099 ns over 4
                                              scenes
ECO check (``scripts/check_eco.py``)          6 of 6: 317,455 cells, fill
                                              included, none moved, resized,
                                              removed or added; clock cells and
                                              every register's clock net as in
                                              the base; 141 of 2,412 spares used;
                                              19 spare flops; scan connections
                                              as in the base; chains 2,766 to
                                              2,801 flops (1.2%)
ECO check, fault inputs                       a spare moved two sites, a cell
                                              added and a fill cell moved: each
                                              fails ``changed``
Spares by unit (``scripts/spare_report.py``)  column sums 72 of 679 used, the
                                              covariance former 69 of 537; no
                                              other unit's islands used
============================================  =====================================

Masks
=====

``scripts/compare_gds_layers.py`` compared the two revisions' GDS layer by
layer (5 min 37 s). Of 34 layers, eight differ: Metal2, Via1, Via2, Metal3,
Via3, Metal4, Via4 and Metal5. Every front-end layer, Metal1, TopVia1 and
TopMetal1 are the same; the layout has no TopVia2 or TopMetal2 shape. Metal1
stays the same because the new wires' Metal1 lies inside the cells' own pin
shapes. Via4 (6 shapes) and Metal5 (17 shapes) change only on the three
base nets above.

Whole sign-off runs
===================

Both whole runs read the layouts of the working tree above, side by side at
-j 4 each; a fresh clone of that tree's commit rebuilt both layouts byte for
byte the same (the CI trial of the same day, final DEF and netlist compared
with ``cmp``). The lock check has no lock beside that tree and stands as not
applicable.

=============================  ===================================  ===================================
Figure (sign-off)              Base with spares (``make             ECO on the spares (``make
                               signoff-run``)                       eco-signoff-run``)
=============================  ===================================  ===================================
Verdict                        SIGNOFF PASS, 28 checks              SIGNOFF FAIL: 27 passed, electrical
                                                                    and goals failed
Wall time, peak memory         58 min, 12.2 GB                      53 min
Setup slack, func slow         +0.308 ns                            +0.308 ns
Hold slack, fast               +0.095 ns                            +0.095 ns
Power (workload, typical)      127.4 mW                             127.6 mW
Wire length                    8.954 m                              8.972 m
Cell area                      2.5287 mm2                           2.5287 mm2
frozen                         not applicable                       10 of 10: ports, pins, pin order,
                                                                    outline, base layers, clock tree,
                                                                    TopVia1 and TopMetal1 unchanged
equiv, lvs, drc, mutants       6 of 6, 11 of 11, 3 of 3, 2 of 2     6 of 6, 11 of 11, 3 of 3, 13 of 13
=============================  ===================================  ===================================

The ECO run failed on two counts:

- electrical, 16 of 28: the slew at cs9's spare data pins A_DIN[12:15] is
  0.751 ns against the macro's 0.595 ns, since the spare flops of the column
  count (sdfrbpq_1) drive them together with their scan wires; and
  ``addend_load_q`` and ``delta_load_q`` of cs9's slice drive 10 loads
  against the limit of 8, their base fanout of 8 and two new loads.
- goals, cells_added 2 of at most 0: the modules' two tie-high cells took
  the two free tie spares ``spare_column_tiehi_3`` and ``spare_mark_tiehi_2``.
  A free tie spare has no connection at all, and sign-off counts a cell as
  added when the start's netlist has none of its pins connected.

The stage now buffers every new load of a net that has one far away or
whose driver would pass 8 (and the furthest base loads where the driver
would still pass 8), and the modules' tie cells take no spare: their
constants join the islands' tie nets. The map lost its two tie lines (130
cells); ``make eco-spare-assign`` wrote the same map. Eleven spare buffers
now drive the new loads: the five column count outputs (4 to 6 loads each,
the farthest about 1.3 mm away, cs9's spare data pins among them), cs9's
``delta_load_q`` and ``addend_load_q`` (8 new loads each, the drivers down
to 3), the arriving flag's tap (2 loads 1,978 um away), ``at_q[4]``,
``at_q[5]`` and ``second_q[6]``. Layout check 10 of 10 (setup +0.462 ns,
hold +0.099 ns), ECO check 6 of 6 (141 spares used), every other net's
wiring equal to the base's. ``signoff run signoff/rxd_eco.toml --only
electrical,frozen,goals`` on that layout: electrical 28 of 28, frozen 10 of
10, and the goals on cells added, removed, moved and resized all met at 0;
the goals whose figures only a whole run measures gave errors for want of
them, so the run ended SIGNOFF FAIL. The ECO's whole sign-off was not run
again. A clean-clone CI trial of the branch's last commit passed in 1,309 s
and rebuilt this ECO layout byte for byte.

Metal5 and Via4 held
====================

The three base nets that lost their Metal5 wires (``u_column_sum.at_q[5]``
and cs9's ``add_load_q`` and ``delta_load_q``) each take one new load. These
runs kept their wires. Runs 1 to 4 were trials on the scratch DEF of the
ECO layout of 99faf2f, whose layout is b411eaa's, with the route script
edited in a scratch folder; runs 5 and 6 ran the flow in a copy of the
checkout. No run's router left a mark on a routed net.

==========================================  ==================================  ===================================
Run                                         Result                              Next
==========================================  ==================================  ===================================
1: the three nets keep their base wiring    the router rerouted them whole on   open Metal5 to the router
in the scratch design, layers Metal2 to     Metal2 to Metal4, keeping 2 of 25,
Metal4                                      12 of 18 and 8 of 23 segments;
                                            their Metal5 wires were gone
2: as 1, layers Metal2 to Metal5, no        the three kept 25 of 25, 17 of 18   route the three apart from the rest
capacity for global routing on Metal5       and 22 of 23 segments, but 165 new
                                            Metal5 or Via4 segments on 24
                                            other routed nets
3: as 2, detailed routing on Metal2 to      the three rerouted whole, as in 1   a second pass for the three alone
Metal4
4: a second pass for the three alone,       all their Metal5 and Via4 segments  into the flow
after the others were routed on Metal2 to   kept, none added
Metal4, layers Metal2 to Metal5
5: the pass in the flow (commit e94ab80's   only ``add_load_q`` came to the     count a pin as lost only when it
parent in a copy): a net that keeps its     second pass: at_q[5] and            leaves its base net; block Metal5
wires is one that lost no pin               delta_load_q had a new load moved   and Via4
                                            on behind a spare buffer, which
                                            counted as a lost pin, and were
                                            rerouted; the pass added a Metal5
                                            wire to add_load_q's branch; the
                                            held layers' compare failed on the
                                            three nets
6: a pin lost only when it leaves its base  32 base nets keep their wires, 3    whole sign-off of the ECO
net; routing blockages on Metal5 and Via4   go to the second pass; 63
over the die but 0.6 um around the          blockages around 17 and 6 holes;
three nets' shapes there (e94ab80)          0 of 136,837 nets differ from the
                                            base on Metal5, Via4 and the top
                                            layers; flow setup +0.462 ns, hold
                                            +0.099 ns (fast)
==========================================  ==================================  ===================================

On run 6's layout the layout check passed 10 of 10 and the ECO check 6 of 6
(141 of 2,412 spares used: ``column`` 71, ``mark`` 65 and one in each of five
small islands; 19 spare flops; chains of 2,766 to 2,801 flops). The second
pass's router marked its blockages against the held shapes under them
(209,534 marks, none on a routed net). The layout built twice at THREADS 8
gave the same DEF byte for byte.

``make eco-masks`` compared the GDS of the base and of run 6 layer by layer
(about 6 min): 6 of 34 layers differ, Via1 (625 shapes of the difference),
Metal2 (5,493), Via2 (4,109), Metal3 (2,283), Via3 (262) and Metal4 (485).
The same comparison of the ECO GDS of b411eaa fails on Via4 (6 shapes) and
Metal5 (17 shapes), the bad input that it is seen to fail on.

Whole sign-off runs of the 1.1 layouts
======================================

On 24 December 2026 both revisions were signed off whole with ``--record``
on the layouts that be35c8c builds (the base as b411eaa builds it, the ECO
with Metal5 and Via4 held), one after the other at -j 4: ``make
signoff-run`` and then ``make eco-signoff-run``, which wrote the figures of
``runs/signoff.csv``. A first pair of these runs, side by side with two
runs of the extra DRC rules, was stopped by the machine's memory limit
(each process killed) and gave no verdict.

=============================  ===================================  ===================================
Figure (sign-off)              Base                                 ECO revision
=============================  ===================================  ===================================
Verdict                        SIGNOFF PASS, 29 checks (lock 2      SIGNOFF PASS, 29 checks (lock not
                               of 2)                                applicable in the patched copy)
Wall time                      68 min                               64 min
Setup slack, func slow         +0.308 ns                            +0.308 ns
Hold slack, fast and slow      +0.095 and +0.338 ns                 +0.095 and +0.338 ns
Power (workload, typical)      127.44 mW                            127.64 mW
Static IR drop, VDD and VSS    0.068% and 0.072%                    0.068% and 0.072%
Wire length                    8.954 m                              8.972 m
Placed cells, cell area        137,165, 2.5287 mm2                  137,165, 2.5287 mm2
frozen                         not applicable                       12 of 12: ports, pins, pin order,
                                                                    outline, base layers, clock tree,
                                                                    Via4, Metal5, TopVia1, TopMetal1,
                                                                    TopVia2, TopMetal2 unchanged
goals                          5 of 5                               9 of 9, cells added, removed,
                                                                    moved and resized all 0
electrical, drc, lvs           28 of 28, 3 of 3, 11 of 11           28 of 28, 3 of 3, 11 of 11
=============================  ===================================  ===================================
