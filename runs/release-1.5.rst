Release 1.5
===========

Release 1.5 carries two changes to release 1.4. The core reset in test mode is mended in the RTL
(runs/test-mode-reset.rst), so the base is laid out again from synthesis with release 1.4's floorplan, flow
and spare cells, and revision B is made again as the metal-only ECO on it. The sign-off limits now count
each SRAM at 3 mW on top of its own Liberty power, in power and in static IR drop, as the specification
states, and the project's power goals are raised by exactly the 27 mW that adds (27.0 to 54.0 mW at 889 ps,
30.0 to 57.0 mW at 800 ps). The block was laid out once for both.

Build 13
--------

Build 13 is commit 8449acd in the main checkout with a new empty build folder, with the ECO stage's retry
below (flow/eco.tcl, flow/eco.mk) and the documents not yet committed. Its commands:

::

    make views gds eco                                        synthesis to GDS, the ECO, the views
    make views-update                                         the committed views from the ECO's database
    signoff run signoff/NAME.toml --record -j 3 --out DIR     for the four side by side
    make signoff SIGNOFF_PAIRS=                               the project's own checks on both databases

The first ``make`` stopped in the ECO after three minutes of detailed routing:

::

    [ERROR DRT-1231] Pin u_ctrl.fifo0_q\[58\]$_DFF_P_/SE does not have access point

That pin's net (``net4333``, a branch of the scan enable) was not touched by the ECO. The stage now reads
the pins of such a stop, destroys their nets' wires with the changed nets and routes again, up to three
attempts (``build/eco/access_pins.txt``, ``eco_attempt1.log``). The second attempt routed with 0 violations
in 573 s. 47 nets were rerouted, 46 from the edits and one scan-enable branch, against the goal of 60, and
the ECO used the same 18 gates and 4 flops as in release 1.4.

The recording runs:

::

    SIGNOFF PASS kalyke_ifs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS kalyke_ifs_1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kalyke_ifs_eco: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS kalyke_ifs_eco_1g25: 31 passed; not applicable: antenna, levels, record

The own checks passed on both databases and the views (floorplan, scan shift through all 8 chains, slices,
SLVT share, port isolation, shift clocks, four-state on revision A and B, view SDCs, LEF, Liberty ports,
model figures), with no failure.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (build 12c, ECO)
     - release 1.5 (build 13, ECO; base)
   * - setup at SS, 889 ps
     - +72.8 ps
     - +64.4 ps; +65.2 ps
   * - setup at SS, 800 ps
     - +36.4 ps
     - +33.4 ps; +33.6 ps
   * - hold at FF, func / shift
     - +6.2 / +6.2 ps
     - +8.3 / +9.8 ps; +8.7 / +9.8 ps
   * - power at the workload, 889 ps
     - 25.37 mW (SRAMs at Liberty power)
     - 52.45 mW, 35.96 mW of it in the SRAMs (27.0 mW the 3 mW a macro)
   * - power at the workload, 800 ps
     - 27.83 mW
     - 54.93 mW, 36.79 mW in the SRAMs
   * - static IR drop VDD / VSS, 889 ps
     - 0.45% (SRAMs at Liberty power)
     - 0.69% / 0.89% (6.2 mV)
   * - static IR drop VDD / VSS, 800 ps
     - 0.50%
     - 0.73% / 0.93% (6.5 mV)
   * - cell area
     - 6,267.8 um2
     - 6,323.2 um2
   * - port-register skew at SS
     - 23.2 ps
     - 31.8 ps
   * - clock spread at SS (flow report)
     - 42.5 ps
     - 48.3 ps
   * - hold cells, of them only on scan hops
     - 1,358, 264
     - 1,257, 353
   * - mutants, all / control
     - 29 of 30, 20 of 20
     - 27 of 30, 19 of 20

The worst VSS drop sits under an intermediate macro (``g_inter[5]``), the worst VDD drop under the source
memory at 889 ps and at a leaf buffer beside it at 800 ps. Every figure rests on the abstract SRAM views and
the 3 mW estimate.

The RTL change moves the cells, so the tree and the repairs differ from release 1.4. The worst setup path
at 800 ps is now ``u_ctrl.seq_slot_q`` to the vertical array's start gate on the base and a ``ref_`` input on
the ECO. Port-register skew grew to 31.8 ps, over release 1.3's own 20 ps target but inside the limit, and
the cells that delay only scan hops grew to 353; neither was worked on.

Release runs
------------

Release 1.5 is commit 5ee15ad. Its release runs used build 13 in the main checkout, with the tree clean at
5ee15ad and the locked limits beside it. No stage input differs between build 13 and 5ee15ad: the commit adds
the ECO's retry with the content that built it, the records, the views, the recorded figures and the
documents. No fresh clone was rebuilt for this release.

::

    signoff run signoff/NAME.toml --release -j 3 --out build/release_NAME   for the four side by side

    SIGNOFF PASS kalyke_ifs: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS kalyke_ifs_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kalyke_ifs_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS kalyke_ifs_eco_1g25: 32 passed; not applicable: antenna, levels

In all four the lock check passed and every recorded figure was measured again within its tolerance; in the
ECO's the committed views equal the built ones (rebuilt) and the frozen check found no change. CI (.ci/run
with an empty HOME) passed on a fresh clone of 5ee15ad in 1,655 s (27.6 minutes, over the 20-minute aim),
without the lock beside it.
