====
Runs
====

One row for each run that decided something, newest last. Slacks are at the
slow corner (1.08 V, 125 C) with 5% derate and the specification's
uncertainty, from the flow's own timing report unless the row says sign-off.
Ideal clocks before the clock tree. The last column gives the title of each
run's record in this folder. The mutant draws and coverage are recorded in
"First mutant draw" and "Second mutant draw".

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
   * - Row ends 2.42 um from macros, fixed outline
     - (not kept)
     - finish (GDS)
     - +0.194 on extracted wires
     - 0
     - +0.221 / +0.099 (1,814 ECO hold buffers)
     - 0
     - 0 router; 1 ring of Metal1
     - not counted
     - Closure of the frozen design to sign-off
   * - Buffers behind the large clock gates
     - (not kept)
     - finish (GDS)
     - +0.213 on extracted wires
     - 0
     - +0.178 / +0.101 (683 ECO hold buffers)
     - 0
     - 0 router; 1 ring of Metal1
     - not counted
     - Closure of the frozen design to sign-off
   * - Signal wires from Metal2 up, Metal4 reserve 0.15
     - (not kept)
     - route (stopped by the overflow check)
     - not reached
     - not reached
     - not reached
     - 1 track on 1 edge after the hold repair
     - not routed
     - not counted
     - Closure of the frozen design to sign-off
   * - Metal4 reserve 0.10
     - c061362
     - finish (GDS), sign-off drc, slack, electrical
     - +0.127 on extracted wires; sign-off +0.363
     - 0
     - +0.156 / +0.099; sign-off +0.079 (fast)
     - 0
     - 0 router, 0 wiring faults; sign-off DRC 0
     - 63.8% placed
     - Closure of the frozen design to sign-off
   * - make signoff from a fresh clone
     - 42704d1
     - whole sign-off, SIGNOFF PASS (28 checks)
     - sign-off +0.363
     - 0
     - sign-off +0.079 (fast), +0.317 (slow)
     - 0
     - DRC 0, LVS pass
     - 135,177 / 2.499 mm2 placed
     - Closure of the frozen design to sign-off
   * - ECO stage, map on at_q[37]
     - 5e783d0 (map before the fix)
     - ECO layout; sign-off frozen, equiv
     - +0.127 on extracted wires
     - 0
     - +0.155 / +0.099
     - 0
     - 0 router; sign-off equiv fails on window_flag_q
     - 114 cells added
     - ECO revision: window bad-pixel rejection
   * - ECO stage without design repair
     - 5e783d0
     - ECO whole sign-off, stopped after 20 checks
     - sign-off +0.363
     - 0
     - sign-off +0.078
     - 0
     - electrical 10 of 28 (slew at cs9 A_DIN, fanout 10 and 9)
     - 114 cells added
     - ECO revision: window bad-pixel rejection
   * - ECO stage with design repair
     - 16d54c2
     - ECO whole sign-off, SIGNOFF PASS (29 checks)
     - sign-off +0.363
     - 0
     - sign-off +0.078 (fast)
     - 0
     - DRC 0, LVS pass, 0 cells moved or resized
     - 135,301 placed, 127 added
     - ECO revision: window bad-pixel rejection
   * - Release runs, base
     - 55cc498
     - signoff --release, SIGNOFF PASS (29 checks)
     - sign-off +0.363
     - 0
     - sign-off +0.079 (fast)
     - 0
     - DRC 0, LVS pass, record 17 of 17
     - 135,177 placed
     - Release 1.0
   * - Release runs, ECO revision
     - 55cc498
     - signoff --release, SIGNOFF PASS (30 checks)
     - sign-off +0.363
     - 0
     - sign-off +0.078 (fast)
     - 0
     - DRC 0, LVS pass, frozen 4 of 4, record 18 of 18
     - 135,301 placed, 127 added
     - Release 1.0
   * - Second mutant draw, both revisions
     - RTL and bench of ff84c99
     - signoff --only mutants; make mutant-proofs
     - not timed
     - -
     - not timed
     - -
     - base 30 of 30, 17 of 20; ECO 27 of 30, 15 of 20; 5 survivors proved to change no output read
     - -
     - Second mutant draw
   * - Spares, chains stitched by strips
     - working tree after 1f833c2
     - route, stopped after the repairs
     - +0.216 (global route)
     - 0
     - +0.068 (fast, global route)
     - 1 track on 1 edge
     - not routed
     - 2,406 spares placed
     - Spare cells in the base
   * - Spares after the nearest chain flop
     - working tree after 1f833c2
     - GDS; sign-off slack and electrical
     - flow +0.129, sign-off -0.214
     - sign-off -0.214
     - sign-off +0.102
     - 0
     - router 0, electrical 28 of 28
     - 2,406 spares
     - Spare cells in the base
   * - Spares, setup margin 0.45 ns in the last repair
     - working tree after 1f833c2
     - GDS; sign-off slack and electrical
     - flow +0.456, sign-off +0.308
     - 0
     - sign-off +0.095 (fast)
     - 0
     - router 0, electrical 28 of 28
     - 137,165 placed (2,412 spares) / 2.529 mm2
     - Spare cells in the base
   * - Release 1.0.1, make signoff --release from a fresh clone
     - c543cd6
     - both revisions, SIGNOFF PASS (30 checks each), 2 h 25 min, 14.1 GB
     - sign-off +0.363
     - 0
     - sign-off +0.079 / +0.078 (fast)
     - 0
     - DRC 0, LVS pass, lock 2 of 2 (base), frozen 4 of 4 (ECO), records 17 and 18
     - 135,177 / 135,301 placed
     - Release 1.0.1
   * - Base with spares, whole sign-off
     - working tree after 1f833c2
     - GDS; SIGNOFF PASS (28 checks, lock not applicable), 58 min, 12.2 GB
     - sign-off +0.308
     - 0
     - sign-off +0.095 (fast)
     - 0
     - DRC 0, LVS pass
     - 137,165 placed / 2.529 mm2
     - ECO revision on the spares, metal only
   * - ECO on the spares, first whole sign-off
     - working tree after 1f833c2
     - GDS; SIGNOFF FAIL: electrical (slew at cs9's A_DIN[15:12], fanout
       10 on two cs9 registers) and goals (2 cells added); frozen 10 of 10
     - sign-off +0.308
     - 0
     - sign-off +0.095 (fast)
     - 0
     - DRC 0, LVS pass
     - 137,165 placed; sign-off counted 2 free tie spares as added
     - ECO revision on the spares, metal only
   * - ECO: new loads of far or full nets behind spare buffers, ties on
       island tie nets
     - working tree after 1f833c2
     - GDS; sign-off electrical 28 of 28, frozen 10 of 10, four cell goals
       at 0 (partial run)
     - flow +0.462
     - 0
     - flow +0.099 (fast)
     - 0
     - router 0
     - 141 spares used
     - ECO revision on the spares, metal only
   * - ECO: Metal5 and Via4 held by a second routing pass
     - e94ab80
     - GDS; 6 of 34 GDS layers differ from the base (Via1 to Metal4)
     - flow +0.462
     - 0
     - flow +0.099 (fast)
     - 0
     - router 0
     - 141 spares used
     - ECO revision on the spares, metal only
   * - Whole sign-off of the 1.1 layouts, --record
     - be35c8c
     - both revisions, SIGNOFF PASS (29 checks each), frozen 12 of 12
     - sign-off +0.308
     - 0
     - sign-off +0.095 (fast)
     - 0
     - DRC 0, LVS pass, cell goals 0 (ECO)
     - 137,165 placed / 2.529 mm2 in both
     - ECO revision on the spares, metal only
   * - Release 1.1, make signoff --release from a fresh clone
     - 3121e7a
     - both revisions, SIGNOFF PASS (30 checks each), 2 h 53 min, 13.4 GB
     - sign-off +0.308
     - 0
     - sign-off +0.095 (fast)
     - 0
     - DRC 0, LVS pass, lock 2 of 2 (base), frozen 12 of 12 (ECO), records 17 and 17
     - 137,165 placed in both
     - Release 1.1
   * - Kit's extra DRC rules, --only drc
     - 3121e7a's layouts
     - ECO: drc 3 of 3, 862 rules, no marker, 3 h 49 min; base: stopped by
       the memory limit after 2 h 35 min, main deck without marker
     - not timed
     - not timed
     - not timed
     - not routed again
     - ECO 0 markers; base extra rules not judged
     - 137,165 placed
     - Extra DRC rules
   * - Whole sign-off of the 1.1 layouts on the kit's Liberty, --record
     - 70eb77d (configuration 3b625f4)
     - both revisions, SIGNOFF PASS (29 checks each), frozen 12 of 12
     - sign-off +0.203
     - 0
     - sign-off +0.071 (fast)
     - 0
     - DRC 0, LVS pass, cell goals 0 (ECO)
     - 137,165 placed in both
     - Sign-off on the kit's own Liberty
   * - Kit's extra DRC rules on the base, --only drc, again
     - 3121e7a's base layout (release run's GDS)
     - base: drc 3 of 3, 862 rules, no marker, 3 h 29 min, 16.3 GB
     - not timed
     - not timed
     - not timed
     - not routed again
     - base 0 markers; both revisions' extra rules judged
     - 137,165 placed
     - Extra DRC rules
   * - Whole sign-off of the 1.1 layouts on the kit's Liberty, --release
     - 4527d32
     - both revisions, SIGNOFF PASS (30 checks each), records 17 and 17
     - sign-off +0.203
     - 0
     - sign-off +0.071 (fast)
     - 0
     - DRC 0, LVS pass, lock 2 of 2 (base), frozen 12 of 12 (ECO)
     - 137,165 placed in both
     - Sign-off on the kit's own Liberty
   * - Release 1.1.1, make signoff --release from a fresh clone
     - 2cefc75
     - both revisions to GDS, SIGNOFF PASS (30 checks each), every project
       check; 2 h 22 min 33 s, 13.7 GB
     - sign-off +0.203
     - 0
     - sign-off +0.071 (fast)
     - 0
     - DRC 0, LVS pass, lock 3 of 3, frozen 12 of 12, records 17 and 17
     - 137,165 placed; 128.85 mW
     - Release 1.1.1
   * - Power breakdown of release 1.1.1's base
     - d6a1ffc on the release run's sign-off folder
     - report: total 128.847 mW, sign-off's to the last digit
     - not timed
     - not timed
     - not timed
     - not routed again
     - 9 faulty inputs seen to stop it
     - 22,233 registers, 62.1% gated
     - Power recovery
   * - Covariance word pipelines gated
     - 145189f (scratch layout, one overflow let through)
     - route; sign-off power check 122.93 mW
     - +0.339
     - 0
     - +0.064 (fast)
     - 1 edge, 1 track
     - 0
     - 140,492 placed
     - Power recovery
   * - All clock gates and SRAM enables, reserve 0.25 on Metal2 and Metal3
     - 98636f2
     - GDS; sign-off power check 84.70 mW
     - +0.394
     - 0
     - +0.024 (fast)
     - 0 (3 edges at 0.3)
     - 0
     - 137,685 placed; synthesis 108,074 cells
     - Power recovery
   * - Clock rule on all 1,628 clock nets above the leaves
     - 98636f2 with the rule (scratch)
     - global route
     - not timed
     - not timed
     - not timed
     - 48 edges, 55 tracks (35 and 36 at reserve 0.2)
     - not routed
     - 1,628 nets on the rule
     - Power recovery
   * - Clock rule on the 504 nets outside the gated trees, Metal5 reserve 0.1
     - 0a9c5fe
     - GDS; sign-off slack +0.298 / +0.066 (--only slack)
     - +0.285
     - 0
     - +0.030 (fast)
     - 0 (1 edge at Metal5 reserve 0.15)
     - 0
     - 138,319 placed; demand +2.5%
     - Power recovery
   * - Whole sign-off of the base of 1.2, --record
     - 0a9c5fe's layout
     - SIGNOFF PASS, 29 checks; 84.43 mW
     - sign-off +0.298
     - 0
     - sign-off +0.066 (fast)
     - 0
     - DRC 0, LVS pass; mutants 29 of 30, 18 of 20
     - 138,319 placed; cell area 2.5468 mm2
     - Power recovery
   * - Whole sign-off of the ECO revision on the 1.2 base, --record, then both --release
     - c2a9eda's layouts (first ECO --record failed electrical on cs9 A_DOUT[12])
     - ECO: SIGNOFF PASS, 29 checks; then --release: base and ECO SIGNOFF PASS, 30 checks each
     - sign-off +0.187 (ECO)
     - 0
     - sign-off +0.066 (fast)
     - 0
     - DRC 0, LVS pass, frozen 12 of 12, records 17 and 17; 84.45 mW
     - 138,319 placed in both
     - Power recovery
   * - Release 1.2 first candidate: make signoff --release from a fresh clone
     - a9cbcf4
     - SIGNOFF PASS both, 30 checks each; held back (pins moved, reset synchronizer split)
     - sign-off +0.298
     - 0
     - sign-off +0.066 (fast)
     - 0
     - DRC 0, LVS pass; extra DRC rules 0 markers (base GDS)
     - 138,306 placed; 84.43 mW
     - Release 1.2: the first candidate, held back
   * - Pins of release 1.1, reset synchronizer together, macro lead target 1.2 ns
     - d38e624
     - GDS; clock report 2.574 ns, lead 0.978 to 1.252 ns
     - +0.449
     - 0
     - +0.101 (fast)
     - 0
     - 0
     - 136,406 placed
     - Release 1.2: the first candidate, held back
   * - Whole sign-off of both revisions with release 1.1's pins, --record
     - d38e624's layouts
     - SIGNOFF PASS both, 29 checks each; 82.09 and 82.11 mW
     - sign-off +0.207 (base), +0.208 (ECO)
     - 0
     - sign-off +0.060 (fast)
     - 0
     - DRC 0, LVS pass, frozen 12 of 12; mutants 29/30, 18/20 and 26/30, 16/20
     - cell area 2.5324 mm2
     - Release 1.2: the first candidate, held back
   * - Release 1.2: make signoff --release from a fresh clone
     - 27688e4
     - SIGNOFF PASS both, 30 checks each (lock 3/3, frozen 12/12, records 17/17); every project check
     - sign-off +0.207 (base), +0.208 (ECO)
     - 0
     - sign-off +0.060 (fast)
     - 0
     - DRC 0, LVS pass; 2 h 30 min, 14.7 GB
     - 136,406 placed; 82.09 and 82.11 mW
     - Release 1.2
   * - Repair r1: conditioning ratios at 2^13, schedule of 600 seeds
     - a5908bf
     - route (stopped by a stale congestion marker)
     - not timed
     - not timed
     - not timed
     - 1 edge, 1 track (the report of an earlier route)
     - not routed
     - not counted
     - Release 1.2 repair: conditioning mark and FIFO entries
   * - Repair r2: congestion markers cleared before each global route
     - 9822cd4
     - GDS; sign-off slack and electrical only
     - +0.026 (sign-off +0.038)
     - 0
     - +0.099 (sign-off +0.063, fast)
     - 0
     - 0
     - not counted
     - Release 1.2 repair: conditioning mark and FIFO entries
   * - Repair r3: hold repair at global route keeps 0.3 ns of setup
     - 1815df0 without the FIFO's change
     - GDS; sign-off slack and electrical only
     - +0.349 (sign-off +0.236)
     - 0
     - +0.100 (sign-off +0.065, fast)
     - 0
     - 0
     - hold buffers 2,746 at global route
     - Release 1.2 repair: conditioning mark and FIFO entries
   * - Repair r4 to r6: FIFO entry enables; Metal4 reserve 0.05; routability-driven placement
     - 792bd76 and two trials not kept
     - route (stopped at the first global route)
     - not timed
     - not timed
     - not timed
     - 4, 3 and 869 tracks over
     - not routed
     - lanes at 0.73 of their regions
     - Release 1.2 repair: conditioning mark and FIFO entries
   * - Repair r7: schedule of 3,000 seeds, 57 operand sources
     - 8477645
     - GDS
     - +0.443
     - 0
     - +0.098 (fast)
     - 0
     - 0
     - 134,240 placed; lanes 258,146 um2 each
     - Release 1.2 repair: conditioning mark and FIFO entries
   * - Whole sign-off of both repaired revisions, --record
     - 43b8b3f's layouts
     - SIGNOFF PASS both, 29 checks each; 82.71 and 82.73 mW
     - sign-off +0.153 (base), +0.086 (ECO)
     - 0
     - sign-off +0.035 (base), +0.038 (ECO), fast
     - 0
     - DRC 0, LVS pass, frozen 12 of 12; mutants 29/30, 17/20 and 26/30, 16/20
     - cell area 2.5202 mm2
     - Release 1.2 repair: conditioning mark and FIFO entries
   * - Release 1.2.1: make signoff --release from a fresh clone
     - 2200835
     - SIGNOFF PASS both, 30 checks each (lock 3/3, frozen 12/12, records 17/17); every project check
     - sign-off +0.153 (base), +0.086 (ECO)
     - 0
     - sign-off +0.035 (base), +0.038 (ECO), fast
     - 0
     - DRC 0, LVS pass; 3 h 14 min, 13.4 GB; both final.def byte for byte the working build's
     - 134,240 placed; 82.71 mW
     - Release 1.2 repair: conditioning mark and FIFO entries
   * - Repair of 1.2.1, r1 to r11: error-bound test; covariance density, layer reserves, lane corners
     - 521ae0e and trials not kept
     - route (stopped at global route)
     - after the tree +0.257 (r1)
     - 0
     - after the tree +0.034 (r1)
     - 12, 3, 2, 1 and 39 edges over
     - not routed
     - 118,716 cells from synthesis; lanes 249,251 um2 each
     - Release 1.2.1 repair: the error-bound test
   * - Repair r12: lanes take the centre's corners, placement target 0.66
     - 42da772
     - GDS
     - +0.292
     - 0
     - +0.098 (fast)
     - 0
     - 0
     - 146,628 placed; 65.9% of the core after placement
     - Release 1.2.1 repair: the error-bound test
   * - Whole sign-off of both repaired revisions, --record
     - 42da772's base, 970657c's ECO revision
     - SIGNOFF PASS both, 29 checks each; 92.53 and 92.55 mW
     - sign-off +0.201 (base), +0.133 (ECO)
     - 0
     - sign-off +0.032 (base), +0.028 (ECO), fast
     - 0
     - DRC 0, LVS pass, frozen 12 of 12; mutants 28/30, 18/20 and 26/30, 16/20
     - cell area 2.6499 mm2
     - Release 1.2.1 repair: the error-bound test
   * - Repair of 1.2.2, r1 to r5: conditioning test; exact or log-added column sums, lane room, layer reserves
     - db25138, 9bba62e, 3e0c4df's parents and trials not kept
     - route (stopped at global route)
     - not reached
     - 0
     - not reached
     - 3, 2, 2 edges over; then 0 and, after the repairs, 2 and 4
     - not routed
     - 132,006 (exact sums) and 126,978 cells from synthesis
     - Release 1.2.2 repair: the conditioning test
   * - Repair r6: schedule of 12,000 seeds, 71 operand sources; Metal5 reserve 0.05; lane regions alike
     - 3e0c4df
     - GDS
     - +0.366
     - 0
     - +0.061 (fast)
     - 0
     - 0
     - 126,409 cells from synthesis; 67.6% of the core after placement
     - Release 1.2.2 repair: the conditioning test
   * - Readback of the finished DEF: wiring statements in joining order
     - 6b81feb
     - GDS
     - +0.379
     - 0
     - +0.097 (fast)
     - 0
     - 0; sign-off parasitics 3 of 3 (net1116 apart before)
     - 132,482 nets reordered, none changed
     - Release 1.2.2 repair: the conditioning test
   * - Whole sign-off of the base, --record
     - 6b81feb's layout
     - SIGNOFF PASS, 29 checks; 97.78 mW
     - sign-off +0.325
     - 0
     - sign-off +0.074 (fast)
     - 0
     - DRC 0, LVS pass; mutants 26/30, 17/20
     - cell area 2.7450 mm2
     - Release 1.2.2 repair: the conditioning test
   * - Kit's extra DRC rules on the base, --only drc
     - 3e0c4df's layout (same cells and wires as 6b81feb's)
     - drc 3 of 3
     - -
     - -
     - -
     - -
     - 0 markers; 4 h 34 min, 17.2 GB; not run on the ECO revision
     - -
     - Release 1.2.2 repair: the conditioning test
   * - Whole sign-off of the ECO revision on the new base, --record
     - 5ceb98e's tree, 6b81feb's layouts
     - SIGNOFF PASS, 29 checks, frozen 12 of 12; 97.79 mW
     - sign-off +0.206
     - 0
     - sign-off +0.074 (fast)
     - 0
     - DRC 0, LVS pass; mutants 26/30, 16/20; extra DRC rules not run
     - cell area 2.7450 mm2
     - Release 1.2.2 repair: the conditioning test
   * - Repair of 1.2.3, r1 and r2: trace conditioning test in 10/17 and then 7/14 fraction bits
     - 1094504, 91d133b
     - floorplan (stopped)
     - not reached
     - not reached
     - not reached
     - not reached
     - not routed
     - 146,325 and 140,478 cells from synthesis; centre 0.92 and 0.90 full
     - Release 1.2.3 repair: the trace of the inverse factors
   * - Repair r3 to r9: covariance former at 0.81 or 0.85, mouth above N2 kept clear, Metal4 reserve 0.05, routability-driven placement, 100 router rounds
     - 91d133b and trials not kept
     - route (stopped at global route)
     - not reached; +0.147 after repair in r5 and r8
     - 0
     - +0.039 (fast) after repair in r5 and r8
     - 53 edges; 1; 0 then 3 after the repairs; 3; 725; as r5; as r5
     - not routed
     - lanes filled to 0.75 (0.73 in r6 and r7)
     - Release 1.2.3 repair: the trace of the inverse factors
   * - Repair r10: Metal4 keeps no reserve
     - 396f826
     - GDS
     - +0.189
     - 0
     - +0.071 (fast)
     - 0
     - 0
     - 140,478 cells from synthesis; 71.0% of the core after placement
     - Release 1.2.3 repair: the trace of the inverse factors
   * - Whole sign-off of the base, --record
     - 396f826's layout
     - SIGNOFF PASS, 29 checks; 104.01 mW
     - sign-off +0.227
     - 0
     - sign-off +0.078 (fast)
     - 0
     - DRC 0, LVS pass; mutants 27/30, 15/20
     - cell area 2.9905 mm2
     - Release 1.2.3 repair: the trace of the inverse factors
   * - Whole sign-off of the ECO revision on the new base, --record
     - 809eac9's tree, 396f826's layouts
     - SIGNOFF PASS, 30 checks, frozen 12 of 12; 104.03 mW
     - sign-off +0.206
     - 0
     - sign-off +0.078 (fast)
     - 0
     - DRC 0, LVS pass; mutants 26/30, 16/20; extra DRC rules not run
     - cell area 2.9905 mm2
     - Release 1.2.3 repair: the trace of the inverse factors
