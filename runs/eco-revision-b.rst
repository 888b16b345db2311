Revision B as a metal-only ECO
==============================

Revision B changes two things that software and the result consumer see. Result bit 46 becomes
``tag_mismatch``, set in the result of a window that is answered as malformed because the oldest
complete source block is newer (``d`` from 32768 to 65535), and ID reads 0x4B49_0204, with the
revision in bits 15:8. The base layers are those of the base with spare cells, so the change is
made with spare cells and new metal only. The RTL stays frozen at 603ead2, and revision B's RTL
and bench changes are patches in eco/ that make applies to a copy under build/eco/.

Plan
----

This plan was written before any patch, and was corrected after its review (below). Registers are named
as in the frozen RTL and, where synthesis renamed or merged them, as in the base netlist.

The change in the RTL
~~~~~~~~~~~~~~~~~~~~~

The search control already has the fact that bit 46 needs. ``mismatch_q`` (in the netlist
``tag_mismatch_event``, since it also drives the sticky bit's event) is high in the cycle after a
pairing whose tags differ. When the source block is newer, that pairing moves the sequencer to
ANSWER, so ``mismatch_q`` is high in the first ANSWER cycle. When the source block is older, the
sequencer stays in PAIR and no answer follows. A pairing at ``d`` = 0 leaves ``mismatch_q`` low.
The answer itself can wait in ANSWER for the FIFO or for an outstanding block, so one new register
holds the fact until the answer is written:

.. code-block:: systemverilog

   assign answer_newer = mismatch_q || newer_q;

   always_ff @(posedge clk) begin
     newer_q <= answer_newer && (state_q == ANSWER);
   end

``newer_q`` is low in the first cycle of every ANSWER state, because the cycle before was PAIR.
It needs no reset: a core reset forces PAIR, which clears it one cycle later, and no pairing and no
answer can happen in that cycle. The answer's FIFO entry takes ``answer_newer`` in bit 46, and a
searched block's entry takes 0. The ID constant becomes 0x4B49_0200 plus LANES. No other register
changes.

New and changed registers
~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis recoded the sequencer one-hot, so ANSWER is the single flop ``state_q[3]``. Bit 47 of a
result always equals bits 31:29 (an error result has cost 0xFFFF_FFFF, and a normal one is below
2^29), so the base stores the four bits once, in ``fifo0_q[29]``, ``fifo1_q[29]`` and ``res_data[29]``,
and its FIFO entry net ``u_ctrl.fifo_entry[29]`` is "not ``final_valid``". The FIFO entries and the
output register hold 50 flops each and grow to 51.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - register
     - clock
     - next state, in base signals
   * - ``u_ctrl.newer_q`` (new)
     - ``clk``
     - (``tag_mismatch_event`` or ``newer_q``) and ``state_q[3]``
   * - ``u_ctrl.fifo0_q[46]`` (new)
     - gate ``u_ctrl.u_cg_fifo0``
     - ``answer_newer`` and ``u_ctrl.fifo_entry[29]``
   * - ``u_ctrl.fifo1_q[46]`` (new)
     - gate ``u_ctrl.u_cg_fifo1``
     - the same entry bit, on the same net
   * - ``res_data[46]`` (new)
     - gate ``u_ctrl.u_cg_out``
     - the output register's select and clear, as for ``res_data[29]``, on ``fifo0_q[46]`` and
       ``fifo1_q[46]``
   * - ``apb_prdata[8]`` (changed)
     - ``pclk``
     - the old next state, low when ID is read
   * - ``apb_prdata[9]`` (changed)
     - ``pclk``
     - the old next state, high when ID is read

Every flop of the kit's scan cell drives only QN, so each register stores its next state and reads
out inverted, and an output pin is driven by an inverter from QN, as on every other result bit. The
new registers follow the synthesized netlist of the patched RTL in this.

Bits 31:16 of ID are the only source of ``apb_prdata[16]`` (every other register is 16 bits wide or
less), so the next-state net of ``apb_prdata[16]`` is "ID is read". Both ID bits are then their old
next state XOR that net. The ECO stage does not take this from the plan: for each changed register
it searches the base for one net whose XOR with the old next state gives the new one, and otherwise
copies the new netlist's logic down to base nets of equal function. Equivalence of the result with
the patched RTL is proved at sign-off.

Spares
~~~~~~

The base holds 64 spare scan flops and 19 groups of 15 gates (``views/spare_cells.rst``). The ECO
takes the following, each the free spare of its kind nearest to the pins that it joins.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - spare
     - count
     - use
   * - scan flop on ``clk``, beside the search control
     - 1
     - ``newer_q``
   * - scan flop on ``clk``, beside FIFO entry 0
     - 1
     - ``fifo0_q[46]``
   * - scan flop on ``clk``, beside FIFO entry 1
     - 1
     - ``fifo1_q[46]``
   * - scan flop on ``clk``, beside the output register
     - 1
     - ``res_data[46]``
   * - INVx1
     - 1 to 4
     - the ``res_data[46]`` pin, from QN, and polarity where the mapping needs it
   * - NAND2, NOR2, AOI21, OAI21, AOI22, OAI22, AO22
     - up to 12
     - ``answer_newer``, ``newer_q``'s next state, the FIFO entry bit, the output register's next state,
       and a hold mux for each of the three gated registers
   * - XOR2 or XNOR2
     - 2
     - ``apb_prdata[8]`` and ``apb_prdata[9]``
   * - HB2xp67
     - up to 2
     - hold on the new register inputs, if the fast corner needs it

That is 4 flops and at most 20 gates. The ECO stage maps the patch onto the spare kinds only and
fails if a kind runs out within 40 um of the logic that it joins.

Clocking
~~~~~~~~

A metal-only ECO cannot connect a clock pin, because that changes the tree that the base signed off.
The base therefore builds its tree with the spare flops on it, all on free-running clocks: four
beside each FIFO entry and four beside the output register on ``clk``, six beside the search control
on ``clk``, six beside the APB registers on ``pclk``, and 40 more on ``clk``. A register of the
patched RTL that sits behind a clock gate (``fifo0_q[46]``, ``fifo1_q[46]``, ``res_data[46]``) is
built on such a spare with a hold mux at D: it takes its new value while the gate's enable net is
high and keeps its own value (QN inverted) otherwise, which is what the gate does. The enable nets
are base nets, so the ECO touches no clock net, and the stage stops if a clock net would lose its
wires.

A first base hung four spares on each gate's output instead. Sign-off's equivalence could not decide
the six that the ECO left unused, because behind a gate an unused flop's next state depends on its
own, while a flop with D tied low on a free clock is plainly constant. That base was not kept.

Scan
~~~~

The 40 flops on ``clk`` are placed five to a chain: the core flops are cut into eight sectors around
the scan pins, as the stitcher cuts its chains, and each sector gets five spares. Where a chain ordered
by clock leaf would hold fewer than five, the stitcher moves spares across the boundary from the
nearest chain that has more, in exchange for ordinary flops, and it stops the flow if that cannot
give five to every chain. The ECO changes only the D
pins of the spares that it takes. Every chain keeps its length, order and lockup latch, so the scan
table is unchanged and the scan shift check runs through the same chains.

Ports and paths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - port
     - change
   * - ``res_data[46]``
     - was a tie cell of its own; becomes ``res_data[46]`` flop, spare INVx1, pin. The output budget
       is 356 ps at 889 ps and 320 ps at 800 ps, as for the other result bits.
   * - ``apb_prdata[8]``, ``apb_prdata[9]``
     - the same flop and pin driver; one XOR more in front of the flop, on ``pclk`` (10 ns)
   * - every other port
     - unchanged

The new internal paths are ``tag_mismatch_event`` and ``state_q[3]`` to ``newer_q``; ``newer_q``,
``tag_mismatch_event`` and ``fifo_entry[29]`` to ``fifo0_q[46]`` and ``fifo1_q[46]``; those two, the
read pointer and the clear to ``res_data[46]``. All are one to three gates between flops of one
clock and are timed at both grades. Hold at FF is the risk, as on the other output register bits,
and is what the hold spares are for.

Nets
~~~~

Nets whose pins change, counted once each:

.. list-table::
   :header-rows: 1
   :widths: 60 12

   * - nets
     - count
   * - D nets of the four new flops (the two FIFO flops share one)
     - 3
   * - new nets between patch gates, and the XOR outputs to the two APB flops
     - up to 6
   * - old D nets of ``apb_prdata[8]`` and ``[9]``, now XOR inputs
     - 2
   * - base nets that gain a load: ``tag_mismatch_event``, ``state_q[3]``, ``fifo_entry[29]``, the read
       pointer, the output register's clear, the ID strobe, and the QN nets of the four new flops
     - up to 10
   * - the ``res_data[46]`` port net, and the net of its old tie cell
     - 2
   * - spare tie nets that lose pins (two a gate group, one for each group of spare flops)
     - up to 12
   * - hold cells' nets
     - up to 4
   * - enable nets of the three clock gates, and the hold muxes' nets
     - up to 9

The hold muxes add the three gates' enable nets and their own outputs, up to 9 more. That is at
most 48 nets. The router may move a few neighbours' wires, which count too, so the ECO's goal is 60
rerouted nets.

Review
------

The plan was reviewed against the Specification before any patch was written, by working each sequence
through it cycle by cycle and by a scratch simulation of its RTL with the bench's model extended for bit
46. The logic for bit 46 held in every sequence tried: an answer held in ANSWER for a full FIFO or an
outstanding block, a discard of an older source followed by a malformed pairing at ``d`` = 0, mismatches
back to back, ``final_valid`` arriving during ANSWER, core resets and power-up with X. The ID patch was
confirmed on the base netlist (the next state of ``apb_prdata[16]`` is the ID read strobe, and XOR, not
XNOR, is right). The review found six faults, in the plan's mapping onto the base netlist and in its
counts, and the plan above is the corrected one. They are rows E-1 to E-6 of the design review page:

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - row
     - severity
     - finding
   * - E-1
     - moderate
     - base names: ``tag_mismatch_event``, one-hot ``state_q``, bit 47 stored with bits 31:29
   * - E-2
     - moderate
     - QN polarity of the new registers and of the ``res_data[46]`` pin
   * - E-3
     - minor
     - spare flops by chain (five a chain, checked by the stitcher)
   * - E-4
     - minor
     - net count and the ``nets_rerouted`` goal
   * - E-5
     - minor
     - the constant-output allowance and the bench's checks of bits 46:36 and ID
   * - E-6
     - minor
     - ``newer_q`` has no reset

The ECO stage
-------------

``make eco`` ran on the routed base of build 12c (fde4db6, runs/ record base-spares) in 544 s, 501 of
them in detailed routing; on the first release build's base (68a3a3c) it took 603 s, 554 of them in
detailed routing. The changed logic, the mapped patch and the spares in use below are the same on both
bases. Its steps are plain tool runs:

1. the patches in eco/ applied to a copy in build/eco/src, and the copy synthesized by the base's own
   script (flow/synth.tcl);
2. ``flow/eco_diff.py``: both netlists simulated with 8,192 random patterns, registers matched by name
   (the two registers that synthesis left unnamed by their rank), and every register, clock-gate enable,
   macro input and output port whose next state differs is changed logic. For a changed register the
   stage first looks for one base net whose XOR with the old next state gives the new one; otherwise it
   copies the new netlist's logic down to base nets of equal function and the new registers' outputs;
3. ``flow/eco_map.tcl``: that logic mapped by ABC onto the spare kinds only;
4. ``flow/eco_assign.py``: each mapped cell on the free spare of its kind nearest to the pins that it
   joins, each new register on a spare flop of its clock;
5. ``flow/eco.tcl``: the spares reconnected inside an incremental global route, the changed nets' wires
   removed and routed again, the router checked for moved clock or neighbour wires, fill, outputs and
   extraction, and ``flow/stream_gds.py`` for the GDS.

The changed logic, from the stage's report::

    register apb_prdata[8]$_SDFF_PN0_: next state = base D net _05509_ XOR base net _05505_
    register apb_prdata[9]$_SDFF_PN0_: next state = base D net _05508_ XOR base net _05505_
    register res_data[46]$_SDFF_PN0_: new register on clk (behind gate u_ctrl.u_cg_out.u_icg, as a hold mux from its enable)
    register u_ctrl.fifo0_q[46]$_DFF_P_: new register on clk (behind gate u_ctrl.u_cg_fifo0.u_icg, as a hold mux from its enable)
    register u_ctrl.fifo1_q[46]$_DFF_P_: new register on clk (behind gate u_ctrl.u_cg_fifo1.u_icg, as a hold mux from its enable)
    register u_ctrl.newer_q$_DFF_P_: new register on clk (ungated)
    port res_data[46]: from the new netlist's cone

``_05505_`` is the next state of ``apb_prdata[16]``, the ID read strobe, as the plan expected. The patch
is 4 flops and 18 gates: 6 INVx1, 3 NAND2x1, 2 NOR2x1, 3 AOI21x1, 1 AOI22x1, 1 OAI22x1 and 2 XOR2x1. The
hold check at FF on placement estimates found every new register input above its 14 ps margin, so no
spare hold cell was used.

Spares in use
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 24 38 12

   * - spare
     - cell
     - use
     - um from its logic
   * - ``spare_ff_s6_4``
     - SDFHx1
     - ``res_data[46]``
     - 0.7
   * - ``spare_ff_fifo1_1``
     - SDFHx1
     - ``u_ctrl.fifo0_q[46]``
     - 2.1
   * - ``spare_ff_fifo0_1``
     - SDFHx1
     - ``u_ctrl.fifo1_q[46]``
     - 2.3
   * - ``spare_ff_s4_2``
     - SDFHx1
     - ``u_ctrl.newer_q``
     - 7.0
   * - ``spare_g12_aoi21_0``, ``spare_g17_aoi21_0``, ``spare_g18_aoi21_0``
     - AOI21x1
     - patch logic
     - 5.3, 12.7, 14.4
   * - ``spare_g12_aoi22_0``
     - AOI22x1
     - patch logic
     - 1.3
   * - ``spare_g12_inv_0``, ``_inv_1``, ``spare_g18_inv_0``, ``_inv_1``, ``spare_g5_inv_1``
     - INVx1
     - patch logic
     - 2.7, 1.5, 14.2, 13.7, 13.9
   * - ``spare_g14_inv_1``
     - INVx1
     - the ``res_data[46]`` pin, from QN
     - 3.4
   * - ``spare_g12_nand2_0``, ``_nand2_1``, ``spare_g17_nand2_0``
     - NAND2x1
     - patch logic
     - 1.8, 14.8, 12.2
   * - ``spare_g12_nor2_0``, ``_nor2_1``
     - NOR2x1
     - patch logic
     - 3.5, 4.0
   * - ``spare_g12_oai22_0``
     - OAI22x1
     - patch logic
     - 5.1
   * - ``spare_g16_xor2_0``, ``spare_g15_xor2_0``
     - XOR2x1
     - ``apb_prdata[9]`` and ``apb_prdata[8]``
     - 9.4, 28.7

The FIFO entries' spares came out crossed (the entry 1 spare holds entry 0's bit and the other way round),
because the two entries' registers lie together and each new register takes the nearest free spare of its
clock. The mapped netlist (build/eco/patch/mapped.v) gives each gate's nets; the table names only the gates whose
use is plain from their pins.

Nets and layers
~~~~~~~~~~~~~~~

On build 12c, 47 nets changed their wires, within the goal of 60: the 46 nets that the stage routes again,
within the plan's 48, and one logic net beside the patch (``_02215_``) whose wires the router moved (on
the first release build's base it moved none). The 46 are 17 new nets, the old D nets of the two ID bits, the base nets that gained a
load (the ID strobe, ``u_ctrl.fifo_entry[29]``, the three gates' enable nets, five more nets of the
search control and the output register, and four scan-chain nets that are also the QN outputs of the spares in use), the ``res_data[46]``
port net and twelve spare tie nets that lost pins. The detailed router ended with 0 violations. The wires
of all 47 lie on M1 to M6 before and after (read from the base's and the ECO's DEF); M7 wires, the M8 and M9 supply mesh and every via between
them are unchanged, as the frozen check of both ECO configurations confirms (base_layers, pins, pin_order,
outline, clock_tree and the layers M8, M9 and V8).

New paths
~~~~~~~~~

On the ECO's extraction of build 12c (make eco-paths), setup at SS and hold at FF in ps, and the clock
arrival at SS of each changed output's register against the other registers of its interface:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16

   * - endpoint
     - setup, 889 ps
     - setup, 800 ps
     - hold
   * - ``res_data[46]`` register D
     - +208.8
     - +155.8
     - +46.7
   * - ``fifo0_q[46]`` register D
     - +380.8
     - +291.8
     - +45.4
   * - ``fifo1_q[46]`` register D
     - +310.8
     - +221.8
     - +46.0
   * - ``newer_q`` D
     - +537.9
     - +448.9
     - +64.2
   * - output ``res_data[46]``
     - +345.8
     - +292.8
     - +63.5
   * - ``apb_prdata[8]`` register D, output
     - +5,319.8, +5,842.1
     - the same (``pclk``)
     - +46.4, +55.4
   * - ``apb_prdata[9]`` register D, output
     - +5,344.5, +5,837.8
     - the same (``pclk``)
     - +36.7, +57.0

.. list-table::
   :header-rows: 1
   :widths: 18 30 20 32

   * - output
     - driver
     - register's clock at SS
     - interface min / mean / max
   * - ``res_data[46]``
     - ``spare_g14_inv_1`` (INVx1) from ``spare_ff_s6_4``
     - 295.6 ps
     - 278.6 / 279.6 / 295.6 ps
   * - ``apb_prdata[8]``
     - ``_60457_`` (INVx1), as before
     - 226.4 ps
     - 224.0 / 225.5 / 226.6 ps
   * - ``apb_prdata[9]``
     - ``_60458_`` (INVx1), as before
     - 225.1 ps
     - 224.0 / 225.5 / 226.6 ps

The ``res_data[46]`` register sits on a free ``clk`` leaf, 16.0 ps after the mean of the other result
registers, which hang on the output register's gate, so the result registers now span 17.0 ps,
within the 20 ps target of release 1.3 and the limit. On the first release build's base the same
figures were within 3 ps of these (res_data[46] register setup +207.6 and +154.6 ps, hold +46.3 ps).

Before and after
~~~~~~~~~~~~~~~~

Generated by flow/signoff_table.py from the report.json of the four recording runs of build 12c
(runs/signoff.csv; the first release build's table is in the history of this file, at 68a3a3c):

.. list-table:: Base against ECO, build 12c
   :header-rows: 1

   * - figure
     - base, 889 ps
     - ECO, 889 ps
     - base, 800 ps
     - ECO, 800 ps
   * - clock period (ps)
     - 889
     - 889
     - 800
     - 800
   * - setup, func, SS (ps)
     - +74.3
     - +72.8
     - +36.4
     - +36.4
   * - setup, func, TT (ps)
     - +141.0
     - +140.9
     - +110.0
     - +109.9
   * - setup, func, FF (ps)
     - +176.4
     - +176.6
     - +145.4
     - +145.6
   * - setup, shift, SS (ps)
     - +4755.3
     - +4754.9
     - +4755.3
     - +4754.9
   * - hold, func, SS (ps)
     - +22.3
     - +22.2
     - +22.3
     - +22.2
   * - hold, func, TT (ps)
     - +12.9
     - +12.8
     - +12.9
     - +12.8
   * - hold, func, FF (ps)
     - +6.2
     - +6.2
     - +6.2
     - +6.2
   * - hold, shift, SS (ps)
     - +22.3
     - +22.2
     - +22.3
     - +22.2
   * - hold, shift, TT (ps)
     - +12.9
     - +12.8
     - +12.9
     - +12.8
   * - hold, shift, FF (ps)
     - +6.2
     - +6.2
     - +6.2
     - +6.2
   * - clock spread (ps)
     - 42.5
     - 42.6
     - 42.5
     - 42.6
   * - port-register skew (ps)
     - 23.2
     - 23.2
     - 23.2
     - 23.2
   * - clock insertion delay (ps)
     - 267.6
     - 267.7
     - 267.6
     - 267.7
   * - clock-pin slew at TT (ps)
     - 38.5
     - 38.5
     - 38.5
     - 38.5
   * - power at the workload (mW)
     - 25.37
     - 25.37
     - 27.83
     - 27.83
   * - clock power (mW)
     - 5.18
     - 5.18
     - 5.74
     - 5.74
   * - sequential power (mW)
     - 4.93
     - 4.93
     - 5.39
     - 5.39
   * - combinational power (mW)
     - 6.30
     - 6.30
     - 6.91
     - 6.91
   * - SRAM power (mW)
     - 8.95
     - 8.95
     - 9.79
     - 9.79
   * - leakage power (mW)
     - 1.226
     - 1.226
     - 1.226
     - 1.226
   * - cells, synthesized
     - 39,852
     - 39,865
     - 39,852
     - 39,865
   * - cells, placed
     - 43,929
     - 43,929
     - 43,929
     - 43,929
   * - cell area (um2)
     - 6,267.8
     - 6,267.8
     - 6,267.8
     - 6,267.8
   * - wire length (um)
     - 224,302
     - 224,676
     - 224,302
     - 224,676
   * - static IR drop (%)
     - 0.45
     - 0.45
     - 0.50
     - 0.50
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
   * - cells added to the start database
     - not run
     - 0
     - not run
     - 0
   * - cells removed
     - not run
     - 1
     - not run
     - 1
   * - cells resized
     - not run
     - 0
     - not run
     - 0
   * - cells moved
     - not run
     - 0
     - not run
     - 0
   * - nets rerouted
     - not run
     - 47
     - not run
     - 47

``cells_removed`` reads 1 on the ECO, while the frozen check finds no change in the base layers and both
netlists that the flow writes hold the same 43,938 instance names on build 12c (43,929 cells and the nine
macros). The one cell that lost every load is the
``res_data[46]`` tie cell, which stays in place with its output open; that it is the cell counted was not
traced further.
