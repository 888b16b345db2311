Release 1.0
===========

Release 1.0 is commit 7ec5ce6. A fresh clone of it, with its own empty build folder and a
read-only copy of the locked limits beside it, was built and judged on this machine with the commands that
the README gives:

::

    make grt
    make signoff
    signoff run signoff/kalyke_ifs.toml --release -j 8 --out build/release

The build started at 16:08 UTC. It waited for another detailed route to finish and was restarted at 16:30
from the stage it had reached (each stage reruns only when the content of its inputs changes). Detailed
routing ran from 16:30 to 17:16, the views were written by 17:19, ``make signoff`` ended at 17:34 and the
release run at 17:44 UTC.

::

    SIGNOFF PASS kalyke_ifs: 31 passed; not applicable: frozen, antenna, levels          (make signoff)
    PASS  record       20 of 20 items passed
    PASS  rebuilt      3 of 3 items passed
    SIGNOFF PASS kalyke_ifs: 31 passed; not applicable: frozen, antenna, levels          (--release)

Every own check of ``make signoff`` passed on the same build: floorplan and scan targets, shift clocks,
four-state, scan shift through all eight chains, slices (0.00 um), SLVT share (0.5%), the hand-off SDCs in a
fresh ``sta`` session (every mode and corner within 0.1 ps of the sign-off run), the LEF (327 of 327 pins) and
the Liberty port arcs. The rebuilt block equals backend run 9: the same placed cells, area, wire length and
slack, and the committed SDCs and scan table equal the ones just built.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - figure
     - value
   * - setup WNS at SS, func / shift
     - +15.1 ps / +4.78 ns
   * - hold WNS at FF, func / shift
     - +7.4 ps / +8.0 ps
   * - placed cells, cell area
     - 45,487, 6,272.3 um2
   * - wire length, router violations, DRC violations
     - 229,420 um, 0, 0
   * - clock skew, clock-pin slew at TT, port-register skew
     - 49.9 ps, 48.2 ps, 19.3 ps
   * - static IR drop, worst rail
     - 0.78% (VDD)
   * - power at the sustained workload, of which SRAMs
     - 47.6 mW, 31.5 mW (estimate)
   * - block interval, result latency
     - 471 cycles, 496 cycles
   * - coverage, mutants
     - 100% lines and branches, 29 of 30 (20 of 20 in control logic)

The DRC check ran the kit's deck on 38 of the die's 187 windows, as it does on every run, and 84,345 markers
fell in the 14 rules that stock blocks also break. The SRAM figures rest on the kit's abstract views.
