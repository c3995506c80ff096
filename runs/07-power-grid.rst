Power grid for a bump-fed block
===============================

The layout of 60b23ed failed the static IR drop by far when its grid was fed
at the assumed bump array of signoff/dpda.sources.toml (each rail's bumps
50 um apart, 16 um pads, written by scripts/power_sources.py): 33.4% on VSS
at the correlation memory and 13.3% on VDD, against 3%. This record covers
the grid that replaced it, built in three commits (6ab65d9, 005e74e and
383bfd0), and the whole sign-off run on the layout of 383bfd0.

Cause
-----

Three things in the old grid kept current from reaching the memories, which
draw 84 of the 132 mW.

* The M8 straps stopped at every macro, so an M9 strap with no bump over it
  was fed only through the M1 and M2 rails. The correlation memory and the
  two head and tail memories sit on the east edge, 30 um or more from the
  nearest VSS bump, and their current ran 100 um down single M9 straps.
* M8 straps joined M9 only through the single cut of a rail stack.
* A memory's supply pins are rows on M4, 0.096 um high. Each row met an M9
  strap of its net once every 10.8 um and reached it through a stack with a
  single cut on every level.

Fix
---

The grid is derived in the plan's Power grid section. M9 straps now stand
2.7 um apart, VSS and VDD in turn, the closest pitch that the 1.0 um spacing
of wide M9 allows. M8 runs in bundles of nine 0.32 um straps, each centered
on a rail of its own net, so that the other net's rail stacks pass between
two straps and every rail keeps its stacks. Every M8 and M9 crossing of one
net gets an array of cuts at 0.114 um pitch, and the memory stacks take a
row of up to six cuts at 0.1 um pitch. A stack whose M8 pad would come near
a strap of the other net, or lie only partly inside a strap of its own, is
removed (35,840 via and fill shapes), and the grid check still finds every
shape and every memory pin connected.

Over a memory, the bundles cut most of the stacks of the pin rows, which
matters for the small memories and little for the tall ones. In 6ab65d9 the
stream memories took the bundles and the three smaller kinds took an M8
strap on every pin row instead. That passed sign-off's IR check (below), but
a pin row strap has no sideways path to the core's M8, so the correlation
memory and the head and tail memories under it were fed only down their M9
straps. With the bump array moved by half a pitch, the drop estimate read
16.0% on VDD there. In 005e74e the correlation memory takes the bundles too,
and pin row straps stay on the head and tail and matrix memories.

The whole sign-off run on the layout of 005e74e then failed DRC, with IR
passing at 2.16% and 2.22%:

.. code-block:: none

   FAIL  drc          3 of 4 items passed, 3161 s
           fail rule/M7.W.2: 215 of 'Max. horizontal width of M7 : 640nm' at (123.93, 39.94) in dpda, (123.93, 40.70) in dpda, (123.93, 41.47) in dpda and 212 more; stock blocks have none

The memory stacks spanned the whole 1.6 um M9 strap with 16 columns of
cuts, so their M7 pads were 1.53 um across. In 383bfd0 they take six
columns, 0.53 um, which the estimate reads as 0.04 points more drop.

The grid is drawn in flow/pdn.tcl: pdngen builds the rails, the M9 straps
and the stacks, and the script draws the M8 straps and the arrays, because
pdngen takes a rail under an M8 strap for an unpowered channel.

Grids were compared with the router's drop analysis on the placed design
(``make grid-estimate``, flow/grid_estimate.tcl). It feeds the grid at the
same bump array, or at one moved by ``BUMP_SHIFT``, prices the cells at a
flat toggle rate of 0.1, and adds the specification's macro figures to their
Liberty power, as sign-off does. It reads worse than sign-off, and serves
only to compare grids. Each cell gives VDD, then VSS.

.. list-table::
   :header-rows: 1

   * - Grid
     - Estimate
     - Array moved 25 um east
     - 25 um north
     - 25 um both
     - Sign-off
   * - 60b23ed
     - 24.0%, 45.0%
     - not run
     - not run
     - not run
     - 13.29%, 33.35%
   * - 6ab65d9
     - 2.67%, 2.55%
     - 16.00%, 2.95%
     - 2.45%, 4.45%
     - 15.81%, 4.33%
     - 2.16%, 2.24% (power and IR checks)
   * - 005e74e
     - 2.67%, 2.55%
     - 3.82%, 2.95%
     - 2.45%, 4.45%
     - 3.90%, 4.33%
     - 2.16%, 2.22% (whole run, which failed DRC)
   * - 383bfd0
     - 2.71%, 2.59%
     - 3.84%, 2.98%
     - 2.48%, 4.50%
     - 3.92%, 4.38%
     - 2.21%, 2.29% (whole run)

The estimate of 60b23ed was made on its placed database, kept from that
build. Intermediate grids (bundles alone, wider M9, M9 straps of the macro
grids) were tried on scratch copies of the flow and are not kept, so their
figures are not given. One of them, with M8 broken at every memory, showed
that the first stream memory, which has no VSS bump over it, needs the
bundles across its neighbours to be fed.

At the array moved north, the matrix memories on the south edge are 50 um
from the nearest VSS bumps, and the estimate reads 4.50% there. That
alignment is not checked by sign-off, and none of the three grids estimated
at it met 3% there.

Layout
------

``make finish`` (eight threads) built the layout of 383bfd0 in four and a
half minutes. Two builds of 6ab65d9 from the floorplan gave the same DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Routed setup at SS, hold at FF (the flow's extraction)
     - +20.8 ps, +2.4 ps
   * - Compute-clock insertion, SS and FF (scripts/clock_report.tcl)
     - 328.8 ps, 197.3 ps (limit 380)
   * - Compute-clock skew, SS and FF
     - 26.1 ps, 18.2 ps (limit 60)
   * - Router violations, global-route overflow
     - 0, 11 edges over adjusted capacity, each by one or two tracks
   * - Scan flush (``make scan-shift``)
     - 16 of 16 chains pass (1,063 or 1,064 flops on ``compute_clk``, 752 on
       ``fabric_clk``)
   * - Routed netlist against the RTL (``make equivalence-route``)
     - equivalent, scan held off

The scan flush of the earlier records read a stale netlist: tests/scan
preferred an old results folder when one was present, and its cell models
were cached and lacked the ICGx5 clock gate that the routed netlist uses,
which CI then found. The flush now reads the flow's own routed netlist and
models every clock gate of the libraries. With two scan inputs exchanged
(``SCAN_SWAP``) it fails 2 of 16 chains.

Sign-off
--------

On the layout of 6ab65d9, the power and IR checks ran with grid, routing,
LVS, macros and placement:

.. code-block:: none

   PASS  grid         7 of 7 items passed, 192 s
   PASS  lvs          7 of 7 items passed, 519 s
   PASS  macros       19 of 19 items passed, 696 s
   PASS  power        4 of 4 items passed, 1223 s
   PASS  routing      6 of 6 items passed, 1321 s
   FAIL  ir           2 of 3 items passed, 1657 s
           fail pending/*: nothing fails under the pending row dpda:ir: remove the row

The drop there was 2.16% on VDD (15.1 mV at matrix memory 0) and 2.24% on
VSS (15.7 mV at head and tail memory 0), so the pending row was removed.
That run was stopped before its DRC ended.

Whole sign-off run
~~~~~~~~~~~~~~~~~~

``signoff run signoff/dpda.toml --record -j 8`` on the layout of 383bfd0
took 65 minutes and wrote runs/signoff.csv.

.. code-block:: none

   PASS  slack        42 of 42 items passed, 1227 s
   PASS  gatesim      12 of 12 items passed, 2205 s
   PASS  power        4 of 4 items passed, 2460 s
   PASS  mutants      2 of 2 items passed, 2969 s
   PASS  ir           2 of 2 items passed, 3109 s
           note: static, with ideal supplies: VDD at the 216 points of power.sources; VSS at the 135 points of power.sources
   PASS  routing      6 of 6 items passed, 3614 s
   PASS  drc          3 of 3 items passed, 3658 s
           note: the deck ran on 116 of the die's 580 windows; --seed draws others
           note: 67595 markers lie in 20 rules that stock blocks break too, and are not judged
   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_update_cycles: 1.1921e+05 (at most 64000) [open: the locked 64,000-cycle goal is the bound for eight lanes; three lanes are built for size, bound 22,000 + 336,000/3 = 134,000, measured 119,214]
   SIGNOFF OPEN dpda (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

The drop is 2.21% on VDD (15.4 mV at matrix memory 0) and 2.29% on VSS
(16.0 mV at head and tail memory 0), at 131.8 mW on the workload. Setup is
+29.3 ps at SS and hold +5.1 ps at FF in ``func``, with 91,719 placed cells
at 66.2% of the core. Coverage (98.5% of lines, 97.4% of branches), mutants
(90%, and 95% in control, with the four survivors that the mutant record
answers) and the planted faults (4 of 4) are unchanged from the run before.
The only open check is the locked update-cycle goal, which is the bound for
eight lanes.

Left open and not checked
-------------------------

The bump array is an assumption, since the chip's bump map is not given,
and sign-off checks one alignment of it. Sign-off adds the specification's
macro figures (5 mW per 2048x39 memory, 2 mW per smaller one) to the
memories' Liberty power of about 3.8 mW each, so the drop is checked at
about 8.8 mW and 5.8 mW per memory, above the specification's figures.
Current density is not judged. DRC ran on 116 of the die's 580 windows, and
the other windows were not checked. The gate-level runs are zero-delay.
