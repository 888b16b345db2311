Placement: slice columns and the final trial placement
======================================================

flow/slices.py places the horizontal, vertical and distortion lane registers in bit-ordered columns, lanes
side by side, and writes each register's site to build/slices/sites.csv. In run 2 the columns came from the
plan's floorplan table scaled to the outline, and some columns straddled the halo of the intermediate SRAMs.
From run 3 on, each array's x range is taken from the macro columns around it, found by master name.

Run 7, on the RTL of 00:43 UTC, is the trial placement that the rest of the flow starts from:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS at SS
     - +13.7 ps / 0
   * - setup WNS at FF
     - +195.8 ps
   * - hold WNS at FF / SS (ideal clocks, before hold repair)
     - -13.8 ps / -8.0 ps
   * - cells
     - 41,112 plus 3,473 taps, 5,840 um2
   * - utilization
     - 57.1% (54.2% at the floorplan)
   * - SLVT cells
     - 4
   * - scripted registers on their sites
     - 2,672, largest displacement 0.000 um

The worst setup paths run from ``scan_en`` to the test-enable pins of the lane clock gates, then from
``test_mode`` through the reset bypass into ``res_data``. Global routing of run 2's placement on M2 to M7
at the stock 0.25 adjustment had no overflow and used 17% of the resources (M2 31%, M3 29%).

These figures use estimated placement parasitics, ideal clocks, the flow SDC (5% derates, 27 ps setup and
8 ps hold uncertainty) and the abstract SRAM Liberty, so they are estimates.
