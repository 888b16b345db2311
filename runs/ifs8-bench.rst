Bench of kalyke_ifs8
====================

The derivative is tested by the four-lane bench with the revision B bench patch, on its own source
(``make ifs8-src``) at eight lanes. ``signoff run signoff/kalyke_ifs8.toml --only
lock,design,bench,coverage,mutants -j 4`` on commit 04fdc3b gave:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed, 87 s
   PASS  coverage     3 of 3 items passed, 88 s
   PASS  mutants      2 of 2 items passed, 294 s
   figures: bench_lanes=8 bench_block_interval_cycles=241 bench_result_latency_cycles=264

.. list-table::
   :header-rows: 1

   * - figure
     - kalyke_ifs8
     - goal
   * - ``lanes`` (from the ID, 0x4B49_0208)
     - 8 in all 12 runs
     - exactly 8
   * - ``block_interval_cycles`` (run workload)
     - 241
     - at most 250
   * - ``result_latency_cycles`` (runs workload and latency)
     - 264
     - at most 290
   * - lines, branches
     - 846 of 846, 310 of 310 (100%)
     - 90%
   * - mutants
     - 29 of 30, 19 of 20 in control logic
     - 26 of 30, 14 of 20

The planned latency is 266 cycles. The bench measures 264, two fewer, because the tail of ``H(0)`` after the
last beat takes about 8 cycles at eight lanes, a row holding two groups rather than four.

Changes to the bench
--------------------

tb/kalyke_ifs_tb.sv takes the DUT's module from the define ``IFS_DUT`` and the lane count that the ID must
report from ``IFS_LANES``, four-lane defaults unchanged. The ID check now accepts exactly that lane count,
where it accepted 2 or 4 before, so no check is removed or loosened. The derivative's design file sets
``IFS_DUT=kalyke_ifs8`` and ``IFS_LANES=8``. The whole diff against release 1.4:

.. code-block:: diff

   @@ -1,6 +1,14 @@
    // Self-checking top-level testbench of Kalyke-IFS
    `timescale 1ns/1ps

   +// DUT module and the lane count that its ID must report
   +`ifndef IFS_DUT
   +`define IFS_DUT kalyke_ifs
   +`endif
   +`ifndef IFS_LANES
   +`define IFS_LANES 4
   +`endif
   +
   @@ -63,7 +71,7 @@ module kalyke_ifs_tb;
   -  kalyke_ifs dut (
   +  `IFS_DUT dut (
   @@ -1182,7 +1190,7 @@ module kalyke_ifs_tb;
        if (id[31:8] !== 24'h4B4901) fail($sformatf("ID %08h, expected 4B4901xx", id));
   -    if (lanes != 2 && lanes != 4) fail($sformatf("ID lane count %0d, expected 2 or 4", lanes));
   +    if (lanes != `IFS_LANES) fail($sformatf("ID lane count %0d, expected %0d", lanes, `IFS_LANES));

The revision B bench patch (eco/revision_b_bench.patch) now checks the ID as ``32'h4B49_0200 + IFS_LANES``,
exactly 0x4B49_0204 for the four-lane ECO and 0x4B49_0208 for the derivative. Its hunks moved by the eight
lines above and still apply without fuzz. The SRAM clock-gate check has an eight-lane file
(sim/checks/wide/ifs_sram_gate_check.sv) that checks both macros of every wrapper, which the derivative's file
list takes in place of the four-lane one.

The four-lane configurations on the same commit: base bench 16 of 16 (interval 471, latency 496), ECO bench
16 of 16 (the same figures), base mutants 29 of 30 and 19 of 20.

Runs that the review asked for
------------------------------

- Run framing sends windows of 1, 50, 91, 93 and 130 beats, each followed by a good window checked against the
  model. A scratch copy of the fetch that paired beats by arrival order failed it at cycle 1,611, and failed
  run vectors as well.
- The tag slip (a lost ``src_last``, so that source block 7 merges with block 8 and block 9 takes the other
  half) is part of run framing. A scratch copy that read the source half by window slot failed it and four
  other runs.
- Each reset alone in traffic, and an access in the first cycle after each reset ends, are in runs core_reset,
  short_reset and apb_reset, which need no change for the lane count.

Known weaknesses
----------------

- In run framing every malformed window falls in one window slot and every good window in the other, since
  slots go by window parity. State that a malformed window leaves in its slot is only checked many windows
  later. A closer check needs new stimulus in the locked stimulus file.
- Two mutants survive at both lane counts. Survivor 28 inverts a bit of the holding rate's reset constant,
  which no port can see, as in release 1.4. Survivor 108 (control, at four lanes survivor 109) holds
  ``u_fetch.beat_store_q`` at 1, so that beats past the 92nd of a long window are written as well. They land
  at the saturated beat index, in word 92 at four lanes and word 46 at eight, which no pass ever reads, so no
  port can see this one either. It entered the draw with this commit's edits of rtl/ifs_ref_fetch.sv, since
  the draw follows each expression's text.
- The bench measures the block interval but does not bound it, as at four lanes.
