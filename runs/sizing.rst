=====================================
Sizing: first synthesis at 8 lanes
=====================================

The first synthesis of the whole RTL ran at the planned LANES = 8 (commit
437d029, ``make``, 6 threads). It gave 159,531 cells and 2.751 mm2 of cells,
or 3.206 mm2 with every flop counted at its scan twin, beside 1.705 mm2 of
macros.

==================  ========  ==========
Unit                Cells     um2
==================  ========  ==========
u_input             1,215     25,048
u_line_buffer       3,052     79,634
u_column_sum        22,140    357,656
u_covariance        27,772    453,587
u_solver (8 lanes)  99,450    1,730,395
each lane           12,355    214,894
u_output            290       3,983
u_fifo              1,270     62,216
top level           4,342     37,986
==================  ========  ==========

Everything but the solver comes to about 60,100 cells and each lane to about
12,400, so the count is about 60,100 + 12,400 * LANES:

=======  ==============
LANES    Cells (estimate)
=======  ==============
3        97,400
4        109,800
5        122,200
8        159,500 (measured)
=======  ==============

The sizing rule sets LANES to the value whose count comes nearest the planned
105,000, which is 4. The step becomes ceil(120 / 4) = 30 cycles and the
throughput 5 Mpixel/s. The planned size is still met only approximately
because a lane is about twice the plan's estimate: its two contexts are 62
words of 32 bits and its multiply-add alone is 5,100 cells. Function was
neither padded nor cut.

At 4 lanes the throughput limit that the plan derives becomes
ceil(120 / 4) = 30.0 cycles a pixel. The locked limit still reads 15.0, the
8-lane figure, so that item is listed as pending.

The same run placed the 8-lane design on a core of 3,249.6 by 2,438.1 um at
64% utilization after repair. Placed timing was 3.04 ns short on clk_core
(829 endpoints) and 0.60 ns short on reset recovery; clk_mem met with
1.33 ns. The worst paths were a long carry chain in the column-sum change
(terms to difference registers), the 64-bit row bus crossing about 1.2 mm of
the centre from the row select to the outer products, and the reset fan-out.
The worst column-sum add path (plan review R3) was in cs5's own slice at
-0.147 ns, and the other nine slices had +0.21 to +1.37 ns.
