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
