Power and area recovery (release 1.2)
=====================================

Release 1.1 drew 47.6 mW at the sustained workload, and 31.5 mW of that was in the nine SRAMs. Nearly all of
the SRAM power was internal power on their clock pins, which hung on the register tree without a gate, so every
macro was clocked on every cycle. The block also carried 3,397 hold buffers, 1,859 of them on scan hops between
two leaves of the clock tree, because the chains were stitched by location before the tree existed. Backend
run 10 is a new implementation from a changed RTL with the same function, clock, outline, limits and
interfaces: gated SRAM clocks, chains ordered by clock leaf, and ports isolated by the flow itself.

SRAM clock gates
----------------

Each macro clock pin now has an ``ifs_clock_gate`` of its own inside its wrapper (runs/ record rtl-freeze). The
gate of a single-port macro opens on its chip enable, which is high on reads and writes, and the register
file's ``wclk`` and ``rclk`` open on its write and read enables. The test enable is ``scan_en``.

Read data must hold between reads once the clock stops. Our three macro models change ``rd_out`` (and the
register file's ``rdata_out``) only at a rising clock edge with a read. They hold it while the clock is
stopped, on an edge with the enable low, and across a write. The register file's write port never touches
``rdata_out``. The kit's own behavioural model of fakeram_256x64 is different: it drives X on ``rd_out`` at an
edge with ``ce`` low and returns the old word on a write. With the gates in place such an edge only happens in
scan shift. The kit ships no behaviour for fakeram7_128x64, and its register file model has other pins than
its LEF and Liberty. At four lanes every read word is taken at the next edge (the reference word into the
horizontal array, the intermediate word into the 6:1 select register, the source word into the distortion
lanes), so the RTL never relies on the hold.

A gate check (sim/checks/ifs_sram_gate_check.sv) is bound into the three wrappers and fails a run when a macro
sees an access while its gate is closed. An access is the enable high at a rising edge of ``clk``, and the
gate is closed when the gated clock does not rise at that edge. The check counts gated edges and judges each
cycle at the falling edge, because zero-delay simulation leaves the order of the two rising edges open. It is
in the design's file list, since signoff's design check refuses a ``bind`` among the bench files, and
synthesis keeps none of it. It runs in every RTL bench and coverage run. The gate-level netlists are flat, so
the binds find nothing to attach to there, and the mutant runs read the RTL without assertions.

Four planted faults on the gate enables are [[fault]] entries of the sign-off configuration, and the bench
must fail on each. The whole sign-off of backend run 10 passed all 14 fault entries. In trial runs on the RTL
of commit 59e11fb, with the check still bound from the bench files, each gate fault failed all 12 bench runs
and the check fired in all 12. With the check in its final form and place, the write gate that opens one
cycle late again failed all 12 runs, each with the check's message. In the workload run the check named the
macro about 580 cycles before the first wrong result::

    %Error: ifs_sram_gate_check.sv:28: Assertion failed in kalyke_ifs_tb.dut.u_cost.u_source.u_gate_check.g_port[0]: SRAM gate closed on an access at port 0

.. list-table:: Planted gate faults, trial runs on the RTL of commit 59e11fb with the check bound from the bench files
   :header-rows: 1

   * - fault
     - bench runs failed
     - gate check fired
   * - intermediate macro gate opens on writes only
     - 12 of 12
     - 12 of 12
   * - reference macro gate enable tied low
     - 12 of 12
     - 12 of 12
   * - register file read gate on the write enable
     - 12 of 12
     - 12 of 12
   * - register file write gate one cycle late
     - 12 of 12
     - 12 of 12

In the layout each gate's clock input is taken off before the tree is built, as the macro clock pins were
before, and hung afterwards on the net that feeds the register leaf buffer nearest its macro. The gate stands
in for that leaf buffer and is sized up to ICGx5 for the 25 fF clock pin. The register file's ``wclk`` had
not been taken off the tree in release 1.1, because its Liberty pin is not a register clock to OpenSTA, so the
clock-tree stage now finds the SRAM gates by their driver and stops unless it finds all ten.

Scan order by clock leaf
------------------------

The chains are still stitched by location after global placement, so that placement repair buffers the scan
enable and legalises the lockup latch. Once the tree is built, flow/scan_stitch.py ``--order leaf`` orders them
again, ahead of timing repair. We chose to move the stitch after the tree rather than build the tree on the
stitch's clusters, because the order only moves SI connections: the tree keeps the clusters that suit its skew
and slew, and hold repair sees the final chains.

The new order sweeps the clock leaves in eight sectors around the scan pins, which all lie within 3 um of each
other in the middle of the south edge. Each sector makes a U out on its west half and back on its east half,
keeps each leaf's flops together, groups leaves under the same parent and grandparent clock buffer, and walks
the flops of a leaf by a nearest-neighbour path. Each chain starts and ends on flops near its pins. The 295
``pclk`` flops stay together as the tail of one chain behind the lockup latch, and no chain ends on a crossing
receiver.

On the clock tree of release 1.1, before repair, the new order took the clock-tree stage's repair from 3,095
to 1,626 hold buffers, 124 of them on scan hops against 1,525. Hops within one leaf need no buffer at the 12 ps
margin. The serial wire grew from 6,577 to 9,175 um, mostly on the hops from the flops by the pins to the
sectors that the two reference SRAMs hold away from them.

In backend run 10 the order kept 4,505 hops within one leaf and left 556 between two leaves, 369 of them
between leaves under one clock buffer. Each chain's first flop lies 9.5 to 14.9 um from its ``scan_in`` pin
and its last flop 3.5 to 25.9 um from its ``scan_out`` pin, where release 1.1 had up to 112 um and 83 um.

Clock tree and hold repair
--------------------------

The first clock-tree stage of backend run 10 placed 2,369 BUFx2 hold buffers, with a clock spread at SS of
89.5 ps against 52.1 ps in release 1.1. The fetch's beat and skid registers arrived 30 ps after the rest,
because the stage splits a leaf wider than 60 um in two, and here two of those leaves hung straight behind an
ICGx1 clock gate, whose delay rose from 23 to 51 ps with the twin's load::

    2   7.79   50.86 1109.10 ^ u_fetch.u_cg_beat.u_icg/GCLK (ICGx1_ASAP7_75t_L)

A gate that a split doubles now takes the leaf strength (ICGx5), which brought the spread to 66.7 ps and the
hold buffers to 2,146. The rest of the spread comes from the tree builder on this placement, for example the
horizontal lanes' gated branches, and was not tuned further.

The hold buffers were still far above the target, and most of them sat on functional and port paths, so hold
repair now uses the kit's hold cells (HB1xp67 to HB4xp67), which the platform's ``*xp*`` rule bars from every
other use. At the fast corner and a light load an HB4xp67 gives about two and a half times the delay of a
BUFx2 (34 against 14 ps) for 1.4 times its area, so on the same tree the clock-tree stage placed 842 of them
where BUFx2 alone took 2,146. A first trial put them on setup-critical
paths (one took 90 ps at SS on the path into ``u_vfilter.coef_lookup_q``) and took setup at SS from +14.2 to
+1.4 ps, so the repair keeps 15 ps of setup slack, which brought setup back to +14.2 ps with the same count.
The margins by class are release 1.1's.

The first whole sign-off then failed the clock-pin slew of one flop (below). The tree builder had left
``g_inter[3].u_ram.we$_SDFF_PP0_`` on a branch net among six BUFx12 inputs, so the stage now moves any register
on a branch net to the nearest leaf below it, and the block was rebuilt from the tree on. That second build
is backend run 10 as signed off: 892 hold cells in all, setup +3.4 ps at SS and hold +5.5 ps at FF. Its setup
fell from the first build's +10.1 ps, and the worst path was not traced to one cause.

Ports isolated in the flow
--------------------------

The clock-tree stage now gives every output a net of its own before the tree (flow/ports.tcl). An output that
shares its net gets a BUFx4 at its pin, a constant output gets a tie cell of its own, and ``scan_en`` gets a
BUFx6f at its pin as the root of its buffer tree. The scan outputs are always buffered, because the new last
flop of a chain also drives logic. The ``ref_ready`` and ``src_ready`` flops are placed on sites beside their
pins at the slices stage (flow/port_flops.py) and held there like the slice registers, so the layout now
matches the Specification's Timing budgets.

The release database therefore needs no port ECO, and the ECO stage and its sign-off configuration were taken
out. The next ECO starts from ``build/final`` of the release commit as a script of its own with its own
configuration, which includes the same limits and holds a [frozen] table whose start is
``build/final/kalyke_ifs.odb``, as release 1.1 did (commit 55efbd2 holds that stage, flow/eco.tcl, with its
incremental routing).

Before and after
----------------

Both columns come from whole sign-off runs: release 1.1 from the port ECO's database (backend run 9 with the
ECO), release 1.2 from backend run 10, each read from the run's report.json, its power/instances.tsv and the
workload's activity. Power is at TT on the workload run (test=workload, seed=1), over the whole run, fill and
drain included, so a gate's open share is its clock pin's toggle count over that of ``clk`` there and lies
below the steady-state figures of the Specification's Schedule.

.. list-table:: Release 1.1 against release 1.2, whole sign-off runs
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - release 1.2
   * - power, all (mW)
     - 47.62
     - 24.55
   * - clock (mW)
     - 4.95
     - 4.65
   * - sequential (mW)
     - 4.96
     - 4.99
   * - combinational (mW)
     - 6.23
     - 5.96
   * - macro (mW)
     - 31.47
     - 8.95
   * - leakage (mW)
     - 1.22
     - 1.22
   * - cells, power less macro power (mW)
     - 16.14
     - 15.59
   * - ``g_inter[0].u_ram.u_macro`` (mW, gate open)
     - 3.16, 100%
     - 0.64, 16.8%
   * - ``g_inter[1].u_ram.u_macro`` (mW, gate open)
     - 3.16, 100%
     - 1.07, 31.0%
   * - ``g_inter[2].u_ram.u_macro`` (mW, gate open)
     - 3.16, 100%
     - 0.72, 19.4%
   * - ``g_inter[3].u_ram.u_macro`` (mW, gate open)
     - 3.16, 100%
     - 0.64, 16.8%
   * - ``g_inter[4].u_ram.u_macro`` (mW, gate open)
     - 3.16, 100%
     - 1.03, 29.7%
   * - ``g_inter[5].u_ram.u_macro`` (mW, gate open)
     - 3.16, 100%
     - 0.76, 20.7%
   * - ``u_cost.u_source.u_macro`` (mW, gate open)
     - 6.20, 100%
     - 2.27, wclk 11.7%, rclk 58.5%
   * - ``u_fetch.g_ram[0].u_ram.u_macro`` (mW, gate open)
     - 3.16, 100%
     - 0.90, 25.2%
   * - ``u_fetch.g_ram[1].u_ram.u_macro`` (mW, gate open)
     - 3.17, 100%
     - 0.92, 25.9%
   * - placed cells
     - 45,519
     - 42,864
   * - cell area (um2)
     - 6274.5
     - 6106.0
   * - wire (um)
     - 229,279
     - 222,254
   * - setup, func, SS / TT / FF (ps)
     - +15.3 / +123.2 / +157.1
     - +3.4 / +143.9 / +176.9
   * - hold, func, SS / TT / FF (ps)
     - +23.2 / +14.4 / +7.4
     - +24.7 / +18.2 / +5.5
   * - setup, shift, SS / TT / FF (ps)
     - +4775.3 / +4827.3 / +4856.1
     - +4739.5 / +4807.4 / +4844.4
   * - hold, shift, SS / TT / FF (ps)
     - +23.2 / +14.4 / +8.2
     - +30.8 / +19.3 / +5.5
   * - static IR drop (%)
     - 0.78
     - 0.44
   * - clock skew, clock-pin slew at TT (ps)
     - 49.9, 48.2
     - 65.5, 32.6
   * - port-register skew (ps)
     - 19.3
     - 34.8

The cells' own power fell by 0.55 mW, from a smaller clock load (the macro clock pins now see no edge in a
closed cycle) and fewer hold cells. Setup at SS fell from +15.3 to +3.4 ps and hold at FF from +7.4 to +5.5 ps,
both still met at every corner.

Hold cells by the class of the endpoint that they delay, from ``make hold-classes`` on each build (release
1.1: runs/ record hold-classes, backend run 9; release 1.2: backend run 10). "Unmatched" cells sit ahead of a
logic gate and are not traced to one endpoint.

.. list-table:: Hold cells by class
   :header-rows: 1

   * - class
     - release 1.1 (BUFx2)
     - release 1.2 (HB4xp67)
   * - scan input
     - 36
     - 17
   * - port input
     - 688
     - 208
   * - scan hop, one leaf
     - 0
     - 0
   * - scan hop, two leaves
     - 1,859
     - 116
   * - SRAM input
     - 195
     - 117
   * - functional
     - 62
     - 23
   * - unmatched
     - 557
     - 411
   * - all
     - 3,397 (247.6 um2)
     - 892 (91.0 um2)

The margins are release 1.1's (12 ps, 17 ps at SRAM inputs, 30 ps at the first flop of each chain). Near
their margin the endpoints lost at most 13.8 ps at FF on port inputs, 14.6 ps at SRAM inputs, 7.8 ps on scan
hops between leaves and 10.2 ps on other register inputs between global route and extraction, and the worst
hold slack after extraction is +5.5 ps at FF, at an SRAM input (+5.6 ps on a port input). The port inputs lose more than they did in
release 1.1 (7.5 ps), so their 12 ps margin now leaves less than 2 ps of headroom.

What failed or went unchecked
-----------------------------

- The first whole sign-off of backend run 10 failed ``clocks``: one flop,
  ``g_inter[3].u_ram.we$_SDFF_PP0_``, hung on a branch net of the register tree among six BUFx12 inputs, 16 ps
  of wire from its driver, and saw 64.3 ps of clock slew at TT against 60::

      fail slew/func/TT: 64.345 ps (at most 60), g_inter[3].u_ram.we$_SDFF_PP0_/CLK; 1 of 5071 pins over

  The tree builder had left it there, so the clock-tree stage now moves any register on a branch net to the
  nearest leaf net below that branch, and the block was rebuilt from the tree on. The same run failed the
  planted fault ``pready_unknown``, because Icarus cannot read the bound gate check, which had joined the
  design's file list. The four-state run now leaves that file out.
- Before the delay cells, a clock-tree stage with BUFx2 alone placed 2,146 hold buffers, 116 of them on scan
  hops, where the same repair on release 1.1's tree with the new chain order had placed 1,626. Its clock spread
  at SS was 66.7 ps against 52.1 ps in release 1.1 (89.5 ps before the clock gates behind split leaves were
  sized up), and that spread is what the functional hold paths pay for. The tree itself was not tuned further.
- The hold buffers' own loss from global route to extraction was measured again (``make hold-classes``), but
  the margins were kept as release 1.1 derived them.
- The gate check does not run in the gate-level or mutant runs, and it does not flag a gate that opens without
  an access, which costs only power.
- SRAM power rests on the kit's abstract Liberty, which charges 1.345 pJ on each clock edge, rising and
  falling, whatever the enables. Gating therefore removes all of it in a closed cycle. A compiled memory
  spends most of its energy per access, and gating it would save much less, so the macro saving here is an
  estimate of the most that gating can give. The cells' own saving is given on its own in the table.
- Only R0 was analysed, the chip grid's drop is not included, and no ATPG pattern set exists, as before.
