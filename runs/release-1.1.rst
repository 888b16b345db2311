Release 1.1
===========

Release 1.1 is commit 55efbd2: release 1.0's database with the port ECO (eco-ports). A fresh clone of it, with
its own empty build folder and a read-only copy of the locked limits beside it, was built and judged on this
machine with the commands that the README gives:

::

    make signoff
    signoff run signoff/kalyke_ifs.toml --release -j 7 --out build/release
    signoff run signoff/kalyke_ifs_eco.toml --release -j 7 --out build/release_eco

The build started at 23:08 UTC. Global routing ended at 23:21 and detailed routing at 00:08, the port ECO ran
from 00:08 to 00:21 (8 minutes of it routing), the views were written by 00:24, the two sign-off runs ran side
by side from 00:24 to 00:35, and ``make signoff`` ended with its own checks at 00:38 UTC. The two release runs,
also side by side, ran from 00:39 to 00:51 UTC.

::

    SIGNOFF PASS kalyke_ifs: 30 passed; not applicable: frozen, antenna, rebuilt, levels        (make signoff)
    PASS  frozen       5 of 5 items passed
    PASS  goals        5 of 5 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  faults       7 of 7 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS kalyke_ifs_eco: 32 passed; not applicable: antenna, levels                     (make signoff)
    SIGNOFF PASS kalyke_ifs: 30 passed; not applicable: frozen, antenna, rebuilt, levels        (--release)
    SIGNOFF PASS kalyke_ifs_eco: 32 passed; not applicable: antenna, levels                     (--release)

Every own check of ``make signoff`` passed on the same build: floorplan and scan targets, shift clocks,
four-state, scan shift through all eight chains of the ECO's netlist, slices (0.00 um), SLVT share (0.5%), port
isolation (109 of 109 outputs), the hand-off SDCs in a fresh ``sta`` session, the LEF (327 of 327 pins), the
Liberty port arcs and the timing-model figures. The final DEF of the release database and the ECO's DEF are
byte for byte those of the working build that the eco-ports record describes, so its figures stand for the
release.

An earlier clone, of 757eaee, rebuilt both databases identically and passed the ECO's sign-off, but the
release database's sign-off failed drc and lvs::

    ERROR drc          0 of 1 items passed, 60 s
            error run: files.gds: there is no file build/final/kalyke_ifs.gds

The views had moved to the ECO's GDS, so nothing in ``make signoff`` asked for the release database's GDS any
more. 55efbd2 makes the target depend on it. The working build had that file from before, which is why the
sign-off runs there passed.

.. list-table:: Figures of the release runs
   :header-rows: 1

   * - figure
     - release database
     - ECO database
   * - setup WNS at SS, func / shift
     - +15.1 ps / +4.78 ns
     - +15.3 ps / +4.78 ns
   * - hold WNS at FF, func / shift
     - +7.4 ps / +8.0 ps
     - +7.4 ps / +8.2 ps
   * - placed cells, cell area
     - 45,487, 6,272.3 um2
     - 45,519, 6,274.5 um2
   * - cells added, nets rerouted
     -
     - 32, 36
   * - wire length, router violations, DRC violations
     - 229,420 um, 0, 0
     - 229,279 um, 0, 0
   * - static IR drop, worst rail
     - 0.78%
     - 0.78%
   * - power at the sustained workload (estimate)
     - 47.6 mW
     - 47.6 mW
   * - block interval, result latency
     - 471 cycles, 496 cycles
     - 471 cycles, 496 cycles
   * - coverage, mutants
     - 100% lines and branches, 29 of 30
     - 100% lines and branches, 29 of 30

The sdc check of both runs notes that design.json's flow SDCs (``kalyke_ifs_impl.sdc`` and the
``kalyke_ifs_flow.sdc`` that it sources) are not the sign-off modes' SDCs. That is intended: the flow times the
test controls at the shift bound, and the mode SDCs are what sign-off and the hand-off use.

The DRC check ran the kit's deck on 38 of the die's 187 windows, as it does on every run. The SRAM figures rest
on the kit's abstract views. CI (.ci/run with an empty HOME) passed on fresh clones of 757eaee and 55efbd2.
