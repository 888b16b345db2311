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
   * - first release build, 68a3a3c (fresh clone of 9c17ae1, fast-forwarded to 7ca1bb0 before the tree
       stage)
     - the same, with the sector spares kept 25 um from every input capture register, and the stitcher
       moving spares across a chain boundary where a chain would hold fewer than five (4 moves)
     - signed off at 889 ps; at 800 ps setup misses by 11.2 ps on the same ``ref_`` inputs
       (then listed in signoff/pending)
   * - hold-trim build, fde4db6 (the main checkout with a new empty build folder, every stage from
       synthesis)
     - the same spares; hold cells on setup-critical paths sized down after hold repair
       (``flow/hold_trim.tcl``)
     - kalyke_ifs and kalyke_ifs_1g25 pass every check but ``record`` (the recorded figures were the
       first build's): setup at SS +74.3 ps at 889 ps and +36.4 ps at 800 ps

The first build of 9c17ae1 stopped in the tree stage, where the stitcher's move took a spare from a strip
that had none of its own (its surplus was in the APB segment); 7ca1bb0 fixed that, and the clone was
fast-forwarded and continued from the tree stage.

The spare stage, from the log of build 12c (the first cut's was the same)::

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

Why 800 ps did not close in the first release build
---------------------------------------------------

The failing paths were all ``ref_`` inputs into ``u_fetch.port_beat_q`` and ``port_valid_raw_q``. At SS
each carried two HB4xp67 hold cells (81.5 and 91.1 ps on ``ref_data[59]``), where release 1.3 had one.
The input delay is taken from a register at the mean clock arrival, and the capture leaves are balanced
by ``flow/clock_balance.tcl``, which only delays an input leaf that is more than 18 ps early. On the
release 1.3 tree the input leaves ended 5 to 17 ps before the mean, on the tree with spares 3 ps before to
13 ps after it (placement estimates on both trees' databases), so hold at FF needed more delay and the
repair took a second cell. The spares do not sit on those leaves; they change the clusters of the tree
around them.

How it was closed
-----------------

The second cell was more than the path needed. ``repair_timing -hold`` inserts one kind of cell, the
HB4xp67, whose delay at FF is the largest of the kit's hold cells, until the path reaches its margin; at
SS each one costs 80 to 90 ps. ``flow/hold_trim.tcl`` now runs after hold repair at the tree and
global-route stages, once the block is legalized and its parasitics are estimated again, with the class
margins still on the capture pins. Each hold cell through which a path has less than 30 ps of setup slack
(the setup margin) gets the smallest HB cell that keeps the hold slack through it at the repair's 14 ps
or more at both corners; no cell is added or removed, and the smaller cells are narrower, so they stay on
their sites. The input leaves were not moved: the tree is the same as the first release build's (the tree
stage's log gives the same balance steps), with the input leaves 3 ps before to 13 ps after the mean.

In the hold-trim build (fde4db6), at 800 ps, setup at SS in the func mode:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - first release build's flow
     - with the hold cells sized
   * - tree stage, after repair (placement estimate)
     - -22.5 ps (731.6 ps in all), two HB4xp67 on the worst ``ref_`` inputs
     - +25.2 ps: 69 of the 138 hold cells below 30 ps of setup slack went from HB4xp67 to HB1xp67, and the
       hold slack through each stayed between +18.4 and +30.4 ps
   * - global route, after repair
     - not run with the earlier flow in this session
     - +25.4 ps; no hold cell below 30 ps of setup slack was left to size; no overflow
   * - extraction (the flow's final figures)
     - -11.2 ps in the first release build's sign-off
     - +36.4 ps; hold at FF +6.2 ps
   * - sign-off, kalyke_ifs_1g25
     - -11.2 ps
     - +36.4 ps (+38.2 in release 1.3)

The first column's tree-stage figure is this build's own tree stage run once with the earlier flow, on
the same placement. The trial that found the fault ran the sizing on a repaired database without
legalizing and estimating again first: the sizing then read at least +16.6 ps of setup through every hold
cell, and left the two cells of ``ref_desc[7]`` alone, whose path read -15.8 ps after legalization and a new
estimate; that is why the sizing waits for both.

Figures
-------

From the sign-off runs of build 12c (runs/signoff.csv), with the first cut (68a3a3c) and release 1.3 in
brackets.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 889 ps
     - 800 ps
   * - setup at SS (func)
     - +74.3 ps (+19.8, +82.7)
     - +36.4 ps (-11.2, +38.2)
   * - hold at FF (func)
     - +6.2 ps (+6.0, +5.8)
     - the same
   * - power at the workload
     - 25.37 mW (25.38, 24.83)
     - 27.83 mW (27.84, 27.23)
   * - cell area
     - 6,267.8 um2 (6,270.3, 6,166.3)
     - the same database
   * - placed cells
     - 43,929 (43,922, 43,182)
     - the same database
   * - port-register skew
     - 23.2 ps (22.0, 15.6)
     - the same tree
   * - hold cells
     - 1,358 (1,327, 1,080): 1,289 HB4xp67 and 69 HB1xp67; 264 delaying only scan-in pins (265, 233)
     - the same database

The hold-cell counts come from flow/hold_scan_cells.py on the final database (1,377 HB cells, 19 of them
the unused spare hold cells), and the split by kind from the same database. The scan-hop count stays over
its target of 300 as listed since release 1.3; the base build did not bring it down.
