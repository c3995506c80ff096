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
   * - ``rtl/dpda_solver.sv:306``, ``pivot_error`` held at 0 while running
     - It only changes the held value of ``pivot_error`` during a solve, which
       is always 0 then, because start clears it and a set ends the solve.
       A probe counted no such cycle over three bench runs.
   * - ``rtl/dpda_solver.sv:79``, one term of the register hazard
     - The term fires five times an update, each time together with another
       term that stalls the same issue. The issue order does not depend on
       the data, so one update covers every input.
   * - ``rtl/dpda_clock_gate.sv:9``, lane 1's gated clock inverted
     - In a zero-delay simulation the lane runs half a cycle early on the same
       sequence, and its sums are stable when unloaded (no change at the next
       edge over 331 unloads). Only timing shows it.
   * - ``rtl/dpda_correlator.sv:236`` (control draw), SETUP match stuck at 1
     - The lag register takes its table value a cycle early, only when the
       lane has no valid sample. No valid sample of about 677,000 was taken
       with a different lag.

The probes behind these answers ran the unchanged bench with monitors added
and are not part of the project. The gate-level runs of the new bench run
were not made.
