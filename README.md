# Kalyke-IFS

Kalyke-IFS is the AV1 dual-filter interpolation search engine of a transcoder's encoder core. For each 16x16
luma block at a fractional motion vector it filters a 23x24-sample reference window with the AV1 8-tap
kernels, costs five of the nine horizontal and vertical kernel pairs (sum of squared differences plus lambda
times a rate) in a two-stage greedy search, and returns the cheapest pair with its cost and the block's tag.
The block is hardened flat on ASAP7 at 1.125 GHz (889 ps) with four filter lanes and nine SRAM macros, and
ships in eight copies per die.

![Routed layout](runs/img/routed.png)

The routed database of release 1.1 (backend run 9 after the port ECO), drawn by flow/eco.tcl without the
supply mesh. Data flows from the reference SRAMs at the west through the horizontal array, the six
intermediate SRAMs in two columns, the vertical array and the distortion lanes to the result port at the
east; the source register file sits at the north-east corner.

**Status: release 1.1, SIGNOFF PASS for both databases.** Release 1.1 adds a port-isolation ECO to the frozen
release 1.0 database: every output pin has a driver of its own, every constant output a tie cell of its own,
and `scan_en` one buffer at its pin (runs/eco-ports.rst). `make signoff` rebuilds release 1.0's database
exactly, applies the ECO and signs off both: `signoff/kalyke_ifs.toml` the release database and
`signoff/kalyke_ifs_eco.toml` the ECO's, which is the one handed off. signoff/pending is empty.
Release 1.1 is commit 55efbd2. `make signoff` on a fresh clone of it, with its own empty build folder, ended in
`SIGNOFF PASS kalyke_ifs: 30 passed` and `SIGNOFF PASS kalyke_ifs_eco: 32 passed` with every own check passing,
and `signoff run --release` of each configuration on that build passed too (runs/release-1.1.rst). The
figures below come from the working build of the same inputs, whose final and ECO DEFs the release build
reproduced byte for byte. Later commits add only the release record.

| release | commit | record |
|---|---|---|
| 1.0 | 7ec5ce6 | runs/release-1.0.rst |
| 1.1 | 55efbd2 | runs/release-1.1.rst |

## Targets against results

The figures come from the whole sign-off run of the ECO's database (`kalyke_ifs_eco`, RTL frozen at 252f6f3),
recorded in runs/signoff.csv, unless the row says otherwise. SRAM timing and power rest on the kit's
abstract views and are estimates.

| target | specification | result | from |
|---|---|---|---|
| setup at SS 0.63 V 100 C | 889 ps, 5% OCV, 27 ps uncertainty | +15.3 ps (func), +4.78 ns (shift) | sign-off run |
| hold at SS, TT and FF | 8 ps uncertainty | +23.2 / +14.4 / +7.4 ps (func), +8.2 ps at FF (shift) | sign-off run |
| modes | func and shift at 100 MHz | both timed at SS, TT and FF | sign-off run |
| sustained throughput | at most 1840/4 + 20 = 480 cycles a block | 471 cycles | bench run workload |
| result latency | at most 1840/4 + 60 = 520 cycles | 496 cycles (489 with half-rate sources) | bench runs workload, latency |
| cells | planned 41,000, at most 1.5 times | 40,739 synthesized, 39,452 logic cells, 45,519 placed cells with 3,397 hold buffers and the ECO's 32 | sign-off run |
| outline | die at most 17,559.5 um2, 1.6:1 | die 167.616 x 104.760 um (17,559.45 um2), core 165.456 x 102.600 um | sign-off run |
| port budgets and skew | ref_ 578, src_ 400, res_ 356 ps, apb_ 4 ns | met; port-register skew 19.3 ps | sign-off run |
| port drivers | (integration) a driver of its own at every output | 109 of 109 outputs; 22 tie cells, 20 of them each on one constant output | checks/port_isolation.py |
| ECO size | only what the ports need | 32 cells added, 36 nets rerouted, no clock net touched | sign-off run (goals) |
| clock | 60 ps clock-pin slew at TT (ASAP7) | 48.2 ps; skew 49.9 ps; insertion 268.5 ps at SS | sign-off run |
| SLVT share | at most 28% of cells | 0.5% | checks/slvt_share.py |
| slice registers | within 2 um of their sites in the routed database | 0.00 um (2,672 registers) | checks/slice_check.py |
| routing | M1 to M7 signals, M8 and M9 power | 0 router violations, 229 mm of wire | sign-off run |
| DRC, LVS | no class of error beyond a stock block's | 0 violations; LVS 7 of 7 | sign-off run |
| static IR drop | 2% per rail | 0.78%, one 16 um bump per rail every 50 um | sign-off run |
| power | (estimate) | 47.6 mW at the sustained workload, 31.5 mW of it in the SRAMs | sign-off run |
| bench coverage | 90% of lines and branches | 100% lines, 100% branches | sign-off run |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 | sign-off run |
| hand-off views | read alone, as signed off | SDC slack within 0.3 ps of sign-off; LEF pins 327 of 327 on their edge and layer | checks in make signoff |
| timing model | (integration) | outputs within 4.5 ps of flat timing with the block's own wire added (at most 8.8 fF); inputs and clock insertion equal | make model-figures |

## What is closed and what is open

Closed:
- The specification (doc/specification.rst), the interface (doc/interface.rst), the review table
  (doc/design_review.rst) and the integration notes (doc/integration.rst).
- The bit-exact Python model (model/) with 51 tests, and the cross-check vectors in tests/cases/.
- The RTL at four lanes, frozen at commit 252f6f3 (runs/rtl-freeze.rst).
- The self-checking bench (tb/): 12 runs, all passing on the RTL, the synthesized netlist and the routed
  netlist, with 100% line and branch coverage (runs/bench-gaps.rst).
- The flow from synthesis to GDS (`make signoff`), the scan chains (8 chains of 633 to 634 flops), and every
  sign-off check with the specification's limits; signoff/pending is empty.
- Hold repair by path class (runs/hold-classes.rst): 3,397 hold buffers where backend run 7 needed 8,302.
- The port ECO (`make eco`, runs/eco-ports.rst), run by `make signoff` after the final stage and signed off
  whole with its own configuration: 32 cells, 36 nets rerouted in about 8 minutes, 0 router violations, the
  clock nets' wires as they were. It stops on its own if a clock net would be rerouted.
- The hand-off views in build/views, all from the ECO's database, with the mode SDCs and the scan chain table
  also in views/ (runs/handoff-views.rst), and the timing model measured against flat timing
  (doc/integration.rst, Timing model).

Open: nothing for release 1.1.

Known weaknesses, also listed in runs/: one mutant (survivor 27) survives because no port can see it; the shift
SDC disables the scan flops' D-pin checks (its reason stands beside it); the Liberty models still leave out
each output's own wire (at most 8.8 fF, on `ref_ready`) and the early clock-to-output, so a top adds that load
and keeps 24 ps (SS) or 13 ps (FF) of hold margin at the receivers, or times the block flat
(doc/integration.rst, Timing model); `ref_ready`, `src_ready` and `scan_out[7]` are driven from 49 to 83 um
inside the block; the IR figure assumes the bump grid above, and the chip grid's own drop comes on top; only
R0 was analysed; no ATPG pattern set exists.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `ifs_pkg` holds LANES and the AV1 kernel tables |
| sim/macros/ | simulation models of the three SRAM macros, with the kit's pin names |
| tb/ | the top-level self-checking bench |
| model/ | the bit-exact Python reference model |
| tests/ | model tests, generated vectors (tests/cases/) and the planted faults that show our own checks failing (tests/faults/) |
| constraints/ | SDC: the flow's (`kalyke_ifs_impl.sdc`, which reads the shared `kalyke_ifs_flow.sdc`), and one per sign-off mode (`func`, `shift`) |
| flow/ | our OpenROAD stages, settings by stage, and Python on OpenDB for floorplan, pins, slices, scan and the GDS |
| checks/ | our own checks: floorplan and scan targets, shift clocks, four-state, scan shift, slices, SLVT share, port isolation, hand-off SDC, LEF and Liberty |
| views/ | generated hand-off files kept in the repository: the two mode SDCs and the scan chain table |
| signoff/ | the sign-off configurations of the release database and of the ECO's, their shared settings, the specification's limits and the pending list |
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
floorplan, scan and shift-clock checks. On fresh clones of commits 757eaee and 55efbd2 with an empty HOME it
passed in about eight minutes.

`make signoff` builds every stage from a clean checkout to GDS, runs the port ECO on the final database and
writes the hand-off views from the ECO's database. It then runs the whole `signoff run` of both
configurations side by side, `signoff/kalyke_ifs.toml` on build/final and `signoff/kalyke_ifs_eco.toml` on
build/eco, and our own checks on the ECO's database and views, the port isolation check and the timing-model
figures among them. Each stage saves its database under build/ and reruns only when the content of its inputs
changes. On this machine it took an hour and a half for release 1.1, 47 minutes of it in detailed routing and
13 in the ECO. build/ is not part of the repository.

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
runs/hold-classes.rst for the current build. `make eco` runs the port ECO on the final database, and `make
model-figures` measures the Liberty models against flat timing of the views.
