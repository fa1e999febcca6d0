==============
Release 1.0.1
==============

Release 1.0.1 is commit c543cd6. ``make signoff SIGNOFF_FLAGS=--release``
ran once from a fresh clone of it (``/work/rel101``, the lock beside the
checkout, an empty home and a new build folder), with nothing else running
on the machine: 2 h 24 min 41 s of wall time (8,682 s), a peak of 14.1 GB,
exit 0. It rebuilt every stage of both revisions, ran both whole sign-offs
with the release bars, and every project check, both revisions' view checks
and the correlation of their parasitics with sign-off's passed.

Base revision::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          11 of 11 items passed, 1239 s
    PASS  electrical   28 of 28 items passed, 1566 s
    PASS  slack        63 of 63 items passed, 1573 s
    PASS  drc          3 of 3 items passed, 2276 s
    PASS  power        4 of 4 items passed, 2416 s
    PASS  ir           2 of 2 items passed, 2867 s
    PASS  gatesim      20 of 20 items passed, 3634 s
    PASS  mutants      2 of 2 items passed, 3880 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rxd: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO revision, in its patched copy (no lock beside it)::

    PASS  equiv        6 of 6 items passed, 453 s
    PASS  frozen       4 of 4 items passed, 586 s
    PASS  electrical   28 of 28 items passed, 624 s
    PASS  slack        63 of 63 items passed, 636 s
    PASS  lvs          11 of 11 items passed, 1438 s
    PASS  drc          3 of 3 items passed, 2142 s
    PASS  ir           2 of 2 items passed, 2620 s
    PASS  mutants      13 of 13 items passed, 3686 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rxd_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Figures (sign-off): setup +0.363 ns in both, hold +0.079 ns (base) and
+0.078 ns (ECO) at the fast corner, power 126.06 and 126.39 mW, cell area
2.4988 and 2.5011 mm2, the same as ``runs/signoff.csv``. The project's
checks in the same run: the layout check 10 of 10 in both revisions, the
equivalence of both routed netlists with their RTL (EQUIVALENT), the
floorplan check 7 of 7, the clock report, the scan shift (8 chains) and
four-state simulations, the bubble run at 7 lanes, the ECO check 6 of 6,
the interface paths, and for each revision the view checks (abstract, the
models of func, shift and capture at three corners over the slew and load
grid, every fault input seen to fail) and ``views-rc-check`` (every net's
capacitance within 1% or 0.1 fF of sign-off's, the largest difference
0.00%). The kit's extra DRC rules are not run, as a release of a block over
10,000 cells leaves them out.

============
Release 1.0
============

Both revisions were run with the release bars (``signoff run --release``),
which compare the main figures with ``runs/signoff.csv`` and allow nothing
open. The runs read the layouts of a fresh clone of 55cc498, rebuilt there
with ``make finish`` and ``make eco-layout``: the base's netlist and the ECO
revision's netlist are byte for byte those of the recorded runs. The base
ran in the clone's root, the ECO revision in its patched copy
(``build/eco/tree``), with the record file that holds both revisions' rows.

Base revision
=============

::

    PASS  drc          3 of 3 items passed
    PASS  slack        63 of 63 items passed
    PASS  lvs          11 of 11 items passed
    PASS  gatesim      20 of 20 items passed, 3784 s
    PASS  mutants      2 of 2 items passed, 4004 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rxd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

ECO revision
============

::

    PASS  equiv        6 of 6 items passed, 410 s
    PASS  frozen       4 of 4 items passed, 756 s
    PASS  slack        63 of 63 items passed, 1078 s
    PASS  lvs          11 of 11 items passed, 1777 s
    PASS  drc          3 of 3 items passed, 2393 s
    PASS  gatesim      20 of 20 items passed, 3610 s
    PASS  mutants      13 of 13 items passed, 3662 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rxd_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Not run in either: the kit's extra DRC rules, which a release of a block of
over 10,000 cells leaves out, and the lock check, which needs the lock
beside the checkout; ``signoff lock`` in the working copy passes (0 of 1
locked files missing or changed).

Release 1.0 is commit ff84c99 (tagged ``v1.0`` where tags were fetched; a
clone holds none). Between 55cc498 and it only
documents, run records, the tool notes, the ECO bench's make rule (its
lock-only run, see "Trials with both revisions" in the CI record) and one
shared Tcl procedure for the timing reports changed; with that procedure the
rebuilt base and ECO layouts are byte for byte the same DEF and netlist.

================
Extra DRC rules
================

The whole sign-off leaves the kit's extra DRC rules out, as a release of a
block over 10,000 cells does. ``signoff/rxd_drc_extra.toml`` runs them with
the main deck on one revision's GDS: ``signoff run
signoff/rxd_drc_extra.toml --only drc -j 2 -D layout=FOLDER --out OUT``.
Sign-off runs the extra deck flat on one core.

Base (``build/rxd``, the layout of the 1.1 candidate), started 15:43 on
24 December 2026 beside other runs: the main deck's three parts (front end,
back end, wells) passed with no marker in 14 minutes; the extra deck ran
for 2 h 35 min, grew to 12.9 GB and was then killed by the machine's memory
limit, while two whole sign-off runs ran beside it. Sign-off reported
``ERROR drc 2 of 3 items passed`` and SIGNOFF FAIL; no extra rule was
judged. It was not run again.

ECO revision (``build/eco/layout`` with Metal5 and Via4 held, the layout of
release 1.1), started 17:55 beside the record and release runs: the drc
check passed, 3 of 3 items, in 13,757 s (3 h 49 min). It ran 862 KLayout
rules, the main deck's and the extra ones, and every report (front end,
back end, wells, extra) holds no marker. The GDS held to the database:
no shape missing, no cell different. The kit's SRAMs are black boxes, and
density was not checked. Sign-off ended SIGNOFF PARTIAL, as a run of one
check does.

Base again, on the GDS of the release 1.1 run itself (``build/rxd`` of the
fresh clone of 3121e7a, whose final DEF is byte for byte the working
build's), started 23:03 on 24 December 2026 with the same command and
configuration from that clone, beside the record runs of section "Sign-off
on the kit's own Liberty" but no other DRC: the drc check passed, 3 of 3
items, in 12,557 s (3 h 29 min; the run's largest process 16.3 GB). It ran
the same rules, and every report holds no marker::

    PASS  drc          3 of 3 items passed, 12557 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL rxd_drc_extra (not signed off): 1 passed; not run: ...

The reports' categories are 41 (front end), 540 (back end), 9 (wells) and
272 (extra rules), 862 in all, as in the ECO revision's run, and each holds
no item. Both revisions' final GDS have now passed the kit's extra DRC
rules with no marker.

============
Release 1.1
============

Release 1.1 is commit 3121e7a. ``make signoff SIGNOFF_FLAGS=--release`` ran
once from a fresh clone of it (``/var/cache/rel11/main``, the lock beside the
checkout, an empty home and a new build folder), from 18:55 on 24 December
2026, beside the run of the extra DRC rules on the ECO revision: 2 h 52 min
48 s of wall time (10,368 s), a peak of 13.4 GB, exit 0. It rebuilt every
stage of both revisions, ran both whole sign-offs with the release bars,
and every project check, ``make eco-masks`` (6 of 34 layers differ, Via1 to
Metal4), both revisions' view checks and ``views-rc-check`` passed; 53
fault inputs were each seen to fail.

Base revision::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  routing      6 of 6 items passed, 3004 s
    PASS  gatesim      20 of 20 items passed, 4091 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rxd: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO revision, in its patched copy (no lock beside it)::

    PASS  frozen       12 of 12 items passed, 645 s
    PASS  electrical   28 of 28 items passed, 1210 s
    PASS  slack        63 of 63 items passed, 1220 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rxd_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Figures (sign-off): setup +0.308 ns in both, hold +0.095 ns at the fast
corner in both, power 127.44 and 127.64 mW, cell area 2.5287 mm2, wire
length 8.954 and 8.972 m, the figures of ``runs/signoff.csv``. Both final
DEFs are byte for byte those of the working build that the record runs and
the integration notes read. Against release 1.0.1: setup -0.055 ns, hold
+0.016 ns, power +1.4 and +1.3 mW, cell area +1.2%, and the ECO's cells
added go from 127 to 0. The kit's extra DRC rules are not in this run, as
a release of a block over 10,000 cells leaves them out (record "Extra DRC
rules").

=================================
Sign-off on the kit's own Liberty
=================================

Until this run sign-off timed the block with the flow platform's copy of
the standard-cell Liberty (revision 0.1.3 of June 2025), the copy it takes
when the configuration names no corner library, while synthesis, the
layout's repairs, the clock report and the hand-off views use the kit's own
(``libs.ref``, revision 0.1.4 of November 2025). The two differ in the
tables of eleven cells (AOI21 of drive 1 and 2, AOI22, NAND4, NOR4, OAI21,
and the reset and scan flops sdfrbp, sdfrbpq_2 and dfrbpq); the SRAM
models are the same. The gap showed when the layout tool's timer, on the
views' max parasitics (which equal sign-off's), gave the base +0.204 ns of
setup slack against sign-off's +0.308 ns; with the platform's copy loaded
in its place the same timer gave +0.309 ns.

``signoff/rxd_corners.toml`` now gives each of the three corners the kit's
library, for both revisions (3b625f4). Whole sign-off runs with
``--record`` of the release 1.1 layouts, on 24 and 25 December 2026, beside
the run of the extra DRC rules on the base (``make signoff-run`` 1 h 07 min,
its largest process 11.4 GB; ``make eco-signoff-run`` 1 h 03 min):

Base revision::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        63 of 63 items passed, 759 s
    PASS  power        4 of 4 items passed, 2414 s
    PASS  ir           2 of 2 items passed, 3170 s
    SIGNOFF PASS rxd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

ECO revision, in its patched copy::

    PASS  frozen       12 of 12 items passed, 539 s
    PASS  slack        63 of 63 items passed, 1885 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS rxd_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

================================  ====================  ====================
Figure (sign-off)                 Platform's 0.1.3      Kit's 0.1.4
                                  (release 1.1 run)     (these runs)
================================  ====================  ====================
Setup, func, slow                 +0.308 ns             +0.203 ns
Hold, func, slow                  +0.338 ns             +0.305 ns
Hold, fast                        +0.095 ns             +0.071 ns
Power, typical, base / ECO        127.44 / 127.64 mW    128.85 / 129.04 mW
Static drop VDD / VSS             0.07% / 0.07%         0.069% / 0.072%
================================  ====================  ====================

The worst setup path is the same (lane 0's ``issue_q[7]`` to the FMA's
``s1_infinite``), and so is the worst hold path at slow (lane 0's
``load_data_q[59]`` into a scan input); the worst hold at fast moves from a
scan input in lane 1 to one in lane 3. Every slack stays positive. The ECO revision's figures equal the base's within 2 ps.
``runs/signoff.csv`` holds the new figures. Both revisions'
``views-rc-check`` passed again against these runs' parasitics (0.1 ps of
port timing at most). The views did not change: they were always written
with the kit's library.

Then ``signoff run --release`` on the same layouts, both revisions side by
side on 25 December 2026 from 4527d32 (``make signoff-run
SIGNOFF_FLAGS=--release`` 1 h 04 min, ``make eco-signoff-run
SIGNOFF_FLAGS=--release`` 1 h 03 min), against the figures above::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        63 of 63 items passed, 1663 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rxd: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       12 of 12 items passed, 555 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rxd_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

These runs read the working build's layouts; ``make signoff`` from a fresh
clone was not run with this configuration. Release 1.1 (3121e7a) stays the
named release, signed off with the platform's copy, and its figures stand
as recorded above in "Release 1.1".

==============
Release 1.1.1
==============

Release 1.1.1 is commit 2cefc75: the last commit of main before the power
recovery (3ca6626) and one change of the make rules that this run found.
``make signoff SIGNOFF_FLAGS=--release`` first ran from a fresh clone of
3ca6626 (``/var/cache/rel111/main``, the lock beside it, an empty home and
build folder), from 04:50 on 25 December 2026. The base's whole sign-off
passed (SIGNOFF PASS, 30 checks), but the wire-resistance spread stopped:
its nominal timing sessions, which read the views' own SPEF, ran before the
spread's extraction had made the report folder, and could not open their
figure file. The run was stopped there. Commit 2cefc75 (on main as
b57e10f) makes each session make its folder, and the release run was begun
again from a fresh clone of it, at 06:15: 2 h 22 min 33 s of wall time, a
peak of 13.7 GB, exit 0, beside the power recovery's layout runs.

It rebuilt every stage of both revisions, and:

Base revision::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 567 s
    PASS  slack        63 of 63 items passed, 800 s
    PASS  drc          3 of 3 items passed, 1840 s
    PASS  lvs          11 of 11 items passed, 2047 s
    PASS  power        4 of 4 items passed, 2346 s
    PASS  gatesim      20 of 20 items passed, 3499 s
    PASS  mutants      2 of 2 items passed, 3726 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rxd: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO revision, in its patched copy::

    PASS  frozen       12 of 12 items passed, 572 s
    PASS  slack        63 of 63 items passed, 1302 s
    PASS  mutants      13 of 13 items passed, 3078 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rxd_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock now holds the testbench and the bench cases too (3 items). Every
project check passed: the layout, floorplan, clock, spare, scan and
four-state checks with their fault inputs (53 seen to fail), equivalence of
both revisions, ``make eco-masks`` (6 of 34 layers differ, Via1 to Metal4),
both revisions' view checks, ``views-rc-check``, the clock reports and the
wire-resistance spread of both. Figures (sign-off, kit's Liberty): setup
+0.203 ns in both, hold +0.071 ns (fast), power 128.85 mW in the base and
129.04 mW in the ECO revision, cell area 2.5287 mm2, wire length 8.954 and
8.972 m: those of the record runs on the kit's Liberty, and the baseline of
the power recovery (run record "Power recovery").

============================================
Release 1.2: the first candidate, held back
============================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of a9cbcf4
(``/var/cache/rel12/main``, the lock beside it, an empty home and build
folder), from 12:21 on 25 December 2026, beside one run of the kit's extra
DRC rules: 2 h 46 min 8 s of wall time, a peak of 14.0 GB, exit 0. Its
final DEFs were byte for byte the working build's, and its GDS differed
from them only in the date stamps of the library and of 348 structures
(records compared one by one).

Base revision::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 237 s
    PASS  lvs          11 of 11 items passed, 1243 s
    PASS  drc          3 of 3 items passed, 1601 s
    PASS  slack        63 of 63 items passed, 1950 s
    PASS  power        4 of 4 items passed, 2907 s
    PASS  gatesim      20 of 20 items passed, 3762 s
    PASS  mutants      2 of 2 items passed, 3981 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rxd: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO revision, in its patched copy::

    PASS  frozen       12 of 12 items passed, 627 s
    PASS  equiv        6 of 6 items passed, 1182 s
    PASS  slack        63 of 63 items passed, 2207 s
    PASS  mutants      13 of 13 items passed, 3950 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rxd_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Every project check passed, 57 fault inputs among them seen to fail. The
commit was still not named release 1.2. Reading the run's reports for the
integration notes showed three misses against release 1.1's targets that
neither sign-off nor the project's checks had caught:

- 113 of the 126 signal pins had moved (clk_core by 0.96 um, clk_mem by
  32.8 um, the pixel and score pins along their edges). The pin placer
  chose the places from the netlist, and the power recovery's netlist is a
  new one, while the power recovery must keep release 1.1's pins and pin
  order.
- The clk_mem reset synchronizer's two stages stood 1.7 mm apart, the first
  by the rst_mem_n pin and the second beside the FIFO, and the clk_mem tree
  reached down to the south edge for it (clk_mem registers' mean arrival
  0.716 ns at slow in the views, 0.400 ns in release 1.1).
- The clk_core insertion delay, 2.971 ns by the clock report on the flow's
  extraction, was 3.021 ns before derate on the views' slow-corner
  parasitics (sign-off's extraction, max RC), over the specification's
  3.0 ns; in release 1.1 the two readings were 11 ps apart, here 50 ps.
  The working build's ECO clock report was also stale (its make rule named
  the ECO database old and so never reran it); the release run's own gave
  2.972 ns.

The kit's extra DRC rules ran on that base's GDS (the working build's,
equal to the release run's but for date stamps): the drc check passed, 3 of
3 items, in 11,943 s (peak 16.6 GB), with every report free of markers.
The run on the ECO revision's GDS was stopped twice, once for memory beside
the release run and once when the layout was superseded, and judged nothing.

Fixes, each in a commit of its own: the pins are taken from release 1.1.1's
final DEF (``flow/pin_places.tcl``, ``scripts/pin_places.py``) and the
floorplan check holds them (fault ``pin_moved.sed``); the reset
synchronizer's stages join the output region by name; the macro lead target
of the tree's balance rose from 1.1 to 1.2 ns, since the routed lead of the
lowest macro fell to 0.880 ns (floor 0.90) on the first layout with the
pins restored; the clock report follows its database's content; the ECO
passes by one more spare inverter that the base's wires shut in. On the new
layout the clock report gives an insertion delay of 2.574 ns and a macro
lead of 0.978 to 1.252 ns at slow and 0.380 to 0.466 ns at fast, with every
pin at its release 1.1 place.

The layouts with release 1.1's pins
===================================

Commits b16e2aa and d38e624 rebuilt both revisions in the working build
(``make finish``, ``make eco-spare-assign``, ``make eco-layout``; the
layout takes about 3 minutes, the ECO stage about 4): the layout check 10
of 10 in both, flow setup +0.449 ns and hold +0.101 ns (base), +0.371 and
+0.101 ns (ECO), ``make eco-check`` (0 cells added, moved, resized or
removed, 145 spares used, chains as in the base), ``make eco-masks`` (6 of
34 layers differ, Via1 to Metal4), ``make equiv`` and ``make eco-equiv``
(EQUIVALENT), both clock reports (2.574 and 2.575 ns), both view checks,
both wire-resistance spreads and both parasitics checks against the runs
below passed. The floorplan check's pin_places check passes (126 pins) and
fails on the fault that moves clk_core by one track.

Whole sign-off with ``--record`` (base ``make signoff-run``, ECO in its
patched copy, side by side, 15:29 to 16:49)::

    SIGNOFF PASS rxd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rxd_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

=================================  ==================  ==================
Figure (sign-off)                  base                ECO revision
=================================  ==================  ==================
power, typical, workload           82.09 mW            82.11 mW
setup, slow, func                  +0.207 ns           +0.208 ns
hold, fast                         +0.060 ns           +0.060 ns
hold, slow                         +0.297 ns           +0.297 ns
cell area                          2.5324 mm2          2.5324 mm2
wire length                        9.514 m             9.532 m
static drop VDD / VSS              0.067 / 0.091%      0.067 / 0.091%
mutants, all / control             29 of 30, 18 of 20  26 of 30, 16 of 20
lines / branches                   99.2 / 98.1%        99.2 / 98.2%
=================================  ==================  ==================

The worst setup path is now the column bus from cs8's slice to the
covariance former (``u_column_sum.u_cs[8].u_slice.select_q`` to
``u_covariance.chunk_q[16]``), +0.207 ns against the flow's +0.449 ns on
its own extraction: the path crosses the die on long wires, where the max
corner's capacitance and the kit's via resistance weigh most. The mutant
survivors are the same as on the first candidate, and the clock-gate
bench kills all but the base's two control survivors 90 and 99 (section
"Clock-gate bench" of the run record "Power recovery").

Power breakdowns of both runs (``make power-breakdown``, and in the ECO's
patched copy with ``POWER_RUN=build/signoff/rxd_eco`` and the bench's
``+revision=eco``): ``runs/power/base-1.2.rpt`` and
``runs/power/eco-1.2.rpt``, each total equal to sign-off's. Against the
first candidate (84.43 mW) the base saves 2.3 mW more: the clock network
draws 39.46 mW (41.88), its buffers and wires 9.57 and 9.65 mW (11.55 and
10.07), with 4,211 clock buffers and inverters against 4,404, since the
tree no longer pads three quadrants up to a slow fourth. Release 1.1.1's
ECO revision was broken down the same way (``runs/power/release-1.1.1-eco.rpt``,
129.04 mW).

``eco-clock-coupling`` (slow corner, with the fixed attribution of
``scripts/spef_coupling.py``): 28 clock nets change by over 1 fF between the
revisions, 3 of the rule's 375 nets by +4.4 fF in all (at most +1.6 fF,
``clock_root_net``) and 25 leaf and gated-tree nets by +79.5 fF (at most
+13.1 fF, ``clknet_leaf_58_clock_bar_south_west_1_net``, coupled to the
ECO's buffered ``u_column_sum.at_q[5]``). The ECO's clk_core register
arrivals in its views are 1.4 ps later at the mean than the base's.

===========
Release 1.2
===========

Release 1.2 is commit 27688e4. ``make signoff SIGNOFF_FLAGS=--release``
ran from a fresh clone of it (``/var/cache/rel12b/main``, the lock beside
it, an empty home and build folder) from 17:10 on 25 December 2026, beside
the CI trial of the same commit for its first half hour: 2 h 30 min 19 s of wall
time, a peak of 14.7 GB, exit 0. Its final DEFs are byte for byte the working
build's, on which the record runs of the run record "Release 1.2: the
first candidate, held back" were made.

Base revision::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 500 s
    PASS  slack        63 of 63 items passed, 896 s
    PASS  power        4 of 4 items passed, 1514 s
    PASS  lvs          11 of 11 items passed, 1751 s
    PASS  drc          3 of 3 items passed, 1857 s
    PASS  gatesim      20 of 20 items passed, 3690 s
    PASS  mutants      2 of 2 items passed, 3842 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rxd: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO revision, in its patched copy::

    PASS  frozen       12 of 12 items passed, 463 s
    PASS  lvs          11 of 11 items passed, 1169 s
    PASS  equiv        6 of 6 items passed, 1296 s
    PASS  slack        63 of 63 items passed, 1297 s
    PASS  drc          3 of 3 items passed, 1802 s
    PASS  power        4 of 4 items passed, 2382 s
    PASS  gatesim      20 of 20 items passed, 3362 s
    PASS  mutants      13 of 13 items passed, 3399 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rxd_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Every project check passed, 58 fault inputs among them seen to fail:
the layout, floorplan (with the pin check), clock, spare, scan and
four-state checks, equivalence of both revisions, ``make eco-masks``,
both revisions' view checks, ``views-rc-check``, the clock reports and the
wire-resistance spreads of both, and the 7-lane bubble run.

Side by side with release 1.1.1, from the two releases' own fresh-clone
runs: ``runs/release-1.2-figures.rst``, written by
``scripts/release_figures.py`` (its command is in the file), with the power
by group of ``make power-breakdown`` on the record runs of the same
layouts (``runs/power``), whose totals equal these runs' figures.

Not run: the kit's extra DRC rules on either GDS of this release (about
3.5 hours and 16 GB each); they passed with no marker on the first
candidate's base GDS (section above).
