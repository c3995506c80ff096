Pumori-DPDA integration
=======================

Pumori-DPDA is a flat hard macro in ASAP7 with twelve SRAMs, built with three
correlator lanes. The chip places one beside each transmit chain. The chain's
datapath abuts the west edge and drives the capture streams, and the control
fabric reaches the packet link on the south edge. Each figure below names
its run and commit as the README's table of targets does. Most come from
release 1.0, built from a clean checkout of commit e8737d2 by ``make
signoff`` and judged by the sign-off run ``release``.
The README gives the state of sign-off. Releases 1.1 to 1.4 (sections
Release 1.1 to Release 1.4) change only what those sections list.

Release 1.1
-----------

Release 1.1 adds read-back of the configuration registers (READ select 12,
interface section Memory read path). It is release 1.0's layout with a
functional ECO, built by ``make eco-views`` into build/eco/views from
commit 8fbb03e. For 1.1 the chip takes that set of views: the merged GDS,
netlist, SPEF and SDC from build/eco/views, and the LEF and both Liberty
views committed in eco/views. The views in views/ stay release 1.0's.

Nothing changes at the pins. The outline, pins, pin order, layers and
blockages are those of release 1.0 (sign-off's frozen check keeps ports,
pins, pin order, outline, placement and clock tree), and eco/views/dpda.lef
equals views/dpda.lef. The ECO adds no register, so the scan chains keep
the lengths and polarities of the table in section Scan, and the chip's test
patterns need no change. The Liberty views differ in their timing tables,
because the new logic loads some link and register nets.

.. list-table:: Release 1.1 against release 1.0
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Run, commit
   * - Placed cells
     - 92,084
     - 92,274 (250 added, 60 removed, none moved or resized)
     - sign-off ``dpda_eco`` (frozen), 8fbb03e
   * - Setup slack at SS, hold slack at FF
     - +25.3 ps, +6.1 ps
     - +25.3 ps, +6.1 ps
     - sign-off ``dpda_eco``, 8fbb03e
   * - ``compute_clk`` insertion delay at SS and FF
     - 335.0 ps, 198.5 ps
     - 335.3 ps, 198.6 ps
     - scripts/clock_report.tcl in ``make eco-route``, 8fbb03e
   * - ``compute_clk`` skew at SS and FF
     - 30.7 ps, 16.6 ps
     - 30.7 ps, 16.6 ps
     - scripts/clock_report.tcl in ``make eco-route``, 8fbb03e
   * - Power on the workload, TT (estimate)
     - 130.5 mW
     - 130.5 mW
     - sign-off ``dpda_eco``, 8fbb03e
   * - Static drop at the worst alignment found, VDD and VSS (estimate)
     - 3.02% VDD, over the 3%; 2.73% VSS
     - 2.99% VDD at 22 um east and 6.25 um north, not run at 5 um north,
       where release 1.0 fails; VSS not run at release 1.0's worst VSS
       alignment
     - sign-off ``dpda_eco``, 8fbb03e, and the run record Static drop
       between the sweep's steps, 1916708

The other figures of this document, which name release 1.0's runs, hold for
release 1.1 unless this table gives them again.

Release 1.2
-----------

Release 1.2 keeps every reply and event packet across a fabric reset: a
packet whose words were not all taken at the port before ``fabric_rst_n``
fell is sent again whole once the link reopens, and none is sent twice
(interface, section Packets across a fabric reset). It is release 1.1's
layout with a second functional ECO, built by ``make eco12-views`` into
build/eco12/views. For 1.2 the chip takes that set of views: the merged GDS,
netlist, SPEF and SDC from build/eco12/views, and the LEF and both Liberty
views committed in eco12/views. The views of releases 1.0 and 1.1 stay in
views/ and eco/views.

Nothing changes at the pins. The outline, pins, pin order, layers and
blockages are those of releases 1.0 and 1.1 (sign-off's frozen check keeps
ports, pins, pin order, outline, placement and clock tree against release
1.1's final layout), and eco12/views/dpda.lef equals views/dpda.lef. The
Liberty views differ in their timing tables and cell area.

The ECO adds 15 scan flops and a two-flop synchronizer of 2 bits, so the
chip's test patterns must change. The chains of release 1.2 are:

.. list-table:: Scan chains of release 1.2 (``make eco12-floorplan-check``)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
     - ``scan_out`` gives
   * - 0 to 4, 7 to 14
     - ``compute_clk``
     - 1,064
     - what entered
   * - 5, 6
     - ``compute_clk``
     - 1,065
     - the complement of what entered
   * - 15
     - ``fabric_clk``
     - 756
     - what entered

The 48 flops of the link and reset synchronizers, 4 more than in releases
1.0 and 1.1, stay out of the chains. make eco12-route writes the order of
each chain to build/eco12/scan_chains.txt, and the scan flush through all 16
chains passes on the final netlist (``make eco12-scan-shift``).

Two changes reach firmware. A reply is now kept until its last word has been
taken, so back-to-back READs get one reply every nine ``fabric_clk``
cycles, and with ``link_out_ready`` held the link stalls behind the second
command that needs a reply (interface, section Requests that meet). After a
fabric reset, resynchronize as follows once ``link_in_ready`` is high again:

#. Send a READ of select 12 whose argument carries a tag of your own in bits
   39:16.
#. Take the replies and events that arrive. Every reply ahead of the
   READ_DATA that echoes your tag answers a command sent before the reset,
   in the order of those commands. Events (CAPTURE_DONE, COEFFS with its
   UPDATE_DONE, PIVOT_ERROR) can come before or after it, each whole and
   once.
#. Every reply after that READ_DATA answers a command sent after it. A
   command sent before the reset whose reply did not come did not run, so
   send it again, and send a cut WRITE again in full.

A STATUS would serve as the marker too, but a STATUS_REPLY carries no tag,
so it cannot be told from the reply to a STATUS sent before the reset. The
bench run ``resync`` follows this procedure in 40 rounds of random traffic.

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Run, commit
   * - Placed cells
     - 92,274
     - 92,390 (123 added, 7 removed, none moved or resized)
     - sign-off ``dpda_eco12`` (frozen), 7837172
   * - ``compute_clk`` insertion delay at SS and FF
     - 335.3 ps, 198.6 ps
     - 335.4 ps, 198.7 ps
     - scripts/clock_report.tcl in ``make eco12-route``, 7837172
   * - ``compute_clk`` skew at SS and FF
     - 30.7 ps, 16.6 ps
     - 30.8 ps, 16.6 ps
     - scripts/clock_report.tcl in ``make eco12-route``, 7837172

The other figures of release 1.1 hold for release 1.2 unless this table
gives them again.

Release 1.3
-----------

Release 1.3 changes the power grid only, so that the block's static drop
holds 3% per rail at every alignment of the bump array below (section
Power). It is release 1.2's final layout with supply shapes added on M8:
the M8 bundle straps are 80 nm wider, the VDD straps over the pin rows of
the head and tail and matrix memories too, and 99 short VDD straps fill
free rails between bundles (run record Release 1.3: the grid ECO). No cell,
pin, signal wire, via, M9 strap or scan chain changes, and the function is
release 1.2's. ``make eco13-views`` builds its views in build/eco13/views.

For 1.3 the chip takes every view again, because M8 over M7 wires changes
their extraction: the merged GDS, netlist, SPEF at both corners and SDC of
each mode from build/eco13/views, and the LEF and both Liberty views
committed in eco13/views. eco13/views/dpda.lef equals release 1.2's apart
from its first line, since the M8 shapes lie inside the block's M8
obstruction. The netlist, pins, pin order, chains, polarities and the
firmware's view are release 1.2's (section Release 1.2).

.. list-table:: Release 1.3 against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Run, commit
   * - M8 added
     - 
     - 8,680 um2 in 2,698 pieces
     - ``make eco13``, 4b7d235
   * - ``compute_clk`` insertion delay at SS and FF
     - 335.4 ps, 198.7 ps (routed, before fill)
     - 337.5 ps, 200.1 ps (final)
     - scripts/clock_report.tcl in ``make eco12-route`` and ``make
       eco13``, 4b7d235
   * - ``compute_clk`` skew at SS and FF
     - 30.8 ps, 16.6 ps
     - 30.7 ps, 16.7 ps
     - as above
   * - Power on the workload, TT
     - 129.4 mW
     - 129.4 mW (129.44)
     - sign-off power check, ``dpda_eco13-power``
   * - Worst static drop over every alignment, VDD
     - 3.126% at 39.43 um east, 6.9 um north (sign-off), over the limit
     - 3.105% at 39.43 um east, 6 um north (sign-off ``dpda_eco13``), over the limit
     - run records Drop at every bump alignment and Release 1.3
   * - Worst static drop over every alignment, VSS
     - 2.72% at 1 um east, 18.75 um north (sign-off)
     - 2.41% at 3.73 um east, 14.5 um north (OpenROAD's solver)
     - as above

The other figures of release 1.2 hold for release 1.3 unless this table
gives them again.

Release 1.4
-----------

Release 1.4 takes ``fabric_rst_n`` into the fabric domain through a two-flop
synchronizer without a clear, so the link port, the count of packets taken
at it and the inbound FIFO's write change at the same ``fabric_clk`` edge.
At every phase of a fabric reset the block then counts exactly the words
that the port showed taken, and no packet is sent twice (interface, section
Packets across a fabric reset, which gives the edges at which the port
closes and the tables that follow). Releases 1.2 and 1.3 can send a packet
again whose last word the port showed taken at the edge after the pin fell.
Release 1.4 also times ``scan_en`` in shift mode against its budget, where
earlier releases held it by case analysis.

Release 1.4 is laid out anew from release 1.2's function with this patch, by
the release flow's scripts and settings, and then given release 1.3's M8
edit (``make rel14``, in build/rel14/final). Its outline, pins, pin order,
macro places, layers, blockages and supply grid are release 1.3's, and
rel14/views/dpda.lef equals eco13/views/dpda.lef. Every cell stands
elsewhere, so the chip takes every view again: the merged GDS, netlist,
SPEF at both corners and SDC of each mode from build/rel14/final/views
(``make rel14-views``), and the LEF and both Liberty views committed in
rel14/views.

The two flops of the new synchronizer replace the two of the old one, so
48 flops stay out of the chains, as in release 1.2. The chains of release
1.4 are:

.. list-table:: Scan chains of release 1.4 (``make rel14-scan-shift``, 7b3a600)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
     - ``scan_out`` gives
   * - 0 to 6, 8 to 13
     - ``compute_clk``
     - 1,064
     - what entered
   * - 7, 14
     - ``compute_clk``
     - 1,065
     - the complement of what entered
   * - 15
     - ``fabric_clk``
     - 756
     - what entered

One change reaches firmware. After ``fabric_rst_n`` falls on a running
block the port stays open for up to three more ``fabric_clk`` edges, until
edge c, so your receiver must count a word taken or accepted at any edge at
which the port showed it, even while the pin is low. At power-up the port
instead shows the random state of its registers until edge c, so ignore
``link_out`` and send nothing on ``link_in`` until the link first opens,
when ``link_in_ready`` rises after both resets have risen. The
resynchronization procedure of release 1.2 (section Release 1.2) stands,
with the tables of the interface now counted from edge c.

.. list-table:: Release 1.4 against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
     - Run, commit
   * - Layout
     - release 1.2's placement and routing with an M8 edit
     - placed and routed anew (final DEF md5 e0632494), the same M8 edit
     - ``make rel14``, 7b3a600
   * - Placed cells, registers
     - 92,390, 16,766
     - 92,672, 16,766
     - sign-off ``dpda_rel14``, dff94a3
   * - ``compute_clk`` insertion delay at SS and FF
     - 337.5 ps, 200.1 ps
     - 326.8 ps, 195.7 ps
     - scripts/clock_report.tcl in ``make rel14``, 7b3a600
   * - ``compute_clk`` skew at SS and FF
     - 30.7 ps, 16.7 ps
     - 20.6 ps, 14.4 ps
     - as above
   * - Sign-off slack, setup at SS and hold at FF
     - +25.3 ps, +6.1 ps
     - +27.3 ps, +4.6 ps
     - sign-off ``dpda_rel14``, dff94a3
   * - ``scan_en`` in shift, setup at SS, hold at SS and FF
     - not timed
     - +5.76 ns, +94.4 ps and +56.1 ps
     - as above
   * - SLVT share
     - 11.37%
     - 10.65%
     - ``make rel14-slvt``, 7b3a600
   * - Power on the workload, TT
     - 129.44 mW
     - 129.45 mW (estimate)
     - sign-off ``dpda_rel14``, dff94a3
   * - Static drop at 39.43 um east, 6 um north, VDD and VSS
     - 3.105%, not recorded
     - 3.116%, 1.92% (estimate), over the limit on VDD
     - as above

The other figures of release 1.3 hold for release 1.4 unless this table
gives them again.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Run, commit
   * - Outline
     - 193.59 x 289.17 um (55,980 um2), origin at the lower-left corner
     - sign-off ``release``, e8737d2
   * - Core
     - 191.43 x 287.01 um, 1.08 um inside the outline
     - sign-off ``release``, e8737d2
   * - Placed cells
     - 92,084 in the final netlist, 66.3% of the core with the taps and
       the twelve memories
     - scripts/slvt_share.tcl on 6_final.def, e8737d2; sign-off ``release``, e8737d2

The outline is a whole number of sites (0.054 um) and rows (0.27 um). The
layout was built and checked in R0 only. Place the block with its origin on a
multiple of 0.048 um in x and y, so that each signal pin lies on an M4 or M5
routing track of the chip. A mirrored copy puts its pins on other edges and
needs its origin chosen again for the tracks.

The signal pins are on the west and south edges. Positions are pin centres
from the origin. Each pin is 0.024 um wide and reaches 0.4 um into the block
from its edge, and neighbours are 0.192 um (four tracks) apart. The north and
east edges have no pins.

.. list-table:: Signal pins (``make finish``, e8737d2)
   :header-rows: 1

   * - Edge, layer
     - Pins, in order along the edge
     - Position (um)
     - Direction
   * - west, M4
     - ``cap_fb_valid``
     - y 117.468
     - in
   * - west, M4
     - ``cap_fb_data[31]`` down to ``cap_fb_data[0]``
     - y 117.276 to 111.324
     - in
   * - west, M4
     - ``compute_rst_n``
     - y 111.132
     - in
   * - west, M4
     - ``compute_clk``
     - y 110.940
     - in
   * - west, M4
     - ``cap_pd_valid``
     - y 110.748
     - in
   * - west, M4
     - ``cap_pd_data[31]`` down to ``cap_pd_data[0]``
     - y 110.556 to 104.604
     - in
   * - south, M5
     - ``scan_en``
     - x 38.268
     - in
   * - south, M5
     - ``scan_in[0]`` to ``scan_in[15]``
     - x 38.460 to 41.340
     - in
   * - south, M5
     - ``link_in_valid``
     - x 41.532
     - in
   * - south, M5
     - ``link_in_data[0]`` to ``link_in_data[63]``
     - x 41.724 to 53.820
     - in
   * - south, M5
     - ``link_in_ready``
     - x 54.012
     - out
   * - south, M5
     - ``fabric_rst_n``
     - x 54.204
     - in
   * - south, M5
     - ``fabric_clk``
     - x 54.396
     - in
   * - south, M5
     - ``link_out_valid``
     - x 54.588
     - out
   * - south, M5
     - ``link_out_data[0]`` to ``link_out_data[63]``
     - x 54.780 to 66.876
     - out
   * - south, M5
     - ``link_out_ready``
     - x 67.068
     - in
   * - south, M5
     - ``scan_out[0]`` to ``scan_out[15]``
     - x 67.260 to 70.140
     - out

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Used in the block for
     - In the abstract
   * - M1, M2
     - cell pins, signals on M2, supply rails
     - obstructed over the outline
   * - M3 to M7
     - signals (the clock on M4 to M7), rail via stacks
     - obstructed over the outline, signal pins on M4 and M5
   * - M8
     - supply straps
     - obstructed over the outline
   * - M9
     - supply straps, which are also the VDD and VSS pins
     - obstructed over the outline except at the pins

The abstract obstructs M1 to M9 over the whole outline, so no chip wire can
cross the block, and you reach it only at its pins.

Keep-out
~~~~~~~~

The plan sets no keep-out around the block, and the block itself needs no
placement halo. Its rows stand 1.08 um inside the outline and its M9 straps
at least 1.04 um inside it. The outermost straps are 1.63 um from the west
edge and 1.36 um from the east edge, more than the 1.0 um that wide M9 needs,
so a chip strap can run along either edge. The block needs room for the
chip's wires at its two pin groups: M4 tracks west of the outline from y 104.6
to 117.5 um, and M5 tracks south of it from x 38.3 to 70.1 um. Abutment with
chip cells or straps was not checked, because DRC ran on the block alone.

Power
-----

The block has one supply pair at 0.7 V nominal (0.63 V at SS). Its pins are
the M9 straps of its grid, 1.6 um wide, from y 1.04 to 288.13 um. VSS and VDD
alternate every 2.7 um, so each net has a strap every 5.4 um: 37 VSS straps
from x 1.63 um and 36 VDD straps from x 4.33 um. The block has no ring, and
its M8 straps are not pins. It draws 130.5 mW on the workload at TT, an estimate
for the memories (sign-off ``release``, e8737d2).

The chip's bump map was not given, so the grid is designed and checked
against the flip-chip array below (the plan, section Power grid). You can
place that array at any alignment over the block.

.. list-table:: Bump array that the grid assumes
   :header-rows: 1

   * - Property
     - Value
   * - Bumps of one rail
     - 50 um apart on a square grid
   * - Second rail
     - offset by half a pitch (25 um) in x and in y
   * - Pad
     - 16 um
   * - Feed
     - each bump feeds the M9 straps of its net that lie under its pad
   * - Alignment over the block
     - any

The drop is static, with ideal supplies at the bumps. The limit of 3% per
rail is the specification's figure for this flat block, which holds no
hardened partition, and it is judged on the block's own drop from the bumps.
The chip's drop between its supply and the bumps adds to it. The table gives
how much of the 3% the block uses.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
     - Limit
     - Run, commit
   * - Block drop at the whole run's alignment (25 um east, 12.5 um north)
     - 2.79% (19.5 mV)
     - 1.41% (9.9 mV)
     - 3% (21 mV)
     - sign-off ``release``, e8737d2
   * - Block drop, worst of the four half-pitch offsets
     - 2.72% (19.1 mV)
     - 2.66% (18.6 mV)
     - 3% (21 mV)
     - ``make ir-alignments``, e8737d2
   * - Block drop, worst alignment found over every alignment, releases
       1.0 to 1.2 (release 1.2 swept; 39.43 um east, 6.9 um north for VDD,
       1 um east, 18.75 um north for VSS)
     - **3.13% (21.9 mV), over the limit**
     - 2.72% (19.0 mV)
     - 3% (21 mV)
     - sign-off ``dpda_eco12-cal-39.43_6.9043`` and
       ``dpda_eco12-cal-1_18.75``, run record Drop at every bump
       alignment, 9f181cd
   * - Block drop, worst alignment found, release 1.3 (39.43 um east, 6 um
       north for VDD; 3.73 um east, 14.5 um north for VSS)
     - **3.11% (21.7 mV), over the limit**
     - 2.41% (16.9 mV)
     - 3% (21 mV)
     - sign-off ``dpda_eco13`` (VDD), 20905e2; OpenROAD's solver (VSS),
       run record Release 1.3: the grid ECO

The worst alignments are found by a sweep of one whole period of the array
(run record Drop at every bump alignment): an alignment in every interval
of east shifts over which the set of fed straps stays the same, north
samples 1 um apart, and OpenROAD's solver, which reads within 0.0003 points
of sign-off, on every cell that a calibrated estimate cannot rule out. The
drop jumps by up to 0.2 points as the north shift moves by 0.25 um, so
these figures are the worst found, not bounds.

The block alone exceeds 3% on VDD when the array's east offset (the x of a
VSS bump, modulo 50 um, from the block's west edge) lies in one of these
windows, in which the VDD bump pads cover fewer straps near a matrix
memory:

.. list-table:: East offsets that the chip's bump array should avoid
   :header-rows: 1

   * - Release
     - East offset, modulo 50 um
     - Worst found there
     - Memory at the worst node
   * - 1.0 to 1.2
     - 22.13 to 23.33 um, and 39.33 to 39.53 um
     - 3.03% and 3.13% on VDD
     - u_mat_mem_3, u_mat_mem_2
   * - 1.3
     - 39.33 to 39.53 um
     - 3.11% on VDD (north offsets 6 to 6.75 um; other north offsets
       there read up to 2.90% at 1 um samples, not sampled finer)
     - u_mat_mem_2

Keep the east offset away from these windows. Beside them the solved
alignments read at most 2.97% (21.73 to 22.13 um) and 2.85% (39.53 to 40.93
um) on releases 1.0 to 1.2, and at most 2.80% on release 1.3; the
intervals from 23.33 to 24.53 um and from 38.33 to 39.33 um were not
solved: the first calibration of the estimate ruled them out, and the wider
deviation seen later does not. For release 1.3 near 23 um east the solver
read at most 2.80% at 1 um north samples; finer samples were not taken
there. The drop rests on the
memories' Liberty power plus the specification's figures, so it is an
estimate, and the chip's own drop to the bumps adds to it.

Clocks
------

``compute_clk`` (740.7 ps) enters at the middle of the west pin group and runs
a designed tree to the registers and memories. Insertion delay is the latest
arrival from the pin over every register and memory clock pin, and skew is
the spread of those arrivals, both with the SDC's 5% derate. The mean
arrival is taken midway between the early and late arrival of each register,
with the memories and clock gates left out, as the port budgets use it.

.. list-table:: ``compute_clk``, routed
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
     - Run, commit
   * - Insertion delay
     - 335.0 ps
     - 198.5 ps
     - 380 ps
     - scripts/clock_report.tcl in ``make finish``, e8737d2
   * - Skew
     - 30.7 ps
     - 16.6 ps
     - 60 ps
     - scripts/clock_report.tcl in ``make finish``, e8737d2
   * - Register arrivals
     - 304.4 to 335.0 ps
     - 181.9 to 198.5 ps
     - 
     - scripts/clock_report.tcl in ``make finish``, e8737d2
   * - Memory clock arrivals (estimate)
     - 314.1 to 334.1 ps
     - 188.2 to 193.2 ps
     - 
     - scripts/clock_report.tcl in ``make finish``, e8737d2
   * - Mean register arrival
     - 301.8 ps
     - 178.9 ps
     - 
     - sign-off ``release``, e8737d2
   * - Port registers, furthest from the mean
     - 10.7 ps
     - 4.6 ps
     - 37.0 ps
     - sign-off ``release``, e8737d2

The capture ports' 330 ps input delay counts from the mean register arrival,
so the chip must balance ``compute_clk`` against the datapath that drives
them. Its clock must reach the datapath registers that launch the capture
streams at its latency to the block's ``compute_clk`` pin plus 301.8 ps at
SS and plus 178.9 ps at FF. The 330 ps then covers the datapath's
clock-to-output, its wires to the west pins and the chip's skew against that
point. A launch later than the balance point takes its lateness from the
330 ps. An earlier one takes it from hold, because the minimum input delay is
0 ps. The balance must hold at both corners. In the written func SDC the
budget refers to the clock pin of the register nearest the mean.

``fabric_clk`` (2 ns) is not balanced against anything at the chip. The link
budgets count from the edge at the block's ``fabric_clk`` pin, so the block's
insertion on this clock falls within its share and the chip need not
match it. The two clocks are asynchronous, and the block synchronizes
between them.

.. list-table:: ``fabric_clk``, routed
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Run, commit
   * - Mean register arrival
     - 182.4 ps
     - 108.9 ps
     - sign-off ``release``, e8737d2
   * - Port registers, furthest from the mean
     - 1.8 ps
     - 2.0 ps
     - sign-off ``release``, e8737d2

Port timing
-----------

Budgets are the chip's share of each path, given as input and output delays
in the SDC of each mode. The mean arrival is that of the port's clock.

.. list-table:: Functional mode (``func``)
   :header-rows: 1

   * - Ports
     - Counted from
     - Input delay, max and min
     - Output delay, max and min
   * - ``cap_fb_valid``, ``cap_fb_data``, ``cap_pd_valid``, ``cap_pd_data``
     - ``compute_clk``, mean arrival
     - 330 ps, 0 ps
     - 
   * - ``link_in_valid``, ``link_in_data``, ``link_out_ready``
     - ``fabric_clk`` at the pin
     - 1.0 ns, 0 ns
     - 
   * - ``link_in_ready``, ``link_out_valid``, ``link_out_data``
     - ``fabric_clk`` at the pin
     - 
     - 1.0 ns, 0 ns
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``compute_clk``, mean arrival
     - 50 ps, 0 ps
     - 50 ps, 0 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``fabric_clk``, mean arrival
     - 50 ps, 0 ps
     - 50 ps, 0 ps
   * - ``scan_en``
     - held at 0
     - 
     - 
   * - ``compute_rst_n``, ``fabric_rst_n``
     - asynchronous
     - none, and the block bounds its path from the pin to the reset
       synchronizers at 600 ps
     - 

.. list-table:: Scan shift mode (``shift``), both clocks at 10 ns
   :header-rows: 1

   * - Ports
     - Counted from
     - Input delay, max and min
     - Output delay, max and min
   * - ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``, capture ports
     - ``compute_clk``, mean arrival
     - 3.0 ns, 0 ns
     - 3.0 ns, 0 ns
   * - ``scan_in[15]``, ``scan_out[15]``, link ports
     - ``fabric_clk``, mean arrival
     - 3.0 ns, 0 ns
     - 3.0 ns, 0 ns
   * - ``compute_rst_n``, ``fabric_rst_n``
     - asynchronous
     - as in ``func``
     - 

In shift mode ``scan_en`` is timed as an input, so its switch between shift
and capture meets the budget above at both corners on release 1.4 (section
Release 1.4). Releases 1.0 to 1.3 hold it at 1 by case analysis there, and
their shift-mode timing leaves its paths out.

The SDC of both modes takes every input as driven by a BUFx2_ASAP7_75t_L
and every output as driving 10 fF. The input nets carry 4 fF (capture
ports) or 10 fF (the rest). Your drivers must give at most the SDC's max
transition at the block's inputs. The reset pins can be driven from any clock
or from none.

.. list-table:: Transitions
   :header-rows: 1

   * - Figure
     - Value
     - Run, commit
   * - The SDC's max transition at input and output ports, both modes
     - 150 ps
     - constraints of both modes
   * - The SDC's max transition on the rest of the design
     - 240 ps
     - constraints of both modes
   * - Worst transition at SS, against these limits
     - 102.6 ps at ``scan_in[11]``, no pin over either limit
     - sign-off ``release``, e8737d2

Resets
------

Both resets are asynchronous and active low. ``compute_rst_n`` acts at once
in the compute domain. ``fabric_rst_n`` acts in the fabric domain at the
second ``fabric_clk`` edge at which its two-flop synchronizer holds the pin
low, so the link port closes at an edge and the block counts exactly the
words that the port showed taken. Each domain sees the other's pin through a
two-flop synchronizer, within three cycles of its clock, on assertion as on
release. Releases 1.0 to 1.3 clear the fabric domain at once.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Seen by the other domain
     - Minimum low time
   * - ``compute_rst_n``
     - the capture, the update, the registers and the compute side of the
       link
     - within three ``fabric_clk`` cycles
     - 16 ns, with both clocks running
   * - ``fabric_rst_n``
     - the link interface, the packet framing and the fabric side of the
       link
     - within three ``compute_clk`` cycles
     - 16 ns, with both clocks running

You can apply the resets alone or together, in any order, and you need not
synchronize either pin to a clock. The 16 ns covers the round trip of a link
close, three cycles of each clock (8.2 ns), as the plan derives in its
section Clocks, resets and modes. Either reset closes the link within three
``fabric_clk`` cycles of falling, with ``link_in_ready`` low. The link reopens
at most 16 ``fabric_clk`` cycles after the later reset rises, so send nothing
until ``link_in_ready`` is high again. Capture samples are ignored while
``compute_rst_n`` is low. The registers (SKIP_FB, SKIP_PD and LAMBDA) are
cleared only by ``compute_rst_n``, so write them again after it. In the
four-state simulation no control output is unknown after reset (``make
xcheck``, e8737d2).

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - In flight
     - ``compute_rst_n`` alone
     - ``fabric_rst_n`` alone
   * - capture
     - abandoned, no capture stored
     - continues
   * - update
     - abandoned, coefficients invalid
     - continues, and its packets leave once the link reopens
   * - inbound packet
     - lost, and its remaining words are dropped as they arrive
     - lost, and the block expects a header next. Send a cut WRITE again in
       full.
   * - outbound packet
     - if cut, finished with zero words, then ABORTED
     - kept, and sent whole once the link reopens unless the port took all of
       its words before it closed. COEFFS and its UPDATE_DONE count as one
       packet. Releases 1.0 and 1.1 abandon it.
   * - registers
     - reset
     - kept
   * - memories
     - kept, with the capture-stored and coefficients-valid flags clear
     - kept

The interface document, section Resets, gives the full rules for cut and
queued packets.

Scan
----

The block has 16 scan chains. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``, and each chain stays within one clock domain.

.. list-table:: Scan chains (``make finish`` and ``make scan-shift``, e8737d2)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
     - ``scan_out`` gives
   * - 0, 1, 3, 5, 6, 8, 10, 11, 13
     - ``compute_clk``
     - 1,063
     - the complement of what entered
   * - 2, 4, 7, 9, 12, 14
     - ``compute_clk``
     - 1,064
     - what entered
   * - 15
     - ``fabric_clk``
     - 752
     - what entered

Hold ``scan_en`` high to shift. In shift mode both clocks run at 10 ns
(100 MHz) with no phase relation between them, because no chain crosses a
clock. With ``scan_en`` high the clock gates are open and no memory is
accessed. The scan flop has only an inverted output, so each flop takes the
complement of the one before it, and a chain of odd length returns the
complement of its input. Of the 16,747 registers (sign-off ``release``,
e8737d2), the 44 flops of the link and reset synchronizers stay out of the
chains. ``make place`` writes the order of each chain, from scan input to
scan output, to build/dpda/scan_chains.txt. The scan flush through all 16
chains passes on the routed netlist (``make scan-shift``, e8737d2).

Hand-off views
--------------

``make finish`` writes the merged GDS, and ``make views`` copies it and writes
the other views from the final layout into build/dpda/views. The LEF and both Liberty
views are also committed in views/, and sign-off checks that they equal a
rebuild (sign-off ``release``, e8737d2).

.. list-table::
   :header-rows: 1

   * - View
     - Built file
     - Target
     - Committed
   * - Merged GDS
     - build/dpda/views/dpda.gds, a copy of 6_final.gds
     - ``make views``
     - no
   * - Abstract LEF
     - build/dpda/views/dpda.lef
     - ``make views``
     - views/dpda.lef
   * - Liberty at SS (0.63 V, 100 C)
     - build/dpda/views/dpda_ss.lib
     - ``make views``
     - views/dpda_ss.lib
   * - Liberty at FF (0.77 V, 0 C)
     - build/dpda/views/dpda_ff.lib
     - ``make views``
     - views/dpda_ff.lib
   * - Netlist, without taps and fillers
     - build/dpda/views/dpda.v
     - ``make views``
     - no
   * - SPEF, maximum and minimum RC
     - build/dpda/views/dpda_max.spef, dpda_min.spef
     - ``make views``
     - no
   * - SDC of ``func``
     - build/dpda/views/dpda_func.sdc, written by the timer
     - ``make views``
     - source in constraints/dpda_func.sdc
   * - SDC of ``shift``
     - build/dpda/views/dpda_shift.sdc, written by the timer
     - ``make views``
     - source in constraints/dpda_shift.sdc

The kit has no layout of its SRAM macros, so the twelve memories are empty
cells in the merged GDS, and DRC and LVS took them as their LEF pins. Their
layout must be added where the chip's GDS is merged. Both SPEF files come from
the kit's single set of extraction rules, which gives one model, so they are
equal; each Liberty corner reads its own. Both source
SDC files take the mean arrival from the sign-off command's SDC helper. The
written SDC files have the budgets resolved and do not need it.

Estimates
~~~~~~~~~

The memories have only a typical timing view, which stands in for SS and FF
with a 10% derate, and their power is the typical view's plus the
specification's 5 mW per 2048x39 memory and 2 mW per smaller one. These
figures rest on that model and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run, commit
   * - Slack on paths to and from the memories
     - within the sign-off slack, +25.3 ps setup at SS and +6.1 ps hold at
       FF overall
     - sign-off ``release``, e8737d2
   * - Memory power on the workload
     - 84.3 of 130.5 mW
     - sign-off ``release``, e8737d2
   * - Static IR drop, which rests on that power
     - 3.02% VDD (over the 3%) and 2.73% VSS at the worst alignments found
     - run record Static drop between the sweep's steps, 1916708
   * - Memory clock arrivals
     - 314.1 to 334.1 ps at SS, 188.2 to 193.2 ps at FF
     - scripts/clock_report.tcl in ``make finish``, e8737d2
   * - Insertion delay at SS and FF
     - 335.0 and 198.5 ps, both set at a register, with the memories within
     - scripts/clock_report.tcl in ``make finish``, e8737d2
