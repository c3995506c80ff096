Mutant draws
============

The mutant check of the release (the default draw) left four survivors, all
answered in the record Mutants and better tests. That draw is only a sample,
so three more were run with the release's bench, at seeds 23, 7 and 41
(``signoff run signoff/dpda.toml --only mutants --seed N --out
build/signoff/mutants-N``). They passed their bars but left 21 survivors,
and sign-off printed them as follows (seed 23):

.. code-block:: none

   PASS  mutants      2 of 2 items passed, 662 s
   note: survivor 29 (all): rtl/dpda_control.sv:201: u_control.capture_stored inverted in 'end else if (!capture_stored) begin', in the logic of u_control.accept_header
   note: survivor 91 (control): rtl/dpda_solver.sv:238: 'stage[age].row == candidate.column' stuck at 1, in the logic of u_solver.register_hazard
   note: survivor 102 (control): rtl/dpda_control.sv:330: the value after 'capture_slot_valid <= 1'b0;' stuck at 0 in 'end else if (queue_capture) begin', in the logic of u_control.capture_slot_valid

Cause
-----

Each survivor was compared with the RTL port by port over the six bench
entries, in a simulation of sign-off's mutated netlist outside the project.
Two gaps in the bench showed. First, it checked the update length against
the bound only, so a hazard term stuck at 1, which adds 897 stall cycles to
an update of 119,214, passed. Second, no test kept the outbound link full
long enough for the control unit to hold an event or a reply in its slot.
Four control mutants only act then: a CAPTURE_DONE dropped or overwritten
while the engine waits, a PIVOT_ERROR whose column changes while it waits,
and UPDATE or STATUS commands dropped when the reply slot is full.

The other survivors change nothing that the interface rules out. Seven
change a term or a counter state that never decides anything in a state
that a reset leads to. Six act only on values or timings that no input
reaches, such as an infinite operand in the solver or a reset shorter than
16 ns. Lane 1's gate with its test enable inverted acts in scan mode and on
power only. The compute reset synchronizer without its second stage's reset
stores one more capture sample, taken at the last edge before compute_rst_n
falls, and the interface leaves open whether such a sample is stored.

Fix
---

The bench compares every successful update with the built schedule's
119,214 cycles at three lanes, and the ``errors`` entry holds the outbound
link with eleven or more replies in three places: behind an UPDATE with no
capture, behind an UPDATE during an update, across two captures and across
two pivot-error updates. No new bench entry was needed. Two rules were added
to the rules bench, four induction proofs to tests/mutants/, and the six
survivors without a test or proof are listed as weaknesses with their
reasoning in the record Mutants and better tests, which gives every
survivor and its answer. No test showed a fault in the RTL.

Result
------

.. list-table::
   :header-rows: 1

   * - Draw
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - default
     - 90%
     - 90%
     - 95%
     - 95%
   * - seed 23
     - 86.7%
     - 90%
     - 80%
     - 90%
   * - seed 7
     - 90%
     - 90%
     - 90%
     - 95%
   * - seed 41
     - 86.7%
     - 86.7%
     - 80%
     - 90%

The bars are 85% of 30 and 70% of 20. The survivors left after the change
are those answered by a rule, a proof or reasoning, because sign-off runs
only the top-level bench.

``signoff run signoff/dpda.toml --only bench,coverage -j 6 --out
build/signoff/bench-coverage`` passed: the six entries ran for 5.1 s
together (``errors`` 1.45 s, simulating 309 us against 274 us before), within
sign-off's 40 s, and coverage reached 98.6% of lines and 97.7% of branches
(98.5% and 97.4% before). The bench check took 18 s with its build. The
mutant checks took 541 to 872 s each, two side by side.

What went unchecked
-------------------

The changed entries were not run on the netlists. The equivalence checker
gave no answer for the one mutant tried on it (the reciprocal unit's step
counter), and the other proofs are inductions with the open tools on rules
over the unchanged RTL. Six survivors rest on reasoning alone.
