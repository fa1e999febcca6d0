====
Runs
====

One row for each run that decided something, newest last. Slacks are at the
slow corner (1.08 V, 125 C) with 5% derate and the specification's
uncertainty, from the flow's own timing report unless the row says sign-off.
Ideal clocks before the clock tree. The last column gives the title of each
run's record in this folder. The mutant draw and coverage are recorded in
"First mutant draw".

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk_core (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells / cell area
     - Record
   * - 8 lanes, first full synthesis and placement
     - 437d029
     - place
     - -3.037
     - -279.6
     - not timed
     - 3,528 edges (congestion estimate)
     - not routed
     - 159,531 / 2.751 mm2
     - Sizing
   * - 4 lanes, r1: lane regions, RTL as given
     - bf478c4
     - place
     - -3.124
     - -332.3
     - not timed
     - 5,898 edges over adjusted capacity
     - not routed
     - 110,112 / 2.204 mm2 (scan)
     - Placement at 4 lanes
   * - 4 lanes, r2: bus registers and regions
     - 12a42e4 (part)
     - place
     - -2.411
     - -4.78
     - not timed
     - 3,172
     - not routed
     - 110,692 / 2.243 mm2
     - Placement at 4 lanes
   * - 4 lanes, r5: retire register, output density
     - 12a42e4
     - place
     - -1.665 (+0.135 without the lockup latch path)
     - -1.665
     - not timed
     - 2,278
     - not routed
     - 110,949 / 2.252 mm2
     - Placement at 4 lanes
   * - CTS and global route, corridor and FIFO fixes
     - 78fc393
     - global route (stopped)
     - -1.742 after CTS repair (a flop moved to clk_mem)
     - -8.3
     - +0.165 / +0.020
     - 8 tracks on 8 edges
     - not routed
     - 111,000 / 2.37 mm2 placed
     - Clock tree and global routing
   * - CTS and global route, ECO leaves on their own clock
     - abca7ac
     - global route (stopped)
     - +0.168 after CTS repair
     - 0
     - +0.165 / +0.043
     - 7 tracks on 7 edges
     - not routed
     - 111,000 / 2.37 mm2 placed
     - Clock tree and global routing
   * - CTS and global route, flat row select
     - 358767a
     - global route (stopped)
     - +0.408 after CTS repair
     - 0
     - +0.162 / +0.040
     - 2 tracks on 2 edges
     - not routed (a scratch copy with the check off: 0)
     - about 111,000 placed
     - Clock tree and global routing
   * - Row and column buses at the slices, 50 um bands, route for congestion
     - 00400c8
     - finish (GDS)
     - +0.235 on extracted wires
     - 0
     - +0.208 / +0.099 after the ECO stage (875 hold buffers)
     - 0
     - 0 router, 0 antenna; 2 rings of Metal1
     - 135,800 placed (flow's build)
     - Routing to GDS and the first whole sign-off
   * - Port buffers
     - 3dff402
     - finish (GDS), whole sign-off
     - +0.296 on extracted wires
     - 0
     - +0.218 / +0.097 after the ECO stage (772 hold buffers)
     - 0
     - 0 router, 0 antenna; 2 rings of Metal1
     - 135,727 / 2.500 mm2 placed
     - Routing to GDS and the first whole sign-off
