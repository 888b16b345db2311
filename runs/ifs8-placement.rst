Floorplan and placement of kalyke_ifs8
======================================

Builds p1 and p2 of the derivative (``make ifs8-place``, eight threads) took the trial netlist through
floorplan, power grid, scan swap, slices, global placement, spare cells, stitching and repair to a legal
placement. p1 ran on commit 04fdc3b with the outline of the trial synthesis, and its global route overflowed
(below). p2 ran on commit 3596b50 with a narrower channel and the arrays' widths set by their cell area. The
picture and the figures below are p2's unless marked.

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
so that both pin edges face a 13.52 um channel. In each column the low halves (bits 63:0, lanes 0 to 3) are the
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
within 1.9 um of their pins. flow/spares.py (8 x 5 regions, about 27 um on a side as at four lanes) added 540
gates in 36 groups of 15, 1.01% of the 53,275 logic cells, and 64 spare scan flops. The
stitcher made 8 chains of 993 to 994 flops with one lockup latch before the APB segment.

Global route of p1, and the fix
-------------------------------

p1 placed with setup at SS of -20.1 ps (two product bits of vertical lane 4), inside the 5% that placement may
miss by. Its global route then ran extra iterations past the 40th without removing overflow, and was stopped.
A separate global route of its tree-stage database with three iterations gave 3,620 of overflow, all on the
horizontal layers (M2 466, M4 1,803, M6 1,347) and all between x = 110 and 140 um, over and beside the slot 1
column. The nets named there were vertical lane logic (``line_q``, ``product_d``) and the read word.

The column of six macros blocks M1 to M4 over 129.6 of the 133.9 um of core height, so only M6 carries wires
east to west across it. The channel in front of it (17.84 um in p1) held 948 um2 of cells at the tree stage,
7,653 of them combinational, of which many drove vertical product registers east of the column: lane logic
that placement had spilled into the channel. The cause was the strip widths. They kept the four-lane shares,
which gave the vertical array a strip only 1.3 times the four-lane one for twice the cells, filled to 0.77 of
its area against 0.44 for the horizontal array. With a target density of 0.62 the vertical array overflowed
its strip into the nearest free room, the channel across the column.

For p2, flow/ifs8/macros.py gives the arrays the free width in proportion to their cell area in the trial
synthesis by unit, and keeps the channel at 13 um (13.52 um after snapping), a little over the four-lane
11 um for twice the read-select bits. The vertical strip grew from 50.5 to 69.7 um and the horizontal one
shrank from 56.7 to 45.9 um. The channel of p2 holds 398.5 um2 at placement (2,283 combinational cells), and
the cells in it that drive vertical product registers fell from 245 to 11.

Placed timing
-------------

At the slow corner with scan flops, clock gates, 5% OCV and 27 ps of uncertainty, on placement estimates and
ideal clocks (build/ifs8/place/summary.txt):

.. list-table::
   :header-rows: 1

   * - figure
     - p1
     - p2
   * - setup WNS / TNS at SS (ps)
     - -20.1 / -29.7
     - +24.5 / 0
   * - hold WNS at FF (ps), before repair
     - -9.9
     - -9.9
   * - cells (flops, buffers, taps)
     - 73,316 (7,949, 2,905, 5,308)
     - 72,949 (7,949, 2,538, 5,058)
   * - cell area (um2), utilization
     - 10,258.3, 57.2%
     - 10,243.3, 57.1%

p2 meets setup at placement, so no RTL change was needed. The doubled paths that the plan expected keep
positive slack (worst setup slack into each register class, p2, the same estimates, from a scratch report):

.. list-table::
   :header-rows: 1

   * - registers
     - endpoints
     - worst slack (ps)
   * - vertical read word (``u_vfilter.word_q``, behind the 768-input select)
     - 128
     - +435.2
   * - vertical lane coefficient copies
     - 280
     - +580.0
   * - horizontal lane coefficient copies
     - 280
     - +557.1
   * - horizontal row register
     - 230
     - +413.5
   * - sum of eight squares (``u_cost.sum_q``)
     - 44
     - +196.1
   * - accumulator (``u_cost.acc_q``)
     - 29
     - +35.9

The accumulator, which now adds the two sums of four squares, is the tightest of them and the one to watch
after routing. Hold is repaired after the clock tree.
