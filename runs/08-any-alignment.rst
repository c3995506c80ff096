Static drop at any bump alignment
=================================

Each of the chip's four instances stands beside its transmit chain's
datapath, so the assumed bump array can lie at any offset over the block.
The grid of 383bfd0 was signed off at one alignment only, and the drop
estimate (``make grid-estimate``) read up to 3.92% on VDD and 4.50% on VSS
with the array moved by half a pitch. This record covers the search for the
worst alignment, the grid change in f71108e and the sign-off runs on its
layout.

Cause
-----

Part of the old figure came from the estimate itself. scripts/power_sources.py
laid the shifted array from the shift upwards, so a shift of 25 um dropped
the first row or column of one rail. With the 25 um north shift, the VSS row
at y = 25 um, over the matrix memories, was missing. The array now starts one
pitch below and west of the block, and the old grid was swept again over 16
alignments in steps of 12.5 um. The worst cells were 3.85% on VDD at 25 um
east and 12.5 um north, at the south-east matrix memory, and 3.84% on VSS at
12.5 um east and 25 um north, at the middle two matrix memories.

The memory pins read 25 to 30 mV there, while cells in the channels beside
them read 0.1 to 3 mV, right under a VSS bump. The wire currents of the
router's drop analysis (``-enable_em``) show why: each matrix memory took
about 9 mA down its own three M9 straps from the rows north of it, and none
across its edges on M8. Its pin row straps ended at its halo, and the bundles
of the channel beside it ended at the same halo, so no bump beside a memory
could feed it sideways.

Fix
---

In f71108e each pin row strap runs on past the halo into the logic beside the
memory, and the memories that abut (the two middle matrix memories) share
their straps. The west end of the straps stops inside an M9 strap, which then
takes a cut array from the pin row straps and one from the bundles that end
0.2 um before them, so current passes between the two. One end can join only
one net, because the other net's straps cannot overlap the bundles: the
lowest memory of a stack joins VSS and the next one up VDD, so that the head
and tail memories pass each other the other net through their M9 straps. The
east end stops in the gap before an M9 strap.

Two faults in flow/pdn.tcl showed on the way. A removed stack took with it
every via whose center lay in its outline, and a rail's M1 to M2 via row is
centered in the middle of the rail, so rails between two memories were cut
off (PSM-9098, floorplan stopped). Only vias no wider than the stack are
removed now. And a stack whose cut lay inside a pin row strap was kept though
its M8 fill reached past the strap's end (21 router min-step violations); the
fill now counts as part of the pad.

Grids tried
-----------

Each figure is the worst of the estimate over the 16 alignments, VDD then
VSS, on the placed design. The estimate reads worse than sign-off (below).

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst estimate
     - Outcome
   * - 383bfd0, array laid from the shift
     - 3.92%, 4.50%
     - a row or column of bumps missing
   * - 383bfd0, whole array
     - 3.85%, 3.84%
     - matrix memories fed only down their M9 straps
   * - straps 5 um past the halo, ends where they fall
     - 3.14%, 2.44%
     - 62 router min-step violations where an end met an M9 strap
   * - straps 20 um past the halo
     - 2.83%, 3.08%
     - the rails below the straps lose their stacks, cells then drop more
   * - straps 23 um past the halo
     - 2.83%, 3.19%
     - cells beside the south-west matrix memory at 22 mV
   * - head and tail memories under bundles
     - 6.29%, 6.05%
     - the bundles cut most of their pin row stacks
   * - straps 5 um past the halo, both ends clear of M9 straps
     - 3.14%, 3.59%
     - routes clean, but nothing joins the straps to the bundles
   * - f71108e, west ends joined, VSS and VDD in turn up a stack
     - 3.07%, 2.77%
     - routes clean

The sweep on the layout of f71108e, VDD then VSS, in percent of 0.7 V:

.. list-table::
   :header-rows: 1

   * - North shift
     - East 0 um
     - 12.5 um
     - 25 um
     - 37.5 um
   * - 0 um
     - 2.70, 2.73
     - 2.06, 2.16
     - 3.05, 2.19
     - 2.72, 2.17
   * - 12.5 um
     - 2.64, 2.77
     - 2.08, 2.35
     - 3.07, 2.22
     - 2.67, 2.21
   * - 25 um
     - 2.47, 2.77
     - 2.03, 2.34
     - 2.87, 2.23
     - 2.47, 2.24
   * - 37.5 um
     - 2.59, 2.73
     - 2.02, 2.24
     - 2.93, 2.22
     - 2.59, 2.21

The worst alignment is 25 um east and 12.5 um north. The whole sign-off run
judges it (``bumps = "25_12.5"`` in signoff/dpda.toml), and ``make
ir-alignments`` runs the power and drop checks alone at the four half-pitch
offsets, each with its own output folder.

Sign-off at the worst alignment
-------------------------------

The whole run ``signoff run signoff/dpda.toml --record -j 8 --out
build/signoff/closing`` at commit b651a57, on the same layout, gave SIGNOFF
PASS with 30 checks passed, and read at 25 um east and 12.5 um north:

.. code-block:: none

   PASS  ir           2 of 2 items passed, 2927 s
           drop/VDD: 2.789 % (at most 3), 19.5 mV at u_mat_mem_3.u_macro (184.15, 22.272)
           drop/VSS: 1.4126 % (at most 3), 9.89 mV at hold14297 (144.207, 179.28)

Sign-off at the half-pitch offsets
----------------------------------

``signoff run signoff/dpda.toml --only power,ir -D bumps=TAG`` on the layout
of f71108e (6_final.def md5 4202aac9), each in its own folder:

.. list-table::
   :header-rows: 1

   * - Alignment
     - VDD
     - VSS
   * - 0, 0
     - 2.16%, 15.2 mV at u_mat_mem_0
     - 2.64%, 18.5 mV at u_ht_mem_1
   * - 25 um east
     - 2.72%, 19.1 mV at u_mat_mem_3
     - 1.37%, 9.6 mV at a hold buffer
   * - 25 um north
     - 1.90%, 13.3 mV at u_mat_mem_0
     - 2.66%, 18.6 mV at u_ht_mem_1
   * - 25 um both
     - 2.48%, 17.3 mV at u_mat_mem_3
     - 1.34%, 9.4 mV at a hold buffer

Power on the workload was 130.5 mW in each. The memories take their Liberty
power plus the specification's figure, as the plan states. Each run took 36
minutes, 26 of them in the power check.

Not checked
-----------

The estimate prices cells at a flat toggle rate, and its figures only rank
grids. Alignments between the 12.5 um steps were not swept. Current density
in the grid is not judged, since the kit's LEF gives no limit. The chip's own
drop adds to these figures.
