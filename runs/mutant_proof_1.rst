=====================================================
Equivalence proof of the issue unit's head mutant
=====================================================

The top's mutant check counts ``!issued`` stuck at 1 in ``quadrant_issue``
(``assign head = held && !issued;``, which becomes ``head = held``) as a survivor,
because its own equivalence proof on the whole design stays undecided. That sign-off
run was not repeated here. ``scripts/mutant_proof/run.sh`` proves the mutant on the
module alone, on the RTL at ``e6893cb``.

Check
-----

The script copies ``rtl/quadrant/quadrant_issue.v`` twice into its output folder
(``build/mutant_proof``), renames the modules, adds a port ``probe_state`` with the
module's 69 state bits to both copies, and rewrites the head line in the mutant copy.
Every edit replaces a whole line that must occur exactly once, or the script stops.
The module instantiates nothing, and the proof's ``hierarchy -check`` would stop on an
unknown module.

``quadrant_issue_miter.sv`` drives both copies from the same inputs, with
``CHANNEL_UNITS`` of 3 as the quadrant has it (the variable ``CHANNEL_UNITS`` sets
another), and ``rst_n`` assumed low in the first cycle and free after it. The fields ``kind`` to ``span`` come from a register that loads
on the original's ``load`` and has no reset, as the decoder's issue register does. Its
loaded values are not restricted, and every other input is free in every cycle. The
miter asserts in every cycle that all 139 output bits and the 69 state bits of the two
copies are equal, and that the original's state meets this invariant:

.. code-block:: text

   issued -> held && item_busy && kind == EVENT && span > 1 && item_last == span - 1

SymbiYosys runs it in prove mode with ``smtbmc yices`` at depth 20 (k-induction,
basecase and induction). The script prints PASS only when sby ends with
``DONE (PASS, rc=0)``, its status file says PASS and both steps report pass. A
time-out, an unknown, a missing file or a failed substitution fails it.

Results
-------

Runs were made on Yosys 0.69 with Yices 2.7.0 and Z3 4.13.3, one solver process each,
on the shared machine. Each row is one call of the script.

.. table:: Runs of run.sh

   ==========================================  =================  ===================================  ======
   Call                                        Mutant line        Result                               Time
   ==========================================  =================  ===================================  ======
   default                                     ``held && 1'b1``   PASS                                 6-9 s
   ``CHANNEL_UNITS=6``                         ``held && 1'b1``   PASS                                 7 s
   ``SOLVER=z3``                               ``held && 1'b1``   PASS                                 149 s
   ``SPOIL=1``                                 ``held && 1'b0``   FAIL, outputs differ at step 4       1 s
   ``NO_INVARIANT=1``                          ``held && 1'b1``   FAIL, induction UNKNOWN              7 s
   ``FREE_INPUTS=1``                           ``held && 1'b1``   FAIL, invariant broken at step 5     1 s
   ``FREE_INPUTS=1 NO_INVARIANT=1``            ``held && 1'b1``   FAIL, outputs differ at step 6       1 s
   ``TIME_LIMIT=2 SOLVER=z3``                  ``held && 1'b1``   FAIL, TIMEOUT                        3 s
   ==========================================  =================  ===================================  ======

The last default run:

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)
   mutant_proof: PASS in 9 s

In the spoiled run a clear word is loaded in step 2. At the issue cycle of step 4 the
original starts the clear and loads the next word, while the mutant's head stays low,
so ``load`` differs. Without the invariant the basecase passes to depth 20, but
induction starts from an unreachable state: a DECAY word is held with ``issued`` set
and ``item_busy`` low, and it waits 20 cycles for the scoreboard to drain before the
mutant raises ``decay_write``. With the invariant the induction passes from depth 4, and ``issued -> item_busy``
alone is enough at depth 20 but not at 12. A script run that points ``SOURCE`` at a copy
with one extra space in the head line stops on the substitution, and one with a missing
source stops before sby.

Note that the mutant is not equivalent at the module's ports for every input sequence.
With ``FREE_INPUTS=1`` the fields follow the inputs in every cycle. The invariant then
breaks in step 5, and without it the counterexample issues an event of span 5 in step 4,
then changes ``kind`` to DECAY while the event still reads its slots. The mutant's head is high there and it raises
``decay_write`` in step 6, and the original does not. The proof therefore holds for the
module together with a register that holds ``kind`` to ``span`` from one load to the
next, which is how the quadrant drives it.

Not proved
----------

- The decoder itself is not in the proof. Its clock-gated register is modelled by an
  enabled register loaded on ``load``, and its value ranges (``span`` of 0, 1, 2 or 4)
  are not used.
- SymbiYosys turns the asynchronous reset into a synchronous one (``async2sync``), so
  a release between clock edges is not covered.
- ``CHANNEL_UNITS`` of 3 (the quadrant's) and 6 were proved. Four and five give the
  same localparams as three and were not run.
- The sign-off's mutant count is unchanged. This proof stands beside it and is not
  called by ``make own-checks`` or ``.ci/run``.
