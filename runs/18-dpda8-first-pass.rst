Eight-lane derivative: first full pass and closure
==================================================

The first full pass built the derivative from synthesis to GDS with the flow
of commit 67f3dd6 (the clock gates at one depth, the bench at eight lanes)
and ran ``signoff run signoff/dpda8.toml -j 4 --record --out
build/signoff/dpda8`` on it, alone, at 15:50. The flow's own figures on that
layout were setup +20.8 ps and hold +5.2 ps after routing, no router
violations, 116,089 cells and eight clock gates at depth 4.

First pass
----------

After 65 minutes, 23 checks had passed and one had failed:

.. code-block:: none

   FAIL  electrical   11 of 13 items passed, 1440 s
           fail slew/func/SS: 9 pins over; worst scan_enable_leaf_593/A 0.2556 ns (at most 0.24), scan_enable_leaf_574/A 0.2541 ns (at most 0.24)
           fail slew/shift/SS: 9 pins over; worst scan_enable_leaf_593/A 0.2556 ns (at most 0.24), scan_enable_leaf_574/A 0.2541 ns (at most 0.24)
   PASS  slack        42 of 42 items passed, 1443 s
   PASS  ir           2 of 2 items passed, 2784 s
   PASS  routing      ...                    3664 s

Lock, size, design, structure, bench, crossings, coverage, lvs, equiv,
placement, grid, rtl, parasitics, slack, corners, power, constrained,
exceptions, clocks, sdc, ir, macros, gatesim and routing passed; frozen,
rebuilt and antenna had nothing to judge. The run was stopped while drc,
mutants, faults, levels and goals were still open, so that the fixed layout
could be judged within the session. Those checks were judged on the fixed
layout below. The run wrote no record.

Cause and fix
-------------

All nine pins are leaf buffers of chain 10's scan enable net (leaves 556 to
593). The scan stitch gives each chain a buffer that drives one leaf buffer
for every 24 flops. At eight lanes a chain holds 1,275 flops, so the chain
buffer drove 54 leaves along a strip as tall as the core, against 45 at three
lanes. The flow's slew report did not show it, because scan_en is held at 0
in the flow's constraints. The derivative's settings now give the leaves
runs of 30 flops, so a chain buffer drives 43 leaves (bc6b658). The release
builds keep runs of 24.

.. list-table::
   :header-rows: 1

   * - Layout
     - Leaves
     - Worst leaf slew at SS
     - Setup / hold by the flow (ps)
     - Insertion SS / FF (ps)
     - Skew SS / FF (ps)
     - Gate depth
   * - 67f3dd6, runs of 24
     - 842
     - 0.2556 ns (sign-off)
     - +20.8 / +5.2
     - 344.4 / 210.2
     - 36.3 / 26.4
     - 4
   * - bc6b658, runs of 30
     - 671
     - within the limit (electrical passes)
     - +23.3 / +4.6
     - 321.0 / 194.1
     - 24.7 / 18.9
     - 3

Closure
-------

The layout of bc6b658 (6_final.def md5 d40c6304) was judged by the whole run
``signoff run signoff/dpda8.toml -j 4 --record --out build/signoff/dpda8``,
alone, from 16:58 for 85 minutes:

.. code-block:: none

   PASS  electrical   13 of 13 items passed, 1542 s
   PASS  slack        42 of 42 items passed, 1544 s
   PASS  ir           2 of 2 items passed, 2104 s
   PASS  drc          3 of 3 items passed, 4665 s
   PASS  mutants      2 of 2 items passed, 4837 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       4 of 4 items passed, 235 s
   figures: bench_lanes=8 bench_update_cycles=51403 ... die_area_um2=60996 ...
            setup_slack_ns=0.028933 hold_slack_ns=0.004585 ... power_mw=138.4
   SIGNOFF PASS dpda8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The worst setup path is in the solver's reciprocal multiplier, the worst
hold path at SS a scan input in the basis unit. The drop at alignment 25, 25 is
2.36% on VSS at u_ht_mem_1 and 1.57% on VDD, as on the first layout.
Mutants caught 27 of 30 (90%) and 17 of 20 in control (85%). The run wrote
the derivative's 18 rows of runs/signoff.csv.

The bench changes of commit 2ce34c5 (the answers to the seed-1 survivors and
the reset ledger) were merged into the checkout at 17:33, while the run went
on. Its bench and coverage had already run on the bench of bc6b658; the
mutants and faults checks, which rebuild the patched copy, may have read
either. ``make ci`` on 2ce34c5 then passed the derivative's lock, design,
bench, coverage and mutants checks with the final bench (run record
Continuous integration time).

The project's own checks on the layout of bc6b658 (6_final.def md5
d40c6304) all pass: the clock report after routing (insertion 321.0 ps at
SS and 194.1 ps at FF, skew 24.7 and 18.9 ps, all eight clock gates at depth
3), the SLVT share (10.58% of 115,365 cells), the floorplan and scan check,
the scan flush through all 16 chains (15 compute chains of 1,274 and 1,275
flops, chain 15 of 756 fabric flops, the 48 synchronizer flops in none), the
four-state check, equivalence of the synthesized and the routed netlist with
the RTL (reference's x free, ``make dpda8-equivalence
dpda8-equivalence-route``) and the rules bench at eight lanes (``make
dpda8-rules``).

Run on the final bench
----------------------

``make dpda8-signoff SIGNOFF_RECORD=--record`` ran again on the same layout
(6_final.def md5 d40c6304, which make left in place) from commit be698ad,
which holds the final bench, pinned to eight cores, from 19:36. The project's
own checks ran first and passed. The whole run gave SIGNOFF PASS with the
same 29 checks and the same figures: setup +28.9 ps and hold +4.6 ps, 138.4
mW, 2.36% on VSS at 25, 25, 51,403 update cycles, 98.8% of lines and 98.2% of
branches, mutants 90% over all modules and 85% in control. runs/signoff.csv
did not change. It took about 70 minutes:

.. code-block:: none

   PASS  bench        16 of 16 items passed, 269 s
   PASS  coverage     3 of 3 items passed, 270 s
   PASS  gatesim      24 of 24 items passed, 3226 s
   PASS  mutants      2 of 2 items passed, 3928 s
   PASS  faults       4 of 4 items passed, 175 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dpda8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Commits made while it ran change the rules benches, the model's programs,
documents and make targets, none of which the run reads. The mutant draw
left the same six survivors as the run of bc6b658 (5, 20 and 28 over all
modules, 96, 103 and 106 in control).

The drop at the four other alignments then ran on the same layout
(``make dpda8-ir-alignments``, two at a time, about 15 minutes a pair):

.. list-table::
   :header-rows: 1

   * - Alignment (um east, north)
     - VDD
     - VSS
     - Worst node
   * - 0, 0
     - 2.20%
     - 1.66%
     - VDD at u_mat_mem_3 (192.6, 22.3), 15.4 mV
   * - 25, 0
     - 1.53%
     - 2.02%
     - VSS at u_ht_mem_1 (192.6, 184.3), 14.1 mV
   * - 0, 25
     - 2.02%
     - 1.57%
     - VDD at u_ht_mem_0 (192.6, 205.8), 14.2 mV
   * - 25, 25 (whole run)
     - 1.57%
     - 2.36%
     - VSS at u_ht_mem_1 (192.6, 184.3), 16.5 mV
   * - 25, 12.5
     - 1.80%
     - 2.08%
     - VSS at u_ht_mem_1 (192.6, 184.3), 14.6 mV

Each rail is within 0.13 points of the first layout's figure at the same
alignment (run record Eight-lane derivative: drop).

Not run on the fixed layout: ``make signoff`` from a clean checkout.
