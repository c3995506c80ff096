Eight-lane derivative: bench
============================

The derivative ``dpda8`` runs release 1.2's bench, which is release 1.0's
bench with both ECO patches. That bench held four figures fitted to three
lanes: 53 passes, the pass with an idle lane (13), a pass of 2,070 cycles,
and the times at which two requests go out. At eight lanes the errors run's
CAPTURE "late in the update", sent 2,150 + 53 x 2,070 + 400 = 112,260 cycles
after UPDATE, came after the update had ended (51,403 cycles) and was
accepted:

.. code-block:: none

   FAIL  bench        15 of 16 items passed, 35 s
         fail run/test=errors,seed=2: BENCH FAIL
   CHECK FAIL 89523.000 ns [full_scale]: case 3: CAPTURE late in the update: expected status event 04, got 8100000900000000

The resets run passed, but its compute reset, meant for the pass with an
idle lane, fell in pass 13, where all eight lanes have a job. A monitor bound
into the correlator outside the project showed the lane enables as
``11111111`` when the reset rose.

What the bench derives
----------------------

The pass count and the pass with an idle lane now come from the lane count
(``dpda_params::LANES``) and the pass schedule of the plan. Group a holds
40 - a jobs, a pass takes up to LANES consecutive jobs of one group, and a
group whose jobs do not fill its last pass leaves lanes idle there. The bench
takes the first such pass.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Passes
     - Passes with idle lanes (jobs)
     - Reset pass
     - Compute reset, cycles after UPDATE
     - Late CAPTURE, cycles after UPDATE
   * - 3
     - 53
     - 13 (1), 39 (2), 52 (1)
     - 13
     - 30,095
     - 112,260
   * - 8
     - 20
     - 9 (7), 14 (6), 19 (5)
     - 9
     - 21,815
     - 43,950

The times keep their form, 2,150 + pass x 2,070 + 2,070 / 2 for the reset
and 2,150 + passes x 2,070 + 400 for the late CAPTURE, with the plan's
estimate of 2,150 cycles of basis and 2,070 a pass. The pass length does not
depend on the lane count in the plan, so it stays. At three lanes every
value and stimulus time is the one before.

Checks added
------------

Nothing at the ports shows which pass runs, so both checks bound the passes
from the length of an update measured at the ports (the UPDATE_DONE cycle
field) and from the shortest phases that the plan allows, one access a
cycle: 2,048 cycles of basis, 2,041 a pass (the B stream over the window),
and 560 of fill plus 6,976 of solver issue after the last pass. Every
successful update at one lane count takes the same number of cycles, so the
update measured earlier in the run gives the length. The delay from a
command's last word on the link to the compute domain taking it is bounded
by the 20 ns (27 cycles) in which the interface arms a capture.

* errors: the late CAPTURE must go out after the last pass can have ended
  and before the update ends, besides its BUSY reply.
* resets: the chosen pass must have fewer jobs than lanes, and the compute
  reset must fall inside it. Pass k starts by cycle T - 7,536 - (passes - k) x
  2,041 of an update of T cycles and ends no earlier than 2,048 + (k + 1) x
  2,041.

.. code-block:: none

   3 lanes: compute reset at update cycle 30095, in pass 13 of 53 with 1 of 3 lanes busy, which covers at least cycles 30038 to 30622
   3 lanes: case 3: late CAPTURE sent at update cycle 112260 of 119214, after the 53 passes end by cycle 111678
   8 lanes: compute reset at update cycle 21815, in pass 9 of 20 with 7 of 8 lanes busy, which covers at least cycles 21416 to 22458
   8 lanes: case 3: late CAPTURE sent at update cycle 43950 of 51403, after the 20 passes end by cycle 43867

Both checks were seen to fail. With the three-lane figures put back at eight
lanes, resets fails on "pass 13 of 53 leaves no lane idle at 8 lanes" and
errors on "late CAPTURE sent at update cycle 112260, not between the last
pass (ends by cycle 43867) and the end (51403)". With the reset moved one
pass later, into a full pass, resets fails on "compute reset at update cycle
23885 is not inside pass 9". The correlator monitor confirmed the passing
cases: the reset rose in pass 13 with lane enables ``001`` at three lanes
and in pass 9 with ``01111111`` at eight. It also put the end of the last
pass near cycle 110,940 at three lanes and 43,190 at eight, so the late
CAPTURE arrives about 1,320 and 760 cycles after it.

The change keeps the line count of tb/dpda_tb.sv above its end, so that
eco/tb.patch applies unchanged. eco12/tb.patch was regenerated for its first
hunk, whose context held the pass count. Both prepare scripts run clean.

Eight lanes
-----------

The runs below were made on commit 19cd8fa, whose bench they judge, from
``make dpda8-src``. The rules came with commit 815cfa1.

.. list-table::
   :header-rows: 1

   * - Check
     - Run (``signoff run signoff/dpda8.toml ...``)
     - Result
   * - bench, every coefficient, correlation and matrix entry
     - ``--only lock,design,bench -j 3 --out build/so-dpda8-bench``
     - 16 of 16 items, FIGURE lanes 8, update 51,403 cycles (bound 64,000)
   * - coverage
     - ``--only coverage,mutants -j 3 --out build/so-dpda8-covmut``
     - lines 98.75% (1,585 of 1,605), branches 98.18% (595 of 606)
   * - mutants
     - same run
     - 90% of 30 (27 caught, 6 of them by a hang), 85% of 20 in control
       (17 caught), 698 s. One mutant of a matrix bank's scan-enable term
       was set aside by rule and redrawn
   * - gatesim on the synthesized netlist (102,194 cells)
     - ``make dpda8-synth NUM_CORES=3``, then ``--only gatesim -j 2 --out
       build/so-dpda8-gatesim``
     - all 12 runs pass from three random starts and from all ones (12 of
       13 items, 894 s). The final-netlist item fails: there is no
       build/dpda8/6_final.def

The bars are 85% of 30 and 70% of 20 mutants and 90% of lines and branches.

Mutant survivors
----------------

Five of the six survivors are the release's, in a module that the
derivative does not change, and keep their answers from the record Mutants
and better tests and from release 1.2's record. The solver and correlator
files of the derivative equal release 1.0's, and its control unit equals
release 1.2's. The proofs were run again from the project's root (``sby -f
-d DIR FILE``).

.. list-table::
   :header-rows: 1

   * - Survivor
     - Answer
   * - 5, ``dpda_solver.sv:306``, ``pivot_error`` stuck at 0
     - tests/mutants/pivot_error_invariant.sby, PASS
   * - 28, ``dpda_solver.sv:79``, BACK term of the register hazard
     - tests/mutants/solver_hazard_invariant.sby, PASS (72 s)
   * - 96, ``dpda_control.sv:483``, send state in ``engine_finish`` stuck at 1
     - eco12/mutants/engine_send_invariant.sby, PASS
   * - 20, ``dpda_clock_gate.sv:9``, lane 5's gate clock inverted
     - the gated-clock rule, which fires at eight lanes
   * - 106, ``dpda_correlator.sv:240``, SETUP match stuck at 1 for
       ``lane_lag``
     - the pass-setting rule, which fires at eight lanes
   * - 103, ``dpda_correlator.sv:360``, reset inverted in lane 5's gate
       enable
     - a new rule: each lane gate is open in every cycle of a compute reset

Survivor 103 is new, because only the derivative has a lane 5. Lane 5 is
then clocked whenever no reset is held, and during a reset its gate follows
the lane enable, which the reset clears. Its sums reach the correlation
memory only in passes that give it a job, and each such pass clears its
accumulators, so no port shows the mutant. It breaks the rule of the plan
that the synchronized reset is ORed into every gate enable, so that a reset
reaches a lane behind a closed gate. The new rule in
tests/rules/dpda_rules.sv checks exactly that, and takes the correlator's
reset by an upward name, since the gate sees only its enable. The mutant is
tests/mutants/lane_gate_reset_inverted.patch.

``make dpda8-rules`` runs the derivative's twelve bench entries with the
rules bound (tests/run_bench.sh now takes the bench folder and the lane-count
package of a patched copy), and ``make dpda8-signoff`` runs it. On the
unchanged derivative all twelve pass. With each mutant applied to a copy,
the workload and resets entries fail:

.. code-block:: none

   RULE FAIL dpda_tb.dut.u_correlator.lanes[5].gate.gate_reset_rules: gate closed at 0.510 ns during reset
   RULE FAIL dpda_tb.dut.u_correlator.lanes[5].gate.clock_gate_rules: gated clock rose at 0.880 ns with its clock at 0
   RULE FAIL dpda_tb.dut.u_correlator.correlator_rules: lane settings changed at 19.750 ns outside pass setup and reset

Three lanes
-----------

``signoff run signoff/NAME.toml --only lock,design,bench -j 3 --out
build/so-NAME-bench`` passes for ``dpda`` (10 of 10 bench items),
``dpda_eco`` (12 of 12) and ``dpda_eco12`` (16 of 16), after ``make eco-src
eco12-src``, each with an update of 119,214 cycles. The same runs on an
export of commit 21d050e, before the change, gave logs that equal these line for line, times
included, but for the one note that each new check prints in errors and
resets. ``make rules`` and tools/rules_sim.sh (the four-state simulator)
pass with the new rule on all six release entries. In the four-state
simulator the rule also fires on a copy of release 1.0 with the mutant moved
to lane 1.

What was not run
----------------

The final-netlist half of gatesim, because the derivative has no layout
yet. The rules in the four-state simulator at eight lanes, because
tools/rules_sim.sh reads release 1.0's bench only. The lane-count bench, and
coverage and mutants at three lanes, whose stimulus did not change. No whole
sign-off run.

Weaknesses
----------

* The reset check rests on a bound that the interface states for CAPTURE
  only: a command is taken within 20 ns of its last word. At three lanes the
  margin on the start of pass 13 is 30 cycles.
* The CAPTURE "in correlation pass 5" of the errors run is not checked to
  fall in pass 5. By the monitor's pass times it falls near the middle of
  pass 5 at both lane counts.
* After the compute reset in the pass with an idle lane, the resets run
  starts no further update, since the reset drops the capture. The design
  review's row R10 says that a full update is checked after it.
