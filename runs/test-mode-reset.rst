Core reset in test mode
=======================

With ``test_mode`` at 1 the core's internal reset is the ``rst_n`` pin itself, with no stretch. Up to release
1.4 ``core_in_reset`` was one ``clk`` flop of that reset, so a pulse of 3 ``clk`` cycles (2.7 ns) could fall
between two ``pclk`` edges and never reach the APB side. No resend followed, the core had cleared its copy,
and ``ref_ready`` and ``src_ready`` stayed low until software wrote COMMIT. The event toggles cleared on the
same pin, so when the APB side missed the reset, a toggle left at 1 by an earlier event fell to 0 and was taken
as a new event, and a sticky bit came back after a W1C clear. Even when the APB side did see the reset, the
toggles and ``core_in_reset`` crossed in separate synchronizers, so one that took an edge more could let the
cleared toggle arrive first. Functional mode was safe only because of the 128-cycle stretch and the gap to the
late reset.

Fix
---

The core now holds ``core_in_reset`` until the reset has ended and the APB side has answered it
(``reset_ack``, the synchronized ``core_in_reset`` registered once more in ``pclk`` and synchronized back into
``clk``). The toggles are cleared only while ``core_in_reset`` and a fresh answer are both high, so the APB side
is already ignoring them and keeps doing so for at least two ``pclk`` cycles after they arrive. An answer left
over from the previous reset does not count. The late reset output of the reset synchronizer is gone, since
nothing else used it. Functional mode keeps its stretch, and its ready edges are unchanged: the answer is back
three to four ``pclk`` cycles into a reset of at least 131 ``clk`` cycles, so ``core_in_reset`` still falls one
edge after the reset.
The same RTL builds the eight-lane derivative.

Bench
-----

Run short_reset gained a test-mode part (the sign-off command takes at most twelve runs, so it was added to an
existing one): 40 core resets of 3 to 10 ``clk`` cycles at ``pclk`` phases spread over a whole period, 24 on
an idle core with a checked block after each and an APB reset among them, and 16 in eight groups that first
raise one or three events of each kind, check and clear the sticky bits, and then reset with the toggles at 1
and at 0. After each reset it reads STATUS back to back and checks the sticky bits, ``core_in_reset``,
``commit_pending`` and the rise of both ready outputs within 12 ``pclk`` cycles of the fall of ``rst_n``. The
test-mode part of run apb_reset, which sends a COMMIT just after a short core reset, now expects the resend
after the COMMIT's copy. The older check of ready within 80 ns and 6 ``clk`` cycles of the rise of ``rst_n``
now also allows the bound from the fall.

``signoff run signoff/kalyke_ifs.toml --only design,bench`` with this bench on the RTL of release 1.4 (commit
36ec9f4):

.. code-block:: text

   FAIL  bench        14 of 16 items passed, 38 s
         fail run/test=short_reset,seed=8: BENCH FAIL (8 errors), after: ERROR 23683071 ns cycle 26640:
              ref_ready still low 134 cycles after rst_n rose in test mode
         fail run/test=apb_reset,seed=11: BENCH FAIL (1 errors), after: ERROR 33153000 ns cycle 37292:
              test mode: commit_pending read 0 8 pclk edges after a COMMIT that saw a short core reset,
              too early for the resend after it

   ERROR 24313000 ns cycle 27348: test reset 0 (3 clk cycles, 0.412 ns after a pclk edge): core_in_reset
         never read 1 in 30 reads
   ERROR 59874261 ns cycle 67349: drain: 0 windows and 0 results outstanding after 40000 cycles
         (ref beats left 92, source beats left 64)
   ERROR 150001000 ns cycle 168729: watchdog: run short_reset did not finish within 150.0 us

On the mended RTL all twelve runs pass, at four lanes, with revision B (``make eco-src``) and for the
eight-lane derivative (``make ifs8-src``, lanes 8, interval 241, latency 264):

.. code-block:: text

   test reset: 40 core resets, ready rose 8.40 to 9.40 pclk cycles (95 to 106 clk cycles) after rst_n fell,
               commit_pending read 0 by 18.06 pclk cycles
   test mode: COMMIT in the setup phase that saw a short core reset, commit_pending read 0 17 pclk edges
              after the access phase
   run short_reset: 91 results checked, 30 malformed, 94934 cycles
   PASS  bench        16 of 16 items passed, 37 s

The Interface gives the request at the 9th to 11th ``pclk`` edge after ``rst_n`` falls for such a reset and
ready 4 or 5 ``clk`` edges later, which is 8.4 to 11.5 ``pclk`` cycles; the bench's 12-cycle bound holds the
worst case of both synchronizers and the pin's phase.

Mutants and coverage
--------------------

Coverage stays at 100% of lines (833) and branches (308). The mutant draw moved with the new lines of
``ifs_apb_regs``: 27 of 30 caught over all modules and 19 of 20 in control logic (limits 26 and 14). The
survivors:

- 7: ``commit_setup`` stuck at 0 where it holds off ``resend``. ``resend`` then rises one cycle earlier, in the
  access phase of a COMMIT whose setup phase first saw the reset. The COMMIT is accepted either way, and from
  the end of the access phase the state is the same. Only ``commit_pending`` differs, in a cycle in which the
  bus is busy with the write, so no port shows it.
- 27: the toggle clear stuck at 0. The toggles then keep their value through a core reset, and the APB side,
  which reloads its copies while it sees the reset, records no event either way. Only the power-up value of
  the toggles depends on the clear, and the bench starts them from random values.
- 29: a bit of the holding rate's reset constant, which no port can see (survivor 28 before).
- 108: ``u_fetch.beat_store_q`` held at 1, which writes the beats past the 92nd of a long window into a word
  that no pass reads (runs/ifs8-bench.rst).

The first two were reasoned from the RTL, not proved: the command's proof did not decide them within its
time.
