Bench: the last unreached lines and the mutant survivors
========================================================

Backend run 7's sign-off left line and branch coverage at 99.75% and 99.65% and two of thirty mutants alive.
Each gap got a test at the ports, checked against the model like the other runs. The figures come from
``signoff run --only bench,coverage,mutants`` on the RTL before and after the change.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - lines
     - 788 of 790 (99.75%), ``ifs_ref_fetch.sv`` 173 and 174 missed
     - 790 of 790 (100%)
   * - branches
     - 288 of 289 (99.65%)
     - 289 of 289 (100%)
   * - mutants, all
     - 28 of 30, survivors 7 and 27
     - 29 of 30, survivor 27
   * - mutants, control logic
     - 20 of 20
     - 20 of 20

Skid entry refilled while it drains
-----------------------------------

Lines 173 and 174 of the reference fetch unit take a beat into the skid buffer in the same cycle as its held
beat pops. Run skid first measures the cycle at which the first window's slot frees with a third window
queued, then starts the third window five cycles earlier, so that its first beat waits exactly one cycle and
the next beat refills the entry that is being emptied. At the ports this shows as a beat taken, ``ref_ready``
low for exactly one cycle and high again, and the run fails if that pattern never appears within five
neighbouring start times. It appeared at the first try for 16 seeds.

The bench's design check allows twelve runs, so the slip part of the old run slip now ends run framing, and
skid takes its place.

COMMIT inside its own setup phase
---------------------------------

Survivor 7 (``commit_setup``) differs from the RTL only when the APB side sees a core reset for exactly one
cycle and that cycle is a COMMIT's setup phase. The test-mode part of run apb_reset now places a five-cycle
``rst_n`` pulse in that phase and expects the COMMIT to be accepted and ``commit_pending`` to read 0 within
10 ``pclk`` cycles. The RTL reads 0 after 8 edges and the mutant after 17, so the mutant is killed.

Holding rate reset value
------------------------

Run apb_reset now writes a nonzero lambda after each reset, leaves the rates at their reset value of 0, sends
COMMIT and checks two blocks against the model. Survivor 27 (bit 57 of the holding rates' reset value,
``ifs_apb_regs.sv`` line 247) still survives. The holding register takes its reset rates only in the load that
also sets lambda to its reset value 0, and the core uses a rate only as lambda times rate, so no port can see
the bit.

Reset edges
-----------

The Specification's reset section now gives the ``clk`` edge at which each output takes its reset value after
``rst_n`` falls and how long it keeps it after the pin rises (ready and valid flops at the 4th edge, ready back
at the 135th). The bench checks these edges exactly for every reset whose pin change is clear of a clock edge,
and run core_reset holds a result at the port and accepts a COMMIT as ``rst_n`` falls. Copies of the RTL with
``apb_pready`` one edge late and with the stretch one cycle short each failed the bench.
