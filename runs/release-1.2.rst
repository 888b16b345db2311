Release 1.2
===========

Release 1.2 is commit 7078733: backend run 10, the power and area recovery (power-recovery). A fresh clone of
it, with its own empty build folder and a read-only copy of the locked limits beside it, was built and judged
on this machine with the commands that the README gives:

::

    make signoff
    signoff run signoff/kalyke_ifs.toml --release -j 8 --out build/release

The build started at 04:18 UTC. Global routing ended at 04:29 and detailed routing at 05:10, the views were
written by 05:11, the sign-off run ended at 05:25, and ``make signoff`` ended with its own checks at 05:28 UTC.
The release run ran from 05:28 to 05:39 UTC.

::

    SIGNOFF PASS kalyke_ifs: 31 passed; not applicable: frozen, antenna, levels        (make signoff)
    PASS  goals        6 of 6 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  faults       14 of 14 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS kalyke_ifs: 31 passed; not applicable: frozen, antenna, levels        (--release)

Every own check of ``make signoff`` passed on the same build: floorplan and scan targets on the final
database, shift clocks, four-state, scan shift through all eight chains of the final netlist, slices and the
two ready flops (0.00 um), SLVT share (0.5%), port isolation (109 of 109 outputs), the hand-off SDCs in a fresh
``sta`` session, the LEF (327 of 327 pins), the Liberty port arcs and the timing-model figures. The final DEF
is byte for byte that of the working build that the power-recovery record describes, so its figures stand for
the release.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - figure
     - release 1.2
   * - setup WNS at SS, func / shift
     - +3.4 ps / +4.74 ns
   * - hold WNS at FF, func / shift
     - +5.5 ps / +5.5 ps
   * - placed cells, cell area
     - 42,864, 6,106.0 um2
   * - hold cells, on scan hops
     - 892 HB4xp67, 116
   * - wire length, router violations, DRC violations
     - 222,254 um, 0, 0
   * - static IR drop, worst rail
     - 0.44%
   * - power at the sustained workload (estimate), SRAMs, cells
     - 24.5 mW, 8.95 mW, 15.59 mW
   * - block interval, result latency
     - 471 cycles, 496 cycles
   * - coverage, mutants
     - 100% lines and branches, 29 of 30

The sdc check notes that design.json's flow SDCs (``kalyke_ifs_impl.sdc`` and the ``kalyke_ifs_flow.sdc`` that
it sources) are not the sign-off modes' SDCs. That is intended: the flow times the test controls at the shift
bound, and the mode SDCs are what sign-off and the hand-off use.

The DRC check ran the kit's deck on 38 of the die's 187 windows, as it does on every run. The SRAM figures rest
on the kit's abstract views. CI (.ci/run with an empty HOME) passed on fresh clones of 6a9165d and 7078733.
