Integration notes
=================

Kalyke-IFS is a flat hard block for ASAP7 at 1.125 GHz. The transcoder's die
has eight encoder cores, each with one instance, so the block is placed eight
times. Each copy is independent and needs its own clocks, resets, streams, APB
select and scan chains. Pins and their behaviour are given in
the Interface page, and the layout in the Specification.

Views
-----

``make views`` builds the hand-off views from a clean checkout, through every
stage of the flow, and writes them to ``build/views/``. ``make signoff``
builds the views and then runs the sign-off and the project's own checks on
them. The flow has so far been run through placement only, so no view has been
built yet.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - view
     - file
     - contents
   * - GDS
     - ``kalyke_ifs.gds``
     - layout with the kit's cell layouts merged in. The nine SRAM macros stay
       empty cells of their own names, because the kit has no layout for them.
   * - LEF
     - ``kalyke_ifs.lef``
     - abstract of the routed block with its pins, the supply pins on M9 and
       obstructions over the occupied layers
   * - Liberty
     - ``kalyke_ifs_slow.lib``, ``kalyke_ifs_typical.lib``,
       ``kalyke_ifs_fast.lib``
     - timing model of the routed block at each corner, in the functional
       mode
   * - netlist
     - ``kalyke_ifs.v``
     - final netlist with the scan chains stitched, without fill and tap cells
   * - SPEF
     - ``kalyke_ifs_slow.spef``, ``kalyke_ifs_typical.spef``,
       ``kalyke_ifs_fast.spef``
     - parasitics of the routed block, one extraction under three names,
       because the kit has one set of extraction rules
   * - SDC
     - ``kalyke_ifs_func.sdc``, ``kalyke_ifs_shift.sdc``,
       ``kalyke_ifs_flow.sdc``
     - constraints of the two modes. The functional SDC reads
       ``kalyke_ifs_flow.sdc`` from its own folder for the clocks, ports and
       crossings.

Timing figures that involve the SRAMs rest on their abstract models and are
estimates.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - pin
     - requirement
   * - ``clk``
     - 0.889 ns, one tree inside the block from the south pin
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - active low, asynchronous, at least 3 ``clk`` cycles low with ``clk``
       running
   * - ``presetn``
     - active low, asynchronous, at least 3 ``pclk`` cycles low with ``pclk``
       running

Each reset may be asserted alone. A core reset alone drops every block in
flight but keeps the APB registers, and the block then resends the last
committed configuration to the core by itself. An APB reset alone returns the
registers to their reset values while the core keeps running, and the core
adopts the reset values at its next block boundary. Framing and tag events
that happen during an APB reset are lost, so software that needs them must
not reset the APB side alone while traffic runs. At power-up both resets are
asserted together, and traffic can start once ``ref_ready`` rises, with no
register write needed. The Interface page gives the reset timing in edges.

Port timing
-----------

Budgets count from the mean clock arrival at the port registers. Every input
is driven by BUFx4_ASAP7_75t_L and every output loads 5 fF. Pins are in bit
order on their edge.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 14 14 30

   * - ports
     - edge
     - layers
     - clock
     - in and out
     - note
   * - ``ref_``
     - west
     - M4
     - clk
     - 578 ps
     - middle of the edge
   * - ``src_``
     - north
     - M5
     - clk
     - 400 ps
     -
   * - ``res_``
     - east
     - M4
     - clk
     - 356 ps
     - ``res_ready`` is used unregistered
   * - ``apb_``
     - south
     - M5
     - pclk
     - 4 ns
     -
   * - ``scan_``
     - south
     - M5
     - clk, pclk
     - 40% of the period
     - both modes
   * - every port in ``shift``
     -
     -
     - clk, pclk at 10 ns
     - 4 ns
     -

The outside logic must meet these delays at the slow corner. ``res_ready`` is
the one input that reaches logic other than a port flop, so the mode decision
unit must not drive it later than 356 ps.

Upstream obligations
--------------------

- Tags go in serial-number order modulo 2^16 on both streams, each within
  32767 of the previous one, and a window and its source block carry the same
  tag.
- After a core reset both streams restart at a block boundary. The block
  frames and then answers or discards any partial block, but it realigns
  fastest when none is sent.
- The tag bits of ``src_data`` should be driven on every beat of a source
  block, and ``ref_desc`` held for the whole window. A tail left by a core
  reset then carries its own tag.
- The mode decision unit schedules on the result latency limit given in
  the Interface page.

Scan
----

The block has 8 scan chains whose lengths differ by at most one, on
``scan_in[i]`` and ``scan_out[i]``. Shift runs at 100 MHz with ``clk`` and
``pclk`` driven in phase. Every flop is a QN-only scan flop, so data inverts
along a chain, and the pattern generator must account for it. The macros are
not scanned.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
   * - functional
     - 0
     - 0
   * - shift
     - 1
     - 1
   * - capture
     - 0
     - 1

With ``test_mode`` at 1 the internal resets follow ``rst_n`` and ``presetn``
directly.

Power
-----

VDD and VSS are pins on M9 straps, and the block routes signals on M1 to M7
only, so M8 and M9 above it carry the chip's supply. The block's static IR
drop is to be held to 2% per rail, with 3 mW per SRAM (an estimate). The
chip grid's drop down to the M9 pins adds to it and needs its own share of the
die's limit. The routed block reads 1.11% on VDD and
1.35% on VSS (whole sign-off run of backend run 7), fed by one 16 um bump per
rail every 50 um that joins every M9 strap of its net under the pad. The M9
straps are 1.6 um wide every 6 um per rail, so any bump of 16 um or more lands
on at least two straps of its net. SLVT is limited to 28% of cells to keep the
eight copies inside the die's leakage budget.
