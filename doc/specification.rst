=============================
Bracciano-SCE Specification
=============================

.. sectnum::

Bracciano-SCE is the event-driven sparse convolution engine of a 128x128 neuromorphic
vision sensor, built in IHP SG13G2 for a 100 MHz core clock, with a speed grade at
111 MHz (section `111 MHz speed grade`_). It keeps six INT8 feature channels and a
timestamp for each pixel site and updates them event by event. Each event from the
pixel arbiter decays each active site of its 3x3 neighborhood by the time since that
site's last update, adds the weight for the site's offset and the event's polarity with
saturation, and writes the site back with the event's timestamp. The feature map is
streamed out on request. A site never has two updates in flight.

The ports, word formats, registers, update arithmetic and the outcome wherever two
requests meet are fixed in the Bracciano-SCE Interface and Register Map. This document
cites that contract by section and gives the architecture, floorplan, budgets and
verification plan behind it.

Design overview
===============

The design has two levels. The top, ``sparse_conv``, holds the event FIFO, the router,
the configuration decoder with the idle time keeper, the window sequencer with the
readout merge, the frame bus stages, the TAP and the MBIST controller. The partition,
``quadrant``, is hardened once and placed four times. Each instance owns one 64x64
quadrant of the map, stored in four single-port banks with one lane each.

The four instances own the quadrants given in the following table.

.. table:: Partition instances

   =================  ============  ============  ===========
   Instance           Columns x     Rows y        Orientation
   =================  ============  ============  ===========
   ``u_quadrant_nw``  0 to 63       0 to 63       R0
   ``u_quadrant_ne``  64 to 127     0 to 63       MY
   ``u_quadrant_sw``  0 to 63       64 to 127     R0
   ``u_quadrant_se``  64 to 127     64 to 127     MY
   =================  ============  ============  ===========

Row 0 lies at the north edge, next to the pixel array. The design uses the kit's
standard cells and SRAM macros and nothing else.

The planned size as placed is given in the following table. The cell counts are
standard cells without the macros.

.. table:: Planned size

   ===============  =======  ======  ===============================================
   Level            Cells    Macros  Macros
   ===============  =======  ======  ===============================================
   ``quadrant``     18,000   4       1024x64 banks
   ``sparse_conv``  10,000   2       512x32 event FIFO, 256x64 window buffer
   Whole die        82,000   18      four partitions and the top
   ===============  =======  ======  ===============================================

The parameter ``CHANNEL_UNITS`` sets the number of channel units in each lane. The plan
named 6, and 3 to 6 are accepted. It moves the partition's area more than any other
choice. The first mapped synthesis of the partition with the slow library, banks
included, gave the cell counts in the following table.

.. table:: Partition cells by CHANNEL_UNITS

   =============  ======  ===============  ================
   CHANNEL_UNITS  Cells   Area (um2)       Cycles per event
   =============  ======  ===============  ================
   3              18,377  363,782          8
   4              21,150  399,146          8
   5              23,909  434,097          8
   6              26,232  446,113          8
   =============  ======  ===============  ================

Three units come nearest the planned 18,000 cells and are the design's value. They take
each site in two passes without losing throughput (section `Bank port schedule`_). The
counts are before scan, clock tree and repair, from a Yosys and ABC mapping outside the
flow, and the flow's own synthesis figures are recorded in the run records.

Clocks and resets
=================

The three clocks, their resets and the logic of each domain are listed in the
Bracciano-SCE Interface and Register Map, section Clocks and resets. The clocks are
asynchronous to each other in functional operation. The signals that pass between
domains cross in one of the ways given in the following table.

.. table:: Clock-domain crossings

   ==========================  ===========  ===========  ==========================================
   Signal                      From         To           Scheme
   ==========================  ===========  ===========  ==========================================
   FIFO write pointer          ``rclk``     ``clk``      Gray code, two-flop synchronizer per bit
   FIFO read pointer           ``clk``      ``rclk``     Gray code, two-flop synchronizer per bit
   FIFO words                  ``rclk``     ``clk``      held in the macro, read behind the pointer
   MBIST start                 ``tck``      ``clk``      two-flop synchronizer
   MBIST inject                ``tck``      ``clk``      written with start, stable before it
   MBIST done                  ``clk``      ``tck``      two-flop synchronizer
   MBIST fail flags            ``clk``      ``tck``      sticky, read only after done
   ``test_mode``               ``tck``      all logic    static while scan runs
   ``rst_n``                   pin          ``clk``,     reset synchronizer in each domain
                                            ``rclk``
   ``rrst_n``                  pin          ``rclk``     reset synchronizer
   FIFO write-side reset       ``rclk``     ``clk``      two-flop synchronizer, flushes the FIFO's
                                                         read side at a ``clk`` edge
   ``trst_n``                  pin          ``tck``      none: released straight into the TAP
   ==========================  ===========  ===========  ==========================================

``rst_n`` and ``rrst_n`` are asserted asynchronously and released through a two-flop
synchronizer in each domain that they reset. ``trst_n`` releases the TAP's registers
directly, as IEEE 1149.1 allows. ``rst_n`` has its own synchronizer at the top, which also
resets the FIFO's read side with the router, and one inside each partition. It is also
synchronized into ``rclk`` to empty the FIFO's write side and hold ``event_ready`` low.
``rrst_n`` resets only ``rclk`` logic. It empties the FIFO's read side through the
write side's reset, which crosses into ``clk`` as a synchronous flush (section
`Event FIFO`_), so no ``clk`` register changes between ``clk`` edges because of it.

What a reset of one domain alone does is given in the Bracciano-SCE Interface and
Register Map, section Resets. Two implementation rules follow from it:

- The synchronizers of one reset in one domain can release one cycle apart, and the
  top can leave reset a cycle before a partition. No word can reach a partition in
  that cycle, because the FIFO is empty after ``rst_n`` and the first word needs the
  FIFO's pointer synchronizer (two ``clk`` cycles) and the router and spine registers
  before it arrives.
- While ``test_mode`` is high, all reset synchronizers except the TAP's are bypassed,
  and so is the FIFO's flush synchronizer. ``rst_n`` and ``rrst_n`` then reach the
  flip-flops straight from their pins under the tester's control, ``rrst_n`` on the
  read side as the flush.

No port takes a transfer while the logic behind it is in reset. ``event_ready`` and
``feature_valid`` are held low as the interface states, and a partition's ports are fed
only by top logic that ``rst_n`` resets too.

Each partition keeps a free-running even/odd phase, a register that toggles on each
``clk`` cycle from reset and is shared by its four lanes. The four partitions need not
agree on the phase, because no port depends on it.

Modes
=====

The design is signed off in four modes, which differ in the clocks and in the test
controls, as the following table gives.

.. table:: Modes

   ===========  ==========  ==========  ==========  ===========  ==========  ==========
   Mode         ``clk``     ``rclk``    ``tck``     test_mode    scan_en     BIST enable
   ===========  ==========  ==========  ==========  ===========  ==========  ==========
   ``func``     100 MHz     80 MHz      20 MHz      0            0           0
   ``shift``    25 MHz      25 MHz      20 MHz      1            timed       0
   ``capture``  50 MHz      50 MHz      20 MHz      1            0           0
   ``mbist``    100 MHz     80 MHz      20 MHz      0            0           1
   ===========  ==========  ==========  ==========  ===========  ==========  ==========

In ``shift`` and ``capture``, ``clk`` and ``rclk`` are each driven by a tester clock of
the stated frequency and are timed as one clock, because scan chains cross between
them through lockup latches. ``mbist`` is ``func`` with the BIST enable held at 1. Setup
is signed off at the slow corner and hold at the slow and fast corners in all modes.

In the 111 MHz speed grade ``clk`` runs at 9.0 ns in ``func`` and ``mbist``, and the
other clocks of the table are unchanged (section `111 MHz speed grade`_).

Top
===

The top's units and where they are placed are given in the following table.

.. table:: Top units

   ==============================  ==========  ================================
   Unit                            Clock       Place
   ==============================  ==========  ================================
   Event FIFO                      ``rclk``,   spine, north end
                                   ``clk``
   Router                          ``clk``     spine, below the FIFO
   Configuration decoder           ``clk``     spine, beside the router
   Idle time keeper                ``clk``     spine, beside the router
   Event distribution registers    ``clk``     spine, facing each partition's pins
   Window sequencer, readout       ``clk``     spine, south part
   merge
   Window buffer                   ``clk``     spine, south end
   Frame bus stages                ``clk``     north strip and south strip
   MBIST controller                ``clk``     spine
   TAP                             ``tck``     west end of the channel
   ==============================  ==========  ================================

Event FIFO
----------

The FIFO is a two-port 512x32 macro, written on ``rclk`` through port A and read on
``clk`` through port B. Full and empty come from 10-bit Gray pointers (9 address bits
and a wrap bit) that cross in two-flop synchronizers. The read data is registered at
the macro's pins. The FIFO holds a word until the router has credit for all of its
targets.

The write side is reset by ``rst_n`` and ``rrst_n`` together, at once, and released
in ``rclk``. The read side is reset by ``rst_n`` with the router. The write side's
reset also enters a two-flop synchronizer on ``clk``, and every ``clk`` edge at which
its output is low clears the read pointer, the reads in the macro and its pin register,
the four-word output queue and the read side's copy of the write pointer. The write
pointer's own synchronizers are left alone. The router therefore sees the read side
change at ``clk`` edges only.

The write pointer falls to 0 when the write side is reset, so the read side may see
the jump, or a mixture of old and zero bits, before the flush. Both start from the
same reset net and are bounded to one ``clk`` period from it, so the jump can lead the
flush by at most two edges, one for the wires and one for a synchronizer that resolves
late. A read issued on the jumped pointer reaches the output queue four edges after
the pointer enters its synchronizer's second stage, and the flush clears it one edge
earlier at the latest. A word already in the queue stays valid until the flush and
may be taken in order. The flush lasts until the release has crossed into ``clk``.
The write side's reset is low for at least one ``rclk`` cycle, longer than the
pointer's 0 needs to settle, so the first pointer value after the flush is one that
was written after the release, and the read pointer starts again from 0. The write
side's synchronizer stretches a short pulse to at least one ``rclk`` cycle, which a
``clk`` faster than ``rclk`` always samples, and a pulse of two ``clk`` cycles is
sampled at any ``clk`` frequency.

Router and idle time keeper
---------------------------

The router takes at most one word a cycle from the FIFO and sends it to each
partition that it goes to in the same cycle, with the local coordinates and time words
of the Bracciano-SCE Interface and Register Map, section Event and time words. Each
signal into a partition leaves an event distribution register in the spine.

A credit spent by the router returns after about six register stages: the router's output
register, the spine register and the partition's input register on the way in, and the
partition's ``event_dequeue`` register, the spine register and the router's counter on
the way back. The 8 credits per partition cover this round trip, and credit does not
limit a partition that takes one word a cycle.

The router holds a FRAME packet while a frame is in progress. The stream is in order,
and the words behind the FRAME wait with it. A second FRAME therefore stops event
processing for the rest of the current frame, at least 32,768 cycles for a whole frame
(section `Window sequencer`_), and longer while ``feature_ready`` is low. A CLEAR behind
a FRAME has the same effect inside the partitions.

The idle time keeper counts ``tick`` cycles of ``clk`` per microsecond in an 8-bit
prescaler and microseconds in a 10-bit counter. It restarts with each word that the
router takes, and after 1,024 microseconds without one it has the router send the time
word of the Bracciano-SCE Interface and Register Map, section Stream time.

Configuration decoder
---------------------

The decoder splits a configuration packet into command, index and value. It keeps
``tick``, passes WEIGHT, DECAY, CLEAR and FRAME to the router for all four partitions,
turns TIME into a time word for all four, and drops the reserved commands.

Window sequencer
----------------

The sequencer starts a frame when all four partitions report ``readout_frame_ready``.
It requests the west half of the map (columns 0 to 63) and the east half (64 to 127)
side by side, each half in raster order from its north partition and then its south
one, with at most 4 requests outstanding per partition. A half moves to its south
partition only when every response of its north one has arrived, so each half's
responses arrive in its own raster order. Each response is written to its own site's
entry of the window buffer, and a request is issued only when that entry is free, so a
response is never refused. A partition answers at most every second cycle, and a
response of the east half that arrives in the same cycle as a west one waits one cycle
in the merge's holding register. The sequencer pulses ``readout_frame_done`` to all
four partitions when the frame's last response has been written, and releases a held
FRAME when the frame's last word has left the feature port.

The window buffer is a single-port 256x64 macro that holds two rows. The entry of the
site at column ``x`` and row ``y`` is ``128 * (y mod 2) + x``, and it is freed when
the word 256 sites earlier in raster order is read. Responses take the buffer's port
ahead of reads. The port is drained in raster order, a word once it has been written,
and only once the buffer has held its first 256 words, so that the requests run two
rows ahead of the port for the rest of the frame. From then on at most one request is
issued every two cycles, the lower site of the two halves first, so that the writes
leave the port free for a read in every other cycle. The feature port's output
registers are preceded by a two-entry skid buffer, because the buffer's read data is
registered and ``feature_ready`` may fall in any cycle.

Each word passes the buffer's single port twice, once written and once read, and the
port therefore delivers at most one word every two cycles. With ``feature_ready``
high and no event traffic, the words of a frame leave exactly two cycles apart, 32,766
cycles from the first to the last, and the first word leaves 331 cycles after
the sequencer starts the frame, once the buffer is full. During a frame each half's partition serves
64 requests for each 128-word row, one request in 4 cycles of the 256-cycle row time,
and 4 requests outstanding over a round trip of about 10 cycles serve up to 0.4 a
cycle, which lets a half that fell behind catch up while the other half is read.
Event traffic in the partitions delays their responses and lengthens the frame.

Frame bus
---------

``frame_in`` passes through exactly two flip-flop stages on ``clk``, the first in the
north strip beside the north pins and the second in the south strip beside the south
pins. The stages have no reset and are on the top's scan chains.

TAP and MBIST controller
------------------------

The TAP, its instructions and the MBIST data register are specified in the
Bracciano-SCE Interface and Register Map, section TAP. Its flip-flops are on ``tck`` and
stay off the scan chains, because the TAP holds the SCAN instruction and ``test_mode``
while the chains shift. The MBIST controller runs on ``clk`` and is described in
section `MBIST`_.

Partition
=========

The partition receives event, command and time words in stream order and processes
them in the units given in the following table.

.. table:: Partition units

   ===========================  ==================================================
   Unit                         Function
   ===========================  ==================================================
   Input register and queue     8 words in arrival order, one credit per dequeue
   Site decoder                 nine sites to bank, address, offset and activity
   Scoreboard                   3 or more entries, overlap check in one cycle
   Issue controller             phase, slots, refresh, readout slots, drains
   Weight and decay registers   864 weight bits, 24 half-life bits
   Lanes                        4, one per bank, ``CHANNEL_UNITS`` units each
   Readout port                 4 requests in order, registered response
   BIST comparators             one per bank, sticky fail flag
   ===========================  ==================================================

The weight registers hold 2 polarities x 9 offsets x 6 channels x 8 bits = 864 bits, the
largest register group of the partition. Clock gates (``sg13g2_slgcp_1``) gate the weight
registers, the lanes of idle banks and the other register groups with an enable. Clock
gates, synchronizers and macros each sit behind a wrapper.

Lane pipeline
-------------

Each bank has one lane, and the lane is the only user of its bank's port. Bank ``b``
holds the sites with ``x mod 2 = b mod 2`` and ``y mod 2 = b div 2`` at address
``{y[5:1], x[5:1]}``. The arithmetic of each stage is given in the Bracciano-SCE
Interface and Register Map, section Update arithmetic. A site read at cycle ``r`` passes
the stages given in the following table.

.. table:: Lane stages with one pass

   =========  ===============================================================
   Cycle      Stage
   =========  ===============================================================
   r          bank read
   r + 1      read data register at the macro's pins
   r + 2      elapsed time, then per channel ``n``, ``f`` and the factor ``k``
   r + 3      magnitude times ``k``
   r + 4      rounding and shift, sign, weight add and saturation into the
              write data register
   r + 5      bank write
   =========  ===============================================================

The bank loop runs from the read data register through decay and add back to the same
bank over four register stages. The read data register is placed at the macro's pins
because the macro's slow clock-to-output is 7.35 ns (section `Memories`_).

With fewer than 6 channel units a site passes the units in two passes on consecutive
cycles, channels 0 to ``CHANNEL_UNITS - 1`` first and the rest one cycle later. The
first half is held in its own register at ``r + 4``, the whole word is loaded into the
write data register at ``r + 5``, and the write lands at ``r + 7``. A bank reads only
on even cycles, so the units take a new site every two cycles at every accepted value
and the second pass costs no throughput.

Bank port schedule
------------------

A bank port reads on even cycles and writes on odd cycles of the partition's phase,
and events, refreshes, readout reads and the clear issue only on even cycles. A 3x3
window puts four sites in one bank, two in two others and one in the last. The bank
with four sites sets the schedule.

With ``CHANNEL_UNITS`` 6 an interior event reads its four-site bank at cycles 0, 2, 4
and 6 after issue and writes it at 5, 7, 9 and 11. The next event issues at cycle 8.
The busiest bank port is then busy in each cycle from cycle 4 on, as the following
table shows for two interior events whose four-site banks are the same.

.. table:: Four-site bank with one pass

   =====  ===========  ===========
   Cycle  Event A      Event B
   =====  ===========  ===========
   0      read 1
   2      read 2
   4      read 3
   5      write 1
   6      read 4
   7      write 2
   8                   read 1
   9      write 3
   10                  read 2
   11     write 4
   12                  read 3
   13                  write 1
   14                  read 4
   15                  write 2
   =====  ===========  ===========

With ``CHANNEL_UNITS`` 3 to 5 the four-site bank is read at the same cycles 0, 2, 4 and
6 and written at 7, 9, 11 and 13. The next event issues at cycle 8, and its reads at 8,
10, 12 and 14 fall between those writes, since reads stay even and writes odd.

An event holds the issue stage for ``2 x N`` cycles, where ``N`` is the largest number
of active sites in one bank, at every accepted ``CHANNEL_UNITS``. The resulting cycles
per event are given in the following table.

.. table:: Cycles per event

   ========================================  ===  ================
   Active sites in the partition             N    Cycles per event
   ========================================  ===  ================
   9, a window inside the partition          4    8
   6, two columns or two rows                2    4
   3, one column or one row                  2    4
   4, 2, 1, and a refresh (2x2 block)        1    2
   ========================================  ===  ================

An odd issue gap cannot make a read and a write meet. Issue waits for an even cycle,
and the distance between two issues is always even. Reads then land on even cycles
and writes, at ``r + 5`` or ``r + 7``, on an odd one, whatever the gap. An event
that finds the queue empty and could start at an odd cycle 9, while the event before it
writes the same bank at 9 and 11, waits for cycle 10 instead.

Issue and scoreboard
--------------------

In each odd cycle the issue controller decides what issues in the next even cycle. The
head of the queue is compared with all scoreboard entries in that one cycle. An event
stalls while its centre lies within two columns and two rows of an entry's event
centre. A refresh of the 2x2 block at local column ``2i`` and row ``2j`` overlaps an
event centred at ``(cx, cy)`` when ``2i - 1 <= cx <= 2i + 2`` and
``2j - 1 <= cy <= 2j + 2``, and stalls or is stalled on the same terms. Two refreshes
never overlap.

An entry is held from issue until the entry's last write lands. With one pass an
interior event is held for 12 cycles and a refresh for 6, and with two passes for 14
and 8. Refreshes and corner events can issue every 2 cycles, so up to four items are in
flight, and the scoreboard has four entries.

The words at the head of the queue are handled as follows:

- Before a word with a timestamp is issued, the refreshes that it makes due are
  issued first, in stream order, by the rule of the Bracciano-SCE Interface and
  Register Map, section Refresh. A refresh takes one even slot in all four banks.
- A time word causes its refreshes and then leaves the queue without a bank slot.
- WEIGHT and DECAY wait until the scoreboard is empty, then write their register.
- CLEAR waits until the scoreboard is empty and no frame is in progress, then writes
  address 0 to 1023 of the four banks on odd cycles, 1,024 writes in 2,048 cycles. The
  words behind it wait for its last write.
- FRAME waits until the scoreboard is empty, then raises ``readout_frame_ready`` and
  leaves the queue. The flag stays high until ``readout_frame_done``.

Readout requests are served by the rule of the Bracciano-SCE Interface and Register
Map, section Read port. A read takes an even slot that the current event, refresh or
clear leaves free in the site's bank, and a request that has waited 64 cycles takes a
slot of its own. A free slot exists unless the current update uses four slots of that
bank. With random interior events that happens in one event of four, and a request
misses for 16 cycles (two events) in 1 case of 16 and for 64 cycles (eight events) in
1 of 65,536. The worst case is four requests waiting on a bank that each event
blocks. The oldest takes its own slot at most 8 cycles after reaching 64, the others
follow 2 cycles apart, and the youngest, which arrived at least 3 cycles after the
oldest, is answered about 79 cycles after its request once the port, read data and
response registers are counted. This meets the interface's 80 cycles with about one
cycle to spare.

Latency
-------

An event is accepted when the partition's input register takes it. With nothing
stalling it, the event passes the steps given in the following table.

.. table:: Latency of an unstalled interior event

   ============  ========================================================
   Cycle         Step
   ============  ========================================================
   0             input register (acceptance)
   1             queue write
   2             queue head register
   3             site decode
   4             scoreboard check and issue decision
   5 or 6        first read, in whichever cycle is even
   11 or 12      last read
   16 or 17      last write (one pass, ``CHANNEL_UNITS`` 6)
   18 or 19      last write (two passes, ``CHANNEL_UNITS`` 3 to 5)
   ============  ========================================================

The last write lands 16 or 17 cycles after acceptance with one pass and 18 or 19 with
two, inside the 20 cycles allowed at every accepted ``CHANNEL_UNITS``.

The limit applies to an uncontended event. An event is uncontended when its partition
took no word, wrote no bank and had no read request open in the 20 cycles before its
acceptance, and when from its acceptance to its last write every bank write goes once
to one of its own sites and no read request is made or open. Words may be accepted
behind it. A second write to one of its sites within 20 cycles of its last write, such
as a refresh of the same block issued ahead of it, makes it contended. The latency is
counted in ``clk`` edges, from the edge at which the input register takes the word to
the edge at which a bank takes the event's last site.

Refresh and throughput
----------------------

A refresh costs one issue of 2 cycles for each 16 us of stream time in each
partition. At real time, 16 us is 1,600 cycles of ``clk``, and refresh
takes 2 / 1,600 = 0.125% of the issue cycles. A busiest partition that takes an
interior event every 8 cycles therefore averages 8 x 1.00125 = 8.01 cycles per event
over a long run at real-time stamps. A jump in stream time of ``T`` us issues ``T / 16``
refreshes in a row before the word that caused it, at most 1,024 refreshes (2,048
cycles) for the largest allowed jump of 16,384 us.

The sustained rates per partition are given in the following table.

.. table:: Partition throughput

   ==============================  ==================  ==========================
   Case                            Cycles per event    Events per second at 100 MHz
   ==============================  ==================  ==========================
   Interior events                 8                   12.5 million
   ==============================  ==================  ==========================

Memories
========

The design has 18 macros, all with their own BIST ports, as given in the following
table. The margin is what the 10 ns period leaves for the wire and the setup of the
register at the macro's pins, after the 0.3 ns setup uncertainty and the
clock-to-output with the 5% late derate.

.. table:: Macros

   ====================================  =====  ===============  ======  ===============  =======
   Macro                                 Count  Size (um)        Turn    Clock-to-output  Margin
   ====================================  =====  ===============  ======  ===============  =======
   ``RM_IHPSG13_1P_1024x64_c2_bm_bist``  16     784.48 x 336.46  R0, MX  7.35 ns          1.98 ns
   ``RM_IHPSG13_2P_512x32_c2_bm_bist``   1      685.49 x 219.77  R90     6.62 ns          2.75 ns
   ``RM_IHPSG13_1P_256x64_c2_bm_bist``   1      784.48 x 118.78  R90     5.22 ns          4.22 ns
   ====================================  =====  ===============  ======  ===============  =======

For the bank, 10 - 0.3 - 7.35 x 1.05 = 1.98 ns. Each macro sits behind a wrapper with
these connections:

- ``A_DLY`` and ``B_DLY`` tied to 1 and the bit masks tied to all ones.
- ``A_CLK`` and ``A_BIST_CLK`` of a single-port macro on the same ``clk`` net, because
  the Liberty times ``A_DOUT`` from ``A_CLK`` alone.
- On the FIFO, ``A_CLK`` on ``rclk`` and ``A_BIST_CLK``, ``B_CLK`` and ``B_BIST_CLK``
  on ``clk``.
- ``VDDARRAY!`` joined to ``VDD``.
- All outputs registered at the macro's pins.

The signal pins lie on the macro's bottom edge, data spread along its length and
address and clocks at its centre. The supply pins are Metal4 stripes across the macro,
and the macro blocks Metal1 to Metal4.

Test
====

Scan chains
-----------

Scan uses mux-D flip-flops. The 20 chains are given in the following table. Each chain
has its own ``scan_in`` and ``scan_out`` bit, and all share ``scan_en``.

.. table:: Scan chains

   =================  ======  ============  ============================================
   Level              Chains  Bits          Ends with
   =================  ======  ============  ============================================
   ``sparse_conv``    4       0 to 3        top scan flip-flops
   ``u_quadrant_nw``  4       4 to 7        lockup latch, then retiming flip-flop at top
   ``u_quadrant_ne``  4       8 to 11       lockup latch, then retiming flip-flop at top
   ``u_quadrant_sw``  4       12 to 15      lockup latch, then retiming flip-flop at top
   ``u_quadrant_se``  4       16 to 19      lockup latch, then retiming flip-flop at top
   =================  ======  ============  ============================================

Chains are ordered by placement. At each level the longest chain is at most 3% longer
than the shortest, and no chain holds more than 1,000 flip-flops. A partition holds an
estimated 3,100 to 3,600 scan flip-flops, which gives four chains of 775 to 900.
The retiming flip-flop counts in its chain's length.

A lockup latch ends each partition chain, and one sits wherever a top chain passes
from ``clk`` to ``rclk`` flip-flops or back. At the top, each partition chain then
passes through one rising-edge scan flip-flop beside the west scan pins before its
``scan_out``. The latch launches on the falling edge, and its path across the die to
the pin would fail in capture and keep under 1 ns in shift. The retiming flip-flop
launches on the rising edge next to the pin (section `Port budgets`_).

While ``test_mode`` is high, the clock gates are forced on, the reset synchronizers are
bypassed (section `Clocks and resets`_), and the macros are disabled while ``scan_en``
is high. The TAP's flip-flops are not on any chain.

The chains as built, the way into the test modes and the tester's timing are given in
the Bracciano-SCE Test Description, sections Test pins and Scan test.

MBIST
-----

The MBIST controller runs March C- on ``clk`` through the BIST port of all 18
macros in parallel. The elements and their operations are given in the following
table.

.. table:: March C- elements

   =======  =========  ==========  ==========
   Element  Order      Operations  Per address
   =======  =========  ==========  ==========
   M0       any        w0          1
   M1       up         r0, w1      2
   M2       up         r1, w0      2
   M3       down       r0, w1      2
   M4       down       r1, w0      2
   M5       any        r0          1
   =======  =========  ==========  ==========

One address sequence of 1,024 serves all depths. A macro takes part only while the
address lies within its depth (512 for the FIFO, 256 for the window buffer), and each
macro sees a correct March order. With one operation a cycle the run takes
10 x 1,024 = 10,240 cycles plus the pipeline and the synchronizers, about 10,300 cycles
or 103 us, inside the 15,000 allowed with 4,700 cycles (31%) to spare.

The data bit is replicated to all bits of a word. The partitions receive the sequence
on their ``bist_`` ports and compare their banks locally. The top compares the FIFO and
the window buffer. On the FIFO, each element writes through port A's BIST port and
reads through port B's, both clocked by ``clk``, because port A's read data is timed
only from ``rclk``. The macros allow no access in the cycle before and the cycle after
the BIST enable changes, and the controller leaves a cycle idle on each side.

The TAP sequence that starts a run, waits for done and reads the result is given in the
Bracciano-SCE Test Description, section MBIST.

Floorplan
=========

Partition outline
-----------------

The partition is a near square at 52% utilization, macros included. The four banks
cover 4 x 784.48 x 336.46 = 1,055,785 um2. An outline of side ``S`` for a cell area
``A`` follows from ``S = sqrt((1,055,785 + A) / 0.52)``, as the following table gives.

.. table:: Partition outline against cell area

   ==================  ==========  ====================
   Cell area (um2)     Side (um)   Between bank rows
   ==================  ==========  ====================
   300,000             1,615       942 um
   400,000             1,673       1,000 um
   447,000             1,700       1,027 um
   500,000             1,730       1,057 um
   ==================  ==========  ====================

The planned outline of 1,700 um holds 447,000 um2 of cells, an average of 24.8 um2 for
each of the 18,000 planned cells. Two banks side by side need 2 x 784.48 = 1,569 um of
width. The side cannot fall below about 1,570 um, a floor that utilization alone would
set only for less than 224,000 um2 of cells. The outline is fixed at RTL freeze from the
measured cell area.

Utilization is measured on the placed database, before the clock tree, as the placed
standard-cell area plus the four banks over the die area. At RTL freeze the outline is
1,699.68 x 1,697.22 um (2,884,731 um2, within the limit of 2,890,000 um2 on the die
area); the placed database held 438,691 um2 of cells, so (438,691 + 1,055,785) /
2,884,731 gives 51.8%. The final database holds more cells than the placed one (clock
tree, hold buffers and repair): at the 57db91a run it held 515,696 um2, which gives
54.9% of the core area of 2,863,771 um2 (the die less the core margin).

Two banks stand along the north edge in R0 and two along the south edge in MX, with
all four pin edges facing a central logic band. The band is the side less the two bank
heights (1,700 - 2 x 336.46 = 1,027 um at the planned side) less the banks' keep-outs.
Each lane sits against its bank's pin edge. The shared control sits in the band near
the east edge, which is the spine edge, and all 163 ports lie on that edge inside the
band's height. Banks block Metal1 to Metal4, so only Metal5 crosses them.

Top die
-------

The top places the partitions 2x2, NW and SW in R0 and NE and SE in MY. All four spine
edges then face a vertical spine of 400 um. The die follows from the partition side,
as the following table gives for the built 1,699.68 um.

.. table:: Top floorplan across the die

   ==============================  ============  ===============================
   Part                            Size (um)     Holds
   ==============================  ============  ===============================
   West and east partitions        2 x 1,700     four partitions
   Spine                           400           macros and the top's logic
   Ring and edge, west and east    120           core ring, test pin clearance
   Die width                       3,920
   North and south partitions      2 x 1,697
   Channel between rows            38            test wires from the west pins
   North and south strips          2 x 38        event input, frame bus stages,
                                                 feature output
   Ring and edge, north and south  121           core ring
   Die height                      3,629
   ==============================  ============  ===============================

The partitions take 4 x 1,700 x 1,697 = 11.54 mm2 of the 14.22 mm2 die, 81%. Plain
channels are at most 40 um. The FIFO stands at the spine's north end and the window
buffer at its south end, both turned R90. They take 219.77 and 118.78 um of the
spine's width and leave 180 and 281 um beside them. Every wire from north to south
passes the FIFO in the two channels beside it, since the FIFO blocks Metal1 to Metal4
and the partitions every signal layer. Those channels carry the 128-bit frame bus, the
event port and the FIFO's own pin nets. With the planned 300 um spine (40 um a side),
global route took the frame bus round the partitions, and at 340 um it still needed 30
congestion passes after the tree. At 360 um it needed five before the top's port
buffers and balancing buffers were in. With them, the placer filled the channels, and
global route overflowed at the FIFO's south end, where the north partitions' upper
ports (up to y = 3,031 um, 186 um above the FIFO's south edge) join the frame bus and
the FIFO's read side. Global route there found about 220 nets in each 70 um channel,
against about 240 tracks. It resolved them only by taking some 140 nets round a
partition, up to 7 mm long. The placer is therefore kept out of both channels and out
of a 40 um band below the FIFO's halo by a soft blockage, which still admits
repeaters. The top's global route keeps a quarter of Metal2 in reserve, against half
in the partition, and the spine is 400 um wide, which gives 90 um channels. Global
route then converges in five passes without a detour. The spine is 33% wider than
planned and the die 2.6% wider. The spine holds the router, the decoder, the
sequencer, the readout merge, the MBIST controller, the event distribution registers
and the frame bus. At 25 um2 a cell, the average that fills the planned partition, the
top's 10,000 cells need about 250,000 um2, under a third of the spine's area left by
the two macros.

Each frame stage is fixed as an array of 128 flip-flops in 22 columns and six rows,
centred on the spine's axis in its strip, bit b in column b / 6, so that the bus runs
straight down the spine. The bus pins lie within 150 um of the spine on either side,
over their stage.

The ports lie on the edges given in the following table.

.. table:: Top pins by edge

   =======  =====  ======================================================
   Edge     Pins   Ports
   =======  =====  ======================================================
   North    166    ``event_*``, ``frame_in``, ``clk``, ``rst_n``, ``rclk``,
                   ``rrst_n``
   South    195    ``feature_*``, ``frame_out``
   West     47     ``tck``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``trst_n``,
                   ``scan_en``, ``scan_in``, ``scan_out``
   =======  =====  ======================================================

The test wires reach the spine through the channel between the partition rows. The
TAP, the 16 retiming flip-flops and the root of the ``scan_en`` tree sit at the west end
of that channel, beside the test pins.

The turned macros' pin access and the kit's DRC on them are proved on a trial
placement before the floorplan is fixed. If either fails, the macros go back to R0 in
north and south bands across the die, and the 40 um channel target is reported as
missed.

Power grid
==========

The layers of each level are given in the following table.

.. table:: Layers

   ===============  ===================  =================================================
   Level            Signals              Supply
   ===============  ===================  =================================================
   ``quadrant``     Metal1 to Metal5     Metal1 rails, Metal5 straps across the banks'
                                         Metal4 pins and the band, TopMetal1 straps
                                         as supply pins
   ``sparse_conv``  up to TopMetal1      core ring on TopMetal1 and TopMetal2, TopMetal2
                                         straps across the die, TopMetal1 straps in
                                         the spine and strips
   ===============  ===================  =================================================

The ring is fed from five taps per rail, three on the west side and two on the east.
The TopMetal2 straps run the full die width, are fed from both ends of the ring, and
land on the partitions' TopMetal1 pins. The turned macros' Metal4 supply pins run east
to west, and the spine's TopMetal1 straps cross them with stacked vias. The ring's west
and east sides carry the most current and set its width.

The limit is shared between the levels, because their static drops add. Static
drop scales with current, which gives the split in the following table.

.. table:: Static IR drop budget

   =========================================  ===========  ==================
   Bound                                      Drop         At 1.20 V
   =========================================  ===========  ==================
   Both levels, 1.25 x workload power         2.0%
   Both levels, workload power (2.0 / 1.25)   1.6%         19.2 mV
   Top, ring to partition pins and top cells  1.1%         13.2 mV
   Partition, TopMetal1 pins to the cells     0.5%         6.0 mV
   =========================================  ===========  ==================

At 1.25 times the workload power the two shares become 1.375% and 0.625%, which add to
the 2% allowed. The top takes the larger share because its current runs from the die
edge across half the die, while a partition's grid spans one outline over dense straps.

Budgets
=======

Timing
------

Setup is signed off at the slow corner (1.08 V, 125 C) and hold at the slow and fast
corners, with extracted parasitics, 5% OCV, a setup uncertainty of 3% of the period and
a hold uncertainty of 50 ps. Hold buffers stay under 10% of the cell area at each
level. The input hold of the macros is expected to take 3 to 5% of the cell area.

Port budgets
------------

Each top port budget leaves the time in the following table inside the die, after the
outside delay and the setup uncertainty.

.. table:: Top port budgets

   ===================  ==========  ========  ===========  =====================
   Ports                Clock       Period    Outside      Inside
   ===================  ==========  ========  ===========  =====================
   ``event_*``          ``rclk``    12.5 ns   5.0 ns       7.1 ns
   ``feature_*``        ``clk``     10 ns     4.5 ns       5.2 ns
   ``frame_in``         ``clk``     10 ns     5.5 ns       4.2 ns
   ``frame_out``        ``clk``     10 ns     5.0 ns       4.7 ns
   ``tms``, ``tdi``     ``tck``     50 ns     20 ns        28.5 ns
   ``tdo``, ``tdo_en``  ``tck``     50 ns     20 ns        3.5 ns from the
                                                           falling edge
   all ports, shift     tester      40 ns     16 ns        22.8 ns
   all ports, capture   tester      20 ns     16 ns        3.4 ns
   ===================  ==========  ========  ===========  =====================

Two of these set the floorplan. ``tdo`` and ``tdo_en`` change on the falling edge at
25 ns and must reach their pins by 28.5 ns, which puts their flip-flops beside the west
pins. In capture,
3.4 ns is left from a chain's last flip-flop to its ``scan_out`` pin, and the partition
chains therefore end in the retiming flip-flops beside the west pins. The ``scan_en`` tree cannot reach all
flip-flops across the die in 3.4 ns, so capture holds ``scan_en`` at 0 by case analysis
(the tester lowers it before the capture pulse). The tree is timed in shift, where
``scan_en`` is not held constant and 22.8 ns remain. The frame bus path from the north stage to the south stage has a whole
period, 9.7 ns, for about 3,500 um of wire.

Partition boundary
------------------

Each functional partition port is registered inside the partition, and each top
signal to a partition leaves a register in the spine. A boundary path is then a
clock-to-output, the wire and a setup. The partition is therefore constrained with
input and output delays of 40% of the period in all modes, 4.0 ns in ``func`` and
``mbist``, which leaves 5.7 ns inside the partition and 4.0 ns for the top's side and
the clock skew between the levels. ``clk``, ``rst_n``, ``test_mode``, ``scan_en``,
``scan_in`` and ``scan_out`` are exempt from the register rule. ``scan_en`` is a buffered
tree, ``test_mode`` is static, ``rst_n`` is synchronized inside the partition, and
``scan_in`` enters the first chain flip-flop while ``scan_out`` leaves the lockup latch.
These are timed flat across both levels.

Clock trees
-----------

Each level builds its trees from its own clock pin. The top balances its registers to
the partitions' registers, which arrive at the partition's clock pin latency plus the
partition's own latency. The top takes that latency from the partition's timing view,
as the midpoint of the view's ``min_clock_tree_path`` (earliest register, early
derate) and ``max_clock_tree_path`` (latest register, late derate). Latencies are read
midway between the early and the late arrival, and the skew between the levels is the
mean latency of the top registers that launch into or capture from a partition's
functional pins, less that partition's clock pin latency and view latency.

The budgets follow from the port budgets. Every port path counts from the mean clock
arrival at the registers through a reference pin, which shares no clock path with the
register at the other end, so the 5% derates cost each port path 0.1 ns for every ns of
latency. A boundary path has 4.0 ns on the top's side (section `Partition boundary`_),
of which about 0.5 ns go to the spine register's clock-to-output and up to 1.5 ns to
the wire to the partition pin. A top latency of 6.0 ns costs 0.6 ns there and leaves
1.4 ns for skew on setup. In ``capture`` the tester leaves 3.4 ns inside for every
port path (section `Port budgets`_), and 6.0 ns of latency leave 2.8 ns of it for
logic, wire and setup. The partition's share of the latency, 3.0 ns, costs 0.3 ns of
the 5.7 ns inside the partition.

Hold decides the skew between the levels. The partition's minimum port delays are
0 ns at its mean arrival, so a skew of either sign comes off the shortest boundary
paths on one side, and what they do not cover is repaired with delay cells on up to
151 boundary registers per partition, against the 10% hold buffer limit. The
partition's tree is built of short wires and scales less with the corner than the
top's long tree (1.96 against 2.23 from slow to fast), so a tree balanced at the slow
corner leaves the top early at the fast corner, by 0.0618 times the partition's view
latency (section `Clock trees at 9.0 ns`_). That cost 48 delay cells on the partition
inputs, 0.4% of the top's cell area (``runs/top_cts_1.rst``). The skew
between the levels is held to 0.3 ns at the slow corner, where setup has 1.4 ns, and
to 0.5 ns at the fast corner.

In ``shift`` and ``capture``, ``clk`` and ``rclk`` are one tester clock, and the top
chain pins and the chains cross between the two trees. The ``rclk`` registers are
therefore held to the mean latency of the ``clk`` registers within 0.3 ns at both
corners, which costs the ``rclk`` port paths the derate on the added latency.

The budgets are given in the following table.

.. table:: Clock tree budgets

   ==================================================  ==========  ==========
   Budget                                              Slow        Fast
   ==================================================  ==========  ==========
   Partition latency, clock pin to mean register       3.0 ns
   Top latency, clock pin to mean ``clk`` register     6.0 ns
   Skew between the levels, each partition             0.30 ns     0.50 ns
   ``rclk`` registers against ``clk`` registers        0.30 ns     0.30 ns
   ==================================================  ==========  ==========

``scripts/clock_tree.tcl`` holds each level's database to these budgets.

Performance
-----------

The throughput and latency targets and the planned figures derived above are summarized
in the following table.

.. table:: Performance budgets

   ===========================================  ==========  =================================
   Target                                       Limit       Planned
   ===========================================  ==========  =================================
   Cycles per event, every neighbor active      8           8 (8.01 with refresh at real time)
   Last write after acceptance, unstalled       20          18 or 19 at 3 units (16 or 17 at 6)
   Refresh share of issue cycles                            0.125%
   Feature port                                             one word every 2 cycles at most
   MBIST run                                    15,000      about 10,300 cycles
   Readout response                             80          about 79 cycles worst case
   ===========================================  ==========  =================================

111 MHz speed grade
===================

The 111 MHz speed grade is the design of release 1.1 with ``clk`` at 9.0 ns
(111.1 MHz) in ``func`` and ``mbist``. The RTL, the cycle behaviour at every port,
the floorplan, the grid and the scan chains are the same, and so are ``rclk``,
``tck`` and the shift and capture clocks. Every figure counted in cycles holds. A
partition takes an interior event every 8 cycles, 111.1 / 8 = 13.9 million events a
second against 12.5 million at 100 MHz. The grade keeps every target of release 1.1,
and its budgets are derived here at 9.0 ns as section `Budgets`_ derives them at
10 ns. It holds each level's static IR drop to its share at 1.25 times the grade's
workload power (section `Power and IR drop at the grade`_). Measured figures of
release 1.1 come from ``runs/release_1_1.rst``, and figures scaled from them are
estimates until the grade's own sign-off runs give them.

Timing at 9.0 ns
----------------

Setup is signed off at 9.0 ns at the slow corner (1.08 V, 125 C) in ``func`` and
``mbist``, and hold at the slow and fast corners in every mode, with extracted
parasitics, 5% OCV and a hold uncertainty of 50 ps. The setup uncertainty of ``clk``
stays at 0.30 ns, 3.3% of 9.0 ns. The sign-off limits fix it at 0.30 ns in these
modes, and 3% of the period, 0.27 ns, would fall below that limit. Hold checks do not
depend on the period, and the hold buffers are expected to stay near the 2.86% and
6.11% of release 1.1, under 10% of the cell area at each level.

The crossings that are bounded to one ``clk`` period are bounded to 9.0 ns in
``func`` and ``mbist``: both Gray pointers, the write side's reset into its flush
synchronizer, the reset nets, and the MBIST start and inject from ``tck``. Section
`Event FIFO`_ relies on this bound for the flush. The paths from each partition's
lockup latch to its retiming flip-flop at the top are set false in ``func`` and
``mbist`` by the grade's top constraints, because that flip-flop drives only its
``scan_out`` port and its own scan data pin, and they are timed in ``shift`` and
``capture``, whose clocks the grade does not change.

The shorter period takes 1.0 ns from the margin behind each macro (section
`Memories`_). For the bank, 9.0 - 0.30 - 7.35 x 1.05 = 0.98 ns remain for four terms:
the wire to the read data register at the macro's pins, the register's setup, the
time by which the register's clock arrives ahead of the macro's clock pin, and the 5%
derates on the parts of the two clock paths that are not shared, 0.1 ns for each ns
of such latency. No budget limits the two clock terms. They come off the 0.98 ns, and
the sign-off ``slack`` check covers the sum. The same terms come off the 1.75 ns and
3.22 ns that remain behind the FIFO and the window buffer.

The slow Liberty of the banks gives no minimum period and a minimum high pulse of
0.4 ns at ``A_CLK`` and ``A_BIST_CLK``, against the 4.5 ns high phase of ``clk``
at 9.0 ns. Those of the FIFO and the window buffer give the same at every clock pin.
The ``slack`` check includes pulse width.

Inner paths at 9.0 ns
---------------------

A register-to-register path inside either level loses exactly 1.0 ns at 9.0 ns,
because the setup uncertainty stays at 0.30 ns and the derates are in ns whatever the
period. A path with a slack S in release 1.1 has S - 1.0 at the grade, so every path
with a slack under 1.0 ns fails by 1.0 - S. The bank loop (section `Lane pipeline`_)
and the overlap check that decides issue in one cycle (section `Issue and
scoreboard`_) are such paths. Release 1.1's worst setup slack at sign-off was
+0.205 ns in the partition and +0.198 ns at the top (``runs/release_1_1.rst``). The
top's figure is from ``capture``, whose clock the grade keeps, and its worst in
``func`` was +0.300 ns. The worst paths of both levels must therefore gain up to
0.8 ns.

The grade's first measurement ran the grade's constraints on the flow of release 1.1
and timed the partition after its clock tree with placement parasitics, in ``func`` at
the slow corner (``runs/grade_111_measure_1.rst``). It gave a worst slack of
-1.984 ns and a total of -129.6 ns over 223 endpoints, in the classes given in the
following table.

.. table:: Partition endpoints under 0 ns at 9.0 ns, first measurement

   =============================================  =========  ============
   Endpoints                                      Count      Worst slack
   =============================================  =========  ============
   Channel units' elapsed time and decay factor   141        -1.98 ns
   Site decoder                                   30         -0.63 ns
   Lanes' selected weights                        9          -0.50 ns
   Read data registers at the banks               43         -0.20 ns
   =============================================  =========  ============

The worst path ran from lane 2's event stamp register to a decay register of lane 1.
Synthesis had merged the four lanes' equal stamp registers into one, which drove all
four lanes across the partition, and the timing repair put about 40 buffers of the
smallest drive along that net, 5.3 ns of delay. The grade's synthesis therefore keeps
a copy in each lane of the event stamp ahead of the elapsed time (``tag_stamp[2]``)
and of the offset and polarity ahead of the weight selection (``tag_select[3]``).
This adds 198 flip-flops to the partition, 3,855 scan flip-flops in all, and four
chains of up to 964 against the 1,000 allowed. The grade's own global placement and
route steps go with it. The grade's measurement runs and the sign-off ``slack``
check of both grade configurations show whether the inner paths close at 9.0 ns.

Data transition and Liberty at 9.0 ns
-------------------------------------

The slow Liberty of the standard cells characterizes input transition at 0.64, 1.26
and 2.51 ns, and gives 2.51 ns as every pin's limit. Between the last two points a
cell's delay and output transition are interpolated over 1.25 ns, where they grow
fastest. In release 1.2 one ``sg13g2_o21ai_1`` on lane 0's weight select path drove
132 fF at 1.97 ns of transition and took 1.65 ns, 18% of the period, in one stage
(``runs/release_1_2.rst``). No repair acted on it, because it met the Liberty's limit.
The grade's partition therefore sets a maximum transition of 1.26 ns on every net in
its route and ECO stages, the last characterized point under the Liberty's limit and
14% of the period. Their repair works to it with a 20% slew margin, so it leaves about
1.0 ns. Set in the constraints, the same limit acted on placement too, where the
guides' legalisation moved the repair's buffers apart again, and the partition read
-1.410 ns after its tree against -0.306 ns without it (``runs/grade_111_flow_2.rst``).

Timed flat under the top, the same weight select path of release 1.2 was 0.09 ns
slower in its data path and its clocks 0.04 ns further apart after common-path
removal than in the partition's own sign-off. Every stage read 1 to 1.5% more load
flat. The cause is the Liberty. The flow, its flat timing script and its hand-off
read the kit's standard cell Liberty, revision 0.1.4, while sign-off reads revision
0.1.3 from the flow scripts' platform, and the two give different pin capacitances.
The grade's settings therefore time every standard cell with sign-off's revision, in
synthesis, every flow stage, the own scripts and the hand-off, so that a path has one
delay wherever it is timed. Release 1.1 keeps the kit's revision.

Port delays in the flow
-----------------------

The port delays count from the register nearest the mean clock arrival, which the
sign-off helper picks when the constraints are read. Sign-off reads the extracted
parasitics first. Release 1.2's flow sessions read the constraints first, so their
register sat up to 0.29 ns off sign-off's at the top, and the top's ECO repaired setup
to a 0.30 ns margin to cover it (``runs/grade_111_signoff_3.rst``). The grade's ECO
rounds now read the constraints again once the extracted parasitics are in, and then
the parasitics once more, so that the flow and sign-off pick the same register. With
the Liberty of sign-off (section `Data transition and Liberty at 9.0 ns`_), the two
then time every port alike, and the top's ECO repairs setup to 0 ns like the
partition's.
``scripts/port_offset/run.sh`` compares the flow's port slack with sign-off's at the
top in every mode. Release 1.1's flow keeps its order.

Partition boundary at 9.0 ns
----------------------------

At 10 ns the partition takes 40% of the period, 4.0 ns, as input and output delay on
each side and keeps 5.7 ns inside. At 9.0 ns, 40% is 3.6 ns. On the top's side the
spine register's clock-to-output takes about 0.5 ns, the wire to the partition pin up
to 1.5 ns and the derate on a top latency of 6.0 ns 0.6 ns. That leaves
3.6 - 0.5 - 1.5 - 0.6 = 1.0 ns for the skew between the levels on setup, against a
budget of 0.30 ns. At the top latency measured in release 1.1, 3.212 ns, the derate
takes 0.32 ns and 1.28 ns remain, against a measured skew of at most 0.179 ns. Inside
the partition 9.0 - 0.30 - 3.6 = 5.1 ns remain, and 4.8 ns after the derate on the
partition's 3.0 ns latency budget, for a port register and its wire to the pin. Three
shares are compared in the following table.

.. table:: Partition port budget at 9.0 ns

   ================  =========  ===================  ========  ===================
   Share each side   Each side  Top's side for skew  Inside    Inside after derate
   ================  =========  ===================  ========  ===================
   35%               3.15 ns    0.55 ns              5.55 ns   5.25 ns
   40%               3.6 ns     1.0 ns               5.1 ns    4.8 ns
   44.4% (4.0 ns)    4.0 ns     1.4 ns               4.7 ns    4.4 ns
   ================  =========  ===================  ========  ===================

The grade keeps 40% of the period on each side, 3.6 ns in ``func`` and ``mbist``.
Both sides then give up the 1.0 ns in proportion, the top's side keeps more than
three times its skew budget, and the shift and capture budgets stay as in release
1.1. In release 1.1 the worst setup slack at a partition pin, timed flat in ``func``
at the slow corner, was 2.062 ns. With 1.0 ns less period the same paths are
estimated at 1.06 ns.

Clock trees at 9.0 ns
---------------------

The tree budgets follow from the boundary as at 10 ns. A top latency of 6.0 ns costs
0.6 ns of the top's 3.6 ns and leaves 1.0 ns for skew on setup, against 1.4 ns at
10 ns. The tester's clock in ``capture`` is the same, and 2.8 ns of its 3.4 ns remain
for logic, wire and setup. The partition's 3.0 ns costs 0.3 ns of the 5.1 ns inside.

Hold decides the skew between the levels and does not change with the period. The
grade budgets it at 0.30 ns at the slow and at the fast corner, where release 1.1 kept
0.50 ns at the fast corner (section `Clock trees`_). From slow to fast the partition's
tree scales by 1.96 and the top's by 2.23. Where V is the partition's view latency at
the slow corner, a skew balanced to zero there becomes
V x (1/2.23 - 1/1.96) = -0.0618 V at the fast corner, with the top registers early.
That is -0.113 ns at release 1.1's 1.823 ns and -0.185 ns at the 3.0 ns budget.
Release 1.1's skews of -0.170 to +0.179 ns at the slow corner then become about -0.28
to +0.07 ns at the fast corner, within 0.30 ns. The ``rclk`` budget comes from the
test modes, whose clocks are the same. The budgets are given in the following table
with the figures of release 1.1.

.. table:: Clock tree budgets at 9.0 ns

   ==================================================  =======  =======  =====================
   Budget                                              Slow     Fast     Release 1.1, slow
   ==================================================  =======  =======  =====================
   Partition latency, clock pin to mean register       3.0 ns            1.823 ns (view)
   Top latency, clock pin to mean ``clk`` register     6.0 ns            3.212 ns
   Skew between the levels, each partition             0.30 ns  0.30 ns  -0.170 to +0.179 ns
   ``rclk`` registers against ``clk`` registers        0.30 ns  0.30 ns  +0.004 ns
   ==================================================  =======  =======  =====================

The top's tree ends in a buffer beside each partition's ``clk`` pin. The slew at the
pin must be no worse than the partition's own sign-off saw there, and at most 150 ps
at the typical corner. Release 1.1 gave 79.5 to 85.1 ps slow and 49.0 to 53.3 ps
typical, against 142.4 and 86.9 ps at the partition's sign-off.

``scripts/clock_tree.tcl`` holds the grade's databases to these budgets with
``LEVEL_SKEW_FAST`` set to 0.30. Its default, 0.50, is the fast budget of release 1.1.

Scan inputs at 9.0 ns
---------------------

The scan budgets keep the tester's 16 ns at the top's pins in ``shift`` (40 ns) and
``capture`` (20 ns). A partition's chain starts at its ``scan_in`` pin on the spine
edge, 2.0 to 3.5 mm of wire from the top's west scan pins. The partition's budget at
that pin is 17.0 ns late, which leaves 3.0 ns at 50 MHz for the wire inside to the
first flip-flop and its setup. It is 0.5 ns early at the fast corner. Release 1.1 kept
an early budget of 0.0 ns, for which the partition's hold repair put 1.36 ns of delay
cells on ``scan_in`` at the grade, and flat ``capture`` setup on the grade's first
databases missed by 0.224 ns (``runs/grade_111_signoff_1.rst``). The wire to the
south-east partition, one of the longest, gave 0.79 ns at the fast corner there, so
the early budget of 0.5 ns passes the rest of the hold to the top.

The top answers for that rest on a short net. Its tree stage puts a buffer beside each
partition ``scan_in`` pin, which drives the pin alone, so that a delay cell of the
top's hold repair drives that net and not the long wire. Without the buffer, the
third top run's repair put a delay cell of the smallest kind ahead of the wire to the
north-east partition: its 320 fF load made it 2.6 ns at the slow corner, and
``capture`` setup missed by 0.64 ns (``runs/grade_111_signoff_2.rst``). The budgets are
given in the following table.

.. table:: Scan input budgets at 9.0 ns, ``capture``

   =====================================  ==============  ==========================
   Share                                  Late (slow)     Early (fast)
   =====================================  ==============  ==========================
   Tester, at the top's west pins         16.0 ns         0.0 ns
   Top, west pins to the partition pin    1.0 ns          0.5 ns, buffer beside pin
   Partition, pin to first flip-flop      3.0 ns          hold met from 0.5 ns
   =====================================  ==============  ==========================

Power and IR drop at the grade
------------------------------

The workload runs the same cycles at 9.0 ns. Each cycle switches the same charge, and
the power rises with the clock by 10 / 9. Release 1.1's workload took 35.25 mW in the
partition and 162.25 mW in the top with its four partitions at the typical corner. The
grade's workload is estimated at 39.2 mW and 180.3 mW, and at 49.0 mW and 225.3 mW at
1.25 times. Leakage does not rise with the clock, and these estimates are therefore
high.

The grade holds each level's static drop to its share of section `Power grid`_,
0.5% in the partition and 1.1% at the top, at 1.25 times the grade's workload power.
Two analyses give the drop. The sign-off ``ir`` check solves the grid at the workload
power, which its ``power`` check measures on the ``workload`` bench run at the typical
corner. The IR script, ``scripts/ir_drop.tcl``, solves it in OpenROAD at 1.25 times
the power of the level's sign-off report, spread over the cells by the timer's
estimate. Static drop scales with current, so the figures of release 1.1 scale by
10 / 9 to the grade, and those of ``ir`` by a further 1.25 to 1.25 times the grade's
power. The figures of release 1.1 and the estimates at the grade are given in the
following table. The ``ir`` columns give release 1.1 at its workload power and the
grade at 1.25 times its own, and the script's columns give both at 1.25 times.

.. table:: Static IR drop at the grade, estimates

   ===============  ===========  ===========  ============  =============  ==========
   Level, rail      ``ir``, 1.1  ``ir``,      Script, 1.1   Script, grade  Share at
                                 grade                                     1.25 times
   ===============  ===========  ===========  ============  =============  ==========
   Partition VDD    0.0385%      0.053%       0.030%        0.033%         0.5%
   Partition VSS    0.0417%      0.058%       0.036%        0.040%         0.5%
   Top VDD          0.514%       0.714%       0.609%        0.677%         1.1%
   Top VSS          0.450%       0.625%       0.465%        0.517%         1.1%
   ===============  ===========  ===========  ============  =============  ==========

Every estimate stays under its share at 1.25 times the grade's power, and the worse
rails of the ``ir`` estimates add to 0.77% against the 1.6% of the two shares. On the
worse rails of release 1.1 the script gave 0.036% and 0.609% at 1.25 times, lower
than the 0.052% and 0.643% that 1.25 times the ``ir`` figures give. The two are
different analyses, and the difference is not explained here. Neither check holds the
grade to its shares on its own. ``ir`` holds its drop at the workload power to the
share, and the script holds its drop at 1.25 times to 1.25 times the share (0.625%
and 1.375%), so the grade's runs compare both figures at 1.25 times with 0.5% and
1.1%. The grid and its five taps a rail are unchanged.

Performance at 9.0 ns
---------------------

The throughput and latency targets are counted in cycles and hold at the grade. A
refresh takes one issue of 2 cycles each 16 us, which is 16,000 / 9.0 = 1,778 cycles.
Refresh then takes 2 / 1,778 = 0.11% of the issue cycles, and the busiest partition
averages 8 x 1.0011 = 8.01 cycles per event. The times at 9.0 ns are given in the
following table.

.. table:: Performance at 9.0 ns

   =======================================  ================  ====================  ====================
   Target                                   Limit             Cycles                At 9.0 ns
   =======================================  ================  ====================  ====================
   Cycles per event, every neighbor active  8                 8 (8.01 with          72 ns, 13.9 million
                                                              refresh)              events a second
   Last write after acceptance, unstalled   20 (180 ns)       18 or 19              171 ns at most
   Feature port                                               one word every 2      18 ns a word,
                                                              cycles at most        295 us a frame
   MBIST run                                15,000 (135 us)   10,279, measured in   92.5 us
                                                              release 1.1
   Readout response                         80 (720 ns)       about 79              711 ns
   =======================================  ================  ====================  ====================

Idle time keeper at the grade
-----------------------------

``tick`` sets only the microsecond of the idle time keeper (section `Router and idle
time keeper`_). Event timestamps come from the pixel arbiter, and decay and refresh
follow them, so ``tick`` plays no part while words arrive less than 1,024 us apart.
``tick`` resets to 100, which at 9.0 ns gives a microsecond of 900 ns, 10% short. At
the grade the chip must therefore write 111 with a TICK packet after each ``rst_n``.
111 x 9.0 = 999 ns is the nearest value, 0.1% short.

In a quiet stretch the keeper sends each time word 1,024 us after the last stream
time, but after 1,024 x 0.999 = 1,022.98 us of real time. The stream time then runs
ahead of the arbiter's time by 1.02 us a time word, which is 0.1% of the stretch,
about 16 us over 16.4 ms (one refresh sweep) and 1.0 ms over a second. The first word
after the stretch carries a stamp up to that lead older than the stream time. Sites
refreshed within the lead have already been decayed to a target time after that stamp.
The word's update takes the negative elapsed time as 0 and sets the site's timestamp
back (Bracciano-SCE Interface and Register Map, section Update arithmetic), so those
sites are decayed for the lead twice. The lead must stay below the 16,384 us allowed
between successive stamps (Bracciano-SCE Interface and Register Map, section Stream
time), which holds for a quiet stretch of up to 16.4 s. With the reset value of 100
the stream time would run 1,024 / 921.6 = 1.111 times as fast as the arbiter's, 1.8 ms
ahead over 16.4 ms.

Antennas at the bank inputs
---------------------------

The banks' abstract carries no antenna areas, and the strict antenna deck of the
checks below counts each bank's own Metal2 at its input pins. In release 1.2 a diode
beside each bank input left one pin at 227.4 against 220, because the router joined
the diode and the driver to the pin only through Metal5, above the pin's Metal4 run
(``runs/grade_111_signoff_3.rst``). The grade's route stage therefore drives every
signal input of the banks, clocks and tied pins aside, from an ``sg13g2_buf_1`` of its
own placed beside the pin. The pin's net is then a few microns long and holds the
buffer's drain, and the long net ends on a cell input whose antenna area the flow's
repair sees. The buffers add about 0.1 ns to the paths into the banks, whose worst
setup slack at the slow corner was 4.8 ns in release 1.2's sign-off.

A net of the top can break the ratio on a long run of one layer in the same way. The
top's ECO ended its antenna round with ``u_window.write_data[32]`` at 220.77 against
200 on a 245 um Metal2 run to ``u_window.buffer_din[32]_reg/D``: each of the round's
three passes put a diode beside the register, and each time the router joined the
diodes, and the driver, to the run only through Metal3 jogs
(``runs/grade_111_flow_2.rst``). The grade's top ECO therefore ends with a round that
puts an ``sg13g2_buf_2`` at the middle of each net that the antenna round leaves over
the ratio (``flow/grade/antenna_split.tcl``). Each half of the run is then joined to
one gate and about half the metal, whatever the router's jogs, and the pins' half
starts at the buffer's drain. The buffer adds one stage to the net's paths, and
nothing repairs setup after it, so the round reports each split net's slack first:
4.462 ns of setup and 0.356 ns of hold on the register above in the release 1.3 run,
whose sign-off then found no net over the ratio (``runs/release_1_3.rst``).

ECO rounds at 9.0 ns
--------------------

The partition's ECO repairs setup in its functional and test mode rounds, and then
reroutes nets in the antenna round, in the electrical round that puts buffers beside
the bank outputs, and in a second antenna round. In the grade's first ECO these three
rounds moved lane 2's bank loop endpoint from +0.003 ns to -0.0085 ns, a loss of
0.0115 ns, and sign-off read the same -0.0085 ns (``runs/grade_111_flow_2.rst``).
The partition's rounds therefore repair setup to a guard band of 0.02 ns, about twice
that loss, and the ECO ends with one more functional round after the last reroute,
followed by an antenna round that reroutes only the nets that take a diode. The guard
band is 7% of the 0.30 ns setup uncertainty, which stays whole at sign-off.

Checks at the grade
-------------------

The grade is checked on its own databases and netlists, by the ``signoff`` command in
the grade's two configurations and by the project's own scripts. The targets and the
checks that cover them, the command's checks by name and the scripts by path, are
given in the following table.

.. table:: Targets of the grade and their checks

   ============================  ===========================================  ====================================
   Target                        At the grade                                 Check
   ============================  ===========================================  ====================================
   Core clock                    9.0 ns in ``func`` and ``mbist``, setup at   ``slack``, ``sdc``, ``goals``
                                 slow, hold at slow and fast in every mode    (``period_ns``)
   Port budgets                  table Top port budgets at 9.0 ns, 40% of     ``sdc``, ``clocks``
                                 the period each side of the partition
   Flat timing                   both levels together, every mode, slow and   ``scripts/flat_timing/run.sh``
                                 fast corners
   Clock trees                   table Clock tree budgets at 9.0 ns, 0.30 ns  ``scripts/clock_tree.tcl`` with
                                 between the levels at both corners           ``LEVEL_SKEW_FAST=0.30``, ``clocks``
   Hold buffers                  under 10% of the cell area at each level     ``scripts/hold_buffers.tcl``
   Static IR drop                0.5% partition and 1.1% top at 1.25 times    ``ir`` (times 1.25),
                                 the grade's workload power                   ``scripts/ir_drop.tcl``
   Antennas                      kit's deck clean, strict deck at most 220    ``antenna``,
                                                                              ``scripts/strict_antenna/run.sh``
   Hand-off views                partition timing views and hand-off          ``make handoff-check``
                                 constraints rebuilt at 9.0 ns, within
                                 0.05 ns of flat timing at every partition
                                 pin
   Scan chains                   within 3%, at most 1,000 flip-flops, shift   ``scripts/scan_chains.tcl``,
                                 through each chain on the final netlists     ``scripts/scan_shift/run.sh``
   MBIST, TAP and reset          tester's sequence on the final netlists      ``scripts/netlist_sim/mbist_tap.sh``,
                                 within 15,000 cycles, no control output      ``scripts/netlist_sim/reset_x.sh``
                                 unknown after reset
   Throughput                    8 cycles per event, every neighbor active    ``goals``
                                                                              (``bench_cycles_per_event``)
   Latency                       last write within 20 cycles of entry         ``scripts/latency/run.sh``
   Floorplan                     as release 1.1, with 52% utilization,        ``scripts/check_floorplan.tcl``
                                 keep-outs, pin sides, channels and layers
   DRC and LVS                   kit's deck clean, no LVS error               ``drc``, ``lvs``
   ============================  ===========================================  ====================================

100 MHz low-power build
=======================

Release 1.4 builds the 100 MHz product of release 1.1 again on the grade's flow, as the
levels ``quadrant_lp`` and ``sparse_conv_lp``. The RTL, the floorplan, the grid, the
scan chains and the testbench are those of release 1.1, and the constraints are the
grade's at 10.0 ns (``constraints/lp``), which give release 1.1's budgets of section
`Budgets`_. Every target of release 1.1 and of the grade holds unchanged. The build
spends the 1 ns that the 10.0 ns clock gives over the grade on power. Its goal is the
workload power of the ``power`` check at least 10% under release 1.1's, 31.7 mW in the
partition (35.25 mW) and 146.0 mW at the top with its four partitions (162.25 mW). Both
goals stand in the levels' own configurations beside the locked limits.

Where the power goes
--------------------

The workload power of release 1.1 by part, from its sign-off runs, is given in the
following table (``runs/power_breakdown_1.rst``). The grade's parts are 11 to 26% higher,
mostly from the clock.

.. table:: Workload power of release 1.1 by part (mW, typical corner)

   ============================  =========  =======  =========  =======
   Part                          Partition  Share    Top, own   Share
   ============================  =========  =======  =========  =======
   Banks or top macros           12.680     36.0%    3.017      14.2%
   Clock tree buffers            6.737      19.1%    6.187      29.1%
   Register clock pins           5.982      17.0%    5.184      24.4%
   Clock gates                   0.310      0.9%     0.034      0.2%
   Logic, register data pins     5.909      16.8%    4.148      19.5%
   Hold delay cells              0.369      1.0%     0.392      1.8%
   Total                         35.249              21.258
   ============================  =========  =======  =========  =======

Leakage is 0.01 mW in the partition. The partition's 1,190 registers on the free clock
draw 4.43 mW at their clock pins, against 1.55 mW for the 2,471 behind clock gates. The
banks' power follows their accesses, since every lane raises ``A_MEN`` only for a read
or a write that an event needs.

Levers
------

The levers that the breakdown points at, with the estimated saving in the partition at
100 MHz, are given in the following table, largest first.

.. table:: Power levers of the partition

   ==================================  ===========  ===============================
   Lever                               Saving (mW)  Basis
   ==================================  ===========  ===============================
   Weak buffers in the clock tree      3.0          judged after the tree
   Gate the lane tag and read data     about 2.4    derived below, RTL change
   registers
   Power recovery on slack             0.08         judged after the tree
   Hold repair                         at most 0.4  the delay cells' own power
   Bank enables in idle cycles         none         no enable is raised unused
   ==================================  ===========  ===============================

The tree builder takes its buffers at a hundredth of their load limit by default, so
1,205 of the grade partition's 1,402 tree cells are ``sg13g2_buf_8``. With buffers taken
against their full limit and ``sg13g2_buf_4`` as root and trunk buffer, the tree on the
grade's placement estimated 5.47 against 8.44 mW (``runs/power_levers_1.rst``). Its
insertion delay grows by about 1 ns, which the 10.0 ns clock allows, and it needs more
hold buffers. Power recovery then resized 746 cells for 0.08 mW, because the logic's
power is mostly the switching of its nets.

The lane's tag registers (address, stamp, select and round) and the bank's read data
register load on every cycle, while their contents are used only in the cycles that a
tag marks valid. They are 754 of the free registers, with 2.76 mW at their clock pins.
A lane reads on 30% of the workload's cycles, so a clock gate on each group, enabled by
the valid tag of the stage before it, leaves about 30% of that power, a saving of
1.9 mW, and about 0.5 mW more in the roughly 95 leaf buffers that feed them. The
function is unchanged where every use of a tag is qualified by its valid bit, which a
formal equivalence of the lane's outputs must show. The change adds clock gate groups
to the architecture, so it needs its own review, the testbench at both levels,
coverage, mutants and gate-level simulation. Release 1.4 does not make it.

The tree lever and recovery together point at about 33.7 mW, from the grade's 40.73 mW
scaled to 100 MHz (36.66 mW) less 8.0%, the estimated saving on the same placement.
That misses 31.7 mW by about 2 mW, which the gating of the lane registers would cover.
The top's goal needs the top's own power at 146.0 - 4 x 31.7 = 19.2 mW, 10% under its
21.26 mW as well. The top keeps the grade's tree, because its partition clock pins and
port budgets follow that tree. Its largest free groups are the window's response
registers (1.07 mW) and the frame stages (0.83 mW).

Clock edges of the weak tree
----------------------------

The clock slew limit of 150 ps applies at the typical corner, where the tree builder
does not look. The tree of weak buffers gave 163.5 ps there on 16 register clock pins
of ``sg13g2_buf_2`` leaves in the release 1.4 run. On that database
the slow corner's slew of a clock pin is 1.59 to 1.67 times its typical slew, every pin
over 140 ps typical reads at least 0.233 ns at the slow corner, and no pin under it
reads over 0.225 ns. The partition's final stage therefore first sizes up the driver of
each clock pin over 0.22 ns at the slow corner, which holds every pin under about
138 ps typical, and then repairs setup and hold in each mode on the extracted wires
(``flow/lp/eco_clock.tcl``). A sized leaf also arrives earlier: the readout registers'
leaf came 0.31 ns ahead, and the partition's port skew read 0.541 ns against 0.5 ns
(``runs/lp_build_1.rst``). Each sized leaf must therefore keep its arrival, with a
buffer ahead of it where its sinks come more than 0.1 ns earlier, which release 1.4
does not have yet.

Stage summaries
---------------

The timing table that the flow writes after placement, the tree, routing and the ECO
reads each mode and corner in a session of its own, as the ECO's sessions read them
(``flow/lp/stage_timing.tcl``). Routed stages read the extraction scaled as sign-off
scales it (1.12 at slow, 0.88 at fast) and the SPEF before the constraints, so the port
delays count from the same registers. Earlier stages are marked as estimates. Release
1.1's timing script, which the grade's summaries used, reads its extraction unscaled
and read the grade's ECO database at +0.232 ns against sign-off's +0.037 ns. The own
checks fail a level whose ECO summary differs from its sign-off run by more than
0.02 ns (``scripts/stage_agreement/compare.py``).

Checks of release 1.4
---------------------

Release 1.4 is checked as table Targets of the grade and their checks gives, with
``clk`` at 10.0 ns, the power goals in place of the period goal, 1.25 times release
1.4's own workload power for the IR shares, and the hand-off views compared with flat
timing at every corner that is handed off, typical included.

Verification
============

Reference model and testbench
-----------------------------

The reference model follows the Bracciano-SCE Interface and Register Map word by word
and gives the expected site words, feature frames and register values. The top-level
testbench is self-checking against it and is written from the interface and this
document, not from the RTL. It has the runs given in the following table.

.. table:: Testbench runs

   ===================  ==========================================================================
   Run                  Stimulus and checks
   ===================  ==========================================================================
   ``workload``         Sustained interior events into the busiest partition with every neighbor
                        active, random centres and a frame readout in progress. Checks each
                        feature word, prints ``FIGURE cycles_per_event`` and gives the activity
                        for power. Then 1,100 events centred on one parity while the frame
                        reads their four-site bank, with the gap between feature words held
                        to 96 cycles and the event rate to 9.14 cycles per event.
   ``ordering``         Events on the array edges and corners, one column or row from a
                        partition edge (local coordinates -1 and 64 in the neighbor) and at the
                        centre corner. Windows within two columns and two rows, issue gaps of
                        9, 11 and 13 cycles, a frame read between two events. WEIGHT and DECAY
                        among events, out-of-range indices, a CLEAR right behind an event and
                        an event right behind a CLEAR, FRAME then CLEAR and CLEAR then FRAME.
   ``backpressure``     A burst into one saturated partition with configuration packets inside,
                        checked word by word, ``event_valid`` held across a low ``event_ready``
                        and ``feature_ready`` low for random stretches.
   ``time``             A gap of 70 ms of stream time in time packets alone, a quiet gap of more
                        than 33 ms with no words, a time packet older than a queued event,
                        long half-lives over many sweeps, and a refresh due behind a stalled
                        event. ``tick`` is set low to shorten the microsecond.
   ``reset``            Each reset alone in mid-traffic, and a word, a FRAME and a TAP access in
                        the first cycle after each reset ends.
   ``readout_reset``    ``rrst_n`` alone, asserted and released 0.5, 0.25, 0.1 and 0.02 ns
                        before a ``clk`` edge, on it, as far after it and 4.3 ns after it, 2 to
                        5 cycles after the last word of a 24-word burst, while the router is
                        still taking the burst, 40 times. The word offered through the reset
                        must be taken on the third ``rclk`` edge after the release. Every site
                        is updated once at most, so the frame shows each of the burst's last
                        14 words applied once or not at all, those applied ahead of those
                        lost, every other word exactly once, and no word taken twice or read
                        again from before the reset.
   ``latency``          Isolated events of every window shape, bank parity and arrival phase,
                        each into an idle partition, and checked in a frame. The latency
                        script measures their last writes (section `Latency`_).
   ``mbist``            IDCODE, BYPASS and SCAN through the TAP, then an MBIST run for each
                        inject value. Checks done, the fail flags and the cycle count against
                        15,000.
   ``reset_decay``      A site set to 100 in channel 0 and kept through ``rst_n`` without a CLEAR
                        behind it, read 32,784 us later in a whole frame, where channel 0 must
                        read 0. Then ``rst_n`` with a CLEAR behind it, read over rows 0 to 3 of
                        every partition, and ``rst_n`` with the sweep at block 20 and values at
                        sites across the map, read in a whole frame.
   ``frame_rate``       A frame of the cleared map with ``feature_ready`` high. Every transfer
                        must come two cycles after the one before, 32,766 cycles from the first
                        to the last.
   ``tdo_enable``       The TAP walked from ``trst_n`` through all 16 states and 32 transitions,
                        with ``tdo_en`` checked after each falling edge of ``tck``, and
                        ``trst_n`` asserted in Shift-DR and in Shift-IR. Every run that uses the
                        TAP also checks ``tdo_en`` at each ``tck`` edge.
   ``half_turn``        Events centred on even columns and rows of NW, over its rows 39 to 63,
                        from the frame's row 44 until well after the west half turns from row
                        63 to row 64. NW answers its last reads of rows 62 and 63 late and SW
                        answers at once, so a turn made before every NW response has arrived
                        shows SW's words in NW's rows. The whole frame is checked.
   ===================  ==========================================================================

Every reset release of the testbench is placed against both clocks. It falls at a
fixed offset after a ``clk`` rising edge: 0.37 of the ``clk`` period for ``rst_n``
alone, ``rrst_n`` alone and both together (``rrst_n`` at least 7 cycles after
``rst_n``), the offset under test in ``readout_reset``, and 4.1 and 3.3 ns for
``rrst_n`` and ``rst_n`` after power-up. Where that point lies within 1.0 ns of an
``rclk`` rising edge, the release moves on by whole ``clk`` cycles, keeping its offset,
until it is clear. The third ``rclk`` edge after the later release, on which
``event_ready`` must rise, is then known exactly at every ``clk`` period. The testbench
prints each release's distance from the nearest ``rclk`` edge, and
``scripts/reset_release/run.sh`` runs ``reset`` at every period from 8.0 to 12.0 ns in
0.1 ns steps against that clearance.

The runs together take about 36 seconds on an idle machine (summed over the runs),
under the 40 seconds above which ``signoff`` notes that its gate-level and mutant runs
grow slow. Each run must also pass on the synthesized
and the final netlists. The testbench sees only the top's ports, because ``signoff``
refuses a bench that reaches inside the design. The latency of section `Latency`_ is
therefore measured by the project's latency script, which builds the same testbench
with a monitor bound into each partition.

Verilator simulates two states, so an unknown value that reaches a partition shows in
these runs only as a wrong word, which the frame check finds. The unknowns script runs
``readout_reset`` in four states (section `Sign-off and project checks`_).

Protocol models
---------------

The ordering rules are model-checked in Murphi at the smallest size at which requests
collide. The two models are given in the following
table, and run by ``make model`` outside CI.

.. table:: Protocol models

   ==================  ===============================================  ===============================
   Model               Scope                                            Checks
   ==================  ===============================================  ===============================
   Stream model        router, partition queues and credits, time       no lost or reordered word, all
                       words, the idle time keeper, FRAME markers and   partitions see one order, no
                       the hold, CLEAR, the sequencer's frame           deadlock, an unexpected message
                       handshake                                        is an error
   Pipeline model      one partition's issue stage and lanes, cycle by  no bank port conflict, no site
                       cycle: phase, slot schedule, scoreboard,         with two updates in flight, an
                       refresh in stream order, readout slots and own   update reads the one before it,
                       slots, WEIGHT, DECAY and CLEAR drains            bounded readout wait
   ==================  ===============================================  ===============================

The models reduce the design to the smallest map, queue depth and timestamp width at
which two windows, a refresh and a readout read can meet, and leave out idle fields.
Each model states its sizes and what it leaves out, and each counterexample becomes a
testbench case.

Sign-off and project checks
---------------------------

The ``signoff`` command checks each level in all modes, covering the testbench on RTL and
netlists, coverage and mutants, equivalence, crossings, timing at both corners with
parasitics, port budgets and skew at the port registers, electrical limits, placement,
routing, antennas, the grid, static IR drop, DRC and LVS. The targets it does not
measure are covered by the project's own checks given in the following table.

.. table:: Project checks

   ==============================  =====================================================  ==================================
   Check                           Target                                                 Script
   ==============================  =====================================================  ==================================
   Scan chain simulation           shift through each chain of the chain description      ``scripts/scan_shift/run.sh``
                                   traced from the final netlists, SCAN entered through
                                   the TAP, a capture pulse between two loads and the
                                   captured values checked against the synthesis netlist
   MBIST and TAP simulation        the tester's SVF sequence on the final netlist, with   ``scripts/netlist_sim/mbist_tap.sh``
                                   IDCODE, BYPASS, a March run started and read over the
                                   TAP, and the same sequence with a fault injected
   Reset simulation (Icarus)       no control output unknown after reset, four-state      ``scripts/netlist_sim/reset_x.sh``
   Latency                         last write of every uncontended event within 20        ``scripts/latency/run.sh``
                                   cycles of its entry, over every testbench run on the
                                   RTL, and ``FIGURE last_write_cycles``
   Unknowns near a reset (Icarus)  run ``readout_reset`` on the RTL, four-state, with no  ``scripts/unknowns/run.sh``
                                   unknown at a partition port or top output after the
                                   power-up reset (data beside its valid)
   Flat timing                     both levels together, all modes, slow and fast         ``scripts/flat_timing/run.sh``
                                   corners, boundary paths
   Chain balance and length        within 3% at each level, at most 1,000 flip-flops,     ``scripts/scan_chains.tcl``
                                   each chain traced in its listed order
   Hold buffers                    under 10% of the cell area at each level               ``scripts/hold_buffers.tcl``
   Static IR drop                  2% at 1.25 times the workload's power, split 1.1% top  ``scripts/ir_drop.tcl``
                                   and 0.5% partition at the workload's power
   Clock trees                     latency and skew against the clock tree budgets        ``scripts/clock_tree.tcl``
   Floorplan                       52% utilization, keep-outs, pin sides, macro           ``scripts/check_floorplan.tcl``
                                   orientation, channels of at most 40 um, routing
                                   layers
   Turned macro trial              pin access and DRC of the R90 macros before the        ``make trial-sparse_conv``
                                   floorplan is fixed                                     (global route only)
   ==============================  =====================================================  ==================================

Every script exits with an error on a miss, a missing input, an unread report or a
time-out, and each has a spoiled run that must fail. ``make signoff`` runs them all
after the sign-off runs of both levels.

The figures that come from these runs are recorded with the runs. This document gives
the rules and the planned values only.

RTL freeze
----------

The RTL is frozen at commit ``466f4f3``. The first full pass to layout called for no
RTL change. From the freeze on, an RTL change needs a reason from a report, a review
row or a failing test, named in its commit, and CI runs the coverage check (90% of
lines and branches) with the testbench on every landing. The changes made under this
rule are given in the following table.

.. table:: RTL changes after the freeze

   ====================  ========================================  ========================================
   Change                Reason                                    What changed
   ====================  ========================================  ========================================
   FIFO read-side reset  Known weakness: ``rrst_n`` cleared the    The read side is reset by ``rst_n`` with
                         FIFO's read side asynchronously while     the router and flushed by ``rrst_n`` at
                         the router sampled it.                    a ``clk`` edge (section `Event FIFO`_).
                                                                   The FIFO under ``rrst_n`` is given in
                                                                   the Bracciano-SCE Interface and
                                                                   Register Map, section Event FIFO.
   Router stale flags    Report: the top's worst setup path after  The stale flags are registered a cycle
                         routing on the new floorplan ran from     ahead. The router's cycle behaviour at
                         ``held_word`` through the 16-bit age      its ports is unchanged.
                         compare to the credit counters.
   Issue phase copies    Report: the partition's sign-off missed   Each lane keeps its own issue-phase
                         setup by 0.258 ns from the one issue      flop, and an assertion compares every
                         phase flop into every lane's port         copy with the issue unit's flop.
                         registers.
   Readout port flops    Known weakness: synthesis merged          ``readout_data_valid`` and
                         ``readout_data_valid`` and                ``readout_credit`` keep a flop each.
                         ``readout_credit`` into one flop that
                         drove both ports.
   FIFO ready outcomes   Report: after the top's tree, capture     Both outcomes of the ready flag are kept
                         missed by 0.478 ns from ``event_valid``   as nets, so that ``event_valid`` meets
                         through seven gates into                  two gates ahead of the register.
                         ``event_ready_reg``, since synthesis
                         folded the accept into the compare.
   ====================  ========================================  ========================================

