==================================================================
RTL mends: decay after rst_n, feature port rate and TDO's enable
==================================================================

Three faults were seen at the ports of the design laid out in releases 1.1 and 1.3,
and all three are mended in one RTL change, which release 1.5 lays out again
(``runs/release_1_5.rst``). This record gives each fault's cause, its mend and the
testbench runs that show it before and after.

Decay after ``rst_n``
---------------------

``rst_n`` reset the issue unit's sweep pointer, sweep count and due time, while the
banks kept their contents. The first stamp after the reset set ``due = t + 16`` with
the pointer at block 0, so a block at or after the pointer when ``rst_n`` fell waited
16,384 + 16p us plus the stream time that the reset spanned. At block 1023 that was
already 32,784 us, the signed 16-bit age read negative, the lane took it as 0, and the
site kept its value while its stamp moved on.

The first stamp after ``rst_n`` now issues alone and starts a catch-up sweep ahead of
the next stamped word, which refreshes every block once to that stamp's time and then
sets ``due = t + 16`` with the pointer at 0 (``a0a3357``). A CLEAR between the reset
and the first stamp skips the catch-up, since every site is then zero. The catch-up's
1,024 refreshes are not counted against the 1,024-refresh limit ahead of one word. The
interface states the stream time rule across ``rst_n`` (section Refresh).

Feature port rate
-----------------

The window sequencer asked a new partition only when every response of the last one
had arrived, and wrote the buffer in arrival order. Only one partition's 4 requests
were in flight, and each group of four waited out a round trip of about 10 cycles.
Both halves of a row are now requested side by side, each response is written to its
own site's buffer entry, the drain starts once the buffer holds 256 words, and from
then on one request goes out every two cycles at most (``d62f2b1``, with the fix of
its request arbitration before landing). A west half waits for its north partition's
last response before it turns to the south one.

TDO enable
----------

The TAP's ``tdo`` register loaded 0 outside Shift-IR and Shift-DR, and nothing marked
those states at a port. The new output ``tdo_en`` is a register on the falling edge of
``tck``, high in the two shift states (``a0a3357``).

Testbench runs
--------------

The runs that show each mend are given in the following table. The runs before the
mend used the RTL of ``a0a3357^`` in a scratch folder. The frame figures come from the
bench's ``frame_rate`` run and from a monitor bound into the sequencer in a scratch
build (not committed).

.. table:: Testbench runs before and after the mends

   ===============  ===============================================  ===============================================
   Run              Before                                           After
   ===============  ===============================================  ===============================================
   ``reset_decay``  FAIL, site (63, 63) channel 0 reads 100          PASS, 0, and the whole frame equals the model
   ``frame_rate``   FAIL, 42,486 cycles first to last word, 4,095    PASS, 32,766 cycles, every word two cycles
                    gaps of 3 to 10 cycles                           after the one before
   ``tdo_enable``   FAIL, the bench does not elaborate without       PASS, 16 states and 32 transitions, cleared by
                    ``tdo_en``; with the pin left open it reads 0    ``trst_n`` in both shift states
                    in Shift-DR
   ``half_turn``    FAIL with the west half's count of outstanding   PASS, the turn from row 63 to 64 waits 72
                    requests taking ``response_valid[2]``            cycles for the NW responses
                    inverted (site (61, 63) shows an SW word)
   ===============  ===============================================  ===============================================

An idle frame's first word leaves 331 cycles after the sequencer starts the frame,
once the buffer is full. The frames of the ``workload`` and ``backpressure`` runs,
with events and a stalling receiver, took 39,087 and 41,492 cycles from the first word
to the last.

The sign-off's mutant check on the top, with all twelve runs, caught 26 of the 30
mutants drawn over all modules at ``bace802`` (``signoff run signoff/sparse_conv.toml
--only lock,design,bench,coverage,mutants``), and passed. Before ``half_turn`` it
caught 25, with the inverted ``response_valid[2]`` among the survivors, which the
``half_turn`` run was written for. The ``reset`` case was generated again with the
model's catch-up sweep, and the other cases are unchanged.
