# Kalyke-IFS

Kalyke-IFS is the AV1 dual-filter interpolation search engine of a transcoder's encoder core. For each 16x16
luma block at a fractional motion vector it filters a 23x24-sample reference window with the AV1 8-tap
kernels, costs five of the nine horizontal and vertical kernel pairs (sum of squared differences plus lambda
times a rate) in a two-stage greedy search, and returns the cheapest pair with its cost and the block's tag.
The block is hardened flat on ASAP7 with four filter lanes and nine SRAM macros, ships in eight copies per
die, and is signed off at two speed grades of the core clock on one database: 1.125 GHz (889 ps) and
1.25 GHz (800 ps).

![Routed layout](runs/img/routed.png)

The routed base of release 1.5 (build 13), drawn by flow/finish.tcl without the supply mesh. Data flows
from the reference SRAMs at the west through the horizontal array, the six intermediate SRAMs in two columns,
the vertical array and the distortion lanes to the result port at the east; the source register file sits at
the north-east corner. Release 1.5 keeps the floorplan and the spare cells of release 1.4; the ECO's 47
rerouted nets are too short to show at this scale.

**Status: release 1.7 (commit fd2ba76, the database of release 1.5, commit 5ee15ad), revision B, signed off at 1.125 GHz and 1.25 GHz on the base and on the ECO.**
Release 1.5 mends the core reset in test mode: the core holds `core_in_reset` until the APB side has
answered it, so a core reset of 3 `clk` cycles is always followed by a resend of the configuration, and the
event toggles clear only once the APB side ignores them, so a reset never sets a sticky bit
(runs/test-mode-reset.rst). The mend is in rtl/, so the base was laid out again from synthesis with the same
floorplan and flow, and revision B is made again as the metal-only ECO on it. Release 1.5 also signs off with
the specification's limits that count each SRAM at 3 mW on top of its Liberty power, in power and in static
IR drop, and with the project's power goals raised by exactly those 27 mW (54.0 mW at 889 ps, 57.0 mW at
800 ps). The ECO's database is the one handed off; the ECO added no cell and rerouted 47 nets. The sign-off
runs of build 13 (runs/release-1.5.rst):

    SIGNOFF PASS kalyke_ifs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS kalyke_ifs_1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kalyke_ifs_eco: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS kalyke_ifs_eco_1g25: 31 passed; not applicable: antenna, levels, record

These were the recording runs, which write runs/signoff.csv. The release runs of 5ee15ad on build 13 gave
SIGNOFF PASS for all four with signoff/pending holding no four-lane row, every recorded figure measured again
and the committed views equal to the built ones. Release 1.6 corrects eleven places in the documents and
release 1.7 two more (when `commit_pending` rises at the start of a core reset, and the block's power
figures, now those of the shipped database's sign-off in the integration notes, Power); neither changes a
stage input, and the release runs of each gave the same four SIGNOFF PASS lines (runs/release-1.6.rst,
runs/release-1.7.rst).
Releases 1.0 to 1.5 stay buildable from their commits.

**Eight-lane derivative kalyke_ifs8: not signed off.** The derivative (eight lanes, revision B, ID 0x4B49_0208,
18 SRAM macros, its own outline) has its RTL frozen at 04fdc3b (runs/ifs8-rtl-freeze.rst) and one routed
first pass with GDS (runs/ifs8-first-pass.rst, flow of b54741f). Its sign-off run reads
`SIGNOFF FAIL kalyke_ifs8: 27 passed; failed: routing, slack, record`, each miss listed in signoff/pending:
setup at SS -7.8 ps on 15 `ref_` inputs, 11 M4 spacing violations where stacked macros abut, and no recorded
figures yet. The test-mode reset mend is in its source too, and its bench passes on it (lanes 8, interval 241,
latency 264); its next layout run is built from that source with the limits that count 3 mW a macro. Release
1.5 is the shipped design.

| figure (kalyke_ifs8, first pass) | goal | result | from |
|---|---|---|---|
| lanes, interval, latency | 8, at most 250, at most 290 cycles | 8, 241, 264 | bench (runs/ifs8-bench.rst) |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% / 100%; 29 of 30, 19 of 20 | bench |
| cells | planned 75,000, at most 1.5 times | 71,931 synthesized, 77,182 routed | trial synthesis, sign-off |
| outline | 1.6:1 at 54% | die 217.728 x 136.080 um (29,628.4 um2), core 215.568 x 133.920 um | runs/ifs8-rtl-freeze.rst |
| setup at SS | 889 ps | +24.5 ps placed, -7.8 ps signed off (15 endpoints) | p2 |
| hold at FF | positive | +8.4 ps (func), +10.8 ps (shift) | p2 sign-off |
| routing | no overflow, no violation | 0 overflow; 11 router violations (M4, abutted macros) | p2 |
| IR drop, power | 2% | 0.50%; 45.0 mW at the workload | p2 sign-off |
| four-lane netlists | unchanged by the derivative's RTL | at 04fdc3b, base and ECO synthesis byte-identical to release 1.4 | runs/ifs8-rtl-freeze.rst |

| release | commit | record |
|---|---|---|
| 1.0 | 7ec5ce6 | runs/release-1.0.rst |
| 1.1 | 55efbd2 | runs/release-1.1.rst |
| 1.2 | 7078733 | runs/release-1.2.rst |
| 1.3 | 2e5fda2 | runs/release-1.3.rst |
| 1.4 | 2ea8f53 | runs/release-1.4.rst (first cut 68a3a3c, signed off at 889 ps only) |
| 1.5 | 5ee15ad | runs/release-1.5.rst |
| 1.6 | a06ee35 | runs/release-1.6.rst (documents only, the database of 1.5) |
| 1.7 | fd2ba76 | runs/release-1.7.rst (documents only, the database of 1.5) |

## Targets against results

The figures come from the recording sign-off runs of build 13 (runs/signoff.csv, runs/index.rst,
runs/release-1.5.rst): the ECO's database, which is handed off, with the base beside it in brackets. SRAM
timing and power rest on the kit's abstract views and the 3 mW a macro of the specification, and are
estimates.

| target | specification | 1.125 GHz (889 ps) | 1.25 GHz (800 ps) | from |
|---|---|---|---|---|
| setup at SS 0.63 V 100 C | the grade's period, 5% OCV, 27 ps uncertainty | +64.4 ps (base +65.2), +4.75 ns (shift) | +33.4 ps (base +33.6); +4.75 ns (shift) | sign-off runs |
| hold at SS, TT and FF | 8 ps uncertainty | +29.5 / +17.9 / +8.3 ps (func), +9.8 ps at FF (shift) (base +29.2 / +17.7 / +8.7) | the same edges, the same slack | sign-off runs |
| modes | func and shift at 100 MHz | both timed at SS, TT and FF | both timed at SS, TT and FF | sign-off runs |
| sustained throughput | at most 1840/4 + 20 = 480 cycles a block | 471 cycles | 471 cycles | bench run workload |
| result latency | at most 1840/4 + 60 = 520 cycles | 496 cycles | 496 cycles | bench runs workload, latency |
| power (goal) | at most 54.0 mW (889 ps) and 57.0 mW (800 ps) at the workload, each SRAM at 3 mW on top of its Liberty power | 52.45 mW (base 52.45), 35.96 mW of it in the SRAMs (27.0 mW the 3 mW a macro) | 54.93 mW (base 54.93) | sign-off runs (goals) |
| cell area (goal) | at most 6,400 um2 | 6,323.2 um2, spares included (base the same) | the same database | sign-off runs (goals) |
| ECO (goals) | no cell added, at most 60 nets rerouted (plan: 48) | 0 cells added, 0 moved or resized, 47 nets rerouted (46 by the stage's edits, 1 after the router found a pin without access) | the same database | sign-off runs (frozen, goals) |
| spares | about 1% of logic cells in gates, at least 40 scan flops, five a chain | 285 gates (1.00% of 28,463), 64 flops, 5 to 23 a chain; the ECO used 18 gates and 4 flops | the same database | flow/spares.py, views/spare_cells.rst |
| clock spread at SS | at most 52 ps (release 1.3 target) | 48.3 ps on the base (flow report of the final stage) | the same tree | flow/report.tcl |
| port-register skew | at most 20 ps (release 1.3 target; the limit is 5%, 44.5 ps and 40.0 ps) | **31.8 ps (base 31.9), over the release 1.3 target** | the same tree | sign-off runs |
| SLVT share | at most 28% of cells | 2.7%; leakage 1.228 mW at TT | the same database | checks/slvt_share.py, sign-off runs |
| hold cells | at most 1,900, at most 300 on scan hops | 1,257 on the base; 353 delay only scan-in pins, over the scan-hop target | the same database | flow/hold_scan_cells.py |
| cells | planned 41,000, at most 1.5 times | 40,003 synthesized (base 40,423), 38,743 logic cells, 44,466 placed cells | the same database | sign-off runs |
| outline | die at most 17,559.5 um2, 1.6:1 | die 167.616 x 104.760 um, core 165.456 x 102.600 um | the same outline | sign-off runs |
| port budgets | ref_ 65%, src_ 45%, res_ and scan_ 40% of the period, apb_ 4 ns | met | met | sign-off runs |
| port drivers | a driver of its own at every output | 109 of 109 outputs, on both databases | the same database | checks/port_isolation.py |
| ready flops, slices | beside their pins; slice registers within 2 um of their sites | 0.00 um on both databases | the same database | checks/slice_check.py |
| clock | 60 ps clock-pin slew at TT (ASAP7) | 37.4 ps; insertion 264.8 ps at SS | the same tree | sign-off runs |
| routing | M1 to M7 signals, M8 and M9 power | 0 router violations, 226 mm of wire | the same database | sign-off runs |
| DRC, LVS | no class of error beyond a stock block's | 0 violations; LVS 7 of 7 | the same database | sign-off runs |
| static IR drop | 2% per rail, each SRAM at 3 mW on top of its Liberty power (estimate) | 0.69% VDD, 0.89% VSS at 52.4 mW | 0.73% VDD, 0.93% VSS at 54.9 mW | sign-off runs |
| bench coverage | 90% of lines and branches | 100% lines, 100% branches (revision B and A) | the same RTL | sign-off runs |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 19 of 20 (revision B and A) | the same | sign-off runs |

## What is closed and what is open

Closed:
- The specification (doc/specification.rst), with revision B and the spare cells; the interface
  (doc/interface.rst), which describes revision B and how revision A differs; the review table
  (doc/design_review.rst, E-1 to E-6 for revision B's plan) and the integration notes (doc/integration.rst,
  with how a top reads the revision).
- The bit-exact Python model (model/) for either revision, with 76 tests, and the cross-check vectors of both
  revisions in tests/cases/.
- The RTL at four lanes, frozen at commit 603ead2 (runs/rtl-freeze.rst) and mended for the core reset in
  test mode in release 1.5 (runs/test-mode-reset.rst), and revision B's RTL and bench changes as patches in
  eco/, which make applies to a copy in build/eco/src. The bench's run short_reset covers 40 test-mode core
  resets of 3 to 10 `clk` cycles, idle and with the event toggles at 1.
- The base with spare cells (flow/spares.py): 19 groups of 15 gates and 64 scan flops on free clocks, five
  or more on every chain, signed off at 889 ps and 800 ps with every own check.
- Hold cells sized down after hold repair on paths with less than 30 ps of setup slack
  (flow/hold_trim.tcl), which closed the 1.25 GHz grade on the base with spare cells.
- The metal-only ECO stage (`make eco`, runs/eco-revision-b.rst): changed logic found against the routed
  base by register name and function, mapped onto spare kinds, placed on the nearest free spares and
  routed; 0 cells added, 47 nets rerouted, 1,042 s on build 13. Where the router finds a pin without an
  access point (DRT-1231), the stage reroutes that pin's net too and routes again; build 13 needed one
  such retry. Its configurations (signoff/kalyke_ifs_eco.toml,
  signoff/kalyke_ifs_eco_1g25.toml) carry a [frozen] table (base layers, pins, pin order, outline, clock
  tree, M8, M9 and V8 unchanged) and the fault that inverts bit 46 in the RTL patch.
- Revision B at 889 ps and 800 ps: the patched bench passes on the patched RTL, the ECO's synthesized netlist and its
  routed netlist; the ECO's netlist is equivalent to the patched RTL; scan shift passes through all 8
  chains of both databases.
- The hand-off views in build/views, from the ECO's database, with the mode SDCs, the scan chain table and
  the spare cell table also in views/.
- Power and static IR drop with each SRAM at 3 mW on top of its Liberty power, the specification's load:
  0.69% on VDD and 0.89% on VSS at 52.4 mW (889 ps), 0.73% and 0.93% at 54.9 mW (800 ps), estimates.

Open:
- kalyke_ifs8 (first pass, commit b54741f's flow): setup at SS -7.8 ps on `ref_` inputs behind two hold
  cells, 11 M4 spacing violations between abutted macros, no recorded figures; its hand-off views are not
  written. One case of the review (a long source block while the other half is under search, DR-16) is not run.
- Port-register skew 31.8 ps against release 1.3's own target of 20 ps (23.2 ps in release 1.4; the limit is
  44.5 ps at 889 ps and 40.0 ps at 800 ps). The latest port register is `u_cost.port_beat_q[60]`, 31.8 ps
  after the mean at SS; the tree stage was not changed.
- Hold cells on scan hops: 353 cells delay only scan-in pins (264 in release 1.4); the hold-class count
  was not rerun on this build and stays over its target of 300 as listed since release 1.3.

Known weaknesses, also listed in runs/: hold at FF is +8.3 ps; the bench checks bit 46 in every result, but
only the framing and vectors runs produce results with it set (about 7); the gate check runs only on the
RTL, since the netlists are flat; four mutants survive, each shown by reasoning, not by proof, to change no
port (runs/test-mode-reset.rst: a bit of the holding rate's reset constant, the hold-off of the resend in a
COMMIT's setup phase, the toggle clear, and the store enable of window beats past the 92nd); the bench measures the block interval but does not bound it; the
shift SDC disables the scan flops' D-pin checks (its reason stands beside it); the Liberty models leave out
each output's own wire and the early clock-to-output (doc/integration.rst, Timing model); the IR figure
assumes the bump grid of the configuration; only R0 was analysed; no ATPG pattern set exists.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `ifs_pkg` holds LANES (the build's `IFS_LANES`, 4 by default) and the AV1 kernel tables |
| rtl/wide/ | the reference and source wrappers of the eight-lane macro set, with the module names of the four-lane ones |
| sim/macros/ | simulation models of the SRAM macros of both macro sets, with the kit's pin names |
| sim/checks/ | the SRAM gate check, bound into the memory wrappers (sim/checks/wide/ for the eight-lane wrappers) |
| tb/ | the top-level self-checking bench (revision A; the DUT and lane count come from defines) |
| eco/ | revision B: the RTL patch and the bench patch, which make applies to copies in build/eco/src and, for the derivative, build/ifs8/src |
| model/ | the bit-exact Python reference model |
| tests/ | model tests, generated vectors (tests/cases/) and the planted faults that show our own checks failing (tests/faults/) |
| constraints/ | SDC: the flow's (`kalyke_ifs_impl.sdc`, which reads the shared `kalyke_ifs_flow.sdc`), and one per sign-off mode (`func`, `shift`) and grade (`1g25_` for 1.25 GHz); the same set for the derivative (`kalyke_ifs8_*`) |
| flow/ | our OpenROAD stages, settings by stage, and Python on OpenDB for floorplan, pins, slices, port flops, spare cells, scan, the ECO and the GDS; flow/ifs8.mk and flow/ifs8/ hold the derivative's settings and its floorplan, pin, grid and slice scripts, flow/derivative.mk its source |
| checks/ | our own checks: floorplan and scan targets, shift clocks, four-state, scan shift, slices, SLVT share, port isolation, hand-off SDC, LEF and Liberty |
| views/ | generated hand-off files kept in the repository: the mode SDCs of both grades, the scan chain table and the spare cell table |
| signoff/ | the sign-off configurations of the base and of the ECO at both grades and of the derivative (kalyke_ifs8), the specification's limits for each, and the pending list |
| doc/ | specification, interface, review table, integration notes |
| runs/ | the runs table, a record of each run that decided something, the recorded sign-off figures |

## Building and testing

The tools are the machine's: `signoff` (the project's sign-off command), OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout and Python 3 with pytest. The ASAP7 kit is read from
`$FLOW_HOME/platforms/asap7`; no kit file is copied into the repository.

The test command, which CI runs through .ci/run:

    make ci

It runs `signoff run signoff/kalyke_ifs.toml --only lock,design,bench,coverage,mutants`, the model tests,
`make eco-src` (the patches in eco/ applied to a copy, which fails where a patch no longer applies) with the
design and bench checks of signoff/kalyke_ifs_eco.toml on the patched RTL, the flow through global
placement with its checks (unconstrained endpoints, SDC names that match nothing, illegal macros,
unconnected supplies), the scan stitch, `signoff run --early` on the stitched database for both grades
(each with its lock check), and the floorplan, scan and shift-clock checks. It then does the same for the
eight-lane derivative: `make ifs8-src`, the lock, design, bench, coverage and mutant checks of
signoff/kalyke_ifs8.toml, its flow through global placement with the CI checks, its stitch, `signoff run
--early` on its stitched database, and its floorplan, scan and shift-clock checks. On fresh clones with an empty HOME, .ci/run passed in
1,655 s on 5ee15ad, in 1,381 s on a06ee35 and in 1,389 s on fd2ba76 (27.6, 23.0 and 23.2 minutes, over the
20-minute aim); one earlier run on a06ee35 failed when the sign-off command could not start one of its bench scripts (runs/release-1.6.rst).

`make signoff` builds every stage from a clean checkout to GDS: the base with spare cells in build/final,
then `make eco`, revision B on the base's routed database, in build/eco. It writes the hand-off views from
the ECO's database, runs the whole `signoff run` of the base (signoff/kalyke_ifs.toml, 889 ps;
signoff/kalyke_ifs_1g25.toml, 800 ps) and of the ECO (signoff/kalyke_ifs_eco.toml and
signoff/kalyke_ifs_eco_1g25.toml), two at a time, and our own checks on both databases and the views. Each
stage saves its database under build/ and reruns only when the content of its inputs changes. On this
machine the base takes about an hour and a half, the ECO ten minutes and each pair of sign-off runs about
half an hour. build/ is not part of the repository. `make eco-paths` reports the ECO's new paths at both
grades.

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
| spare_cells.rst | the spare cells by kind and region, and those that revision B uses |

The eight-lane derivative builds in build/ifs8 from its own source, a copy of rtl/, tb/, sim/ and the test
cases with the revision B patches applied (`make ifs8-src`). `make ifs8-STAGE` builds it through any stage
(synth, floorplan, pdn, scan, slices, gpl, spares, stitch, place, cts, grt, route, final, gds) with
flow/ifs8.mk read after flow/settings.mk, and `make ifs8-signoff` builds it to GDS and runs
`signoff run signoff/kalyke_ifs8.toml`, whose faults check also runs our own checks on the clean build. On
this machine that takes about an hour and a half at eight threads. `make signoff` builds and signs off the
four-lane design alone, as in release 1.4.

`make views-update` copies the generated SDCs, scan table and spare table into views/, and each sign-off run checks that
the committed copies equal the ones just built. `make hold-classes` writes the hold-loss table for the
current build, `make hold-sources` sorts the hold cells by the register that launches into them and the pins
that they delay, and `make model-figures` measures the Liberty models of both grades against flat timing of the
views. flow/slack_classes.tcl sorts the setup paths of a database by class, and flow/signoff_table.py writes a
before and after table from the report.json of sign-off runs (runs/speed-grade.rst).
