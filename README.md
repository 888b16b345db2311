# Kalyke-IFS

Kalyke-IFS is the AV1 dual-filter interpolation search engine of a transcoder's encoder core. For each 16x16
luma block at a fractional motion vector it filters a 23x24-sample reference window with the AV1 8-tap
kernels, costs five of the nine horizontal and vertical kernel pairs (sum of squared differences plus lambda
times a rate) in a two-stage greedy search, and returns the cheapest pair with its cost and the block's tag.
The block is hardened flat on ASAP7 at 1.125 GHz (889 ps) with four filter lanes and nine SRAM macros, and
ships in eight copies per die.

![Routed layout](runs/img/routed.png)

The routed database of the frozen RTL (backend run 7), drawn by flow/finish.tcl without the supply mesh.
Data flows from the reference SRAMs at the west through the horizontal array, the six intermediate SRAMs in
two columns, the vertical array and the distortion lanes to the result port at the east; the source register
file sits at the north-east corner.

**Status: SIGNOFF PASS.** The whole sign-off run on the routed database of backend run 7 (flow of commit
7f7b011, RTL frozen at 252f6f3), rebuilt from synthesis on a new machine and judged with the corrected limits,
ended in `SIGNOFF PASS kalyke_ifs: 29 passed` (13:31 to 13:40 UTC, recorded in runs/signoff.csv;
runs/signoff-limits.rst). The figures below come from that run unless the row says otherwise. signoff/pending
is empty.

## Targets against results

| target | specification | result | from |
|---|---|---|---|
| setup at SS 0.63 V 100 C | 889 ps, 5% OCV, 27 ps uncertainty | +15.4 ps (func), +4.78 ns (shift) | sign-off run |
| hold at SS, TT and FF | 8 ps uncertainty | +7.0 ps at FF, +8.8 ps at SS (func and shift) | sign-off run |
| modes | func and shift at 100 MHz | both timed at SS, TT and FF | sign-off run |
| sustained throughput | at most 1840/4 + 20 = 480 cycles a block | 471 cycles | bench run workload |
| result latency | at most 1840/4 + 60 = 520 cycles | 496 cycles (489 with half-rate sources) | bench runs workload, latency |
| cells | planned 41,000, at most 1.5 times | 40,739 synthesized, 39,452 logic cells and 50,413 placed cells routed | sign-off run |
| outline | die at most 17,559.5 um2, 1.6:1 | die 167.616 x 104.760 um (17,559.45 um2), core 165.456 x 102.600 um | sign-off run |
| port budgets and skew | ref_ 578, src_ 400, res_ 356 ps, apb_ 4 ns | met; port-register skew 17.7 ps | sign-off run |
| clock | 60 ps clock-pin slew at TT (ASAP7) | 44.0 ps; skew 60.3 ps; insertion 265 ps at SS | sign-off run |
| SLVT share | at most 28% of cells | 0.5% | backend run 7, checks/slvt_share.py |
| slice registers | within 2 um of their sites in the routed database | 0.00 um (2,672 registers) | backend run 7, checks/slice_check.py |
| routing | M1 to M7 signals, M8 and M9 power | 0 router violations, 244 mm of wire | sign-off run |
| DRC, LVS | no class of error beyond a stock block's | 0 violations; LVS 7 of 7 | sign-off run |
| static IR drop | 2% per rail | VDD 0.79%, VSS 0.77%, one 16 um bump per rail every 50 um | sign-off run |
| power | (estimate) | 48.1 mW, of which 31.5 mW in the SRAMs (their Liberty, an estimate) | sign-off run |
| bench coverage | 90% of lines and branches | 100% lines, 100% branches | sign-off run |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 | sign-off run |

## What is closed and what is open

Closed:
- The specification (doc/specification.rst), the interface (doc/interface.rst), the review table
  (doc/design_review.rst) and the integration notes (doc/integration.rst).
- The bit-exact Python model (model/) with 51 tests, and the cross-check vectors in tests/cases/.
- The RTL at four lanes, frozen at commit 252f6f3 (runs/rtl-freeze.rst).
- The self-checking bench (tb/): 12 runs, all passing on the RTL, the synthesized netlist and the routed
  netlist, from three random starts and from all ones.
- The flow from synthesis to GDS and views (`make signoff`), the scan chains (8 chains of 633 to 634 flops),
  and every sign-off check: timing in both modes at every corner, IR drop, DRC, LVS, equivalence, crossings,
  clocks, electrical rules and the port budgets. Our own checks in `make signoff` pass on the same files.

Open:
- The ECO stage (`make eco`, flow/eco.tcl) routes every signal net again, and no sign-off run was made on its
  output (runs/power-grid.rst).

Known weaknesses, also listed in runs/: one mutant survives because no port can see it (runs/bench-gaps.rst);
the flow SDC times `scan_en` and `test_mode` against the core clock, which costs repair effort in the flow only;
the 25 ps hold margin put 8,302 hold buffers into the block, most of them on scan hops; the shift SDC disables
the scan flops' D-pin checks (its reason stands beside it); the SRAM timing and power views are abstract, so
every figure that involves them is an estimate; the IR figure assumes the bump grid above, and the chip grid's
own drop comes on top.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `ifs_pkg` holds LANES and the AV1 kernel tables |
| sim/macros/ | simulation models of the three SRAM macros, with the kit's pin names |
| tb/ | the top-level self-checking bench |
| model/ | the bit-exact Python reference model |
| tests/ | model tests, generated vectors (tests/cases/) and the planted faults that show our own checks failing (tests/faults/) |
| constraints/ | SDC: the flow's, and one per sign-off mode (`func`, `shift`) |
| flow/ | our OpenROAD stages, settings by stage, and Python on OpenDB for floorplan, pins, slices, scan and the GDS |
| checks/ | our own checks: floorplan and scan targets, shift clocks, four-state, scan shift, slices, SLVT share |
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
floorplan, scan and shift-clock checks. On a fresh clone of commit 7f7b011 with an empty HOME it passed in
about seven minutes.

`make signoff` builds every stage from a clean checkout to GDS and the hand-off views (build/views: GDS, LEF,
Liberty per corner, netlist, SPEF, SDC), then runs the whole `signoff run signoff/kalyke_ifs.toml` and our own
checks. Each stage saves its database under build/ and reruns only when the content of its inputs changes.
`make eco` runs the post-route ECO stage on the final database. build/ is not part of the repository.
