# Kalyke-IFS

Kalyke-IFS is the AV1 dual-filter interpolation search engine of a transcoder's encoder core. For each 16x16
luma block at a fractional motion vector it filters a 23x24-sample reference window with the AV1 8-tap
kernels, costs five of the nine horizontal and vertical kernel pairs (sum of squared differences plus lambda
times a rate) in a two-stage greedy search, and returns the cheapest pair with its cost and the block's tag.
The block is hardened flat on ASAP7 with four filter lanes and nine SRAM macros, ships in eight copies per
die, and is signed off at two speed grades of the core clock on one database: 1.125 GHz (889 ps) and
1.25 GHz (800 ps).

![Routed layout](runs/img/routed.png)

The routed database of release 1.3 (backend run 11), drawn by flow/finish.tcl without the supply mesh. Data
flows from the reference SRAMs at the west through the horizontal array, the six intermediate SRAMs in two
columns, the vertical array and the distortion lanes to the result port at the east; the source register file
sits at the north-east corner.

**Status: release 1.3 (commit 2e5fda2), signed off at both grades.** Release 1.3 adds the 1.25 GHz grade. One
database (backend run 11) is signed off by signoff/kalyke_ifs.toml at 889 ps and by
signoff/kalyke_ifs_1g25.toml at 800 ps, with the same outline, function, bench and cycle counts. A fresh clone
of 2e5fda2, built from an empty folder with `make signoff` and then run with `signoff run --release` for both
configurations, gave (runs/release-1.3.rst):

    SIGNOFF PASS kalyke_ifs: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kalyke_ifs_1g25: 31 passed; not applicable: frozen, antenna, levels

and every own check passed. The time came from the clock tree, which is now balanced by measurement after it
is built, and from five RTL fixes at the causes of the longest paths; setup at SS went from -85.6 ps (release
1.2 timed at 800 ps) to +38.2 ps. One target of release 1.3 is missed: 442 hold cells sit on scan hops where
release 1.2 had 116 and the target is 300 (What is closed and what is open). Releases 1.0 to 1.2 stay
buildable from their commits. Commits after 2e5fda2 add records, the interface's figures and a hold report,
and move the 1.25 GHz lock check of `make ci` into that grade's early run, because at 2e5fda2 it ran alone and
failed where the lock is not beside the checkout (runs/release-1.3.rst); they change no stage of the flow.

| release | commit | record |
|---|---|---|
| 1.0 | 7ec5ce6 | runs/release-1.0.rst |
| 1.1 | 55efbd2 | runs/release-1.1.rst |
| 1.2 | 7078733 | runs/release-1.2.rst |
| 1.3 | 2e5fda2 | runs/release-1.3.rst |

## Targets against results

The figures come from the two recording sign-off runs of backend run 11 (RTL frozen at 603ead2, flow at
commit 2e5fda2), one for each grade, recorded in runs/signoff.csv, unless the row says otherwise. The release
build of 2e5fda2 measured every recorded figure again with the same value. SRAM timing and power rest on the kit's
abstract views and are estimates. The before and after table of every figure is in runs/speed-grade.rst.

| target | specification | 1.125 GHz (889 ps) | 1.25 GHz (800 ps) | from |
|---|---|---|---|---|
| setup at SS 0.63 V 100 C | the grade's period, 5% OCV, 27 ps uncertainty | +82.7 ps (func), +4.75 ns (shift) | +38.2 ps (func), +4.75 ns (shift); -85.6 ps in release 1.2 | sign-off runs |
| hold at SS, TT and FF | 8 ps uncertainty | +10.6 / +10.2 / +5.8 ps (func), +5.9 ps at FF (shift) | the same edges, the same slack | sign-off runs |
| modes | func and shift at 100 MHz | both timed at SS, TT and FF | both timed at SS, TT and FF | sign-off runs |
| sustained throughput | at most 1840/4 + 20 = 480 cycles a block | 471 cycles | 471 cycles | bench run workload |
| result latency | at most 1840/4 + 60 = 520 cycles | 496 cycles | 496 cycles | bench runs workload, latency |
| power (goal) | at most 27.0 mW (889 ps) and 30.0 mW (800 ps) at the workload | 24.8 mW, 8.95 mW of it in the SRAMs | 27.2 mW, 9.79 mW of it in the SRAMs | sign-off runs (goals) |
| cell area (goal) | at most 6,400 um2 | 6,166.3 um2 (6,106.0 in release 1.2) | the same database | sign-off runs (goals) |
| clock spread at SS | at most 52 ps (release 1.3 target) | 42.5 ps (65.5 in release 1.2) | the same tree | sign-off runs |
| port-register skew | at most 20 ps (release 1.3 target; the limit is 5% or 30 ps) | 15.6 ps (34.8 in release 1.2) | the same tree | sign-off runs |
| SLVT share | at most 28% of cells | 2.5% (0.5% in release 1.2); leakage 1.226 mW at TT (1.216) | the same database | checks/slvt_share.py, sign-off runs |
| hold cells | at most 1,900, at most 300 on scan hops | 1,087 hold cells; **442 on scan hops by the hold-class count (missed)**, 233 that delay only scan-in pins | the same database | make hold-classes, flow/hold_scan_cells.py, make hold-sources |
| cells | planned 41,000, at most 1.5 times | 39,852 synthesized, 38,605 logic cells, 43,182 placed cells | the same database | sign-off runs |
| outline | die at most 17,559.5 um2, 1.6:1 | die 167.616 x 104.760 um, core 165.456 x 102.600 um | the same outline | sign-off runs |
| port budgets | ref_ 65%, src_ 45%, res_ and scan_ 40% of the period, apb_ 4 ns | ref_ 578, src_ 400, res_ 356 ps: met | ref_ 520, src_ 360, res_ 320 ps: met | sign-off runs |
| port drivers | (integration) a driver of its own at every output | 109 of 109 outputs | the same database | checks/port_isolation.py |
| ready flops, slices | beside their pins; slice registers within 2 um of their sites | 0.00 um over 2,674 registers and the two ready flops | the same database | checks/slice_check.py |
| clock | 60 ps clock-pin slew at TT (ASAP7) | 37.0 ps; insertion 267.9 ps at SS | the same tree | sign-off runs |
| routing | M1 to M7 signals, M8 and M9 power | 0 router violations, 219 mm of wire | the same database | sign-off runs |
| DRC, LVS | no class of error beyond a stock block's | 0 violations; LVS 7 of 7 | the same database | sign-off runs |
| static IR drop | 2% per rail | 0.46% | 0.51% | sign-off runs |
| bench coverage | 90% of lines and branches | 100% lines, 100% branches | the same RTL | sign-off runs |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off runs |

## What is closed and what is open

Closed:
- The specification (doc/specification.rst), the interface (doc/interface.rst), the review table
  (doc/design_review.rst) and the integration notes (doc/integration.rst, with how a top picks its grade).
- The bit-exact Python model (model/) with 51 tests, and the cross-check vectors in tests/cases/.
- The RTL at four lanes, frozen at commit 603ead2 after five timing fixes that keep every cycle count
  (runs/rtl-freeze.rst).
- The self-checking bench (tb/), unchanged: 12 runs, all passing on the RTL, the synthesized netlist and the
  routed netlist, with 100% line and branch coverage.
- The flow from synthesis to GDS (`make signoff`), working to 800 ps: the tree balanced by measurement after
  it is built (flow/clock_balance.tcl), setup repaired 30 ps past the SDC, hold margins by class from measured
  losses, one repair procedure for the tree and global-route stages, ports isolated, the ready flops beside
  their pins, SRAM gates on the register leaf level, and 8 scan chains of 636 to 637 flops ordered by clock
  leaf with the APB lockup latch.
- Both grades' sign-off configurations, with the specification's limits for each: SIGNOFF PASS for both on
  the release build of 2e5fda2, with the release run (runs/release-1.3.rst).
- The hand-off views in build/views, from the release database, with each grade's mode SDCs and Liberty
  models, each model written in a session with its corner alone; the mode SDCs and the scan chain table are
  also in views/. Both grades' models were measured again against flat timing of the release build
  (doc/integration.rst, Timing model).

Open:
- Hold cells on scan hops: 442 against the target of 300 by the hold-class table, which counts a cell in the
  class of the first pin its chain reaches (116 in release 1.2 by the same count). Cells whose every load is a
  scan-in pin number 233 (108 in release 1.2). `make hold-sources` traced the growth on the global-route
  databases of both releases (runs/speed-grade.rst, Hold): 199 of the port registers' cells, which release 1.2
  also had but only on logic, now also delay the next flop's scan-in pin, and the scan-in-only cells doubled
  (117 to 242, 41 of the new ones behind the result-port registers). A fix needs another database (skid
  registers clocked with their port registers, or chains re-ordered around the registers that need hold
  delay) and was not tried. The total, 1,087, is within its 1,900.

Known weaknesses, also listed in runs/: hold at FF is +5.8 ps (func) and +5.9 ps (shift), as thin as in
release 1.2; the input-port leaves are kept 0 to 20 ps before the mean on purpose, so that port inputs need
one hold cell and not two; the gate check runs only on the RTL, since the netlists are flat; one mutant
(survivor 28, a bit of the holding rate's reset constant) survives because no port can see it; the bench
measures the block interval but does not bound it, so a mutant that slows it by two cycles within the 480 limit
would pass; the shift SDC disables the scan flops' D-pin checks (its reason stands beside it); the Liberty
models leave out each output's own wire and the early clock-to-output (doc/integration.rst, Timing model);
the IR figure assumes the bump grid of the configuration, and the chip grid's own drop comes on top; only R0
was analysed; no ATPG pattern set exists.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `ifs_pkg` holds LANES and the AV1 kernel tables |
| sim/macros/ | simulation models of the three SRAM macros, with the kit's pin names |
| sim/checks/ | the SRAM gate check, bound into the memory wrappers |
| tb/ | the top-level self-checking bench |
| model/ | the bit-exact Python reference model |
| tests/ | model tests, generated vectors (tests/cases/) and the planted faults that show our own checks failing (tests/faults/) |
| constraints/ | SDC: the flow's (`kalyke_ifs_impl.sdc`, which reads the shared `kalyke_ifs_flow.sdc`), and one per sign-off mode (`func`, `shift`) and grade (`1g25_` for 1.25 GHz) |
| flow/ | our OpenROAD stages, settings by stage, and Python on OpenDB for floorplan, pins, slices, port flops, scan and the GDS |
| checks/ | our own checks: floorplan and scan targets, shift clocks, four-state, scan shift, slices, SLVT share, port isolation, hand-off SDC, LEF and Liberty |
| views/ | generated hand-off files kept in the repository: the mode SDCs of both grades and the scan chain table |
| signoff/ | the sign-off configurations of both grades, the specification's limits for each, and the pending list |
| doc/ | specification, interface, review table, integration notes |
| runs/ | the runs table, a record of each run that decided something, the recorded sign-off figures |

## Building and testing

The tools are the machine's: `signoff` (the project's sign-off command), OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout and Python 3 with pytest. The ASAP7 kit is read from
`$FLOW_HOME/platforms/asap7`; no kit file is copied into the repository.

The test command, which CI runs through .ci/run:

    make ci

It runs `signoff run signoff/kalyke_ifs.toml --only lock,design,bench,coverage,mutants`, the model tests, the flow through global placement with its checks
(unconstrained endpoints, SDC names that match nothing, illegal macros, unconnected supplies), the scan
stitch, `signoff run --early` on the stitched database for both configurations (each with its lock check),
and the floorplan, scan and shift-clock checks.

`make signoff` builds every stage from a clean checkout to GDS and writes the hand-off views from the release
database. It then runs the whole `signoff run` of both configurations, signoff/kalyke_ifs.toml (889 ps) and
signoff/kalyke_ifs_1g25.toml (800 ps), on build/final, and our own checks on that database and its views,
for both grades where they differ. Each stage saves its database under build/ and reruns only when the
content of its inputs changes. On this machine it takes about an hour and a quarter: the release 1.3 build
took 76 minutes, 35 of them in detailed routing and 22 in the two sign-off runs. build/ is not part of the repository.

The hand-off views land in build/views:

| file | contents |
|---|---|
| kalyke_ifs.gds | layout, kit cells merged, the SRAMs as empty cells of their own names |
| kalyke_ifs.lef | abstract with 327 signal pins and the M9 supply straps |
| kalyke_ifs_slow.lib, _typical.lib, _fast.lib | timing model per corner, functional mode, 1.125 GHz |
| kalyke_ifs_1g25_slow.lib, _typical.lib, _fast.lib | the same at 1.25 GHz |
| kalyke_ifs.v | final netlist with the scan chains |
| kalyke_ifs.spef | the one extraction, for every corner |
| kalyke_ifs_func.sdc, kalyke_ifs_shift.sdc | constraints of each mode at 1.125 GHz, complete in themselves |
| kalyke_ifs_1g25_func.sdc, kalyke_ifs_1g25_shift.sdc | the same at 1.25 GHz |
| scan_chains.rst | scan-in and scan-out ports, length, clocks and lockup latch of each chain |

`make views-update` copies the generated SDCs and scan table into views/, and each sign-off run checks that
the committed copies equal the ones just built. `make hold-classes` writes the hold-loss table for the
current build, `make hold-sources` sorts the hold cells by the register that launches into them and the pins
that they delay, and `make model-figures` measures the Liberty models of both grades against flat timing of the
views. flow/slack_classes.tcl sorts the setup paths of a database by class, and flow/signoff_table.py writes a
before and after table from the report.json of sign-off runs (runs/speed-grade.rst).
