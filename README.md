# Kalyke-IFS

Kalyke-IFS is the AV1 dual-filter interpolation search engine of a transcoder's encoder core. For each 16x16
luma block at a fractional motion vector it filters a 23x24-sample reference window with the AV1 8-tap
kernels, costs five of the nine horizontal and vertical kernel pairs (sum of squared differences plus lambda
times a rate) in a two-stage greedy search, and returns the cheapest pair with its cost and the block's tag.
The block is hardened flat on ASAP7 at 1.125 GHz (889 ps) with four filter lanes and nine SRAM macros, and
ships in eight copies per die.

![Routed layout](runs/img/routed.png)

The routed database of the frozen RTL (backend run 6), drawn by flow/finish.tcl without the supply mesh.
Data flows from the reference SRAMs at the west through the horizontal array, the six intermediate SRAMs in
two columns, the vertical array and the distortion lanes to the result port at the east; the source register
file sits at the north-east corner.

**Status: not signed off.** The whole `make signoff` run of 03:24 UTC on the routed database ended in SIGNOFF
FAIL on two checks, each now listed in signoff/pending with its figure: one hold endpoint 1.7 ps short at the
fast corner, and static IR drop far above 2%. The pending list also carries two places where the locked limits
misstate the specification (the cell ceiling and the SRAM power). Every other check passes, DRC, LVS and
equivalence included. The figures below come from that run (runs/signoff-final.rst, runs/signoff.csv) on the
flow of commit 51b02c9, with the RTL frozen at 252f6f3, unless the row says otherwise.

## Targets against results

| target | specification | result | from |
|---|---|---|---|
| setup at SS 0.63 V 100 C | 889 ps, 5% OCV, 27 ps uncertainty | +20.3 ps (func), +4.79 ns (shift) | sign-off run |
| hold at SS, TT and FF | 8 ps uncertainty | -1.7 ps at FF, -0.4 ps at SS, one endpoint (scan_in[0]); open | sign-off run |
| modes | func and shift at 100 MHz | both timed at SS, TT and FF | sign-off run |
| sustained throughput | at most 1840/4 + 20 = 480 cycles a block | 471 cycles | bench run workload |
| result latency | at most 1840/4 + 60 = 520 cycles | 496 cycles (489 with half-rate sources) | bench runs workload, latency |
| cells | about 50,000 (estimate) | 40,739 synthesized, 39,452 logic cells routed | sign-off run |
| outline | 1.6:1, 54% starting utilization | die 167.616 x 104.760 um, core 165.456 x 102.600 um, 54.0% | runs/rtl-freeze |
| port budgets and skew | ref_ 578, src_ 400, res_ 356 ps, apb_ 4 ns | met; port-register skew 21.4 ps | sign-off run |
| clock | 60 ps clock-pin slew at TT (ASAP7) | 42.2 ps; skew 69.3 ps; insertion 257 ps at SS | sign-off run |
| SLVT share | at most 28% of cells | 0.6% | backend run 6, checks/slvt_share.py |
| slice registers | within 2 um of their sites in the routed database | 0.000 um (2,672 registers) | backend run 6, checks/slice_check.py |
| routing | M1 to M7 signals, M8 and M9 power | 0 router violations, 228 mm of wire | sign-off run |
| DRC, LVS | no class of error beyond a stock block's | 0 violations; LVS 7 of 7 | sign-off run |
| static IR drop | 2% per rail, 3 mW per SRAM | VDD 10.6%, VSS 15.2% with one bump per rail every 50 um; open | sign-off run |
| power | (estimate) | 74.6 mW, of which 58.5 mW in the SRAMs | sign-off run |
| bench coverage | 90% of lines and branches | 99.75% lines, 99.65% branches | sign-off run |
| mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 20 of 20 | sign-off run |

## What is closed and what is open

Closed:
- The specification (doc/specification.rst), the interface (doc/interface.rst), the review table
  (doc/design_review.rst) and the integration notes (doc/integration.rst).
- The bit-exact Python model (model/) with 51 tests, and the cross-check vectors in tests/cases/.
- The RTL at four lanes, frozen at commit 252f6f3 (runs/rtl-freeze.rst).
- The self-checking bench (tb/): 12 runs, all passing on the RTL, the synthesized netlist and the routed
  netlist, from three random starts and from all ones.
- The flow from synthesis to GDS and views (`make signoff`), the scan chains (8 chains of 633 to 634 flops),
  DRC, LVS, equivalence, crossings, clocks, electrical rules and the port budgets.

Open (each in signoff/pending, with its figure and cause):
- Hold at one scan input, 1.7 ps at FF. The scripted ECO stage (`make eco`, flow/eco.tcl) adds hold buffers
  on the routed database; it has not yet run to the end on the block, because each detailed-routing pass of
  the ECO takes about 25 minutes here and stopped twice on DRT-1231 (runs/signoff-final.rst).
- Static IR drop. The grid below M9 is too weak for 4.3 W/mm2: even fed over all of its M9 pins it drops 3.1%
  on VDD and 3.2% on VSS. signoff also counts each SRAM at its Liberty power plus the locked 3 mW, 6.5 mW each
  in all, where the specification counts 3 mW. The next pass needs denser and wider M5 and M6 straps.
- The locked limit `cells = 100000` states a ceiling three times the planned size (row `limits-cells`), and
  the locked `[power.macro_mw]` adds 3 mW to each SRAM's Liberty power where the specification counts 3 mW in
  all (row `limits-macro-power`).
- `make signoff` has run end to end in the working tree, each stage rebuilt by its content stamp, but not yet
  from a clean checkout.

Known weaknesses, also listed in runs/: two mutants survive because they change nothing at the ports; the flow
SDC times `scan_en` and `test_mode` against the core clock, which costs repair effort in the flow only; the
shift SDC disables the scan flops' D-pin checks (its reason stands beside it); the ready and valid output
flops also clear on the reset synchronizer's output one edge before the edge distribution flops; the SRAM
timing and power views are abstract, so every figure that involves them is an estimate.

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
floorplan, scan and shift-clock checks. On a fresh clone of commit f570a84 with an empty HOME it passed in
about nine minutes.

`make signoff` builds every stage from a clean checkout to GDS and the hand-off views (build/views: GDS, LEF,
Liberty per corner, netlist, SPEF, SDC), then runs the whole `signoff run signoff/kalyke_ifs.toml` and our own
checks. Each stage saves its database under build/ and reruns only when the content of its inputs changes.
`make eco` runs the post-route ECO stage on the final database. build/ is not part of the repository.
