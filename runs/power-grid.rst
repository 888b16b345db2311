Power grid and hold margin
==========================

The whole sign-off run of backend run 6 (signoff-final) missed two checks: static IR drop (10.6% on VDD and
15.2% on VSS, limit 2%) and hold at one scan input (-1.7 ps at FF). Backend run 7 rebuilt the block from the
power grid onwards with a denser grid and a larger hold margin, and its whole sign-off run passed.

Cause of the drop
-----------------

The drop map of the 03:24 run was smooth, with no hot spot at the SRAMs: even the cells next to a feed point
saw about 27 mV on VDD. Most of the resistance was shared by the whole block, not local to a bump. To find
where it sat, the grid of backend run 6 was rebuilt in trial sessions on its routed database and solved with
OpenROAD's ``analyze_power_grid``, with the kit's layer resistances and the instance power of that sign-off
run, once with every layer at its real resistance and then with one group of layers set to almost none. The
trial scripts were scratch work and are not part of the repository; their figures only ranked the layers, and
the sign-off run below is the one that counts. Each bump was a 16 um pad fed at every M9 strap of its net
under it.

.. list-table:: Trial drop on backend run 6's routed database, 16 um bumps
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - backend run 6 grid
     - 5.82%
     - 7.05%
   * - same, M1 and M2 rails without resistance
     - 5.06%
     - 6.74%
   * - same, M5 and M6 without resistance
     - 1.72%
     - 2.31%
   * - same, M8 and M9 without resistance
     - 2.61%
     - 2.98%
   * - same, M7 without resistance
     - 3.95%
     - 3.32%
   * - M5 0.12 um and M6 0.288 um every 2.16 um, M7 every 4.32 um, M8 and M9 1.6 um every 6 um
     - 1.12%
     - 1.33%

M5 (0.12 um, 3.9 ohm/um) and M6 straps every 5.4 um, and a mesh of 1.6 um straps every 20 um on M8 and M9
(0.4 ohm a square), were too thin for 4.3 W/mm2. Note that the run also fed each rail at one 1.6 um point per
bump, where a bump's pad covers several straps; that alone took VDD from 10.6% to 5.8% in the trial.

Fix
---

flow/pdn.tcl now puts the M5 and M6 straps every 2.16 um, the M7 straps every 4.32 um and the M8 and M9
mesh every 6 um (1.6 um straps, 1.4 um apart). The grid takes about a fifth of the M5 tracks, a third of M6
and a quarter of M7; global routing of backend run 7 used 14.4%, 9.5% and 4.5% of them with no overflow.
The IR check's feed points are now written by flow/bump_sources.py from the grid database (``make
bump-sources``): one 16 um bump per rail every 50 um, the VSS bumps offset by half a pitch both ways, a point
every 3.2 um on each strap of the bump's net under the pad.

The hold miss was a scan input's hop (scan_in[0] to u_fetch.port_beat_q[10]/SI) that had 15 ps at global
route and lost 17 ps once routed and extracted. The hold repair margin went from 15 to 25 ps
(flow/backend.mk). Repair after the clock tree then inserted 8,008 hold buffers and 294 more after global
route, most of them on scan hops, so the placed cells rose from 46,100 to 50,413.

Result
------

The flow ran from the power grid to GDS and views in the working tree (04:07 to 05:05 UTC), and the whole
``make signoff`` on its files (05:06 to 05:18 UTC) ended in SIGNOFF FAIL only because signoff/pending still
listed the two misses (``nothing fails under the pending row ...: remove the row``) and runs/signoff.csv held
backend run 6's figures. With both rows removed, the recording run (``signoff run --record``, 05:20 to 05:29 UTC) ended in ``SIGNOFF PASS
kalyke_ifs: 29 passed``:

::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    Percentage drop  : 1.11 %   (VDD, 7.8 mV)
    Percentage drop  : 1.35 %   (VSS, 9.5 mV)

.. list-table::
   :header-rows: 1

   * - figure
     - backend run 6
     - backend run 7
   * - IR drop VDD / VSS
     - 10.6% / 15.2%
     - 1.11% / 1.35%
   * - setup WNS at SS
     - +20.3 ps
     - +15.4 ps
   * - hold WNS at FF
     - -1.7 ps
     - +7.0 ps
   * - placed cells
     - 46,100
     - 50,413
   * - cell area
     - 6,318.7 um2
     - 6,634.1 um2
   * - signal wire
     - 228 mm
     - 244 mm
   * - power
     - 74.6 mW
     - 75.1 mW
   * - clk skew / clock-pin slew at TT
     - 69.3 ps / 42.2 ps
     - 60.3 ps / 44.0 ps

``make signoff`` on a fresh clone of commit 7f7b011, with its own empty build folder, then rebuilt the block
from synthesis to GDS and views (05:29 to 06:50 UTC) and ended in ``SIGNOFF PASS kalyke_ifs: 30 passed``, the
record check included: every stage's figures equalled the working tree's (setup +15.4 ps, hold +7.0 ps, IR
1.35%, 50,413 placed cells, 243,776 um of wire).

Our own checks in ``make signoff`` passed on both builds: floorplan and scan targets, shift clocks, the
four-state run, the scan shift simulation through all 8 chains, slice displacement (0.00 um) and the SLVT
share (0.5%).

The ECO stage was not needed. To try it on this database, ``make eco ECO_SIGNOFF=build/signoff
ECO_HOLD_MARGIN=10`` (05:37 UTC) added one hold buffer, but its detailed routing ended its first two passes
(12 minutes each at 8 threads) with the same 511 metal-spacing markers on M1 (174) and M2 (336), while the
routing stage of this run had finished with none. It was stopped by hand, since it was not converging and held
20 GB beside the clean-checkout build. The router's own checker (``drt::check_drc``) then reported 468
markers on the final database itself, nearly all at its tile edges (for example at x = 31.932 um, a multiple
of the 0.57 um grid cell), which sign-off's routing check leaves out. An incremental pass cannot clear them.

The ECO stage now removes every signal net's wires and routes them again on their guides (ECO_REROUTE_ALL,
flow/eco.mk). Run again the same way (07:12 to 09:13 UTC), it added the one hold buffer, routed to 0
violations in 54 minutes at 8 threads, and wrote its database and GDS. Its own timing on its extraction
(not a sign-off run):

::

    == after, func
    setup_wns_slow_ps 16.0
    hold_wns_fast_ps 15.9
    == after, shift
    hold_wns_fast_ps 15.9

The ECO database is not the hand-off: the signed-off files are those of the routing stage, and no sign-off
run was made on the ECO's output.

Not checked: the chip grid above the block's M9 pins, whose own drop adds to the 1.35% within the die's
limit, and bump positions other than the grid above (the block can land anywhere under the die's bump array).
Each SRAM is still counted at 6.5 mW (limits-macro-power in signoff/pending), so the drop on the
specification's 3 mW would be lower.
