RTL freeze
==========

The RTL is frozen at commit 252f6f3. Later RTL changes need a reason from a report, a review or a failing
test, and each is recorded here.

At freeze the bench passes all 12 runs on the RTL and on the synthesized netlist, coverage is 99.75% of lines
and 99.65% of branches with no exclusion, and the mutant check catches 28 of 30 mutants and 20 of 20 in
control logic. The two survivors change nothing at the ports: one moves commit_pending inside a COMMIT's own
access phase, where no transfer can read it, and one inverts a reset value of a holding rate that only ever
travels with lambda 0.

The frozen outline comes from the synthesis of the frozen RTL (run place-freeze, build/floorplan/outline.log):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells, synthesized
     - 40,739, 5,318.9 um2
   * - macros
     - 9, 3,852.3 um2
   * - core target
     - (5,318.9 + 3,852.3) / 0.54 = 16,983.7 um2
   * - die
     - 167.616 x 104.760 um (1.600:1), 17,559.5 um2
   * - core
     - 165.456 x 102.600 um inside a 1.08 um margin, 16,975.8 um2
   * - starting utilization
     - 54.0%

The cell count stays about 19% below the plan's estimate of 50,000 cells. The lane count stays at four, the
only accepted count that meets the interval and latency goals with the nine macros.

Release 1.2
-----------

The RTL is frozen again at commit 59e11fb. The reason is the power report of release 1.1: 31.5 of its 47.6 mW
were in the nine SRAMs, nearly all of it internal power on their clock pins, which hung on the register tree
without a gate and so were clocked on every cycle.

The change puts each macro clock pin behind an ``ifs_clock_gate`` of its own inside its wrapper. The gate of a
single-port macro opens on the chip enable, and the register file's ``wclk`` and ``rclk`` open on its write and
read enables. The test enable is ``scan_en``, as on every other gate. The three wrappers take ``scan_en`` as a
new input, and their three instantiations pass it on. The diff is 39 lines in six RTL files (one added line in
each of ``ifs_cost``, ``ifs_ref_fetch`` and ``kalyke_ifs``, and the wrappers), and nothing in the datapath or
control changed. A gate check (sim/checks/ifs_sram_gate_check.sv, bound into the wrappers) joined the design's
file list, and synthesis keeps none of it.

At this freeze the bench passes all 12 runs unchanged (471 cycles a block, 496 cycles of latency), with 100% of
lines and branches covered. Each of the four planted gate faults fails all 12 runs, with the gate check's
message in every run (runs/ record power-recovery).
