Survivors of the seed-1 mutant draw
===================================

Release 1.2's record left a further mutant draw, at seed 1 on its own
configuration, below the bar with eight survivors that were not followed up,
one hand-made mutant of the new logic answered by reasoning alone, and a
resend ledger looser than the interface. This record answers each survivor
of that draw and of a fresh one, holds the ledger and the ``overlap`` run to
the interface's table of held-command edges, and shows ``resync`` failing
with an untagged marker. The RTL, the layouts and the draws are unchanged.

Draws before
------------

Both draws ran on the bench of commit 21d050e after ``make eco12-src``, with
their own folders:

.. code-block:: none

   signoff run signoff/dpda_eco12.toml --only mutants --seed 1 -j 4 --out build/so-mut-s1
   signoff run signoff/dpda_eco12.toml --only mutants --seed 19 -j 3 --out build/so-mut-s19-before

Seed 1 caught 23 of 30 over all modules (76.7%, two of them by hanging the
``resync`` run) and 19 of 20 in control logic (95%). Sign-off now sets aside
two of the draw's mutants by its rule for scan mode and idle memory pins and
draws two others in their place: number 22, the test enable of lane 2's gate
cell stuck at 0, and number 23, the chip enable of head and tail memory 1
that ignores ``scan_en``. Those two are the scan-enable and test-enable
survivors that release 1.2's record lists. Seed 19, a seed not drawn before,
passed with 86.7% and 85%. Sign-off printed, among the survivors of seed 1
(paths relative to the repository):

.. code-block:: none

   FAIL  mutants      1 of 2 items passed, 583 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent, 2 set aside)
           note: survivor 10 (all): build/eco12/src/rtl/dpda_capture.sv:71: u_capture.fb_store stuck at 1 in 'fb_store & (fb_count == 11'd2047)', in the logic of u_capture.fb_last
           note: survivor 15 (all): build/eco12/src/rtl/dpda_link.sv:135: u_link.fabric_ready_synced stuck at 1 in 'compute_ready & fabric_ready_synced', in the logic of u_link.compute_open
           note: survivor 32 (all): build/eco12/src/rtl/dpda_solver.sv:79: bit 25 of 'stage[age]' stuck at 1 in 'kind == KIND_COEFFICIENT', in the logic of u_solver.register_hazard
           note: survivor 97 (control): build/eco12/src/rtl/dpda_control.sv:630: 'request_select == 4'd5' stuck at 1 in 'if (!reset && request_valid) begin', in the logic of u_control.corr_ce

Answers
-------

Each survivor has a test at the ports that fails on it, a rule of the rules
bench that fires on it, an induction proof that it changes nothing, or
reasoning why no input that the interface allows makes it show at the ports.
The rules bind into the RTL's modules, so each mutant that a rule or a test
answers was restated by hand as a patch in tests/mutants/ or eco12/mutants/
and applied to a copy of build/eco12/src, and those in release 1.0's logic
also to a copy of rtl/, where they failed in the same runs at the same
times.

.. list-table:: Seed 1
   :header-rows: 1

   * - Number
     - Mutant
     - Answer
   * - 10
     - The feedback stream's last-sample flag rises once 2,047 samples are
       stored, so the capture completes before the last one
     - Test: ``pairing`` holds back the last sample of each stream in turn,
       after the other stream has completed. CAPTURE_DONE must wait for it
       and STATUS must still show the capture running (caught,
       tests/mutants/capture_last_any_cycle.patch)
   * - 15
     - The compute side's open flag follows its own ready flag alone, so the
       link opens in the first compute cycle that sees the fabric flag high
     - Rule: the compute side opens only at the edge after it first sees the
       fabric flag high (the plan, Clocks, resets and modes), fires at the
       first opening of every run (tests/mutants/link_open_early.patch)
   * - 22 (set aside)
     - The test enable of lane 2's gate cell stuck at 0
     - Rule in the shift run: a gate whose enable or test enable is latched
       high passes every rise of its clock
       (tests/mutants/lane_test_enable_stuck.patch)
   * - 23 (set aside)
     - Head and tail memory 1 enabled in scan shift
     - Rule in the shift run: no memory is enabled while ``scan_en`` is high
       (tests/mutants/memory_scan_enable_ignored.patch)
   * - 27, 29
     - Multiplier 2's pin b taken as NaN with an exponent field of 253, and
       multiplier 1's with 254
     - Reasoning, below
   * - 28
     - The imaginary sum's pin b taken as NaN when it is infinite
     - Reasoning, below
   * - 31
     - Multiplier 0's pin b never taken as infinite
     - Reasoning, below
   * - 32
     - A COEFFICIENT operation at age 1 left out of the register hazard
     - Proof: tests/mutants/solver_coefficient_hazard.sby
   * - 97 (control)
     - The correlation memory enabled at every memory request of the control
       unit
     - Reasoning, below

.. list-table:: Seed 19
   :header-rows: 1

   * - Number
     - Mutant
     - Answer
   * - 16
     - The reciprocal unit's step counter not cleared by the compute reset
     - Reasoning, below
   * - 22
     - The enable of lane 0's gate cell stuck at 1
     - Rule: a gated clock rises only while the gate is open, fires in the
       first cycle (tests/mutants/lane_enable_stuck.patch)
   * - 26
     - Bit 24 (row bit 4) set in the reset value of the solver's pipeline
       stages
     - Rule: a solver stage without a valid operation holds zero in every
       field, which the hazard proofs take as given, fires in the first
       cycle after every reset (tests/mutants/solver_stage_reset_row.patch)
   * - 31
     - The valid bit of one stage taken as set in the register hazard's
       vector term
     - Proof: tests/mutants/solver_bubble_invariant.sby
   * - 96 (control)
     - ``compute_low_seen`` never cleared
     - Reasoning, as for the same mutant at seed 41 (run record Mutant draws)
   * - 102 (control)
     - The correlator's stream enable kept on after the last sample of a
       pass
     - Reasoning, below
   * - 108 (control)
     - The basis generator's start held high while no update runs
     - Reasoning, below

The hand-made mutant of release 1.2, the compute side clearing the taken
count's synchronizer late (eco12/mutants/taken_sync_late_clear.patch clears
it with the open flag, one edge after it first sees the fabric flag low), is
caught by a rule of release 1.2 in eco12/rules.sv: the plan clears the
synchronizer while the compute side sees the fabric flag low, so its output
must be zero at every edge after one at which the flag read low.

Every rule and test was seen to fail on its patch:

.. code-block:: none

   CHECK FAIL 143543.850 ns [pa_second]: feedback sample 2047 held back: 8100010200000000 came before it
   RULE FAIL dpda_tb.dut.u_link.link_open_rules: link open at 27.150 ns in the first cycle with the fabric flag seen high
   RULE FAIL dpda_tb.dut.u_correlator.lanes[2].gate.clock_gate_rules: gated clock held low at 91469.311 ns with enable 0 and test enable 1 latched
   RULE FAIL dpda_tb.dut.u_ht_mem_0.sram_scan_rules: memory enabled at 93001.850 ns in scan shift (ce 1, we 0)
   RULE FAIL dpda_tb.dut.u_correlator.lanes[0].gate.clock_gate_rules: gated clock rose at 19.010 ns with enable and test enable low
   RULE FAIL dpda_tb.dut.u_link.taken_sync_rules: taken count 01 at 1205.230 ns after an edge with the fabric flag seen low
   RULE FAIL dpda_tb.dut.u_solver.solver_bubble_rules.unnamedblk1.ages: stage 14 empty at 19.010 ns with fields 01000000

The lines come from ``pairing``, ``workload``, ``shift``, ``shift``,
``workload``, ``resend`` and ``workload`` on the patched copies of release
1.2. The memory patch enables both head and tail memories, so the rule fires
first in memory 0. The draw's mutant 19:26 sets the bit in one of the stages' reset writes,
which its text does not name, so the patch sets it in the last stage, and a
second copy that sets it in the first stage fails the same rule at stage 1.
With either, ``sby -f`` of tests/mutants/solver_bubble_invariant.sby on the
patched solver fails in the base case at step 1.

Tests and rules
~~~~~~~~~~~~~~~

The capture test is release 1.0's logic and stands in tb/, in ``pairing``.
It adds 3 us of simulated time to the run.

The bench runs on the RTL, which has no scan chains, so scan shift can only
be tested there by what ``scan_en`` does in the RTL: it blocks every memory
access and opens every clock gate. The new ``shift`` run raises ``scan_en``
for 6,000 compute cycles from the start of an update, across the basis step,
its head and tail copies and the first correlation pass, with random data
on ``scan_in``. It asserts both resets before ``scan_en`` falls, reads back
the stored capture, the basis, both head and tail copies and the 154
correlations of the update before, all unchanged, and then runs a full
update. It is not an entry of the sign-off bench, whose runs also go
through the netlists: there the shift leaves arbitrary register contents,
and a memory request in the first cycle after the shift could write a
memory. It runs in the rules bench with the rules bound (``make rules`` and
``make eco12-rules``).

The rules bench gains four rules for release 1.0's logic, in
tests/rules/dpda_rules.sv (the last, the solver's empty stages, for 19:26), and eco12/rules.sv holds the taken count's rule
for release 1.2. ``make eco12-rules`` runs release 1.2's twelve entries and
the shift run with both files bound, and ``make eco12-signoff`` runs it.
Both rules benches pass on the unchanged RTL.

Proofs
~~~~~~

.. list-table::
   :header-rows: 1

   * - Command, ``sby -f -d DIR``
     - Rule
     - Answers
     - Verdict
   * - tests/mutants/solver_coefficient_hazard.sby
     - a COEFFICIENT operation at age 1 whose row a FORWARD, BACK or
       COEFFICIENT candidate waits for never decides the issue: another
       register term, a memory hazard or the pivot also stalls it
     - 1:32
     - PASS, k-induction, depth 48, 45 s
   * - tests/mutants/solver_accumulator_hazard.sby
     - the same for a BACK or COEFFICIENT operation at age 5 in the
       accumulator term
     - the default draw's survivor at ``rtl/dpda_solver.sv:79``
       (tests/mutants/solver_back_hazard.patch)
     - PASS, k-induction, depth 48
   * - tests/mutants/solver_bubble_invariant.sby
     - a pipeline stage without a valid operation is zero in every field,
       so its kind never writes the vector
     - 19:31
     - PASS, k-induction, depth 4

The first two reuse the strengthening facts of the memory hazard proof and
cut the floating-point units out. With the rule inverted, the bubble proof
fails at step 1, and the two hazard proofs end UNKNOWN: their base cases hold
to depth 48, which no update reaches from a reset, and the induction step
fails at the rule. The second proof also answers the default draw's hazard
survivor, which release 1.0's records left to reasoning.

Reasoning
~~~~~~~~~

* 1:27, 1:29, 1:28 and 1:31 act only on a pin value of 2^126 or more (27
  and 29 on an exponent field of 253 or 254 with a nonzero fraction) or on an
  infinity. The multipliers' b pins carry 1.0, zero, pivot reciprocals, v, y
  and c, and the imaginary sum's pin b the products of L with v, y and c.
  ``make -C tests/model recip-range`` takes the model's reciprocal of every
  positive normal pivot, each of which passes the pivot test: the largest is
  exactly 2^126 (0x7E800000, for the pivot 2^-126), and none has an exponent
  field of 253 or 254 with a nonzero fraction. Such a large reciprocal needs a
  pivot far below every converted Gram entry (zero or at least 2^-30), which
  only LAMBDA can give, in a column of zeros, whose v, L, y and c are then
  zero. The converted entries stay below 2^13, and v, y and c grow only
  through L, the column over its pivot. A pivot many orders of magnitude below
  its column makes the next pivot negative, and the update stops with
  PIVOT_ERROR before the substitutions. An infinite or NaN LAMBDA stops the
  update at column 0, and a LAMBDA of 2^125 or more gives reciprocals of zero.
  This is reasoned from magnitudes, and no proof covers it.

  ``make -C tests/model solver-range`` then searched for a capture that
  breaks it. It draws 4,000 captures in eight families (noise at scales of 1
  to 2^15, one tone, a constant, one nonzero sample, one LSB of random sign,
  sparse samples, clipped full scale, two tones), with feedback that is a
  copy of the input in a third of them. It solves each with twelve fixed
  LAMBDA values from -2^-30 to the largest finite value, with the negative
  LAMBDA nearest the point at which the factorization starts to fail (the
  smallest pivots that still pass), found by bisection over the bit
  patterns, and with the smallest positive LAMBDA that passes where zero
  fails. It follows the model's solver, checks each result against it, and
  notes pin b of every solver multiplier and every adder operand:

  .. code-block:: none

     solver_range: solves passed: 65789, operands 5098910656; multiplier pins b infinite or NaN 0, with exponent field 253 or 254 and a nonzero fraction 0, largest 7e800000; adder operands infinite or NaN 0
     solver_range: solves stopped at a pivot: 42380, operands 1381638152; multiplier pins b infinite or NaN 0, with exponent field 253 or 254 and a nonzero fraction 0, largest 7e800000; adder operands infinite or NaN 0
     solver_range: solves that differ from the model: 0
     solver_range: PASS

  No value that the four mutants act on came up, in solves that passed or
  in those stopped at a pivot. The largest pin b was 2^126, the reciprocal of
  a pivot of 2^-126. Given ``infinite-lambda`` as a second argument, the
  program also solves with an infinite LAMBDA, and fails on the adder
  operands that it gives. The search covers inputs that the program draws,
  and is no proof for every capture.
* 1:97. The extra reads change no memory word, and no unit takes their data:
  the fill unit samples the memory one cycle after its own read, the control
  unit two cycles after a read of select 5, and the correlator only writes.
  Sign-off sets such mutants aside when its analysis finishes, and it did
  so for the correlation memory's chip enable at seed 19. A run of register
  READs back to back across a whole update, tried as a test, passed on the
  mutant and was not kept.
* 19:16. The counter runs on to its last step after a compute reset cut a
  reciprocal, at most 25 cycles, and may set the solver's pivot-ready flag
  while it is idle. The next update clears that flag at its start, and an
  update needs a stored capture, which the compute reset cleared, so it
  starts thousands of cycles later.
* 19:26 is caught by the bubble rule, but it is harmless as well. The
  stages shift in zero every cycle while the solver is idle, so the set bit
  is gone 14 cycles after the reset, long before an update can start.
* 19:102. The enable stays on with the address at zero until the next pass
  or update sets it, so the stream memories are read at address 0. The
  memory ports of the units are ORed, and a zero address changes no other
  unit's access, so only reads that no unit takes are added.
* 19:108. The basis generator's start clears every register that drives its
  memory pins, so with start held it makes no access. The update starts it
  in the same cycle as before, from the same state.

The four seed-19 mutants above that rest on reasoning are restated as
patches (tests/mutants/recip_step_no_reset.patch, link_compute_low_kept,
correlator_stream_enable_kept and basis_start_held). Each was applied to a
copy of release 1.0's RTL and bench and to a copy of release 1.2's, and both
rules benches, every entry and the shift run, pass on each, as the draw
found. 1:97's patch, tests/mutants/corr_enable_every_read.patch, passes both
rules benches in the same way.

Ledger and overlap
------------------

The resend ledger judged a command as held only through the reply on the
port, put a READ that might wait for COEFFS among the "either" cases, and
dropped the commands behind the first one still due without judging them.
It now judges every command still waiting for its reply at a fabric reset
by the interface's table (section Packets across a fabric reset). The first
is judged by the edge at which the last word of the reply before it was
taken, and a READ that waits for COEFFS by the edge of its UPDATE_DONE, or as
held if UPDATE_DONE was not taken before edge r. Every later command waits
for the reply of the one before it, which was on the port, in the FIFO or in
its slot, or was never queued because its command did not run, so it is
held. A READ waits for COEFFS when the COEFFS header was on the port before
the READ header was accepted, or when it was accepted more than twelve
compute cycles after the update's result, by the built schedule's length at
three lanes. It does not wait when it was accepted, or released by the reply
ahead, more than twelve cycles before the earliest result (the built length
at three lanes, half the bound at other counts). A READ between those fails
the run, because the ports cannot tell. ``resend_update`` gains a READ behind
COEFFS at every UPDATE_DONE offered, with UPDATE_DONE not taken before edge
r, taken at r - 1 and taken at r - 4.

.. list-table:: Commands judged at a fabric reset, ``resend_update``, second update
   :header-rows: 1

   * - Figure
     - Before (21d050e)
     - After
   * - Not held, of them run by the header's edge
     - 206, 173
     - 206, 173
   * - Either
     - 115
     - 115
   * - Held: behind a reply on the port, behind one not shown
     - 15 (behind the port only)
     - 287: 15, 272
   * - READs judged against COEFFS: waiting, not waiting
     - none judged, all taken as not waiting by the run's own flag
     - 0, 138
   * - READs waiting for COEFFS: held (UPDATE_DONE not taken), run (taken at
       r - 4), either (taken at r - 1, in the third update)
     - none sent
     - 4, 1, 1

``overlap`` runs each step under the ledger, with a STATUS held behind the
reply on the port in half of its 128 steps. The ledger judges the commands at
edge r and matches packets until the first edge at which either reset is
low, and the walk over the words taken after the reopen accepts only the
packets that the ledger kept. The two late steps no longer assume that kept
packets leave within 60 fabric cycles of the reopen: four steps wait until
every kept packet has been taken whole, with a time-out of 4,000 fabric
cycles that fails, and only then apply the compute reset, after which no
word may come. The kept packets left 7 and 8 fabric cycles after the reopen.

.. code-block:: none

   overlapping resets: 136 steps, 59 with the compute reset after the reopen, 15 ABORTED
   overlapping resets: commands judged at edge r: not held 0, either 0, held 54 (behind a reply on the port 54, behind one not shown 0), replies held and lost 54

``resync`` with an untagged marker
----------------------------------

eco12/checks/untagged_marker.patch takes the tags off the resync rounds'
register READs and off the marker READ, so that a READ of a round can pass
for the marker. Applied to build/eco12/src/tb, ``+test=resync +seed=11``
fails:

.. code-block:: none

   CHECK FAIL 12647.000 ns [resync]: reply 83020c0000000001 '{'haeb0, 'h0} where the reply to resync round 16 register READ 3 again was due (83020c0000000001 '{'h6829, 'h0})
   CHECK FAIL 14883.000 ns [resync]: reply 83020c0000000002 '{'h415bf9ed, 'h0} where the reply to resync round 20 register READ 1 again was due (83020c0000000002 '{'h8d0fe9a1, 'h0})
   2 checks failed
   BENCH FAIL

In rounds 16 and 20 a READ of the cut round had the marker's argument, so
firmware took its reply for the marker and sent the rest of the round again
behind a reply that was still to come.

The same patched bench was run later at seeds 1 to 9 as well. Every seed
fails, with 2 to 10 checks, first in rounds 0 to 30, and the unpatched
bench passes ``resync`` at all nine seeds.

.. code-block:: none

   test=resync,seed=1              0.2 s  Aborting...
   CHECK FAIL 20215.000 ns [resync]: reply 83020c0000000001 '{'h4a0a, 'h0} where the reply to resync round 30 register READ 5 again was due (...)
   test=resync,seed=9              0.1 s  Aborting...
   CHECK FAIL 3725.000 ns [resync]: reply 83020c0000000000 '{'hbd93, 'h0} where the reply to resync round 0 register READ 2 again was due (...)

Results
-------

The draws ran again on the final bench (commit b1bca6a, with each release's
patched copy made by make), with their own folders (``--out
build/so-eco12-s1`` and ``build/so-eco12-s19``), and each configuration's
function checks ran with ``--only lock,design,bench,coverage,mutants`` and
then ``--only gatesim``, each with its own folder, at three jobs.

.. list-table:: Mutant draws, all modules and control logic
   :header-rows: 1

   * - Draw
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - release 1.2, seed 1
     - 76.7% (23 of 30)
     - 80% (24 of 30)
     - 95%
     - 95%
   * - release 1.2, seed 19
     - 86.7%
     - 86.7%
     - 85%
     - 85%
   * - release 1.2, default
     - 90%
     - 90%
     - 90%
     - 90%
   * - release 1.1, default
     - 90%
     - 90%
     - 95%
     - 95%
   * - release 1.0, default
     - 90%
     - 90%
     - 95%
     - 95%

The bars are 85% of 30 and 70% of 20. Seed 1 stays below the first in
sign-off's figure: sign-off runs only the top-level bench, and of its seven
survivors after the change one is caught by a rule, one is proved harmless
and five are answered by reasoning. Seed 19 passes with the same seven
survivors before and after, and the default draws keep their known
survivors, all answered by rules or proofs.

.. code-block:: none

   FAIL  mutants      1 of 2 items passed, 801 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 2 set aside)

.. list-table:: Function checks on the final bench
   :header-rows: 1

   * - Configuration
     - Bench (RTL simulation)
     - Coverage, lines and branches
     - Mutants, default draw
     - Gate-level runs
   * - signoff/dpda.toml, release 1.0
     - 10 of 10 items, 5.9 s
     - 98.6%, 97.7%
     - 90%, 95%
     - 12 of 12 items, 1,283 s
   * - signoff/dpda_eco.toml, release 1.1
     - 12 of 12 items, 8.1 s
     - 98.7%, 97.9%
     - 90%, 95%
     - 16 of 16 items, 1,768 s
   * - signoff/dpda_eco12.toml, release 1.2
     - 16 of 16 items, 19.2 s
     - 98.8%, 98.0%
     - 90%, 90%
     - 24 of 24 items, 2,625 s

Lock and design pass in all three. A gate-level item is one bench entry on
one netlist, synthesized or final, run from three random starts and from all
ones, so every entry passed on both netlists of each release. The rules
bench passes on release 1.0's RTL (``make rules``: six entries and the shift
run) and on release 1.2's (``make eco12-rules``: twelve entries and the shift
run).

Seed 1 and the bar
~~~~~~~~~~~~~~~~~~

Seed 1 cannot reach the bar at the ports. Of its six survivors over all
modules, 27, 28, 29 and 31 act only on pin values that no input reaches, by
the reasoning above, and 32 is proved to change nothing. Even with 15 caught
at the ports, the draw would catch 25 of 30 (83.3%), below 26. The draw and
the design stay as they are, so sign-off's figure for seed 1 stays at 80%.
The bars are met by the default draws and by seed 19.

Four-state simulator
~~~~~~~~~~~~~~~~~~~~

tools/rules_sim.sh read release 1.0's RTL and bench only. It now takes the
same copy, lane package and design file as the Verilator rules bench, and
runs the shift entry by default (``make rules-four-state``,
``eco12-rules-four-state`` and ``dpda8-rules-four-state``). On the
unchanged RTL all entries pass with the rules bound: release 1.0's six and
shift, release 1.2's twelve and shift, and the same twelve and shift at eight
lanes, whose workload takes 51,403 cycles. On release 1.2's copy with the
late synchronizer clear, the taken count's rule fires in ``resend`` here
too, and the entry also fails at the ports, which the Verilator run did not:

.. code-block:: none

   RULE FAIL dpda_tb.dut.u_link.taken_sync_rules: taken count 01 at 1205.230 ns after an edge with the fabric flag seen low
   CHECK FAIL 22420.000 ns [resend]: reply held with STATUS and CAPTURE_DONE behind, fall 0.35 ns after an edge: no reply to reply held with STATUS and CAPTURE_DONE behind, fall 0.35 ns after an edge

Why the four-state run fails at the ports where the two-state run does not
was not analysed. The bubble rule fires in the four-state simulator on
tests/mutants/solver_stage_reset_row.patch as well.

The derivative's Verilator rules bench (``make dpda8-rules``) ran only the
design file's entries without release 1.2's rule file. It now binds that
file and runs the shift entry, and passes. CI runs all six rules benches.

What was not checked
--------------------

* This change did not time CI itself. ``.ci/run`` with HOME unset passed in
  26.6 minutes in a fresh clone of commit 2ce34c5, which holds this bench
  with the eight-lane derivative beside it (run record Continuous
  integration time, section Eight-lane derivative and the final bench). The
  later commits of this record add proofs, a model program and documents, and
  change no bench entry. The CI run on be698ad passed in 1,014 s. CI now
  also runs the six rules benches, and with them passed in 30.5 minutes on
  commit 8c1d6ff (run record Continuous integration time).
* The layouts were not rebuilt. The gate-level runs read the existing
  final layouts of the three releases (6_final.def md5 4202aac9, 13bf1b2e and
  1c502203) and their synthesized netlists, whose RTL this change leaves
  alone.
* The shift run and the rules run on the RTL alone, in both simulators.
* Nine survivors rest on reasoning: five of seed 1 and four of seed 19,
  and the first four of them by magnitudes and a search of 4,000 captures.
  The seed-19 ones were restated as
  patches only to show that both rules benches pass on them.
* 19:26 is caught by a rule that is stricter than the function needs: a
  nonzero field in an empty stage changes no output.
* With their rules inverted the two hazard proofs end UNKNOWN, not FAIL,
  because no update is reached from a reset within their depth.
* The ledger decides whether a READ waits for COEFFS from the built
  schedule's length at three lanes and from half the bound at other counts.
  The bench was not run at another lane count in this change.
* The untagged marker was run at ten seeds of ``resync`` on release 1.2's
  bench, and not at eight lanes.
