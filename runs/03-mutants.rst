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

Further draws
-------------

Sign-off draws its mutants from a seed, so the default draw tests only a
sample of the bench's gaps. Three further draws were run with the bench of
the release, each with its own seed and folder:

.. code-block:: none

   signoff run signoff/dpda.toml --only mutants --seed 23 -j 3 --out build/signoff/mutants-23
   signoff run signoff/dpda.toml --only mutants --seed 7 -j 3 --out build/signoff/mutants-7
   signoff run signoff/dpda.toml --only mutants --seed 41 -j 4 --out build/signoff/mutants-41

They left 21 survivors. Each has a directed test in the top-level bench, a
rule in the rules bench, a proof, or is listed below as a weakness with its
reasoning. The default draw's four survivors stay answered as above: two by
rules, one by the induction on ``pivot_error`` and one, the register hazard
term at ``rtl/dpda_solver.sv:79``, by reasoning alone.

After the tests were in, all four draws were run again, each with its own
folder (``--out build/signoff/mutants-default-after``, ``mutants-23-after``,
``mutants-7-after`` and ``mutants-41-after``, ``-j 2`` or ``-j 3``).

.. list-table:: Scores
   :header-rows: 1

   * - Draw
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - default
     - 90% (27 of 30)
     - 90% (27 of 30)
     - 95% (19 of 20)
     - 95% (19 of 20)
   * - seed 23
     - 86.7% (26 of 30)
     - 90% (27 of 30)
     - 80% (16 of 20)
     - 90% (18 of 20)
   * - seed 7
     - 90% (27 of 30)
     - 90% (27 of 30)
     - 90% (18 of 20)
     - 95% (19 of 20)
   * - seed 41
     - 86.7% (26 of 30)
     - 86.7% (26 of 30)
     - 80% (16 of 20)
     - 90% (18 of 20)

Sign-off runs only the top-level bench, so a survivor answered by a rule, a
proof or reasoning still counts as a survivor in its figures.

.. list-table:: Survivors of the further draws
   :header-rows: 1

   * - Draw, number
     - Mutant
     - Answer
   * - 23, 10
     - ``rtl/dpda_reset_sync.sv:12``, the compute synchronizer's second stage
       never reset, so the domain enters reset one edge after the pin falls
     - rule: a reset synchronizer asserts its reset as soon as its pin falls
   * - 23, 23
     - ``rtl/dpda_clock_gate.sv:9``, the test enable inverted at lane 1's
       gate cell, which then stays open in functional mode
     - rule: a gated clock rises only while the gate's enable or test enable
       is latched high
   * - 23, 28
     - ``rtl/dpda_fp_mul.sv:24``, ``b_inf`` of the solver's multiplier 2
       compares the mantissa with 4
     - weakness, by reasoning
   * - 23, 29
     - ``rtl/dpda_control.sv:201``, ``capture_stored`` inverted in the
       decoder's accept of UPDATE
     - bench ``errors``: UPDATE with no capture behind held replies (caught)
   * - 23, 91
     - ``rtl/dpda_solver.sv:238``, the register hazard of FORWARD and BACK
       stuck at 1 for any row, 897 stall cycles an update
     - bench: every successful update takes exactly the built schedule's
       119,214 cycles (caught in ``random``)
   * - 23, 98
     - ``rtl/dpda_correlator.sv:240``, SETUP no longer clears
       ``stream_addr``
     - proof: stream address rule
   * - 23, 102
     - ``rtl/dpda_control.sv:330``, ``capture_slot_valid`` held for one
       cycle only
     - bench ``errors``: two captures behind the held link (caught)
   * - 23, 107
     - ``rtl/dpda_solver.sv:211``, the late read term of the memory hazard
       lost
     - proof: solver hazard rules
   * - 7, 1
     - ``rtl/dpda_fp_add.sv:52``, ``s1_nan`` of the reciprocal unit's adder
       stuck at 0
     - weakness, by reasoning
   * - 7, 11
     - ``rtl/dpda.sv:332``, bit 5 of head and tail copy 0's address set at
       every access
     - weakness, by reasoning
   * - 7, 16
     - ``rtl/dpda_fp_recip.sv:61``, the step counter of the reciprocal unit
       runs on to 29
     - proof: step counter rule
   * - 7, 97
     - ``rtl/dpda_control.sv:301``, ``!capture_slot_valid`` stuck at 1 in
       ``queue_capture``
     - bench ``errors``: two captures behind the held link (caught)
   * - 7, 99
     - ``rtl/dpda_correlator.sv:240``, ``stream_addr`` cleared in IDLE and
       held in SETUP
     - proof: stream address rule
   * - 41, 4
     - ``rtl/dpda_basis.sv:154``, bit 1 of ``copy_branch`` cleared where the
       copy starts
     - proof: head and tail copy rule
   * - 41, 11
     - ``rtl/dpda_fp_mul.sv:23``, ``a_inf`` of the solver's multiplier 1
       matches exponent 247
     - weakness, by reasoning
   * - 41, 18
     - ``rtl/dpda_reset_sync.sv:22``, the framing's fabric reset stuck at 0,
       where it clears ``ready`` and closes the FIFO side
     - weakness, by reasoning
   * - 41, 28
     - ``rtl/dpda_solver.sv:212``, bit 0 of the write bank at age 6 inverted
       in the late read term
     - proof: solver hazard rules
   * - 41, 91
     - ``rtl/dpda_solver.sv:194``, the early read term of the memory hazard
       lost
     - proof: solver hazard rules
   * - 41, 92
     - ``rtl/dpda_control.sv:197``, the UPDATE match inverted in the
       decoder's accept, which then takes other commands while their reply
       waits and UPDATE only when the reply slot is free
     - bench ``errors``: two captures behind the held link, which get an
       extra BUSY (caught)
   * - 41, 100
     - ``rtl/dpda_link.sv:99``, ``compute_low_seen`` never cleared
     - weakness, by reasoning
   * - 41, 106
     - ``rtl/dpda_control.sv:421``, ``update_slot_pivot`` follows the result
       in every cycle
     - bench ``errors``: pivot errors behind the held link (caught)

Bench tests
~~~~~~~~~~~

All new tests judge the ports only and join the existing entries, so the
bench keeps its six runs. The outbound link is held with no credit, which
fills the port word, the FIFO's eight words and its output word and stalls
the control unit's engine at the eleventh reply. Events then wait in their
slots, and a command that needs a reply waits at the full reply slot.

* The update length is compared with the built schedule's 119,214 cycles at
  three lanes, which no data changes, in every successful update, beside the
  bound. A stall that costs only time showed nowhere else.
* ``errors`` sends UPDATE with no capture stored behind 15 held STATUS
  commands, and again during the full-scale update. Each must get its
  NO_CAPTURE or BUSY after the STATUS replies.
* ``errors`` completes two captures behind 11 held replies, so the second
  ends while the first CAPTURE_DONE is unsent. Both must come, with their
  flags.
* ``errors`` keeps the late pivot's PIVOT_ERROR unsent behind 11 held
  replies while the zero pivot case is captured and solved. Both PIVOT_ERROR
  packets must come in update order with their own columns, and CAPTURE_DONE
  may come anywhere among them.

Each was seen to fail on the mutant that it targets, in the mutant check
after the change:

.. code-block:: none

   CHECK FAIL 8703.000 ns [none]: no reply for UPDATE with no capture behind held replies
   CHECK FAIL 92505.130 ns [pa_second]: update took 120111 cycles, the built schedule takes 119214
   CHECK FAIL 7005.440 ns [full_scale]: timed out waiting for first CAPTURE_DONE behind the held link
   CHECK FAIL 7008.400 ns [full_scale]: timed out waiting for second CAPTURE_DONE behind the held link
   CHECK FAIL 4131.000 ns [full_scale]: captures behind the held link: unexpected reply 8100040100000000
   CHECK FAIL 308999.000 ns [zero_pivot]: PIVOT_ERROR at column 0, expected 5

The lines are those of mutants 29, 91 and 102 of seed 23, 97 of seed 7, and
92 and 106 of seed 41, each from the first entry that caught it (``errors``,
except ``random`` for 91).

Rules
~~~~~

Two rules were added to tests/rules/dpda_rules.sv. The gate rule now also
latches the gate's enable and test enable while the clock is low, as the cell
does, and fails a gated clock that rises with both low. The reset rule fails
a synchronizer whose reset is not asserted 1 ps after its pin falls, the
plan's asynchronous assertion (Clocks, resets and modes). Each mutant was
applied as its patch to a copy of the RTL (tests/mutants/
reset_sync_second_stage.patch and lane_test_enable_inverted.patch), and the
rules fire in both simulators:

.. code-block:: none

   RULE FAIL dpda_tb.dut.u_compute_reset_sync.reset_sync_rules: reset not asserted at 2.378 ns with the pin low
   RULE FAIL dpda_tb.dut.u_correlator.lanes[1].gate.clock_gate_rules: gated clock rose at 19.010 ns with enable and test enable low

The reset rule fires in ``resets``, at the power-on reset and at every compute
reset. In ``workload`` the mutant's second stage is still low when the
power-on reset falls, so the entry passes. On the unchanged RTL all six
entries pass with the rules bound in both simulators (``make rules`` and
tools/rules_sim.sh).

At the ports the synchronizer mutant only stores one more capture sample.
With both streams valid in every cycle and a compute reset cut into a
capture, the RTL stores the samples taken up to two edges before the first
edge after the fall, and the mutant also the one taken at the last edge
before the fall. No sample taken after the fall is stored in either case,
so both meet the interface, which leaves open the samples taken just before
a reset. This was seen in a simulation outside the project, with the fall
swept over eight points of a compute cycle.

Proofs
~~~~~~

The equivalence checker gave no answer for the reciprocal unit
(``tools/mutant_proof.sh tests/mutants/recip_last_step.patch dpda_fp_recip
DIR``, exit 2 after 1,200 s, with two threads). The proofs were therefore
made as the pivot flag's was, by induction over the unchanged RTL with the
open tools, from the project's root. Each rule shows that the mutated
expression gives the RTL's value in every state that a reset leads to, for
every input of the module. The floating-point units are cut out of the
solver and the lanes and clock gates out of the correlator, which only
frees values that the rules do not depend on.

.. list-table::
   :header-rows: 1

   * - Command, ``sby -f -d DIR``
     - Rule
     - Answers
     - Verdict
   * - tests/mutants/stream_address_invariant.sby
     - ``stream_addr`` is zero in every state but READ
     - 23:98, 7:99
     - PASS, k-induction, depth 4, under 1 s
   * - tests/mutants/solver_hazard_invariant.sby
     - the early and late read terms, and the late term with the age-6 bank
       bit inverted, never decide an issue: whenever one holds, the
       candidate also waits for a register, its pivot or is not valid (or,
       for the inverted bank, the RTL stalls anyway)
     - 23:107, 41:28, 41:91
     - PASS, k-induction, depth 48, 90 s
   * - tests/mutants/basis_copy_invariant.sby
     - ``copy_branch`` is zero wherever the copy starts
     - 41:4
     - PASS, k-induction, depth 4, under 1 s
   * - tests/mutants/recip_step_invariant.sby
     - a counter that runs on to 29, as the mutant's, decodes steps 1, 9,
       13, 21 and 25 in the same cycles as the unit's own
     - 7:16
     - PASS, k-induction, depth 8, under 1 s

The solver rule needs four strengthening facts, which it proves too: an idle
solver has an empty pipeline, the row and column counters stay ordered in
the update and scaling sweeps, a column in progress does not hold a ready
pivot, and a ready pivot has no capture in flight and an idle reciprocal
unit. On copies of the RTL in which the basis generator no longer clears
``copy_branch`` at start, the correlator no longer clears ``stream_addr`` at
the end of READ, or the solver issues without its pivot wait, the same
commands end without a pass (FAIL, UNKNOWN and FAIL).

Weaknesses
~~~~~~~~~~

Six survivors have neither a test nor a proof. Each changes the design only
where no input that the interface allows can reach it, as reasoned below.

* 23:28 and 41:11. Multiplier 2's pin b and multiplier 1's pin a never carry
  an infinite or NaN value, nor exactly 2^120. They carry 1.0, reciprocals
  of pivots that passed the test, pivot column values, L, y and c, all of
  them far inside the FP32 range, because the matrix comes from 48-bit
  integers and LAMBDA reaches only the real part of the diagonal, which goes
  to the pivot test and the accumulator and never to these pins.
* 7:1. The reciprocal unit's adder meets a NaN or an infinity only for an
  infinite or NaN divisor. Such a pivot fails the test, which the solver
  applies before it uses the reciprocal, and the next update restarts the
  unit.
* 7:11. The address bit is set at every access of copy 0, by the basis
  generator, the fill unit and READ alike, so the 28 words move to addresses
  32 to 59. Only a READ beyond the table can tell, and the interface leaves
  those words unspecified.
* 41:18. For the first fabric edge of a fabric reset the framing may still
  push a word accepted before the reset into the inbound FIFO, or take one
  from the outbound FIFO. The ports are closed at once as before. The
  compute side sees the pin through its own synchronizer no later than the
  pushed word's pointer, so it never reads the word, and both FIFOs are
  cleared before the link reopens.
* 41:100. The fabric side may raise its ready flag without having seen the
  compute flag low since it last opened. Every reset of 16 ns or more drops
  the compute flag well before the fabric side reopens, so only a reset
  shorter than the interface's minimum could show it.

What was not checked
~~~~~~~~~~~~~~~~~~~~

* The new bench tests ran on the RTL only. The gate-level runs of the
  changed entries were not made.
* The held-link tests rely on the outbound path holding eleven words. A
  change of the FIFO depth leaves them passing without reaching their
  mutants, and the exact update length must be restated with any change of
  the schedule.
* The equivalence checker was tried on the reciprocal unit alone. The other
  proofs rest on the rules and on reading the mutated expressions, and the
  patches in tests/mutants/ restate the mutants by hand.
