RTL freeze of kalyke_ifs8
=========================

The derivative's RTL is frozen as it stands at commit 04fdc3b: rtl/ at eight lanes with the wrappers of
rtl/wide/, the revision B patches of eco/, and the simulation models of sim/. Later changes to these files
need a reason from a report, a review or a failing test, and each is recorded here. The trial netlist came from
this RTL, and so did the placements p1 and p2 (runs/ifs8-placement.rst).

At freeze the bench passes all 12 runs at eight lanes (interval 241 cycles against 250, latency 264 against
290), coverage is 100% of lines and branches, and the mutant check catches 29 of 30 and 19 of 20 in control
logic (runs/ifs8-bench.rst). At four lanes the synthesized netlist is byte-identical to release 1.4's
(sha256 4105c329...), the four-lane base and ECO benches pass, and the base mutants are 29 of 30 and 19 of 20.

The outline, fixed with the freeze and held by the goal ``die_area_um2`` of signoff/kalyke_ifs8.toml:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells, synthesized
     - 71,931, 9,357.6 um2
   * - macros
     - 16 fakeram7_128x64 and 2 fakeregfile_64x64, 6,246.6 um2
   * - core target
     - (9,357.6 + 6,246.6) / 0.54 = 28,896.7 um2
   * - die
     - 217.728 x 136.080 um (1.600:1), 29,628.4 um2
   * - core
     - 215.568 x 133.920 um inside a 1.08 um margin, from (1.08, 1.08) to (216.648, 135.000), 28,868.9 um2
   * - starting utilization
     - 54.1%

Placement p2 met setup at SS with +24.5 ps on this RTL, so no path called for an RTL change before the freeze.
