Release 1.3
===========

Release 1.3 is commit 2e5fda2: backend run 11, the 1.25 GHz speed grade (speed-grade), signed off at 889 ps and
800 ps on one database. A fresh clone of it, with its own empty build folder and a read-only copy of the locked
limits beside it, was built and judged on this machine with the commands that the README gives:

::

    make signoff
    signoff run signoff/kalyke_ifs.toml --release -j 7 --out build/release
    signoff run signoff/kalyke_ifs_1g25.toml --release -j 7 --out build/release_1g25

The build started at 11:40 UTC. Global routing ended at 11:53 and detailed routing at 12:28, the views of both
grades were written by 12:31, the 1.125 GHz sign-off run ran from 12:31 to 12:44 and the 1.25 GHz run from
12:44 to 12:53, and ``make signoff`` ended with its own checks at 12:56 UTC. The two release runs ran side by
side, seven jobs each, from 12:57 to 13:07 UTC.

::

    SIGNOFF PASS kalyke_ifs: 31 passed; not applicable: frozen, antenna, levels         (make signoff)
    SIGNOFF PASS kalyke_ifs_1g25: 31 passed; not applicable: frozen, antenna, levels    (make signoff)
    PASS  rebuilt      3 of 3 items passed                                              (kalyke_ifs, --release)
    PASS  goals        5 of 5 items passed
    PASS  faults       14 of 14 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS kalyke_ifs: 31 passed; not applicable: frozen, antenna, levels         (--release)
    PASS  rebuilt      2 of 2 items passed                                              (kalyke_ifs_1g25, --release)
    PASS  goals        5 of 5 items passed
    PASS  faults       2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS kalyke_ifs_1g25: 31 passed; not applicable: frozen, antenna, levels    (--release)

The record check of both sign-off runs found every recorded figure of runs/signoff.csv measured again with the
same value (20 of 20 items each): setup slack, hold slack, power, cell area, wire length, cells and the bench's
cycle counts (the die area, 17,559.45 um2, is recorded as 17,559.5 and printed by the check as 17,560). The views that the repository keeps (the mode SDCs of both grades and the scan chain table) equal
the build's byte for byte. The working build that the speed-grade record describes ran on an earlier machine
and was not kept, so its DEF could not be compared byte for byte; the equal figures and views are what ties the
two builds together.

Every own check of ``make signoff`` passed on the same build: floorplan and scan targets on the final
database, shift clocks (5,089 scan flops), four-state, scan shift through all eight chains of the final
netlist, slices and the two ready flops (0.00 um over 2,674 registers), SLVT share (1,074 of 43,182 cells,
2.5%), port isolation (109 of 109 outputs), the hand-off SDCs of both grades in fresh ``sta`` sessions at SS,
TT and FF against each grade's sign-off run, the LEF (327 of 327 pins), the Liberty port arcs of both grades
and the timing-model figures of both grades.

.. list-table:: Figures of the release build
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.125 GHz (889 ps)
     - 1.25 GHz (800 ps)
   * - setup WNS at SS, func / shift
     - +82.7 ps / +4.75 ns
     - +38.2 ps / +4.75 ns
   * - setup WNS at TT
     - +139.0 ps
     - +108.0 ps
   * - hold WNS at SS / TT / FF, func
     - +10.6 / +10.2 / +5.8 ps
     - +10.6 / +10.2 / +5.8 ps
   * - hold WNS at FF, shift
     - +5.9 ps
     - +5.9 ps
   * - power at the workload (estimate), SRAMs, leakage
     - 24.83 mW, 8.95 mW, 1.226 mW
     - 27.23 mW, 9.79 mW, 1.226 mW
   * - placed cells, cell area
     - 43,182, 6,166.3 um2
     - the same database
   * - clock spread at SS, port-register skew, insertion at SS, clock slew
     - 42.5 ps, 15.6 ps, 267.9 ps, 37.0 ps
     - the same tree
   * - wire length, router violations, DRC violations
     - 219,211 um, 0, 0
     - the same database
   * - static IR drop, worst rail
     - 0.46%
     - 0.51%
   * - block interval, result latency
     - 471 cycles, 496 cycles
     - 471 cycles, 496 cycles
   * - coverage, mutants
     - 100% lines and branches, 29 of 30 (20 of 20 in control)
     - the same RTL and bench

Hold cells of the final database: 1,080 HB4xp67 and 7 hold buffers that setup repair resized to BUFx4, 1,087 in
all (target 1,900). On scan hops the hold-class table counts 442 (target 300, missed); 233 cells delay scan-in
pins alone. ``make hold-sources`` traces the growth from release 1.2 (speed-grade, Hold).

The sdc check notes that design.json's flow SDCs (``kalyke_ifs_impl.sdc`` and the ``kalyke_ifs_flow.sdc`` that
it sources) are not the sign-off modes' SDCs. That is intended: the flow times the test controls at the shift
bound, and the mode SDCs are what sign-off and the hand-off use.

The DRC check ran the kit's deck on 38 of the die's 187 windows, as it does on every run. The SRAM figures rest
on the kit's abstract views. CI (.ci/run with an empty HOME) passed on a fresh clone of 2e5fda2 on the machine
that built run 11, and on a fresh clone of 54658c6, which adds only the interface's figures to the release, on
this one, both with the locked limits beside the checkout. A fresh clone of ca028f6 without them failed
``make ci``: the lock check of the 1.25 GHz configuration ran alone there, found no lock to compare, judged
nothing, and such a run fails. The release commit has the same ``make ci``. A later commit drops that run: the
lock check of both configurations now runs with their early checks, which judge the stitched database with or
without the lock beside the checkout. CI then passed on two fresh clones of 6026324 (13:12 to 13:20 UTC), one
with the lock beside it (lock 3 of 3 passed in each configuration) and one without (lock not applicable), with
51 model tests, the flow and early checks of both configurations, and the floorplan, scan and shift-clock
checks.
