Hand-off views
==============

Since release 1.1 every view comes from the port ECO's database, and the Liberty figures of that database are
in the eco-ports record. This record keeps the views of backend run 7 as they were first checked.

The views of backend run 7 (``make views``) did not stand alone. The two mode SDCs were copies of the committed
ones, so they sourced the sign-off command's helper (``/opt/signoff/sdc.tcl``) for the port delays and, in the
functional mode, the flow SDC by its path. The one extraction was handed over three times under corner names.
Nothing checked the LEF, the Liberty or the scan chains against the routed block.

All figures below come from the routed block of backend run 7 as rebuilt on 12:37 to 13:31 UTC, and its sign-off
run of 13:31 to 13:40 UTC (``build/signoff/report.json``). The new view rules were not run in the main build
folder. Their commands were run by hand into a scratch folder on the same ``build/final`` files, and the
generated SDCs and scan table were copied from there into ``views/``. The LEF and the three Liberty models that
came out equal the ones in ``build/views`` byte for byte, apart from the new comment at the head of each model.

SDC
---

``flow/handoff_sdc.tcl`` sources a mode's committed SDC on the routed database at SS, TT and FF, with every SDC
command and object query wrapped, and writes what was set in the order and under the comments of the committed
files. Port delays name their reference pin, and the loop over the scan ports becomes one line for each port.
The register nearest the mean clock arrival at all three corners is ``u_cost.acc_q[24]`` for ``clk`` and
``u_apb_regs.lambda[1]`` for ``pclk``. The sign-off run, which times one corner a session, picks another
register at each corner (``u_cost.acc_q[15]``, ``acc_q[18]`` and ``u_ctrl.fifo1_q[20]`` at SS, TT and FF). The
Interface page now says why the delays are written this way.

``checks/views_sdc.py`` reads the hand-off netlist, the kit's Liberty and the three SRAM views, the SDC and the
SPEF in a fresh ``sta`` session for each mode and corner. Every session read its SDC and SPEF without a warning,
``check_setup`` reported nothing, and every loaded net was annotated (549 drivers without parasitics are the 20
unread inputs and cell outputs with no load). The worst slacks agree with the sign-off run within 0.3 ps:

.. list-table:: Worst slack (ps), hand-off views in ``sta`` against the sign-off run
   :header-rows: 1

   * - mode, corner
     - setup, views
     - setup, sign-off
     - hold, views
     - hold, sign-off
   * - func SS
     - +15.1
     - +15.4
     - +8.9
     - +8.8
   * - func TT
     - +93.8
     - +94.1
     - +9.5
     - +9.3
   * - func FF
     - +138.2
     - +138.1
     - +6.9
     - +7.0
   * - shift SS
     - +4780.8
     - +4780.8
     - +8.9
     - +8.8
   * - shift TT
     - +4832.7
     - +4832.7
     - +9.5
     - +9.3
   * - shift FF
     - +4860.3
     - +4860.3
     - +6.9
     - +7.0

The limit is 2% of the mode's period (17.8 ps in func, 200 ps in shift). With ``tests/faults/handoff_delay_wrong.py``
planted (the ``ref_`` input delay raised from 578 to 878 ps in the functional SDC) the check failed::

    FAIL func SS setup wns: -284.9 ps here, +15.4 ps in the sign-off run (difference -300.2, limit 17.8 ps)
    FAIL views sdc: 3 failed

It also takes ``--reference runs/signoff.csv``, where it compares the worst setup and hold over all sessions
with the recorded figures, because a fault run of the sign-off command starts before the run's own report
exists. It passed on the clean views and failed on the planted delay that way too.

SPEF
----

The three SPEFs that the sign-off run extracted (``parasitics/SS.spef``, ``TT.spef``, ``FF.spef``) are equal
byte for byte, and equal to the flow's ``build/final/kalyke_ifs.spef`` but for the ``*DATE`` line. The views now
hold one ``kalyke_ifs.spef`` with a comment line that says it serves every corner. OpenRCX could extract
several corners in one pass (``define_process_corner -ext_model_index N``, ``extract_parasitics -corner_cnt``)
if the rules file held a model for each, but the kit's ``rcx_patterns.rules`` holds one (``DensityModel 0``).
Rules for a slow and a fast metal stack would have to be fitted with a field solver to process figures that the
kit does not give, and scaling the one set with ``adjust_rc`` would put made-up factors into the parasitics.

Liberty
-------

``checks/liberty_ports.py`` times the flat block in ``sta`` at each corner with the functional hand-off SDC, and
turns every port's timing into the arcs of a model seen from the clock pin: an input's setup (period less its
latest allowed arrival) and hold (earliest allowed arrival), an output's latest and earliest clock-to-output,
and the clock trees' latest and earliest insertion at the registers. It then reads the same arcs from
``kalyke_ifs_CORNER.lib``, the outputs at the SDC's 5 fF. It fails when a port has an arc on one side only,
or the model has an arc of a kind that it does not read. On the clean views it passed at all three corners. With ``tests/faults/liberty_arc_dropped.py`` planted in the slow
model it failed::

    FAIL slow ref_valid: setup only in the flat timing

With ``--nominal`` it drops the uncertainty, the derates and the input drivers from the flat session. Models
written with and without those constraints are the same file, so write_timing_model leaves them out. Nominal
flat timing then equals the model to 0.05 ps on every input arc and on both clock trees. The table gives model
less flat, over the bits of each group (negative: the model is earlier or asks for less).

.. list-table:: Model less flat timing (ps), SS and FF
   :header-rows: 1

   * - arc
     - sign-off conditions, SS
     - sign-off conditions, FF
     - nominal, SS
     - nominal, FF
   * - ``ref_``, ``src_``, ``res_ready``, ``scan_in`` setup
     - -41.1 to -23.1
     - -37.5 to -29.9
     - 0
     - 0
   * - same, hold
     - -53.5 to -40.6
     - -29.6 to -23.8
     - 0
     - 0
   * - ``apb_`` inputs, setup / hold
     - -58.6 to -26.4 / -47.3 to -39.1
     - -46.1 to -29.3 / -27.3 to -22.8
     - 0
     - 0
   * - ``clk`` insertion, latest / earliest
     - -41.3 / -15.4
     - -20.3 / -3.9
     - 0
     - 0
   * - outputs with a driver of their own, latest
     - -82.0 to -44.0
     - -39.9 to -21.2
     - -32.6 to -0.4
     - -16.5 to -0.3
   * - same, earliest
     - -16.6 to +18.0
     - -5.7 to +14.7
     - -10.9 to +21.4
     - -7.2 to +11.6
   * - ``apb_prdata`` 16, 19, 22, 24, 25, 27, 30 and ``res_data`` 29, 30, 31, 47, latest
     - -128.9 to -127.9
     - -61.1 to -59.4
     - -82.7 to -79.3
     - -39.0 to -36.3
   * - ``rst_n`` setup
     - -252.9
     - -162.7
     - -247.3
     - -159.8
   * - ``presetn`` setup
     - -9292
     - -9225
     - -9287
     - -9223

Under the sign-off conditions the input and clock differences are the 27 and 8 ps of uncertainty, the 5%
derates, and the BUFx4 that the SDC puts on the ``clk`` pin (about 25 ps of insertion at SS). Those belong to the
top. What remains in the nominal columns is the model's own:

- An output's table is indexed by the capacitance of its whole net, so the part inside the block is lost. Read
  at the net's total as the flat timing sees it, the table gives the flat figure within 2 ps: ``ref_ready`` has
  8.7 fF of its own wire (389.7 ps at 5 fF, 412.1 ps at 13.7 fF, 414.3 ps flat at SS). The seven
  ``apb_prdata`` bits are one net in the netlist (``assign`` statements), driven by one INVx2, so each carries
  the other six ports' 30 fF, and the four ``res_data`` bits likewise. The model is early by up to 83 ps at SS.
- Each output has one table, the late one, so the earliest clock-to-output at the top is up to 21 ps (SS) and
  12 ps (FF) later than the block's own, which is optimistic for hold on ``res_data`` and ``scan_out``.
- The 889 ps bounds on ``rst_n`` and ``presetn`` (``set_max_delay -ignore_clock_latency``) become setup arcs
  against ``clk`` and ``pclk``. ``presetn`` is then held to the 10 ns ``pclk`` period instead of 889 ps.

flow/views.tcl now writes these points, the shift mode and the SRAM estimates at the head of each model. The
models were not changed otherwise.

LEF
---

``checks/lef_check.py`` compares the abstract with the routed database and the Interface page's port table::

    PASS size: 167.616 x 104.760 um
    PASS origin: die corner at (0, 0) um
    PASS signal pins: 327 pins, each on its edge and layer, at its routed position
    INFO pins per edge: west 91 on M4, north 67 on M5, east 66 on M4, south 103 on M5
    PASS supply pins: VDD on 27 M9 straps
    PASS supply pins: VSS on 28 M9 straps
    PASS obstructions: M1, M2, M3, M4, M5, M6, M7, M8, M9 covered over the outline

The abstract also obstructs the four threshold-voltage implant layers over the outline. With
``tests/faults/lef_pin_layer.py`` planted (``ref_ready`` moved to M5) it failed::

    FAIL signal pins: 1 of 327 pins wrong, such as ref_ready on M5 at the west edge, not M4 at the west edge, ...

Scan chains
-----------

``flow/scan_table.py`` traced all 8 chains in the hand-off netlist, from ``scan_in`` through the hold buffers on
every hop to ``scan_out``, in the stitch order of ``build/stitch/chains.tsv``, and wrote ``views/scan_chains.rst``:
chains 0 to 5 hold 634 flops and 6 and 7 hold 633, and chain 3 carries the 295 ``pclk`` flops behind the lockup
latch. With the broken link of ``tests/faults/scan_link_broken.py`` in a copy of the netlist it stopped at chain
0, hop 2.

Backend run 9
-------------

Backend run 9 became the hand-off, so ``make views`` and ``make views-update`` were run on its routed block and
the committed SDCs and scan table were written again (16:00 UTC). Its whole sign-off run, with the three
``[[rebuilt]]`` entries and the three new ``[[fault]]`` entries in the configuration, ended in
``SIGNOFF PASS kalyke_ifs: 30 passed`` (15:54 to 16:04 UTC), with ``rebuilt 3 of 3`` and ``faults 9 of 9``. The
view checks then passed on the same files::

    PASS func SS setup wns: +15.1 ps here, +15.1 ps in the sign-off run (difference +0.0, limit 17.8 ps)
    PASS func FF hold wns: +7.4 ps here, +7.4 ps in the sign-off run (difference +0.0, limit 17.8 ps)
    PASS views sdc: 0 failed
    PASS signal pins: 327 pins, each on its edge and layer, at its routed position
    PASS liberty ports: 0 failed

Every mode and corner agreed within 0.1 ps. The port differences of run 9 (build/checks/liberty_ports) follow
the pattern above: under sign-off conditions the shared-driver outputs are up to 128.9 ps early at SS, and
the earliest clock-to-output at the top is up to 19.1 ps (``scan_out``) and 13.0 ps (``res_data``) later than
the block's own at SS.

What was not run
----------------

The Liberty comparison was not run on the shift mode, which the models do not cover, and checks only that
every arc is present and read, not that its value lies within a tolerance.
