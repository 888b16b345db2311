Port ECO: a driver of its own at every output
=============================================

Release 1.0 left 31 outputs without a driver of their own. Synthesis had merged equal outputs into one net,
the tree stage's port buffering skipped nets with several ports, and the tie cell of the constant outputs also
tied pins of the reference SRAMs:

.. list-table:: Shared output nets in the release database
   :header-rows: 1

   * - ports
     - driver
     - other loads
     - wire
   * - ``apb_prdata`` 16, 19, 22, 24, 25, 27, 30
     - INVx2
     - the other six ports
     - 16 um
   * - ``res_data`` 29, 30, 31, 47
     - INVx1
     - the other three ports
     - 5 um
   * - ``apb_prdata`` 17, 18, 20, 21, 23, 26, 28, 29, 31 and ``res_data`` 36 to 46
     - one TIELOx1
     - the other 19 ports, ``wd_in[63:60]`` and ``addr_in[7]`` of both reference SRAMs
     - 358 um

Each of these outputs carried the load of the others, so its Liberty arc read other ports' 30 fF as the top's
load and was up to 82 ps early at SS. The block is frozen, so the fix is an ECO on the release database
(``make eco``, flow/eco.tcl), which ``make signoff`` now runs after the final stage.

What the ECO does
-----------------

Every output whose net reaches another port or another cell pin moves to a net of its own named after the
port. A logic output gets a BUFx4 fed from the old net, and a constant output gets a TIELOx1 of its own. The old
tie cell keeps the ten SRAM pins. BUFx4 is the specification's port driver. Into the 5 fF port load at SS it
takes 41 ps and gives a 24 ps edge, against 39 ps and 36 ps for a BUFx2, and the ``res_`` paths through these
buffers keep 382 ps of setup slack either way.

The inputs were listed by class from the release database (flow/port_report.py, ``build/eco/ports_before.txt``):

.. list-table:: Inputs in the release database
   :header-rows: 1

   * - class
     - ports
     - cells on the pin's net
     - routed wire
     - decision
   * - ``ref_``
     - 90
     - one BUFx2 each (4 unread bits have none)
     - up to 12.5 um
     - unchanged
   * - ``src_``
     - 66
     - one BUFx2 each
     - 7.5 to 27.8 um
     - unchanged
   * - ``res_ready``
     - 1
     - one BUFx2
     - 1.6 um
     - unchanged
   * - ``apb_``
     - 47
     - one BUFx2, BUFx4 or INVx1 each (16 unread bits have none)
     - up to 14.6 um
     - unchanged
   * - ``scan_in``
     - 8
     - one BUFx2 each
     - 2.1 to 2.7 um
     - unchanged
   * - ``scan_en``, ``test_mode``
     - 2
     - four BUFx6f tree branches for ``scan_en``, one BUFx2 for ``test_mode``
     - 205 um and 2.0 um
     - ``scan_en`` buffered
   * - ``clk``, ``pclk``
     - 2
     - two BUFx24 each (tree root and delay buffer)
     - 59.3 and 46.7 um
     - unchanged
   * - ``rst_n``, ``presetn``
     - 2
     - one BUFx4 each
     - 1.1 to 2.0 um
     - unchanged

Every data input already ends at one cell, within 28 um, so a second buffer at the pin would only add its
delay (about 20 ps at SS) to the ``ref_`` and ``src_`` budgets. ``scan_en`` reached four tree branches over
205 um, so it gets a BUFx6f, the tree's branch buffer, at its pin. It switches only in the shift mode at 10 ns,
and is held at 0 in the functional mode, so the delay costs nothing. The clock pins keep their two tree
buffers, because a buffer there would be a new clock root that changes the insertion delay of every register,
and the ECO never reroutes a clock net. Their Liberty input capacitance is therefore that of two BUFx24 pins.

Only the 32 new cells are placed. Every other cell is LOCKED while ``detailed_placement`` legalises them,
and gets its status back afterwards. Only the nets whose pins changed lose their wires. The stage stops with an
error if one of them is a clock net, as the timer or the database knows it, or if the router has changed the
shapes of a clock net.

The router's write-back
-----------------------

The first run routed clean, but sign-off counted 190 rerouted nets against the 36 that the ECO had cleared::

    FAIL  goals        4 of 5 items passed
            fail nets_rerouted: 190 (at most 36)

The start and final DEFs differ in 205 nets. 201 of them are clock nets with a non-default rule whose shapes
are identical; only their TAPER marks are gone. The detailed router writes every net back, and while the ECO
relaxes the rules' spacing to the layer's (runs/eco-incremental.rst), the rules equal the default one, so
nothing is written as a taper. flow/eco.tcl now keeps a copy of each such net's wire before routing, compares
the routed DEF with the start (flow/net_diff.py), and puts the copy back on every net that differs only in its
marks. A net whose shapes changed and that the ECO did not touch would count as rerouted, and a clock net among
them stops the stage.

The clock guard, planted
------------------------

With ``clk`` added to the buffered inputs (``make eco ECO_DIR=<scratch> ECO_INPUT_BUFFERS="scan_en clk"``)
the stage stopped before any wire was removed::

    ECO port clk: eco_port_clk (BUFx6f_ASAP7_75t_L) drives clk_buffered
    ECO edits: 33 cells added, 0 resized
    Error: eco.tcl, 449 ECO: clock nets would be rerouted: clk clk_buffered

Result
------

``make eco`` on the database of backend run 9, at 8 routing threads:

::

    ECO ports: 31 outputs to isolate, 1 inputs to buffer
    ECO edits: 32 cells added, 0 resized
    max displacement            7.7 u
    ECO: 36 nets lose their wires, 45724 keep theirs
    [INFO DRT-0199]   Number of violations = 42.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

    ECO: 201 nets with a non-default rule get their own wires back, 201 differed only in marks

.. list-table:: ECO stage (build/eco/eco_summary.txt)
   :header-rows: 1

   * - figure
     - value
   * - outputs isolated, inputs buffered
     - 31 (20 tie cells, 11 BUFx4), 1 (BUFx6f on ``scan_en``)
   * - cells added, resized, moved
     - 32, 0, 0
   * - nets that lost their wires
     - 36: the 32 new port nets, the old tie net, the two shared nets and the net behind ``scan_en``
   * - detailed routing
     - 8.2 min at 8 threads (pin access 1.8 min), 42, 2 and 0 violations after the three iterations
   * - ``make eco``, with timing before and after, the port tables and the GDS
     - 14 min

Both databases were then signed off whole in the same build, ``signoff/kalyke_ifs.toml`` on the release
database and ``signoff/kalyke_ifs_eco.toml`` on the ECO's, whose ``[frozen]`` table keeps logic, pins, pin
order, outline and placement and whose goals hold the ECO to 32 cells and 36 rerouted nets::

    SIGNOFF PASS kalyke_ifs: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  frozen       5 of 5 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS kalyke_ifs_eco: 32 passed; not applicable: antenna, levels

.. list-table:: Sign-off figures before and after the ECO (ps unless stated)
   :header-rows: 1

   * - figure
     - release database
     - ECO database
   * - setup, func, SS / TT / FF
     - +15.1 / +120.8 / +157.2
     - +15.3 / +123.2 / +157.1
   * - setup, shift, SS (ns)
     - +4.776
     - +4.775
   * - hold, func, SS / TT / FF
     - +23.4 / +14.6 / +7.4
     - +23.2 / +14.4 / +7.4
   * - hold, shift, FF
     - +8.0
     - +8.2
   * - clock insertion at SS, skew, port-register skew
     - 268.0, 49.9, 19.3
     - 268.5, 49.9, 19.3
   * - placed cells, cell area (um2)
     - 45,487, 6,272.3
     - 45,519, 6,274.5
   * - signal wire (um)
     - 229,420
     - 229,279
   * - power at the workload (mW, estimate), of which leakage
     - 47.62, 1.22
     - 47.62, 1.22
   * - static IR drop, worst rail
     - 0.78%
     - 0.78%
   * - cells added, removed, moved, resized; nets rerouted
     - 
     - 32, 0, 0, 0; 36

Setup at SS moved by +0.1 ps and hold at FF by less than 0.1 ps. The ``res_`` outputs that now pass through a
BUFx4 were far from critical, and the shorter wires left on the shared nets offset the buffer. The ECO's own timing repair
acts only where setup falls below 0 ps or hold below 5 ps, and on the release database (setup +15.1 ps, hold
+7.4 ps) it had nothing to do, so no path of ``ref_`` or ``res_`` needed repair after the buffers went in. The
mean clock arrival at the port registers moved by 0.5 ps although no clock wire changed, because the new wires next to
the clock nets change their coupling in the extraction. The hand-off SDCs therefore name another reference
register of the same arrival, and were copied into views/ again.

.. list-table:: Liberty models less flat timing at SS, nominal (make model-figures)
   :header-rows: 1

   * - figure
     - release database
     - ECO database
   * - outputs whose net holds other ports or cell pins
     - 31 (11 with an arc)
     - none
   * - worst output, late, model read at the 5 fF port load
     - -82.4 ps (``apb_prdata[16]``)
     - -42.0 ps (``src_ready``, 7.6 fF of its own wire)
   * - worst output, late, model read at 5 fF plus the output's own wire
     - -79.1 ps (``apb_prdata[16]``)
     - -4.5 ps (``scan_out[7]``)
   * - block's share of an output net, largest with an arc
     - 30 fF of other ports plus 1.0 fF of wire (``apb_prdata`` 16)
     - 8.8 fF of wire (``ref_ready``)
   * - tie net of the constant outputs
     - 98.5 fF, shared by 20 ports and 10 SRAM pins
     - 0.4 to 1.5 fF each
   * - earliest clock-to-output read late by the model, SS / FF
     - 23.5 / 12.6 ps (``scan_out[4]``)
     - 23.9 / 12.7 ps (``res_data[47]``)
   * - inputs and clock insertion
     - 0.0 ps
     - 0.0 ps

Each Liberty view was written in an OpenSTA session of its own corner, from the func SDC without
``set_driving_cell``. What the models still leave out, the output's own wire and the early clock-to-output,
is listed with these figures in the integration notes (Timing model).

Not checked
-----------

- The ECO was run and signed off on this build only. Its clean-checkout run is the release record.
- ``drt::check_drc`` was not run over the ECO's database (it needs more than 34 GB over the whole die).
  Sign-off's routing and DRC checks passed, DRC on its usual 38 of 187 windows.
- The outputs whose own driver sits far inside the block (``ref_ready`` 58 um, ``src_ready`` 49 um,
  ``scan_out[7]`` 83 um) were left as they are. A buffer at each pin would take their wire out of the model,
  at the cost of its delay on paths that meet their budgets today.
