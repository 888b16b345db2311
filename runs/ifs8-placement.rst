Floorplan and placement of kalyke_ifs8
======================================

Build p1 of the derivative (commit 04fdc3b with the outline of the trial synthesis, ``make ifs8-place``, eight
threads) took the trial netlist through floorplan, power grid, scan swap, slices, global placement, spare cells,
stitching and repair to a legal placement.

.. image:: img/ifs8-placed.png

The placed derivative (build/ifs8/place/kalyke_ifs8.png, from flow/image.py). Data flows west to east: the
reference stack behind the ``ref_`` port flops, the horizontal array, the two intermediate columns around their
channel, the vertical array, and the source pair at the north-east above the distortion lanes. Slice registers
are drawn red (lanes 0 to 3) and orange (lanes 4 to 7).

Floorplan
---------

flow/ifs8/macros.py finds the macros by instance name and derives every position from the core and the macro
sizes. The four reference macros stack to 86.4 um at the west, pins facing east, centred on the ``ref_`` pins.
The twelve intermediate macros form two columns of six by window parity, slot 0 mirrored (MY) and slot 1 in R0,
so that both pin edges face a 17.84 um channel. In each column the low halves (bits 63:0, lanes 0 to 3) are the
northern group of three and the high halves the southern group, so each half of the read select stays beside
the lanes that it serves. Each macro of a pair therefore has its own clock gate. The source register files
stack at the north-east, R0 with their pins facing west toward the distortion lanes. Macro x origins sit on
2.16 um steps, the M5 strap pitch, because pdngen left the reference rails without M4 to M5 vias off that grid.

checks/floorplan_check.py on the stitched database (its new item ``macro pin sides`` looks for any macro within
10 um in front of another's pin edge, and fails on tests/faults/macro_pins_blocked.py):

.. code-block:: text

   PASS utilization: 54.1% of the core at floorplan (15604 um2 of cells and macros over 28869 um2), target 54% +/- 1
   PASS aspect: die 217.73 x 136.08 um, 1.600:1 (target 1.6:1 +/- 1%)
   PASS macro count: 18 macros (18 planned for kalyke_ifs8)
   PASS macro pin sides: no macro within 10 um in front of another's pin edge
   PASS chain balance: 8 chains of 993 to 994 scan flops
   PASS lockup latches: 1 lockup latch on the chains
   floorplan_check: 0 failed

Slices, spares and scan
-----------------------

flow/ifs8/slices.py placed 5,344 lane registers in eight bands north to south, and both ready flops landed
within 1.8 um of their pins. flow/spares.py (8 x 5 regions, about 27 um on a side as at four lanes) added 540
gates in 36 groups of 15, 1.01% of the 53,275 logic cells, and 64 spare scan flops, 5 to 25 a chain. The
stitcher made 8 chains of 993 to 994 flops with one lockup latch before the APB segment.

Placed timing
-------------

At the slow corner with scan flops, clock gates, 5% OCV and 27 ps of uncertainty, on placement estimates and
ideal clocks (build/ifs8/place/summary.txt):

.. code-block:: text

   setup_wns_ps_slow -20.1
   setup_tns_ps_slow -29.7
   hold_wns_ps_fast -9.9
   cells 73316 (flops 7949, buffers 2905, SLVT 42, taps 5308)
   area_um2 cells 10258.3 macros 6246.6 core 28868.9
   utilization_pct 57.2

The worst setup is 2.3% of the period, inside the 5% that placement may miss by (no worse than -44 ps), and
only two endpoints fail. Both are product bits of vertical lane 4, behind ``line_q[36]`` (fanout 6 at 125 ps of
slew into an SLVT inverter), a path inside the lane whose RTL is the same as at four lanes. It is a repair
target for the tree stage, not an RTL fault, so the RTL was not changed for it. The doubled paths that the plan
expected keep positive slack at this stage (worst setup slack into each register class, the same estimates):

.. list-table::
   :header-rows: 1

   * - registers
     - endpoints
     - worst slack (ps)
   * - vertical read word (``u_vfilter.word_q``, behind the 768-input select)
     - 128
     - +440.9
   * - vertical lane coefficient copies
     - 280
     - +490.0
   * - horizontal lane coefficient copies
     - 280
     - +577.7
   * - horizontal row register
     - 230
     - +477.2
   * - sum of eight squares (``u_cost.sum_q``)
     - 44
     - +202.6
   * - accumulator (``u_cost.acc_q``)
     - 29
     - +92.4

Hold is repaired after the clock tree.
