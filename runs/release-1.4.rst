Release 1.4
===========

Release 1.4 is revision B of the function, made as a metal-only ECO on a base with spare cells (runs/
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
