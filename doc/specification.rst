Specification
=============

Kalyke-IFS picks the AV1 interpolation filters for one 16x16 luma block at a
fractional motion vector. For each block it receives a 23x24 reference window
and the source block, and chooses separate horizontal and vertical kernels
(regular, smooth or sharp) by a two-stage greedy search. The first stage costs
the three horizontal kernels under a regular vertical pass. The second stage
keeps the winning horizontal kernel and costs smooth and sharp vertical
passes. That is five of the nine pairs, and every vertical candidate reuses
the horizontal rows already stored.

The block is hardened flat on ASAP7 with nine SRAM macros and about 41,000
standard cells at four filter lanes, and one database is signed off at two
speed grades of the core clock, 1.125 GHz (0.889 ns) and 1.25 GHz (0.800 ns). Ports, registers and their
cycle-level behaviour are in the Interface page.

Arithmetic
----------

The window sample at row ``r`` and column ``c`` is ``x[r][c]``, and the source
sample is ``s[y][x]``. Output row ``y`` and column ``x`` (both 0 to 15) use
window rows ``y`` to ``y+7`` and columns ``x`` to ``x+7``::

    h[r][x] = (sum over t of fh[t] * x[r][x+t] + 4) >>> 3                 r = 0..22
    p[y][x] = clip((sum over t of fv[t] * h[y+t][x] + 1024) >>> 11, 0, 1023)
    cost    = sum over y, x of (p[y][x] - s[y][x])^2 + lambda * rate[pair]

``>>>`` is an arithmetic shift, which rounds towards minus infinity. ``fh`` is
the horizontal kernel at ``phase_x`` and ``fv`` the vertical kernel at
``phase_y``. The taps are those of the Subpel_Filters table in the AV1
Bitstream and Decoding Process Specification, section 7.11.3.4 (index 0
regular, 1 smooth, 2 sharp), typed into ``ifs_pkg`` with tap 0 first. Every
row sums to 128. At phase 0 the only tap is 128 at tap 3, so ``p[y][x]`` is
exactly ``x[y+3][x+3]``, and the upstream places the window's origin three
samples above and left of the block's integer position. Every phase from 0 to
15 is accepted on both axes.

The widths follow from the tables. The sharp kernel at phase 8 has the
largest sum of positive taps (184) and of negative taps (-56).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - quantity
     - range
     - width
   * - coefficient
     - -24 to 128
     - 9 bits signed (128 does not fit in 8)
   * - horizontal sum
     - -57,288 to 188,232
     - 19 bits signed
   * - intermediate ``h``
     - -7,161 to 23,529
     - 16 bits signed
   * - vertical sum
     - -2,635,248 to 4,730,352
     - 24 bits signed
   * - sum of squared differences
     - up to 256 x 1023^2 = 267,911,424
     - below 2^28
   * - ``lambda * rate``
     - up to 65,535 x 4,095 = 268,365,825
     - below 2^28
   * - cost
     - up to 536,277,249
     - below 2^29, sent in 32 bits

The pair index is ``3 * vertical kernel + horizontal kernel``. Stage 1 costs
pairs 0, 1 and 2 and keeps the cheapest horizontal kernel ``h*``. Stage 2
costs pairs ``3 + h*`` and then ``6 + h*``. The winner is the cheapest of
``h*``, ``3 + h*`` and ``6 + h*``. Ties go to the lower pair index in both
stages, so a later candidate replaces the best so far only when it is strictly
cheaper. A flat window with equal rates, for example, returns pair 0.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - unit
     - module
     - contents
   * - reference window fetch
     - ``ifs_ref_fetch``
     - west port flops and skid buffer, window framing and slots,
       descriptor capture, the two reference SRAMs, the horizontal pass
       issue
   * - horizontal filter array
     - ``ifs_hfilter_array``, LANES x ``ifs_hfilter_lane``
     - row staging, coefficient lookup and lane copies, 8-tap lanes,
       intermediate writes
   * - vertical filter array
     - ``ifs_vfilter_array``, LANES x ``ifs_vfilter_lane``
     - registered 6:1 intermediate read select, an 8-deep delay line and a
       coefficient copy per lane, 8-tap lanes with round and clip
   * - distortion and cost
     - ``ifs_cost``, LANES x ``ifs_ssd_lane``
     - north port flops and skid buffer, source framing and tag capture,
       source SRAM, squared differences, accumulation, lambda times rate,
       stage compare
   * - search control
     - ``ifs_search_ctrl``
     - pairing by tag, vertical pass sequencing, slot release, the
       configuration copy window, result FIFO and east port
   * - APB registers
     - ``ifs_apb_regs``
     - registers in ``pclk``, the configuration handshake and the crossings
       to the core
   * - wrappers
     - ``ifs_sram_ref``, ``ifs_sram_inter``, ``ifs_sram_src``,
       ``ifs_clock_gate``, ``ifs_sync``, ``ifs_reset_sync``
     - kit macros and cells

A pipeline stage holds roughly 700 ps of logic at the slow corner once scan
flops, OCV and uncertainty are paid (see `Timing budgets`_). A horizontal lane
has two stages, a vertical lane three, a distortion lane two, and
accumulation, cost and compare one each. The cuts are chosen within the drain
figures of the latency table.

The coefficient lookup for a kernel and phase is registered once in each
array and copied into a register in every lane, so the broadcast to every tap
has a whole cycle and each multiplier sees a local register. Synthesis would
merge these equal registers, so they are kept apart and keep their names. A
pass token switches a lane's copy at the first sample of the new pass.

Schedule
--------

A pass streams 23 rows by 16 columns (368 samples) through one array at LANES
samples a cycle, which is 92 cycles at four lanes. A horizontal pass ``H(k)``
runs in row order. It reads four window words a row and writes four
intermediate words a row, one for each group of four columns. A vertical pass
``V(k,v)`` runs group by group, rows 0 to 22 within a group. Each lane shifts
its own column's intermediate into its delay line and produces one output row
a cycle from row 7 on, so each word read gives one 16-bit field to each lane
and nothing is broadcast. The distortion lanes read the matching source word
for each valid output.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - time
     - horizontal array
     - vertical array
   * - while the window arrives
     - ``H(0)`` on the incoming beats if no older block has a horizontal pass
       left, else later from the stored window
     - earlier blocks
   * - slot 1
     - ``H(1)``
     - ``V(0,0)``
   * - slot 2
     - ``H(2)``
     - ``V(1,0)``
   * - slot 3
     - next block
     - ``V(2,0)``, then the stage-1 decision
   * - slots 4 and 5
     - next block
     - ``V(h*,1)``, ``V(h*,2)``, then the result

The horizontal array always serves the oldest block first. ``V(k,0)`` starts
once ``H(k)`` has written its last word and the paired source block is
complete. A window takes one of two window slots, by window parity, at its
first beat. The slot owns the window's reference SRAM, its set of three
intermediate macros and its descriptor. It is freed once the window's result
has entered the result FIFO and its three horizontal passes have ended. A
source block takes one of the two halves of the source memory, in arrival
order, at its first beat, and frees it when its block's result enters the FIFO
or when it is discarded. At most two blocks are therefore in flight, and every
per-block record is two deep. Malformed and mismatched blocks get no vertical
passes. Their window still runs its horizontal passes, which is why its slot
waits for them. A block starts its vertical passes only when it holds one of
the two result FIFO entries, so a stalled ``res_ready`` stops the engine
between blocks.

Latency and interval
--------------------

The latency from a block's last input beat, on an idle engine with
``res_ready`` high, is made up as follows at four lanes. The total is what the
testbench measures (runs workload and latency), against the 520-cycle limit.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - cycles
   * - ``H(0)`` tail, from the last beat to the last intermediate write
     - 9
   * - start of ``V(0,0)``
     - 1
   * - ``V(0,0)``, ``V(1,0)``, ``V(2,0)``, 3 x 92, with their hand-offs
     - 278
   * - drain to the stage-1 decision
     - 11
   * - ``V(h*,1)``, ``V(h*,2)``, 2 x 92
     - 184
   * - drain and final compare
     - 11
   * - result FIFO and output register
     - 2
   * - total
     - 496

The margin is 24 cycles. When two windows arrive back to back, the oldest
block keeps the horizontal array, so the second window's ``H(0)`` runs later
from its stored window and the first block's latency is unchanged (run
latency).

In steady state the vertical array is busy for five passes (460 cycles) plus
the stage-1 drain, and the testbench measures 471 cycles a block against the
480-cycle limit (run workload). The final drain overlaps the next block's
``V(0,0)``. This holds only if the horizontal array runs ahead, so a window
must be able to arrive a whole block early (the second window slot) and the
next block's ``H(0)`` to ``H(2)`` (276 cycles) must finish before the current
block's last vertical pass.

Every pass reads one 64-bit word a cycle, and that is what fixes the lane
counts. At four lanes the words match the lanes exactly. At two lanes each
word serves two cycles, a pass takes 184 cycles, and the figures become about
5 x 184 + 12 = 932 cycles a block against 940 and 39 + 5 x 184 = 959 cycles of
latency against 980. At three lanes a four-field word still takes two cycles,
so the passes are as slow as at two lanes (932 against 633). From five to
eight lanes the word rate holds a pass at 92 cycles (472 against 388 at five
lanes and 250 at eight). At eight lanes the words are two beats wide, a pass
takes 46 cycles, and 8 is accepted with the macro set of `Eight-lane
derivative`_. Any other count would need its own word widths and macros, so
elaboration stops at any count other than 2, 4 and 8.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 18 8 16 20 20

   * - memory
     - macro
     - count
     - size (um)
     - contents
     - address
   * - reference windows
     - fakeram_256x64
     - 2
     - 16.72 x 42.0
     - one window each, by window parity
     - 4 x row + word
   * - horizontal intermediates
     - fakeram7_128x64
     - 6
     - 16.72 x 21.6
     - one kernel of one window slot, macro 3 x parity + kernel
     - 4 x row + group
   * - source blocks
     - fakeregfile_128x64
     - 1
     - 8.36 x 33.6
     - two blocks of 64 words, halves in arrival order
     - 64 x half + 4 x row + group

A reference word is a ``ref_data`` beat as received, and a source word a
``src_data`` beat, of which only the low 10 bits of each field are read. An
intermediate word holds columns ``4g`` to ``4g+3`` of one row, column ``4g+j``
in bits ``16j+15:16j``. Words 92 and up of the reference and intermediate
macros are never used. The macros take 3,852 um2 together.

Every macro returns read data in the cycle after a read and holds it until the
next read. The wrappers drive the write mask to all ones and the chip enable
only on an access. Each macro clock pin also has a clock gate of its own in its
wrapper, open only in cycles with an access of that pin: the chip enable for a
single-port macro, the write enable for the register file's ``wclk`` and the
read enable for its ``rclk``. A macro then sees no clock edge between accesses,
and its read data holds because nothing clocks it. At the sustained workload
the gates are open for about a third of the cycles (see Power). The kit ships no simulation model for fakeram7_128x64 and
the wrong ports for the register file, so we keep our own models of all three
with the kit's pin names.

No single-port macro is written and read in one cycle. A reference SRAM is
written while its window arrives and read only after the window is complete.
``H(k)`` writes one intermediate macro while ``V`` reads another, and the next
window writes the other parity. The source memory has separate read and write
ports, and the next source block is written into one half while the other is
read.

Configuration handshake
-----------------------

The APB side holds a request level ``req``, a ``resend`` flag, a ``reload``
flag and the holding register {lambda, rate0 to rate8}. The core holds an
acknowledge level ``ack``, its own copy of the configuration and
``cfg_valid``. Both levels cross through ``ifs_sync``. On the APB side the
synchronized acknowledge passes one more flop, ``ack_seen``, which does not
load in the setup phase of a COMMIT write. ``commit_pending`` is
``req | ack_seen | resend``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - condition
     - action
   * - APB: COMMIT write, ``commit_pending`` = 0 in its setup phase
     - holding <= {LAMBDA, RATE0..8}, ``req`` <= 1, at the end of the access
       phase
   * - APB: ``req`` = 1 and ``ack_seen`` = 1
     - ``req`` <= 0
   * - APB: ``core_in_reset`` seen, outside a COMMIT setup phase
     - ``resend`` <= 1
   * - APB: ``resend`` = 1, ``req`` = 0, ``ack_seen`` = 0, neither reset
       seen for 3 ``pclk`` cycles
     - holding <= reset values if ``reload`` = 1, then ``req`` <= 1,
       ``resend`` <= 0, ``reload`` <= 0
   * - core: ``req_sync`` = 1, ``ack`` = 0, between two blocks' costs
     - core copy <= holding, ``cfg_valid`` <= 1, ``ack`` <= 1
   * - core: ``req_sync`` = 0 and ``ack`` = 1
     - ``ack`` <= 0

The levels run a four-phase handshake, so after any reset they converge
without an edge to detect. The holding register never changes while ``req`` or
``ack_seen`` is 1, so a copy always sees a stable value. The core copies only
between the last cost of one block and the first cost of the next, never
inside one block's five costs. The copy window closes one cycle before a
block's first vertical pass starts and opens again three cycles after its last pass
starts, when the cost unit has read the last rate.

A COMMIT is decided in its setup phase, where ``apb_pslverr`` is registered
from ``commit_pending``, and ``commit_pending`` keeps that value into the
access phase. At the end of the setup phase ``ack_seen`` holds and ``resend``
cannot be set. ``req`` falls only while ``ack_seen`` is 1, and ``resend``
clears only as ``req`` rises, so a pending 1 stays 1. A pending 0 stays 0,
because ``req`` then rises only from an accepted COMMIT.

Resets
------

``ifs_reset_sync`` synchronizes each reset in its own domain with two flops
and a reset output flop. ASAP7 scan flops have no asynchronous reset, so
control registers are reset synchronously and datapath registers are not
reset. The core's reset is held for 128 ``clk`` cycles after the synchronized
``rst_n`` rises, which ends it at the 131st ``clk`` edge after the pin rises.
That is far longer than the ``pclk`` synchronizer needs to see it (three
``pclk`` cycles are 34 ``clk`` cycles). The APB reset has no stretch.

The synchronized core reset reaches each edge's port logic and the engine
through its own distribution flop (``west_reset_q``, ``north_reset_q``,
``east_reset_q``, ``engine_reset_q``), all on the same stage, so every part of
the core leaves reset in the same cycle. The ready and valid output flops also
clear on the synchronizer's output itself, so the ports close one cycle before
the logic behind them is reset. On the APB side ``apb_reset`` is registered
once more into ``apb_logic_reset``, which resets the registers, and into
``apb_pready`` as its inverse.

Revision B adds one control register without a reset, ``newer_q`` in the
search control. It only holds the answer's bit 46 while the sequencer stays in
ANSWER, and a core reset forces PAIR, which clears it one cycle later. No
pairing and no answer can happen in that cycle.

The table gives, for each output, the ``clk`` edge counted from the change at
``rst_n`` at which it takes its reset value, and how long it keeps it after the
pin rises. The synchronizer's output rises at the 3rd edge after ``rst_n``
falls, so the ready and valid flops and the distribution flops take it at the
4th and the logic behind them is reset from the 5th. At the end of the stretch
the synchronizer's output falls at the 131st edge after the pin rises, the
distribution flops follow at the 132nd, ``cfg_allow`` opens at the 133rd, a
configuration copy that is already waiting sets ``cfg_valid`` at the 134th, and
the ready flops rise at the 135th. A pin change close to a ``clk`` edge can
take one edge more.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - output
     - after ``rst_n`` falls
     - after ``rst_n`` rises
   * - ``ref_ready``, ``src_ready``
     - 0 from the 4th edge
     - 0 through the 134th edge. Both rise at the 135th edge when a COMMIT
       accepted before ``commit_pending`` rose for the reset is waiting, and otherwise
       once the resend has been copied (Interface, Resets).
   * - ``res_valid``
     - 0 from the 4th edge
     - 0 until the result of the first block accepted after the reset
   * - ``res_data``
     - all zeros from the 4th edge
     - all zeros while ``res_valid`` is 0
   * - ``apb_pready``, ``apb_prdata``, ``apb_pslverr``
     - not affected
     - not affected
   * - ``scan_out``
     - 0 in the RTL
     - 0 in the RTL

With ``test_mode`` at 1 there is no synchronizer or stretch, so the same
outputs are 0 from the 1st edge after ``rst_n`` falls. The ready outputs rise
once the core holds the configuration sent again after the reset, at the
times that the Interface gives under Test mode. The APB reset is
counted in ``pclk`` edges and has no stretch. ``apb_pready`` is 0 from the 4th
edge after ``presetn`` falls through the 3rd edge after it rises, and 1 again
from the 4th. ``apb_prdata`` and ``apb_pslverr`` have no reset and follow the
transfer on the bus, and the core's outputs are not affected.

The testbench holds every reset whose pin changes are clear of a clock edge to
these edges. Run core_reset also checks both ends on one reset, with a result
waiting at the port and a COMMIT accepted in the cycles before the APB side
sees the reset. All three outputs are still open after the 3rd edge, and both
ready outputs rise exactly at the 135th edge. Run short_reset also resets the core 40 times
in test mode, for 3 to 10 ``clk`` cycles at ``pclk`` phases spread over a
whole period, on an idle core and with the event toggles left at 1 just after
a clear of the sticky bits, and checks ready, ``core_in_reset``,
``commit_pending`` and the sticky bits after each.

A core reset alone clears ``ack`` and ``cfg_valid`` and drops every block in
flight. ``core_in_reset`` rises with the reset and stays high until the reset
has ended and the APB side has answered. The answer, ``reset_ack``, is the
synchronized ``core_in_reset`` registered once more in ``pclk``, and it crosses
back through its own synchronizer. The APB side therefore sees every core
reset, even a pulse of 3 ``clk`` cycles in test mode, which is far shorter than
a ``pclk`` period. While it sees ``core_in_reset`` it sets ``resend``, so the
last committed configuration is sent again once ``core_in_reset`` has fallen,
and the core accepts no beat until it has that copy. An APB reset alone clears
``req`` and sets ``resend`` and ``reload``. The holding register is not reset,
so a copy in flight still reads a stable value, and the resend then loads the
reset values into it and sends them. After either reset the resend waits 3
``pclk`` cycles. An APB reset can clear ``req`` just after the core raised
``ack``, and that acknowledge can reach ``ack_seen`` up to four cycles later,
when a short APB reset has already ended. Without the wait it would be taken as
the answer to the resend, and the core would keep the old configuration.

The sticky bits are set by events from the core. The core flips a toggle for
each bit, the toggle crosses through ``ifs_sync``, and the APB side sets the
bit when the synchronized toggle changes. Two flips within one ``pclk`` period
would cancel, so the toggles change at most once every 32 ``clk`` cycles
(28.4 ns, almost three ``pclk`` periods), under one counter for all three.
Events that arrive in between are merged into the next change, which loses
nothing that software can see because the bits are sticky.

A reset of one domain alone must never set a sticky bit. While the APB side
sees ``core_in_reset``, and for 3 ``pclk`` cycles after, it loads its
last-seen copy of each toggle instead of comparing. The core clears its
toggles only once the answer is back, so the APB side is already loading its
copies, and no later than ``core_in_reset`` falls. The cleared toggles
therefore reach the APB side at least two ``pclk`` cycles before it compares
again, even when their synchronizer takes one edge more than the one of
``core_in_reset``. An answer counts for this only after it has been low since
``core_in_reset`` last fell. A new reset that ends before the answer to the
previous one has fallen lets ``core_in_reset`` fall on that old answer, with no
clear. It needs none, because the resend after the previous reset has not left
yet, so no block has run and no toggle has changed since the previous clear.
That resend leaves at least 3 ``pclk`` cycles later, so the core takes it after
both resets. After an APB reset the APB side likewise loads its last-seen copies
for 3 ``pclk`` cycles before comparing. Events that reach the APB side inside
these windows are not recorded, so an APB reset loses the events that happen
during it. A toggle change still held back for spacing when a core reset
starts is cleared by that reset and is lost too.

Test mode
---------

Every flop is a scan flop (SDFH, which has only a QN output, so the chains
invert). There are 8 chains whose lengths differ by at most one. Our own odb
scripts swap the flops after the power grid is built and stitch the chains by
location after global placement, because the flow's ``scan_replace`` fails on
ASAP7. Once the clock tree is built the chains are ordered again, so that
consecutive flops share a leaf of the tree wherever they can, each chain starts
by its ``scan_in`` pin and ends by its ``scan_out`` pin. A hop within one leaf
needs no hold buffer. The APB flops form one segment of one
chain behind a DLLx1 lockup latch, and no chain ends on a synchronizer's first
stage. The macros are not scanned. In shift the tester drives ``clk`` and
``pclk`` at 100 MHz in phase.

Every register group with an enable sits behind an ``ifs_clock_gate`` (an ICG
cell whose test enable is ``scan_en``), including the lanes, the coefficient
copies, the skid buffers, the configuration and every SRAM clock pin. With ``test_mode`` at 1 the
reset synchronizers pass their pins straight through.

The sign-off modes set the test controls by case analysis. In ``func``,
``scan_en`` and ``test_mode`` are 0. In ``shift``, ``test_mode`` is 1 and the
case value 1 is applied at the SE pins of the scan flops only. The clock gates'
test enables are left free, because OpenSTA passes no edge through a gate
whose test enable is held at 1, and every flop behind a gate would then have
no clock and no scan path checked. The shift run fails if any scan flop is
unclocked. The flow's own SDC leaves ``scan_en`` and ``test_mode`` free, so
that hold repair after stitching also sees the shift paths.

Spare cells
-----------

The base of release 1.4 carries spare cells, so that a change of function
after the base layers are fixed can be made in metal alone. A metal-only change
cannot add a cell, so every kind that such a change is likely to need is
placed in advance, with its inputs on tie cells and its outputs open. The
spares are added after global placement by ``flow/spares.py``, placed and
legalized with the logic, and are dont_touch gates that repair never sizes or
removes.

Gates come in groups of 15: two INVx1, one BUFx4, one HB2xp67, two NAND2x1,
two NOR2x1 and one each of AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x1,
XNOR2x1 and AO22x1. NAND2 and NOR2 come twice, because most patches are built
from them. The inverters fix polarity, which matters here because every flop
reads out through QN. BUFx4 is the flow's output port driver, HB2xp67 is the
kit's hold delay cell for a new short path, and AO22 stands in for a 2-to-1
mux, which the library lacks. The x1 sizes follow the flow's rule that keeps
the weak xp cells out. There are 19 groups, 285 gates or 1% of the 28,463 logic
cells after global placement. Twelve groups are spread over a grid of 6 by 4
regions in proportion to each region's logic cells. Seven more sit beside the
units that a change of function most likely touches: three beside the result
FIFO and output register, two beside the APB registers and two beside the
search control.

The spare flops are SDFHx1 scan flops with D tied low, all on free-running
clocks. Their clock pins are connected in the base, because connecting a clock
pin in metal would change the clock tree after it was signed off. Four sit
beside each FIFO entry and four beside the output register on ``clk``, six
beside the search control on ``clk`` and six beside the APB registers on
``pclk``. A register behind a clock gate is built on one of them with a hold
mux from the gate's enable net. No spare hangs on a gate's output, because an
unused flop there has a next state that depends on its own, which sign-off's
equivalence cannot decide, while a flop with D tied low on a free clock is
constant. Forty more on ``clk`` are placed five to a chain: the core flops are
cut into eight sectors around the scan pins, as the stitcher cuts its chains,
and each sector gets five spares at the centroids of its flops. All 64 are
stitched and ordered by clock leaf like every other flop, and where a chain
ends up with fewer than five, the stitcher moves spares across the boundary
from the nearest chain that has more, in exchange for an ordinary flop, so
that every chain keeps its length. The spares add about 56 um2 of cells.

Floorplan
---------

The outline is a rectangle of width to height 1.6:1 at 54% starting
utilization, counting the synthesized cells plus the macros. The core lies
1.08 um inside the die on every side. Its area is::

    core area = (cell area + 3,852 um2) / 0.54

The die height is solved so that the core has this area at 1.6:1 for the die,
then the core height is rounded to pairs of rows (0.54 um) and the core width
to whole sites (0.054 um). The planning estimate of 7,700 um2 of cells gave
about 21,400 um2. The trial synthesis (runs/ record trial-synthesis) gave
5,344 um2 of cells, so the core target is (5,344 + 3,852) / 0.54 = 17,031 um2.
That yields the outline below, which is fixed at RTL freeze. The current
netlist (placement run 7 in runs/) gives the same outline.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - die
     - 167.616 x 104.760 um (1.600:1)
   * - core
     - 165.456 x 102.600 um, 1.08 um margin, 380 rows of 3,064 sites
   * - starting utilization
     - (5,344 + 3,852) / 16,976 = 54.2%

The macro stacks fit the core height of 102.6 um. The two reference SRAMs
stack to 84.0 um, a column of three intermediate macros to 64.8 um, and the
source memory is 33.6 um.

Data flows west to east. The columns are as follows, with x from the west
edge of the die. The macro positions are those of the floorplan script, and
the slice script takes each array's range from the macro columns on either
side.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - x (um)
     - contents
   * - 0 to 10.0
     - ``ref_`` port flops, skid buffer and fetch control, beside the pins on
       the middle of the west edge (y 43.7 to 61.0)
   * - 10.0 to 26.8
     - the two reference SRAMs (MY), one at the south edge and one at the
       north edge, pins facing east
   * - 26.8 to 63.7
     - horizontal array, lanes side by side north to south, stages west to
       east, bits south to north
   * - 63.7 to 108.1
     - intermediate SRAMs, slot 0 column MY (63.7 to 80.4) and slot 1 column
       R0 (91.4 to 108.1), three macros each, pins facing an 11.0 um channel
       that holds the write fanout, the addresses and the registered 6:1 read
       select
   * - 108.1 to 144.2
     - vertical array, lanes in line with the horizontal lanes, delay lines at
       the west end
   * - 144.2 to 152.5
     - the source SRAM (R0) at the north edge, below the ``src_`` pins (x
       142.0 to 154.7) and their port flops
   * - 152.5 to 167.6
     - distortion lanes, with accumulation, compare, search control and the
       result FIFO around them, and the ``res_`` port flops at the east pins
       (y 46.1 to 58.6)

The APB registers sit south of the middle, by their pins. The macros' signal
pins are all on M4 along one long side (west at R0), so R0 or MY sets which
way they face, and no other orientation is used. Macros sit on the
manufacturing grid with halos and channels wide enough for their pin escapes.

Pins are placed by script in bit order. West and east pins are on M4, north
and south pins on M5.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - west
     - ``ref_``
     - 91
   * - north
     - ``src_``
     - 67
   * - east
     - ``res_``
     - 66
   * - south
     - ``apb_`` (81), clocks and resets (4), ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out`` (18)
     - 103

Our own slice script places the horizontal, vertical and distortion lane
registers in bit-ordered slices, lanes side by side, found by query on their
names. The global placer puts the other logic around them. In the routed
database every scripted register lies within 2 um of its assigned site.

Clocking
--------

``clk`` has one tree from its south pin, and the clock gates are the ICG cells
of the RTL wrappers. Each SRAM clock pin is driven by its own gate, whose clock
input joins the register tree at the leaf level beside the macro. The gate
takes the place of a leaf buffer there (it is sized up to ICGx5 for the 25 fF
clock pin), so the macro is clocked with the registers around it.
The tree builder balances the gated and free parts of the tree with chains of
delay buffers from its own wire model, and in release 1.2 that left the free
registers 40 to 75 ps after the gated ones that they feed. The flow therefore
measures the built tree at the slow corner and corrects it: every group of
registers under a gate or delay buffer is brought within 17 ps of the mean
arrival by removing or adding one delay buffer at a time, and then every leaf
more than 10 ps early gets a buffer in front of it. Leaves that capture data
inputs get a buffer only while they stay before the mean, since a port input
captured at the mean needs more hold delay. After the tree is built the SDC is
read again and timing is repaired at the slow and fast corners, 30 ps past the
SDC for setup. Hold repair inserts one kind of delay cell, the kit's HB4xp67,
until each path meets its margin, so a path that needs a little more than one
cell's delay gets a second whole cell, about 85 ps at SS. Once the repaired
block is legalized and its parasitics estimated again, every hold cell on a
path with less than 30 ps of setup slack is therefore given the smallest hold
cell (HB1xp67 to HB4xp67) that keeps the path's hold margin, with no cell
added or removed. On the base with spare cells, whose input leaves ended near
the mean, that gives the ``ref_`` inputs' second hold cell as an HB1xp67.
``pclk`` has its own tree for the APB registers only.
The two clocks are asynchronous, and every crossing goes through ``ifs_sync``
or ``ifs_reset_sync`` with its delay bounded by one core period.

Power
-----

The block's power at the sustained workload (one block every 471 cycles), as
the sign-off of the shipped database gives it, is in the integration notes,
Power, with its parts; the figures are estimates. A macro clock pin
sees an edge only in a cycle with an access of that pin, so the share of
cycles in which a gate is open follows the Schedule. In steady state a
reference macro is accessed in about 29 to 39% of the cycles, an intermediate
macro in about 20% (39% for the winning kernel), the source memory's write
port in 14% and its read port in 68%.

The SRAMs' Liberty share is an estimate. The kit's abstract Liberty charges 1.345 pJ
on every rising and falling clock edge whatever the enables are, so a closed
gate saves all of it. A compiled memory spends most of its energy per access,
and gating it would save much less.

Power grid
----------

The grid has M1 and M2 rails under every row, M5 and M6 straps every 2.16 um
(M5 also over every SRAM's M4 supply pins), M7 straps every 4.32 um, and an M8
and M9 mesh of 1.6 um straps every 6 um whose M9 straps are the block's supply
pins. Signals route on M1 to M7 only, and the grid takes about a fifth of the M5
tracks, a third of M6 and a quarter of M7.

Static IR drop is held to 2% per rail, which is 14 mV on VDD and on VSS at the
0.7 V typical supply. Each SRAM is counted at 3 mW, an estimate, because the
abstract models carry no real power. The 3 mW come on top of what the abstract
Liberty charges at the workload, and the analysis adds the cells' own power
from the routed design; the totals are those of the integration notes, Power.
At that load build 13 reads 0.69% on VDD and 0.89% on VSS at 1.125 GHz, and 0.73%
and 0.93% at 1.25 GHz. These figures are estimates.

The analysis feeds the block from bumps, not from all of its M9 pins, because
a grid fed over every pin shows almost no drop. We assume one 16 um bump per
rail every 50 um, the VSS bumps offset by half a pitch in both directions, and
each bump joins every M9 strap of its net under its pad. Each VDD bump then
feeds about 18 mA, and the 6 um mesh spreads it
before it reaches the M5 and M6 straps. The chip grid above the M9 pins adds
its own drop.

LVT is the base flavour, and SLVT is used only by timing repair, on at most 28% of cells
(2.5% in backend run 11).

Timing budgets
--------------

The figures below use SDFHx1 at the slow corner (setup about 25 ps,
clock to QN about 75 ps), the 27 ps setup uncertainty, 5% OCV, and port
registers within 30 ps of the mean clock arrival, which is where the port
budgets count from. The placed and routed timing replaces them.

A register-to-register stage leaves 889 - 27 - 75 - 25 = 762 ps at 1.125 GHz
and 800 - 27 - 75 - 25 = 673 ps at 1.25 GHz, and about 40 ps of derate and
slew take these to roughly 700 and 630 ps of logic. The table gives the port
paths at 1.125 GHz. At 1.25 GHz every outside budget is the same share of
the period, so a ``ref_`` port keeps 800 - 520 = 280 ps inside the block and
``res_ready`` 800 - 320 = 480 ps, 31 and 53 ps less than below.

.. list-table:: Port paths (ps)
   :header-rows: 1
   :widths: 46 18 18 18

   * - term
     - ``ref_`` input
     - ``ref_`` output
     - ``res_ready``
   * - period less the outside budget
     - 889 - 578 = 311
     - 889 - 578 = 311
     - 889 - 356 = 533
   * - setup uncertainty
     - 27
     - 27
     - 27
   * - setup or clock to QN
     - 25
     - 75
     - 25
   * - port register skew to the mean
     - 30
     - 30
     - 30
   * - OCV on the clock path
     - 20
     - 20
     - 20
   * - pin driver or load, route and slew
     - 50
     - 45
     - 10
   * - left
     - about 160
     - about 115
     - about 420

Nothing but the port flop sits between a west pin and its first register, and
``ref_ready`` is a flop beside its pin, so these margins are spent only on the
wire. The ``res_ready`` figure is what is left for the load enable's buffer
tree across the 64 output flops and their load select.

The intermediate read leaves 889 - 27 - 218 (macro access) - 25 = 619 ps,
about 590 ps after derate, for the route into the channel and the registered
6:1 select. This rests on the abstract SRAM model and is an estimate.

Sizes
-----

The trial synthesis ran at four lanes with ``flow/synth.tcl`` (LVT at the slow
corner, 889 ps target, flat, no adder map, scan flops and clock gates never
inferred). It gave 41,052 cells, below the planned 50,000, and nothing is
padded or cut to reach that estimate. Four lanes stay, because it is the count
nearest to 50,000 that the nine macros support (two lanes would be about half
the size). The current netlist is release 1.3's, synthesized for 800 ps, with
the read select and the group count duplicated at their fanout stems.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - trial synthesis (runs/ record trial-synthesis)
     - current netlist (backend run 11 in runs/)
   * - lanes
     - 4
     - 4
   * - cells, nine macros included
     - 41,052
     - 39,861
   * - cell area
     - 5,344 um2 (7,700 um2 planned)
     - 5,249 um2
   * - flops
     - 5,023
     - 5,089
   * - clock gates
     - 76
     - 102, ten of them on SRAM clock pins
   * - scan chain length, 8 chains
     - 627 or 628
     - 644 or 645, 64 spare flops among them (636 or 637 in release 1.3)
   * - macro area
     - 3,852 um2
     - 3,852 um2
   * - core outline
     - 165.456 x 102.600 um
     - 165.456 x 102.600 um
   * - pins
     - 327
     - 327

After placement in backend run 10 the block holds 40,624 cells with its 3,452
tap cells (5,802 um2, 56.9% of the core), one of them SLVT. The routed base of
release 1.4 holds 43,929 cells (6,267.8 um2, build 12c), the 349 spare cells and 51 spare
tie cells among them.

Eight-lane derivative
---------------------

``kalyke_ifs8`` is the same engine at eight filter lanes, for a part that
needs twice the search rate of one copy. It has the function of revision B
and its ID reads 0x4B49_0208. It keeps the ports, port formats, edges,
budgets, clocks, modes, layers and IR-drop limit of ``kalyke_ifs``, is
hardened flat on ASAP7 with an outline of its own, and is signed off at
1.125 GHz (0.889 ns) only. What differs at its ports is given in the
Interface page (Eight-lane derivative). Everything above holds for it except
what this section changes.

rtl/ stays at revision A for the four-lane base, so the derivative is built
from a copy of rtl/ with the revision B patches of eco/ applied, at
``IFS_LANES`` = 8, with the define ``KALYKE_IFS8`` naming the top module
``kalyke_ifs8`` (Design review, DR-10). Its file list takes the reference and
source wrappers and the SRAM gate check from rtl/wide/ and sim/checks/wide/,
which have the module names of the four-lane ones. The logic that eight
lanes add is empty at four lanes, so the four-lane netlist does not change.

Words and macros
~~~~~~~~~~~~~~~~

Words follow the lanes, so that every pass still reads one word a cycle and
takes 368 / 8 = 46 cycles. Word ``w`` below is the address within a window,
a kernel or a block.

.. list-table::
   :header-rows: 1
   :widths: 16 18 44 22

   * - word
     - width
     - contents
     - count
   * - reference
     - two beats
     - 12 samples of one row, beat ``2w`` in bits 59:0 and beat ``2w+1`` in
       bits 119:60
     - two a row, 46 a window
   * - intermediate
     - eight 16-bit fields
     - columns ``8g`` to ``8g+7`` of one row, column ``8g+j`` in bits
       ``16j+15:16j``
     - two a row, 46 a kernel
   * - source
     - two beats
     - eight samples of one row, beat ``2w`` in bits 63:0 and beat ``2w+1``
       in bits 127:64, so column ``8g+j`` in bits ``16j+9:16j``
     - two a row, 32 a block

.. list-table::
   :header-rows: 1
   :widths: 18 18 8 16 20 20

   * - memory
     - macro
     - count
     - size (um)
     - contents
     - address
   * - reference windows
     - fakeram7_128x64
     - 4
     - 16.72 x 21.6
     - two a window slot, even beats in the low macro and odd beats in the
       high one
     - 2 x row + word
   * - horizontal intermediates
     - fakeram7_128x64
     - 12
     - 16.72 x 21.6
     - two a kernel of one window slot, bits 63:0 and 127:64 of its words,
       numbered 3 x parity + kernel
     - 2 x row + group
   * - source blocks
     - fakeregfile_64x64
     - 2
     - 8.36 x 28.0
     - even beats in the low macro and odd beats in the high one, two blocks
       of 32 words, halves in arrival order
     - 32 x half + 2 x row + group

Each reference macro stores a beat as received, its six samples in bits 59:0,
and a read joins the two 60-bit halves into the 120-bit word of the table.
Words 46 and up of the reference and intermediate macros are never used, and
the two register files are full. The 18 macros take 6,247 um2 together. The
kit's simulation model of fakeregfile_64x64 has the wrong ports, like that of
the larger register file, so we keep our own with the kit's pin names.

Beat ``b`` of a window goes to word ``b/2`` of the low macro of its slot when
``b`` is even and of the high macro when ``b`` is odd. ``b`` counts from the
window's first beat and restarts after ``ref_last`` and after a core reset.
Each of the two macros has its own chip enable and clock gate, so a beat is
written as it arrives and never waits for a partner, and a window of odd
length leaves nothing behind. A read enables both macros and returns 12
samples. Collecting pairs of beats into 128-bit words instead would fail on a
malformed window of 91 beats. Its last beat would wait, beat 0 of the next
window would complete the word, and every later window would be stored one
beat off and costed wrongly without an error (Design review, DR-13). Run
framing at eight lanes sends windows of odd and wrong lengths, each followed
by good windows, and checks them against the model.

One fakeram_256x128 for each window slot would hold the 128-bit words in a
single macro, but the two of them use 46 of their 256 words and take 2,809
um2. At 84.0 um each they cannot be stacked in the core height, and side by side the western macro's pins would face the back of
the eastern one with 4 um between the halos (Design review, DR-12). The four
fakeram7_128x64 take 1,445 um2 and stack to 86.4 um.

An intermediate word is written to both macros of its pair in one cycle and
read from both together. Source beat ``b`` of a block goes to the low
register file when ``b`` is even and to the high one when ``b`` is odd, at
word 32 x half + ``b/2``, where half is the half of the source memory that the
block took at its first beat. As at four lanes only beats 0 to 63 are stored,
so a long block never writes into the other half. The halves are taken in arrival order, as at
four lanes, and never by block parity. In the slip example of the Interface
page (Pairing by tag), the merged source block 7 and source block 9 take
different halves although both tags are odd and windows 7 and 9 share a
slot, so a half chosen by parity would be wrong for one of them (Design
review, DR-15). Run framing covers that example at eight lanes.

Eight-lane schedule
~~~~~~~~~~~~~~~~~~~

A horizontal pass reads two window words a row and writes two intermediate
words a row, one for each group of eight columns. A vertical pass runs through
the two groups in turn, rows 0 to 22 in each, and each word read gives one
field to each of the eight lanes. The distortion lanes read the matching
source word for each valid output row. ``H(0)`` on the incoming beats is
paced by the port at one word every two beats, so it takes 92 cycles when a
beat arrives every cycle, while ``H(1)`` and ``H(2)`` take 46 each. A block's
horizontal passes then take 184 cycles, and the horizontal array still runs
ahead of the vertical one.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step at eight lanes
     - cycles
   * - ``H(0)`` tail, from the last beat to the last intermediate write
     - 7
   * - start of ``V(0,0)``
     - 1
   * - ``V(0,0)``, ``V(1,0)``, ``V(2,0)``, 3 x 46, with their hand-offs
     - 140
   * - drain to the stage-1 decision
     - 11
   * - ``V(h*,1)``, ``V(h*,2)``, 2 x 46
     - 92
   * - drain and final compare
     - 11
   * - result FIFO and output register
     - 2
   * - total
     - 264

The latency limit is 290 cycles, which leaves 26 cycles. In steady state the
vertical array is busy for five passes (230 cycles) plus the stage-1 drain,
241 cycles a block against the 250-cycle limit. Runs workload and latency
measure both at eight lanes.

The interval leaves only 9 cycles. Any register added to the four-lane
pipeline between the intermediate read and the stage-1 decision lengthens the
stage-1 drain, which counts in the interval as well as in the latency, so at
most nine cycles can be added on that path (Design review, DR-14). Such a register
lengthens the final drain too, so nine of them give 264 + 18 = 282 cycles of
latency.

Eight lanes need sixteen coefficient copies, a registered read select of 768
inputs (six 128-bit words), and a sum of eight squared differences a cycle,
which takes one more adder level ahead of the accumulator. Wires across the
core are about 1.4 times longer. These paths are met in the RTL and its
netlist, and no budget is relaxed for them.

Eight-lane floorplan
~~~~~~~~~~~~~~~~~~~~

The outline is a rectangle of width to height 1.6:1 at 54% starting
utilization, solved as at four lanes from::

    core area = (cell area + 6,247 um2) / 0.54

with the cell area of the derivative's trial synthesis. The outline is given
in the run record of the trial synthesis, and it is fixed at RTL freeze.

Data flows west to east as at four lanes. Every macro of the set has its
signal pins on M4 along one long edge, so the macros are stacked in columns
with their pins facing logic or a channel, and none is placed with its pins
facing the back of another. The four reference macros stack to 86.4 um at the
west, behind the ``ref_`` port flops, with their pins facing east. The twelve
intermediate macros form columns by window parity whose pins face a channel
that holds the write fanout, the addresses and the registered 128-bit read
select. Two columns of six are 129.6 um tall, and the core of the trial
outline holds them, so the derivative has one channel. The arrays share the
free width in proportion to their cell area, so that none spills into the
channel, whose wires would then have to cross a macro column on M6 (run
record of the floorplan and placement). The two register files stack to
56.0 um at the north-east, below the ``src_`` pins, in R0 with their pins
facing west toward the distortion lanes. The eight lanes sit side by side north
to south in both filter arrays and in the distortion lanes, and the slice
script places them as at four lanes. Pins keep their edges, layers and bit
order, and the macro positions are those of the derivative's floorplan
script.

The power grid follows the rules of `Power grid`_, and the power and IR-drop
analysis counts each of the 18 macros at 3 mW on top of its Liberty power, 54
mW for the macros before their Liberty share, an estimate. The derivative has
not been analysed at that load yet. Its first pass read 0.50% at 45.0 mW with
the macros at their Liberty power alone.

Clocks, scan and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree is built and corrected as at four lanes. Every macro clock pin
has a clock gate of its own that joins the ``clk`` tree at the leaf level
beside the macro. The 16 single-port macros and the two clock pins of each
register file make 16 + 2 x 2 = 20 gated SRAM clock pins.

There are eight scan chains whose lengths differ by at most one, stitched and
ordered as at four lanes, with the APB flops in one segment of one chain
behind the DLLx1 lockup latch. The spare gates come in the groups of 15 of
`Spare cells`_, about 1% of the logic cells after global placement, and every
chain holds at least five spare scan flops on ``clk``.

The derivative was planned at 75,000 cells, because the lane units were about
85% of the four-lane trial synthesis and they double (41,052 x 1.85 gives
about 76,000; the size check allows 1.5 times the plan). Its cell count,
outline, chain lengths, spare counts and timing are measured and kept in its
run records in runs/. Figures that rest on the abstract SRAM models are
estimates.

Revisions
---------

Revision B is made from the release 1.4 base as a metal-only ECO, so the
arithmetic, schedule and floorplan above hold for both revisions.
It changes two things seen at the ports (Interface, Results and APB
registers). Result bit 46, ``tag_mismatch``, is 1 when a window is answered as
malformed because the oldest complete source block is newer, and 0 in every
other result. ID carries the revision in bits 15:8 and reads 0x4B49_0204 at
four lanes. Revision A (releases 1.0 to 1.3 and the 1.4 base) leaves bit 46 at
0 in every result and reads 0x4B49_0104. The search control already decides
which pairings answer a window for a newer source block, so revision B only
carries that decision through the result FIFO to the port.
