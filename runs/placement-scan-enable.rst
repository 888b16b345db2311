Placement: the scan-enable fanout
=================================

The first placement after the scan chains were stitched (run 1s in the runs table) missed setup by 604 ps
at the slow corner, where the same netlist with the scan inputs tied had met it by 25 ps (run 1).

Cause. The flow SDC leaves ``scan_en`` free, so that hold repair after stitching also sees the shift paths,
and it then times ``scan_en`` to every one of the 5,023 SE pins within one core period. repair_design fixed
slew and capacitance on that net with a chain of BUFx16f buffers, 26 in series, and the SE pins saw
``scan_en`` at 1,413 ps.

Fix. A flow-only fanout limit (set_max_fanout 24) before repair_design turned the chain into a tree, but
still 8 BUFx2 levels deep (run 1t, -128 ps). One setup repair pass after it brought the slack to +0.2 ps
(run 1u). flow/fanout_tree.py now builds a three-level tree by location before repair (24 SE pins to a
BUFx4f leaf, 12 leaves to a BUFx6f branch, 4 branches on the port), which took ``scan_en`` out of the worst
paths and the SLVT count from 19 to 8 cells (run 3t).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
   * - 1
     - scan inputs tied, no chains
     - +24.7
     - -18.0
   * - 1s
     - stitched chains, repair_design only
     - -603.5
     - -14.2
   * - 1t
     - fanout limit 24
     - -128.2
     - -14.2
   * - 1u
     - plus one repair_timing -setup pass
     - +0.2
     -
   * - 3t
     - buffer tree by location
     - +7.4
     - -14.7

Hold is left to the clock tree stage. Timing here uses estimated placement parasitics and ideal clocks.
