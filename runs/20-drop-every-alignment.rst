Drop at every bump alignment
============================

The finer search of the run record Static drop between the sweep's steps
found the releases' drop over 3% at alignments that the 12.5 um sweeps had
not judged. The chip places each instance beside its transmit chain, not on
the bump grid, so the limit holds at every alignment of the assumed array.
This record sweeps one whole period of alignments on release 1.2's layout,
with a calibrated estimate and sign-off's own power and drop checks, and
prices the largest M8 change that keeps every stack and wire. Release 1.3's
stage, its own sweep and its whole run are in the run record Release 1.3:
the grid ECO.

Cells
-----

The array repeats every 50 um in each axis, so one 50 x 50 um period of
shifts covers every alignment. ``scripts/drop_sweep.py cells`` takes the M9
straps from the routed DEF and the same feed rule as the sources files
(scripts/power_sources.py: a bump feeds each strap of its net whose center
lies under its 16 um pad, at three heights 5.33 um apart):

* East. A shift changes which straps a pad covers only where a pad edge
  crosses a strap center, and between two such shifts no feed point moves.
  One shift in each such interval is exact: 70 intervals for VDD and 72 for
  VSS on the releases' grid.
* North. The feed points slide along their straps, and the set changes only
  where a point crosses a strap's end: 9 intervals for each net. Each
  interval is sampled 0.01 um inside both of its ends and every 1 um between
  (66 samples a net).

That gives 4,620 VDD cells and 4,752 VSS cells, each solved for its own net.

Solvers
-------

Three solvers were compared, each given the same instance power (one
sign-off power result of the layout, ``power/instances.tsv``, with the
specification's macro power added), the kit's layer resistances (setRC.tcl,
converted to ohms a square at each layer's width; M8 and M9, which the kit
leaves out, take M7's 0.40 ohm a square) and the same feed boxes (a square
of the strap's width at each point, moved along the strap where it would
pass the strap's end):

* the router's estimate (flow/drop_estimate.tcl in the router), about one
  second a cell;
* OpenROAD's solver on the DEF (the same script), about 70 seconds a cell;
* sign-off's power and drop checks (``signoff run signoff/dpda_eco12.toml
  --only power,ir -D bumps=E_N``), about 20 minutes a run, two at a time.

The first calibration used five alignments of release 1.2's layout (ten
cells), each with a different feed set:

.. list-table:: Deviation from sign-off, release 1.2's layout, percent of 0.7 V
   :header-rows: 1

   * - Net, alignment (um east, north)
     - Sign-off
     - Router's estimate
     - OpenROAD's solver
   * - VDD, 22, 5
     - 3.0167
     - 3.5423 (+0.5256)
     - 3.0169 (+0.0002)
   * - VDD, 22, 6.25
     - 2.9863
     - 3.5476 (+0.5613)
     - 2.9864 (+0.0001)
   * - VDD, 1, 18.75
     - 1.9463
     - 2.7823 (+0.8360)
     - 1.9466 (+0.0003)
   * - VDD, 39.43, 6.9043
     - 3.1260
     - 3.7807 (+0.6547)
     - 3.1261 (+0.0001)
   * - VDD, 0.93, 17.4043
     - 1.9724
     - 2.8061 (+0.8337)
     - 1.9726 (+0.0002)
   * - VSS, 22, 5
     - 1.3939
     - 2.0001 (+0.6062)
     - 1.3939 (+0.0000)
   * - VSS, 22, 6.25
     - 1.3737
     - 1.9851 (+0.6114)
     - 1.3737 (+0.0000)
   * - VSS, 1, 18.75
     - 2.7174
     - 3.0654 (+0.3480)
     - 2.7177 (+0.0003)
   * - VSS, 39.43, 6.9043
     - 1.4206
     - 1.8443 (+0.4237)
     - 1.4206 (+0.0000)
   * - VSS, 0.93, 17.4043
     - 2.7016
     - 3.0680 (+0.3664)
     - 2.7019 (+0.0003)

OpenROAD's solver is the one that sign-off runs, and on the same inputs it
reads within 0.0003 points of sign-off at all ten cells. The router's
estimate reads 0.35 to 0.84 points high, depending on which memory holds the
worst node (0.53 to 0.56 at u_mat_mem_3, 0.65 at u_mat_mem_2, 0.83 at
u_mat_mem_0, 0.35 to 0.37 at u_ht_mem_1): its solver takes the memories' pin
metal that no via reaches as joined (tools/README.rst, section Drop
estimate). A first run with the feed boxes not moved at the strap ends read
0.06 points low on VSS at 39.43, 6.9043, where the south row's points lie
within 0.8 um of the straps' ends; the boxes were corrected before any cell
below was solved.

The router's estimate is therefore used only to rule cells out: a cell whose
estimate, less the smallest deviation seen, lies below the largest drop
already known from OpenROAD's solver or sign-off cannot be the worst of its
net. Every other cell is solved by OpenROAD's solver, and sign-off judges
the worst cell of each net.

Release 1.2's sweep
-------------------

The router's estimate solved all 9,372 cells of release 1.2's layout
(build/eco12/6_final.def, md5 1c502203) in 24 minutes on seven sessions, with
the power of the sign-off run ``dpda_eco12-fine-22_6.25`` (129.42 mW). Its
worst cells were 3.79% on VDD at 39.43 um east and 3.07% on VSS at 0.93 um
east.

OpenROAD's solver then solved 172 cells: every cell that the calibration
above could not rule out from reaching 3% (138 on VDD, none on VSS), and the
estimate's worst cell of every fourth east interval of each net (34). Over
these 154 VDD and 18 VSS cells the estimate read 0.34 to 1.00 points above
OpenROAD's solver on VDD and 0.28 to 0.79 on VSS: wider than the five
calibration alignments showed (0.53 to 0.84 and 0.35 to 0.61). With the
smaller bound of 0.34, 510 VDD cells in east intervals 30 to 39 and 54 to 56
cannot be ruled out from reaching 3% by the estimate; 154 of them were
solved. No VSS cell can reach 3%: the estimate's worst, less 0.28, is 2.79%.

.. list-table:: Release 1.2, worst cells found, percent of 0.7 V
   :header-rows: 1

   * - Net
     - Alignment (um east, north)
     - Drop
     - Judged by
     - Node
   * - VDD
     - 39.43, 6.9043
     - **3.1260**
     - sign-off (``dpda_eco12-cal-39.43_6.9043``)
     - u_mat_mem_2 (147.43, 22.27)
   * - VDD
     - 39.43, 5.4043
     - 3.0951
     - OpenROAD's solver
     - u_mat_mem_2
   * - VDD
     - 23.23, 6.4043
     - 3.0297
     - OpenROAD's solver
     - u_mat_mem_3 (184.15, 22.27)
   * - VDD
     - 22, 5
     - 3.0167
     - sign-off (``dpda_eco12-cal-22_5``)
     - u_mat_mem_3
   * - VSS
     - 1, 18.75
     - 2.7174
     - sign-off (``dpda_eco12-cal-1_18.75``)
     - u_ht_mem_1 (184.15, 171.67)

Releases 1.0 to 1.2 therefore miss the 3% limit on VDD in two bands of
east shifts at least: near 23 um east (east interval 32), where no VDD
column feeds the straps over the south-east matrix memory u_mat_mem_3, and
near 39.4 um east (interval 54), where the VDD column at 164.4 um feeds only
two straps and the matrix memory u_mat_mem_2 lies between two columns. In both the worst north shifts found lie between 5.4
and 7.8 um, which puts the VDD rows at 30 to 33 um and every 50 um above;
which feed points the north shift costs there was not traced. Of the solved
cells 14 read over 3%, seven in each band;
the other not-ruled-out cells of intervals 30 to 39 and 55 to 56 were not
solved, so the bands may be wider. The whole runs of releases 1.0 to 1.2
judged 25 um east and 12.5 um north and passed there (2.79%); their
SIGNOFF PASS does not cover these alignments.

The drop does not vary smoothly with the north shift. On release 1.3's
layout, samples 0.25 um apart at 39.43 um east read between 2.62% and
3.11% (run record Release 1.3: the grid ECO). Each feed point feeds a 1.6 um
square of its strap, and as it slides it takes in or drops an M8 crossing,
of which the matrix memories have one every 0.77 um for each net. A sampling
step cannot bound what lies between two samples, so the worst figures here
are the worst found, not bounds.

Pricing the M8 change
---------------------

Over the head and tail and matrix memories M8 already holds a strap on
every pin row of each net, 0.104 um from the other net's, and over the logic
each bundle strap has the other net's stack pads 0.09 um from each edge, so
no strap can move or widen far without cutting a stack. The largest change
that keeps every stack and wire is the one that eco13/grid.tcl draws (run
record Release 1.3: the grid ECO): every bundle strap 80 nm wider, the VDD
pin row straps over the memories 80 nm wider, and VDD straps on the free
middle rails between bundles where they join a stack. It was priced on
release 1.2's database, with the edit applied in the solver's session
(``DROP_EDIT=eco13/grid.tcl``), at the worst cell of each design case:

.. list-table:: The edit priced on release 1.2's layout, percent of 0.7 V
   :header-rows: 1

   * - Design case (net, alignment)
     - OpenROAD's solver, release 1.2
     - with the edit
     - router's estimate, with the edit
   * - South-east matrix memory, south row and east column lost
       (VDD, 22, 5)
     - 3.0169
     - 2.7830 (-0.234)
     - 3.33 (from 3.54)
   * - Matrix memory between two columns (VDD, 39.43, 6.9043)
     - 3.1261
     - 2.9990 (-0.127)
     - 3.68 (from 3.78)
   * - East head and tail memory, east column lost (VSS, 0.93, 17.4043)
     - 2.7019
     - 2.5307 (-0.171)
     - 2.93 (from 3.07)

The edit gains 0.13 to 0.23 points on VDD and 0.17 on VSS at these cells.
The widened pin row straps alone moved the router's estimate by less than
its 0.01-point resolution; the bundle straps and the gap straps gave the
rest.

Not checked
-----------

* The failing bands of releases 1.0 to 1.2 are known in part. Of the 510
  VDD cells that the estimate cannot rule out from reaching 3% with the
  deviation seen over the exact cells, 356 were not solved, in east
  intervals 30 to 39 and 54 to 56, so the bands may be wider and the worst
  figure higher than 3.126%. The north samples are 1 um apart, and the
  0.25 um samples on release 1.3 showed jumps of up to 0.21 points, so
  values between samples were not seen. Releases 1.0 and 1.1 were not swept;
  they share release 1.2's grid and read within 0.002 points of it at the
  one alignment where all three were judged, 22 um east and 6.25 um north
  (run record Static drop between the sweep's steps).
* Sign-off judged five alignments of release 1.2. Every other figure here
  is OpenROAD's solver, which read within 0.0003 points of sign-off at those
  ten cells; that agreement was not tested elsewhere.
* The estimate's deviation from the exact figures was measured at 391
  cells; cells were ruled out on the assumption that no cell deviates less
  than the smallest value seen.
* The make targets ``eco12-drop-sweep`` and ``eco13-drop-sweep`` were
  written from the steps of this record and were not run end to end; the
  figures here come from the same scripts run step by step.
* The chip's own drop adds to every figure here, and the memories' power is
  their Liberty figure plus the specification's, an estimate.
