First placement at three lanes
==============================

Three placements of the three-lane netlist decided the outline and two RTL
and flow changes. All were timed at SS with scan flops, clock gates, the 5%
derates and 22 ps of setup uncertainty, with ideal clocks.

The first used the outline derived from the eight-lane netlist (200.1 x
300.2 um) and met within 10.2 ps. The core was then sized from the
three-lane netlist as (12,011 + 21,871 + 177) / 0.62 um2, portrait at 1.5,
which gives 191.43 x 287.01 um. That placement missed by 58.6 ps:

.. code-block:: none

   Startpoint: u_correlator.pass_index[1]
   Endpoint:   u_correlator.b_stream[63]
   ... rebuffer5500 BUFx2   316.9
   ... load_slew6257 BUFx3  463.3   (fanout 19)
   ... _144905_ AO21x1      740.1
                            -58.6   slack (VIOLATED)

The pass-table lookup fed the five-way stream multiplexer every cycle. The
A and B selects are now registers loaded at pass setup (the correlator unit
bench still matches all 154 correlations at 3, 7, 8 and 10 lanes). The next
run missed by 56.8 ps from ``u_stream_mem_0`` into ``b_stream[59]``: 240 ps
of macro read, then three BUFx2 and an AO221 driving a 20 fF wire. The
placement stage ran only design repair, so setup repair was added after it.

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - WNS (ps)
     - TNS (ps)
     - Cells
     - Utilization
   * - outline from eight lanes
     - 200.1 x 300.2
     - -10.2
     - -25.3
     - 86,036
     - 59.4%
   * - 62% outline
     - 191.4 x 287.0
     - -58.6
     - -392.1
     - about 86,000
     - 65.0%
   * - selects registered
     - 191.4 x 287.0
     - -56.8
     - -83.3
     - about 86,000
     - 64.9%
   * - setup repair at placement
     - 191.4 x 287.0
     - +8.9
     - 0
     - 85,993
     - 64.9%

Utilization by region in the last run (scripts/utilization.tcl):

.. code-block:: none

   region                 area_um2  cells_um2   taps_um2 macros_um2    util free_util
   north band                23599       1626         72      16935   79.0%   25.5%
   north-east strip           8293       2661         38       2127   58.2%   43.8%
   band below the row        23050       9348         66       2809   53.0%   46.5%
   lanes                     11181       5756         26          0   51.7%   51.7%
   south                      8040       1732         32       2809   56.9%   33.7%
   core                      54942      13635        177      21871   64.9%   41.8%

The band below the stream row starts at 53%, as review R5 asks. SLVT is
10.4% of cells. The 16 chains hold 1,063 or 1,064 flops each on
``compute_clk`` and 751 on ``fabric_clk``, and 44 flops (the synchronizers)
stay out of them. Hold was not judged, because it means nothing before the
clock tree.
