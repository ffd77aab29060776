=================================
Bracciano-SCE Test Description
=================================

.. sectnum::

Bracciano-SCE is tested through two paths. Scan covers the logic of both levels in
20 chains of mux-D flip-flops with one shared ``scan_en``, and the MBIST controller runs
March C- through the BIST port of all 18 macros, started and read through the IEEE
1149.1 TAP. This document gives the tester what it needs for both: the test pins and
their timing, the way into the test modes, the chains and the MBIST sequence. The
architecture behind them is in the Bracciano-SCE Specification, section Test, and the
TAP registers are defined in the Bracciano-SCE Interface and Register Map, section TAP.

Test files
==========

The chains and sequences are handed over as the files in the following table. Each is
read by the netlist simulation named beside it, so the tester receives what was
simulated.

.. table:: Test files

   ===================================  ==============================================  ====================================
   File                                 Content                                         Simulated by
   ===================================  ==============================================  ====================================
   ``build/own/scan_shift/chains.txt``  every chain of both levels, flip-flop by         ``scripts/scan_shift/run.sh``
                                        flip-flop, traced from the final netlists by
                                        ``scripts/chains/describe.py``
   ``tests/cases/scan_entry.svf``       TAP sequence that loads SCAN                    ``scripts/scan_shift/run.sh``
   ``tests/cases/mbist.svf``            TAP check, March C- run and result read         ``scripts/netlist_sim/mbist_tap.sh``
   ===================================  ==============================================  ====================================

The chain description is written into the output folder of the scan shift simulation
from the same netlists that the simulation then runs, and it names those netlists
with their SHA-256 sums. ``scripts/chains/describe.py`` stops when a chain breaks, when
its path inverts, or when the order differs from the flow's own chain listing. The two
SVF files use only ``TRST``, ``STATE RESET``, ``STATE IDLE``, ``ENDIR IDLE``,
``ENDDR IDLE``, ``RUNTEST`` in TCK cycles, ``SIR`` and ``SDR``, each shift with its
``TDI`` and, where it is checked, its ``TDO`` and ``MASK``. The tables of sections
`Entering scan`_ and `MBIST sequence`_ are written from them by
``scripts/mbist/svf.py``, and both simulations fail when a table no longer matches its
file.

Test pins
=========

The test pins lie on the west edge. Their timing in each mode is given in the
following table. Input times are the window after the clock's rising edge in which
the tester may change the pin, and output times the window after the rising edge in
which the pin is stable. Both refer to the clock as it arrives at the registers, which
trails the pin by the clock tree's insertion delay. They follow from the outside
delays of the Bracciano-SCE Integration Notes, section Port budgets.

.. table:: Test pin timing

   ====================================  =======  =======  ==============  ===================
   Pins                                  Clock    Period   Inputs change   Outputs stable
   ====================================  =======  =======  ==============  ===================
   ``scan_en``, ``scan_in``,             tester   40 ns    0 to 16 ns      24 to 40 ns
   ``scan_out`` in shift
   ``scan_in``, ``scan_out`` in capture  tester   20 ns    0 to 16 ns      4 to 20 ns
   ``scan_en`` in capture                tester   20 ns    held at 0
   ``tms``, ``tdi``                      ``tck``  50 ns    0 to 20 ns
   ``tdo``, ``tdo_en``                   ``tck``  50 ns                    30 to 50 ns
   ``trst_n``                            ``tck``           0 to 20 ns, or
                                                           while ``tms``
                                                           is high
   ``rst_n``, ``rrst_n``                 none              asynchronous
   ====================================  =======  =======  ==============  ===================

In shift and capture, ``clk`` and ``rclk`` are one tester clock, driven on two channels
at the same period and phase. Every other input is held static and every other output
is ignored. ``tdo`` and ``tdo_en`` change on the falling edge of ``tck``, and the TDO
pad drives only while ``tdo_en`` is high, in Shift-IR and Shift-DR. ``trst_n`` releases
the TAP's registers directly, so it must rise while ``tms`` is high, as IEEE 1149.1
recommends, or 0 to 20 ns after a rising edge of ``tck``.

Scan test
=========

Entering scan
-------------

The test modes are entered through the TAP. The SCAN instruction (``0010``) sets
``test_mode``, which stays high while SCAN is the current instruction, so ``tck`` may
stop after the sequence. While ``test_mode`` is high, the clock gates are forced on,
``rst_n`` and ``rrst_n`` bypass their synchronizers and reach the flip-flops directly,
and the macros are disabled while ``scan_en`` is high. ``trst_n``, five ``tms`` cycles
high or another instruction leave SCAN.

.. include:: scan_entry_sequence.txt

The pins must be in the states of the following table before the first load, and
stay there through every load, capture and unload.

.. table:: States before a load

   ===================  ==============  ==========================================================
   Pin or state         Value           Reason
   ===================  ==============  ==========================================================
   TAP                  Run-Test/Idle   SCAN current, ``test_mode`` high
   ``trst_n``           1               a TAP reset clears ``test_mode``
   ``rst_n``            1               low clears the ``clk`` control flip-flops at once in
                                        test mode, and a load would lose them
   ``rrst_n``           1               as ``rst_n``, for the ``rclk`` flip-flops
   ``scan_en``          1               shift, with the macros disabled
   other inputs         static          the simulation holds them at fixed values
   ===================  ==============  ==========================================================

``rst_n`` and ``rrst_n`` are held low during the SCAN entry and released after it. No
flip-flop needs a reset value before a load, because the load sets every flip-flop on
a chain. The TAP's flip-flops are on no chain and keep SCAN through the test.

Shift and capture
-----------------

A load takes as many shift cycles as the longest chain has bits, and the unload of
one pattern overlaps the load of the next. The capture and shift cycles are
given in the following table. ``scan_en`` changes only between cycles. It falls only
in a 40 ns cycle without a clock pulse before each capture pulse, rises in the first
shift cycle after it, and is low for exactly one capture pulse.

.. table:: Tester cycles

   ===================  ==========  ===========  =======  ========================================
   Cycle                Clock       ``scan_en``  Period   Events
   ===================  ==========  ===========  =======  ========================================
   shift                25 MHz      1            40 ns    ``scan_in`` applied, ``clk`` and ``rclk``
                                                          rise, ``scan_out`` strobed before the
                                                          next rise
   ``scan_en`` fall     25 MHz      0            40 ns    no clock pulse
   capture              50 MHz      0            20 ns    one rising edge on ``clk`` and ``rclk``
   ===================  ==========  ===========  =======  ========================================

Chain bits count from ``scan_in``. After a load of ``N`` shift cycles, the bit applied
in cycle ``c`` sits in bit ``N - 1 - c``, so a chain shorter than ``N`` drops the bits of
its first cycles. In an unload, cycle ``c`` shows bit ``L - 1 - c`` of a chain of length
``L`` at its ``scan_out`` before the cycle's rising edge. A lockup latch takes no cycle. A
retiming flip-flop at the top captures, in a capture cycle, the bit that its
partition chain's lockup latch holds, which is the loaded value of that chain's last
flip-flop.

Chains
------

The 20 chains are given in the following table. The top's own chains
change clock between ``clk`` and ``rclk`` flip-flops through a lockup latch on the
launching clock. Each partition chain ends in a lockup latch, transparent while
``clk`` is low, and passes through one retiming flip-flop beside the west pins before
its ``scan_out``. The lengths and latch counts come from the chain description of the
``make signoff`` run at ``18dee39``.

.. table:: Scan chains

   =======  =========================  ==================  ==========================  ===========  ===========
   Chains   Ports                      Segments            Ends with                   Length       Latches
   =======  =========================  ==================  ==========================  ===========  ===========
   0 to 3   ``scan_in[3:0]``,          top                 top flip-flop               455 to 456   2 in all
            ``scan_out[3:0]``
   4 to 7   ``scan_in[7:4]``,          ``u_quadrant_nw``   latch, retiming flip-flop   915 to 916   1 each
            ``scan_out[7:4]``          chains 0 to 3, top
   8 to 11  ``scan_in[11:8]``,         ``u_quadrant_ne``   latch, retiming flip-flop   915 to 916   1 each
            ``scan_out[11:8]``         chains 0 to 3, top
   12 to    ``scan_in[15:12]``,        ``u_quadrant_sw``   latch, retiming flip-flop   915 to 916   1 each
   15       ``scan_out[15:12]``        chains 0 to 3, top
   16 to    ``scan_in[19:16]``,        ``u_quadrant_se``   latch, retiming flip-flop   915 to 916   1 each
   19       ``scan_out[19:16]``        chains 0 to 3, top
   =======  =========================  ==================  ==========================  ===========  ===========

The chain description holds one section for the partition's own four chains and one
for the 20 top chains, each chain between a ``chain`` line and an ``end`` line. Its
element lines have the columns of the following table.

.. table:: Chain description columns

   ==========  ==================================================================
   Column      Content
   ==========  ==================================================================
   bit         position from ``scan_in``, ``-`` for a latch
   kind        ``flop``, ``latch`` or ``retime`` (top retiming flip-flop)
   clock       root clock port at the top, ``clk`` or ``rclk``
   edge        ``rise`` for a flip-flop, ``low`` for a latch transparent while
               its clock is low
   segment     ``top`` or the partition instance
   instance    instance name inside the segment, as in that level's netlist
   ==========  ==================================================================

A chain's header line gives its ports, its length, its latch count and the partition
chain that it passes through (``u_quadrant_nw:0`` for chain 4).

MBIST
=====

TAP registers
-------------

The TAP has a 4-bit instruction register, which captures ``0001``. Its instructions
and data registers are given in the following table. Bits shift in and out least
significant first.

.. table:: Instructions

   =====  ========  =========  ================================================
   Code   Name      DR length  Data register
   =====  ========  =========  ================================================
   0001   IDCODE    32         ``0x15CE0001``, selected by a TAP reset
   0010   SCAN      1          bypass bit, captures 0, ``test_mode`` high
   0011   MBIST     24         control and status
   1111   BYPASS    1          bypass bit, captures 0
   other  BYPASS    1          bypass bit, captures 0
   =====  ========  =========  ================================================

The MBIST data register is mapped as the following table gives. Capture-DR loads the
status, and Update-DR takes start and inject from the shifted word.

.. table:: MBIST data register

   =======  ======  =====================================================
   Bits     Access  Meaning
   =======  ======  =====================================================
   0        R/W     start: 1 starts a run, 0 ends it and clears the flags
   1        R       done
   2        R       fail: some macro failed
   6:3      R       ``u_quadrant_nw`` banks 3 to 0
   10:7     R       ``u_quadrant_ne`` banks 3 to 0
   14:11    R       ``u_quadrant_sw`` banks 3 to 0
   18:15    R       ``u_quadrant_se`` banks 3 to 0
   19       R       event FIFO
   20       R       window buffer
   23:21    R/W     inject: 0 none, 1 to 6 a fault in one target
   =======  ======  =====================================================

The fail flags read 0 until done reads 1.

MBIST sequence
--------------

The run needs ``clk`` at 100 MHz with ``rst_n`` high and ``scan_en`` low. The
simulation ran ``rclk`` at 80 MHz and released ``rst_n`` and ``rrst_n`` ten ``clk``
cycles before the sequence. ``trst_n`` is low from power-up until the sequence
releases it. The sequence waits a fixed number of TCK cycles in Run-Test/Idle rather
than polling done, so the result read is one compare.

.. include:: mbist_sequence.txt

A bank's flag covers the sites with ``x mod 2 = b mod 2`` and ``y mod 2 = b div 2``
within its partition, so a failing flag names one macro. The flags are sticky for the
whole run and carry no address. A run overwrites every macro, so the feature map must
be cleared and ``rst_n`` pulsed before functional use.

Cycle count
-----------

March C- takes 10 operations on each of 1,024 addresses, 10,240 ``clk`` cycles, plus
the start synchronizer, four setup cycles and a 32-cycle drain, under the 15,000
allowed. The sequence reads the result later, at the time given in the figures of
section `MBIST sequence`_, which leaves a margin over the planned 10,300 cycles. The
cycle count measured on the final netlist is given with the other results in section
`Results`_.

Results
=======

The results on the final netlists of the ``make signoff`` run at ``18dee39``, through
its ``make own-checks`` step, are given in the following table.

.. table:: Test results

   ==============================  ==============================================  ===========
   Figure                          Source                                          Value
   ==============================  ==============================================  ===========
   Partition chain lengths         chain description                               914 to 915
   Top chain lengths               chain description                               455 to 456, 915 to 916
   Lockup latches at the top       chain description                               2, and 16 in the partitions
   Chains flushed                  scan shift simulation                           24 of 24
   Flip-flops captured             scan shift simulation                           3,657 and 16,466, no mismatch
   Scan shift simulation time      scan shift simulation                           119 s
   MBIST done after start          MBIST and TAP simulation, ``clk`` cycles        10,279
   Result read, clean run          MBIST and TAP simulation                        0x000003
   Result read, injected run       MBIST and TAP simulation                        0x20007F
   MBIST and TAP simulation time   MBIST and TAP simulation                        142 s
   ==============================  ==============================================  ===========

Each simulation has a spoiled run that must fail. ``scripts/scan_shift/run.sh
--spoil`` swaps two neighbouring flip-flops in the chain description, in partition
chain 0 and in top chain 4, and the capture check then fails in both levels.
``SPOIL=1 scripts/netlist_sim/mbist_tap.sh`` expects an IDCODE with bit 8 flipped, and
both MBIST runs then fail.
