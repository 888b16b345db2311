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

Release 1.3
-----------

The RTL is frozen again at commit 603ead2. The reason is the timing report of the release 1.2 database against
the 1.25 GHz grade (flow/slack_classes.tcl on sign-off's SS extraction, excerpt in runs/speed-grade.rst):
WNS -85.6 ps on 234 endpoints. Apart from the clock spread, which the flow now balances, the worst paths had
causes in the logic.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - path at 800 ps (release 1.2 database)
     - change
   * - ``u_fetch.read_pending_q`` to ``u_hfilter.row_samples_q``, -85.6 ps, six buffers (about 500 ps) on one
       select
     - The read select is duplicated at its fanout stem, five copies in ``g_read_copy``: four drive 15 bits each
       of the 60-bit word select, the fifth the valid, first, slot, kernel and phase selects. ``read_slot_q``,
       on the same select with about 65 loads, has five copies too. Each copy is a scalar flop with keep,
       because synthesis folds equal bits of a kept vector into one flop.
   * - ``inter_rd_addr[4]`` to ``u_vfilter.coef_lookup_q``, -73.4 ps, and to the ``u_cg_start`` enable, -34.4 ps
     - ``ready``, ``near_end`` and the last-read flag of the vertical array are registers loaded from the next
       row and group a cycle early, so the row and group compare (about 260 ps) left the path into the start,
       the coefficient lookup and the gate enable. In the controller the issued pass is taken from the state
       (``START``) instead of the start handshake, with the same value whenever a start happens.
   * - ``u_hfilter.group_q`` to the lanes' ``sample_q``, -58.5 ps, and the lanes' coefficient gate enables
     - The LANES + 7 samples under the group are selected once, by four kept copies of the group count, and
       each lane takes its slice. Per-lane counts were tried first and added about 850 cells, because the lanes'
       slices overlap. The pass token is a register, so the lane gates see a flop.
   * - ``u_ctrl.seq_slot_q`` to ``cfg_allow`` and ``block_half_q``, -47.6 and -14.1 ps
     - The tag match is an equality compare instead of a 16-bit subtraction tested for zero.
   * - ``u_fetch.expect_first_q`` to ``u_fetch.skid0_q``, -27.3 ps
     - The first skid entry's data select depends on the count alone, since it loads from the second entry only
       when both are full and the pop still drives its gate.

The diff is 107 added and 44 removed lines in four RTL files, and the cycle behaviour at every port is the
same. The multiply paths (``u_cost.rate_sel_q`` to ``rate_low_q``, the vertical lanes' ``coef_q`` to
``product_q``) are left to the cell mix, since only faster cells shorten them. Synthesis at 800 ps gives
39,861 cells and 5,248.9 um2 where the release 1.2 RTL gives 40,672 and 5,321.2 with the same settings, and
19 more flops (5,089). The bench passes all 12 runs unchanged, at 471 cycles a block and 496 of latency.
