Hold repair by path class, and the test controls' bound
=======================================================

Backend run 7 raised the block-wide hold repair margin from 15 to 25 ps because one port input into a scan hop
(``scan_in[0]`` to ``u_fetch.port_beat_q[10]/SI``) lost 17 ps between global route and extraction. That put
8,302 hold buffers into the block, 16% of its placed cells. Backend runs 8 and 9 give each path class the
margin that its measured loss needs, and give ``scan_en`` and ``test_mode`` the bound of the shift mode in the
flow. Run 9 signed off with 3,397 hold buffers.

Loss by path class
------------------

The global-route stage now writes the worst hold path into every endpoint at both corners
(build/route/grt_hold_paths.tsv, by flow/global_route.tcl). ``make hold-classes`` times the final database
with sign-off's own SPEF under the same flow SDC (flow/hold_report.tcl) and compares the two endpoint by
endpoint (flow/hold_loss.py). A class is taken from the worst path's ends: a port input (``scan_en`` and
``test_mode`` apart as test controls), a scan hop whose two flops hang on the same leaf net of the clock tree
or on two, an SRAM input, or any other register input.

Only endpoints that repair had brought near its margin decide how much margin a class needs, so the table gives
those under 35 ps at global route. None is that close at the slow corner. The full table over every endpoint
is in build/hold/hold_classes.md.

.. list-table:: Hold slack lost (ps) at FF between global route and extraction, endpoints under 35 ps at global route, backend run 7
   :header-rows: 1

   * - class
     - endpoints
     - mean loss
     - median
     - 90%
     - 99%
     - largest
     - worst slack after
   * - scan input
     - 6
     - 6.6
     - 3.9
     - 24.0
     - 24.0
     - 24.0
     - 7.1
   * - port input
     - 104
     - -2.6
     - -2.6
     - 0.8
     - 3.1
     - 3.6
     - 26.6
   * - test control
     - 0
     - 
     - 
     - 
     - 
     - 
     - 
   * - scan hop, one leaf
     - 1691
     - 0.6
     - 0.7
     - 1.6
     - 2.8
     - 5.9
     - 23.0
   * - scan hop, two leaves
     - 1574
     - 0.2
     - 0.3
     - 2.1
     - 4.4
     - 7.0
     - 18.8
   * - SRAM input
     - 193
     - 1.7
     - 1.3
     - 5.6
     - 9.2
     - 9.8
     - 18.6
   * - functional
     - 1071
     - -0.6
     - 0.0
     - 2.3
     - 5.1
     - 8.4
     - 21.5


The scan hops, which took most of the buffers, lost at most 7.0 ps, and their worst slack after extraction
was still 18.8 ps. The 24.0 ps loss is one endpoint, the hop of run 7's record. ``scan_in[0]`` enters at the south edge
(x = 84.5 um), and its port buffer drives the chain's first flop at the west edge (x = 1.2 um, y = 30 um),
112 um away. At the fast corner the global-route estimate gave that wire 20.5 fF and 38.1 ps, the extraction
11.6 fF and 19.4 ps, and the input delay's reference pin arrived 8.9 ps earlier once the tree was extracted::

    global route  128.8   38.1  229.6 v u_fetch.port_beat_q[10]$_DFF_P_/SI    slack 28.8
    extracted      66.3   19.4  197.7 v u_fetch.port_beat_q[10]$_DFF_P_/SI    slack  7.1

The next worst port input lost 8.0 ps.

.. list-table:: Hold buffers of backend run 7 by the class of the endpoint that they delay
   :header-rows: 1

   * - class
     - hold buffers
   * - scan input
     - 35
   * - port input
     - 765
   * - test control
     - 0
   * - scan hop, one leaf
     - 1994
   * - scan hop, two leaves
     - 4180
   * - SRAM input
     - 254
   * - functional
     - 199
   * - ahead of a logic gate, not traced to one endpoint
     - 875


Margins
-------

repair_timing takes one hold margin, so the extra margin of a class is given to the repair as hold
uncertainty on the capture clock pins of that class's endpoints, and taken off again after the repair
(flow/hold_margin.tcl, sourced by the clock-tree and global-route stages). A pin's own uncertainty replaces the
clock's, and the script checks on one endpoint that its slack moved by exactly the extra. A capture pin takes
the largest extra of its endpoints.

Backend run 8 repaired 12 ps everywhere, 17 ps at SRAM inputs and 30 ps at every register that a port feeds.
It placed 4,038 hold buffers at the clock tree and 158 at global route, and hold came out at +5.1 ps at FF.
Setup fell to +1.1 ps at SS, on ``ref_data[31]`` into ``u_fetch.port_beat_q[31]``: the 30 ps at the port
registers had put hold buffers on the ``ref_`` inputs, whose 578 ps budget leaves the block the least time.
The data ports lose at most 3.6 ps, and only the scan inputs need the large margin, so backend run 9 keeps
the extra 18 ps for the registers that a ``scan_in`` pin feeds:

- 12 ps everywhere, which covers the data ports (3.6 ps lost), the scan hops (7.0 ps) and other register
  inputs (8.4 ps) with 3.6 ps or more left
- 17 ps at SRAM inputs (9.8 ps lost)
- 30 ps at the first flop of each chain (24.0 ps lost on one)

Run 8's sign-off also failed two constraint checks, because the new bound on the test controls (below) sat in
the flow SDC that the func mode reads too::

    FAIL  exceptions   2 of 3 items passed
            fail paths: 1 of 12 exceptions match no path in any mode: set_max_delay at constraints/kalyke_ifs_flow.sdc:69
    FAIL  sdc          22 of 23 items passed
            fail limits/func: set_max_delay: 10 (at most 0.889)

The test controls
-----------------

The flow SDC timed ``scan_en`` and ``test_mode`` as inputs with 355.6 ps of outside delay in the 889 ps
period, although the func mode holds both at 0 and the shift mode times them at 4 ns of a 10 ns period. Into
the APB registers the crossing bound of 889 ps applied too, since their input delay counts from ``clk``. In run
7's clock-tree stage setup repair started with 386 violating endpoints, nearly all ``scan_en`` into the APB
registers' and clock gates' SE pins, and stopped after 2,000 iterations with 324 left::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -139.700 |   -71147.5 |   -30011.6 |    386 | u_apb_regs.g_rate\[5\].u_cg_rate.u_icg/SE
    final |       0 |     129 |        7 |      1 |     0 |    +0.0% |  -36.834 |   -71044.6 |    -8242.1 |    324 | u_apb_regs.g_rate\[5\].u_cg_rate.u_icg/SE

It resized 129 cells, 63 of them to SLVT, and the scan-enable tree went from the 296 LVT buffers that
flow/fanout_tree.py places (4 on the port, 36 BUFx6f branches, 256 BUFx4f leaves) to 318 buffers with 35 SLVT
ones at global route (flow/fanout_report.tcl). The flow now gives both controls 4 ns of outside delay and a 10 ns
bound (``set_max_delay 10000 -from``), as in the shift mode, and keeps their minimum delay at 0 so that hold
repair still sees the shift paths. From run 9 on the flow reads constraints/kalyke_ifs_impl.sdc, which sets
``test_controls_as_shift`` and sources the shared SDC, and the shared SDC takes that branch only then, so the
func mode keeps its 355.6 ps input delay under case analysis. The reason stands beside the constraint. In a trial with this bound
alone, the scan-enable tree left the clock-tree stage as placed (296 LVT buffers), setup repair there found 13
violating endpoints (all functional) and fixed them with three resizes, and global route needed 188 hold
buffers instead of 294.

Before and after
----------------

Runs 8 and 9 were built in their own build folder from the floorplan of run 7 (same synthesis, floorplan,
grid, scan swap and slices), and each was judged by the whole sign-off. Run 9's sign-off ran from 15:42 to
15:53 UTC and ended in ``SIGNOFF PASS kalyke_ifs: 28 passed``.

.. list-table:: Backend runs 7 to 9, whole sign-off with the corrected limits
   :header-rows: 1

   * - figure
     - run 7
     - run 8
     - run 9
   * - hold buffers (clock tree + global route)
     - 8,302 (8,008 + 294)
     - 4,196 (4,038 + 158)
     - 3,397 (3,196 + 201)
   * - placed cells
     - 50,413
     - 46,279
     - 45,487
   * - cell area (um2)
     - 6,634.1
     - 6,330.1
     - 6,272.3
   * - wire length (um)
     - 243,776
     - 232,913
     - 229,420
   * - power (mW)
     - 48.1
     - 47.7
     - 47.6
   * - setup WNS at SS, func (ps)
     - +15.4
     - +1.1
     - +15.1
   * - hold WNS, func and shift, SS / TT / FF (ps)
     - +8.8 / +9.3 / +7.0
     - +5.1 at FF
     - +23.4 / +14.6 / +7.4 (shift FF +8.0)
   * - scan-enable tree after global route
     - 318 buffers, 35 SLVT
     - database not kept
     - 296, all LVT, as placed
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (sdc, exceptions)
     - SIGNOFF PASS

Power falls less than the cell count, because most of it is in the SRAMs and the clock tree. Run 9 keeps the
same clock tree, slices and outline as run 7.

``make hold-classes`` on run 9 measured the loss again. The losses near the margin were of the same kind but
somewhat larger than in run 7 (11.8 ps on one register input and 11.7 ps at an SRAM input, against 8.4 and
9.8 ps), so the headroom that the margins were planned with is thinner than the 3.6 ps above. Most endpoints
end above their margin, and the worst hold slack after extraction was +7.4 ps at FF. The scan hops within one
leaf needed no buffer at 12 ps. 67 hops between leaves were also within 35 ps at SS, where they lost at most
6.1 ps.

.. list-table:: Hold slack lost (ps) at FF, endpoints under 35 ps at global route, backend run 9
   :header-rows: 1

   * - class
     - endpoints
     - mean loss
     - median
     - 90%
     - 99%
     - largest
     - worst slack after
   * - scan input
     - 0
     - 
     - 
     - 
     - 
     - 
     - 
   * - port input
     - 234
     - 0.7
     - 0.6
     - 2.9
     - 6.9
     - 7.5
     - 9.9
   * - test control
     - 8
     - 2.7
     - 3.8
     - 4.5
     - 4.5
     - 4.5
     - 21.1
   * - scan hop, one leaf
     - 2576
     - 0.5
     - 0.5
     - 1.3
     - 2.7
     - 6.0
     - 13.0
   * - scan hop, two leaves
     - 2076
     - 0.2
     - 0.2
     - 2.2
     - 4.9
     - 9.9
     - 8.0
   * - SRAM input
     - 237
     - 2.3
     - 2.1
     - 6.6
     - 10.1
     - 11.7
     - 10.8
   * - functional
     - 1838
     - 0.0
     - 0.5
     - 3.0
     - 5.7
     - 11.8
     - 7.4

.. list-table:: Hold buffers of backend run 9 by the class of the endpoint that they delay
   :header-rows: 1

   * - class
     - hold buffers
   * - scan input
     - 36
   * - port input
     - 688
   * - scan hop, one leaf
     - 0
   * - scan hop, two leaves
     - 1,859
   * - SRAM input
     - 195
   * - functional
     - 62
   * - ahead of a logic gate, not traced to one endpoint
     - 557

Not done: a placement-aware chain order, which would keep a hop from spanning two leaves and the first flop of
each chain near its ``scan_in`` pin. The hops between leaves now hold most of the hold buffers.
