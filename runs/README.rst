====
Runs
====

One row for each run that decided something, newest last. Slacks are at the
slow corner (1.08 V, 125 C) with 5% derate and the specification's
uncertainty, from the flow's own timing report unless the row says sign-off.
Ideal clocks before the clock tree. The record of each run is the .rst file
named in the last column.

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
     - sizing.rst
