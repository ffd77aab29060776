==========================================
Bracciano-SCE Interface and Register Map
==========================================

.. sectnum::

The sparse convolution engine takes the pixel arbiter's event stream on ``rclk``,
keeps a six-channel INT8 feature map for each of the 128x128 sites, and streams the
map out on the feature port on ``clk``. This document gives every port of both
levels, the word formats, the register map, the arithmetic of an update and the
outcome wherever two requests meet on one site, register or port. A testbench can be
written from it and from the architecture in the specification alone.

Clocks and resets
=================

The three clocks are asynchronous to each other. Each has its own active-low
asynchronous reset. ``rst_n`` and ``rrst_n`` are synchronized for deassertion inside
their own domains. ``trst_n`` releases the TAP's registers directly, as IEEE 1149.1
allows, so it must rise while ``tms`` is high, as IEEE 1149.1 recommends, or 0 to
20 ns after a rising edge of ``tck``.

.. table:: Clocks and resets

   ========  ==========  =========  =======================================================
   Clock     Reset       Frequency  Logic
   ========  ==========  =========  =======================================================
   ``clk``   ``rst_n``   100 MHz    FIFO read side, router, decoder, sequencer, frame bus,
                                    MBIST, partitions
   ``rclk``  ``rrst_n``  80 MHz     event port and FIFO write side
   ``tck``   ``trst_n``  20 MHz     TAP
   ========  ==========  =========  =======================================================

Every control flip-flop of a domain is reset by that domain's reset.
Datapath registers, the frame bus stages and the bank contents hold no reset. The event FIFO is emptied by either ``rst_n``
or ``rrst_n``.

Word formats
============

Stream word
-----------

The event port carries 32-bit words. Bit 31 selects an event (0) or a configuration
packet (1).

.. table:: Event word (bit 31 = 0)

   =======  =========  =============================================
   Bits     Field      Meaning
   =======  =========  =============================================
   31       type       0
   30:24    x          column, 0 to 127
   23:17    y          row, 0 to 127
   16       polarity   1 for an increase in brightness
   15:0     timestamp  microseconds, modulo 65,536
   =======  =========  =============================================

.. table:: Configuration packet (bit 31 = 1)

   =======  =========  =============================================
   Bits     Field      Meaning
   =======  =========  =============================================
   31       type       1
   30:27    command    see the command table
   26:16    index      register index, by command
   15:0     value      register value, by command
   =======  =========  =============================================

.. table:: Configuration commands

   =======  ========  ==============================================  =====================
   Command  Name      Index and value                                 Goes to
   =======  ========  ==============================================  =====================
   0        TIME      value = stream timestamp                        all partitions (time)
   1        WEIGHT    index[7] polarity, index[6:3] offset,           all partitions
                      index[2:0] channel, value[7:0] INT8 weight
   2        DECAY     index[2:0] channel, value[3:0] half-life code   all partitions
   3        CLEAR     none                                            all partitions
   4        FRAME     none                                            all partitions and
                                                                      the sequencer
   5        TICK      value[7:0] ``clk`` cycles per microsecond       top register
   6 to 15  reserved  dropped by the router                           nobody
   =======  ========  ==============================================  =====================

Index and value bits that a command does not name are ignored. A WEIGHT write with an
offset above 8 or a channel above 5, and a DECAY write with a channel above 5, changes
nothing. The offset of a site at column ``cx + dx`` and row ``cy + dy`` of an event
centred at ``(cx, cy)`` is ``(dy + 1) * 3 + (dx + 1)``, so 4 is the centre.

Site word
---------

Each site is stored as one 64-bit word, which is also what the feature port carries.

.. table:: Site word

   ========  =============================================
   Bits      Field
   ========  =============================================
   7:0       channel 0, INT8 two's complement
   15:8      channel 1
   23:16     channel 2
   31:24     channel 3
   39:32     channel 4
   47:40     channel 5
   63:48     timestamp of the last update, microseconds
   ========  =============================================

Registers
=========

Every configuration register takes effect in stream order. An event behind a write in
the stream sees the new value, and an event ahead of it sees the old one.

.. table:: Register map

   ===========================  ==========  =======  ===========================================
   Register                     Command     Reset    Meaning
   ===========================  ==========  =======  ===========================================
   weight[pol][offset][ch]      WEIGHT      0        added to channel ``ch`` of the site at
                                                     ``offset`` for an event of polarity ``pol``
   half_life[ch]                DECAY       12       half-life of channel ``ch`` is 2^code us
   tick                         TICK        100      ``clk`` cycles per microsecond of the
                                                     idle time keeper; 0 acts as 256
   ===========================  ==========  =======  ===========================================

The weights and half-life codes are held in each partition, one copy each, all four
written by the same packet. They are reset by ``rst_n``. ``tick`` is held at the top.

Update arithmetic
=================

An event updates every active site of its 3x3 window. A site is active when it lies
inside the 128x128 array, so an interior event updates nine sites, an event on an
array edge six and one in an array corner four. Whether a site is zero plays no part.

For each active site the lane computes, channel by channel:

#. The elapsed time ``dt``, the 16-bit difference of the event's timestamp and the
   site's timestamp, read as a signed number. A negative ``dt`` is taken as 0.
#. With ``h`` the channel's half-life code, ``n = dt >> h`` and
   ``f = ((dt << 4) >> h) & 15``.
#. The decay factor ``k = LUT[f] >> n``, or 0 when ``n`` is 11 or more. ``LUT`` holds
   ``round(1024 * 2^(-f/16))``: 1024, 981, 939, 899, 861, 825, 790, 756, 724, 693,
   664, 636, 609, 583, 558, 535.
#. The magnitude ``m = |v|`` (0 to 128) decays to ``m' = (m * k + r) >> 10``, with the
   rounding constant ``r`` = 512 for an event. The decayed channel is ``m'`` with the
   sign of ``v``.
#. The weight for the site's offset and the event's polarity is added, and the sum is
   saturated to the range -128 to 127.

The site's timestamp becomes the event's timestamp, whatever the sign of ``dt``.

A refresh is the same update with no weight, the refresh's target time in place of the
event's timestamp, and ``r`` taken from the sweep count (see Refresh). A clear writes
an all-zero word, timestamp included.

Refresh
-------

A 16-bit stamp cannot tell an age of 10 us from one of 65,546 us, so each partition
refreshes every site at least every 16.4 ms. The refresh runs in stream order, so the
map is a function of the word stream alone.

Each partition keeps a sweep pointer ``p`` (0 to 1023), a sweep count ``s`` (10 bits)
and a due time ``due``, which ``rst_n`` resets. The first timestamp ``t`` that reaches
the partition's issue stage after a reset of ``clk`` (an event's or a time word's)
refreshes nothing itself. If a CLEAR has reached the issue stage since the reset, that
timestamp sets ``due = t + 16``. Otherwise it starts a catch-up sweep, since the bank
contents outlive ``rst_n`` but the sweep does not: the first word issues alone, and
before the partition's next word whose timestamp ``u`` gives ``u - t``, as a signed
16-bit number, of 0 or more, it refreshes addresses 0 to 1023 once each to the target
time ``t`` and then sets ``due = t + 16``. Commands, FRAME markers and words with older
timestamps between the two words go ahead of the catch-up. Before every later word
with timestamp ``t`` is issued, the partition issues refreshes while ``t - due``, as a
signed 16-bit number, is 0 or more, at most 1,024 of them besides the catch-up. Each
refresh updates the four sites of address ``p`` (the 2x2 block at local column
``2 * (p mod 32)`` and row ``2 * (p div 32)``) to its target time, which is ``due``
outside the catch-up, with ``r = bitreverse10(s)``. Then ``p`` grows by 1, ``due`` by
16 outside the catch-up, and ``s`` by 1 when ``p`` wraps to 0.

A site's age at a refresh is within 32,767 us, and the map decays correctly, while
successive timestamps lie within 16,384 us of each other, across ``rst_n`` too: the
first timestamp that reaches the partitions after ``rst_n`` must lie within 16,384 us
of the last one that reached them before it. Words in flight when ``rst_n`` falls are
lost, so a chip that cannot tell which words were taken keeps the first timestamp
after ``rst_n`` within 16,384 us of every timestamp of the last 528 words that it
sent before ``rst_n`` fell (the FIFO's 512 words, up to 8 in its output registers and
the router, and the 8 of a partition's queue), or clears the map after ``rst_n``.

Because the rounding constant of successive sweeps runs through all values of 0 to
1023, the rounding error averages out and a long half-life decays at its true mean
rate.

Stream time
-----------

The stream must carry its timestamps in order, and two successive timestamps (of
events or TIME packets) must lie within 16,384 us of each other. Every event and TIME
packet sets the stream time to its own timestamp, even one older than the stream
time. While no word arrives
the top's idle time keeper advances the stream time itself: after each 1,024 us in
which the FIFO is empty and the router holds no word (counted in ``tick`` cycles of
``clk``), the router sends every partition a time word 1,024 us after the last stream
time, which then becomes the stream time. A still scene or a long reset of ``rclk``
therefore still decays the map. The count restarts whenever a word is in the FIFO's
output or held by the router, so a word that waits for credits is never overtaken by
an idle time word. After ``rst_n`` the keeper waits for the first timestamp of the
stream.

Top ports
=========

.. table:: sparse_conv ports

   ======================  ====  =====  ======  ===============================================
   Port                    Dir   Width  Clock   Function
   ======================  ====  =====  ======  ===============================================
   ``clk``                 in    1              core clock
   ``rst_n``               in    1              core reset, asynchronous, active low
   ``rclk``                in    1              readout clock
   ``rrst_n``              in    1              readout reset, asynchronous, active low
   ``event_valid``         in    1      rclk    stream word valid
   ``event_ready``         out   1      rclk    FIFO can take a word
   ``event_data``          in    32     rclk    stream word
   ``feature_valid``       out   1      clk     feature word valid
   ``feature_ready``       in    1      clk     receiver takes the word
   ``feature_data``        out   64     clk     site word
   ``feature_last``        out   1      clk     last word of a frame
   ``frame_in``            in    128    clk     frame bus from the column ADCs
   ``frame_out``           out   128    clk     frame bus, two cycles later
   ``tck``                 in    1              test clock
   ``trst_n``              in    1              TAP reset, asynchronous, active low
   ``tms``                 in    1      tck     test mode select
   ``tdi``                 in    1      tck     test data in
   ``tdo``                 out   1      tck     test data out, changes on the falling edge
   ``tdo_en``              out   1      tck     high in Shift-IR and Shift-DR, changes on the
                                                falling edge with ``tdo``; enables the chip's
                                                TDO pad, which is inactive while it is low
   ``scan_en``             in    1      test    scan shift enable
   ``scan_in``             in    20     test    chain inputs (0-3 top, 4-7 NW, 8-11 NE,
                                                12-15 SW, 16-19 SE)
   ``scan_out``            out   20     test    chain outputs, same order
   ======================  ====  =====  ======  ===============================================

Event port
----------

A word is taken on a rising edge of ``rclk`` with ``event_valid`` and ``event_ready``
both high. ``event_ready`` is registered and is low while ``rrst_n`` or ``rst_n`` is
asserted. After the later of the two is released, away from an ``rclk`` edge, it rises
on the third rising edge: two for the reset synchronizer and one for the register. ``event_valid`` may stay high across a
low ``event_ready``, and may also fall, with ``event_data`` changing, while
``event_ready`` is low. ``event_data`` is ignored without ``event_valid``.

The FIFO holds 512 words. Words leave it in order on ``clk`` at up to one a cycle,
as the partitions' credits allow. With the router stopped, the event port takes 512
words and up to 8 more, held in the FIFO's output registers and the router, before
``event_ready`` falls.

Feature port
------------

A word is taken on a rising edge of ``clk`` with ``feature_valid`` and
``feature_ready`` both high. ``feature_valid``, ``feature_data`` and ``feature_last``
are registered and hold while ``feature_ready`` is low. The receiver may hold
``feature_ready`` low for any time. A frame is 16,384 words in raster order (row
outer, column inner), the last with ``feature_last`` high. The port delivers at most
one word every two cycles: ``feature_valid`` is low in the cycle after each transfer,
so no two words are taken on consecutive ``clk`` edges. A word is taken only after ``rst_n`` has been released and
a FRAME packet has asked for it.

Frame bus
---------

``frame_out`` equals ``frame_in`` two ``clk`` cycles earlier. The two stages hold no
reset, so ``frame_out`` is unknown for two cycles after power-up and then follows the
input whatever the resets do.

TAP
---

The TAP has the IEEE 1149.1 state machine, a 4-bit instruction register that captures
0001, and the IDCODE and BYPASS instructions. The block has no boundary-scan register,
so EXTEST and SAMPLE/PRELOAD are not provided and their codes select the bypass bit.
``trst_n`` and five cycles of ``tms`` high both reach Test-Logic-Reset, which selects
IDCODE. ``trst_n`` must be low at power-up, and held low while the TAP is unused, so that
``test_mode`` and the MBIST start bit can never come up set.

.. table:: Instructions

   =====  ========  ==========  ===============================================
   Code   Name      DR length   Data register
   =====  ========  ==========  ===============================================
   0001   IDCODE    32          0x15CE0001
   0010   SCAN      1           bypass bit; ``test_mode`` is high while current
   0011   MBIST     24          MBIST control and status
   1111   BYPASS    1           bypass bit
   other  BYPASS    1           bypass bit
   =====  ========  ==========  ===============================================

.. table:: MBIST data register

   =======  ======  ============================================================
   Bits     Access  Meaning
   =======  ======  ============================================================
   0        R/W     start: Update-DR with 1 starts a run, with 0 ends it
   1        R       done: the run has finished
   2        R       fail: some macro failed
   18:3     R       bank fail: 3-6 NW banks 0-3, 7-10 NE, 11-14 SW, 15-18 SE
   19       R       event FIFO fail
   20       R       window buffer fail
   23:21    R/W     inject: 0 and 7 none, 1 to 4 partition NW, NE, SW, SE,
                    5 event FIFO, 6 window buffer
   =======  ======  ============================================================

Capture-DR loads the flags with the present start and inject values. Update-DR takes
start and inject from the shifted word and ignores the read-only bits. Bank ``b`` of a
partition holds the sites with ``x mod 2 = b mod 2`` and ``y mod 2 = b div 2``. The
fail flags are valid once done reads 1. A run takes about 10,300 ``clk`` cycles. It
overwrites every macro, so the map must be cleared and ``rst_n`` pulsed before
functional use. The event port must be idle from the start of a run to that ``rst_n``
pulse. Writing start 0 stops a run, clears done and the fail flags and returns
the macros to functional access. ``trst_n`` clears start and inject.

The inject field lets a tester prove the fail path. While it names a target, the
expected bit of every March read of that target is inverted, so a run must end with
done, fail and exactly that target's flags set (four bank flags for a partition). A
run uses the inject value written with its start, and a later write acts from the
next start.

Partition ports
===============

Every functional input of the partition is registered on entry and every functional
output leaves a register. ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``
and ``scan_out`` are not. The partition takes words, read requests and BIST commands
from the third ``clk`` edge after ``rst_n`` rises, and none may come earlier.

.. table:: quadrant ports

   =======================  ====  =====  =================================================
   Port                     Dir   Width  Function
   =======================  ====  =====  =================================================
   ``clk``                  in    1      core clock
   ``rst_n``                in    1      core reset, synchronized inside
   ``test_mode``            in    1      forces clock gates on, bypasses the synchronizer
   ``scan_en``              in    1      scan shift enable
   ``scan_in``              in    4      chain inputs
   ``scan_out``             out   4      chain outputs, from the lockup latches
   ``event_valid``          in    1      event or command word valid
   ``event_data``           in    32     event (local coordinates) or command word
   ``time_valid``           in    1      time word valid
   ``time_stamp``           in    16     stream time
   ``event_dequeue``        out   1      one word left the input queue (a credit)
   ``readout_valid``        in    1      read request valid
   ``readout_addr``         in    12     local site, ``{y[5:0], x[5:0]}``
   ``readout_data_valid``   out   1      read response valid
   ``readout_data``         out   64     site word
   ``readout_frame_ready``  out   1      the FRAME marker is reached (level)
   ``readout_frame_done``   in    1      the sequencer has read the frame (pulse)
   ``readout_credit``       out   1      one read request served (a credit)
   ``bist_en``              in    1      macros on their BIST port
   ``bist_wen``             in    1      BIST write
   ``bist_ren``             in    1      BIST read and compare
   ``bist_addr``            in    10     BIST address
   ``bist_data``            in    1      written bit, and expected bit of a read
   ``bist_clear``           in    1      clears the fail flags
   ``bist_fail``            out   4      sticky fail flag per bank
   =======================  ====  =====  =================================================

Event and time words
--------------------

The router sends at most one word a cycle to a partition, on ``event_`` or on
``time_``, never both in one cycle. An event word has the stream layout with ``x`` and
``y`` replaced by local coordinates from -1 to 64, each sent as the local value modulo 128
(-1 as 127), so that an event whose window reaches over the partition edge can be
copied to it. A command word
is the configuration packet, unchanged. Time words carry a stream time. The partition
queues 8 words in arrival order and returns one credit on ``event_dequeue`` for each
word that leaves the queue. The router starts with 8 credits per partition and never
sends without one.

Sites outside the local range 0 to 63 are dropped by the partition. The router sends an
event to every partition that owns one of its active sites, so an event on a partition
edge reaches two partitions and one at the array centre four.

When the router dispatches an event with timestamp ``t``, every partition that the
event does not reach, and that has received no stamp since reset or whose last received
stamp lies 16 us or more before ``t``, gets a time word with ``t`` in the same cycle.
TIME packets and idle time words go to all four partitions. A time word enters the
partition's queue and spends a credit like any other word, and every partition that a
word or its time words go to must have a credit before the router sends any of them.

Read port
---------

The sequencer keeps at most 4 read requests outstanding per partition and regains one
on each ``readout_credit`` pulse. Responses return in request order, each within 80 cycles
of its request, counted from the ``clk`` edge that takes ``readout_valid`` to the
edge that takes ``readout_data_valid``, and are never held back, because the sequencer has reserved their
buffer space.

The partition serves the oldest request in the next even cycle in which the current
event, refresh or clear leaves that site's bank unread. A request that has waited 64
cycles takes an even slot of its own, which delays the next issue by two cycles. A
read of a site that an update is writing returns the word before or after that update,
never a mix.

BIST port
---------

``bist_en`` switches the four banks to their BIST ports, with ``bist_wen``,
``bist_ren``, ``bist_addr`` and ``bist_data`` replicated to every bit. Each read is
compared, after the bank's read latency, with the ``bist_data`` given with its
``bist_ren``, and any mismatch sets that
bank's sticky ``bist_fail`` bit until ``bist_clear`` or ``rst_n``.

Outcome where requests meet
===========================

.. table:: Ordering rules

   ======================================  ============================================
   Case                                    Outcome
   ======================================  ============================================
   two events whose windows share a site   the later one waits at issue until the
                                           earlier one's last write; the second update
                                           reads the first one's result
   event behind a WEIGHT or DECAY write    issue of the write waits for every earlier
                                           word to finish writing; the event uses the
                                           new value
   event behind a CLEAR                    the clear waits for every earlier word and
                                           any frame in progress, writes 1,024 words
                                           in every bank in 2,048 cycles, then the
                                           event issues on the cleared map
   FRAME behind events                     each partition reports the marker when all
                                           earlier words have written back, and
                                           ``readout_frame_ready`` rises within 8
                                           ``clk`` cycles of the last bank write of
                                           the words ahead of the FRAME; the frame
                                           starts when all four have reported
   event behind a FRAME                    proceeds; the frame shows each site's value
                                           at the marker or after a later update,
                                           never a mix
   CLEAR behind a FRAME                    the clear waits until the frame's last read
   FRAME behind a FRAME                    the second waits in the router until the
                                           first frame's last word has left the port,
                                           and starts only once all four
                                           ``readout_frame_ready`` have been seen low
   refresh against events                  refreshes run at their place in stream order
                                           and wait for overlapping updates like an
                                           event
   read request against an update          either value, whole
   two TICK writes                         the later one wins
   same WEIGHT index written twice         the later one wins
   ======================================  ============================================

Back-pressure
-------------

``event_ready`` falls when the FIFO is full and the word waits at the arbiter.
The router waits while any partition that a word goes to has no credit, so a word
never reaches one partition without the others. A low ``feature_ready`` stops the
sequencer's reads once its buffer is full, and events go on. A full partition queue
stops the router, which stops the FIFO.

Resets
======

.. table:: What each reset alone does

   ==========  ===========================================================================
   Reset       Effect
   ==========  ===========================================================================
   ``rst_n``   Resets the router, decoder, sequencer, MBIST controller and all four
               partitions (queues, scoreboards, weights, half-life codes, refresh state,
               frame state), and both sides of the FIFO, which it empties. An MBIST run
               in progress starts again from its first element when ``rst_n`` ends,
               since start is still 1. Words in flight are lost. Bank contents and the
               frame bus are kept. Unless a CLEAR comes first, the first timestamp
               after ``rst_n`` starts a refresh of every site to that timestamp
               (section `Refresh`_). ``event_ready`` is low. ``feature_valid`` is low. A
               frame in progress is abandoned.
   ``rrst_n``  Resets the FIFO's write side and empties the FIFO, and holds
               ``event_ready`` low. Words that the router has already taken are
               processed. The idle time keeper goes on counting.
   ``trst_n``  Resets the TAP to Test-Logic-Reset, clears ``test_mode`` and the MBIST
               start bit, which stops a run in progress. Functional traffic is
               unaffected.
   ==========  ===========================================================================

The first cycle after a reset ends is an ordinary cycle: a word offered on the event
port once ``event_ready`` is high is taken, a FRAME packet right after ``rst_n``
produces a frame, and the TAP answers in Run-Test/Idle on the first ``tck`` after
``trst_n`` rises.

Event FIFO
----------

The FIFO's write side is on ``rclk`` and is reset by either reset pin. Its read side
is on ``clk``, with the router that reads it. ``rrst_n`` reaches the read side only as
a flush that the write side's reset starts through a two-flop synchronizer, so the
router sees the read side change at ``clk`` edges only. What each reset alone does to
each side is given in the following table.

.. table:: Event FIFO under each reset alone

   ==========  ===============================================  =============================================
   Reset       Write side (``rclk``)                            Read side (``clk``)
   ==========  ===============================================  =============================================
   ``rst_n``   Reset at once, and released on the second        Reset at once with the router. It stays empty
               ``rclk`` edge after ``rst_n`` rises.             until the write side's release has crossed
               ``event_ready`` rises on the third.              into ``clk``.
   ``rrst_n``  Reset at once, and released on the second        Not reset. The third to fifth ``clk`` edge
               ``rclk`` edge after ``rrst_n`` rises.            after ``rrst_n`` falls empties it, and it
               ``event_ready`` rises on the third.              stays empty until the write side's release
                                                                has crossed into ``clk``.
   ==========  ===============================================  =============================================

Of the words in the FIFO when ``rrst_n`` falls, the router may still take up to five,
oldest first, before the flush, and the rest are lost. How many it takes is free. No
word is taken twice or out of order, and the first word that the router takes after
the flush is the first word accepted on the event port after ``rrst_n`` rises.

``rrst_n`` must stay low for at least four ``rclk`` cycles (50 ns) and at least two
``clk`` cycles. A shorter pulse still empties both sides while ``clk`` runs faster
than ``rclk``, but ``event_ready`` may then rise some cycles later than
section `Event port`_ gives, because the write side can briefly compare against the
read side's pointer from before the flush.
