=========================================================
Proofs of the MBIST address and bank read enable mutants
=========================================================

The top's mutant check leaves survivors 5 and 7 undecided. Its own proofs stop at their
CPU limits on a design of this size, also with ``patience = 10``. That sign-off run
was not repeated here. ``scripts/mutant_proof/run.sh`` now also proves the two mutants
on their own modules, selected by ``MUTANT=mbist`` and ``MUTANT=bank``, on the RTL at
``b57b510``. ``MUTANT=issue``, the default, runs the proof of ``runs/mutant_proof_1.rst``
as before.

As in the first proof, the script copies the RTL into its output folder
(``build/mutant_proof_mbist``, ``build/mutant_proof_bank``), renames the modules, adds
probe ports and writes the mutation into one copy. Every edit replaces a whole line, or
a run of whole lines, that must occur exactly once, or the script stops. SymbiYosys
runs each miter in prove mode with ``smtbmc yices`` (k-induction, basecase and
induction in two processes). The script prints PASS only when sby ends with
``DONE (PASS, rc=0)``, its status file says PASS and both steps report pass. A missing
tool or file, a failed substitution, a time-out or an unknown fails it.

MBIST address mutant
--------------------

The mutant inverts ``state[2]`` in ``state != STATE_IDLE`` of the stop condition in
``rtl/top/mbist_controller.v``, in the logic of ``address`` alone. The copy therefore
keeps the stop condition for ``state``, ``done`` and the other registers, and gives
``address`` a view of its own, ``address_stop``, used in the three branches that the
condition chooses between. With the bit inverted the view reads ``state != DONE``, so
in ``DONE`` with ``start`` low the address is cleared in the stop cycle and not one
cycle later, and in ``IDLE`` it is held instead of cleared.

``mbist_controller_miter.sv`` drives both copies from the same inputs, with ``rst_n``
assumed low in the first cycle and every input free after it. Every register has a
reset, so no start state is assumed. From the second cycle on it asserts:

.. table:: MBIST miter assertions

   ==============================  ====================================================
   Assertion                       Holds in every cycle
   ==============================  ====================================================
   ``equal_controls``              every output bit but ``part_bist_addr`` and
                                   ``op_addr`` is equal
   ``equal_addresses_at_access``   all outputs are equal while any of ``part_bist_wen``,
                                   ``part_bist_ren``, ``fifo_write``, ``fifo_read``,
                                   ``buffer_access``, ``op_write``, ``op_read`` is high
   ``equal_state``                 the 43 state bits other than ``address`` and
                                   ``addr_q``, and ``state``, are equal
   ``idle_address``                ``address`` is 0 in ``IDLE``
   ``stop_address``                the addresses differ only in ``STOP``, with the
                                   mutant's at 0
   ``idle_addr_q``                 ``addr_q`` differs only in ``IDLE``, with the mutant's
                                   at 0 and no enable high
   ==============================  ====================================================

The last three are the invariant that the induction needs (``NO_INVARIANT=1`` drops
them). The enables and the addresses reach the event FIFO and the window buffer in the
same cycle, and the partitions register them together, so an access cycle at the
controller's ports is an access cycle at the macros.

The claim holds. The proof passes in 1 s at depth 16, and in 6 s with ``SOLVER=z3``.
The difference itself needs a whole march to reach ``DONE``, about 12,300 cycles,
which no basecase reaches, so it was read from the RTL and not shown by a trace.

Bank read enable mutant
-----------------------

The mutant ties ``A_REN`` of a lane's bank macro to 1 in ``rtl/common/sram_1024x64.v``.
The kit's model of ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` (its functional core,
``SRAM_1P_behavioral_bm_bist``) was read in the PDK and not copied. It selects every pin,
the clock included, from the BIST port while ``A_BIST_EN`` is high. At a clock edge with
``MEN`` and ``WEN`` high it writes the word under the bit mask, and with ``REN`` also high
its output register takes the written word (write-through). With ``MEN`` and ``REN``
high and ``WEN`` low it takes the stored word, and otherwise it holds. ``A_DOUT`` is that
register. In the original, ``A_REN`` is low in write cycles and ``A_DOUT`` holds the
last read. In the mutant it shows the written word from the edge after the write.

The claim that the lane never samples ``A_DOUT`` is wrong at the lane's ports. The bank
wrapper registers ``A_DOUT`` in every cycle, and that register is the lane's output
``read_data``. With ``STRICT=1``, which compares ``read_data`` in every cycle, the proof
fails at step 12 (cycle 6). A read is taken in cycle 3 and a clear write follows in
cycle 4. ``read_data`` shows the read word in cycle 5 in both copies, and in cycle 6 the
mutant's shows the cleared word (0) while the original's still shows the read word.
What holds is narrower, and is what was proved: ``read_data`` is equal in every cycle
in which a read is shown, and nothing in the lane uses it in the others.

``quadrant_lane_miter.sv`` holds an original and a mutant lane, each with its own copy
of the bank wrapper. The macro in both is ``scripts/mutant_proof/bank_macro_model.v``, a
pin model written for this proof. It has the kit model's BIST multiplexer and output
register, as described above, but no array. The word at the accessed address before the
edge comes in on an extra pin, ``A_STORED``, from one free miter input that both copies
share. The proof asserts that all other macro pins of the two copies are equal, so both
copies write the same words to the same addresses and read the same addresses in the
same cycles, and one array serves both. A free word in every cycle admits every content
that an array could hold. The kit's clock gate cell is modelled by
``clock_gate_cell_model.v`` as a latch open while ``CLK`` is low and an AND, as the
kit's cell model has it without its timing.

The miter runs with ``multiclock on``, so the clock gates are real gated clocks. The
clock toggles in every step, the inputs change only with its rising edge, and ``rst_n``
is low in the first cycle. The following inputs are restricted, and every other input
is free in every cycle:

.. table:: Bank miter assumptions

   ==========================  ======================================================
   Input                       Assumption
   ==========================  ======================================================
   ``test_mode``               low, as in the ``func`` and ``mbist`` modes
   ``macro_disable``           low (the quadrant drives it with ``test_mode &&
                               scan_en``)
   ``bist_en``                 changes only after ten cycles without a request
                               (``read_valid`` or ``clear_write``), and no request
                               comes while it is high
   ``stored_word``             free, shared by both copies
   ==========================  ======================================================

From the second cycle on the miter asserts that both copies have equal macro pins
except ``A_REN`` (``equal_pins``), equal ``issue_cycle`` and ``weight_select``
(``equal_controls``), equal lane state (``equal_state``, 535 bits: the tags, the port
registers, the weights, the hold and write data registers, and the decay and product
registers of the three channel units), and equal ``read_data`` in the cycle after the
read data register took a read (``equal_read_data``). A read is taken when the
multiplexed ``MEN`` and ``REN`` are high and ``WEN`` is low. The readout's response
register and the partition's BIST comparator sample ``bank_data`` in that cycle after
their reads, as their RTL gives. That timing was read and is not part of the proof.

The proof passes in 107 to 126 s at depth 10 steps (5 cycles). Induction closes at step 3,
and that last call takes about 2 minutes of the time. Flip-flops without a reset start at
zero in both copies (``zinit -all``), as the mutant check's own proofs start.

Results
-------

Runs were made on Yosys 0.69 with Yices 2.7.0 and Z3 4.13.3 on the shared machine, at
most two solver processes at a time. Each row is one call of the script.

.. table:: Runs of run.sh

   =================================================  ==========================================  ======
   Call                                               Result                                      Time
   =================================================  ==========================================  ======
   ``MUTANT=mbist``                                   PASS                                        1 s
   ``MUTANT=mbist SOLVER=z3``                         PASS                                        6 s
   ``MUTANT=mbist SPOIL=1``                           FAIL, ``stop_address`` at step 9            1 s
   ``MUTANT=mbist SPOIL=1 NO_INVARIANT=1``            FAIL, address at an access, step 10         1 s
   ``MUTANT=mbist NO_INVARIANT=1``                    FAIL, induction UNKNOWN                     1 s
   ``MUTANT=bank``                                    PASS                                        107-126 s
   ``MUTANT=bank SPOIL=1 DEPTH=20``                   FAIL, ``read_data`` at a read, step 10      4 s
   ``MUTANT=bank STRICT=1 DEPTH=20``                  FAIL, ``read_data`` after a write, step 12  4 s
   ``MUTANT=bank FREE_BIST=1 DEPTH=24``               FAIL, lane state at step 12                 6 s
   ``MUTANT=bank FREE_TEST_MODE=1 DEPTH=16``          FAIL, lane state at step 14                 430 s
   ``MUTANT=bank FREE_TEST_MODE=1 DEPTH=14``          FAIL, induction UNKNOWN                     442 s
   ``MUTANT=bank TIME_LIMIT=20``                      FAIL, TIMEOUT                               22 s
   default (issue)                                    PASS                                        8 s
   ``SPOIL=1`` (issue)                                FAIL, outputs differ at step 4              1 s
   =================================================  ==========================================  ======

The default bank run:

.. code-block:: text

   mutant_proof: mutant line: .A_REN       (1'b1),
   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)
   mutant_proof: PASS in 126 s

The spoiled MBIST mutant inverts ``start_sync`` in the address's view of the stop
condition, so the address is held while the march runs. Its first write is at address
0 in both copies, and at the second access in step 10 the original's ``op_addr`` and
``part_bist_addr`` are 1 and the mutant's 0. The spoiled bank mutant ties ``A_REN`` to
0, so no functional read reaches ``A_DOUT``, and ``read_data`` differs in the cycle in
which the first read is shown.

With ``FREE_BIST=1`` the BIST enable rises while a functional read is in flight. The
macro takes a BIST write in that read's cycle, the lane's decay registers take
``read_data`` as if the read had been made, and the mutant's holds the write-through
word of a clear write before it. With ``FREE_TEST_MODE=1`` a read and a clear write
are followed by ``test_mode`` high in the cycle after the write-through word reaches
``read_data``. The forced clock gate clocks the decay registers with no read due, and
they take different words in the two copies at step 14 (cycle 7). The basecase is
slow there, at minutes a step, and at depth 14 it stops one step short.

An earlier form of the miter, without the mode assumptions and the state probe, was
run with ``abc pdr``. It found counterexamples in 30 to 40 s, the second of them the
``FREE_BIST`` case, but with the assumptions it stayed undecided for 15 minutes, so the
proof uses k-induction on the probed state.

The script also stops before sby on a missing source (``SOURCE`` pointing to no file),
on a source whose mutated line has one space more or its terms swapped, on an unknown
``MUTANT``, and when ``sby`` is not on the path.

Not proved
----------

- Neither proof changes the sign-off's mutant count. Both stand beside it and are not
  called by ``make own-checks`` or ``.ci/run``.
- The MBIST proof shows the harmless change on the controller's ports. That every macro
  ignores its address while all its enables are low is taken from the kit's model, and
  the partition's and buffer's BIST registers were not in the proof.
- The bank proof covers one lane with ``CHANNEL_UNITS`` of 3, the quadrant's, in the
  ``func`` and ``mbist`` modes. With ``test_mode`` high, as in scan capture, the
  mutant changes the lane's registers. The rule on the BIST enable is an assumption
  about the MBIST controller and the issue unit, which were not in the proof.
- The macro model leaves out the array, the timing shell of the kit's model
  (``specify``, notifier, ``A_DLY``) and unknown values. Its output register and that of
  the wrapper start at zero in both copies, where the kit's start unknown, and the
  model is clocked on ``A_CLK`` alone, which the wrapper ties to ``A_BIST_CLK``.
- Only a start of zeros is covered for the lane's registers without reset. An equal
  random start was not run.
- SymbiYosys turns the MBIST controller's asynchronous reset into a synchronous one
  (``async2sync``). The bank proof's ``multiclock on`` keeps it asynchronous.
- The timing of the readout and BIST comparator against the read data register was
  read from their RTL and not proved.
