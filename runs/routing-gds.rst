===========================================
Routing to GDS and the first whole sign-off
===========================================

These runs took the 4-lane design from the clock tree through global and
detailed routing, the ECO stage and the finish stage to a GDS, with
``make finish`` at 8 threads, and ran the whole sign-off on it.

Clearing the last overflow
==========================

The placement of 358767a left 2 tracks over the reserve on 2 gcell edges.
Each step below was judged by global routing on the tree's database.

=====================================================  ===================  ============
Change                                                 Overflow (tracks /   Commit
                                                       edges)
=====================================================  ===================  ============
Placement of 358767a                                   2 / 2                358767a
Row bus built at the slices, three groups of three     4 / 3, all above     3bfd4e2
(the north edges cleared)                              row S3 at x = 1850
Column bus built at the slices by the macros' places   1 / 1, above S3 at   3bfd4e2
                                                       x = 830
Bands of slices 50 um deep instead of 40               0 / 0 without        00400c8
                                                       timing weights
The flow's route, nets weighted by slack               2 / 2, above S3 at   (not kept)
                                                       x = 860 and 2090
The flow's route, for congestion alone                 0 / 0                00400c8
=====================================================  ===================  ============

The overflowing edges before the bus changes held the row select's capture
words (slots 2, 4, 5 and 8) and the column bus's gates, each beside a
TopMetal1 strap whose via stacks take a track on Metal2 to Metal5 at every
VDD rail. The nine line-buffer words (549 bits) had all ended in the row
select, and the ten column-sum words (680 bits) in the covariance former,
against the plan's bus rule; the buses are now trees of ORs inside the
slices (specification, sections Line buffer and Column sums). The bench's
eight runs and the front-end unit bench (349 cases) pass on the changed RTL.

With timing weights the router kept the critical column-sum nets straight
through the band of slices above S3, and two edges there stayed one track
over. The flow now routes for congestion alone and repairs timing on those
wires right after; setup after that repair was +0.142 ns, and +0.235 ns on
extracted wires after detailed routing.

A fault of the route stage's overflow check was found here: the router
writes no congestion report when no edge is over, so the check read the
previous run's report again and failed a clean route. The report is now
deleted before each route.

Routed design of 00400c8
========================

=========================================  =================================
Figure                                     Value
=========================================  =================================
Global route overflow                      0 (and 0 after the repairs)
Detailed route violations                  0 (route stage 92 to 155 s)
Antenna violations                         0 (router's check)
Hold buffers of the ECO stage              875, all routed with 0 violations
Setup, slow (func, capture)                +0.235 ns, +17.543 ns
Hold, slow / fast (func and capture)       +0.208 ns / +0.099 ns
Hold, fast, before the ECO stage           -0.009 ns (scan_in[6] into its
                                           chain's first flop)
clk_core insertion delay, slow             2.463 ns (extracted wires)
Macro lead, slow / fast                    1.040 to 1.125 ns / 0.393 to
                                           0.439 ns
Port register skew                         0.097 ns (clk_core, slow), 0.006
                                           ns (clk_mem)
Wiring faults                              2 rings of Metal1 (see below)
=========================================  =================================

The slacks are the flow's, on its own extraction, one line a scene in
``reports/eco/timing.rpt``; the clock figures are ``make clock-report`` on
``finish.odb`` with extracted wires.

The router leaves two small rings of Metal1 on two nets and does not count
them as violations. Routing the two nets again in the ECO stage, three
rounds, gave the same rings each time, so that step was taken out; the
layout check lists them as open (``layout_wires`` in ``signoff/pending``).

Faults found by sign-off
========================

The first whole run stopped in every check that reads the netlist: a clock
buffer and its output net had the same name, which the written netlist
cannot hold. Three steps of the clock stage named nets so; each net now has
a ``_net`` suffix, and the finish stage counts such clashes for the layout
check.

Port buffers
============

The first whole run's electrical check (on 00400c8) found 40 ports that meet
the logic with no buffer between (score_data, scan_out and others). The
placement now buffers every signal port after the scan stitch
(3dff402). That build routed with 0 overflow and 0 violations, and after the
ECO stage (772 hold buffers) had setup +0.296 ns and hold +0.218 ns (slow)
and +0.097 ns (fast) on extracted wires; a clean clone built the same
figures in CI. The clock report on it: insertion 2.536 ns, macro lead 1.052
to 1.160 ns (slow) and 0.404 to 0.455 ns (fast), port register skew 0.125 ns
(clk_core) and 0.007 ns (clk_mem) at slow.

Whole sign-off of 3dff402
=========================

``signoff run signoff/rxd.toml -j 4 -D layout=build/v4 --record``, on a build
of the flow at 3dff402 in ``build/v4`` (the same flow and settings as
``build/rxd``; a clean clone's CI build gave the same slacks), with the kit's
extra DRC rules left out as the configuration says. The checks as they
ended, in the order printed (the run took 7,141 s, -j 4):

===========  =======  =========================================================
Check        Verdict  Items
===========  =======  =========================================================
rebuilt      N/A      no [[rebuilt]] view is listed
lock         PASS     2 of 2 items passed, 0 s
frozen       N/A      the configuration freezes nothing
design       PASS     14 of 14 items passed, 3 s
size         PASS     2 of 2 items passed, 45 s
structure    PASS     7 of 7 items passed, 147 s
placement    PASS     3 of 3 items passed, 160 s
antenna      PASS     1 of 1 items passed, 317 s
grid         PASS     7 of 7 items passed, 373 s
bench        PASS     12 of 12 items passed, 377 s
coverage     PASS     6 of 6 items passed, 860 s
crossings    PASS     10 of 10 items passed, 964 s
equiv        PASS     6 of 6 items passed, 1082 s
drc          FAIL     3 of 4 items passed, 4107 s
electrical   PASS     28 of 28 items passed, 4343 s
parasitics   PASS     3 of 3 items passed, 4343 s
corners      PASS     15 of 15 items passed, 4351 s
slack        PASS     63 of 63 items passed, 4352 s
macros       PASS     11 of 11 items passed, 4855 s
exceptions   PASS     3 of 3 items passed, 5266 s
constrained  PASS     26 of 26 items passed, 5269 s
clocks       PASS     24 of 24 items passed, 5270 s
sdc          PASS     33 of 33 items passed, 5271 s
power        PASS     4 of 4 items passed, 5734 s
rtl          PASS     7 of 7 items passed, 6117 s
lvs          PASS     11 of 11 items passed, 6227 s
routing      PASS     6 of 6 items passed, 6674 s
ir           PASS     2 of 2 items passed, 6683 s
gatesim      PASS     16 of 16 items passed, 6801 s
mutants      PASS     2 of 2 items passed, 7141 s
levels       N/A      no macro is a hardened block with a gds and no netlist
goals        OPEN     2 of 3 items passed, 0 s
faults       N/A      no [[fault]] is listed for this run
record       N/A      15 figures were written to runs/signoff.csv, not compared
===========  =======  =========================================================

SIGNOFF FAIL rxd (not signed off): 27 passed; failed: drc; open: goals.
Sign-off's figures (runs/signoff.csv, written by this run): setup slack
+0.270 ns, hold slack +0.104 ns over every mode and corner, 139,320 timed
endpoints, 111,040 cells from synthesis, 2.500 mm2 of cells, power
125.9 mW, static drop 0.09% (VDD) and 0.07% (VSS).

DRC: ``NW.b1`` (PWell between NWell regions of different nets at least
1.8 um) marks one strip along the whole pin edge of each macro of rows N2
and S3, y = 1978.8 to 1980.3 um and 512.1 to 513.7 um. Both rows are
mirrored, with their pins on the top edge, and the first row of cells starts
2 um beyond it with its NWell towards the macro's: the PWell between them
is 1.56 um. Row S1, also mirrored, shows none. Next: a pin-side keep-out
that ends on a row whose VSS side faces the macro, then the flow and the
whole run again.

The first whole run (on 00400c8, before the port buffers) was stopped after
its extra DRC decks had run for over 90 minutes each on one core and the
main deck had not started; the checks that had ended by then passed, but
for the electrical one above.

Equivalence in the project's own check
======================================

eqcheck, on the routed netlist in CI, gave no answer (exit 2): the clock
stage's copies of five clock gates have no partner in the RTL, and it found
no relation between the registers within 465 s; with both resets named and
held 4 cycles it ran out of its budget after 1004 s too. On the placed
netlist, which has no copies, it proves equality. Sign-off's equiv check
passes on the routed netlist. CI keeps running the project's check and
passes it only while ``layout_equiv`` stands in ``signoff/pending``.
