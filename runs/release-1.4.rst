Release 1.4
===========

Release 1.4 is revision B of the function, made as a metal-only ECO on a base with spare cells (runs/
records base-spares and eco-revision-b), signed off at 889 ps and 800 ps on the base and on the ECO. Its
commit is named in the README's table of releases and in runs/index.rst. It was first cut at 68a3a3c,
which is signed off at 889 ps only (First cut, below); since then the flow sizes hold cells down on
setup-critical paths after hold repair (flow/hold_trim.tcl), and the records, views and recorded figures
were made again.

Recorded figures
----------------

The figures in runs/signoff.csv come from build 12c: fde4db6 in the main checkout with a new empty build
folder, every stage from synthesis, and the locked limits beside it. The release commit differs from
fde4db6 in a comment of flow/hold_margin.tcl (a stage input, so that a build reruns the tree stage and
those after it, with the same commands), the docs, the records, the views and the pending list.

::

    make signoff                                              build, ECO, views, four sign-offs, own checks
    make views-update                                         the committed views from the ECO's database
    signoff run signoff/NAME.toml --record -j 4 --out build/record_NAME   for the four side by side

``make signoff`` built the base (synthesis to GDS), ran the ECO (544 s), wrote the views and ran the four
configurations and every own check. The own checks all passed on both databases (136 PASS lines, none
failed). Its sign-off runs failed only where the first cut's recorded figures, committed views and pending
rows still stood: ``record`` in all four, ``rebuilt`` and the clean run of ``handoff_delay_wrong`` in the
ECO's, and ``slack`` at 800 ps, whose pending rows nothing failed under any more. The pending rows were
removed and the views committed before the recording runs:

::

    SIGNOFF PASS kalyke_ifs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS kalyke_ifs_1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL kalyke_ifs_eco (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record
    SIGNOFF FAIL kalyke_ifs_eco_1g25 (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record

The ECO configurations' failed item is ``handoff_delay_wrong``: its clean run compares the views with the
configuration's rows of runs/signoff.csv, which these runs were writing.

Release build
-------------

Release 1.4 is commit 2ea8f53. Its release build was a fresh clone of 2ea8f53 with its own empty build
folder and a read-only copy of the locked limits beside it; the clone stayed at 2ea8f53 with a clean tree
throughout.

::

    make signoff                                              98 min: build, ECO, views, four sign-offs, own checks
    signoff run signoff/NAME.toml --release -j 4 --out build/release_NAME   for the four side by side

``make signoff`` built the base from synthesis, ran the ECO, wrote the views and ran the four
configurations and every own check, and ended without a failure. The tree stage, global route and final
figures equal build 12c's (the three stages' summary files compare equal). Its sign-off runs:

::

    SIGNOFF PASS kalyke_ifs: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS kalyke_ifs_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kalyke_ifs_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS kalyke_ifs_eco_1g25: 32 passed; not applicable: antenna, levels

The release runs, with signoff/pending empty:

::

    SIGNOFF PASS kalyke_ifs: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS kalyke_ifs_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kalyke_ifs_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS kalyke_ifs_eco_1g25: 32 passed; not applicable: antenna, levels

In all four the lock check passed, every recorded figure was measured again within its tolerance (record,
20 of 20), and in the ECO's the committed views equal the built ones (rebuilt) and the frozen check passed
(8 of 8). CI (.ci/run with an empty HOME) passed on another fresh clone of 2ea8f53 in 459 s, without the
lock beside it.

First cut (68a3a3c)
-------------------

The first cut of release 1.4 is commit 68a3a3c: revision B of the function, made as a metal-only ECO on a base with spare cells (runs/
records base-spares and eco-revision-b). Its build was a fresh clone with its own empty build folder and a
read-only copy of the locked limits beside it. The clone was made at 9c17ae1 and fast-forwarded twice
while it ran: to 7ca1bb0 before the tree stage (a stitcher fix, after which the tree stage and everything
after it ran again) and to 0219ada before the recording runs (views, pending list and a planted fault's
script, none of them an input of a stage). Every stage reran only where its inputs' content changed.

::

    make signoff                                              build, ECO, views, four sign-offs, own checks
    signoff run signoff/NAME.toml --record -j 4               for the four configurations side by side

``make signoff`` built the base (synthesis to GDS), ran the ECO (603 s), wrote the views from the ECO's
database and ran the four configurations and every own check. The own checks all passed on both
databases: floorplan and scan targets, scan shift through all 8 chains (644 or 645 cells each), slices
(0.00 um), SLVT share (2.3%), port isolation (109 of 109), shift clocks (5,153 flops), four-state on
revision A and revision B, the hand-off SDCs against the sign-off runs, the LEF, the Liberty ports and
the model figures of both grades. Its sign-off runs failed where this release's recorded figures and
committed views did not exist yet (record, rebuilt), on the SLVT fault's script, which odb refused on
the dont_touch spares (fixed in 0219ada), and at 800 ps on setup.

The recording runs, on 0219ada:

::

    SIGNOFF PASS kalyke_ifs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF OPEN kalyke_ifs_1g25 (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL kalyke_ifs_eco (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record
    SIGNOFF FAIL kalyke_ifs_eco_1g25 (not signed off): 29 passed; failed: faults; open: slack; not applicable: antenna, levels, record

The ECO configurations' failed item is ``handoff_delay_wrong``: its clean run compares the views with the
configuration's rows of runs/signoff.csv, which these runs wrote.

The release runs, on 68a3a3c (which adds the recorded figures and the records), in the same clone:

::

    signoff run signoff/NAME.toml --release -j 4 --out build/release_NAME   for the four configurations side by side

    SIGNOFF PASS kalyke_ifs: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF FAIL kalyke_ifs_1g25 (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kalyke_ifs_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF FAIL kalyke_ifs_eco_1g25 (not signed off): 31 passed; failed: slack; not applicable: antenna, levels

The 800 ps configurations fail only their slack check, whose miss is listed in signoff/pending; a release
run does not accept an open item, so signoff/pending is not empty and release 1.4 is not signed off at
1.25 GHz. Every recorded figure was measured again within its tolerance (record passed in all four
runs), and the committed views equal the built ones (rebuilt passed in both ECO runs).

Not done in this release: ``make signoff`` was not run again on 68a3a3c itself; the build ran on 9c17ae1
and 7ca1bb0, and 0219ada and 68a3a3c change no input of a stage. CI (.ci/run with an empty HOME) passed on
a fresh clone of 68a3a3c without the lock beside it.
