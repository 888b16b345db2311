Interface
=========

Kalyke-IFS takes a reference window of 23 rows by 24 samples and a 16x16
source block, costs five of the nine AV1 kernel pairs, and answers each window
with one 64-bit result. Three streams on ``clk`` carry the windows, the source
blocks and the results. An APB slave on ``pclk`` holds lambda and the rate
table. This page gives everything that is seen at the pins, cycle by cycle,
and is the reference for the testbench. The arithmetic behind ``pair`` and
``cost`` is in the Specification.

This page describes revision B. Revision A differs only in result bit 46 and in
the ID register, as noted under `Results`_ and `APB registers`_.

Ports
-----

Every output is driven from a flop. Every stream input except ``res_ready``
lands in a flop beside its pin, and ``res_ready`` drives the load enable of the
result output register directly. The APB inputs reach their registers through
the address decode, which the 4 ns APB budget allows. ``scan_en`` and
``test_mode`` are static in functional mode and go straight to the clock gates
and the reset multiplexers.

.. list-table::
   :header-rows: 1
   :widths: 22 8 7 8 10 45

   * - port
     - dir
     - width
     - edge
     - clock
     - function
   * - ``clk``
     - in
     - 1
     - south
     - clk
     - core clock, 0.889 ns (1.125 GHz) or 0.800 ns (1.25 GHz)
   * - ``rst_n``
     - in
     - 1
     - south
     - none
     - core reset, active low, asynchronous
   * - ``pclk``
     - in
     - 1
     - south
     - pclk
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - south
     - none
     - APB reset, active low, asynchronous
   * - ``ref_valid``
     - in
     - 1
     - west
     - clk
     - reference beat valid
   * - ``ref_ready``
     - out
     - 1
     - west
     - clk
     - reference beat accepted
   * - ``ref_data``
     - in
     - 64
     - west
     - clk
     - six window samples
   * - ``ref_desc``
     - in
     - 24
     - west
     - clk
     - tag and phases, read with a window's first beat
   * - ``ref_last``
     - in
     - 1
     - west
     - clk
     - last beat of a window
   * - ``src_valid``
     - in
     - 1
     - north
     - clk
     - source beat valid
   * - ``src_ready``
     - out
     - 1
     - north
     - clk
     - source beat accepted
   * - ``src_data``
     - in
     - 64
     - north
     - clk
     - four source samples, tag on a block's first beat
   * - ``src_last``
     - in
     - 1
     - north
     - clk
     - last beat of a source block
   * - ``res_valid``
     - out
     - 1
     - east
     - clk
     - result valid
   * - ``res_ready``
     - in
     - 1
     - east
     - clk
     - result taken (used unregistered)
   * - ``res_data``
     - out
     - 64
     - east
     - clk
     - result
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - south
     - pclk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - south
     - pclk
     - byte address, decoded in full
   * - ``apb_pwdata``
     - in
     - 32
     - south
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - south
     - pclk
     - read data
   * - ``apb_pready``
     - out
     - 1
     - south
     - pclk
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - south
     - pclk
     - transfer error
   * - ``scan_en``
     - in
     - 1
     - south
     - none
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - south
     - none
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - south
     - clk, pclk
     - chain inputs, unconnected in the RTL
   * - ``scan_out``
     - out
     - 8
     - south
     - clk, pclk
     - chain outputs, 0 in the RTL, stitched in the layout

The port budgets of the Integration notes (Port timing) count from the mean
clock arrival at the block's registers, which moves with the corner. In the
routed block of backend run 11 the ``clk`` tree reaches its registers 267.9 ps
after the pin on average at SS, 202.7 ps at TT and 165.9 ps at FF, and the
``pclk`` tree 198.4, 147.6 and 119.0 ps. The hand-off SDCs give every port
delay against the clock pin of the register nearest that mean at all three
corners (``-reference_pin``), so that one file holds at every corner. A delay
for one corner is the budget plus that corner's mean. For example, a ``ref_``
input at SS must arrive no later than 578 + 267.9 = 845.9 ps after the ``clk``
edge at the block's ``clk`` pin at 1.125 GHz, and 520 + 267.9 = 787.9 ps at
1.25 GHz.

Streams
-------

A beat transfers on a rising edge of ``clk`` at which both valid and ready are
high. The upstream may raise or drop ``ref_valid`` and ``src_valid`` in any
cycle, and may change the data while valid is low. The block may drop
``ref_ready`` or ``src_ready`` in any cycle, for example when both window slots
are taken. A ready that is high in a cycle means that the beat presented in
that cycle is taken.

On the result port, once ``res_valid`` is high it stays high, with
``res_data`` unchanged, until the result transfers. The only exception is a
core reset, which drops the result. The next result can be presented in the
cycle after a transfer.

Reference windows
-----------------

Beats of a window are numbered from 0. Beat ``n = 4r + w`` carries row ``r``
(0 to 22) and columns ``6w`` to ``6w+5`` (``w`` = 0 to 3), so a row takes four
beats and a window 92 beats. The samples are unsigned 10-bit values. Column 23
arrives with the last beat of each row but is never read.

.. list-table:: ``ref_data``
   :header-rows: 1
   :widths: 30 70

   * - bits
     - contents
   * - ``10i+9:10i``, i = 0 to 5
     - window sample at row ``r``, column ``6w+i``
   * - 63:60
     - ignored

.. list-table:: ``ref_desc``, read with beat 0 only
   :header-rows: 1
   :widths: 30 70

   * - bits
     - contents
   * - 23:8
     - ``tag``, the block's identity
   * - 7:4
     - ``phase_y``, vertical phase in sixteenths, 0 to 15
   * - 3:0
     - ``phase_x``, horizontal phase in sixteenths, 0 to 15

A window is every beat up to and including the beat with ``ref_last`` high.
Exactly 92 beats make a well-formed window, and any other count makes it
malformed. Only the first 92 beats are stored. Later beats are still accepted
and then dropped, so that the window ends at its ``ref_last``. Beat 0 is the
first beat accepted after a beat with ``ref_last`` high or after a core reset.
The descriptor is the one presented with beat 0, and ``ref_desc`` is ignored
on every other beat.

Source blocks
-------------

Beat ``n = 4r + g`` of a source block carries row ``r`` (0 to 15) and columns
``4g`` to ``4g+3``. Each 16-bit field holds one sample in its low 10 bits. On
beat 0 the upper six bits of fields 0 to 2 carry the block's tag.

.. list-table:: ``src_data``
   :header-rows: 1
   :widths: 30 70

   * - bits
     - contents
   * - ``16j+9:16j``, j = 0 to 3
     - source sample at row ``r``, column ``4g+j``
   * - 15:10
     - ``tag[5:0]`` on beat 0, ignored on other beats
   * - 31:26
     - ``tag[11:6]`` on beat 0, ignored on other beats
   * - 45:42
     - ``tag[15:12]`` on beat 0, ignored on other beats
   * - 47:46, 63:58
     - ignored

For example, beat 0 of a block with tag 0x1234 and all four samples 0 is
``src_data`` = 0x0000_0400_2000_D000.

A source block is every beat up to and including the beat with ``src_last``
high. Exactly 64 beats make a well-formed block, and any other count makes it
malformed. Only the first 64 beats are stored and later ones are dropped. Beat
0 is the first beat accepted after a beat with ``src_last`` high or after a
core reset, and the tag is the one carried on beat 0.

The upstream should drive the tag bits on every beat of a source block and hold
``ref_desc`` for the whole window. The block reads them on beat 0 only, but
after a core reset the first beat of a tail that is still arriving counts as
beat 0, so the tail then carries its own tag. The pairing rules below discard
or answer it without disturbing the next blocks. A tail sent with its tag bits
at 0 is paired as a block with tag 0.

Pairing by tag
--------------

Windows and source blocks are queued separately and may arrive in any order
relative to each other. The block holds at most two windows and at most two
complete or partial source blocks, and up to two beats in each port's skid
buffer. The oldest unanswered window is paired with
the oldest complete source block. With ``d = (window tag - source tag) mod
2^16`` the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - ``d``
     - outcome
     - result
     - sticky bit
   * - 0
     - Both are consumed. If both are well formed the block is searched.
       Otherwise it is answered as malformed.
     - normal, or malformed
     - ``ref_frame_error`` or ``src_frame_error`` as framed
   * - 1 to 32767
     - The source block is older. It is discarded without a result, and the
       window waits for the next source block.
     - none for the source block
     - ``tag_mismatch``
   * - 32768 to 65535
     - The source block is newer. The window is answered as malformed and the
       source block stays for the next window.
     - malformed, window's tag
     - ``tag_mismatch``

The upstream sends tags in serial-number order modulo 2^16 (each tag within
32767 of the last), and gives a window and its source block the same tag. The
oldest waiting window and the oldest waiting source block are never more than
32767 apart in tag order. After a core reset both streams may start at any
tag. After
a slip both streams realign at the next tag they share. For example, if
``src_last`` of block 7 is lost, source blocks 7 and 8 merge into one malformed
block tagged 7. Window 7 is answered as malformed, window 8 meets source block
9 (``d`` = 65535) and is answered as malformed, and window 9 pairs with source
block 9 as usual.

A window is answered only after its last beat has been accepted. Framing events
set their sticky bit whatever the pairing does with the block, for example a
malformed source block that is then discarded sets both ``src_frame_error`` and
``tag_mismatch``.

Results
-------

.. list-table:: ``res_data``
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - contents
   * - 63:48
     - ``tag``
     - the window's tag
   * - 47
     - ``error``
     - 1 for a malformed or mismatched block
   * - 46
     - ``tag_mismatch``
     - 1 when the window was answered as malformed for a newer source block
   * - 45:36
     -
     - 0
   * - 35:32
     - ``pair``
     - winning pair, 0 to 8 (0 when ``error`` is 1)
   * - 31:0
     - ``cost``
     - winning cost, below 2^29 (0xFFFF_FFFF when ``error`` is 1)

Bit 46 is 1 in the result of a window that is answered as malformed because
the oldest complete source block is newer, which is ``d`` from 32768 to 65535
in the pairing table. This holds whether the window itself was well formed or
not. Bit 46 is 0 in every other result. That includes every normal result and
every result answered as malformed at ``d`` = 0 because the window, the source
block or both were framed wrong. With ``error`` at 1, bit 46 therefore tells a
lost source block from a framing fault.

In the slip example of `Pairing by tag`_, window 7 is answered with
0x0007_8000_FFFF_FFFF (bit 46 at 0, because it met source block 7 at ``d`` =
0), window 8 with 0x0008_C000_FFFF_FFFF (bit 46 at 1), and window 9 with a
normal result and bit 46 at 0.

Note that the STATUS bit of the same name covers more cases. It is set by
every pairing at ``d`` other than 0, including a source block discarded as
older, which produces no result.

In revision A (releases 1.0 to 1.3 and the 1.4 base) bit 46 is 0 in every
result, so bits 46:36 are all 0. Every other result bit is the same in both
revisions.

The pair index is three times the vertical kernel plus the horizontal kernel.

.. list-table::
   :header-rows: 1

   * - pair
     - vertical kernel
     - horizontal kernel
   * - 0, 1, 2
     - regular
     - regular, smooth, sharp
   * - 3, 4, 5
     - smooth
     - regular, smooth, sharp
   * - 6, 7, 8
     - sharp
     - regular, smooth, sharp

Every window gets exactly one result, and results leave in window order. The
result FIFO holds two results. When ``res_ready`` stays low, the next result
waits in the FIFO, and a block does not start its vertical passes until it
holds a FIFO entry, so the engine stops between blocks and never loses or
reorders a result. Malformed and mismatched blocks also take a FIFO entry in
order, but cost no vertical passes.

Throughput and latency
----------------------

At four lanes the block must meet these figures. In general they are
1840/LANES + 20 and 1840/LANES + 60 cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - figure
     - limit
     - condition
   * - block interval
     - 480 cycles
     - mean cycles between results once full, both streams always valid,
       ``res_ready`` high
   * - result latency
     - 520 cycles
     - from the later of a block's ``ref_last`` and ``src_last`` beats to its
       ``res_valid``, counted in ``clk`` edges from the one that takes the
       later last beat to the first one that samples ``res_valid`` high, when
       the engine was idle at the block's first beat and ``res_ready`` is
       high

The latency limit also holds for the first of two windows sent back to back
on an idle engine, with the source blocks at full or half rate.

APB registers
-------------

Transfers follow APB with zero wait states outside an APB reset. Writes take
effect on the ``pclk`` edge that ends the access phase. All 12 bits of
``apb_paddr`` are decoded, so an address whose bits 1:0 are not 0 (0x005, for
example) is unmapped.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 16 48

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - 0x4B49_0204
     - 0x4B49_0200 + LANES, see below
   * - 0x004
     - STATUS
     - RO, W1C
     - ``commit_pending`` 1, sticky bits 0, ``core_in_reset`` and ``busy``
       as seen
     - state and sticky bits
   * - 0x008
     - COMMIT
     - WO
     -
     - a write of any value requests a configuration copy, reads 0
   * - 0x00C
     - LAMBDA
     - RW
     - 0
     - bits 15:0 ``lambda``, unsigned
   * - 0x010 + 4n, n = 0 to 8
     - RATE0 to RATE8
     - RW
     - 0
     - bits 11:0 ``rate[n]`` of pair n, unsigned
   * - any other, including unaligned
     -
     -
     -
     - reads 0, writes ignored, no error

Bits not listed read 0 and ignore writes.

.. list-table:: ID
   :header-rows: 1
   :widths: 14 86

   * - bits
     - contents
   * - 31:16
     - 0x4B49
   * - 15:8
     - revision, 2 for revision B
   * - 7:0
     - LANES, 4 in the hardened block

Revision A reads 0x4B49_0104, with 1 in bits 15:8. Software that relies on
result bit 46 should check bits 15:8 first.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 8 22 10 60

   * - bit
     - name
     - access
     - meaning
   * - 0
     - ``commit_pending``
     - RO
     - a configuration copy is on its way to the core or has not yet
       been acknowledged back, or a resend after a reset is due
   * - 1
     - ``core_in_reset``
     - RO
     - the core's reset, held until the APB side has answered it, as seen
       in ``pclk``
   * - 2
     - ``busy``
     - RO
     - the core holds an accepted beat of a window whose result has not
       transferred, or of a source block not yet paired or discarded
   * - 8
     - ``ref_frame_error``
     - W1C
     - a malformed window was framed
   * - 9
     - ``src_frame_error``
     - W1C
     - a malformed source block was framed
   * - 10
     - ``tag_mismatch``
     - W1C
     - a pairing found ``d`` other than 0

``core_in_reset`` and ``busy`` are registered in ``clk`` and then pass a
two-flop synchronizer, so they lag the core by up to two ``clk`` cycles plus two
to three ``pclk`` cycles. ``core_in_reset`` falls only once the reset has ended
and the APB side's answer has come back (see `Resets`_). Writing 1 to a sticky bit clears it, and writing 0
leaves it. If a clear and a new event of that bit fall in the same ``pclk``
cycle, the bit stays set.

The core passes events to the APB side as one toggle per sticky bit. The
toggles change at most once every 32 ``clk`` cycles, and events that arrive in
between are merged into the next change, so a sticky bit is set within 32
``clk`` cycles plus four ``pclk`` cycles of its event. The event comes no later
than the result of the window concerned. Some events are not recorded at all
(see `Resets`_).

A COMMIT write is decided in its setup phase. ``apb_pslverr`` is 1 in the
access phase of a COMMIT write whose setup phase finds ``commit_pending`` at 1,
and that write has no effect. A COMMIT whose setup phase finds it at 0 is
accepted, unless an APB reset holds it (see `Resets`_). The APB side holds
``commit_pending`` steady from the setup phase into the access phase, so
``apb_pslverr`` always matches ``commit_pending`` as it stands in the access
phase. No other transfer ever errors.

Configuration
~~~~~~~~~~~~~

LAMBDA and RATE0 to RATE8 always take writes, but the core never sees them
directly. An accepted COMMIT copies all ten registers, as they stand, into a
holding register and sends the set to the core, which adopts it between two
blocks. A block uses the configuration that the core holds when its
first vertical pass starts. Every block therefore uses one lambda and one rate table for all five
costs. A copy that lands while a block is being costed waits for the end of
that block's costs and is used from the next block on. Once a block has used a
new configuration, every later block uses it or a newer one.

Software writes the registers, writes COMMIT, and polls ``commit_pending``
until it reads 0 before the next COMMIT. With the core between blocks, the copy
reaches the core within 5 ``clk`` cycles of the COMMIT's access phase, and
``commit_pending`` reads 0 again 7 to 10 ``pclk`` cycles after it.

Outputs in every cycle
----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - output
     - value
   * - ``ref_ready``, ``src_ready``
     - 0 in every cycle in which the core is in reset, and after a core reset
       until the core holds a configuration copied after it. Otherwise 1 when
       the port can take a beat.
   * - ``res_valid``
     - 0 in every cycle in which the core is in reset, 1 while a result is
       presented.
   * - ``res_data``
     - the presented result while ``res_valid`` is 1, all zeros in every cycle
       in which ``res_valid`` is 0.
   * - ``apb_pready``
     - 0 in every cycle in which the APB logic is in reset, 1 in every other
       cycle.
   * - ``apb_prdata``
     - in every access-phase cycle of a read (``apb_psel``, ``apb_penable``
       high, ``apb_pwrite`` low), the addressed register as it stood in the
       cycle before. That cycle is the setup phase, or the previous cycle of
       an access phase waited by an APB reset. 0 in every other cycle.
   * - ``apb_pslverr``
     - 1 in the access phase of a COMMIT write whose setup phase, or whose
       previous waited cycle, found ``commit_pending`` at 1. 0 in every other
       cycle.
   * - ``scan_out``
     - 0 in the RTL. In the layout, the last flop of each chain.

Resets
------

Each reset is synchronized in its own domain and resets the control registers
synchronously, so its clock must run while it is low. ``rst_n`` must stay low
for at least 3 ``clk`` cycles and ``presetn`` for at least 3 ``pclk`` cycles.
A shorter pulse may or may not be taken. At power-up both are asserted, and no
software write is needed before traffic, because the APB side sends the reset
configuration to the core by itself.

Edges below are counted from the change at the pin. Each synchronizer can take
one edge more when the pin changes close to a clock edge.

Core reset alone
~~~~~~~~~~~~~~~~

``ref_ready``, ``src_ready`` and ``res_valid`` fall at the 4th ``clk`` edge
after ``rst_n`` falls, and the logic behind them is reset from the 5th edge
on. The reset is held for 128 ``clk`` cycles after the synchronized ``rst_n``
rises, so it ends at the 131st ``clk`` edge after the pin rises, however short
the pulse was, and the APB side always sees it. The reset drops every window,
source block and result in flight and empties the queues and the result FIFO.
The core's configuration copy is dropped too. The APB registers, the sticky
bits and the holding register keep their values.

During the core reset ``ref_ready``, ``src_ready`` and ``res_valid`` are 0 and
``res_data`` is all zeros. The APB port carries on as usual. ``core_in_reset``
reads 1 once the APB side sees the reset, and ``commit_pending`` reads 1 from
the cycle after ``core_in_reset`` first reads 1 until the resend has completed,
in functional and in test mode. A beat
accepted on or before the 4th ``clk`` edge after ``rst_n`` falls is dropped
with its block. A result that transferred on or before that edge counts as
delivered.

When the APB side no longer sees the reset, it waits 3 ``pclk`` cycles and then
sends the last accepted configuration again (the reset values if there was no
COMMIT since the last APB reset). The request leaves at the 6th ``pclk`` edge
after the 132nd ``clk`` edge, or the 7th when a synchronizer takes one edge
more. ``ref_ready`` and ``src_ready`` rise at the 4th or 5th ``clk`` edge after
that, once the core holds the copy. With the APB
logic out of reset and no COMMIT in flight, this is no later than 138 ``clk``
cycles plus 7 ``pclk`` cycles after ``rst_n`` rises (about 193 ns). A COMMIT
accepted before ``commit_pending`` rose for the reset is delivered first, so
ready can then rise earlier. A beat presented in the first cycle after the reset ends waits
until ready rises.

The upstream is expected to restart both streams at a block boundary. A
partial window or source block that still arrives is framed by its last beat
and then answered or discarded by the pairing rules. No sticky bit is set by
the reset itself. An event in the last 32 ``clk`` cycles before the reset
starts can be lost, and so can an event of a block that the reset drops before
its result. A toggle change still held back for spacing is cleared by the
reset, a change can reach the APB side together with the reset, and a block
that waits at a port or is not yet paired has not raised its event.

APB reset alone
~~~~~~~~~~~~~~~

``apb_pready`` falls at the 4th ``pclk`` edge after ``presetn`` falls and rises
at the 4th ``pclk`` edge after ``presetn`` rises. The APB logic is in reset in
exactly the cycles in which ``apb_pready`` is 0. The reset takes effect at
the end of the first cycle with ``apb_pready`` at 0. LAMBDA, the rates and the
sticky bits return to 0 then, and ``commit_pending`` reads 1 from then until
the resend completes. A transfer whose access phase falls in the reset is
held, and completes in the first cycle with ``apb_pready`` at 1. A held read
returns the registers' reset values, and a held STATUS read returns
``commit_pending`` 1 and the sticky bits 0, with ``core_in_reset`` and
``busy`` as seen. A held write is applied to the reset values, and a held
COMMIT is refused with ``apb_pslverr``, because the resend after the reset
holds ``commit_pending`` at 1. A transfer whose setup phase is
in the first cycle after the reset ends completes with zero wait states. The
core's ports are not affected.

The core keeps running with its current configuration. Once the reset has
ended and 3 more ``pclk`` cycles have passed, the APB side sends the reset
values (lambda 0, every rate 0) to the core, which adopts them at its next
block boundary. Until that copy has completed, ``commit_pending`` reads 1, so
a COMMIT right after an APB reset is refused. The wait keeps an acknowledge
left over from before the reset from being taken as the answer to the resend.

Events that reach the APB side while the APB logic is in reset, or within 3
``pclk`` cycles after it, are not recorded, so an APB reset loses the events
that happen during it. The same holds while the APB side sees the core in
reset and for 3 ``pclk`` cycles after. No event is ever reported falsely.

Test mode
~~~~~~~~~

In functional mode ``scan_en`` and ``test_mode`` are 0. With ``test_mode`` at 1
each internal reset follows its pin directly, with no synchronizer and no
stretch, so the tester controls reset. ``ref_ready``, ``src_ready`` and
``res_valid`` then fall at the 1st ``clk`` edge after ``rst_n`` falls, and
``apb_pready`` is 0 from the 1st ``pclk`` edge after ``presetn`` falls to the
1st ``pclk`` edge after it rises.

The APB side still sees every core reset of at least 3 ``clk`` cycles and
sends the configuration again, because the core holds ``core_in_reset`` until
the reset has ended and the APB side has answered it. The answer lets
``core_in_reset`` fall at the 3rd ``clk`` edge after the 3rd ``pclk`` edge
after ``rst_n`` falls, or one ``pclk`` edge later when a synchronizer takes
one edge more. For a reset that ends before that, such as one of 3 ``clk``
cycles, the request leaves at the 9th ``pclk`` edge after ``rst_n`` falls, or
up to the 11th, and ``ref_ready`` and ``src_ready`` rise at the 4th or 5th
``clk`` edge after that, no later than 12 ``pclk`` cycles after ``rst_n``
falls. For a longer reset the request leaves at the 6th ``pclk`` edge after
``rst_n`` rises, or the 7th. ``core_in_reset``
reads 1 from the 2nd or 3rd ``pclk`` edge after ``rst_n`` falls until 2 or 3
edges after the core has let it fall, which is 2 to 4 ``pclk`` cycles for a
reset of 3 ``clk`` cycles. ``commit_pending`` follows ``core_in_reset`` as
`Core reset alone`_ gives. As in functional mode, no sticky bit is set by the
reset itself.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - COMMIT while ``commit_pending`` is 1
     - PSLVERR, no effect. The registers, the holding register and the copy
       in flight are unchanged.
   * - LAMBDA or RATE write while the core is in reset
     - taken, with no effect on the core until a later COMMIT.
   * - COMMIT while the core is in reset
     - From the cycle after ``core_in_reset`` first reads 1,
       ``commit_pending`` is 1 and the COMMIT is refused. A COMMIT accepted
       before then is delivered after the reset, and its values become the core's first copy.
       The resend then sends the same set again, and ``commit_pending``
       reads 0 once that copy has completed.
   * - COMMIT in the same cycle as an automatic resend
     - cannot be accepted, because a due resend holds ``commit_pending`` at 1.
       The COMMIT is refused and the resend sends the previous set.
   * - APB reset while a copy is in flight
     - The core may or may not take the copy in flight (the order is free).
       It then adopts the reset values. Blocks move from the old set to the
       copy in flight to the reset values, skipping any, never back.
   * - LAMBDA written while a block is being costed
     - no effect on that block or any later one until a COMMIT.
   * - a copy reaches the core during a block's costs
     - applied after that block's last cost, before the next block's first.
   * - window and source block with different tags
     - by the pairing table, with ``tag_mismatch`` set.
   * - result stalled while the next completes
     - the next result waits in the FIFO. With both entries full, no further
       block starts its vertical passes.
   * - core reset while a result is presented
     - the result is dropped and ``res_valid`` falls.
   * - W1C clear and an event of the same bit in one ``pclk`` cycle
     - the bit stays set.
   * - STATUS read while an event is crossing
     - free whether this read sees it. A read whose setup phase starts 32
       ``clk`` cycles plus 4 ``pclk`` cycles after the event does, unless the
       event was not recorded (see `Resets`_).
   * - window beat 0 while both window slots are taken
     - The window waits until the older window in its slot has its result in
       the FIFO and its horizontal passes done, which frees the slot. The skid
       buffer may take up to two beats before ``ref_ready`` falls.
   * - source beat 0 while both source halves are taken
     - The block waits until a half is freed. The skid buffer may take up to
       two beats before ``src_ready`` falls.
   * - COMMIT held by an APB reset
     - refused with ``apb_pslverr`` when it completes, with no effect.
   * - access to an unaligned address (bits 1:0 not 0)
     - unmapped: reads 0, writes ignored, no error. A write to 0x009 is not a
       COMMIT.
   * - both resets at once
     - each domain behaves as above. Once both have ended, the APB side sends
       the reset values.

Eight-lane derivative
---------------------

The eight-lane derivative ``kalyke_ifs8`` has every port of this page with the
same name, width, edge and format, the same budgets, clocks and modes, and the
function of revision B. Framing, pairing, results, registers, resets and the
requests that meet behave as above, and a window of odd length is framed and
answered as at four lanes. Only the figures below differ.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - ``kalyke_ifs8``
   * - module
     - ``kalyke_ifs8``
   * - revision
     - B only
   * - ID
     - 0x4B49_0208, with 2 in bits 15:8 and 8 in bits 7:0
   * - ``clk``
     - 0.889 ns (1.125 GHz) only, so the 1.25 GHz budgets do not apply
   * - block interval
     - at most 250 cycles
   * - result latency
     - at most 290 cycles

The interval and latency limits are 1840/8 + 20 and 1840/8 + 60 cycles, under
the conditions of `Throughput and latency`_. The port delays count from the
derivative's own mean clock arrival at its registers, as described under
`Ports`_, and its run records give that arrival at each corner.
