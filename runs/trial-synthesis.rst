Trial synthesis
===============

The first synthesis of the whole design at four lanes, on the engine RTL of 23:57 UTC, gave the cell count
that sizes the outline. ``make synth`` (flow/synth.tcl with flow/abc.script) read the RTL with read_slang,
kept the kit cells and macros as black boxes, flattened the design, mapped flops with dfflibmap on the SEQ LVT
SS Liberty and ran ABC with a delay script at 889 ps on the LVT SS Liberty. The kit's adder map was not used,
so ABC sees the adders as plain gates.

From build/synth/stat.txt:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells
     - 41,052
   * - cell area
     - 5,344 um2 (sequential 1,464 um2, 27%)
   * - flops
     - 5,023 DFFHQNx1, before the scan swap
   * - clock gates
     - 76 ICGx1, all from ifs_clock_gate
   * - macros
     - 9, 3,852 um2
   * - per-lane coefficient copies
     - 35 flops in each of the 8 filter lanes, none merged

The plan estimated 50,000 cells and 7,700 um2. We are about 18% below that. LANES stays at 4, because it is
the only accepted lane count that meets the interval and latency goals with the specification's nine macros,
and nothing was padded or cut to move the count.

The outline follows from this count: (5,344 + 3,852) / 0.54 = 17,031 um2 of core, a die of 167.616 x
104.760 um (1.600:1) and a core of 165.456 x 102.600 um inside a 1.08 um margin, at 54.2% starting
utilization (build/floorplan/outline.log). Later RTL revisions moved the count by about 2% (41,139 cells and
5,356 um2 on the RTL of 00:43 UTC) and the outline stayed the same.
