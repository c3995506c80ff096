Second review cases and the whole sign-off run
==============================================

A second reading of the plan raised four cases (design review, second
table). Directed tests were written for each from the interface document
and run on the design as it stood, commit 7a9b945. Two failed there:

.. code-block:: none

   CHECK FAIL 4709.000 ns [pairing]: case 1: predistorter 1 cycle after feedback, skips 0 and 0, phase 0: address 0 pairs feedback 24 with predistorter 23, a difference of -1, expected 0
   CHECK FAIL 820.980 ns: case 2: link_in_ready changed from 1 to 0 between fabric_clk edges after compute_rst_n fell
   CHECK FAIL 22155.000 ns [pa_nominal]: no reply for case 2: compute reset 0.1 ns ahead of WRITE word 2

The capture started each stream's count in the cycle after the command
crossed from the fabric clock, so with offset valids the pairing followed
the command's phase. Both streams now start in the first cycle with a
feedback valid. The link closed ``link_in_ready`` as the compute reset pin
fell, through the fabric copy of an asynchronous-assert synchronizer, so a
reset just before an edge let the sender count a word that the framing did
not. Each domain now sees the other pin through a plain two-flop
synchronizer, and the FIFO ends are cleared in a ready-flag handshake (the
plan, section Clocks, resets and modes). The link unit bench then showed
that a compute pulse shorter than a fabric cycle could slip past the new
synchronizer and leave a cut packet unframed, so the framing also takes the
compute ready flag falling as a compute reset. Cases 3 and 4 passed on both
designs.

.. list-table:: Bench runs, before and after (20 s in all after)
   :header-rows: 1

   * - Run
     - 7a9b945
     - 5559936
   * - workload, errors, random, rounding
     - pass
     - pass
   * - resets
     - 35 checks fail (case 2)
     - pass
   * - pairing (new)
     - 48 checks fail (case 1)
     - pass

Four planted faults (tests/faults) put back each fault or break each rule,
and each fails the bench (``faults``, 4 of 4).

Layout
------

The first layout of the new RTL passed every layout and timing check but
DRC, which found 164 ``V6.S.1-2-3`` markers (V6 cuts 34 nm apart against
45 nm) in the two-column stacks from the macros' M4 pins to the M9 straps.
The macro grid now takes one column of cuts (commit 60b23ed), and the
layout was built again from synthesis with ``make finish``.

.. list-table::
   :header-rows: 1

   * - Figure (layout of 60b23ed)
     - Value
   * - Routed setup at SS, hold at FF (the flow's extraction)
     - +22.8 ps, +1.6 ps
   * - Compute-clock insertion, SS and FF (scripts/clock_report.tcl)
     - 312.3 ps, 184.1 ps (limit 380)
   * - Compute-clock skew, SS and FF
     - 23.4 ps, 15.7 ps (limit 60)
   * - Router violations, global-route overflow
     - 0, 5 edges over adjusted capacity with free tracks
   * - Scan flush (``make scan-shift``)
     - 16 of 16 chains pass
   * - Routed netlist against the RTL (``make equivalence-route``)
     - equivalent, scan held off

Whole sign-off run
------------------

``signoff run signoff/dpda.toml -j 6`` on that layout took 85 minutes.

.. code-block:: none

   PASS  slack        42 of 42 items passed, 3117 s
   PASS  gatesim      12 of 12 items passed, 2876 s
   PASS  mutants      2 of 2 items passed, 4724 s
   PASS  drc          3 of 3 items passed, 5042 s
           note: the deck ran on 116 of the die's 580 windows; --seed draws others
   OPEN  ir           0 of 2 items passed, 4041 s
           fail drop/VDD: 13.29 % (at most 3), 93 mV at _098037_ (100.683, 239.49)
           fail drop/VSS: 33.353 % (at most 3), 233 mV at u_corr_mem.u_macro (184.15, 246.168)
   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_update_cycles: 1.1921e+05 (at most 64000)
   SIGNOFF OPEN dpda (not signed off): 27 passed; open: ir, goals, record; not applicable: frozen, antenna, rebuilt, levels

The run was then repeated with ``--record`` at eight jobs (68 minutes),
which wrote runs/signoff.csv from the same figures. Its only failure was the
pending row for the record itself, which is now removed:

.. code-block:: none

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row dpda:record: remove the row
           note: 16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dpda (not signed off): 28 passed; failed: record; open: ir, goals; not applicable: frozen, antenna, levels

Sign-off's figures: setup +29.7 ps at SS and hold +6.0 ps at FF in
``func`` (shift: +363.0 ps, +6.0 ps), 131.7 mW on the workload, 91,802
placed cells at 66.2% of the core, coverage 98.5% of lines and 97.4% of
branches, mutants 90% and 95% in control, with the same four survivors that
the mutant record answers. DRC reads a sample of windows, not the whole die.

The grid was fed for the first time where a chip could feed it, at an
assumed bump array of 50 um a rail (scripts/power_sources.py), and it fails
by far. In the north band the M8 straps stop at the macros, so an M9 strap
with no bump over it is fed only through the M1 and M2 rails. Fed over every
M9 strap instead, as block pins, VDD still drops 3.18% (22.3 mV) at a clock
buffer in a channel of the north band, and VSS passes. That figure comes from
the power and IR checks run alone on the same layout with the feed points
left out of the configuration; the layout of 63a7b8c had given 2.50% in the
same way. A grid that can be fed at bumps needs a continuous horizontal layer
over the macros, whose M4 pins are now joined by stacks straight to M9, and
more cuts in the stacks down to the rails. That is not built.

Not run or not checked: DRC on the windows outside the sample, and gate-level
simulation with cell delays (gatesim is zero-delay).
