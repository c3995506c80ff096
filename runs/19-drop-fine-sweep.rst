Static drop between the sweep's steps
=====================================

The releases' drop was swept over the assumed bump array's alignments in
steps of 12.5 um, and the worst, 25 um east and 12.5 um north, read 2.79% on
VDD at sign-off (run record Static drop at any bump alignment). The design
review's first case says that alignments between those steps may read more.
This record sweeps them with the router's estimate and judges the worst ones
with sign-off's power and drop checks. No layout, grid or setting changed.

Estimate
--------

``make grid-estimate BUMP_SHIFTS="..." GRID_JOBS=6`` prices the placed
release layout at each alignment in about five seconds. Over 64 alignments
in steps of 6.25 um, VDD rises sharply between 18.75 and 25 um east, and a
sweep in steps of 1 um puts the edge between 21.5 and 22 um. The feed points
stand on the M9 straps under each bump's 16 um pad, so the set of straps fed
changes in steps as the array moves east, while the points move smoothly
north. In steps of 0.5 um north at 22 um east the estimate stays at 3.19%
from 5 to 9 um:

.. list-table:: Estimate on the placed release layout, VDD, percent of 0.7 V
   :header-rows: 1

   * - North shift
     - East 18.75
     - 21.5
     - 22
     - 23
     - 25
     - 31.25
   * - 0
     - 2.03
     - 
     - 3.16
     - 3.16
     - 3.05
     - 2.71
   * - 6.25
     - 2.04
     - 2.03
     - 3.19
     - 3.19
     - 3.10
     - 2.73
   * - 9.375
     - 
     - 
     - 3.18
     - 3.18
     - 3.10
     - 2.71
   * - 12.5
     - 2.02
     - 
     - 3.17
     - 
     - 3.07
     - 2.70

VSS peaks at 2.80% at 1 um east and 18.75 um north, against 2.77% on the
12.5 um grid. The estimate read 3.07% at the old worst alignment, where
sign-off read 2.79%.

Sign-off
--------

``make power-sources BUMP_SHIFTS="22,2 22,4 22,5 22,6.25 22,7 22,8 1,18.75"`` wrote the feed
points of the new alignments (signoff/dpda.sources.22_6.25.toml and the
others), and each ran with its own folder, two to six at a time on three
or four CPUs each::

   signoff run signoff/dpda.toml --only power,ir -D bumps=22_6.25 -j 2 --out build/signoff/dpda-fine-22_6.25

.. list-table::
   :header-rows: 1

   * - Configuration, alignment
     - VDD
     - VSS
   * - Release 1.0, 22 east, 2 north
     - 2.83%, 19.8 mV at u_mat_mem_3
     - 1.37%
   * - Release 1.0, 22 east, 4 north
     - 2.83%, 19.8 mV at u_mat_mem_3
     - 1.42%
   * - Release 1.0, 22 east, 5 north
     - **3.02%** (3.019), 21.1 mV at u_mat_mem_3, fails
     - 1.44%
   * - Release 1.0, 22 east, 6.25 north
     - 2.99% (2.988), 20.9 mV at u_mat_mem_3
     - 1.42%
   * - Release 1.0, 22 east, 7 north
     - 2.96% (2.956), 20.7 mV at u_mat_mem_3
     - 1.42%
   * - Release 1.0, 22 east, 8 north
     - 2.96% (2.962), 20.7 mV at u_mat_mem_3
     - 1.42%
   * - Release 1.1, 22 east, 6.25 north
     - 2.99% (2.988), 20.9 mV at u_mat_mem_3
     - 1.42%
   * - Release 1.2, 22 east, 6.25 north
     - 2.99% (2.986), 20.9 mV at u_mat_mem_3
     - 1.37%
   * - Release 1.0, 1 east, 18.75 north
     - 1.95%
     - 2.73%, 19.1 mV at u_ht_mem_1

Release 1.0 fails the 3% limit on VDD with the array 22 um east and 5 um
north, by 0.019 points (0.13 mV), and passes at 4 and 7 um north. The
worst node is the same pin of the south-east matrix memory as at 25 um east,
1.6 mV further down. At 5 um north the VDD feed points drop to 162 from 216,
because the south VDD row and the east VDD column fall off the die. Releases
1.1 and 1.2 read the same as release 1.0 at 22 um east and 6.25 um north,
and were not run at 5 um north; their grid, memories and power are release
1.0's, so they are taken to fail there too. Power on the workload was 130.5
mW for releases 1.0 and 1.1 and 129.4 mW for release 1.2, as before.

.. code-block:: none

   FAIL  ir           1 of 2 items passed, 915 s
           fail drop/VDD: 3.0189 % (at most 3), 21.1 mV at u_mat_mem_3.u_macro (184.15, 22.272)
           note: static, with ideal supplies: VDD at the 162 points of power.sources; VSS at the 204 points of power.sources

Eight-lane derivative
---------------------

``make dpda8-grid-estimate``, added for this sweep, gives the derivative's
estimate. It reads 3.79% to 4.04% on VDD and 4.37% to 4.72% on VSS over the
64 alignments, with little to rank them: the estimate's flat toggle rate
prices the derivative's logic, which is a larger share of its cells, above
the memories that sign-off finds at the worst nodes. Sign-off was run at the
estimate's worst alignment for each rail, and then around the first, with
``make dpda8-power-sources DPDA8_BUMP_SHIFTS="..."`` for the feed points:

.. list-table::
   :header-rows: 1

   * - Alignment (um east, north)
     - VDD
     - VSS
   * - 6.25, 18.75 (estimate's worst VSS)
     - 1.69%
     - **3.21%** (3.215), 22.5 mV at u_ht_mem_1, fails
   * - 6.25, 12.5
     - 1.81%
     - **3.15%**, 22.1 mV at u_ht_mem_1, fails
   * - 6.25, 25
     - 1.46%
     - **3.19%**, 22.3 mV at u_ht_mem_1, fails
   * - 3, 18.75
     - 1.75%
     - 1.59%
   * - 12.5, 18.75
     - 1.67%
     - 2.74%, 19.2 mV at u_ht_mem_1
   * - 37.5, 37.5 (estimate's worst VDD)
     - 2.64%, 18.5 mV at u_mat_mem_3
     - 1.82%

The derivative fails the 3% limit on VSS with the array 6.25 um east, at
every north shift tried. Power was 138.4 mW in each run. The whole run of
the derivative judges 25, 25 (2.36%), which the 12.5 um sweep had found
worst, so its SIGNOFF PASS does not cover these alignments.

The cause is the east edge. The VSS bumps stand at the east shift plus
multiples of 50 um. The die is 202.07 um wide, so with the array 3 um east a
column at 203 um still has the east VSS straps under its pad, and the head
and tail memory u_ht_mem_1, whose pins lie at 192.6 um, is fed from there.
From about 6 um east that pad misses the last VSS strap and the column is
dropped, so the nearest VSS feed is the column at 156.25 um, 36 um from the
memory's pins (signoff/dpda8.sources.6.25_18.75.toml lists 198 VSS points
against 216). As the array moves further east that column comes nearer, and
at 12.5 um the drop is 2.74%. The releases' failure has a cause of the same
kind, the VDD feed points near the south-east corner of a die 193.59 um wide
falling off it; which straps the matrix memory loses was not traced.

No fix was made, for the releases or the derivative. A fix would feed the
east memories from the side, as release 1.0's grid change did for the matrix
memories (run record Static drop at any bump alignment), or set the
outline's east edge against the bump pitch. For the releases the first is
an ECO of the grid; for the derivative either changes its layout, which then
needs its whole run again.

Not checked
-----------

The alignments judged by sign-off on the release layouts are the
estimate's worst and a few around them, and the estimate only ranks them.
Elsewhere sign-off was not run, so the failing band around 22 um east and 5
um north and its worst figure are not known. For the derivative the
estimate does not rank the alignments, and the east shifts between 3 and
12.5 um were judged only at 6.25 um, so the width of its failing band and its
worst figure are not known either. The chip's
own drop adds to these figures.
