ECO stage: incremental routing
==============================

Since release 1.1 the same stage first gives every output a driver of its own (eco-ports), and puts back the
wires of the nets with a non-default rule that the router only rewrote.

The ECO stage (``make eco``, flow/eco.tcl) repairs timing on the signed-off routed database, here that of
backend run 7 as rebuilt and signed off at 13:40 UTC (setup +15.4 ps at SS, hold +7.0 ps at FF). Until now it
removed every signal net's wires and routed the whole block again, because an incremental detailed route had
never converged on it. The reason given was that the router's own checker (``drt::check_drc``) reports a few
hundred markers on the clean database. That turned out to be two separate effects, and only the second one
stopped the router.

Checker markers at tile edges
-----------------------------

``drt::check_drc`` finds the same 415 markers on the routing stage's database (before fill) and on the final
database, run in eight strips of 21 um (a single run over the die was killed at 34 GB). Every one of
them lies within 0.1 um of an edge of the checker's tiles, which are 7 gcells (3.99 um) wide:

::

    violation type: Metal Spacing
        srcs: net:net2130
        bbox = (5.3870, 31.9320) - (5.3950, 31.9500) on Layer M2

The wire of ``net2130`` runs from a VIA12 at x = 5.373 um to a VIA23 at x = 5.409 um on one M2 track, so the
8 nm "gap" is inside the wire. The tile below the edge at y = 31.92 um saw the two via enclosures but not the
segment between them. With the checker's gcell grid moved by half a gcell, none of the 77 markers in the first
42 um came back, and 46 others appeared on the new tile edges. So the fill and the port-net renames of
flow/finish.tcl add nothing, and the routed wires are not at fault either. Sign-off's routing check leaves these
markers out.

Router markers on the clock roots
---------------------------------

The ECO's own detailed route stopped at a different set. With one hold buffer (12 ps margin) and 2 nets without
wires, its iteration 0 took 9 minutes 43 seconds, iteration 1 ended at the same count, and the run was stopped:

::

    [INFO DRT-0199]   Number of violations = 511.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 511.

All 511 are metal spacing (336 on M2, 174 on M1, 1 on M3), and every one names one of the 200 clock nets that
carry a non-default rule from the tree stage (``CTS_NDR_*``, 36 nm spacing on M1 to M3 against the layers'
18 nm). At the pins the router tapers those nets to the default rule, and the database marks the tapered
pieces:

::

    violation type: Metal Spacing
        srcs: net:VDD net:clknet_0_u_fetch.skid0_clk
        bbox = (2.2860, 56.4390) - (2.3220, 56.4570) on Layer M1

          NEW M1 TAPER ( 2313 56475 ) VIA12
          NEW M2 TAPER ( 2313 56475 ) VIA23

The via stands 18 nm from the rail, which the default rule allows. Read back from the database, the router
checks the tapered vias against the clock rule's 36 nm. It writes them back without most of their marks, too
(2,823 TAPER marks on those nets before the ECO, 793 after, with the same shapes). Its first three iterations
leave nets that have wires alone, and a marker between a clock pin's via and a rail can't be cleared by moving a
neighbour. ``drt::check_drc`` does not apply non-default rules, which is why it never showed them.

Fix
---

flow/eco.tcl now holds the spacing of every non-default rule at the layer's own spacing while the router runs,
and puts the rules back before the database is written. Only the nets on a new or resized cell lose their
wires (plus, after a DRT-1231 stop, the nets named in it), and unchanged cells stay LOCKED around
``detailed_placement``. The full reroute (``ECO_REROUTE_ALL``) is gone, because no case needs it.

A one-off comparison of the DEFs found no segment of a changed net closer to a clock net with a rule than that
rule's spacing.

Result
------

``make eco ECO_SIGNOFF=<sign-off folder> ECO_HOLD_MARGIN=20`` on the signed-off database, at 8 routing threads
(16:35 to 16:48 UTC). A margin of 10 or 12 ps finds only one endpoint on this database (the scan input at
+7.1 ps), and 20 ps finds seven. The full reroute is the trial recorded in runs/power-grid.rst (07:12 to
09:13 UTC, on the earlier build of backend run 7), with one hold buffer at a 10 ps margin.

::

    ECO edits: 5 cells added, 0 resized
    ECO: 10 nets lose their wires, 50652 keep theirs
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - figure
     - full reroute
     - incremental
   * - hold buffers added
     - 1
     - 5 (BUFx2) for 7 endpoints
   * - nets without wires before routing
     - every signal net
     - 10
   * - router violations
     - 0
     - 9 after iteration 0, 0 after iteration 1
   * - detailed routing
     - 54 min
     - 9.3 min (2.3 of it pin access)
   * - ``make eco``, with timing before and after and the GDS
     - 121 min
     - 12.8 min
   * - setup WNS at SS, own extraction
     - +16.0 ps
     - +15.4 ps (+15.4 before)
   * - hold WNS at FF, own extraction
     - +15.9 ps
     - +18.8 ps (+7.1 before)

Sign-off on the ECO's output with signoff/kalyke_ifs_eco.toml (the same limits file, a ``[frozen]`` table that
starts from the signed-off database and keeps logic, pins, outline and placement, and a goal of at most 508
rerouted nets):

::

    PASS  placement    4 of 4 items passed, 80 s
    PASS  frozen       4 of 4 items passed, 94 s
    PASS  lvs          7 of 7 items passed, 127 s
    PASS  parasitics   3 of 3 items passed, 195 s
    PASS  slack        36 of 36 items passed, 195 s
    PASS  routing      6 of 6 items passed, 316 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  bench        16 of 16 items passed, 368 s
    PASS  drc          3 of 3 items passed, 564 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PARTIAL kalyke_ifs_eco (not signed off): 9 passed; not run: lock, design, coverage, mutants, ...

Sign-off's slack on the ECO's output is +15.4 ps setup at SS and +18.8 ps hold at FF (``u_cost.port_beat_q[29]``
to ``u_cost.port_beat_q[25]``, a scan hop), with 0 router violations, 0 DRC markers beyond a stock block's
(84,907 in the 14 stock rules, against 84,910 before) and no cell moved. Its frozen check counts 5 cells added and
156 nets rerouted. From the DEFs, 11 nets have new wires: the 10 that lost theirs and ``_01223_``, which the
router's second iteration moved. The other 200 nets that differ are the clock roots, whose shapes are the same
and whose TAPER marks the router dropped, and sign-off counts part of them. A first version of the fix, which took
the rule off those nets instead of relaxing it, routed the same way but wrote them back with no TAPER marks at all,
and sign-off counted 208.

Not checked
-----------

Only the checks listed above ran on the ECO's output. Equivalence, structure, power, IR drop, the clocks and
electrical checks and our own scripts did not. The ECO's figures rest on the abstract SRAM models, as the block's
do. The incremental run was not repeated at a 10 ps margin with its single buffer, nor on the database of
backend run 9. An ECO that reroutes a clock root (after a DRT-1231 stop, say) would route it at the default
spacing, and the stage does not check for that.
