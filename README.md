# Kalyke-IFS

Kalyke-IFS is the AV1 dual-filter interpolation search engine of a transcoder's encoder core. For each 16x16
luma block at a fractional motion vector it filters a 23x24-sample reference window with the AV1 8-tap
kernels, costs five of the nine horizontal and vertical kernel pairs (sum of squared differences plus lambda
times a rate) in a two-stage greedy search, and returns the cheapest pair with its cost and the block's tag.
The block is hardened flat on ASAP7 at 1.125 GHz (889 ps) with four filter lanes and nine SRAM macros, and
ships in eight copies per die.

![Routed layout](runs/img/routed.png)

The routed database of release 1.2 (backend run 10), drawn by flow/finish.tcl without the supply mesh. Data
flows from the reference SRAMs at the west through the horizontal array, the six intermediate SRAMs in two
columns, the vertical array and the distortion lanes to the result port at the east; the source register file
sits at the north-east corner.

**Status: release 1.2, SIGNOFF PASS.** Release 1.2 is a power and area recovery on the same block, with the
same function, clock, outline, limits and interfaces. Every SRAM clock pin now has a clock gate of its own,
the scan chains are ordered by clock leaf after the tree is built, hold is repaired with the kit's delay
cells, and the flow itself gives every output its own driver, so the release database needs no port ECO and
is the one signed off and handed off. signoff/pending is empty. Release 1.2 is commit 7078733. `make signoff`
on a fresh clone of it, with its own empty build folder, ended in `SIGNOFF PASS kalyke_ifs: 31 passed` with
every own check passing, and `signoff run --release` on that build passed too (runs/release-1.2.rst). The
figures below come from the working build of the same inputs, whose final DEF the release build reproduced
byte for byte. Release 1.1 stays buildable from its own commit. Later commits add only the release record.

| release | commit | record |
|---|---|---|
| 1.0 | 7ec5ce6 | runs/release-1.0.rst |
| 1.1 | 55efbd2 | runs/release-1.1.rst |
| 1.2 | 7078733 | runs/release-1.2.rst |

## Targets against results

The figures come from the whole sign-off run of backend run 10 (RTL frozen at 59e11fb), recorded in
runs/signoff.csv, unless the row says otherwise. SRAM timing and power rest on the kit's abstract views and
are estimates.

| target | specification | result | from |
|---|---|---|---|
| setup at SS 0.63 V 100 C | 889 ps, 5% OCV, 27 ps uncertainty | +3.4 ps (func), +4.74 ns (shift) | sign-off run |
| hold at SS, TT and FF | 8 ps uncertainty | +24.7 / +18.2 / +5.5 ps (func), +5.5 ps at FF (shift) | sign-off run |
| modes | func and shift at 100 MHz | both timed at SS, TT and FF | sign-off run |
| sustained throughput | at most 1840/4 + 20 = 480 cycles a block | 471 cycles | bench run workload |
| result latency | at most 1840/4 + 60 = 520 cycles | 496 cycles (489 with half-rate sources) | bench runs workload, latency |
| power (goal of release 1.2) | at most 34.0 mW at the workload | 24.5 mW, 8.95 mW of it in the SRAMs (47.6 and 31.5 in release 1.1) | sign-off run (goals) |
| cell power (goal) | no more than release 1.1's 16.14 mW | 15.59 mW | sign-off run (goals) |
| cell area (goal) | at most 6,200 um2 (6,274.5 in release 1.1) | 6,106.0 um2 | sign-off run (goals) |
| hold buffers | at most 1,900, at most 300 on scan hops (3,397 and 1,859 in release 1.1) | 892 HB4xp67 hold cells, 116 on scan hops | make hold-classes |
| cells | planned 41,000, at most 1.5 times | 40,663 synthesized, 39,384 logic cells, 42,864 placed cells | sign-off run |
| outline | die at most 17,559.5 um2, 1.6:1 | die 167.616 x 104.760 um (17,559.45 um2), core 165.456 x 102.600 um | sign-off run |
| port budgets and skew | ref_ 578, src_ 400, res_ 356 ps, apb_ 4 ns | met; port-register skew 34.8 ps | sign-off run |
| port drivers | (integration) a driver of its own at every output | 109 of 109 outputs; 22 tie cells, 20 of them each on one constant output | checks/port_isolation.py |
| ready flops | beside their pins (Specification, Timing budgets) | `ref_ready` 1.9 um and `src_ready` 1.7 um from their pins, held on sites | flow/port_flops.py, checks/slice_check.py |
| clock | 60 ps clock-pin slew at TT (ASAP7) | 32.6 ps; skew 65.5 ps; insertion 263.7 ps at SS | sign-off run |
| SLVT share | at most 28% of cells | 0.5% | checks/slvt_share.py |
| slice registers | within 2 um of their sites in the routed database | 0.00 um (2,672 registers and the two ready flops) | checks/slice_check.py |
| routing | M1 to M7 signals, M8 and M9 power | 0 router violations, 222 mm of wire | sign-off run |
| DRC, LVS | no class of error beyond a stock block's | 0 violations; LVS 7 of 7 | sign-off run |
| static IR drop | 2% per rail | 0.44%, one 16 um bump per rail every 50 um | sign-off run |
| bench coverage | 90% of lines and branches | 100% lines, 100% branches | sign-off run |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 | sign-off run |
| hand-off views | read alone, as signed off | SDC slack within 3.8 ps of sign-off (func hold at TT, lower in the views); LEF pins 327 of 327 on their edge and layer | checks in make signoff |
| timing model | (integration) | outputs within 1.1 ps of flat timing with the block's own wire added (at most 2.3 fF); inputs and clock insertion equal | make model-figures |

The SRAM saving rests on the kit's abstract Liberty, which charges 1.345 pJ on every clock edge whatever the
enables are, so a gated cycle saves all of it: 22.5 mW here, with each gate open for 12 to 59% of the workload.
A compiled memory spends most of its energy on each access, and gating it would save much less. The cells'
own saving is 0.55 mW (16.14 to 15.59 mW), from fewer hold cells and a smaller clock tree load. The before and
after figures, macro by macro and by power group, are in runs/power-recovery.rst.

## What is closed and what is open

Closed:
- The specification (doc/specification.rst), the interface (doc/interface.rst), the review table
  (doc/design_review.rst, with the review of the SRAM clock gates) and the integration notes
  (doc/integration.rst).
- The bit-exact Python model (model/) with 51 tests, and the cross-check vectors in tests/cases/.
- The RTL at four lanes with gated SRAM clocks, frozen at commit 59e11fb (runs/rtl-freeze.rst).
- The self-checking bench (tb/), unchanged: 12 runs, all passing on the RTL, the synthesized netlist and the
  routed netlist, with 100% line and branch coverage (runs/bench-gaps.rst). A bound gate check
  (sim/checks/ifs_sram_gate_check.sv) fails any RTL run in which a macro access meets a closed gate, and four
  planted gate faults each fail the bench.
- The flow from synthesis to GDS (`make signoff`): ports isolated at the clock-tree stage, the ready flops
  beside their pins, SRAM gates hung on the register leaf level, the scan chains (8 chains of 633 to 634
  flops) ordered by clock leaf after the tree, hold repaired with the kit's delay cells at release 1.1's
  margins by class, and every sign-off check with the specification's limits; signoff/pending is empty.
- The hand-off views in build/views, all from the release database, with the mode SDCs and the scan chain
  table also in views/ (runs/handoff-views.rst), and the timing model measured against flat timing
  (doc/integration.rst, Timing model).

Open: nothing for release 1.2.

Known weaknesses, also listed in runs/: setup at SS is +3.4 ps where release 1.1 had +15.3 ps, and hold at FF
+5.5 ps where it had +7.4 ps; the clock spread at SS grew from 52 to 66 ps and the port-register skew from 19
to 35 ps; the port inputs lost up to 13.8 ps of hold from global route to extraction against a 12 ps repair
margin (runs/power-recovery.rst); the gate check runs only on the RTL, since the netlists are flat; one mutant
(survivor 27) survives because no port can see it; the shift SDC disables the scan flops' D-pin checks (its
reason stands beside it); the Liberty models leave out each output's own wire (at most 2.3 fF) and the early
clock-to-output, so a top keeps 21 ps (SS) or 11 ps (FF) of hold margin at the receivers, or times the block
flat (doc/integration.rst, Timing model); the IR figure assumes the bump grid above, and the chip grid's own
drop comes on top; only R0 was analysed; no ATPG pattern set exists.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `ifs_pkg` holds LANES and the AV1 kernel tables |
| sim/macros/ | simulation models of the three SRAM macros, with the kit's pin names |
| sim/checks/ | the SRAM gate check, bound into the memory wrappers |
| tb/ | the top-level self-checking bench |
| model/ | the bit-exact Python reference model |
| tests/ | model tests, generated vectors (tests/cases/) and the planted faults that show our own checks failing (tests/faults/) |
| constraints/ | SDC: the flow's (`kalyke_ifs_impl.sdc`, which reads the shared `kalyke_ifs_flow.sdc`), and one per sign-off mode (`func`, `shift`) |
| flow/ | our OpenROAD stages, settings by stage, and Python on OpenDB for floorplan, pins, slices, port flops, scan and the GDS |
| checks/ | our own checks: floorplan and scan targets, shift clocks, four-state, scan shift, slices, SLVT share, port isolation, hand-off SDC, LEF and Liberty |
| views/ | generated hand-off files kept in the repository: the two mode SDCs and the scan chain table |
| signoff/ | the sign-off configuration, the specification's limits and the pending list |
| doc/ | specification, interface, review table, integration notes |
| runs/ | the runs table, a record of each run that decided something, the recorded sign-off figures |

## Building and testing

The tools are the machine's: `signoff` (the project's sign-off command), OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout and Python 3 with pytest. The ASAP7 kit is read from
`$FLOW_HOME/platforms/asap7`; no kit file is copied into the repository.

The test command, which CI runs through .ci/run:

    make ci

It runs `signoff run signoff/kalyke_ifs.toml --only lock,design,bench,coverage,mutants`, the model tests, the
flow through global placement with its checks (unconstrained endpoints, SDC names that match nothing, illegal
macros, unconnected supplies), the scan stitch, `signoff run --early` on the stitched database, and the
floorplan, scan and shift-clock checks. On fresh clones of commits 6a9165d and 7078733 with an empty HOME it
passed in about eight minutes.

`make signoff` builds every stage from a clean checkout to GDS and writes the hand-off views from the release
database. It then runs the whole `signoff run signoff/kalyke_ifs.toml` on build/final and our own checks on
that database and its views, the port isolation check and the timing-model figures among them. Each stage
saves its database under build/ and reruns only when the content of its inputs changes. On this machine it
takes about an hour and a half, about 40 minutes of it in detailed routing. build/ is not part of the
repository.

The hand-off views land in build/views:

| file | contents |
|---|---|
| kalyke_ifs.gds | layout, kit cells merged, the SRAMs as empty cells of their own names |
| kalyke_ifs.lef | abstract with 327 signal pins and the M9 supply straps |
| kalyke_ifs_slow.lib, _typical.lib, _fast.lib | timing model per corner, functional mode |
| kalyke_ifs.v | final netlist with the scan chains |
| kalyke_ifs.spef | the one extraction, for every corner |
| kalyke_ifs_func.sdc, kalyke_ifs_shift.sdc | constraints of each mode, complete in themselves |
| scan_chains.rst | scan-in and scan-out ports, length, clocks and lockup latch of each chain |

`make views-update` copies the generated SDCs and scan table into views/, and the sign-off run checks that the
committed copies equal the ones just built. `make hold-classes` writes the hold-loss table of
runs/hold-classes.rst for the current build, and `make model-figures` measures the Liberty models against flat timing of the views.
