==================================
Clock tree and global routing
==================================

These runs took the 4-lane placement through the clock tree to global
routing with ``make route`` in ``build/rxd`` (8 threads). Global routing
stops the stage while any gcell edge is over the capacity that it reserves
for the detailed router, so no run has reached detailed routing yet.

==========================================  ==================  ================  ==========================
Run                                         Overflow (tracks /  Setup after tree  Hold after tree repair,
                                            edges)              repair, slow      slow / fast
==========================================  ==================  ================  ==========================
Placement of commit 12a42e4                 1,021 / 633         not kept          not kept
FIFO cells followed into the output         8 / 8               -1.742 ns (one    +0.165 / +0.020 ns
region, corridor blockages, row select                          flop on clk_mem)
at 0.35 (78fc393)
Metal3 reserve 0.25 instead of 0.30         10 / 10             not kept          not kept
(not kept)
ECO leaf moves held to their own clock      7 / 7               +0.168 ns         +0.165 / +0.043 ns
(abca7ac)
Flat row select at density 0.5,             2 / 2               +0.408 ns         +0.162 / +0.040 ns
annealing after detailed placement
==========================================  ==================  ================  ==========================

Cause of the overflow
=====================

In the first run most overflowing edges lay over the output region at the
east edge, where the FIFO's storage is read. Synthesis flattens the FIFO, so
its read select and write-data holds carried top-level names and stood
outside the output region, and every storage bit crossed the region's edge.
Top-level cells now join the region that holds most of the cells on their
nets. The rest lay at the mouths of the corridors between back-to-back macro
rows, where the column-sum and line-buffer capture buses turn into the bands
of slices; soft blockages now keep the corridors and their mouths for wires,
and the column bus's first gates stay by the slices so that one word of
each group of slices crosses. The row select, which takes the nine slices'
capture bits into one square, stands at density 0.35.

The remaining edges are one track over the reserve each, beside the row
select's west edge and at two corridor mouths above row S3. Lowering the
Metal3 reserve to 0.25 made it 10 edges, because the placement's own
congestion check reads the same reserve, so that change was not kept.

A functional error in the clock stage
=====================================

The run of 78fc393 failed recovery by 1.74 ns at
``u_covariance.second_q[5]``, timed against clk_mem. The step that cuts the
clock leaves in the ECO reserves to six sinks had moved that flop to the
nearest leaf with room, ``clknet_leaf_0_clk_mem``, 148.5 um away. A moved
sink now goes only to a leaf of its own clock port. The equivalence check
in CI runs on the placed netlist and would not have seen this.

Clock figures
=============

``make clock-report`` on the tree of abca7ac, with wires estimated from the
placement:

======================================  ==================  ============
Figure                                  Value               Limit
======================================  ==================  ============
clk_core insertion delay, slow          2.813 ns            3.0 ns
Macro lead, slow                        1.017 to 1.136 ns   0.9 to 1.5
Macro lead, fast                        0.379 to 0.551 ns   at least 0.35
clk_core port register skew, slow/fast  0.072 / 0.072 ns    0.3 ns
clk_mem port register skew, slow/fast   0.005 / 0.020 ns    0.3 ns
======================================  ==================  ============

Placed timing of abca7ac before any repair, with ideal clocks, was
-1.656 ns on clk_core (60 endpoints) and -1.964 ns on reset recovery,
almost all from the unbuffered reset fan-out; the tree stage's repair
meets setup and hold in every scene above.

Flat row select
===============

The row select had been a square at density 0.35 under the middle macro of
row N3. The capture buses reach it along the band of slices under N3, so it
now lies wide and flat beneath that band (height over width 0.5) at density
0.5, and ``improve_placement`` follows detailed placement. Global routing in
``build/rxd`` then stopped on 2 tracks over the reserve on 2 edges, Metal3 at
(1130, 511) and Metal1 at (1850, 1699), each in the gcell beside a TopMetal1
strap where the via stacks to the rails take tracks. The clock report on that
tree gave 2.741 ns of insertion, a macro lead of 1.032 to 1.116 ns (slow) and
0.376 to 0.528 ns (fast), and port skew under 0.09 ns.

Diagnostic route
================

To see what detailed routing gives, a scratch copy of the same database was
routed with the overflow check turned off (``build/route-work/tD``, not the
flow's build, and not a result of the flow). After repair on the
global-route wires, antenna repair and detailed routing it had 0 router
violations, 0 antenna violations and a clean final check, and the GDS merged.
On extracted wires setup was +0.235 ns (slow) and +1.577 ns (fast), hold
+0.100 ns (slow) and +0.049 ns (fast), capture met. Insertion delay was
2.610 ns, but the fast macro lead came to 0.350 to 0.433 ns, exactly on its
0.35 ns limit. Detailed routing took 52 s and the route stage 115 s at 5.8 GB.

Not run
=======

Detailed routing, antenna repair, fill, the GDS, parasitic extraction and
sign-off's timing, layout and deck checks.
