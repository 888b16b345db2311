First full pass of kalyke_ifs8
==============================

Build p2 of the derivative (RTL of 04fdc3b, frozen; flow of commit b54741f) ran from the trial netlist to GDS
with ``make ifs8-signoff``: placement, the clock tree with 8 chains of 993 to 994 flops (5 to 27 spare flops a
chain after reordering by leaf), global route, detailed route capped at ten iterations on 14 threads, fill
and GDS, then ``signoff run signoff/kalyke_ifs8.toml -j 8`` in both modes.

.. image:: img/ifs8-routed.png

The routed derivative (build/ifs8/final/kalyke_ifs8.png, drawn by flow/finish.tcl without the supply mesh).

.. code-block:: text

   SIGNOFF FAIL kalyke_ifs8 (not signed off): 27 passed; failed: routing, slack, record; not applicable: frozen, antenna, rebuilt, levels
   fail setup/func/SS: -0.007766 ns (at least 0), ref_desc[12] to u_fetch.port_beat_q[72]$_DFF_P_/D; 15 of 17290 endpoints miss
   fail rules/Metal_Spacing/M4: 11 in .../routing/violations.txt
   PASS  faults       13 of 13 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed

Each miss stands in signoff/pending with its figure. The faults check ran every own check of the
configuration on the clean build (floorplan and scan check, macro pin sides, shift clocks, four-state, port
isolation, scan shift through all 8 chains, slices, SLVT share) and saw each fail on its planted fault.

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - tree stage
     - global route
     - sign-off
   * - setup WNS at SS (ps)
     - +24.5
     - +3.1
     - +3.1
     - -7.8 (15 endpoints, TNS -47.9)
   * - hold WNS at FF (ps)
     - -9.9 (before repair)
     - +13.4
     - +14.0
     - +8.4 (func), +10.8 (shift)
   * - overflow
     -
     -
     - 0
     - 11 router violations
   * - cells, cell area
     - 72,949, 10,243.3 um2
     -
     -
     - 77,182, 10,919.0 um2
   * - clock spread at SS
     -
     - 50.7 ps
     -
     - 56.4 ps; insertion 326.9 ps
   * - power, IR drop
     -
     -
     -
     - 45.0 mW at the workload, 0.50%

Setup at SS in shift is +4.69 ns. The bench figures are those of the RTL (interval 241, latency 264), and
gatesim ran all 12 runs on the synthesized and the routed netlist.

What failed
-----------

Setup. The 15 failing endpoints are ``ref_`` inputs into ``u_fetch.port_beat_q``. Each path holds two
HB4xp67 hold cells (about 160 ps at SS), and the port register's clock arrives at 311.7 ps, 40 ps before the
reference leaf at 352.1 ps that the port budgets follow. This is the case that release 1.4 met at 800 ps
and closed by sizing hold cells down (flow/hold_trim.tcl), which here trimmed 20 of 40 cells at the tree stage.
The port registers need a later leaf or one hold cell, a closure step.

Routing. The detailed route stopped after ten iterations with 11 violations, the same 11 that a first route
without a cap had held from its ninth to its twelfth iteration. Every one is an M4 spacing between the wire
on ``rdata[0]`` or ``rdata[64]`` of a macro, its lowest pin, and the M4 obstruction of the macro abutted below
it in a stack (seven in the intermediate columns, four in the reference stack). flow/ifs8/macros.py abuts
macros within a group of three, so the stacks need a gap on the M4 track grid before the closure run.

Record. runs/signoff.csv holds no figures of kalyke_ifs8 yet, so the record check fails. The figures are
recorded on the closed database.

Not run: the hand-off views of the derivative, and the hold-class and hold-source reports.
