=============================
Spare cells in the base
=============================

These runs put spare islands into the base (specification, section *Spare
cells*), so that a later fix can be made in metal alone, and took the base
with spares to a GDS. The comparison is the same flow with ``spares`` at 0,
which rebuilds the layout of release 1.0 exactly: its placed DEF and every
stage report match those of a build of the unchanged checkout.

The ECO's two modules were first mapped onto the spare types alone
(``make eco-spare-map``). ``rxd_flag_column`` came to 66 cells (11 flops,
54 gates, 1 tie-high) with a worst slack of +1.87 ns on its one-fifth
budget, and ``rxd_flag_window`` to 66 cells (8 flops, 57 gates, 1 tie-high)
at +1.03 ns. That is 132 cells against 113 with the whole library, because
the AND-OR and three-input cells are barred. The large islands
hold one and a half times each type.

Runs
====

==========================================  ==============================  ===================================
Run                                         Result                          Next
==========================================  ==============================  ===================================
Spares placed, chains stitched by strips    route stage: global route       after the spare flops changed every
with the spare flops among the rest         repairs 1 track over on one     chain's strip, and with it the
                                            edge (856.8, 525.6) in cs6's    scan wiring of the whole die; the
                                            band of slices                  placement density there was the
                                                                            base's (0.60 within 30 um)
Spare flops inserted after the nearest      0 overflow, 0 router            sign-off slack and electrical
chain flop; base chain order as in 1.0      violations; flow setup +0.129
                                            ns, hold +0.248 / +0.100 ns
Sign-off slack and electrical               electrical 28 of 28; slack 62   a wider setup margin in the last
(``build/signoff-quick``)                   of 63: -0.214 ns from cs8's     repair with spares on
                                            ``select_q`` to
                                            ``u_covariance.chunk_q[59]``
Last repair at a setup margin of 0.45 ns    flow setup +0.456 ns, 1,535     sign-off slack and electrical
with spares on, buffers in the large        repair cells (817 in 1.0);
islands raised to 22                        0 overflow, 0 router
                                            violations
Sign-off slack and electrical               electrical 28 of 28, slack 63   equivalence, floorplan, clock,
(``build/signoff-quick2``)                  of 63: setup +0.308 ns, hold    scan and spare checks
                                            +0.095 ns (fast), +0.338 ns
                                            (slow)
==========================================  ==============================  ===================================

The failing path ran from cs8's slice along two unbuffered wires of the
column bus, an a21o_1 into 143 fF and an a21oi_1 into 136 fF with a 1.75 ns
slew, to the covariance former. The flow's extraction read those wires 10%
lighter and the path 0.34 ns faster than sign-off's (+0.129 against
-0.214 ns), so the repair, which stopped at a margin of 0.05 ns, left them
alone::

    1  142.6410  0.7405  0.7378  6.0186 v u_column_sum.u_cs[8].u_slice._1070_/X (sg13g2_a21o_1)
    1  136.2531  1.7689  1.7480  7.7666 ^ u_column_sum.u_cs[7].u_slice._1059_/Y (sg13g2_a21oi_1)
                                -0.2135   slack (VIOLATED)

With spares on, the eco stage now repairs setup to 0.45 ns on its own
extraction (``spare_setup_margin``). With spares off it keeps 0.05 ns, so
that the 1.0 base stays as it was.

Figures
=======

Both layouts were built on this machine at THREADS 8. Flow figures come
from the stages' reports, sign-off figures from ``signoff run --only
slack,electrical`` on each finished layout, and power from the router's
timer on the finished layout with its extracted wires, at the typical corner
with the timer's default activity (not the workload's).

==================================  ====================  ====================
Figure                              Spares off (1.0)      Spares on
==================================  ====================  ====================
Cells, fill excluded                135,177               137,165 (2,412 spares)
Cell area                           2.4988 mm2            2.5287 mm2 (spares
                                                          0.0345 mm2)
Core utilization, finished          65.8%                 66.3%
Core utilization, placed (check)    63.8%                 64.3%
Detailed-route wire length          8.981 m               8.979 m
Global-route overflow               0 / 0 tracks          0 / 0 tracks
Router violations                   0                     0
Flow setup, func slow               +0.127 ns             +0.456 ns
Flow hold, slow / fast              +0.156 / +0.099 ns    +0.206 / +0.099 ns
Sign-off setup, func slow           +0.363 ns             +0.308 ns
Sign-off hold, fast / slow          +0.079 / +0.317 ns    +0.095 / +0.338 ns
Sign-off electrical                 28 of 28              28 of 28
clk_core insertion delay, slow      2.557 ns              2.519 ns
Port register skew, slow            0.110 ns              0.115 ns
Leakage, typical                    35.5 uW               35.9 uW (spares
                                                          0.42 uW)
Power, typical, default activity    426 mW                422 mW
Scan chains                         2,752 to 2,753        2,766 to 2,801 (1.2%)
==================================  ====================  ====================

The 2,412 spares are 1.8% of the base's 135,177 cells and 1.4% of its cell
area, and take 0.54 points of the core. Of them 711 are tie cells: 519 hold
the inputs, at most eight each, and 192 are the mixes' free tie cells.
Their leakage is 1.2% of the block's. The 213 spare flops are clocked every
cycle, and their clock pins take 1.06 mW at the typical corner, under 1% of
the workload's 126 mW. The repair at the wider margin added 718 more cells
than 1.0's last repair, but the base cells came out 424 fewer in all, since
every stage's repair started from a different placement.

Checks of the layout with spares
================================

- ``make equiv``: EQUIVALENT, 71 s.
- ``make ci-floorplan``: 7 of 7, utilization 64.3%.
- ``make ci-clock``: every figure passes (above).
- ``make ci-scan``: 8 chains shift in order, 2,766 to 2,801 scan flops.
- ``scripts/check_layout.py``: 10 of 10.
- ``make ci-spares``: 9 of 9, and every faulty copy fails its check.
- ``make ci-xprop``: passes. ``make ci-layout``: 10 of 10, and its faulty
  reports fail as before.
- Sign-off's placement 3 of 3, structure 7 of 7, equiv 6 of 6 and clocks 24
  of 24 (``signoff run --only structure,placement,clocks,equiv``). The
  spare gates' open outputs and the spare flops need no entry there.
- Sign-off's early run on the placed DEF: sdc 33 of 33, constrained 26 of
  26, exceptions 3 of 3.

Open
====

The 1.0 ECO stage (``make eco-layout``) looks for the empty reserves and
stops on a base with spares (``ECO: no reserve of 50.0 um square``), so
``make ci`` and ``make signoff`` fail in ``ci-eco`` and the ECO targets until
the metal-only ECO replaces it. The insert map does not yet name a spare
instance for each gate. The whole sign-off of the base with spares has not
been run.
