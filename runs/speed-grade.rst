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
