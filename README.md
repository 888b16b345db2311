# Kalyke-IFS

Kalyke-IFS is the AV1 dual-filter interpolation search engine of a transcoder's encoder core. For each 16x16
luma block at a fractional motion vector it filters a 23x24-sample reference window with the AV1 8-tap
kernels, costs five of the nine horizontal and vertical kernel pairs (sum of squared differences plus lambda
times a rate) in a two-stage greedy search, and returns the cheapest pair with its cost and the block's tag.
The block is hardened flat on ASAP7 at 1.125 GHz (889 ps) with four filter lanes and nine SRAM macros, and
ships in eight copies per die.

![Placed layout](runs/img/placed.png)

The picture is the placed trial database (placement run 7, on the RTL of commit cb7eb43), drawn by flow/image.py: SRAM
macros grey, lane slices red, flops orange, clock gates magenta, buffers green, other logic blue. Data flows
from the reference SRAMs at the west through the horizontal array, the six intermediate SRAMs, the vertical
array and the distortion lanes to the result port at the east.

**Status: not signed off.** The design is placed on its designed floorplan and the bench passes; the clock
tree, routing, GDS and the full sign-off run are open. The table below gives every figure with the commit and
run that made it.

## Targets against results

| target | specification | result | from |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 889 ps, 5% OCV, 27 ps uncertainty | +13.7 ps WNS, placed, estimated parasitics | placement run 7, RTL of cb7eb43 |
| hold at FF | 8 ps uncertainty | -13.8 ps WNS before the clock tree (ideal clocks) | placement run 7 |
| sustained throughput | at most 1840/4 + 20 = 480 cycles a block | 471 cycles | bench run workload, 252f6f3 |
| result latency | at most 1840/4 + 60 = 520 cycles | 496 cycles (489 with half-rate sources) | bench runs workload and latency, 252f6f3 |
| cells | about 50,000 (estimate) | 41,052 at trial synthesis, 41,139 on the frozen RTL | trial synthesis; placement run 7 |
| outline | 1.6:1, 54% starting utilization | die 167.616 x 104.760 um, core 165.456 x 102.600 um, 54.2% | floorplan of placement run 7 |
| SLVT share | at most 28% of cells | 4 cells after placement | placement run 7 |
| slice registers | within 2 um of their sites in the routed database | 0.000 um after placement (routed: open) | placement run 7 |
| static IR drop | 2% per rail | open (needs the routed database) | |
| DRC, LVS, antennas | no class of error beyond a stock block's | open | |
| bench coverage | 90% of lines and branches | 99.2% lines, 96.3% branches | signoff --only coverage, 252f6f3 |

## What is closed and what is open

Closed:
- The specification (doc/specification.rst), the interface (doc/interface.rst), the review table
  (doc/design_review.rst) and integration notes (doc/integration.rst).
- The bit-exact Python model (model/) with 51 tests, and the cross-check vectors in tests/cases/.
- The RTL at four lanes, frozen at commit 252f6f3.
- The self-checking bench (tb/): all 12 runs pass on the RTL and on the synthesized netlist.
- The flow through detailed placement on the designed floorplan at 889 ps.

Open (each stands in signoff/pending or runs/ with its figure):
- Clock tree, routing, GDS, views and the full `signoff run`, and with them DR-8 and the second review's
  case 1 (shift timing at the fast corner, scan shift simulation of all eight chains).
- The locked limit `cells = 100000` states a ceiling three times the planned size (row `limits-cells`).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `ifs_pkg` holds LANES and the AV1 kernel tables |
| sim/macros/ | simulation models of the three SRAM macros, with the kit's pin names |
| tb/ | the top-level self-checking bench |
| model/ | the bit-exact Python reference model |
| tests/ | model tests, generated vectors (tests/cases/) and the planted faults that show our own checks failing (tests/faults/) |
| constraints/ | SDC: the flow's, and one per sign-off mode (`func`, `shift`) |
| flow/ | our OpenROAD stages, settings by stage, and Python on OpenDB for floorplan, pins, slices and scan |
| checks/ | our own checks: floorplan and scan targets, shift clocks, four-state, scan shift, slices, SLVT share |
| signoff/ | the sign-off configuration, the specification's limits and the pending list |
| doc/ | specification, interface, review table, integration notes |
| runs/ | the runs table and a record of each run that decided something |

## Building and testing

The tools are the machine's: `signoff` (the project's sign-off command), OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout and Python 3 with pytest. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through .ci/run:

    make ci

It runs `signoff run signoff/kalyke_ifs.toml --only lock,design,bench,coverage,mutants`, the model tests, the flow through
global placement with its checks (unconstrained endpoints, SDC names that match nothing, illegal macros,
unconnected supplies), the scan stitch, `signoff run --early` on the stitched database, and the floorplan,
scan and shift-clock checks.

Other targets: `make place` (synthesis through detailed placement), `make signoff` (every stage from a clean
checkout to GDS and views, then the full sign-off run and our own checks). Each stage saves its database
under build/ and reruns only when the content of its inputs changes. build/ is not part of the repository.
