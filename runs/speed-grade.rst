Speed grade 1.25 GHz
====================

The encoder core is also binned at 1.25 GHz (800 ps at SS 0.63 V 100 C). Release 1.3 signs off one database at
both grades: signoff/kalyke_ifs.toml at 889 ps and signoff/kalyke_ifs_1g25.toml at 800 ps, with the same
outline, function, bench and cycle counts. The second configuration includes the locked 800 ps limits, and its
mode SDCs (constraints/kalyke_ifs_1g25_func.sdc and _shift.sdc) name the grade before they read the shared
ones, which keep the ports' budgets at the same shares of the period (``ref_`` 65%, ``src_`` 45%, ``res_`` and
the scan ports 40%) and bound the crossings and resets by one core period. Scan shift stays at 100 MHz. The
flow works to 800 ps from synthesis on, so the one database closes both.

Release 1.2 at 800 ps
---------------------

The release 1.2 database (backend run 10), timed at 800 ps by signoff/kalyke_ifs_1g25.toml with ``--only
timing,power``, misses setup at SS by 85.6 ps on 234 of 10,901 endpoints, with 5.85 ns in all. Hold is
unchanged (+5.5 ps at FF), since the edges do not move. flow/slack_classes.tcl on sign-off's SS extraction
puts the failing endpoints in classes:

.. code-block:: text

   setup at the slow corner: WNS -85.6 ps, TNS -5850.0 ps, 234 failing endpoints

   class                                    endpoints   WNS (ps)   TNS (ps)
   register to register, u_hfilter                 65      -85.6    -1338.3
   register to register, u_vfilter                 98      -73.4    -2737.0
   register to register, u_cost                    54      -61.4    -1357.8
   register to register, top                        1      -47.6      -47.6
   clock-gate enable                                2      -34.4      -53.6
   register to register, u_fetch                   12      -27.3     -289.4
   register to register, u_ctrl                     2      -14.1      -26.4

No SRAM input or output and no port path fails. The worst paths, with the launch and capture clock arrival at
the register pins (late and early) and the split of the data path:

.. code-block:: text

   -85.6  u_fetch.read_pending_q/QN -> u_hfilter.row_samples_q[195]/D
          launch 289.1, capture 232.5, cells 666.3, wires 101.6
   -73.4  inter_rd_addr[4]/QN -> u_vfilter.coef_lookup_q[14]/D
          launch 301.5, capture 225.8, cells 711.2, wires 36.5
   -67.3  u_vfilter.g_lane[1].u_lane.coef_q[20]/QN -> u_vfilter.g_lane[1].u_lane.product_q[91]/D
          launch 296.2, capture 234.1, cells 727.4, wires 31.6
   -61.4  u_cost.rate_sel_q[5]/QN -> u_cost.rate_low_q[20]/D
          launch 300.4, capture 226.6, cells 714.5, wires 18.2
   -58.5  u_hfilter.group_q[0]/QN -> u_hfilter.g_lane[1].u_lane.sample_q[63]/D
          launch 295.1, capture 218.4, cells 728.5, wires 16.6
   -47.6  u_ctrl.seq_slot_q/QN -> cfg_allow/D
          launch 294.4, capture 268.7, cells 779.0, wires 20.9
   -34.4  inter_rd_addr[4]/QN -> u_vfilter.u_cg_start.u_icg/ENA
          launch 301.5, capture 146.1, cells 590.7, wires 12.4

Two causes stand out. Every worst path launches 40 to 75 ps after it captures: the launching registers are
free-running and hang behind the tree builder's chain of four delay buffers (``delaybuf_17`` to ``_20``, 458
registers, mean 297.8 ps late arrival at SS), while the capturing ones sit behind clock gates whose branches the
builder's latency balance left 20 to 40 ps earlier. The clock spread at SS is 65.5 ps, and most of it is this
offset between groups. The second cause is in the logic: ``read_pending_q`` reaches its 60-bit select through
six buffers in series (about 500 ps of the 768), the vertical array's ready passes a row and group compare
(about 260 ps) on its way to the coefficient lookup and the start gate, and one group count selects every
lane's samples.

The drop from +10.1 ps (first build of backend run 10) to +3.4 ps (its rebuild) is on the same path in both
builds, ``read_pending_q`` to ``row_samples_q[195]``, and both have the same spread (64.3 and 65.5 ps) and
port-register skew (33.1 and 34.8 ps). Between the two builds the clock-tree stage moved one flop from a branch
net to a leaf, and repair then buffered the select's net differently. The thin margin belongs to that path and
its launch clock, so the fixes below go to both and not to the 6.7 ps between the builds.

Clock tree
----------

The tree is still built by the tree builder from the floorplan, one tree for ``clk`` from its south pin with
the RTL's gates as sinks, and its gated branches built below them. Its latency balance sizes the delay-buffer
chains from its own wire model and before the flow splits the wide leaves, moves branch registers and hangs
the SRAM gates, so the groups come out tens of picoseconds apart. flow/clock_balance.tcl now measures the
result and corrects it, at the slow corner on placement parasitics, in two steps:

- Groups. Registers are grouped by the nearest gate or delay buffer above them. The group farthest from the
  clock's mean gets one delay buffer fewer (a chain loses one, a gate behind a shared delay buffer moves to
  that buffer's input) or one more (a BUFx12 in front of its gate), until every group is within 60% of a
  delay buffer (17 ps) of the mean. On the release 1.3 tree this took 27 rounds, removed or bypassed 8 delay
  buffers and added 13, starting from a spread of 69.3 ps with ``u_cost.u_cg_store`` 35.1 ps early.
- Leaves. Within a group the leaves still differ by up to 30 ps. A leaf more than 10 ps early gets a BUFx12
  in front of it (21.6 ps) when that leaves it at most 5 ps past the mean. A leaf that captures data inputs
  gets a BUFx2 (15.5 ps) only beyond 18 ps early, and only while it stays before the mean.

The second rule comes from a failed trial. In the first build of the 1.3 flow every leaf was brought to the
mean, and the port registers with it. A port input's hold check then needs about 40 ps of delay at FF (its
minimum input delay is 0 at the mean, less OCV, hold time, uncertainty and the 18 ps repair margin), and hold
repair met that with two HB4xp67 on many inputs, 173 ps of the 280 ps that an input has at SS. That build
failed setup on ``ref_data`` inputs by 16.6 ps at the tree stage and 22.7 ps at global route, and was stopped
there. Keeping the input leaves before the mean is the one place where the tree is skewed on purpose; the
report that shows the path is that build's (``ref_data[18]`` to ``u_fetch.port_beat_q[18]``, two hold cells,
-16.6 ps). No other useful skew is used.

Trials at 800 ps, at the tree stage after repair (placement parasitics) and after global-route repair:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - trial
     - spread at SS (ps)
     - setup at the tree (ps)
     - setup at global route (ps)
     - hold cells at the tree
   * - release 1.2 RTL, 800 ps flow, no balance
     - 81.6
     - -8.4
     - not run
     - 180
   * - release 1.2 RTL, group balance
     - 52.4
     - +11.7
     - +12.1
     - 659
   * - release 1.3 RTL, groups and every leaf to the mean
     - 42.5
     - -16.6
     - -22.7
     - 306
   * - release 1.3 RTL, input leaves kept early
     - 39.2
     - +12.3
     - +3.3
     - 1,032
   * - as above, setup repaired 30 ps past the SDC
     - 39.2
     - +21.2
     - +25.6
     - 1,032

In the fourth trial global-route repair reached its 15 ps margin and the hold cells, legalisation and
rerouting after it took 11.8 ps back, about what the 889 ps flow lost from the tree to extraction. The setup
margin of both repairs is therefore 30 ps. The second trial was also routed and extracted with the release
1.2 RTL: +8.5 ps at SS and +7.1 ps of hold at FF in the flow's own final report.

RTL
---

The logic causes were fixed in the RTL, cycle for cycle the same at every port (runs/rtl-freeze.rst, Release
1.3): the read select duplicated at its fanout stem in five kept copies, the vertical array's ready, near-end
and last-read flags registered a cycle early, one sample select under four copies of the group count in the
horizontal array with a registered pass token, an equality compare for the tag match, and a skid data select
on the count alone. None adds a cycle: the bench still measures 471 cycles a block and 496 of latency against
the limits of 480 and 520. The multiply paths were left to the cell mix.

Floorplan
---------

The outline, the macros, the pins and the slice grid stay as in release 1.2. After the clock and RTL fixes no
failing or near-failing path at 800 ps crosses between macro columns or reaches a pin (the classes below), so
nothing in the data flow called for a move.

Result
------

Backend run 11 is the flow above on the release 1.3 RTL (commit 2e5fda2). Its two recording sign-off runs
(signoff/kalyke_ifs.toml and signoff/kalyke_ifs_1g25.toml with ``--record``) passed 28 checks each. The one
failure in each was the planted-fault check of the hand-off SDC, whose clean run compares the views with
runs/signoff.csv while that same run was writing the file. The release build runs it against the record, and
there it passed in both configurations (14 of 14 and 2 of 2 fault entries, runs/release-1.3.rst). Slack by path class at 800 ps, worst endpoint of each class within 150 ps, release 1.2's database
against run 11's, both from flow/slack_classes.tcl on sign-off's SS extraction:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - class
     - release 1.2, endpoints
     - release 1.2, worst (ps)
     - release 1.3, endpoints
     - release 1.3, worst (ps)
   * - register to register, u_hfilter
     - 655
     - -85.6
     - 293
     - +43.4
   * - register to register, u_vfilter
     - 458
     - -73.4
     - 393
     - +38.2
   * - register to register, u_cost
     - 143
     - -61.4
     - 117
     - +41.5
   * - register to register, top
     - 37
     - -47.6
     - 30
     - +49.9
   * - clock-gate enable
     - 9
     - -34.4
     - 3
     - +65.4
   * - register to register, u_fetch
     - 55
     - -27.3
     - 0
     - above 150
   * - register to register, u_ctrl
     - 16
     - -14.1
     - 10
     - +69.5
   * - port in
     - 94
     - +53.5
     - 86
     - +51.7
   * - SRAM output
     - 13
     - +78.6
     - 12
     - +96.6
   * - port out
     - 1
     - +126.4
     - 1
     - +116.4
   * - SRAM input
     - 3
     - +143.4
     - 10
     - +119.1

The limiting paths are now the multiplies inside the lanes:

.. code-block:: text

   38.2  u_vfilter.g_lane[1].u_lane.line_q[35]/QN -> u_vfilter.g_lane[1].u_lane.product_q[66]/D
         launch 283.4, capture 241.9, cells 669.3, wires 10.3
   41.5  cfg_lambda[1]/QN -> u_cost.rate_low_q[21]/D
         launch 308.7, capture 243.2, cells 632.6, wires 17.6
   43.4  u_hfilter.g_lane[2].u_lane.sample_q[32]/QN -> u_hfilter.g_lane[2].u_lane.product_q[88]/D
         launch 293.5, capture 253.4, cells 665.2, wires 11.6

The launch and capture arrivals still differ by 40 to 65 ps on these paths, but the derates alone (late 1.05
against early 0.95 on about 270 ps of insertion) account for 27 ps of that.

Cell mix
--------

LVT stays the base flavour, and timing repair swaps to SLVT where a path needs it. Run 11 has 2.5% SLVT cells
(checks/slvt_share.py, limit 28%) where release 1.2 had 0.5%. The repair at the tree swapped 88 cells and the
repair at global route 384. Leakage at TT went from 1.216 to 1.226 mW, since the swapped cells are few and
small.

Hold
----

Hold is repaired at the tree and at global route with the kit's HB cells, 14 ps past the SDC's uncertainty,
18 ps at port inputs, 19 ps at SRAM inputs and 30 ps at the first flop of each chain. These margins are
release 1.2's largest losses from global route to extraction among paths within 35 ps of the uncertainty,
plus 4 ps. ``make hold-classes`` on run 11 measured the losses again (endpoints under 35 ps at global route,
fast corner):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - class
     - endpoints
     - largest loss (ps)
     - margin (ps)
     - worst hold after (ps)
     - hold cells
   * - port input
     - 114
     - 15.7
     - 18
     - +5.9
     - 153
   * - SRAM input
     - 116
     - 9.7
     - 19
     - +14.8
     - 92
   * - functional
     - 1,310
     - 7.7
     - 14
     - +9.1
     - 8
   * - scan hop, one leaf
     - 4,043
     - 5.8
     - 14
     - +13.4
     - 248
   * - scan hop, two leaves
     - 345
     - 14.2
     - 14
     - +5.9
     - 194
   * - scan input
     - 0
     - 
     - 30
     - +33.8
     - 16
   * - test control
     - 3
     - 6.7
     - 14
     - +27.2
     - 0

376 more hold cells are unmatched, because their chain reaches the input of a gate rather than an endpoint.
In all there are 1,087 hold cells, within the target of 1,900. The table counts a cell in the class of the
first pin that its chain reaches, as release 1.2's record did, and by that count 442 sit on scan hops, where
the target is 300 and release 1.2 had 116. The count is coarse: a cell on a net that feeds a scan-in pin and a
functional pin is counted as a scan hop when the scan-in pin comes first. Counted by the cells whose every
load is a scan-in pin, run 11 has 233 and release 1.2 had 108 (flow/hold_scan_cells.py on both final
databases). A trial at the tree stage that repaired the scan-in checks of class-margin registers at the base
margin only moved the scan-in-only cells from 216 to 200, so the class margins are not the cause.

Where the hold cells come from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make hold-sources`` (flow/hold_sources.tcl) follows each hold cell back, through hold cells, buffers and
inverters, to the cell that drives it, and forward to the pins that it delays, and gives the clock arrival of
the launching and capturing registers. It was run on the global-route databases of release 1.2 (a fresh clone
of 7078733, rebuilt to global route on this machine) and of run 11 (the release build of 2e5fda2), both at FF
on placement estimates with the func SDC (``HOLD_SOURCES_SPEF`` empty):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - hold cells at global route, by what they delay
     - release 1.2
     - run 11
   * - all
     - 892
     - 1,080
   * - loads include a scan-in pin
     - 133
     - 458
   * - scan-in pins alone
     - 117
     - 242
   * - scan-in and logic pins
     - 13
     - 211
   * - SRAM pins alone
     - 267
     - 219
   * - logic alone (input ports' first cells, register data pins, gates)
     - 487
     - 398
   * - SRAM pins with scan-in or logic pins
     - 8
     - 10

Three groups make the difference:

- The port registers' nets. ``u_fetch.port_beat_q`` carries 81 cells in release 1.2 and 99 in run 11,
  ``u_apb_regs.rate`` 88 and 108, ``u_cost.port_beat_q`` 6 and 52. In release 1.2 nearly all of them delayed
  logic alone; in run 11, 199 of them also delay the next flop's scan-in pin, since that hop needed hold delay
  as well when repair ran, and repair put one cell ahead of both loads. The table charges all of them to scan
  hops. ``u_fetch.port_beat_q`` sits on an input leaf, which the balance keeps before the mean: its registers
  are clocked at 152.2 ps at FF and the skid registers that capture from them at 164.2 ps (release 1.2: 162.0
  and 160.7 ps), and the worst of those paths keep +16.7 ps after their cells.
- The horizontal array's stage registers (``row_full``, 180 flops that feed ``row_samples_q`` without logic):
  0 cells in release 1.2, 110 in run 11, all on logic. In release 1.2 these registers were clocked 18.8 ps
  after their captures (162.3 against 143.5 ps at FF), which left those direct paths mostly 22 to 34 ps of hold
  slack. The balance brought both to the mean (152.7 and 155.0 ps), and the paths then needed cells.
  This is hold that the unbalanced tree gave by chance, and the balance took it back.
- Scan-in-only cells: 117 to 242. The largest new group is the result-port registers (``res_data``, 41 cells,
  none in release 1.2); the rest are spread over many registers, none with more than 12. The base
  margin that these hops are repaired to went from 12 ps (release 1.2) to 14 ps (release 1.3's margins from
  measured losses).

On run 11's final database with sign-off's FF extraction the counts are the same. It has 1,080 HB4xp67 cells;
the hold-class table's 1,087 also takes in 7 cells that hold repair inserted and setup repair then resized to
BUFx4. Of the 242 scan-in-only cells, 16 sit behind the ``scan_in`` ports; flow/hold_scan_cells.py counts 233,
since it stops at the first cell that is not a hold cell, where this report follows buffers and inverters too.
There the port registers of ``u_fetch`` are clocked at 147.8 ps and their skid registers at 161.6 ps, and the
worst of those paths keeps +13.6 ps of hold. The 199 scan-in pins that sit behind cells which also delay logic
keep +17.5 ps of hold at the least, +52.1 ps at the median and +89.6 ps at the most, where one HB4xp67 gives
28 to 71 ps at FF (32.8 ps at the median over the 1,080 cells, read on the same extraction): the median hop
would keep its 14 ps margin without its cell, which is there for the logic load, and the least would not.

Excerpt of ``make hold-sources`` on the release build of 2e5fda2 (final database, sign-off's FF extraction):

::

    hold cells 1080, clk registers' mean clock arrival at FF 153.1 ps
    hold cells whose loads include a scan-in pin 458, of them with scan-in pins alone 242
    driver class                 loads            hold cells
    input port                   logic            157
    input port                   scan-in          16
    logic                        SRAM             6
    logic                        logic            9
    register, input leaf         logic            15
    register, input leaf         logic + scan-in  48
    register, input leaf         scan-in          6
    register, other leaf         SRAM             213
    register, other leaf         SRAM + logic     5
    register, other leaf         SRAM + scan-in   5
    register, other leaf         logic            217
    register, other leaf         logic + scan-in  163
    register, other leaf         scan-in          220
    hold cell delay at FF over 1080 cells: 28.0 (least), 32.8 (median), 71.1 ps (most)
    scan-in pins behind hold cells that also delay logic: 199, hold slack at FF +17.5 (least), +52.1 (median), +89.6 ps (most)
    scan hops behind scan-in-only hold cells: leaves, hops, capture clock less launch clock (least, median, most, ps)
    one leaf     62    -0.6   +0.0   +1.0
    two leaves   163   -17.0  +0.6   +21.1

The scan hops behind scan-in-only cells are not, as a rule, hops from an earlier leaf to a later one: between
two leaves the capture clock leads the launch clock by +0.6 ps at the median (-17.0 to +21.1 ps), and within
one leaf by nothing. Ordering each chain's leaves by clock arrival would therefore remove only the part of them
with a positive lead; the rest need their cells at about zero skew, against the 14 ps base margin.

So the scan-hop count grew for two reasons that have no common fix: the functional cells of the port
registers now also sit ahead of a scan-in pin, and the scan-in-only cells doubled. Fixing either would mean
another database: clocking the skid registers with their port registers, giving the stage registers their
old lag back on purpose (useful skew on a path that a report shows), or re-ordering the chains around the
registers that need hold delay. None of these was tried, and the target of 300 stays open.

Port inputs lost up to 15.7 ps against their 18 ps margin and kept +5.9 ps.

Power at both periods
---------------------

Power is taken at the workload, each grade at its own period (the bench's ``+period_ns=0.8`` for 800 ps). At
889 ps run 11 draws 24.83 mW where release 1.2 drew 24.55 mW. The balance buffers add 0.12 mW of clock power,
the hold cells and the sized and swapped cells 0.30 mW of combinational power, and the sequential power falls
0.14 mW. At 800 ps it draws 27.23 mW (release 1.2's database: 26.94 mW). Both are within the goals of
27.0 and 30.0 mW, and the cell area of 6,166.3 um2 within 6,400 (release 1.2: 6,106.0). The extra 60 um2 are
the balance buffers, the hold cells and repair's sizing, less the 72 um2 that the RTL fixes saved in synthesis.

Before and after
----------------

Generated by flow/signoff_table.py from the report.json of each sign-off run: release 1.2's whole run, release
1.2's database timed at 800 ps (``--only timing,power``, other figures from its whole run), and the two
recording runs of backend run 11.

.. list-table:: Sign-off figures before and after
   :header-rows: 1

   * - figure
     - release 1.2, 889 ps
     - release 1.2, 800 ps
     - release 1.3, 889 ps
     - release 1.3, 800 ps
   * - clock period (ps)
     - 889
     - 800
     - 889
     - 800
   * - setup, func, SS (ps)
     - +3.4
     - -85.6
     - +82.7
     - +38.2
   * - setup, func, TT (ps)
     - +143.9
     - +112.9
     - +139.0
     - +108.0
   * - setup, func, FF (ps)
     - +176.9
     - +145.9
     - +169.4
     - +138.4
   * - setup, shift, SS (ps)
     - +4739.5
     - +4739.5
     - +4745.9
     - +4745.9
   * - hold, func, SS (ps)
     - +24.7
     - +24.7
     - +10.6
     - +10.6
   * - hold, func, TT (ps)
     - +18.2
     - +18.2
     - +10.2
     - +10.2
   * - hold, func, FF (ps)
     - +5.5
     - +5.5
     - +5.8
     - +5.8
   * - hold, shift, SS (ps)
     - +30.8
     - +30.8
     - +22.3
     - +22.3
   * - hold, shift, TT (ps)
     - +19.3
     - +19.3
     - +12.6
     - +12.6
   * - hold, shift, FF (ps)
     - +5.5
     - +5.5
     - +5.9
     - +5.9
   * - clock spread (ps)
     - 65.5
     - 65.5
     - 42.5
     - 42.5
   * - port-register skew (ps)
     - 34.8
     - 34.8
     - 15.6
     - 15.6
   * - clock insertion delay (ps)
     - 263.7
     - 263.7
     - 267.9
     - 267.9
   * - clock-pin slew at TT (ps)
     - 32.6
     - 32.6
     - 37.0
     - 37.0
   * - power at the workload (mW)
     - 24.55
     - 26.94
     - 24.83
     - 27.23
   * - clock power (mW)
     - 4.65
     - 5.15
     - 4.77
     - 5.28
   * - sequential power (mW)
     - 4.99
     - 5.44
     - 4.85
     - 5.30
   * - combinational power (mW)
     - 5.96
     - 6.56
     - 6.26
     - 6.87
   * - SRAM power (mW)
     - 8.95
     - 9.78
     - 8.95
     - 9.79
   * - leakage power (mW)
     - 1.216
     - 1.216
     - 1.226
     - 1.226
   * - cells, synthesized
     - 40,663
     - 40,663
     - 39,852
     - 39,852
   * - cells, placed
     - 42,864
     - 42,864
     - 43,182
     - 43,182
   * - cell area (um2)
     - 6,106.0
     - 6,106.0
     - 6,166.3
     - 6,166.3
   * - wire length (um)
     - 222,254
     - 222,254
     - 219,211
     - 219,211
   * - static IR drop (%)
     - 0.44
     - 0.44
     - 0.46
     - 0.51
   * - block interval (cycles)
     - 471
     - 471
     - 471
     - 471
   * - result latency (cycles)
     - 496
     - 496
     - 496
     - 496
   * - SLVT share (checks/slvt_share.py)
     - 0.5%
     - 0.5%
     - 2.5%
     - 2.5%
   * - hold cells (make hold-classes)
     - 892
     - 892
     - 1,087
     - 1,087
   * - hold cells on scan hops
     - 116
     - 116
     - 442
     - 442

What failed or was not checked
------------------------------

- The first build of the 1.3 flow (every leaf at the mean) failed port inputs at the tree and at global
  route and was stopped before detailed routing; its cause and fix are under Clock tree.
- 442 hold cells on scan hops against the target of 300 stay open (Hold).
- Hold at FF is +5.8 ps (func) and +5.9 ps (shift), as thin as release 1.2's +5.5 ps.
- The port-input leaves are clocked 0 to 20 ps before the mean on purpose; the port-register skew of 15.6 ps
  includes them.
- The trace of release 1.2's drop from +10.1 to +3.4 ps rests on the two sign-off reports and the flow's logs.
  The first build's database was not kept, so its buffering of the select net was not compared cell by cell.
- The power figures come from a zero-delay simulation of the workload, without glitches, and the SRAMs'
  power from their abstract Liberty, as before.
