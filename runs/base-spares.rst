Base with spare cells
=====================

The base of release 1.4 is release 1.3's flow, outline and frozen RTL (603ead2) with one stage more:
``flow/spares.py`` runs on the global placement and adds the spare cells of the Specification (Spare
cells) before the chains are stitched. Synthesis, floorplan, power grid, slices and global placement are
byte-equal to release 1.3's (the global placement database of the first trial compared equal with
``cmp``). Everything after the spare stage was rebuilt.

Three builds were made. The record of each, as far as it went:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - build
     - spares
     - outcome
   * - trial 1 (scratch, commit not kept)
     - 48 flops: four on each gate of the result path, six on ``pclk``, six and 24 by region on ``clk``
     - routed; setup at 800 ps +32.7 ps after routing. The finish stage stopped on a tie net named like
       its tie cell (``spare_tie_3``), fixed by naming the nets ``spare_tie_N_low``. Equivalence left the
       six unused gated spares undecided, so no spare hangs on a gate any more (runs/ record
       eco-revision-b, Clocking). The chains held 1 to 16 spares each.
   * - trial 2 (fresh clone of 99b68dc)
     - 64 flops on free clocks, 40 of them five to a sector of the stitcher
     - setup at 800 ps -41.4 ps after the tree, -22.9 ps after routing. Twelve sector spares had joined
       the leaves that capture ``ref_`` inputs (28 port registers and a spare on one leaf, a spare 30 um
       away on another), and those inputs took a second hold cell.
   * - release build (fresh clone of 9c17ae1, fast-forwarded to 7ca1bb0 before the tree stage)
     - the same, with the sector spares kept 25 um from every input capture register, and the stitcher
       moving spares across a chain boundary where a chain would hold fewer than five (4 moves)
     - signed off at 889 ps; at 800 ps setup misses by 11.2 ps on the same ``ref_`` inputs
       (signoff/pending)

The first build of 9c17ae1 stopped in the tree stage, where the stitcher's move took a spare from a strip
that had none of its own (its surplus was in the APB segment); 7ca1bb0 fixed that, and the clone was
fast-forwarded and continued from the tree stage.

The spare stage, from the release build's log::

    [INFO SPARES] 28463 logic cells, 19 groups of 15 gates (7 beside the focus units, 12 by region)
    [INFO SPARES] 154 input capture registers; spare flops keep 25 um from them
    [INFO SPARES] 285 gates (1.00% of the logic cells), 64 scan flops, 51 tie cells, 56.3 um2
    [INFO SCAN] 4 spare flop moves across strip boundaries for 5 on each chain
    [INFO SCAN] spare flops by chain [5, 5, 6, 8, 5, 5, 23, 7]
    [INFO SCAN] chain lengths [644, 644, 645, 644, 644, 644, 644, 644]

Sign-off counts the spares where they are: they are not in the synthesized netlist, so they take nothing
from the ``cells`` size bar (``logic_cells`` and ``synth_cells`` count files.synth), while the placed
cell count, the cell area, power and the placement, routing, DRC and LVS checks include them. The
equivalence, structure, four-state and scan checks pass with them in place: an unused spare flop is a
register with D tied low on a free clock, which equivalence proves constant, and the spare gates have
open outputs.

Why 800 ps no longer closes
---------------------------

The failing paths are all ``ref_`` inputs into ``u_fetch.port_beat_q`` and ``port_valid_raw_q``. At SS
each now carries two HB4xp67 hold cells (81.5 and 91.1 ps on ``ref_data[59]``), where release 1.3 had one.
The input delay is taken from a register at the mean clock arrival, and the capture leaves are balanced
by ``flow/clock_balance.tcl``, which only delays an input leaf that is more than 18 ps early. On the
release 1.3 tree the input leaves ended 5 to 17 ps before the mean, on the tree with spares 3 ps before to
13 ps after it (placement estimates on both trees' databases), so hold at FF needed more delay and the
repair took a second cell. The spares do not sit on those leaves any more; they change the clusters of the
tree around them. A fix (a tree stage that brings input leaves to a set lead before the mean, or a port
hold margin taken from the measured losses) needs another base build and was not tried.

Figures
-------

From the release build's sign-off runs (runs/signoff.csv); release 1.3 in brackets.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 889 ps
     - 800 ps
   * - setup at SS (func)
     - +19.8 ps (+82.7)
     - -11.2 ps (+38.2), pending
   * - hold at FF (func)
     - +6.0 ps (+5.8)
     - the same
   * - power at the workload
     - 25.38 mW (24.83)
     - 27.84 mW (27.23)
   * - cell area
     - 6,270.3 um2 (6,166.3)
     - the same database
   * - placed cells
     - 43,922 (43,182)
     - the same database
   * - hold cells
     - 1,327 (1,080), 265 delaying only scan-in pins (233)
     - the same database

The hold-cell counts come from flow/hold_scan_cells.py on the final database (1,346 HB cells, 19 of them
the unused spare hold cells). The scan-hop count stays over its target of 300 as listed since release 1.3;
the base build did not bring it down.
