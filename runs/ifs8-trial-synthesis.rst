Trial synthesis of kalyke_ifs8
==============================

The first synthesis of the whole eight-lane derivative, on the RTL of commit 04fdc3b, gave the cell count that
sizes its outline. ``make ifs8-synth`` ran the four-lane script (flow/synth.tcl, flat, LVT SS Liberty, ABC at
800 ps) on the derivative's source, which ``make ifs8-src`` builds from rtl/ with the revision B patches and
the defines ``IFS_LANES=8`` and ``KALYKE_IFS8``.

From build/ifs8/synth/stat.txt:

.. list-table::
   :header-rows: 1

   * - figure
     - kalyke_ifs8
     - kalyke_ifs (release 1.4 base)
   * - standard cells
     - 71,931
     - 39,861
   * - cell area
     - 9,357.6 um2 (sequential 2,299.3 um2, 24.6%)
     - 5,248.9 um2 (sequential 1,484.0 um2, 28.3%)
   * - flops
     - 7,885 DFFHQNx1, before the scan swap
     - 5,089
   * - clock gates
     - 157 ICGx1, all from ifs_clock_gate
     - 102
   * - kept copies
     - 81 flops
     - 37
   * - macros
     - 16 fakeram7_128x64 and 2 fakeregfile_64x64, 6,246.6 um2
     - 9, 3,852.3 um2

The plan put the derivative at 75,000 cells. The count is 4% below that, and nothing was padded or cut to
reach it.

Cells by unit
-------------

The flat netlist carries no unit names, so flow/unit_cells.tcl maps the same RTL with its hierarchy kept and
flow/unit_table.py sums each unit's instances. Mapping unit by unit gives ABC less to share, so the totals are
larger than the flat counts (86,720 against 71,931 at eight lanes, 48,907 against 39,861 at four), but the
shares show where the cells go.

.. list-table::
   :header-rows: 1

   * - unit
     - cells at 8 lanes
     - share
     - cells at 4 lanes
     - growth
   * - vertical filter array
     - 42,027
     - 48.5%
     - 21,638
     - 1.94
   * - horizontal filter array
     - 26,749
     - 30.8%
     - 14,241
     - 1.88
   * - distortion and cost
     - 13,570
     - 15.6%
     - 8,973
     - 1.51
   * - reference window fetch
     - 1,756
     - 2.0%
     - 1,504
     - 1.17
   * - APB registers
     - 1,383
     - 1.6%
     - 1,381
     - 1.00
   * - search control
     - 1,012
     - 1.2%
     - 953
     - 1.06
   * - top level, reset synchronizers, wrappers
     - 223
     - 0.3%
     - 217
     - 1.03

The lanes double with the filter arrays. The distortion unit grows by half, because its accumulation, rate
product and stage compare are shared by the lanes. The fetch grows by the pair register of the direct pass
and the second set of read-select copies.

Outline
-------

The outline follows from this count as at four lanes: (9,357.6 + 6,246.6) / 0.54 = 28,897 um2 of core. A
1.6:1 die of 217.728 x 136.080 um has a core of 215.568 x 133.920 um (3,992 sites by 496 rows) inside the
1.08 um margin, at 54.1% starting utilization (build/ifs8/floorplan/outline.log). The core is 133.9 um tall,
enough for two columns of six intermediate macros (129.6 um, 130.7 um with the snapped origins), so the
floorplan keeps one channel for the read select. The outline is set in flow/ifs8.mk.
