Integration notes
=================

Kalyke-IFS is a flat hard block for ASAP7, signed off at two speed grades of
the core clock, 1.125 GHz (889 ps) and 1.25 GHz (800 ps). The transcoder's die
has eight encoder cores, each with one instance, so the block is placed eight
times. Each copy is independent and needs its own clocks, resets, streams, APB
select and scan chains. Pins and their behaviour are given in the Interface
page, and the layout in the Specification. The figures here come from the
database of release 1.3, which is backend run 11, and its whole sign-off runs
unless a line says otherwise. Release 1.4's views come from the ECO's
database of its release build; its own figures are in runs/ record
eco-revision-b, and the timing-model figures below were not measured again on
it, except that the release build's model check passed for both grades.

Views
-----

``make views`` builds the hand-off views from a clean checkout, through every
stage of the flow, and writes them to ``build/views/``. Every view comes from
the ECO's database (``build/eco``), revision B, which is signed off with the
base that it was made from. The mode
SDCs of both grades, the scan chain table and the spare cell table are generated from the routed block and also kept in
``views/``; ``make views-update`` refreshes that copy, and the sign-off run
checks that it equals the one just built. ``make check-views`` checks the
views against the routed block and the sign-off run (runs/ record
handoff-views).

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
     - abstract of the routed block: 327 signal pins (west 91 on M4, north 67
       on M5, east 66 on M4, south 103 on M5), VDD on 27 and VSS on 28 M9
       straps, and obstructions on M1 to M9 over the whole outline
   * - Liberty
     - ``kalyke_ifs_slow.lib``, ``kalyke_ifs_typical.lib``,
       ``kalyke_ifs_fast.lib``, and the same with ``1g25_`` after
       ``kalyke_ifs_``
     - timing model of the routed block at each corner and grade, in the
       functional mode, each written in a session with that corner alone
       (see Timing model below)
   * - netlist
     - ``kalyke_ifs.v``
     - final netlist with the scan chains stitched, without fill and tap cells
   * - SPEF
     - ``kalyke_ifs.spef``
     - parasitics of the routed block. The kit has one set of extraction
       rules, so one extraction serves SS, TT and FF.
   * - SDC
     - ``kalyke_ifs_func.sdc``, ``kalyke_ifs_shift.sdc``,
       ``kalyke_ifs_1g25_func.sdc``, ``kalyke_ifs_1g25_shift.sdc``
     - constraints of the two modes at each grade, each complete in itself.
       Port delays are given against the clock pin of a register at the mean
       clock arrival (Interface, Ports).
   * - scan chains
     - ``scan_chains.rst``
     - ports, length, clocks, lockup latch and polarity of each of the 8 chains

Timing model
~~~~~~~~~~~~

The Liberty models carry the block's own nominal timing. The top applies its
own uncertainty and on-chip variation to them. Each view is written in an
OpenSTA session with its corner alone, from the func SDC without a driving
cell on any input, so that neither the slow corner's delays nor a clock
driver reach another corner's arcs. On inputs and clock insertion the models
equal flat timing of the block without uncertainty, derates and input
drivers, to 0.0 ps at SS, TT and FF.

Every output pin has a driver of its own and no other port or cell pin on its
net, and every constant output has a tie cell of its own. Every data input
that the block reads ends at one cell within 19 um, and ``scan_en`` at one
buffer, so an input's Liberty capacitance is one pin. The 20 unread bits
(``apb_pwdata[31:16]``, ``ref_data[63:60]``) end at nothing. ``clk`` and ``pclk`` each drive the root
buffer of their tree and one delay buffer, two BUFx24 pins.

Each model says at its head what it leaves out, and the top must make up for
these points. The figures come from ``make model-figures`` on the views of
release 1.3 (backend run 11), model less flat timing of the block from its
netlist and SPEF. The output figures are the same at both grades, since an
output's arcs do not depend on the period:

- An output's delay table is indexed by the capacitance of the whole net, so
  the block's own wire on that net must be added to the load at the top. It
  is up to 3.3 fF on ``apb_``, 1.2 fF on ``src_ready``, 0.7 fF on
  ``ref_ready``, 0.5 fF on ``res_`` and 0.2 fF on ``scan_out``, because every
  output leaves from a driver at its pin. Read at the 5 fF port load alone,
  the model is up to 17.4 ps early at SS (``apb_``), and with the wire added
  it is within 1.4 ps of flat timing at every corner.
- Each output has only its late clock-to-output, so the earliest
  clock-to-output at the top is read up to 23.2 ps (SS), 16.4 ps (TT) and
  12.2 ps (FF) late, on ``res_data``. Keep that margin on hold at the
  receivers, or time the block flat from its netlist and SPEF.
- ``rst_n`` and ``presetn`` appear as setup arcs against ``clk`` and ``pclk``.
  The top must keep its own bound of one core period on each (889 or 800 ps), with
  ``set_max_delay -ignore_clock_latency`` as the block's SDC has it.
- The scan shift mode is not modelled. Time it flat with the shift SDC.
- Every arc through an SRAM rests on the macros' abstract typical view and is
  an estimate.

In release 1.0 seven ``apb_prdata`` bits and four ``res_data`` bits each
shared one net, so their arcs were read at the other ports' 30 fF and were up
to 82 ps early at SS. Release 1.1 mended that by an ECO (runs/ record
eco-ports), and from release 1.2 on the flow gives every output its own
driver or tie cell before the clock tree.

Speed grades
------------

One database is signed off at both grades, so the GDS, LEF, netlist and SPEF
are the same for either. What differs is the timing of the core clock and the
budgets that follow it:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - 1.125 GHz
     - 1.25 GHz
   * - ``clk`` period at SS
     - 889 ps
     - 800 ps
   * - ``ref_`` outside budget (65%)
     - 578 ps
     - 520 ps
   * - ``src_`` outside budget (45%)
     - 400 ps
     - 360 ps
   * - ``res_`` and ``scan_`` outside budget (40%)
     - 356 ps
     - 320 ps
   * - crossings and resets, bound
     - 889 ps
     - 800 ps
   * - mode SDCs
     - ``kalyke_ifs_func.sdc``, ``kalyke_ifs_shift.sdc``
     - ``kalyke_ifs_1g25_func.sdc``, ``kalyke_ifs_1g25_shift.sdc``
   * - Liberty models
     - ``kalyke_ifs_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``kalyke_ifs_1g25_slow.lib``, ``_typical.lib``, ``_fast.lib``
   * - sign-off configuration
     - signoff/kalyke_ifs.toml
     - signoff/kalyke_ifs_1g25.toml

A top picks its grade by reading that grade's SDCs and Liberty models and by
holding its own logic to that grade's budgets. The Liberty arcs of the two
grades are the same except for the reset bounds, because the block's timing
does not depend on the period, but each model states its grade and the two
must not be mixed. Scan shift runs at 100 MHz at either grade, so the two
shift SDCs hold the same constraints. A top binned at 1.125 GHz could read
the 1.25 GHz views as well, but it would then hold its own logic to budgets
that are tighter than it needs.

Placing the copies
------------------

The block is 167.616 um wide and 104.760 um tall with its origin at the lower
left corner. Every figure here was made with the block at R0. Flipping it top
to bottom (MX) leaves its M9 straps where they are and keeps the ``ref_`` pins
on the west edge and the ``res_`` pins on the east, but puts ``src_`` on the
south edge beside ``apb_``, ``scan_`` and the clocks. A left-to-right flip
(MY) swaps the ``ref_`` and ``res_`` edges and moves the M9 straps by 0.544 um
against a grid of the same pitch. Neither flip has been through sign-off.

The outline is obstructed on every metal layer, so no chip wire crosses the
block. Pins sit on the die edge (``ref_`` and ``res_`` on M4, ``src_``,
``apb_``, ``scan_`` and the clocks on M5), so a halo of a few tracks at each
edge is enough for their wires to leave. Rows of standard cells shorter than
14 um beside the block get no tap cells from the kit's tap script, so the chip
either keeps its rows clear of such slivers or taps them by hand.

Supply
------

VDD and VSS are pins on the block's own M9 straps, 1.6 um wide and 6 um apart
for each rail. Measured from the block's origin at R0, the VSS straps start at
x = 2.28 um and the VDD straps at x = 5.28 um, 28 and 27 of them, running the
full height between y = 1.071 and 103.689 um. The block's M8 straps join them,
and the chip's supply lands on the M9 straps from above by its bumps or its
top grid.

The block's static drop is an estimate at an estimated load, the sign-off power figure that `Power`_
gives, with each SRAM at 3 mW on top of its abstract Liberty power. The drop then reads 0.69% on VDD
and 0.89% on VSS (6.2 mV) at 1.125 GHz, and 0.73% and 0.93% at 1.25 GHz, in the sign-off runs of
release 1.6 on build 13. It assumes one 16 um bump per rail every
50 um over the block, VDD centred at (25, 25) um plus multiples of 50 um and
VSS at (0, 50) um plus multiples of 50 um, each feeding every M9 strap of its
net under the pad. A coarser bump pitch, other offsets, or a chip grid that
feeds the straps through its own metal all raise the drop, and none of them
was analysed. The chip grid's own drop down to the M9 pins comes on top and
needs its own share of the die's limit. SLVT is limited to 28% of cells to
keep the eight copies inside the die's leakage budget, and the block uses
2.5%.

Power
-----

The figures below are estimates, from the sign-off runs of release 1.6 on
build 13, the shipped database (revision B; the base gives the same figures).
Sign-off computes the power at TT with the switching activity of the bench's
sustained workload (bench run workload, one block every 471 cycles), and
counts each SRAM at 3 mW on top of what the kit's abstract Liberty charges, as
the specification asks. This is the load of the IR-drop analysis above.

.. list-table:: Power at TT at the sustained workload (mW, estimates)
   :header-rows: 1
   :widths: 52 24 24

   * - part
     - 1.125 GHz
     - 1.25 GHz
   * - block, sign-off figure
     - 52.45
     - 54.93
   * - nine SRAMs
     - 35.96
     - 36.79
   * - of which the 3 mW a macro
     - 27.00
     - 27.00
   * - of which the abstract Liberty
     - 8.96
     - 9.79
   * - cells outside the SRAMs
     - 16.49
     - 18.14
   * - of which the clock network
     - 5.18
     - 5.73
   * - of which registers
     - 4.97
     - 5.43
   * - of which combinational cells
     - 6.34
     - 6.98
   * - block at Liberty power alone
     - 25.45
     - 27.93

Leakage is 1.23 mW of each total, at TT. The sign-off runs give no power at
another corner. Each SRAM clock pin has a clock gate of its own, open only in
cycles with an access, between 12% (the source memory's write clock) and 59%
(its read clock) of the workload. The kit's abstract Liberty charges every
clock edge of an SRAM the same energy whatever the enables, so its SRAM share
shows the most that gating can save. A compiled memory spends most of its
energy per access.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - pin
     - requirement
   * - ``clk``
     - 0.889 ns (1.125 GHz) or 0.800 ns (1.25 GHz), one tree inside the block
       from the south pin. Mean arrival at the registers 267.7 ps after the
       pin at SS, 164.6 ps at FF.
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - active low, asynchronous, at least 3 ``clk`` cycles low with ``clk``
       running
   * - ``presetn``
     - active low, asynchronous, at least 3 ``pclk`` cycles low with
       ``pclk`` running

The chip must keep these rules:

- Each reset is synchronized in its own domain and resets synchronously, so
  its clock must run while it is low. A shorter pulse may or may not be taken.
- A core reset is stretched to 128 ``clk`` cycles after its synchronized
  release, so ``ref_ready`` and ``src_ready`` stay low for at least 135
  ``clk`` edges after ``rst_n`` rises. Traffic starts when they rise, and a
  beat presented earlier waits.
- A core reset alone drops every block in flight but keeps the APB
  registers, and the block then resends the last committed configuration to
  the core by itself, no later than 138 ``clk`` plus 7 ``pclk`` cycles after
  ``rst_n`` rises (about 193 ns).
- An APB reset alone returns the registers to their reset values while the
  core keeps running, and the core adopts them at its next block boundary.
  Events during the APB reset are lost, so software that needs them must not
  reset the APB side alone while traffic runs.
- The first access after an APB reset completes with zero wait states from
  the first cycle with ``apb_pready`` at 1. A COMMIT right after either reset
  is refused with ``apb_pslverr`` until the resend has completed and
  ``commit_pending`` reads 0, so software polls it first.
- At power-up both resets are asserted together, and no register write is
  needed before traffic.

The Specification's reset section gives the edge at which each output takes
its reset value.

Port timing
-----------

Budgets are the time that the logic outside the block may use, counted from
the mean clock arrival at the block's registers (Interface, Ports). Figures
are for 1.125 GHz, with those of 1.25 GHz in parentheses. Every
input is driven by BUFx4_ASAP7_75t_L and every output loads 5 fF. Pins are in
bit order on their edge. The block itself uses the rest of the period, less
27 ps of setup uncertainty, and meets it at SS.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 14 14 30

   * - ports
     - edge
     - layers
     - clock
     - outside
     - inside the block
   * - ``ref_``
     - west
     - M4
     - clk
     - 578 ps (520)
     - 311 ps (280), a port flop and its wire
   * - ``src_``
     - north
     - M5
     - clk
     - 400 ps (360)
     - 489 ps (440)
   * - ``res_``
     - east
     - M4
     - clk
     - 356 ps (320)
     - 533 ps (480). ``res_ready`` is used unregistered.
   * - ``apb_``
     - south
     - M5
     - pclk
     - 4 ns
     - 6 ns
   * - ``scan_``
     - south
     - M5
     - clk, pclk
     - 40% of the period
     - 60% of the period, in both modes
   * - every port in ``shift``
     -
     -
     - clk, pclk at 10 ns
     - 4 ns
     - 6 ns

The outside logic must meet these delays at the slow corner. ``res_ready`` is
the one input that reaches logic other than a port flop, so the mode decision
unit must not drive it later than 356 ps (320 ps at 1.25 GHz).

Upstream obligations
--------------------

- Tags go in serial-number order modulo 2^16 on both streams, each within
  32767 of the previous one, and a window and its source block carry the same
  tag. The oldest waiting window and the oldest waiting source block are never
  more than 32767 apart in tag order.
- After a core reset both streams restart at a block boundary. The block
  frames and then answers or discards any partial block, but it realigns
  fastest when none is sent.
- The tag bits of ``src_data`` should be driven on every beat of a source
  block, and ``ref_desc`` held for the whole window. A tail left by a core
  reset then carries its own tag.
- The mode decision unit schedules on the result latency limit given in
  the Interface page.

Revisions and ECOs
------------------

The views describe revision B, the function that ships. It is a metal-only
ECO (``build/eco``) on the base with spare cells (``build/final``), and both
databases are signed off at both grades. A top tells the revisions apart by
reading ID at APB offset 0x000: bits 15:8 hold the revision (1 for A, 2 for B)
and bits 7:0 the lane count, so revision B reads 0x4B49_0204. At the ports
revision B changes two things. ``res_data[46]`` carries ``tag_mismatch``, 1 in
the result of a window answered as malformed because the oldest complete
source block is newer, and the ID value differs. Every pin, its place, its
timing budget and the cycle counts stay as in revision A. ``res_data[46]``
was a constant 0 in revision A, driven by a tie cell of its own; in revision
B it is driven by a spare INVx1 from its output register, like the other
result bits, and a top that used the bit as a constant must take it as data.

The base carries 285 spare gates and 64 spare scan flops
(``views/spare_cells.rst``). A later metal-only change takes them with
``make eco`` and its own sign-off configurations, as revision B did (runs/
record eco-revision-b).

Scan and test mode
------------------

The block has 8 scan chains of 644 to 645 flops on ``scan_in[i]`` and
``scan_out[i]``, listed with their clocks, lockup latch and polarity in
``scan_chains.rst``. Shift runs at 100 MHz with ``clk`` and ``pclk`` driven in
phase. Every flop is a QN-only scan flop, so data inverts along a chain, and
the pattern generator must account for it. The macros are not scanned, and
their clock gates are open while ``scan_en`` is 1. The chains are ordered by
leaf of the clock tree and start and end within 26 um of their pins, so the
order in ``scan_chains.rst`` changes with every rebuild of the tree.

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
directly, and a core reset of 3 ``clk`` cycles is still answered by a resend
of the configuration (Interface, Test mode). The shift mode is timed at sign-off with ``kalyke_ifs_shift.sdc``
but is not in the Liberty models, so the chip times scan flat. No ATPG pattern
set or fault coverage has been produced for the block.

Slice script
------------

``flow/slices.py`` places the 2,672 pipeline registers of the lane datapaths
in bit-ordered columns before global placement, the lanes side by side with
lane 0 to the north, each lane in a quarter of the core height. The
horizontal filter lanes (sample, coefficient, product and result registers)
go between the reference SRAMs and the western column of intermediate SRAMs,
the vertical filter lanes (line, coefficient, product, half and pixel
registers) between the eastern intermediate column and the source memory, and
the distortion lanes (difference and square registers) east of the source
memory.

The script reads the database after the scan swap
(``build/scan/kalyke_ifs.odb``). It finds each register by its RTL name
(``g_lane[N].u_lane.REG[BIT]`` on an SDFH cell, a name that
``flow/synth.tcl`` keeps) and each macro column by its master, and takes the
halo from ``MACRO_HALO`` in ``flow/settings.mk``. It writes the placed
database and ``build/slices/sites.csv``, the site of every register. The
registers are FIRM, so that legalisation leaves them where they are, and
``flow/slice_hold.tcl`` makes them FIRM again before the clock tree and global
routing. ``flow/port_flops.py`` then puts the ``ref_ready`` and ``src_ready``
flops on the nearest free sites beside their pins and appends them to the same
file, so they are held and checked like the slices.

To place them on a new floorplan, change the floorplan and run ``make
slices`` or any later target. The columns follow the macros wherever they now
stand, and the script stops with ``no room for a slice`` when a lane's band
is full. The routed database that is signed off must hold every scripted
register within 2 um of its site, which ``checks/slice_check.py`` checks in
``make signoff`` (release 1.2: 0.00 um over all 2,672
registers).

What was not analysed
---------------------

- The chip grid's own drop above the M9 pins, bump pitches and offsets other
  than the one above, and any orientation but R0.
- The SRAMs' real views. Their timing, power and layout are the kit's
  abstract models, so every figure that involves them is an estimate, and the
  GDS holds them as empty cells.
- Flat timing of the eight copies with the chip. The Liberty models leave out
  what the Timing model section lists.
- Corner-specific extraction, which the kit's single rule set does not allow.
