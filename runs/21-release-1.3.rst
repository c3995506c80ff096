Release 1.3: the grid ECO
=========================

Release 1.3 is release 1.2's final layout with supply shapes added on M8, so
that the static drop holds 3% at every alignment of the assumed bump array
(run record Drop at every bump alignment, which found releases 1.0 to 1.2
over the limit and priced this edit). Nothing else changes: cells, places,
signal wires, vias, pins, scan chains and function are release 1.2's.

The edit
--------

eco13/grid.tcl works on the routed database and draws only M8:

* Each M8 bundle strap (0.32 um, on a rail of its own net) grows by 40 nm
  on each side, to 0.40 um. The other net's stacks put their M8 pads in the
  middle of the 0.22 um gap between two straps, so 50 nm stays between a pad
  and a strap, and 0.14 um between two straps. Where any other M8 shape
  would come nearer than 50 nm, the strap keeps its edge over that stretch.
  0.40 um stays below the width at which the kit's wider spacing applies.
* Over the head and tail and matrix memories each M4 pin row has a 0.28 um
  strap of its own net, with the other net's 0.104 um away. The VDD ones
  grow the same way, which leaves 64 nm to the VSS ones; VSS keeps its
  width, since the releases fail on VDD.
* Between a VSS bundle and the VDD bundle above it lie four rails with no
  strap. The middle VDD one gets a 0.40 um strap where both bundle straps
  beside it run and where the new strap covers at least one of that rail's
  stacks, so that it is joined: 99 such pieces.

No stack, via, M9 strap or signal wire is added, moved or removed. In all
840 straps grew (619 bundle straps and 221 pin row straps) in 2,599 pieces,
and 8,680 um2 of M8 were added.

The stage
---------

``make eco13`` (eco13/eco.tcl on build/eco12/6_final.odb, one thread) counts
what the edit may not touch and stops if it changed: 697,632 cells before
and after, signal wire length 637,825,016 dbu before and after, and supply
shapes changed on M8 only (27,996 to 30,694; 184,567 vias, and every other
layer's count, unchanged). The router's checker found 0 violations with the
new shapes and check_antennas 0. The count check was seen to fail once on a
bad edit: a copy of the stage that adds one VDD shape on M7 after the edit
stopped with "eco13: supply shapes on M7 changed from 21377 to 21378". The layout was then extracted and timed at
both corners, with the clock report:

.. list-table:: Release 1.3's stage (build/eco13/logs/6_final.log)
   :header-rows: 1

   * - Figure
     - Release 1.2 (its stage, make eco12-route)
     - Release 1.3 (make eco13)
   * - Setup slack at SS, router's timer
     - +19.15 ps
     - +19.09 ps
   * - Hold slack at FF, router's timer
     - +6.16 ps
     - +6.16 ps
   * - ``compute_clk`` insertion delay at SS and FF
     - 335.4 ps, 198.7 ps
     - 337.5 ps, 200.1 ps
   * - ``compute_clk`` skew at SS and FF
     - 30.8 ps, 16.6 ps
     - 30.7 ps, 16.7 ps
   * - Clock gates
     - 3, all at depth 5
     - 3, all at depth 5

Release 1.2's column is from its routed stage, before fill; release 1.3's
from the final layout with the new M8, whose capacitance over M7 wires adds
about 2 ps of insertion delay. The stage gives the same DEF (md5 91328011)
when run again.

A first check of the layout (``signoff run signoff/dpda_eco13.toml --only
frozen,routing,grid,drc,goals``, on the edit's first form, bundle straps
only) passed frozen (25 items: ports, netlist, clock tree, placement, base
layers, pins, pin order, outline and every layer from V0 to M7 with V8 and
M9, 0 changes each), routing (6 items) and DRC (3 items). Its goals failed on
``nets_rerouted``: 2 against a planned goal of 0. The two are VDD and VSS:
the DEF's NETS section, which holds every signal net, is byte for byte
release 1.2's. signoff/dpda_eco13.toml therefore bounds ``nets_rerouted`` at
2 and says why; its other goals hold cells added, removed, resized and moved
at 0.

The sweep of release 1.3
------------------------

The cells and solvers are those of the run record Drop at every bump
alignment. The M9 straps and their ends are release 1.2's, so the cells are
the same 9,372.

* The router's estimate solved all of them on build/eco13/6_final.odb
  (with release 1.2's instance power; sign-off's power check on release 1.3
  read 129.44 mW against 129.42). Worst: 3.69% on VDD at 39.43 um east,
  2.93% on VSS at 0.93 um east.
* OpenROAD's solver, with release 1.3's own instance power
  (``dpda_eco13-power``), then solved 263 cells in three runs: the 21 VDD
  cells that the first calibration (estimate at least 0.53 points high on
  VDD, 0.35 on VSS) could not rule out from reaching the 2.999% already
  known, with the estimate's worst cell of every fourth east interval of
  each net (56 cells); then the 163 more VDD cells that the smallest
  deviation seen so far on this layout, 0.294 points, could not rule out
  from reaching 3%; then north samples 0.25 um apart from 4 to 9.5 um at
  39.43 um east on VDD and 0.5 um apart from 12.5 to 21 um at 3.73 um east
  on VSS (44 cells).

Over the 202 VDD cells that both solved, the estimate read 0.29 to 1.03
points above OpenROAD's solver, and over 17 VSS cells 0.33 to 0.77. No VSS
cell can reach 3%: the estimate's worst, 2.93%, less 0.28 (the smallest
VSS deviation seen on either layout) is 2.65%.

.. list-table:: Release 1.3, worst cells found, OpenROAD's solver, percent of 0.7 V
   :header-rows: 1

   * - Net
     - Alignment (um east, north)
     - Drop
     - Node
   * - VDD
     - 39.43, 6.0
     - **3.1051**
     - u_mat_mem_2 (147.43, 22.27)
   * - VDD
     - 39.43, 6.75
     - **3.0809**
     - u_mat_mem_2
   * - VDD
     - 39.43, 6.25
     - **3.0079**
     - u_mat_mem_2
   * - VDD
     - 39.43, 6.9043
     - 2.9990
     - u_mat_mem_2
   * - VDD
     - 23.23, 7.8067
     - 2.7907
     - u_mat_mem_3 (184.15, 22.27)
   * - VSS
     - 3.73, 14.5
     - 2.4127
     - u_ht_mem_1 (184.15, 171.67)

Three cells read over 3%, all in the band at 39.43 um east, between 6 and
6.75 um north. Along that line the 0.25 um samples read 2.62 to 3.11%,
jumping by up to 0.21 points between neighbours, so the band is that wide at
least and may hold higher values between samples. The south-east band near
23 um east, which failed on release 1.2, reads at most 2.79% at 1 um
samples; it was not sampled finer, and jumps of the size seen at 39.43 um
could take it to 3% between samples. The other solved VDD cells read at
most 2.74% (28.63 um east).

The whole run
-------------

``signoff run signoff/dpda_eco13.toml -j 4 --record`` ran alone on the
layout of commit 20905e2 (the edit of 4b7d235; later commits change only a
comment in eco13/grid.tcl, the sweep scripts and the documents), configured
at the worst alignment found, 39.43 um east and 6 um north. It took 95
minutes; its last 30 ran beside the CI run below.

.. code-block:: none

   OPEN  ir           1 of 2 items passed, 2649 s
           fail drop/VDD: 3.105 % (at most 3), 21.7 mV at u_mat_mem_2.u_macro (147.43, 22.272) [open: ...]
   PASS  frozen       25 of 25 items passed, 422 s
   PASS  slack        42 of 42 items passed, 1269 s
   PASS  drc          3 of 3 items passed, 5068 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... power_mw=129.44 ... setup_slack_ns=0.025265 hold_slack_ns=0.006076 ...
   SIGNOFF OPEN dpda_eco13 (not signed off): 30 passed; open: ir; not applicable: antenna, levels, record

Sign-off read 3.105% on VDD at that alignment, as OpenROAD's solver did
(3.1051%), and the row in signoff/pending holds it open. Every other check
passed: frozen against release 1.2's final DEF (every layer but M8
unchanged), goals (no cell added, removed, resized or moved, two nets
rerouted), DRC (258 rules, run on the deck's sampled windows as for every
release), LVS, equivalence and RTL, timing at every corner (setup +25.3 ps,
hold +6.1 ps, as release 1.2's +25.3 and +6.1), coverage (98.8% of lines,
98.0% of branches), mutants (90% and 90%) and the four planted faults. VSS
read 1.354% there. The record wrote 18 figures of ``dpda_eco13`` to
runs/signoff.csv.

No release run with ``--release`` was made: it allows nothing open, and the
drop is.

Continuous integration
----------------------

``.ci/run`` with HOME unset ran in a fresh clone of commit e6592c1, build/
empty, pinned to CPUs 0 to 14. The release 1.3 stage and the equivalence of
its netlist took 3.6 minutes of the flow branch (``ci: 1.2 ECO equivalence
end 04:55:29``, ``ci: 1.3 grid ECO and its equivalence end 04:59:07``).
The whole CI run passed, exit 0 after 1,904 s (31.7 minutes), against 1,496 s
at the last landing; most of its time it shared the CPUs with the whole run
above (its DRC, gate simulation and mutants), so the figure is high by an
amount not measured.

Not checked
-----------

* The drop between the north samples: at 39.43 um east the 0.25 um samples
  jump by up to 0.21 points, so higher values than 3.105% may lie between
  them, and other east intervals were sampled 1 um apart only.
* Release 1.2's four-state check and rules benches were not run again for
  release 1.3; its sources are release 1.2's, and CI runs the rules benches
  on them.
* A rebuild of releases 1.0 to 1.2 from a clean checkout was not run this
  time; their cached final DEFs are md5 4202aac9, 13bf1b2e and 1c502203,
  and their stamps match the committed inputs.
* The derivative's grid, sweep and release are not begun.
