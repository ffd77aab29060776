==================================
Bracciano-SCE Integration Notes
==================================

.. sectnum::

Bracciano-SCE is handed over as one hard block, ``sparse_conv``, of 3,919.68 x
3,628.80 um in IHP SG13G2. Its spine holds the event FIFO, the router, the window
sequencer, the frame bus stages, the TAP and the MBIST controller, and four copies of
the hardened partition ``quadrant`` of 1,699.68 x 1,697.22 um stand around it. The
chip meets the block at 408 signal pins on the north, south and west edges and at ten
supply taps on its core ring. What the ports do is fixed in the Bracciano-SCE
Interface and Register Map, and the architecture and budgets in the Bracciano-SCE
Specification.

The partition is signed off (SIGNOFF PASS) on the databases of closure run 4 (flow
inputs of ``59dfea8``) and again in the clean ``make signoff`` of ``77e718a``, with
the same figures. Whether the top is signed off, and its open items, stand in the
README and in ``signoff/pending``. Each figure below names the run or database it
comes from.

Outline
=======

The two levels and their place on the die are given in the following table, from the
top's final database of the clean ``make signoff`` at ``77e718a``. Positions are lower-left corners in the top's coordinates.

.. table:: Block outline

   =================  ===================  ==================  =====  ===================
   Level              Size (um)            Position (um)       Turn   Layers
   =================  ===================  ==================  =====  ===================
   ``sparse_conv``    3,919.68 x 3,628.80  0, 0                R0     Metal1 to TopMetal2
   ``u_quadrant_nw``  1,699.68 x 1,697.22  60.00, 1,833.30     R0     Metal1 to TopMetal1
   ``u_quadrant_ne``  1,699.68 x 1,697.22  2,160.00, 1,833.30  MY     Metal1 to TopMetal1
   ``u_quadrant_sw``  1,699.68 x 1,697.22  60.00, 98.28        R0     Metal1 to TopMetal1
   ``u_quadrant_se``  1,699.68 x 1,697.22  2,160.00, 98.28     MY     Metal1 to TopMetal1
   =================  ===================  ==================  =====  ===================

The top routes signals on Metal2 to TopMetal1 and keeps TopMetal2 for its supply
straps and ring. Every layer of the kit is therefore in use over the whole die, and
the block is to be taken as blocked on all of them. The core lies 60.00 um inside the
die on the west and east and 60.48 um on the north and south, and the core ring lies
in that margin.

Pins
====

Every signal pin of the top lies on one of three edges, inside a region that the
floorplan fixes. The regions are given in the following table.

.. table:: Top pin regions

   =======  =====  =======  ===========================  ===============================================
   Edge     Pins   Layer    Region (um)                  Ports
   =======  =====  =======  ===========================  ===============================================
   North    166    Metal2   x from 1,609.68 to 2,310.00  ``event_*``, ``frame_in``, ``clk``, ``rst_n``,
                                                         ``rclk``, ``rrst_n``
   South    195    Metal2   x from 1,609.68 to 2,310.00  ``feature_*``, ``frame_out``
   West     47     Metal3   y from 1,784.40 to 1,844.40  ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``,
                                                         ``tdo_en``, ``scan_en``, ``scan_in``,
                                                         ``scan_out``
   =======  =====  =======  ===========================  ===============================================

The north and south regions span the spine (x 1,759.68 to 2,160.00 um) and 150 um
on either side, over the two frame stages, so that the frame bus runs straight down
the spine. The west region is centred on the channel between the partition rows, the
test wires' only way into the spine. Pins stand at least 1.26 um apart on the routing
tracks, and each is a 0.20 x 0.72 um shape that touches its edge.

The flow places the pins at the floorplan and again, inside the same regions, at
global placement, where their order follows the placed cells. From then on they do
not move: the pin tables of run 4's partition are the same on its placed and final
databases, and those of the top on its placed and clock tree databases. The order
within a region therefore changes with every netlist or placement change. Between
the top placed in run 4's checkout (``89784c0``) and a later build with the FIFO
channel blockage and the RTL changes of ``bcf71fa`` and ``8f2ff03``, 205 of the 407
pins moved, by up to 177 um along their edge, and none left its region. The table of
section `Pin tables`_ come from the final databases of release 1.5's build at ``dd2d55e``
(the ECO databases of the 100 MHz levels), and must be generated again from any later
build.

The partition has all 163 signal pins on its east edge, on Metal3, within the logic
band between the banks' keep-outs (y 350.24 to 1,346.60 um). In the MY copies that
edge faces west, so every partition pin faces the spine.

Clocks
======

The block has three clock pins. Their frequencies in each mode are given in the
following table.

.. table:: Clocks by mode

   ========  =====  ==============  ==========  ==========  ==============================
   Clock     Edge   func, mbist     shift       capture     Reset
   ========  =====  ==============  ==========  ==========  ==============================
   ``clk``   North  100 MHz         25 MHz      50 MHz      ``rst_n``
   ``rclk``  North  80 MHz          25 MHz      50 MHz      ``rrst_n``
   ``tck``   West   20 MHz          20 MHz      20 MHz      ``trst_n``
   ========  =====  ==============  ==========  ==========  ==============================

In ``func`` and ``mbist`` the three clocks are asynchronous, and the chip need not
relate their phases or frequencies. Each may run slower than its rated frequency or
stop, within the ``rrst_n`` rule of section `Resets`_. Every signal between them crosses inside the
block through a synchronizer or a Gray-coded pointer (the specification's section
Clocks and resets). In ``shift`` and ``capture`` the tester must drive ``clk`` and
``rclk`` at the same period and phase, because the scan chains cross between the two
trees through lockup latches and are timed as one clock. ``tck`` stays asynchronous in
every mode.

The constraints reserve 3% of each period for setup and 50 ps for hold as clock
uncertainty, and apply 5% on-chip variation. The chip's clock jitter must fit within
that uncertainty. No clock is divided or generated inside the block.

Port delays count from the mean arrival of their clock at the block's own registers,
not from the clock pin. The chip's registers at a port must therefore be clocked at
that arrival, or the difference comes off the budgets of section `Port budgets`_. The
top's budget for that latency is 6.0 ns at the slow corner (the specification's
section Clock trees). The Liberty views that the flow writes give it as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each clock pin. Run 4's
slow view of the partition gives 1.05 and 1.60 ns for a rising ``clk``. ``make handoff``
writes the top's Liberty views from its final database (``doc/handoff.rst``). Release
1.1's top views hold the arcs of ``write_timing_model`` uncorrected, with no OCV in
their checks and no clock slew tables, and are not fit for timing. The 111 MHz grade's
top views, handed over in release 1.3, carry the corrected arcs and are compared with
flat timing (section `111 MHz grade`_).

The 111 MHz speed grade runs ``clk`` at 9.0 ns in ``func`` and ``mbist`` with a setup
uncertainty of 0.30 ns, and keeps the other clocks, the top's port delays and the test
modes given here. ``tick`` resets to 100 ``clk`` cycles a microsecond, the value for
100 MHz. At the grade the chip must send a TICK packet with the value 111 after every
``rst_n``. The idle time keeper's microsecond is then 111 x 9.0 = 999 ns, and in a
stretch without words its time words run 0.1% ahead of the arbiter's timestamps,
about 16 us over 16.4 ms. The event timestamps themselves are not affected. Left at
100, the time words would run 11.1% ahead (the specification's section 111 MHz speed
grade).

Resets
======

Each clock has its own active-low reset, asserted asynchronously. ``rst_n`` and
``rrst_n`` are released through a two-flop synchronizer in each domain that they reset,
and the chip may release them at any time in ``func`` and ``mbist``. ``trst_n``
releases the TAP's registers directly, as IEEE 1149.1 allows, and must rise as the
rules below give. What each reset does when it is asserted alone is
given in the following table, and in full in the Bracciano-SCE Interface and Register
Map, section Resets.

.. table:: Each reset alone

   ==========  ===================================  =========================  ============================
   Reset       Clears                               Keeps                      Ready again
   ==========  ===================================  =========================  ============================
   ``rst_n``   router, decoder, sequencer, MBIST    bank contents, frame bus   ``event_ready`` on the third
               controller, all four partitions,                                ``rclk`` edge after release
               both sides of the FIFO, words in
               flight
   ``rrst_n``  the FIFO's write side, and the FIFO  words that the router has  ``event_ready`` on the third
               is emptied                           taken, idle time keeper    ``rclk`` edge after release
   ``trst_n``  the TAP, ``test_mode``, the MBIST    functional traffic         the TAP answers on the first
               start bit                                                       ``tck`` after release
   ==========  ===================================  =========================  ============================

The chip must meet the following rules:

- ``rrst_n`` stays low for at least four ``rclk`` cycles (50 ns) and at least two
  ``clk`` cycles. A shorter pulse still empties both sides of the FIFO while ``clk``
  runs faster than ``rclk``.
- ``trst_n`` is low at power-up and held low while the TAP is unused, so that
  ``test_mode`` and the MBIST start bit cannot come up set.
- ``trst_n`` must rise while ``tms`` is high, as IEEE 1149.1 recommends, or 0 to 20 ns
  after a rising edge of ``tck``. Released just before a rising edge with ``tms`` low,
  the TAP can leave Test-Logic-Reset for a wrong state.
- The chip's TDO pad is enabled by ``tdo_en``.
- ``event_ready`` is low while either ``rst_n`` or ``rrst_n`` is low, and
  ``feature_valid`` while ``rst_n`` is low. No port takes a transfer during a reset.
- The frame bus has no reset. ``frame_out`` is unknown for two ``clk`` cycles after
  power-up and then follows ``frame_in`` whatever the resets do.
- An MBIST run overwrites every memory, so the map must be cleared and ``rst_n``
  pulsed before functional use, and the event port must be idle from the start of the
  run to that pulse.
- The map is kept through ``rst_n`` only while the first timestamp after it lies within
  16,384 us of the timestamps sent before it (the Bracciano-SCE Interface and Register
  Map, section Refresh). Otherwise the map must be cleared after ``rst_n``.

In ``shift`` and ``capture`` (``test_mode`` high) the synchronizers are bypassed, and
``rst_n`` and ``rrst_n`` reach the flip-flops straight from their pins under the
tester's control. Each reset is bounded to 10 ns from its pin to the synchronizers or
their bypass, and has no hold check.

Port budgets
============

The delays that the chip may spend outside the block are given in the following
table. They are the constraints' maximum input and output delays, each against the
clock named. The minimum delay is 0 ns at every port: an input may change only once
its clock has reached the block's registers, and an output holds until then. The
time left inside the block and its derivation are in the specification's section
Port budgets.

.. table:: Top port budgets, outside delay (ns)

   ==========================  ===========  ===========  ===========  ===========
   Ports                       Clock        func, mbist  shift        capture
   ==========================  ===========  ===========  ===========  ===========
   ``event_*``                 ``rclk``     5.0          16.0         16.0
   ``feature_*``               ``clk``      4.5          16.0         16.0
   ``frame_in``                ``clk``      5.5          16.0         16.0
   ``frame_out``               ``clk``      5.0          16.0         16.0
   ``tms``, ``tdi``            ``tck``      20.0         20.0         20.0
   ``tdo``, ``tdo_en``         ``tck``      20.0         20.0         20.0
   ``scan_en``                 ``clk``      held at 0    16.0         held at 0
   ``scan_in``                 ``clk``      held static  16.0         16.0
   ``scan_out``                ``clk``      not read     16.0         16.0
   ==========================  ===========  ===========  ===========  ===========

``tdo`` and ``tdo_en`` change after the falling edge of ``tck`` and are taken on the
rising edge. ``tdo_en`` is high in Shift-IR and Shift-DR alone. The block has no pads,
so the chip's TDO pad must be enabled by ``tdo_en`` and be inactive (high impedance)
while it is low, as IEEE 1149.1 requires of TDO.
The four top chains may start or end in the ``rclk`` domain, so ``scan_in[0:3]`` and
``scan_out[0:3]`` carry the same 16 ns against ``rclk`` as well. Outside the test
modes the scan inputs must be held static, and each is bounded to 10 ns from its pin.
Every input is timed as driven by an ``sg13g2_buf_4`` and every output with a 20 fF
load. Each pin meets exactly one buffer inside the block. In run 4's clock tree database of the top this is
an ``sg13g2_buf_4``, or an ``sg13g2_buf_16`` on ``clk``, ``tck`` and ``event_valid``.

The partition's own boundary, inside the top, is given in the following table for the
hand-off views of the partition. Its functional ports are registered on both sides,
and 40% of the period is allowed outside each way.

.. table:: Partition port budgets, outside delay (ns)

   ==========================================  ===========  ==========  ==========
   Ports                                       func, mbist  shift       capture
   ==========================================  ===========  ==========  ==========
   ``event_*``, ``time_*``, ``readout_*``,     4.0          16.0        8.0
   ``bist_*``
   ``scan_en``                                 held at 0    18.0        held at 0
   ``scan_in``                                 not used     17.0        17.0
   ``scan_out``                                not used     10.0        5.0
   ``rst_n``, to the synchronizer              10.0         10.0        10.0
   ==========================================  ===========  ==========  ==========

Power
=====

Grid
----

The top is fed from a core ring of two 20 um bands, 5 um apart, on TopMetal1 on the
west and east sides and TopMetal2 on the north and south. ``VDD`` is the outer band
and ``VSS`` the inner one. The supply enters at five taps a rail, three on the west
side and two on the east, each a 20 x 40 um TopMetal1 pin on the ring's upright side.
The taps are given in the following table, from the top's grid stage built at
``6105002`` (``ring_taps.txt``).

.. table:: Supply taps (um)

   ======  ======  ===========  ==================
   Rail    Side    x of centre  y of centres
   ======  ======  ===========  ==================
   VDD     west    21.00        900, 1,800, 2,700
   VSS     west    46.00        900, 1,800, 2,700
   VDD     east    3,898.68     1,200, 2,400
   VSS     east    3,873.68     1,200, 2,400
   ======  ======  ===========  ==================

Every ``VSS`` tap lies where a ``VSS`` TopMetal2 strap ends on the inner band, so the
chip can reach it on TopMetal2 across the ``VDD`` band, whose upright side is on
TopMetal1 there. The straps inside the ring are given in the following table. Each
pitch holds one ``VDD`` and one ``VSS`` strap.

.. table:: Supply straps

   ===============  ==========  =========  ==========  ========================================
   Level            Layer       Width      Pitch       Where
   ===============  ==========  =========  ==========  ========================================
   ``sparse_conv``  TopMetal2   10 um      100 um      across the die, ring to ring
   ``sparse_conv``  TopMetal1   6 um       60 um       spine and strips
   ``sparse_conv``  TopMetal1   5 um       60 um       over the turned FIFO and window buffer,
                                                       onto their Metal4 pins
   ``sparse_conv``  Metal1      0.44 um    row         standard cell rails
   ``quadrant``     TopMetal1   6 um       60 um       the partition's supply pins, full height,
                                                       28 a rail
   ``quadrant``     Metal5      1.2 um     37.8 um     over the logic band
   ``quadrant``     Metal5      3 um       42 um       across the banks' Metal4 pins
   ``quadrant``     Metal1      0.44 um    row         standard cell rails
   ===============  ==========  =========  ==========  ========================================

The top's TopMetal2 straps cross each partition's TopMetal1 supply pins and join them
by vias, which is the only supply path into a partition.

Static IR drop
--------------

The limit is 2% a rail at 1.25 times the power of the full-rate workload, for both
levels together. Their drops add, so the limit is shared between them as the
following table gives. The top takes the larger share, because its current crosses
half the die from the ring (the specification's section Power grid).

.. table:: Static IR drop by level

   ================================  =================  =================  ==============================
   Level and path                    At workload power  At 1.25 times      Measured at workload power
   ================================  =================  =================  ==============================
   Top, taps to partition pins and   1.1% (13.2 mV)     1.375% (16.5 mV)   VDD 0.554%, VSS 0.506%,
   top cells                                                               sign-off at ``57db91a``
   Partition, TopMetal1 pins to      0.5% (6.0 mV)      0.625% (7.5 mV)    0.042%, sign-off on run 4
   cells
   Both levels                       1.6% (19.2 mV)     2.0% (24.0 mV)
   ================================  =================  =================  ==============================

At 1.25 times the workload power, ``scripts/ir_drop.tcl`` gave the partition 0.030%
(``VDD``) and 0.036% (``VSS``) on run 4. On the ECO databases of release 1.1 it gave
the partition 0.030% and 0.036%, and the top 0.609% and 0.465%
(``runs/release_1_1.rst``).

Both analyses hold every tap at the nominal 1.20 V, so the drop in the chip's own grid
up to the taps is not part of the 2% and comes on top of it. All five taps of each
rail must be connected, since the analysis assumes all of them.

Supply current
--------------

The current that the chip must deliver follows from the workload power, as the
following table gives. The top's figure covers the whole block, partitions included,
at the typical corner.

.. table:: Supply power and current

   ==============================================  ==========  ================================
   Figure                                          Value       Source
   ==============================================  ==========  ================================
   Workload power, whole block                     171.6 mW    sign-off at ``57db91a``
   Workload power, one partition                   35.25 mW    sign-off, run 4
   Current a rail at 1.20 V, workload power        143 mA      171.6 mW / 1.20 V
   Current a rail at 1.25 times the workload       179 mA      ``scripts/ir_drop.tcl``
   Mean current a tap at 1.25 times the workload   36 mA       179 mA over five taps
   ==============================================  ==========  ================================

The block's figure predates the closure partitions, the FIFO read-side flush and the
router's stale-flag registers, and is to be renewed by the next sign-off of the top.
How the current divides among the taps was not computed, and neither peak current,
dynamic drop nor current density in the ring and at the taps was analysed.

Keep-outs and blockages
=======================

Partition
---------

The partition's keep-outs are given in the following table, in its own coordinates,
from run 4's final database and abstract.

.. table:: Partition keep-outs (um)

   ==============================  =================================  ===================================
   Object                          Area                               Keeps out
   ==============================  =================================  ===================================
   Banks 0 and 1, R0               x 2.82 to 1,591.78,                cells, and Metal1 to Metal4
                                   y 1,356.60 to 1,693.06
   Banks 2 and 3, MX               x 2.82 to 1,591.78,                cells, and Metal1 to Metal4
                                   y 3.78 to 340.24
   Bank halo                       10 um round each bank              cells (rows removed)
   Abstract obstruction            x 2.40 to 1,699.68,                Metal1 to TopMetal1, pins excepted
                                   y 3.15 to 1,694.07
   ==============================  =================================  ===================================

The partition's LEF abstract obstructs every layer up to TopMetal1 over its core, so
at the top nothing but the TopMetal2 straps crosses a partition. The banks are the
kit's macros, 784.48 um wide, with 20 um between the two of a row.

Top
---

The top's keep-outs are given in the following table, in its coordinates, from the
top's final database of the clean ``make signoff`` at ``77e718a``.

.. table:: Top keep-outs and fixed objects (um)

   ==============================  =================================  ===================================
   Object                          Area                               Keeps out
   ==============================  =================================  ===================================
   Partitions, FIRM                the four outlines of section       cells, Metal1 to TopMetal1
                                   `Outline`_
   Event FIFO, R90, FIRM           x 1,849.92 to 2,069.69,            cells, and Metal1 to Metal4
                                   y 2,844.66 to 3,530.15
   Window buffer, R90, FIRM        x 1,900.32 to 2,019.10,            cells, and Metal1 to Metal4
                                   y 98.28 to 882.76
   Macro halo                      10 um round each spine macro       cells (rows removed)
   Channels beside the FIFO        x 1,759.68 to 2,160.00,            cells, by a soft blockage that
                                   y 2,794.66 to 3,530.52             still admits repeaters
   Frame stages, FIRM              2 x 128 flip-flops in 22 columns   fixed arrays on the spine's axis
                                   of 6 rows, 20.16 um apart, from
                                   x 1,738.08, in the north strip
                                   (y 3,530.52 to 3,568.32) and the
                                   south strip (y 60.48 to 98.28)
   Core ring                       12.00 to 56.00 um in from the      cells and signal wires
                                   west and east edges, 12.48 to
                                   56.48 um from the north and south
   ==============================  =================================  ===================================

The two channels beside the FIFO, 90 um each, carry every wire from the north edge
and the north partitions' ports to the spine's logic, so the placer is kept out of
them and out of a 40 um band below the FIFO's halo. The floorplan stage reports the
blockage (FLW-0035).

Antennas at the boundary
========================

OpenROAD's abstract of a hardened block carries no antenna areas, so a checker at the
level above sees neither the gate behind an input pin nor the diffusion behind an
output pin. The partition's abstract has none (run 4's ``quadrant.lef``). The top
therefore places an ``sg13g2_antennanp`` diode beside every partition input and
beside every gate input that a partition output drives, before global routing. In run
4's top route stage these were 664 diodes (FLW-0053).

Sign-off's antenna check passes the partition on run 4. On the top of ``57db91a`` it
left one net over the ratio; on the tops of releases 1.0 and 1.1 it passes. The stricter deck of the
sign-off manual, which also sees the nets across the partition edges, ran on the
top's GDS of release 1.1: its worst place, 208.2, lies inside the partition, and none
is over 220 (``runs/release_1_1.rst``, section `Partition clock pins`_).

The same holds one level up. Unless the top's hand-off abstract states antenna areas,
the chip's checker cannot see the buffer's gate behind each top input (section
`Port budgets`_), so the chip should place a diode beside each input pin of the block,
or check the nets across the block's edge on the merged GDS.

Partition clock pins
====================

In release 1.1 each partition's ``clk`` pin is driven by an ``sg13g2_buf_8`` of the
top's tree placed 14 to 17 um from the pin (``eco1_clk_*``). The partition was signed
off with its ``clk`` driven by an ``sg13g2_buf_4``, which gave 142.4 ps of slew at the
slow corner and 86.9 ps at the typical corner. The table below gives the slew at each
pin in release 1.0 and in the ECO, as ``scripts/clock_tree.tcl`` measures it
(``runs/eco1_clock_pins_1.rst``).

.. table::

   ======================  =================  =================
   Pin                     Slow, ps           Typical, ps
   ======================  =================  =================
   ``u_quadrant_ne/clk``   371.0 → 84.9       288.8 → 53.2
   ``u_quadrant_nw/clk``   310.5 → 85.1       218.3 → 53.3
   ``u_quadrant_se/clk``   149.1 → 79.5       91.7 → 49.0
   ``u_quadrant_sw/clk``   149.5 → 79.6       92.5 → 49.1
   ======================  =================  =================

The bank pins are protected as well. The strict antenna deck counted 238.0 at lane
3's ``A_ADDR[0]`` in release 1.0, because its net crossed the 190 um channel above the
bank on one Metal4 run and met its driver only on Metal5. The partition's ECO cuts that
run with a Metal5 jumper 1.25 um above the pin, and the worst place of the partition's
GDS is now 208.2, at lane 2's ``A_MEN``, under the 220 that may stand
(``runs/eco1_antenna_1.rst``). Every copy of the partition in the top's GDS carries
the same wiring.

111 MHz grade
=============

Release 1.5 hands over the 111 MHz grade of the block, ``clk`` at 9.0 ns in ``func``
and ``mbist``, from ``build/handoff_111`` (``make handoff HANDOFF_RELEASE=_111``), with
the same outline, supply taps, port budgets and test modes as the 100 MHz levels and the
pins of section `Pin tables`_ but for their order along each edge. It holds the mended
RTL, with ``tdo_en``. Release 1.5 hands over the 100 MHz levels of the same RTL from
``build/handoff_eco1`` (``make handoff HANDOFF_RELEASE=_eco1``); their partition pins
agree with flat timing within 0.045 ns in every mode and corner, and release 1.1's
hand-off, which does not have the mends, is replaced. The figures below are from
release 1.5's build on the 5 um ring gap, with each top's repair round on sign-off's
cell views (``runs/tm2_ring_space_1.rst``).

- The partition ``quadrant_111`` and the top ``sparse_conv_111`` are signed off
  (SIGNOFF PASS, and PASS with ``--release``), as are the 100 MHz levels
  ``quadrant_eco1`` and ``sparse_conv_eco1`` (``runs/tm2_ring_space_1.rst``).
- At 111 MHz the chip must send a TICK packet with the value 111 after every ``rst_n``
  (section `Clocks`_).
- Setup slack at the slow corner in ``func`` and ``mbist`` is +0.045 ns in the
  partition and +0.100 ns at the top, and +0.357 ns at the top in ``capture``; hold is
  +0.054 ns in the partition and +0.051 ns at the top. Timed flat across both levels,
  every mode and corner meets: setup +0.045 ns (+0.154 ns in ``capture``, where
  ``feature_ready``'s 16 ns count from the mean clock arrival over both levels) and
  hold +0.045 ns.
- The grade's views are timed with the standard cell Liberty that sign-off reads
  (revision 0.1.3 of the flow scripts' platform), not the kit's 0.1.4. A chip that
  times the block on the kit's revision reads slightly larger pin loads, about 1% a
  stage on the paths that were compared (``runs/grade_111_flow_2.rst``).
- ``make handoff-check`` compares the partition's views with flat timing at its 648
  pins, and the top's own Liberty views with flat timing at its 405 ports, in every
  mode at every corner, within 0.05 ns: the partition pins within 0.021 ns and the top
  ports within 0.033 ns.
- Each partition ``clk`` pin is driven by an ``sg13g2_buf_8`` of the top's tree: 81.2
  to 87.9 ps of slew at the slow corner and 50.0 to 55.8 ps at the typical one, and the
  skew between the levels is -0.159 to +0.093 ns at the slow corner and -0.044 to
  +0.010 ns at the fast one, against 0.30 ns.
- Static IR drop at 1.25 times the grade's workload power: sign-off 0.042% in the
  partition and 0.616% at the top (VDD), against shares of 0.5% and 1.1%. The
  workload takes 41.94 mW a partition and 196.00 mW for the whole block at the typical
  corner.
- The strict antenna deck of section `Antennas at the boundary`_ finds one place of
  200.5 in the partition's GDS and none over 220.

Rebuilding the views
====================

Every view is rebuilt by make from a checkout, with the installed tools and the kit
in ``$PDK_ROOT``. The targets are given in the following table.

.. table:: Targets for the views

   ===========================  ==========================================================
   Target                       Builds
   ===========================  ==========================================================
   ``make final-quadrant``      the partition's final database, DEF, netlists without and
                                with supply pins (``final.v``, ``final_pg.v``) and GDS
   ``make views-quadrant``      the partition's LEF abstract and one Liberty view a corner
                                (slow, typical, fast), from its final database
   ``make final-sparse_conv``   the top's final database, DEF, netlists and GDS, with the
                                partition's GDS merged in
   ``make signoff``             both levels to GDS, both sign-off runs, which extract the
                                parasitics of each corner, and the project's own checks
   ``make handoff``             the hand-off folder, from a release's final databases
   ===========================  ==========================================================

The 111 MHz grade has the same targets with the level names ``quadrant_111`` and
``sparse_conv_111`` (``make views-quadrant_111``, ``make final-sparse_conv_111``), and
``make handoff HANDOFF_RELEASE=_111`` builds its hand-off folder,
``build/handoff_111``. Its partition views carry the grade's clock, 9.0 ns in ``func``
and ``mbist``, and the top must be timed on them, not on release 1.1's.

``make handoff`` collects the GDS, the LEF abstract, a Liberty view a mode and
corner, the netlists with and without supply pins, a SPEF a corner and the SDC of
each mode, with a manifest, from a release's final databases and sign-off runs. The
partition's Liberty view of each mode and corner has a companion,
``quadrant_MODE_CORNER_min.lib``, with the earliest delays of its clocked outputs,
which is read with ``read_liberty -min``. The GDS and SPEF copies carry fixed dates,
so that they are repeatable, and ``doc/handoff.rst`` gives the view that each level
reads in each mode.

The pin tables of section `Pin tables`_ are written from a database by
``scripts/pins/pin_table.tcl``. It stops with an error on a missing file, a database
without signal pins, or a pin without a shape or off the die's edges. ``SPOIL=1``
strips one pin in memory, which must stop it.

.. code-block:: text

   ODB=build/sparse_conv/final.odb SOURCE="the top's final database of ..." \
     OUT=pins.rst openroad -no_init -exit scripts/pins/pin_table.tcl

Pin tables
==========

Partition pins
--------------

Generated by ``scripts/pins/pin_table.tcl`` from the partition's final database of the release 1.5 build at dd2d55e.
The die of ``quadrant`` measures 1699.680 x 1697.220 um, with the origin at its
south-west corner. A position is the centre of a pin shape, and the shapes measure
0.720 x 0.200 um on Metal3.

.. table:: ``quadrant`` pins, east edge (163)

   ========================  ==========  ==========  ==========
   Pin                       Layer           x (um)      y (um)
   ========================  ==========  ==========  ==========
   ``clk``                   Metal3        1699.320     350.700
   ``scan_in[0]``            Metal3        1699.320     351.960
   ``scan_in[1]``            Metal3        1699.320     353.220
   ``scan_en``               Metal3        1699.320     354.480
   ``scan_in[2]``            Metal3        1699.320     355.740
   ``scan_in[3]``            Metal3        1699.320     357.000
   ``test_mode``             Metal3        1699.320     389.760
   ``scan_out[0]``           Metal3        1699.320     535.920
   ``scan_out[2]``           Metal3        1699.320     537.180
   ``scan_out[1]``           Metal3        1699.320     538.440
   ``scan_out[3]``           Metal3        1699.320     539.700
   ``bist_addr[0]``          Metal3        1699.320     687.120
   ``bist_addr[1]``          Metal3        1699.320     688.380
   ``readout_addr[2]``       Metal3        1699.320     891.240
   ``readout_addr[5]``       Metal3        1699.320     892.500
   ``readout_addr[4]``       Metal3        1699.320     893.760
   ``readout_addr[3]``       Metal3        1699.320     895.020
   ``readout_addr[7]``       Metal3        1699.320     913.920
   ``readout_addr[6]``       Metal3        1699.320     922.740
   ``readout_addr[8]``       Metal3        1699.320     939.120
   ``readout_addr[9]``       Metal3        1699.320     940.380
   ``readout_addr[1]``       Metal3        1699.320     942.900
   ``readout_addr[11]``      Metal3        1699.320     944.160
   ``readout_addr[10]``      Metal3        1699.320     950.460
   ``event_data[25]``        Metal3        1699.320     956.760
   ``event_data[26]``        Metal3        1699.320     958.020
   ``event_data[27]``        Metal3        1699.320     959.280
   ``event_data[23]``        Metal3        1699.320     960.540
   ``readout_addr[0]``       Metal3        1699.320     961.800
   ``event_data[24]``        Metal3        1699.320     963.060
   ``event_data[21]``        Metal3        1699.320     969.360
   ``event_data[22]``        Metal3        1699.320     970.620
   ``event_data[28]``        Metal3        1699.320     978.180
   ``event_data[20]``        Metal3        1699.320     979.440
   ``event_data[19]``        Metal3        1699.320     990.780
   ``event_data[17]``        Metal3        1699.320     992.040
   ``event_data[18]``        Metal3        1699.320     993.300
   ``bist_addr[2]``          Metal3        1699.320    1002.120
   ``time_stamp[8]``         Metal3        1699.320    1003.380
   ``event_data[9]``         Metal3        1699.320    1004.640
   ``event_data[15]``        Metal3        1699.320    1005.900
   ``event_data[1]``         Metal3        1699.320    1007.160
   ``event_data[6]``         Metal3        1699.320    1008.420
   ``readout_data[34]``      Metal3        1699.320    1009.680
   ``bist_clear``            Metal3        1699.320    1010.940
   ``event_data[13]``        Metal3        1699.320    1012.200
   ``time_stamp[15]``        Metal3        1699.320    1013.460
   ``time_stamp[1]``         Metal3        1699.320    1014.720
   ``readout_credit``        Metal3        1699.320    1015.980
   ``bist_addr[6]``          Metal3        1699.320    1017.240
   ``bist_addr[9]``          Metal3        1699.320    1018.500
   ``bist_addr[5]``          Metal3        1699.320    1019.760
   ``bist_addr[3]``          Metal3        1699.320    1021.020
   ``bist_addr[4]``          Metal3        1699.320    1022.280
   ``bist_addr[8]``          Metal3        1699.320    1023.540
   ``bist_addr[7]``          Metal3        1699.320    1024.800
   ``time_stamp[14]``        Metal3        1699.320    1026.060
   ``readout_data_valid``    Metal3        1699.320    1027.320
   ``time_stamp[13]``        Metal3        1699.320    1028.580
   ``readout_data[25]``      Metal3        1699.320    1029.840
   ``event_data[29]``        Metal3        1699.320    1031.100
   ``event_data[14]``        Metal3        1699.320    1032.360
   ``readout_data[8]``       Metal3        1699.320    1033.620
   ``readout_data[24]``      Metal3        1699.320    1034.880
   ``readout_data[2]``       Metal3        1699.320    1036.140
   ``readout_data[7]``       Metal3        1699.320    1037.400
   ``readout_data[6]``       Metal3        1699.320    1038.660
   ``time_stamp[2]``         Metal3        1699.320    1039.920
   ``readout_data[30]``      Metal3        1699.320    1041.180
   ``readout_data[31]``      Metal3        1699.320    1042.440
   ``readout_data[29]``      Metal3        1699.320    1043.700
   ``event_data[30]``        Metal3        1699.320    1044.960
   ``event_data[31]``        Metal3        1699.320    1046.220
   ``event_data[2]``         Metal3        1699.320    1047.480
   ``time_valid``            Metal3        1699.320    1048.740
   ``readout_data[26]``      Metal3        1699.320    1050.000
   ``readout_data[9]``       Metal3        1699.320    1051.260
   ``event_data[3]``         Metal3        1699.320    1052.520
   ``readout_data[27]``      Metal3        1699.320    1053.780
   ``bist_fail[1]``          Metal3        1699.320    1055.040
   ``bist_fail[0]``          Metal3        1699.320    1056.300
   ``readout_data[28]``      Metal3        1699.320    1057.560
   ``readout_data[22]``      Metal3        1699.320    1058.820
   ``readout_data[21]``      Metal3        1699.320    1060.080
   ``event_data[5]``         Metal3        1699.320    1061.340
   ``event_data[4]``         Metal3        1699.320    1062.600
   ``bist_fail[3]``          Metal3        1699.320    1063.860
   ``time_stamp[5]``         Metal3        1699.320    1065.120
   ``time_stamp[3]``         Metal3        1699.320    1066.380
   ``readout_data[20]``      Metal3        1699.320    1067.640
   ``bist_fail[2]``          Metal3        1699.320    1068.900
   ``time_stamp[4]``         Metal3        1699.320    1070.160
   ``readout_data[23]``      Metal3        1699.320    1071.420
   ``readout_data[32]``      Metal3        1699.320    1072.680
   ``readout_data[33]``      Metal3        1699.320    1073.940
   ``event_data[8]``         Metal3        1699.320    1075.200
   ``event_dequeue``         Metal3        1699.320    1076.460
   ``time_stamp[9]``         Metal3        1699.320    1077.720
   ``readout_data[11]``      Metal3        1699.320    1078.980
   ``readout_frame_done``    Metal3        1699.320    1080.240
   ``readout_frame_ready``   Metal3        1699.320    1081.500
   ``readout_data[0]``       Metal3        1699.320    1082.760
   ``readout_data[14]``      Metal3        1699.320    1084.020
   ``readout_data[1]``       Metal3        1699.320    1085.280
   ``readout_data[39]``      Metal3        1699.320    1086.540
   ``readout_data[38]``      Metal3        1699.320    1087.800
   ``readout_data[17]``      Metal3        1699.320    1089.060
   ``readout_data[15]``      Metal3        1699.320    1090.320
   ``readout_data[10]``      Metal3        1699.320    1091.580
   ``readout_data[3]``       Metal3        1699.320    1092.840
   ``readout_data[12]``      Metal3        1699.320    1094.100
   ``readout_data[36]``      Metal3        1699.320    1095.360
   ``event_data[7]``         Metal3        1699.320    1096.620
   ``time_stamp[7]``         Metal3        1699.320    1097.880
   ``time_stamp[6]``         Metal3        1699.320    1099.140
   ``readout_valid``         Metal3        1699.320    1100.400
   ``readout_data[37]``      Metal3        1699.320    1101.660
   ``readout_data[16]``      Metal3        1699.320    1102.920
   ``readout_data[13]``      Metal3        1699.320    1104.180
   ``event_valid``           Metal3        1699.320    1105.440
   ``readout_data[18]``      Metal3        1699.320    1106.700
   ``readout_data[19]``      Metal3        1699.320    1107.960
   ``readout_data[35]``      Metal3        1699.320    1109.220
   ``readout_data[40]``      Metal3        1699.320    1110.480
   ``readout_data[41]``      Metal3        1699.320    1111.740
   ``bist_en``               Metal3        1699.320    1113.000
   ``readout_data[61]``      Metal3        1699.320    1114.260
   ``event_data[12]``        Metal3        1699.320    1115.520
   ``readout_data[51]``      Metal3        1699.320    1116.780
   ``readout_data[52]``      Metal3        1699.320    1118.040
   ``readout_data[5]``       Metal3        1699.320    1119.300
   ``readout_data[4]``       Metal3        1699.320    1120.560
   ``readout_data[62]``      Metal3        1699.320    1121.820
   ``readout_data[58]``      Metal3        1699.320    1123.080
   ``event_data[11]``        Metal3        1699.320    1124.340
   ``readout_data[45]``      Metal3        1699.320    1125.600
   ``readout_data[44]``      Metal3        1699.320    1126.860
   ``readout_data[47]``      Metal3        1699.320    1128.120
   ``readout_data[49]``      Metal3        1699.320    1129.380
   ``readout_data[48]``      Metal3        1699.320    1130.640
   ``readout_data[43]``      Metal3        1699.320    1131.900
   ``readout_data[46]``      Metal3        1699.320    1133.160
   ``readout_data[42]``      Metal3        1699.320    1134.420
   ``event_data[10]``        Metal3        1699.320    1135.680
   ``event_data[0]``         Metal3        1699.320    1136.940
   ``time_stamp[12]``        Metal3        1699.320    1138.200
   ``readout_data[50]``      Metal3        1699.320    1139.460
   ``readout_data[53]``      Metal3        1699.320    1140.720
   ``readout_data[55]``      Metal3        1699.320    1141.980
   ``readout_data[56]``      Metal3        1699.320    1143.240
   ``readout_data[54]``      Metal3        1699.320    1144.500
   ``time_stamp[11]``        Metal3        1699.320    1145.760
   ``bist_wen``              Metal3        1699.320    1147.020
   ``readout_data[57]``      Metal3        1699.320    1148.280
   ``time_stamp[10]``        Metal3        1699.320    1149.540
   ``readout_data[63]``      Metal3        1699.320    1150.800
   ``readout_data[59]``      Metal3        1699.320    1152.060
   ``rst_n``                 Metal3        1699.320    1153.320
   ``readout_data[60]``      Metal3        1699.320    1154.580
   ``time_stamp[0]``         Metal3        1699.320    1155.840
   ``bist_ren``              Metal3        1699.320    1157.100
   ``bist_data``             Metal3        1699.320    1158.360
   ``event_data[16]``        Metal3        1699.320    1181.040
   ========================  ==========  ==========  ==========

.. table:: ``quadrant`` supply pins (56 shapes)

   ======  ==========  ==========  ==========  ==========  ==========
   Net     Layer          x0 (um)     y0 (um)     x1 (um)     y1 (um)
   ======  ==========  ==========  ==========  ==========  ==========
   VSS     TopMetal1       19.400       3.560      25.400    1693.660
   VDD     TopMetal1       49.400       3.560      55.400    1693.660
   VSS     TopMetal1       79.400       3.560      85.400    1693.660
   VDD     TopMetal1      109.400       3.560     115.400    1693.660
   VSS     TopMetal1      139.400       3.560     145.400    1693.660
   VDD     TopMetal1      169.400       3.560     175.400    1693.660
   VSS     TopMetal1      199.400       3.560     205.400    1693.660
   VDD     TopMetal1      229.400       3.560     235.400    1693.660
   VSS     TopMetal1      259.400       3.560     265.400    1693.660
   VDD     TopMetal1      289.400       3.560     295.400    1693.660
   VSS     TopMetal1      319.400       3.560     325.400    1693.660
   VDD     TopMetal1      349.400       3.560     355.400    1693.660
   VSS     TopMetal1      379.400       3.560     385.400    1693.660
   VDD     TopMetal1      409.400       3.560     415.400    1693.660
   VSS     TopMetal1      439.400       3.560     445.400    1693.660
   VDD     TopMetal1      469.400       3.560     475.400    1693.660
   VSS     TopMetal1      499.400       3.560     505.400    1693.660
   VDD     TopMetal1      529.400       3.560     535.400    1693.660
   VSS     TopMetal1      559.400       3.560     565.400    1693.660
   VDD     TopMetal1      589.400       3.560     595.400    1693.660
   VSS     TopMetal1      619.400       3.560     625.400    1693.660
   VDD     TopMetal1      649.400       3.560     655.400    1693.660
   VSS     TopMetal1      679.400       3.560     685.400    1693.660
   VDD     TopMetal1      709.400       3.560     715.400    1693.660
   VSS     TopMetal1      739.400       3.560     745.400    1693.660
   VDD     TopMetal1      769.400       3.560     775.400    1693.660
   VSS     TopMetal1      799.400       3.560     805.400    1693.660
   VDD     TopMetal1      829.400       3.560     835.400    1693.660
   VSS     TopMetal1      859.400       3.560     865.400    1693.660
   VDD     TopMetal1      889.400       3.560     895.400    1693.660
   VSS     TopMetal1      919.400       3.560     925.400    1693.660
   VDD     TopMetal1      949.400       3.560     955.400    1693.660
   VSS     TopMetal1      979.400       3.560     985.400    1693.660
   VDD     TopMetal1     1009.400       3.560    1015.400    1693.660
   VSS     TopMetal1     1039.400       3.560    1045.400    1693.660
   VDD     TopMetal1     1069.400       3.560    1075.400    1693.660
   VSS     TopMetal1     1099.400       3.560    1105.400    1693.660
   VDD     TopMetal1     1129.400       3.560    1135.400    1693.660
   VSS     TopMetal1     1159.400       3.560    1165.400    1693.660
   VDD     TopMetal1     1189.400       3.560    1195.400    1693.660
   VSS     TopMetal1     1219.400       3.560    1225.400    1693.660
   VDD     TopMetal1     1249.400       3.560    1255.400    1693.660
   VSS     TopMetal1     1279.400       3.560    1285.400    1693.660
   VDD     TopMetal1     1309.400       3.560    1315.400    1693.660
   VSS     TopMetal1     1339.400       3.560    1345.400    1693.660
   VDD     TopMetal1     1369.400       3.560    1375.400    1693.660
   VSS     TopMetal1     1399.400       3.560    1405.400    1693.660
   VDD     TopMetal1     1429.400       3.560    1435.400    1693.660
   VSS     TopMetal1     1459.400       3.560    1465.400    1693.660
   VDD     TopMetal1     1489.400       3.560    1495.400    1693.660
   VSS     TopMetal1     1519.400       3.560    1525.400    1693.660
   VDD     TopMetal1     1549.400       3.560    1555.400    1693.660
   VSS     TopMetal1     1579.400       3.560    1585.400    1693.660
   VDD     TopMetal1     1609.400       3.560    1615.400    1694.070
   VSS     TopMetal1     1639.400       3.150    1645.400    1693.660
   VDD     TopMetal1     1669.400       3.560    1675.400    1694.070
   ======  ==========  ==========  ==========  ==========  ==========

Top pins
--------

Generated by ``scripts/pins/pin_table.tcl`` from the top's final database of the release 1.5 build at dd2d55e.
The die of ``sparse_conv`` measures 3919.680 x 3628.800 um, with the origin at its
south-west corner. A position is the centre of a pin shape, and the shapes measure
0.200 x 0.720 um on Metal2, 0.720 x 0.200 um on Metal3.

.. table:: ``sparse_conv`` pins, north edge (166)

   ========================  ==========  ==========  ==========
   Pin                       Layer           x (um)      y (um)
   ========================  ==========  ==========  ==========
   ``frame_in[0]``           Metal2        1716.960    3628.440
   ``frame_in[2]``           Metal2        1718.400    3628.440
   ``frame_in[9]``           Metal2        1719.840    3628.440
   ``frame_in[6]``           Metal2        1721.280    3628.440
   ``frame_in[3]``           Metal2        1722.720    3628.440
   ``frame_in[11]``          Metal2        1724.160    3628.440
   ``frame_in[4]``           Metal2        1725.600    3628.440
   ``frame_in[7]``           Metal2        1727.040    3628.440
   ``frame_in[5]``           Metal2        1728.480    3628.440
   ``frame_in[8]``           Metal2        1729.920    3628.440
   ``frame_in[1]``           Metal2        1731.360    3628.440
   ``frame_in[10]``          Metal2        1732.800    3628.440
   ``frame_in[14]``          Metal2        1777.440    3628.440
   ``frame_in[17]``          Metal2        1778.880    3628.440
   ``frame_in[13]``          Metal2        1780.320    3628.440
   ``frame_in[15]``          Metal2        1781.760    3628.440
   ``frame_in[16]``          Metal2        1783.200    3628.440
   ``frame_in[12]``          Metal2        1784.640    3628.440
   ``frame_in[21]``          Metal2        1797.600    3628.440
   ``frame_in[22]``          Metal2        1799.040    3628.440
   ``frame_in[18]``          Metal2        1800.480    3628.440
   ``frame_in[19]``          Metal2        1801.920    3628.440
   ``frame_in[20]``          Metal2        1803.360    3628.440
   ``frame_in[23]``          Metal2        1804.800    3628.440
   ``frame_in[27]``          Metal2        1817.760    3628.440
   ``frame_in[28]``          Metal2        1819.200    3628.440
   ``frame_in[24]``          Metal2        1820.640    3628.440
   ``frame_in[25]``          Metal2        1822.080    3628.440
   ``frame_in[26]``          Metal2        1823.520    3628.440
   ``frame_in[29]``          Metal2        1824.960    3628.440
   ``frame_in[33]``          Metal2        1837.920    3628.440
   ``frame_in[34]``          Metal2        1839.360    3628.440
   ``frame_in[30]``          Metal2        1840.800    3628.440
   ``frame_in[31]``          Metal2        1842.240    3628.440
   ``frame_in[32]``          Metal2        1843.680    3628.440
   ``frame_in[35]``          Metal2        1845.120    3628.440
   ``frame_in[39]``          Metal2        1858.080    3628.440
   ``frame_in[40]``          Metal2        1859.520    3628.440
   ``frame_in[36]``          Metal2        1860.960    3628.440
   ``frame_in[37]``          Metal2        1862.400    3628.440
   ``frame_in[38]``          Metal2        1863.840    3628.440
   ``frame_in[41]``          Metal2        1865.280    3628.440
   ``frame_in[45]``          Metal2        1878.240    3628.440
   ``frame_in[46]``          Metal2        1879.680    3628.440
   ``frame_in[42]``          Metal2        1881.120    3628.440
   ``frame_in[43]``          Metal2        1882.560    3628.440
   ``frame_in[44]``          Metal2        1884.000    3628.440
   ``frame_in[47]``          Metal2        1885.440    3628.440
   ``frame_in[51]``          Metal2        1898.400    3628.440
   ``frame_in[52]``          Metal2        1899.840    3628.440
   ``frame_in[48]``          Metal2        1901.280    3628.440
   ``frame_in[49]``          Metal2        1902.720    3628.440
   ``frame_in[50]``          Metal2        1904.160    3628.440
   ``frame_in[53]``          Metal2        1905.600    3628.440
   ``frame_in[57]``          Metal2        1918.560    3628.440
   ``frame_in[58]``          Metal2        1920.000    3628.440
   ``frame_in[54]``          Metal2        1921.440    3628.440
   ``frame_in[55]``          Metal2        1922.880    3628.440
   ``frame_in[56]``          Metal2        1924.320    3628.440
   ``frame_in[59]``          Metal2        1925.760    3628.440
   ``event_valid``           Metal2        1937.280    3628.440
   ``frame_in[63]``          Metal2        1938.720    3628.440
   ``frame_in[60]``          Metal2        1940.160    3628.440
   ``frame_in[65]``          Metal2        1941.600    3628.440
   ``frame_in[61]``          Metal2        1943.040    3628.440
   ``frame_in[62]``          Metal2        1944.480    3628.440
   ``frame_in[64]``          Metal2        1945.920    3628.440
   ``event_ready``           Metal2        1956.000    3628.440
   ``frame_in[69]``          Metal2        1958.880    3628.440
   ``frame_in[70]``          Metal2        1960.320    3628.440
   ``frame_in[66]``          Metal2        1961.760    3628.440
   ``frame_in[67]``          Metal2        1963.200    3628.440
   ``frame_in[68]``          Metal2        1964.640    3628.440
   ``frame_in[71]``          Metal2        1966.080    3628.440
   ``frame_in[75]``          Metal2        1979.040    3628.440
   ``frame_in[76]``          Metal2        1980.480    3628.440
   ``frame_in[72]``          Metal2        1981.920    3628.440
   ``frame_in[73]``          Metal2        1983.360    3628.440
   ``frame_in[74]``          Metal2        1984.800    3628.440
   ``frame_in[77]``          Metal2        1986.240    3628.440
   ``event_data[8]``         Metal2        1994.880    3628.440
   ``event_data[6]``         Metal2        1996.320    3628.440
   ``event_data[13]``        Metal2        1997.760    3628.440
   ``frame_in[81]``          Metal2        1999.200    3628.440
   ``frame_in[82]``          Metal2        2000.640    3628.440
   ``frame_in[78]``          Metal2        2002.080    3628.440
   ``frame_in[79]``          Metal2        2003.520    3628.440
   ``frame_in[80]``          Metal2        2004.960    3628.440
   ``frame_in[83]``          Metal2        2006.400    3628.440
   ``event_data[7]``         Metal2        2007.840    3628.440
   ``rclk``                  Metal2        2012.160    3628.440
   ``event_data[14]``        Metal2        2013.600    3628.440
   ``rst_n``                 Metal2        2015.040    3628.440
   ``event_data[16]``        Metal2        2016.480    3628.440
   ``rrst_n``                Metal2        2017.920    3628.440
   ``event_data[18]``        Metal2        2019.360    3628.440
   ``event_data[9]``         Metal2        2020.800    3628.440
   ``frame_in[84]``          Metal2        2022.240    3628.440
   ``frame_in[85]``          Metal2        2023.680    3628.440
   ``event_data[15]``        Metal2        2025.120    3628.440
   ``frame_in[86]``          Metal2        2026.560    3628.440
   ``frame_in[87]``          Metal2        2028.000    3628.440
   ``frame_in[88]``          Metal2        2029.440    3628.440
   ``frame_in[89]``          Metal2        2030.880    3628.440
   ``event_data[12]``        Metal2        2032.320    3628.440
   ``event_data[5]``         Metal2        2035.200    3628.440
   ``event_data[17]``        Metal2        2036.640    3628.440
   ``frame_in[93]``          Metal2        2039.520    3628.440
   ``frame_in[94]``          Metal2        2040.960    3628.440
   ``frame_in[90]``          Metal2        2042.400    3628.440
   ``frame_in[91]``          Metal2        2043.840    3628.440
   ``frame_in[92]``          Metal2        2045.280    3628.440
   ``frame_in[95]``          Metal2        2046.720    3628.440
   ``event_data[19]``        Metal2        2055.360    3628.440
   ``event_data[11]``        Metal2        2056.800    3628.440
   ``frame_in[100]``         Metal2        2058.240    3628.440
   ``frame_in[96]``          Metal2        2059.680    3628.440
   ``frame_in[98]``          Metal2        2061.120    3628.440
   ``frame_in[101]``         Metal2        2062.560    3628.440
   ``frame_in[97]``          Metal2        2064.000    3628.440
   ``frame_in[99]``          Metal2        2065.440    3628.440
   ``event_data[20]``        Metal2        2066.880    3628.440
   ``event_data[27]``        Metal2        2068.320    3628.440
   ``event_data[4]``         Metal2        2069.760    3628.440
   ``event_data[21]``        Metal2        2071.200    3628.440
   ``event_data[10]``        Metal2        2072.640    3628.440
   ``event_data[0]``         Metal2        2074.080    3628.440
   ``event_data[1]``         Metal2        2075.520    3628.440
   ``event_data[30]``        Metal2        2076.960    3628.440
   ``event_data[25]``        Metal2        2078.400    3628.440
   ``event_data[26]``        Metal2        2079.840    3628.440
   ``frame_in[106]``         Metal2        2081.280    3628.440
   ``frame_in[102]``         Metal2        2082.720    3628.440
   ``frame_in[103]``         Metal2        2084.160    3628.440
   ``frame_in[104]``         Metal2        2085.600    3628.440
   ``event_data[3]``         Metal2        2087.040    3628.440
   ``frame_in[105]``         Metal2        2088.480    3628.440
   ``frame_in[107]``         Metal2        2089.920    3628.440
   ``event_data[22]``        Metal2        2091.360    3628.440
   ``event_data[31]``        Metal2        2094.240    3628.440
   ``event_data[23]``        Metal2        2095.680    3628.440
   ``event_data[24]``        Metal2        2097.120    3628.440
   ``frame_in[111]``         Metal2        2100.000    3628.440
   ``frame_in[112]``         Metal2        2101.440    3628.440
   ``frame_in[108]``         Metal2        2102.880    3628.440
   ``frame_in[109]``         Metal2        2104.320    3628.440
   ``frame_in[110]``         Metal2        2105.760    3628.440
   ``frame_in[113]``         Metal2        2107.200    3628.440
   ``event_data[28]``        Metal2        2114.400    3628.440
   ``event_data[2]``         Metal2        2115.840    3628.440
   ``event_data[29]``        Metal2        2117.280    3628.440
   ``frame_in[117]``         Metal2        2120.160    3628.440
   ``frame_in[118]``         Metal2        2121.600    3628.440
   ``frame_in[114]``         Metal2        2123.040    3628.440
   ``frame_in[115]``         Metal2        2124.480    3628.440
   ``frame_in[116]``         Metal2        2125.920    3628.440
   ``frame_in[119]``         Metal2        2127.360    3628.440
   ``frame_in[123]``         Metal2        2140.320    3628.440
   ``frame_in[124]``         Metal2        2141.760    3628.440
   ``frame_in[120]``         Metal2        2143.200    3628.440
   ``frame_in[121]``         Metal2        2144.640    3628.440
   ``frame_in[122]``         Metal2        2146.080    3628.440
   ``frame_in[125]``         Metal2        2147.520    3628.440
   ``frame_in[126]``         Metal2        2163.360    3628.440
   ``frame_in[127]``         Metal2        2164.800    3628.440
   ``clk``                   Metal2        2223.840    3628.440
   ========================  ==========  ==========  ==========

.. table:: ``sparse_conv`` pins, south edge (195)

   ========================  ==========  ==========  ==========
   Pin                       Layer           x (um)      y (um)
   ========================  ==========  ==========  ==========
   ``frame_out[5]``          Metal2        1751.520       0.360
   ``frame_out[4]``          Metal2        1752.960       0.360
   ``frame_out[1]``          Metal2        1754.400       0.360
   ``frame_out[3]``          Metal2        1755.840       0.360
   ``frame_out[2]``          Metal2        1757.280       0.360
   ``frame_out[0]``          Metal2        1758.720       0.360
   ``frame_out[9]``          Metal2        1771.680       0.360
   ``frame_out[11]``         Metal2        1773.120       0.360
   ``frame_out[8]``          Metal2        1774.560       0.360
   ``frame_out[6]``          Metal2        1776.000       0.360
   ``frame_out[10]``         Metal2        1777.440       0.360
   ``frame_out[7]``          Metal2        1778.880       0.360
   ``frame_out[17]``         Metal2        1791.840       0.360
   ``frame_out[13]``         Metal2        1793.280       0.360
   ``frame_out[16]``         Metal2        1794.720       0.360
   ``frame_out[14]``         Metal2        1796.160       0.360
   ``frame_out[12]``         Metal2        1797.600       0.360
   ``frame_out[15]``         Metal2        1799.040       0.360
   ``frame_out[23]``         Metal2        1812.000       0.360
   ``frame_out[19]``         Metal2        1813.440       0.360
   ``frame_out[22]``         Metal2        1814.880       0.360
   ``frame_out[20]``         Metal2        1816.320       0.360
   ``frame_out[18]``         Metal2        1817.760       0.360
   ``frame_out[21]``         Metal2        1819.200       0.360
   ``frame_out[29]``         Metal2        1832.160       0.360
   ``frame_out[25]``         Metal2        1833.600       0.360
   ``frame_out[28]``         Metal2        1835.040       0.360
   ``frame_out[26]``         Metal2        1836.480       0.360
   ``frame_out[24]``         Metal2        1837.920       0.360
   ``frame_out[27]``         Metal2        1839.360       0.360
   ``frame_out[35]``         Metal2        1852.320       0.360
   ``frame_out[31]``         Metal2        1853.760       0.360
   ``frame_out[34]``         Metal2        1855.200       0.360
   ``frame_out[32]``         Metal2        1856.640       0.360
   ``frame_out[30]``         Metal2        1858.080       0.360
   ``frame_out[33]``         Metal2        1859.520       0.360
   ``frame_out[41]``         Metal2        1872.480       0.360
   ``frame_out[37]``         Metal2        1873.920       0.360
   ``frame_out[40]``         Metal2        1875.360       0.360
   ``frame_out[38]``         Metal2        1876.800       0.360
   ``frame_out[36]``         Metal2        1878.240       0.360
   ``frame_out[39]``         Metal2        1879.680       0.360
   ``frame_out[42]``         Metal2        1889.760       0.360
   ``frame_out[46]``         Metal2        1891.200       0.360
   ``frame_out[45]``         Metal2        1892.640       0.360
   ``frame_out[47]``         Metal2        1894.080       0.360
   ``frame_out[43]``         Metal2        1895.520       0.360
   ``frame_out[44]``         Metal2        1896.960       0.360
   ``frame_out[53]``         Metal2        1912.800       0.360
   ``frame_out[49]``         Metal2        1914.240       0.360
   ``frame_out[52]``         Metal2        1915.680       0.360
   ``frame_out[50]``         Metal2        1917.120       0.360
   ``frame_out[48]``         Metal2        1918.560       0.360
   ``frame_out[51]``         Metal2        1920.000       0.360
   ``frame_out[59]``         Metal2        1932.960       0.360
   ``frame_out[55]``         Metal2        1934.400       0.360
   ``frame_out[58]``         Metal2        1935.840       0.360
   ``frame_out[56]``         Metal2        1937.280       0.360
   ``frame_out[54]``         Metal2        1938.720       0.360
   ``frame_out[57]``         Metal2        1940.160       0.360
   ``frame_out[60]``         Metal2        1944.480       0.360
   ``frame_out[63]``         Metal2        1945.920       0.360
   ``frame_out[64]``         Metal2        1947.360       0.360
   ``frame_out[65]``         Metal2        1948.800       0.360
   ``feature_data[30]``      Metal2        1950.240       0.360
   ``feature_data[32]``      Metal2        1951.680       0.360
   ``feature_data[28]``      Metal2        1953.120       0.360
   ``feature_data[29]``      Metal2        1954.560       0.360
   ``frame_out[61]``         Metal2        1956.000       0.360
   ``frame_out[62]``         Metal2        1957.440       0.360
   ``feature_data[26]``      Metal2        1958.880       0.360
   ``feature_data[34]``      Metal2        1960.320       0.360
   ``frame_out[69]``         Metal2        1961.760       0.360
   ``frame_out[66]``         Metal2        1963.200       0.360
   ``frame_out[70]``         Metal2        1964.640       0.360
   ``frame_out[68]``         Metal2        1966.080       0.360
   ``frame_out[67]``         Metal2        1967.520       0.360
   ``feature_data[23]``      Metal2        1968.960       0.360
   ``feature_data[59]``      Metal2        1970.400       0.360
   ``feature_data[37]``      Metal2        1971.840       0.360
   ``feature_data[58]``      Metal2        1973.280       0.360
   ``feature_data[5]``       Metal2        1974.720       0.360
   ``frame_out[71]``         Metal2        1976.160       0.360
   ``frame_out[76]``         Metal2        1977.600       0.360
   ``frame_out[77]``         Metal2        1979.040       0.360
   ``feature_data[1]``       Metal2        1980.480       0.360
   ``feature_data[56]``      Metal2        1981.920       0.360
   ``feature_data[14]``      Metal2        1983.360       0.360
   ``feature_data[21]``      Metal2        1984.800       0.360
   ``feature_data[19]``      Metal2        1986.240       0.360
   ``feature_data[18]``      Metal2        1987.680       0.360
   ``feature_data[16]``      Metal2        1989.120       0.360
   ``frame_out[74]``         Metal2        1990.560       0.360
   ``frame_out[75]``         Metal2        1992.000       0.360
   ``feature_data[31]``      Metal2        1993.440       0.360
   ``feature_data[47]``      Metal2        1994.880       0.360
   ``frame_out[72]``         Metal2        1996.320       0.360
   ``frame_out[73]``         Metal2        1997.760       0.360
   ``feature_data[12]``      Metal2        1999.200       0.360
   ``feature_ready``         Metal2        2000.640       0.360
   ``feature_valid``         Metal2        2002.080       0.360
   ``feature_data[7]``       Metal2        2003.520       0.360
   ``feature_data[24]``      Metal2        2004.960       0.360
   ``feature_data[2]``       Metal2        2006.400       0.360
   ``frame_out[83]``         Metal2        2007.840       0.360
   ``frame_out[82]``         Metal2        2009.280       0.360
   ``feature_data[61]``      Metal2        2010.720       0.360
   ``frame_out[81]``         Metal2        2012.160       0.360
   ``frame_out[80]``         Metal2        2013.600       0.360
   ``frame_out[79]``         Metal2        2015.040       0.360
   ``frame_out[78]``         Metal2        2016.480       0.360
   ``feature_data[20]``      Metal2        2017.920       0.360
   ``feature_data[15]``      Metal2        2019.360       0.360
   ``feature_data[57]``      Metal2        2020.800       0.360
   ``feature_data[4]``       Metal2        2022.240       0.360
   ``feature_data[33]``      Metal2        2023.680       0.360
   ``feature_data[60]``      Metal2        2025.120       0.360
   ``frame_out[85]``         Metal2        2026.560       0.360
   ``feature_data[13]``      Metal2        2028.000       0.360
   ``feature_data[41]``      Metal2        2029.440       0.360
   ``feature_data[44]``      Metal2        2030.880       0.360
   ``feature_data[46]``      Metal2        2032.320       0.360
   ``feature_data[25]``      Metal2        2033.760       0.360
   ``feature_data[38]``      Metal2        2035.200       0.360
   ``frame_out[89]``         Metal2        2036.640       0.360
   ``feature_data[27]``      Metal2        2038.080       0.360
   ``frame_out[88]``         Metal2        2039.520       0.360
   ``frame_out[84]``         Metal2        2040.960       0.360
   ``feature_data[52]``      Metal2        2042.400       0.360
   ``feature_data[11]``      Metal2        2043.840       0.360
   ``feature_data[0]``       Metal2        2045.280       0.360
   ``feature_data[42]``      Metal2        2046.720       0.360
   ``feature_data[49]``      Metal2        2048.160       0.360
   ``feature_data[62]``      Metal2        2049.600       0.360
   ``feature_data[3]``       Metal2        2051.040       0.360
   ``feature_data[50]``      Metal2        2052.480       0.360
   ``feature_data[35]``      Metal2        2053.920       0.360
   ``feature_data[8]``       Metal2        2055.360       0.360
   ``feature_data[53]``      Metal2        2056.800       0.360
   ``feature_data[48]``      Metal2        2058.240       0.360
   ``feature_data[36]``      Metal2        2059.680       0.360
   ``feature_data[45]``      Metal2        2061.120       0.360
   ``feature_data[17]``      Metal2        2062.560       0.360
   ``feature_data[39]``      Metal2        2064.000       0.360
   ``frame_out[90]``         Metal2        2065.440       0.360
   ``frame_out[91]``         Metal2        2066.880       0.360
   ``frame_out[93]``         Metal2        2068.320       0.360
   ``feature_data[55]``      Metal2        2069.760       0.360
   ``frame_out[86]``         Metal2        2071.200       0.360
   ``feature_data[22]``      Metal2        2072.640       0.360
   ``feature_data[54]``      Metal2        2074.080       0.360
   ``feature_data[51]``      Metal2        2075.520       0.360
   ``frame_out[92]``         Metal2        2076.960       0.360
   ``frame_out[97]``         Metal2        2078.400       0.360
   ``frame_out[87]``         Metal2        2079.840       0.360
   ``feature_data[9]``       Metal2        2081.280       0.360
   ``frame_out[96]``         Metal2        2082.720       0.360
   ``feature_data[6]``       Metal2        2084.160       0.360
   ``frame_out[100]``        Metal2        2085.600       0.360
   ``frame_out[95]``         Metal2        2087.040       0.360
   ``frame_out[101]``        Metal2        2088.480       0.360
   ``feature_data[63]``      Metal2        2089.920       0.360
   ``frame_out[94]``         Metal2        2091.360       0.360
   ``frame_out[98]``         Metal2        2092.800       0.360
   ``feature_data[10]``      Metal2        2094.240       0.360
   ``frame_out[99]``         Metal2        2095.680       0.360
   ``feature_data[40]``      Metal2        2097.120       0.360
   ``frame_out[103]``        Metal2        2098.560       0.360
   ``frame_out[106]``        Metal2        2100.000       0.360
   ``frame_out[107]``        Metal2        2101.440       0.360
   ``frame_out[105]``        Metal2        2102.880       0.360
   ``frame_out[104]``        Metal2        2104.320       0.360
   ``frame_out[102]``        Metal2        2105.760       0.360
   ``feature_data[43]``      Metal2        2107.200       0.360
   ``feature_last``          Metal2        2108.640       0.360
   ``frame_out[113]``        Metal2        2114.400       0.360
   ``frame_out[109]``        Metal2        2115.840       0.360
   ``frame_out[112]``        Metal2        2117.280       0.360
   ``frame_out[110]``        Metal2        2118.720       0.360
   ``frame_out[108]``        Metal2        2120.160       0.360
   ``frame_out[111]``        Metal2        2121.600       0.360
   ``frame_out[119]``        Metal2        2134.560       0.360
   ``frame_out[115]``        Metal2        2136.000       0.360
   ``frame_out[118]``        Metal2        2137.440       0.360
   ``frame_out[116]``        Metal2        2138.880       0.360
   ``frame_out[114]``        Metal2        2140.320       0.360
   ``frame_out[117]``        Metal2        2141.760       0.360
   ``frame_out[126]``        Metal2        2186.400       0.360
   ``frame_out[123]``        Metal2        2187.840       0.360
   ``frame_out[121]``        Metal2        2189.280       0.360
   ``frame_out[127]``        Metal2        2190.720       0.360
   ``frame_out[122]``        Metal2        2192.160       0.360
   ``frame_out[124]``        Metal2        2193.600       0.360
   ``frame_out[125]``        Metal2        2195.040       0.360
   ``frame_out[120]``        Metal2        2196.480       0.360
   ========================  ==========  ==========  ==========

.. table:: ``sparse_conv`` pins, west edge (47)

   ========================  ==========  ==========  ==========
   Pin                       Layer           x (um)      y (um)
   ========================  ==========  ==========  ==========
   ``scan_in[13]``           Metal3           0.360    1784.580
   ``scan_in[14]``           Metal3           0.360    1785.840
   ``scan_in[15]``           Metal3           0.360    1787.100
   ``scan_in[16]``           Metal3           0.360    1788.360
   ``scan_in[17]``           Metal3           0.360    1789.620
   ``scan_in[18]``           Metal3           0.360    1790.880
   ``scan_in[19]``           Metal3           0.360    1792.140
   ``scan_out[16]``          Metal3           0.360    1793.400
   ``scan_out[17]``          Metal3           0.360    1794.660
   ``scan_out[18]``          Metal3           0.360    1795.920
   ``scan_out[19]``          Metal3           0.360    1797.180
   ``scan_out[12]``          Metal3           0.360    1798.440
   ``scan_out[13]``          Metal3           0.360    1799.700
   ``scan_out[14]``          Metal3           0.360    1800.960
   ``scan_out[15]``          Metal3           0.360    1802.220
   ``scan_in[12]``           Metal3           0.360    1803.480
   ``scan_in[2]``            Metal3           0.360    1806.000
   ``scan_en``               Metal3           0.360    1807.260
   ``scan_in[3]``            Metal3           0.360    1808.520
   ``scan_in[1]``            Metal3           0.360    1809.780
   ``scan_in[0]``            Metal3           0.360    1811.040
   ``scan_in[10]``           Metal3           0.360    1812.300
   ``tdo``                   Metal3           0.360    1813.560
   ``scan_in[5]``            Metal3           0.360    1814.820
   ``scan_out[1]``           Metal3           0.360    1816.080
   ``scan_in[7]``            Metal3           0.360    1817.340
   ``scan_in[11]``           Metal3           0.360    1818.600
   ``scan_out[4]``           Metal3           0.360    1819.860
   ``scan_out[9]``           Metal3           0.360    1821.120
   ``tms``                   Metal3           0.360    1822.380
   ``scan_out[0]``           Metal3           0.360    1823.640
   ``scan_out[2]``           Metal3           0.360    1824.900
   ``scan_out[3]``           Metal3           0.360    1826.160
   ``scan_out[5]``           Metal3           0.360    1827.420
   ``scan_out[11]``          Metal3           0.360    1828.680
   ``scan_in[6]``            Metal3           0.360    1829.940
   ``scan_out[6]``           Metal3           0.360    1831.200
   ``scan_in[8]``            Metal3           0.360    1832.460
   ``scan_out[10]``          Metal3           0.360    1833.720
   ``scan_out[8]``           Metal3           0.360    1834.980
   ``tdi``                   Metal3           0.360    1836.240
   ``trst_n``                Metal3           0.360    1837.500
   ``tck``                   Metal3           0.360    1838.760
   ``scan_in[9]``            Metal3           0.360    1840.020
   ``scan_out[7]``           Metal3           0.360    1841.280
   ``scan_in[4]``            Metal3           0.360    1842.540
   ``tdo_en``                Metal3           0.360    1843.800
   ========================  ==========  ==========  ==========

.. table:: ``sparse_conv`` supply pins (10 shapes)

   ======  ==========  ==========  ==========  ==========  ==========
   Net     Layer          x0 (um)     y0 (um)     x1 (um)     y1 (um)
   ======  ==========  ==========  ==========  ==========  ==========
   VDD     TopMetal1       12.000     880.000      32.000     920.000
   VDD     TopMetal1       12.000    1780.000      32.000    1820.000
   VDD     TopMetal1       12.000    2680.000      32.000    2720.000
   VSS     TopMetal1       36.000     880.000      56.000     920.000
   VSS     TopMetal1       36.000    1780.000      56.000    1820.000
   VSS     TopMetal1       36.000    2680.000      56.000    2720.000
   VSS     TopMetal1     3863.680    1180.000    3883.680    1220.000
   VSS     TopMetal1     3863.680    2380.000    3883.680    2420.000
   VDD     TopMetal1     3887.680    1180.000    3907.680    1220.000
   VDD     TopMetal1     3887.680    2380.000    3907.680    2420.000
   ======  ==========  ==========  ==========  ==========  ==========
