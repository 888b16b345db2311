Design review
=============

The plan was reviewed before design work by working concrete cases through it.
Each finding below has its failing case, the fix now in the Specification
and the Interface page, and the test or run that shows the fix. A second review
of the corrected plan found four more faults (R2-1 to R2-4). Release 1.2 put a
clock gate in front of every SRAM clock pin and ordered the scan chains by clock
leaf, and a review of that change found G-1 to G-4. Release 1.3 added the
1.25 GHz grade, and its trial runs and a review of its changes found S-1 to
S-4. Release 1.4 made revision B as a metal-only ECO on a base with spare
cells, and a review of its plan against the Specification, before any patch
was written, found E-1 to E-6.

The review also recomputed, and found correct, the arithmetic widths, the
phase-0 paths, the beat formats and addresses, the absence of single-port
conflicts, the macro area and stacks, the pin counts per edge, the ``ref_``
port margins, the intermediate read through the 6:1 select, the logic per
stage, the latency table and the steady-state interval. The testbench runs
phases, extremes and vectors cover the arithmetic, the ties and the limits.

Testbench runs are named as in the testbench's run list (``+test=<run>``).

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 28 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - Two windows back to back on an idle engine. The second window's
       ``H(0)`` on its incoming beats delayed the first block's ``H(1)``,
       and the first result came 586 cycles after its last beat.
     - The horizontal array serves the oldest block first. ``H(0)`` runs on
       incoming beats only when no older block has a horizontal pass left.
     - run latency: a second window right behind the first, sources at full
       and half rate, 496 cycles against 520
   * - DR-2
     - serious
     - Reference buffers freed after ``H(2)`` let windows 2 and 3 in while
       block 0 was in its vertical passes. Block 0's stage 2 used block 2's
       ``phase_y`` and returned tag 2.
     - Two window slots own the reference SRAM, intermediate set and
       descriptor from the first beat until the result has entered the FIFO
       and the horizontal passes have ended. At most two blocks are in
       flight.
     - runs workload (distinct tags and phases in every block, checked in
       order against the model) and vectors
   * - DR-3
     - serious
     - A snapshot on every configuration write refused back-to-back writes
       and could cost a block with a new lambda and old rates.
     - LAMBDA and RATE always take writes. COMMIT copies all of them as one
       set, and only a COMMIT while one is pending gets PSLVERR.
     - run config: ten writes then COMMIT in traffic, COMMIT while pending,
       and writes and COMMIT while the core is in reset
   * - DR-4
     - serious
     - With ``res_ready`` registered at the pin, a result was sent twice when
       ``res_ready`` rose.
     - ``res_ready`` drives the result register's load enable unregistered.
     - run stalls: random ``res_ready`` stalls of one and many cycles, every
       tag exactly once and in order
   * - DR-5
     - serious
     - A core reset during beat 40 of a window left every later window framed
       49 beats off.
     - Framing by ``ref_last`` and ``src_last``. A block of the wrong length
       is answered in order as malformed and sets a sticky bit. Ready and
       valid outputs are 0 while their logic is in reset.
     - runs core_reset (mid-window and mid-source, with and without the
       tail, beats waiting when ready rises) and framing (early, late and
       missing ``last``)
   * - DR-6
     - serious
     - A reset of one domain alone left a toggle pair out of step. After a
       core reset the APB side saw a false framing error, and after a short
       APB reset the core kept the old lambda.
     - The sticky-bit receiver loads its last-seen copies while it sees the
       core in reset and for 3 cycles after either reset. The APB side sends
       the configuration again after either reset, once those 3 cycles have
       passed, and the core takes no beat until it has a copy.
     - runs apb_reset (3 and 40 ``pclk`` cycles in traffic, first access in
       the first cycle after), core_reset and short_reset
   * - DR-7
     - serious
     - At 8 lanes every pass still reads one word a cycle, so a block takes
       472 cycles against 250. 3, 5, 6 and 7 lanes miss as well.
     - The figures hold at 2 and 4 lanes only, and elaboration stops at any
       other count.
     - trial synthesis record (41,052 cells at 4 lanes) and run workload,
       which prints ``lanes``
   * - DR-8
     - serious
     - In ``shift`` no edge passes a clock gate whose test enable is held at
       1, so no scan hop was hold-repaired. A hop across two gated branches
       30 ps apart fails by up to 16 ps at the fast corner.
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free, so hold
       repair after stitching sees the shift paths.
     - sign-off timing in ``shift`` at the slow and fast corners on the
       routed database (runs/ record signoff-first-pass: every shift item
       passed) and the scan shift simulation of all 8 chains on the final
       netlist (checks/scan_shift.sh, run by ``make signoff``)
   * - DR-9
     - minor
     - With one result FIFO entry the next block waited for the previous
       result to leave, about 486 cycles a block against 480.
     - The result FIFO has two entries.
     - run workload, ``block_interval_cycles`` 471 against 480
   * - R2-1
     - serious
     - The sign-off ``shift`` mode held the clock gates' test enables at 1,
       so every flop behind a gate had no clock and its scan-in setup and
       hold went unchecked. A hold fault left after repair would pass.
     - In ``shift`` the case value goes on the scan flops' SE pins only, the
       gates' test enables stay free, and the run fails if a scan flop is
       unclocked.
     - checks/shift_clocks.tcl in CI (every scan flop clocked in ``shift``)
       and sign-off timing in ``shift`` at both corners on the routed
       database (runs/ record signoff-first-pass)
   * - R2-2
     - serious
     - After a core reset mid-source, the source tail paired with the next
       window, and every later window paired with the wrong source with
       ``error`` = 0. One lost ``src_last`` did the same.
     - The block's tag rides on the first source beat. Windows and sources
       pair by tag in serial-number order, and both streams realign at the
       next tag they have in common.
     - runs core_reset (source cut at beat 30 with its tail sent, with and
       without its tag) and framing, whose last part slips the streams (lost
       ``src_last``, lost window, stale source, tags wrapping)
   * - R2-3
     - serious
     - After an APB reset alone, realigning the request toggle read as a
       commit, and the handshake settled with request 0 and acknowledge 1.
       Every later COMMIT got PSLVERR.
     - The handshake uses four-phase levels. The core copies while the
       synchronized request is 1 and its acknowledge is 0, so any reset
       converges.
     - run apb_reset: an APB reset alone right after a COMMIT on an idle
       core and in traffic, then a COMMIT that must be accepted
   * - R2-4
     - serious
     - A core reset shorter than a ``pclk`` period was never seen by the APB
       side, so no configuration was resent and the ports stayed not ready.
     - The minimum ``rst_n`` width is 3 ``clk`` cycles. The core holds
       ``core_in_reset`` until the reset has ended and the APB side has
       answered it, and clears its event toggles only after the answer, in
       functional and test mode alike. In functional mode the core's reset
       is also held for 128 ``clk`` cycles after the synchronized ``rst_n``
       rises.
     - run short_reset: six core resets of 3 ``clk`` cycles at six ``pclk``
       phases, in traffic and idle, then 40 core resets of 3 to 10 ``clk``
       cycles in test mode at ``pclk`` phases over a whole period, idle and
       with the event toggles left at 1
   * - G-1
     - serious
     - The rule that hangs each SRAM gate beside its macro could pick a leaf
       net behind another gate, such as the 6:1 select's. The macro clock
       would then be ``clk`` and the select enable and ``ce``, so the 92
       writes of ``H(0)`` on an idle engine would reach no macro. Timing and
       scan shift would not see it.
     - The gate's clock input joins the net that feeds the nearest register
       leaf buffer, found from the clock root through buffers only, so no
       other gate can stand between the root and the SRAM gate.
     - equivalence between the RTL and the final netlist, and the bench on
       the final netlist (sign-off gatesim)
   * - G-2
     - serious
     - The gate's clock arrives one leaf level ahead of the launching flops,
       and its enable setup is about 55 ps, so a ``ce`` that met the macro pin
       with less than about 65 ps of slack would fail at the gate. With ideal
       clocks placement and the early check would not show it.
     - None needed. On the clock tree of backend run 10, before repair, the
       ten enables had 325 to 540 ps of slack at SS. The enables are timed
       like any other path from the tree onward.
     - sign-off timing in ``func`` at SS (the ten ``ENA`` pins are timed
       endpoints)
   * - G-3
     - minor
     - CI's floorplan and scan check reads the placed database, and the
       chains are ordered again only after the tree, so a broken order
       (balance, APB segment, a chain ending on a synchronizer's first stage)
       would pass it.
     - ``make signoff`` runs the same check on the final database.
     - checks/floorplan_check.py on the final database, the scan shift
       simulation on the final netlist and sign-off ``crossings``
   * - G-4
     - minor
     - The plan still said that the SRAM clock pins join the register tree,
       counted 92 clock gates and counted each SRAM at its ungated power.
     - The Specification's Memories, Clocking, Test mode, Power and Sizes
       sections describe the gates.
     - this review
   * - S-1
     - serious
     - Balancing every clock leaf to the mean arrival also moved the port
       registers there. A port input's minimum delay is 0 at the mean, so
       each input then needed about 40 ps of hold delay at FF, which took two
       HB4xp67 on many inputs, 173 ps of the 280 ps an input has at SS. The
       first 1.3 build failed ``ref_data`` inputs by 22.7 ps at global route.
     - Leaves that capture data inputs get a smaller buffer, only when they
       are more than 18 ps early, and stay before the mean
       (flow/clock_balance.tcl).
     - sign-off timing at 800 ps (port inputs +51.7 ps at SS) and the
       port-register skew (15.6 ps)
   * - S-2
     - serious
     - The duplicated read select was first written as a kept five-bit
       vector, and synthesis folded its equal bits back into one flop, so the
       six-buffer select tree would have come back.
     - Each copy is a scalar flop with keep, in a generate block.
     - the synthesized netlist holds ``u_fetch.g_read_copy[0..4]`` flops, and
       equivalence between the RTL and the final netlist
   * - S-3
     - minor
     - Hold repair checks its setup margin against the slack before it adds a
       cell, so a path can end one cell's delay (87 ps at SS for an
       HB4xp67) below the margin.
     - Setup is repaired 30 ps past the SDC at the tree and at global route,
       and the port inputs no longer need two cells (S-1).
     - sign-off timing at 800 ps
   * - S-4
     - minor
     - The hold-class table counts a hold cell in the class of the first pin
       its chain reaches, so cells that serve a functional path on a net that
       also feeds a scan-in pin are counted as scan hops.
     - The README and the record give both counts: 442 by the table, 233 that
       delay only scan-in pins (flow/hold_scan_cells.py).
     - the two counts on the final databases of releases 1.2 and 1.3
   * - E-1
     - moderate
     - The revision B plan named base registers that the base netlist does
       not have. ``mismatch_q`` is the flop ``tag_mismatch_event``, the
       sequencer is one-hot (ANSWER is ``state_q[3]``), and bit 47 is stored
       once with bits 31:29. A decode of two ``state_q`` bits is always 0, so
       ``newer_q`` never set, and the patched bench's framing run failed at
       cycle 37,397 on a delayed answer without bit 46.
     - The plan is written in the netlist's names, and the ECO stage finds
       every base signal by its function (random simulation of both
       netlists), never by a name that it expects.
     - changed-logic report of the ECO stage, equivalence of the ECO's
       netlist with the patched RTL, and the patched bench on it
   * - E-2
     - moderate
     - The plan drove ``res_data[46]`` from the flop through a buffer, but the
       kit's scan flop has only QN, so the pin would read inverted, and
       0x0000_4000_0000_0000 would show while ``res_valid`` is 0.
     - Each new register stores its next state and reads out through QN as
       the synthesized netlist of the patched RTL does; the pin is driven by
       a spare INVx1 from QN, like every other result bit.
     - patched bench (``res_data`` zero while ``res_valid`` is low) on the
       ECO's routed netlist
   * - E-3
     - minor
     - The plan said six spare flops a chain, but the chains are cut by clock
       leaf in sectors around the scan pins, and the first spare placement
       gave 1 to 16 a chain.
     - Forty spare flops are placed five to each of eight sectors cut as the
       stitcher cuts its chains, and the stitcher moves spares across a chain
       boundary where a chain would hold fewer than five.
     - spare flops by chain in the tree stage's log of the base build
   * - E-4
     - minor
     - The net count of the plan (35) left out the old D nets of the ID bits
       and the hold cells' nets, and undercounted the spare tie nets; about 41
       nets could change, against a goal of 45.
     - The plan counts each kind of net once, at most 48 with the hold muxes
       that the corrected clocking needs, and the goal is 60 rerouted nets,
       which leaves room for neighbours that the router moves.
     - the ``nets_rerouted`` goal of both ECO configurations
   * - E-5
     - minor
     - The sign-off allowance still named ``res_data[46]`` as a constant
       output, so an ECO that left the pin on its tie cell would pass the
       structure check, and the locked bench expects bits 46:36 zero and ID
       0x4B4901xx.
     - The ECO configurations have their own allowance without
       ``res_data[46]``. The bench patch checks bit 46 of every result against
       the bench's pairing model, bits 45:36 zero and ID 0x4B49_0204 exactly.
     - structure check of the ECO configurations, and the planted fault that
       inverts bit 46 in the RTL patch
   * - E-6
     - minor
     - The Specification says that control registers are reset
       synchronously, and ``newer_q`` has no reset.
     - The Resets section says why it needs none: it only holds bit 46 in
       ANSWER, and the PAIR state that a reset forces clears it one cycle
       later.
     - four-state check of the patched RTL, and the core reset runs of the
       patched bench

Eight-lane derivative
---------------------

The plan of ``kalyke_ifs8`` was reviewed with only the requirements and the
plan, which is the Eight-lane derivative section of the Specification and that
of the Interface page. Cases were worked through it in ordinary operation
(beats, words, addresses, the schedule, back-to-back windows, slots and
halves), at its limits and mode changes (malformed windows and source blocks,
resets of either domain in traffic, stalls, scan, the macro set against the
core height), and against its budgets (latency, interval, cells, ports, stage
timing and macro area).

The review recomputed, and found correct, the 46 words of every pass, the beat
to word mapping and the addresses of all three memories, the latency table
(264 cycles against 290, and 282 with nine added cycles), the steady state of
241 cycles against 250, the 184 cycles of horizontal passes, the absence of
single-port conflicts between slots, pairs and kernels, the macro area of
6,247 um2, the stacks of 86.4, 129.6, 64.8 and 56.0 um, the outline of about
219 x 137 um, the 20 gated SRAM clock pins, the distortion widths and the ID.
The two hand-offs of the latency table might seem to belong in the interval,
but the four-lane table has the same hand-offs and run workload measures 471 =
5 x 92 + 11 cycles there, so they lie outside the steady state. DR-10 to DR-15
are in the plan, and the fixes of DR-16 to DR-22 are now in the
Specification. The last column names the run that covers each row, with its
record in runs/.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 28 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-10
     - serious
     - rtl/ holds revision A, and revision B exists only as the patches in
       eco/. Built from rtl/ at eight lanes, the derivative would read ID
       0x4B49_0108 with bit 46 always 0, and folding the patches into rtl/
       would change the four-lane netlist.
     - The derivative is built from a copy of rtl/ with the revision B
       patches applied, at ``IFS_LANES`` = 8 and with the define
       ``KALYKE_IFS8``. The logic that eight lanes add is empty at four lanes.
     - the four-lane synthesized netlist is byte-identical to release 1.4's
       (ifs8-rtl-freeze); the patched testbench passes on the derivative's RTL
       with ID 0x4B49_0208 and bit 46 checked in every result (ifs8-bench).
       Its synthesized and routed netlists are simulated by the gatesim check
       of the first full pass (ifs8-first-pass)
   * - DR-11
     - serious
     - The locked testbench instantiates ``kalyke_ifs`` and fails any ID other
       than 0x4B4901xx with 2 or 4 lanes, so every run of ``kalyke_ifs8``
       would fail.
     - The testbench accepts eight lanes and takes the DUT's module name from
       a define, and nothing else in it changes. The revision B testbench
       patch checks the ID from the lane count.
     - all 12 testbench runs of ``kalyke_ifs8`` on its RTL, each reporting
       ``lanes`` 8, with the testbench's diff in their record (ifs8-bench)
   * - DR-12
     - serious
     - One fakeram_256x128 for each window slot uses 46 of its 256 words, and
       the two take 2,809 um2. At 84.0 um they cannot stack in a core of
       about 137 um. Side by side, the western macro's pins would face the
       back of the eastern one, and the macro has no write mask, so a beat
       cannot be written alone into half of a word.
     - Four fakeram7_128x64, two a window slot as the halves of a word, take
       1,445 um2 and stack to 86.4 um at the west with their pins facing
       east. Every macro is stacked with its pins facing logic or a channel,
       never the back of another macro.
     - the floorplan check on the derivative's floorplan, whose item ``macro
       pin sides`` fails on a macro moved in front of another's pins
       (ifs8-placement), and the macro area of 6,246.6 um2
       (ifs8-trial-synthesis)
   * - DR-13
     - serious
     - If beats were collected in pairs into 128-bit words, a malformed window
       of 91 beats would leave beat 90 waiting, beat 0 of the next window
       would complete its word, and every later window would be stored one
       beat off and costed wrongly with no error.
     - Beat ``b`` of a window goes to word ``b/2`` of the half ``b`` mod 2,
       each half with its own chip enable and clock gate, and ``b`` restarts
       after ``ref_last`` and after a core reset. No beat waits for a partner.
     - run framing at eight lanes, with windows of 1, 50, 91, 93 and 130 beats
       each followed by good windows, checked against the model; a fetch that
       paired beats by arrival order fails it (ifs8-bench)
   * - DR-14
     - minor
     - Added pipeline registers were bounded by the latency margin of 26
       cycles. A register between the intermediate read and the stage-1
       decision also lengthens the stage-1 drain, which lies inside the
       interval, and that leaves only 9 cycles (241 against 250).
     - At most nine cycles can be added on that path, which gives 282 cycles
       of latency.
     - runs workload and latency at eight lanes: interval 241 cycles, latency
       264 cycles (ifs8-bench). The eight-square sum was split over the sum
       and accumulate stages, so no cycle was added
   * - DR-15
     - minor
     - Source blocks placed in the source memory by tag parity would read the
       wrong half in the tag-slip example of the Interface page, where the
       merged source block 7 and source block 9 take different halves while
       windows 7 and 9 share a slot.
     - The source halves are taken in arrival order, as at four lanes.
     - the tag slips of run framing at eight lanes, checked against the
       model; a cost unit that read the half by window slot fails it
       (ifs8-bench)
   * - DR-16
     - minor
     - The eight-lane rule puts source beat ``b`` at word 32 x half + ``b/2``
       with no bound. Read alone, it writes beats 64 and 65 of a 66-beat block
       in half 0 to word 32, row 0 of the block in half 1, which may be under
       search, and a long block in half 1 wraps to word 0 of half 0.
     - The rule states, as the Interface page's framing does, that only the
       first 64 beats of a block are stored and that beat 0 follows
       ``src_last`` or a core reset.
     - run framing at eight lanes sends source blocks of 1, 33, 63, 65 and 100
       beats, each followed by good blocks (ifs8-bench). Each is drained
       before the next, so no run sends a long block while the other half is
       under search. That case is not run, and the locked stimulus would need
       to change for it
   * - DR-17
     - minor
     - Two four-lane builds come from rtl/, the revision A base and the
       revision B copy, and the plan names one netlist as unchanged. The
       patches are applied with the default fuzz of ``patch``, so an
       eight-lane edit beside a revision B hunk can let it apply at a shifted
       context without failing.
     - The patches are applied with no fuzz, and a fuzzy or rejected hunk
       fails the build. Both four-lane netlists are compared with release
       1.4's.
     - both four-lane synthesized netlists, the base's and the ECO's, are
       byte-identical to those of the release 1.4 build (ifs8-rtl-freeze), and
       the patches apply with ``--fuzz=0``
   * - DR-18
     - minor
     - With four columns of three, each of the two channels holds three of the
       six intermediate pairs, so the 768 select inputs arrive as 384 in each
       channel, over 40 um apart. Only M6 crosses the macros east to west, and
       without buffers, so one registered select would need a second register
       and one more cycle on both drains (242 cycles a block, 268 of latency).
     - Where that arrangement is chosen, each channel holds a registered 3:1
       select and a 2:1 select by window parity follows them. The cycle
       counts among the nine of DR-14.
     - not chosen: the trial outline holds two columns of six with one
       channel (ifs8-trial-synthesis)
   * - DR-19
     - minor
     - The plan gives the pin side of the reference stack and of the
       intermediate columns, but not that of the two register files at the
       north-east. Their pins are on the west edge in R0, and mirrored they
       would face the core edge, with no logic there.
     - The register files are placed in R0, with their pins facing west
       toward the distortion lanes.
     - the floorplan check (macro orientation and pin sides) on the
       derivative's floorplan (ifs8-placement)
   * - DR-20
     - minor
     - The word table gives a packed reference word with beat ``2w+1`` in
       bits 119:60, while the memory table stores the two beats as the halves
       of a 128-bit word, which would put it in bits 127:64. What each macro
       stores is not stated.
     - Each macro stores its beat as received in bits 63:0, and the word read
       for the horizontal array is bits 59:0 of the high macro above bits 59:0
       of the low one.
     - runs framing and workload at eight lanes, bit-exact against the model
       (ifs8-bench)
   * - DR-21
     - minor
     - The plan's own figures give 41,052 x (0.15 + 2 x 0.85) = 75,946 cells,
       not 75,000.
     - The Specification gives about 76,000. The planned 75,000 of the
       sign-off limits stays, since the size check allows 1.5 times it.
     - 71,931 cells in the trial synthesis (ifs8-trial-synthesis)
   * - DR-22
     - minor
     - The schedule says that a block's horizontal passes take at most 184
       cycles, but ``H(0)`` takes 92 cycles only when a beat arrives every
       cycle, so 184 is the least they take.
     - The Specification gives 184 cycles as the time with a beat every
       cycle.
     - this review
