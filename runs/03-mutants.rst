Mutants and better tests
========================

The first mutant run (``signoff run signoff/dpda.toml --only
coverage,mutants``, commit d9e134b) caught 25 of 30 mutants over all modules
against a bar of 26, and 18 of 20 in control logic. Coverage passed at 98.4%
of lines and 97.3% of branches.

Three survivors showed holes in the bench:

* ``rtl/dpda_control.sv:326``, bit 2 of the CAPTURE_DONE flags inverted. No
  test read the flags of event packets. The bench now checks them in every
  CAPTURE_DONE, UPDATE_DONE and PIVOT_ERROR, as the interface states them.
* ``rtl/dpda_capture.sv:82``, bit 5 of the predistorter skip count stuck at
  0. Every case skipped fewer than 32 samples.
* ``rtl/dpda_basis.sv:63``, bit 4 of a partial product of Q^2 stuck at 1.
  No case put enough samples on the rounding boundary of g.

The generated case ``rounding_ties`` answers the last two. It skips 723
feedback and 346 predistorter words, and every odd feedback sample sits on
or near a tie of g or of a branch product (58 exactly on the g tie, 90, 98
and 84 exactly on the branch ties). It runs as bench run
``+test=rounding +seed=4``. With these tests the same draw caught 27 of 30
and 19 of 20 in control.

.. list-table:: Survivors left
   :header-rows: 1

   * - Mutant
     - Why no test at the ports shows it
     - Answer
   * - ``rtl/dpda_solver.sv:306``, ``pivot_error`` held at 0 while running
     - It only changes the held value of ``pivot_error`` during a solve, which
       is always 0 then, because start clears it and a set ends the solve.
       A probe counted no such cycle over three bench runs.
     - No rule can see it, because no register differs in any state reached
       from reset. The equivalence checker gave no answer, and an induction
       with the open tools proves it changes nothing.
   * - ``rtl/dpda_solver.sv:79``, one term of the register hazard
     - The term fires five times an update, each time together with another
       term that stalls the same issue. The issue order does not depend on
       the data, so one update covers every input.
     - No rule can see it, for the same reason. The term is the BACK case of
       the accumulator check at age 5. The equivalence proof gave no answer.
   * - ``rtl/dpda_clock_gate.sv:9``, lane 1's gated clock inverted
     - In a zero-delay simulation the lane runs half a cycle early on the same
       sequence, and its sums are stable when unloaded (no change at the next
       edge over 331 unloads). Only timing shows it.
     - Caught by the gated-clock rule. The equivalence checker found a
       difference at the correlator's outputs with the module's inputs free.
   * - ``rtl/dpda_correlator.sv:240`` (control draw, line 236 before the
       stream selects were registered at setup), SETUP match stuck at 1
     - The lag register takes its table value a cycle early, only when the
       lane has no valid sample. No valid sample of about 677,000 was taken
       with a different lag.
     - Caught by the pass-setting rule. The equivalence proof gave no answer.

The probes behind these answers ran the unchanged bench with monitors added
and are not part of the project. The gate-level runs of the new bench run
were not made.

Internal rules
--------------

Two of the four survivors leave a mark inside the design that a rule can
see, although no port shows it. The top-level bench cannot carry such a
rule. Sign-off's design check fails a bench that names a signal inside
``dut`` or binds into the design, and the mutants run on a flattened copy of
the RTL in which the internal names are gone. The rules therefore stand in
tests/rules/dpda_rules.sv, which binds a checker into every instance of its
module, and run over the six bench entries on their own. tests/rules/run.sh
runs them in Verilator, and tools/rules_sim.sh in the four-state simulator.
A broken rule prints ``RULE FAIL`` with the instance and raises ``$error``,
which fails the entry in both simulators.

.. list-table:: Rules
   :header-rows: 1

   * - Rule
     - Bound into
     - Basis
     - Catches
   * - A gated clock rises only while its own clock is high, so every gated
       register takes the rising edge of ``compute_clk``
     - ``dpda_clock_gate``, the three lane gates
     - the plan, Clocks, resets and modes (one gating level of the kit's ICG
       on the compute clock)
     - lane 1's gate clock pin inverted
   * - The lane lags, lane slots and stream selects change only when the
       pass table is read at pass setup, or under reset
     - ``dpda_correlator``
     - the plan, Pass schedule (a per-pass table gives each lane its B select
       and lag)
     - the SETUP match stuck at 1 for ``lane_lag``

Each mutant was applied as its patch in tests/mutants/ to a copy of the
project outside the work tree, and the workload entry was run on the copy
with the rules bound. Both rules fire in both simulators:

.. code-block:: text

   RULE FAIL dpda_tb.dut.u_correlator.lanes[1].gate.clock_gate_rules: gated clock rose at 0.880 ns with its clock at 0
   RULE FAIL dpda_tb.dut.u_correlator.correlator_rules: lane settings changed at 19.750 ns outside pass setup and reset

The first fires at every cycle while lane 1's gate is open, reset included.
The second fires in the first cycle after reset, when the mutant loads the
lags of pass 0 in IDLE, and again after the last pass of every update. On
the unchanged RTL all six entries pass with the rules bound, in both
simulators.

The two solver mutants change no register in any state that a reset leads
to, so no rule on the design's state can tell them from the RTL. With
either patch applied, all six entries pass with the rules bound, and the
update takes the same 119,214 cycles. A rule on the hazard term itself would
test the mutant and not the design, and none was written.

Proofs
------

tools/mutant_proof.sh applies a patch to a copy of the RTL, writes the
reference of the unchanged module, builds the mutated module by synthesis,
and asks the equivalence checker whether their outputs agree in every cycle
after a common reset (mode ``reset``, registers free, x of the reference
free). Each proof ran on the module that holds the mutant, with every input
of that module free, which is a stronger claim than one at the top. Each had
1,800 s and three threads. ``DIR`` is a work folder under build/.

.. list-table:: Proofs by the equivalence checker
   :header-rows: 1

   * - Command
     - Verdict
   * - ``tools/mutant_proof.sh tests/mutants/solver_pivot_error.patch
       dpda_solver DIR``
     - no answer (exit 2) after 1,679 s. No relation between the registers
       was found. The one point that differs is the data input of
       ``pivot_error``.
   * - ``tools/mutant_proof.sh tests/mutants/solver_back_hazard.patch
       dpda_solver DIR``
     - no answer (exit 2) after 1,655 s, with 36 points that differ once
       registers are paired by name, the first at the data input of
       ``mat_ce[0]``.
   * - ``tools/mutant_proof.sh tests/mutants/lane_clock_inverted.patch
       dpda_correlator DIR LANES=3``
     - not equivalent (exit 1): ``corr_wdata[12]`` differs after 4,343
       frames. The inputs of the module are free in every frame, and the
       checker gave only part of the witness, so it was not established
       whether the design's own inputs to the correlator, which all come
       from registers on ``compute_clk``, can produce it.
   * - ``tools/mutant_proof.sh tests/mutants/correlator_lag_every_state.patch
       dpda_correlator DIR LANES=3``
     - no answer (exit 2) after 1,650 s, with nine points that differ, all
       at the data inputs of ``lane_lag``.

No answer is not a pass, so none of the four is proved equivalent by the
checker. The checker notes that the solver proofs might close with
``unset_registers: chosen_after_reset``, which lets registers that no reset
sets start from any value after the reset. That weaker claim was not tried.
A first try at the level of the whole design was dropped, because the same
job on an unchanged copy of the RTL also stops in the first frame, on bit 38
of a stream memory's write data, where the reference holds an x.

Because the checker gave no answer on the pivot flag, its proof was made
with the open tools instead, as an induction over the unchanged solver.
tests/mutants/pivot_error_invariant.sv binds the rule that ``pivot_error``
is never set while the solver is in a phase other than IDLE and DRAIN, and
``sby -f -d DIR tests/mutants/pivot_error_invariant.sby``, run from the
project's root, proves it for every input after a reset (k-induction, passed
in 4 s). The mutant only changes the value that ``pivot_error`` holds in
those phases when no pivot fails, which the rule makes 0, the value that the
mutant forces. The mutant therefore changes no register and no output. On a
copy of the RTL in which a start no longer clears ``pivot_error``, the same
command ends UNKNOWN, with the induction step failing at the rule.

Run of the function checks
--------------------------

``signoff run signoff/dpda.toml --only lock,design,bench,coverage,mutants -j
6`` on the RTL and bench of commit 63ac614 took 443 s, with the checks side
by side (mutants 439 s, coverage 94 s, bench 88 s, design 51 s). The figures
are those of the whole sign-off run on 383bfd0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Result
   * - Mutants caught
     - 85% of 30
     - 90% (27 of 30)
   * - Control mutants caught
     - 70% of 20
     - 95% (19 of 20, one more proved equivalent and redrawn)
   * - Lines covered
     - 90%
     - 98.5%
   * - Branches covered
     - 90%
     - 97.4%

Sign-off still lists the same four survivors (numbers 4, 18, 27 and 104 of
its draw). Its mutants run only the top-level bench, so the rules and the
proofs above do not change its figures.

What was not checked
--------------------

* The rules run on the RTL alone. Netlists have no instance of the modules
  that they bind into.
* The solver's hazard mutant has neither a proof nor a rule, and the lag
  mutant has a rule but no proof. A property check with the open tools
  (PDR) that the solver's hazard equals itself without the term gave no
  answer in 1,200 s, and is not part of the project. The difference that the checker found for
  the lane gate was not traced back to inputs that the design can give.
