Eight-lane derivative: trial and outline
========================================

The derivative ``dpda8`` is release 1.2's RTL built with the lane-count
package dpda8/dpda_params.sv (LANES = 8). ``make dpda8-synth`` at commit
a5091ef gave 102,206 cells, 19,925 of them registers, and 36,716 um2 with the
macros, against 101,918 cells in the first trial at eight lanes (run record
Trial synthesis and the lane count). Synthesis estimated the clock as met with
3 ps to spare. SLVT was 9.31% of the cells.

Outline
-------

The outline follows release 1.0's rule at this synthesis. The floorplan
stage reads 15,131 um2 of cells, 21,871 um2 of macros and 182 um2 of taps, so
the core for 62% is (15,131 + 21,871 + 182) / 0.62 = 59,974 um2. Portrait at
1.5, that is 199.96 x 299.94 um. Rounded down to whole sites (0.054 um) and
rows (0.27 um), the core is 3,702 sites by 1,110 rows, 199.908 x 299.700 um.
With release 1.0's margin of 1.08 um on each side, the die is 202.068 x
301.860 um, 60,996 um2. Starting utilization is 62.1%. dpda8/settings.tcl
holds the core, and signoff/dpda8.toml holds the die area as a goal of at
most 60,997 um2.

The macros and pins are placed by release 1.0's scripts, which find the
memories and ports by query and place them from the core's edges: the stream
row on the north edge, the correlation and head/tail memories stacked at the
north-east, the matrix memories along the south edge at the east, the
capture pins on the west edge level with the spine and the link and scan
pins on the south edge west of center.

Placement
---------

Placed at SS with scan flops, clock gates, the 5% derates and 22 ps of setup
uncertainty, with ideal clocks, the design met with 29.7 ps to spare
(3_place of ``make dpda8-place``, 109,545 cells without taps, 66%
utilization). The worst paths are in the solver's multipliers and the
control unit's outbound word, not in the lanes. The stream and delay-line
paths into the lanes, read on the routed layout with its extracted
parasitics (dpda8/fanout_paths.tcl), keep at least 171 ps:

.. code-block:: none

   lane   operand    slack (ps)
   0      a_input         183.5
   0      b_input         306.8
   6      a_input         171.3
   ...
   Startpoint: u_correlator.lane_lag[18]
   Endpoint: u_correlator.lanes[6].lane.a_input[16]
     32   20.3   71.0   87.9  544.9 v _122151_/Y (OR3x4_ASAP7_75t_L)
     32   20.1   59.7   70.0  614.9 v rebuffer3244/Y (BUFx4_ASAP7_75t_L)
                             171.3   slack (MET)

So the fan-out closes in its cycle, and the stream registers, the A register
and the lag delay line are not replicated. The derivative has no RTL patch of
its own.

The placer puts the lanes in a column along the east side, between the last
stream memory and the correlation memory, where their results go, and the
solver in the south-west. That is not the plan's arrangement (lanes as a 4 x
2 array under the spine, solver south-east with the matrix memories, link and
fabric domain south-west). A trial at commit 35b6bb5 kept each lane's
registers in one cell of a 4 x 2 array of regions under the spine, the
solver's registers south-east of x = 41 um and the link's south-west of it.
The placer then keeps every other cell out of those regions, so the lanes'
own logic, the fill and the basis unit moved north between the stream
memories, and placed slack fell to -273.7 ps:

.. code-block:: none

   Startpoint: u_link.u_in_fifo.read_data[10]
   Endpoint:   u_control.stream_addr[54]          -273.7   slack (VIOLATED)
   Startpoint: u_correlator.lanes[2].lane.b_input[20]
   Endpoint:   u_correlator.lanes[2].lane.product_sum_live[82]   -245.0

The regions were taken out again (29866fa). Holding the arrangement would
need every gate of a lane in its region, and synthesis keeps no names on
gates, so this stays open.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - WNS (ps)
     - TNS (ps)
     - Cells placed
     - Utilization
   * - placer's own arrangement
     - 21d050e
     - +29.7
     - 0
     - 109,545
     - 65.8%
   * - registers in unit regions
     - 35b6bb5
     - -273.7
     - -97,880
     - not counted
     - 69.5%

Clock gates at one depth
------------------------

The first tree at eight lanes hung lanes 0, 3, 5 and 7's clock gates at depth
5 and the other four at depth 4, counted in cells from compute_clk. The
clock report now lists every gate's depth and fails when they differ, and it
failed on that routed layout (``clock gates at depths 4, 5 FAIL``). The tree
stage now moves a deeper gate up to the net above its buffer, and removes the
buffer when it has no loads left (3a2a554). Release 1.0's three gates already
stand at depth 5, so its tree does not change.

.. list-table::
   :header-rows: 1

   * - Tree
     - Gate depths
     - Insertion SS / FF (ps)
     - Skew SS / FF (ps)
     - Setup / hold after routing (ps)
   * - tree builder alone
     - 4, 5
     - 347.8 / 210.4
     - 27.1 / 23.2
     - +23.8 / +4.1
   * - gates moved up to one depth
     - 4
     - 344.4 / 210.2
     - 36.3 / 26.4
     - +20.8 / +5.2

Routing of the second tree's layout left no router violations. Global
routing ended with two gcell edges one track over the adjusted capacity, with
free tracks on both. The final layout holds 116,089 cells, 8.47% of them
SLVT.

Not run here: the hand-off views and integration notes, which follow once
the outline has joined the locked limits.
