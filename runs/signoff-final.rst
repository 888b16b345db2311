Sign-off, routed frozen RTL
===========================

Backend run 6 took the frozen RTL from the clock tree to GDS and views with the fixes that the first whole
sign-off run asked for (signoff-first-pass): the GDS streamed with its LEFs, distinct names for the
scan-enable buffers and their nets, a buffer at every port that met logic directly (199 ports), and clock
leaves split where their registers spread over more than 60 um. Backend runs 4 and 5 tried wire-length limits
on the clock nets first: they cured the slew but raised the spread from 71 to 99 ps and put the src_ port
flops 48 ps late, so they were stopped.

.. list-table::
   :header-rows: 1

   * - clock figure (SS unless noted)
     - backend run 3
     - backend run 4
     - backend run 6
   * - clk insertion, mean
     - 267 ps
     - 297 ps
     - 257 ps
   * - clk spread
     - 71 ps
     - 99 ps
     - 69 ps
   * - worst clock-pin slew at TT
     - 77.5 ps
     - 33 ps
     - 42.2 ps

A whole sign-off run on backend run 6's files then found that the port buffers had moved each output port onto
a new net and left the old net under the port's name:

::

    FAIL  structure  fail loop: 1 combinational loops not listed ... (_36407_)
                     fail drivers: 1 nets with drivers that can fight ...: res_valid
    FAIL  equiv      fail outputs: 1 of 101 outputs differ from the synthesised netlist: res_valid

The finish stage now swaps the two names, so each port's net carries the port's name (flow/finish.tcl). The
geometry did not change. The whole ``make signoff`` then ran at 03:24 to 03:39 UTC on commit 51b02c9's flow:

::

    FAIL  ir     fail drop/VDD: 10.553 % (at most 2), 73.9 mV at u_cost.u_source.u_macro (148.36, 86.064)
                 fail drop/VSS: 15.215 % (at most 2), 107 mV at g_inter[5].u_ram.u_macro (99.728, 12.576)
    FAIL  slack  fail hold/func/FF: -0.001735 ns (at least 0), scan_in[0] to u_fetch.port_beat_q[10]$_DFF_P_/SI;
                 1 of 10755 endpoints miss

Every other check passed: lock, design, bench, coverage (99.75% lines, 99.65% branches), mutants (28 of 30,
20 of 20), gatesim (24 of 24), size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
parasitics, corners, clocks, electrical, sdc, constrained, exceptions, power, drc (0 markers beyond a stock
block's), lvs, goals, faults and record. Our own checks passed too: the floorplan and scan targets, every scan
flop clocked in shift, the four-state run, the scan shift simulation through all 8 chains on the final
netlist, slice displacement (0.000 um) and the SLVT share (0.6%).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS at SS / FF
     - +20.3 ps / +168.8 ps (func); +4.79 ns (shift at SS)
   * - hold WNS at SS / TT / FF
     - -0.4 / +0.8 / -1.7 ps, one endpoint
   * - clock skew / port-register skew
     - 69.3 ps / 21.4 ps
   * - cells
     - 46,100 placed (39,452 logic cells), 6,319 um2, 60.5% utilization
   * - wire
     - 228.1 mm, 411,804 vias, 0 router violations
   * - power (workload run, 12.7 us)
     - 74.6 mW, 58.5 mW of it in the SRAMs (estimate)
   * - IR drop
     - 10.6% VDD, 15.2% VSS

Both misses stand in signoff/pending. The hold endpoint is a port input with a 0 ps minimum delay going
straight into a scan hop; global-route repair left it at +14.9 ps with its 15 ps margin, and the extracted
wire came out faster. One delay buffer fixes it, which the ECO stage (flow/eco.tcl, ``make eco``) does; on
backend run 3's database that stage added 18 hold buffers, but each detailed-routing pass took about 25
minutes here and two passes stopped on DRT-1231 at pins the ECO had not touched, so it has not yet finished
on the block. The IR drop is a weakness of the grid below M9, explained in the Specification's power-grid
section; the grid is not yet changed.

Not run: ``make signoff`` from a clean checkout. The stages above were rebuilt by their content stamps in the
working tree; once, after backend run 3, the stamps' settings hash changed and the existing stamps were
brought up to date by ``make -t`` instead of re-routing.
