Sign-off with the corrected limits
==================================

The specification's limits were corrected after backend run 7 signed off. The planned size is now 41,000 cells
(the trial synthesis at four lanes), so the size check passes up to 61,500. The SRAM power no longer carries a
fixed 3 mW a macro on top of each SRAM's Liberty, since each macro's own view already gives about 3 mW with its
clock running at 1.125 GHz. The outline frozen at RTL freeze joins the limits as the goal ``die_area_um2`` of at
most 17,559.5 um2. With these limits signoff/pending is empty.

The build folder was empty on a new machine, so the block was rebuilt from synthesis to GDS and views with the
flow of backend run 7 (``make views``, 12:37 to 13:31 UTC). The rebuild placed 8,008 hold buffers at the
clock tree and 294 at global route, as run 7 did, and gave the same placed-cell count, cell area and wire
length. The whole sign-off then ran with ``--record`` (13:31 to 13:40 UTC)::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  ir           2 of 2 items passed, 340 s
    SIGNOFF PASS kalyke_ifs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Our own checks of ``make signoff`` (floorplan and scan targets, shift clocks, four-state, scan shift through
all eight chains, slices, SLVT share) passed on the same build.

.. list-table:: Power and drop, backend run 7 with the old and the corrected limits
   :header-rows: 1

   * - figure
     - old limits (05:20 UTC run)
     - corrected limits (13:31 UTC run)
   * - power at the sustained workload
     - 75.1 mW
     - 48.1 mW
   * - of which SRAMs
     - 58.5 mW
     - 31.5 mW
   * - static drop, VDD
     - 1.11%
     - 0.79% (5.5 mV)
   * - static drop, VSS
     - 1.35%
     - 0.77% (5.4 mV)
   * - die area against the goal
     - not a limit
     - 17,559.45 um2 (at most 17,559.5)

Timing, routing, DRC, LVS, coverage and the cell counts are those of the earlier run, since the database is the
same. Coverage rose to 100% of lines and branches and the mutant score to 29 of 30 with the new bench runs
(bench-gaps).

The power report gives each SRAM's power at the sustained workload, almost all of it internal power on the
clock pins. These come from the kit's abstract Liberty, so they are estimates.

.. list-table:: SRAM power, sign-off run of 13:31 UTC
   :header-rows: 1

   * - instance
     - macro
     - power (mW)
   * - ``u_fetch.g_ram[0].u_ram.u_macro``
     - fakeram_256x64
     - 3.16
   * - ``u_fetch.g_ram[1].u_ram.u_macro``
     - fakeram_256x64
     - 3.17
   * - ``g_inter[0..5].u_ram.u_macro``
     - fakeram7_128x64
     - 3.16 each (3.157 to 3.160)
   * - ``u_cost.u_source.u_macro``
     - fakeregfile_128x64
     - 6.20
   * - all nine
     -
     - 31.47

The register file counts twice, because its Liberty gives internal power on each of its two clock pins (``rclk``
and ``wclk``).
