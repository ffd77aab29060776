=============================
Bracciano-SCE Design Review
=============================

.. sectnum::

The architecture plan of the sparse convolution engine was reviewed against the
requirements before design work began. The review worked concrete cases through the
plan: area and pin counts against the floorplan, timing budgets across the boundary and
the corners, the clock and power plans, and the design's own hazards. Only faults that
could be shown with a failing case were kept. The plan was then fixed, and the fixes
are part of the Bracciano-SCE Specification and the Bracciano-SCE Interface and
Register Map.

A finding is high when it loses a word, gives a wrong result or makes the design
untestable, medium when it misses a target, leaves a path untimed or biases a result,
and low when it leaves the contract open. The runs named under "Covered by" are the testbench runs,
protocol models and project checks of the Bracciano-SCE Specification, section
Verification.

Review of the plan
==================

The review of the plan gave the nine findings in the following table.

.. list-table:: Findings on the plan
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Event A issues at cycle 0 and writes its four-site bank at 5, 7, 9 and 11. Event B
       lies far away, finds the queue empty and issues at 9, so its reads of the same
       bank at 9 and 11 meet A's writes on a single-port macro and one access is lost. A
       readout read at cycle 8 or a stall released on an odd cycle does the same.
     - high
     - One free-running even/odd phase shared by all lanes. Banks read only on even
       and write only on odd cycles, and all issues wait for an even cycle.
     - pipeline model, ``ordering`` run (gaps of 9, 11 and 13 cycles, a readout read
       between two events)
   * - 2
     - The router fills a partition's last free queue entry at cycle n. The word
       arrives at n + 3 and the registered full flag stops the router only at n + 4, so
       the words sent at n + 1 to n + 3 are lost, a configuration packet possibly in one
       partition only.
     - high
     - Credit flow control with 8 credits per partition, which cover the round trip.
       The sequencer reserves buffer space before each read request, so responses need
       no back-pressure. A skid buffer precedes the feature port.
     - ``backpressure`` run, stream model
   * - 3
     - With readout requests always waiting and events back to back, alternating
       events and readout slots gives 10 cycles per event instead of 8 for the whole of
       each frame readout.
     - high
     - A readout read takes an even slot that the current event leaves free in its
       bank. Only a request that has waited long takes a slot of its own (threshold
       changed to 64 cycles, see change 1).
     - ``workload`` run: a frame in progress during the measured window, then 1,100
       events centred on one parity with the gap between feature words bounded,
       pipeline model
   * - 4
     - A site written at 1,000 us and next touched at 66,546 us reads an elapsed time of
       10 us and keeps its value where it should have decayed to about zero. Most sites
       of a still scene are idle that long.
     - high
     - Signed elapsed time with a negative value taken as zero, time words to all
       partitions, a refresh of each site at least once in 16.4 ms,
       and stream stamps within 16,384 us of each other.
     - ``time`` run (70 ms in time packets alone, a time packet older than a queued
       event), pipeline model
   * - 5
     - With all partition ports registered, ``scan_en`` reaches a partition two edges
       after the tester lowers it. At the capture pulse the partition's flip-flops still
       shift, and the next two shift edges capture.
     - high
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` are
       exempt from the register rule, and ``scan_en`` is a buffered tree.
     - scan chain simulation on the final netlist with a capture pulse between two
       loads
   * - 6
     - The lockup latch that ends a partition chain launches on the falling edge. At
       50 MHz its path to the west pin arrives about 11.7 ns after the rising edge
       against 3.4 ns required, and in shift under 1 ns remains.
     - medium
     - Each partition chain passes through one rising-edge scan flip-flop beside the
       west pins before its ``scan_out``.
     - top timing in ``shift`` and ``capture``, scan chain simulation
   * - 7
     - The FIFO's Liberty times ``A_DOUT`` only from ``A_CLK``, which is ``rclk``. March
       reads through port A reach the ``clk`` comparator as an unsynchronized crossing,
       and the 6.62 ns read path is never timed.
     - medium
     - Each March element on the FIFO writes through port A's BIST port and reads
       through port B's, both clocked by ``clk``.
     - ``mbist`` mode timing, crossings check, ``mbist`` run
   * - 8
     - With the FIFO and the window buffer in R0 across the die, the north and south
       bands are about 240 and 140 um tall over 3,650 um. They hold about 2% logic
       against the 40 um channel target and cost about 7% of the die.
     - medium
     - Both macros turned R90 at the two ends of a 300 um spine, with 40 um strips north
       and south. Pin access and DRC of the turned macros are proved first, with the R0
       bands as the fallback.
     - turned macro trial through routing and DRC, floorplan check in CI
   * - 9
     - Event A at (1, 1) issues at cycle 0 and writes address 0 of its four-site bank at
       5. A clear right behind it zeroes address 0 at cycle 2, so the site holds A's
       value after the clear, and both write the same port from 5 to 11.
     - medium
     - A clear waits until the events ahead of it have written back, and the words
       behind it wait for its last write.
     - ``ordering`` run, pipeline model

The recomputed partition area, bank read path, frame bus delay, latency, macro input
hold, scan flip-flop count and IR split held. They are derived in the Bracciano-SCE
Specification.

Second review
=============

A second review worked cases through the plan and the interface contract. The five
cases in the following table are settled by the Bracciano-SCE Interface and Register
Map as it stands.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The stream goes quiet for more than about 33 ms. No word arrives, so no refresh
       runs, and the next word's 16-bit elapsed time wraps to a negative value that
       counts as zero. Old features are never decayed.
     - high
     - The top's idle time keeper sends all partitions a time word after each
       1,024 us without a word, so the refresh keeps running.
     - ``time`` run (a quiet gap over 33 ms with ``tick`` set low), stream model
   * - 2
     - A FRAME request and a CLEAR had no order between them. A frame could show a map
       partly zeroed by a later clear, or a clear behind a frame could zero sites that
       the frame had still to read.
     - high
     - FRAME is a marker through all partition queues, and the frame starts when all
       four partitions have reached it. A clear waits until the frame's last read.
     - ``ordering`` run, stream model
   * - 3
     - "Active site" was not defined. Whether a zero site is updated, and what an event
       on the array edge does with the sites outside, were left open, so the RTL and
       the model could differ.
     - low
     - A site is active when it lies inside the 128x128 array, whatever its value.
     - ``ordering`` run
   * - 4
     - A fixed rounding constant repeats the same rounding at every sweep. With a
       half-life code of 15 a refresh each 16,384 us gives ``k`` = 724, so with ``r`` =
       512 a magnitude of 1 stays 1 for ever, and with ``r`` = 0 small values drain
       faster than the true rate.
     - medium
     - The refresh's rounding constant is ``bitreverse10`` of the sweep count. It runs
       through 0 to 1023 over successive sweeps, so the error averages out.
     - ``time`` run (long half-lives over many sweeps)
   * - 5
     - A refresh in a free slot could pass an event still in the queue. A site stamped
       900 is refreshed to 1,010 while an event at 1,000 waits. The event then reads
       an elapsed time of -10, takes 0 and restamps the site 1,000, so the interval
       from 1,000 to 1,010 is decayed twice.
     - high
     - Refreshes are issued in stream order at the partition's issue stage, driven by
       the timestamps of the words in order. Time words travel in the queue with the
       events.
     - pipeline model, ``time`` run (a refresh due behind a stalled event)

Changes in the implementation
=============================

The implementation changed the plan in the places given in the following table.

.. list-table:: Changes to the plan
   :header-rows: 1
   :widths: 4 26 52 18

   * - No.
     - Change
     - Reason
     - Covered by
   * - 1
     - A readout request takes a slot of its own after 64 cycles, not 16.
     - With random interior events the request's bank is the current event's four-site
       bank one time in four, so a 16-cycle threshold (two events) fires on about one
       request in sixteen. During a frame a partition serves about two requests per
       event, and the own slots would cost about 0.25 cycles per event. At 64 cycles the
       threshold fires on one request in 65,536, and the longest response stays inside
       80 cycles.
     - ``workload`` run, ``ordering`` run, pipeline model
   * - 2
     - Refreshes are issued in stream order, not in free slots.
     - Second review case 5, and so that the map is a function of the word stream
       alone. Each refresh now costs one issue of 2 cycles per 16 us of stream time,
       0.125% of the issue cycles, so the sustained rate at real-time stamps is about
       8.01 cycles per event.
     - pipeline model, ``time`` run, ``workload`` run
   * - 3
     - A FRAME is held in the router while a frame is in progress.
     - The partitions and the sequencer keep the state of one frame, and a second
       marker in a partition queue would report a frame that cannot start. The words
       behind the held FRAME wait with it, so events stop until the current frame has
       left the feature port.
     - ``ordering`` run (FRAME behind FRAME), stream model
   * - 4
     - The MBIST data register has an inject field.
     - It inverts the expected bit of one target's March reads, so that a tester and
       the testbench can prove each fail path, the four bank flags of a partition, the
       FIFO flag and the window buffer flag, without a faulty macro.
     - ``mbist`` run (each inject value)
   * - 5
     - ``scan_en`` is timed in shift only, and held at 0 by case analysis in capture.
     - In capture the tester's 16 ns port delay leaves 3.4 ns of the 20 ns period to
       reach every scan flop across a 3.8 mm die. The tester changes ``scan_en``
       between shift cycles, and its buffer tree is timed at the 40 ns shift clock.
     - shift-mode timing at both levels
   * - 6
     - Below six channel units a site takes its two passes on consecutive cycles and
       is written at ``r + 7``.
     - A bank reads only on even cycles, so the units are idle half the time at six
       units. The plan's 16 cycles per event at three units become 8, and the last
       write lands 18 or 19 cycles after acceptance, inside 20. Three units come
       nearest the planned 18,000 cells.
     - ``workload`` run (7.99 cycles per event at three units)
   * - 7
     - A FRAME right behind a finished frame starts only once all four
       ``readout_frame_ready`` have been seen low.
     - The stream model found the frame-done pulse and the ready levels crossing the
       boundary registers in opposite directions: the sequencer saw the old frame's
       ready levels for two cycles and could start the new frame before any partition
       reached its marker.
     - stream model, ``ordering`` run (a burst between two FRAMEs)
   * - 8
     - The idle time keeper counts only while no word waits in the FIFO or the
       router.
     - Counting from the last word taken, it could send an idle time word ahead of a
       word held back by credits, whose stamp would then be older than the stream
       time.
     - ``time`` run for the idle count; no run yet holds a word back for 1,024 us
   * - 9
     - Each lane keeps its own copy of the partition's issue phase flop.
     - At the partition's sign-off at ``57db91a`` the one issue phase flop drove every
       lane's port registers across the logic band and missed setup by 0.258 ns at 22
       endpoints. The copies leave the same reset together and toggle every cycle, and
       an immediate assertion in the partition compares each with the issue unit's
       flop.
     - every bench run (the assertion), partition ``slack`` at sign-off
   * - 10
     - ``readout_data_valid`` and ``readout_credit`` keep a flop each.
     - Synthesis had merged the two equal port registers into one flop driving two
       ports, so that at the top the two ports were one net without parasitics of its
       own in flat timing.
     - ``structure`` and flat timing across the levels
   * - 11
     - The FIFO's read side is reset by ``rst_n`` with the router and flushed by
       ``rrst_n`` at ``clk`` edges.
     - ``rrst_n`` alone cleared the read side between ``clk`` edges while the router,
       reset by ``rst_n`` only, sampled and popped it. The flush comes from the write
       side's reset through a two-flop synchronizer on ``clk``, so that the router sees
       the read side change only at its own edges.
     - ``readout_reset`` run; bounded SymbiYosys run of the read side (not committed)
   * - 12
     - The router registers each partition's stale flag a cycle ahead.
     - The top's worst setup path after routing ran from ``held_word`` through the age
       subtraction into the credit counters (26 cells). The router's port behaviour is
       unchanged, shown equal to the old router by k-induction.
     - every bench run, top ``slack`` at sign-off (``runs/top_signoff_3.rst``)
   * - 13
     - The spine is 400 um wide, with no cells beside the FIFO.
     - On the closure partitions the north partitions' upper ports, which reach 186 um
       above the FIFO's south edge, joined the frame bus and the FIFO's read side in the
       two 70 um channels beside the FIFO. About 220 nets met about 240 tracks in each,
       and global route took some 140 nets round a partition, up to 7 mm long. With
       90 um channels kept free of cells it converges in five passes without a detour.
       The die is 3,919.68 um wide, 2.6% over the plan.
     - floorplan check (spine width), top global route (``runs/top_route_4.rst``)
   * - 14
     - The top's ECO balances ``rclk`` and the feature output gate again on extracted
       wires before its timing rounds.
     - The tree balanced both on estimated wires. Extracted, the ``rclk`` registers came
       0.364 ns after the ``clk`` registers at the slow corner, against a budget of
       0.30 ns, and the feature port registers 0.29 ns before them, which lost 0.013 ns
       of output hold in flat timing. The round takes three balance buffers out of the
       ``rclk`` chain and puts two after the output gate.
     - clock-tree script and flat timing (``runs/top_eco_clock_1.rst``,
       ``runs/top_signoff_3.rst``)
   * - 15
     - The partition's ECO of release 1.1 cuts the bank pin run of lane 3's
       ``A_ADDR[0]`` with a Metal5 jumper.
     - The strict antenna deck counted 238.0 at the bank's input, where 220 may stand.
       The net crossed the 190 um channel on one Metal4 run and met its driver only on
       Metal5, and the bank's own Metal2 adds 46.5 that ``check_antennas`` leaves out.
       The jumper leaves 1.25 um of Metal4 at the pin, and no other wire changes.
     - strict antenna check in ``make signoff`` (``runs/eco1_antenna_1.rst``,
       ``runs/release_1_1.rst``)
   * - 16
     - The top's ECO of release 1.1 puts a tree buffer beside each partition's ``clk``
       pin.
     - The north pins hung 877 and 1,182 um from a leaf buffer, with up to 371 ps of slew
       at the slow corner, and the south pins' balance buffers gave 149 ps, against the
       partition's own sign-off slew of 142.4 ps. With an ``sg13g2_buf_8`` beside each pin
       the slew is 80 to 85 ps, and each pin's arrival stays within 0.09 ns of release
       1.0.
     - clock-tree script (``runs/eco1_clock_pins_1.rst``, ``runs/release_1_1.rst``)
   * - 17
     - The hand-off writes a Liberty view of the partition for each mode and corner.
     - One arc related to the clock pin could not hold both the static bound of
       ``scan_in`` and ``rst_n`` in func and mbist and their clocked checks in shift and
       capture, and ``make handoff-check`` failed on 80 setup checks.
     - ``make handoff-check`` (``runs/handoff_check_2.rst``, ``runs/release_1_1.rst``)

Review of the 111 MHz speed grade
=================================

The section 111 MHz speed grade of the Bracciano-SCE Specification was reviewed
against the requirements and the grade's targets, with its budgets worked again at
9.0 ns. The review gave the five findings in the following table, and the section was
fixed as the table gives.

.. list-table:: Findings on the 111 MHz speed grade
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - No budget or figure covered the register-to-register paths inside either
       level. Each of them loses exactly 1.0 ns at 9.0 ns, because the setup
       uncertainty stays at 0.30 ns and the derates do not depend on the period. A
       path of release 1.1 with a slack S under 1.0 ns fails at 9.0 ns by 1.0 - S,
       and the section gave no worst inner slack of release 1.1, although the bank
       loop and the overlap check in one cycle are known risks.
     - medium
     - Section Inner paths at 9.0 ns states the rule, release 1.1's worst slacks
       (+0.205 ns in the partition, +0.198 ns at the top) and the classes of the first
       measurement, worst -1.984 ns from one merged stamp register driving all four
       lanes. The grade's synthesis keeps a copy of the event stamp and of the offset
       and polarity in each lane, 198 flip-flops more, together with the grade's own
       global placement and route steps.
     - the grade's measurement runs (``runs/grade_111_measure_1.rst``), ``slack`` at
       sign-off of both grade configurations
   * - 2
     - The fast-corner budget for the skew between the levels, 0.50 ns, exceeded the
       target of 0.30 ns, which names no corner. Its reason, a tree balanced at slow
       leaving the top about 0.35 ns early at fast, does not follow from the ratios
       1.96 and 2.23, which give -0.0618 times the view latency, -0.113 ns at the
       measured 1.823 ns and -0.185 ns at the 3.0 ns budget.
     - low
     - The grade budgets 0.30 ns at both corners. Release 1.1's slow skews of -0.170
       to +0.179 ns become about -0.28 to +0.07 ns at fast. ``scripts/clock_tree.tcl``
       takes the fast budget from ``LEVEL_SKEW_FAST``, by default release 1.1's
       0.50 ns. Section Clock trees keeps release 1.1's 0.50 ns and gives the offset
       as 0.0618 times the view latency.
     - clock-tree script with ``LEVEL_SKEW_FAST=0.30`` at both grade levels
   * - 3
     - The IR limits and figures were taken at different powers. The target puts the
       0.5% and 1.1% shares at 1.25 times the grade's workload power, while the section
       compared the IR script with 0.625% and 1.375%. The script's release 1.1 figures
       at 1.25 times, 0.036% and 0.609%, are lower than 1.25 times the sign-off
       figures, 0.052% and 0.643%, so one column was not at the power that it claimed.
     - low
     - Section Power and IR drop at the grade names the tool and the power of each
       figure, compares both at 1.25 times the grade's power with 0.5% and 1.1%, and
       states that the two analyses differ by an amount that it does not explain.
     - ``ir`` at sign-off and the IR script on both grade levels
   * - 4
     - The section said that the grade keeps every target, but did not state the
       strict antenna deck's 220, the hand-off views' 0.05 ns against flat timing, the
       partition's timing views and hand-off constraints rebuilt at the grade, or the
       scan shift, MBIST and TAP simulations on the grade's final netlists. The Modes
       table showed 100 MHz only.
     - low
     - Section Checks at the grade lists each target of the grade with its check, and
       section Modes states that ``func`` and ``mbist`` run at 9.0 ns in the grade.
     - the checks of that section's table
   * - 5
     - The bank read path's 0.98 ns assumed no skew between the macro's clock pin and
       the read data register and no derate on their unshared clock paths. The frame
       bus's 8.7 ns left out the derate on the unshared clock path, the
       clock-to-output and the setup, which leave about 8.7 - 0.6 - 0.5 - 0.1 = 7.5 ns
       for the wire.
     - low
     - Both budgets are written with all their terms. The bank's two clock terms come
       off the 0.98 ns, since no budget limits them, and the frame bus keeps 7.5 ns
       for its wire at the 6.0 ns latency budget.
     - ``slack`` at sign-off of both grade configurations

Three questions of the review showed no fault and are answered in the Bracciano-SCE
Specification, section 111 MHz speed grade: the macros' minimum period and pulse width
at 9.0 ns, the paths from the lockup latches to the retiming flip-flops in ``func``,
and the clock arrival from which the port budgets count.
