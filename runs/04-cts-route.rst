Clock tree, routing and hand-off views
======================================

These are the first runs of the clock tree, routing, finishing and view
stages (flow/cts.tcl, flow/route.tcl, flow/finish.tcl, flow/views.tcl) at
three lanes. They started from the synthesized netlist of the 191.43 x
287.01 um outline, placed with a copy of the floorplan stage whose macros
stand on the M4 tracks (see Routing below). Each stage ran with
four threads.

Clock tree
----------

The twelve macro clock pins are taken off ``compute_clk`` before the tree is
built, so that the tree builder does not give them a tree of their own. The
tree is then built with LVT buffers (BUFx4, BUFx8 and BUFx12f, a BUFx16f at
the root), a skew limit of 40 ps and the wide-spacing rule on the root nets.
Clock wires are estimated with M5's resistance. After the tree, every macro
gets a BUFx12f leaf of its own, driven from the tree net that feeds the leaf
buffers of the nearest registers, so that the macro lands at the registers'
depth.

The tree has seven buffer levels above every register. The three lane clock
gates all sit at the same depth, below five buffers and above two, so a
gated register has one cell more on its clock path than an ungated one. The
tree builder balances that gate against the free branches by sizing and
wire, and the gated lanes arrive within the spread of the other groups. No
register has two gates above it.

The first trial used a BUFx4 macro leaf. A macro clock pin loads its leaf
with 25 fF, and the BUFx4 then gave an 84 ps edge and a 62 ps delay, where a
register leaf takes 37 ps. The macros were about 38 ps late:

.. list-table:: Macro leaf, right after the tree, on the 200.124 x 300.240 um trial outline
   :header-rows: 1

   * - Leaf cell
     - Register arrivals at SS (ps)
     - Macro arrivals at SS (ps)
     - Insertion SS / FF (ps)
     - Skew SS / FF (ps)
   * - BUFx4
     - 318.0 to 325.9
     - 355.9 to 361.1
     - 361.1 / 211.2
     - 43.1 / 24.6
   * - BUFx12f
     - 318.0 to 328.1
     - 324.8 to 330.0
     - 330.0 / 196.8
     - 11.9 / 10.3

The equivalence check of the first tree failed at the clock pin of the
correlation memory. The nearest registers were lane registers, so the
memory had been hung below a lane's clock gate, and a head/tail memory
below another. Only registers whose clock passes no gate now lend their
tree net to a macro, and the clock report fails any macro that is clocked
behind a gate.

Arrivals are measured by scripts/clock_report.tcl over every register and
macro clock pin, grouped by unit and clock gate, and written to
reports/clock_<stage>.txt. With the skew cap set to 10 ps the script
reported ``skew 13.8 ps (limit 10) FAIL`` at SS and exited with 1, and a
limit that is not a number stops it with an error.

Routing
-------

The first route stopped at detailed routing because no pin of the four
matrix banks could be reached: 556 macro pins were off the M4 tracks. The
banks stand at y = 1.080 um, and a bank's pins lie on the M4 track grid only
when its origin is a multiple of 0.048 um. On the new outline the stream row
and the correlation memory fall off the grid too. The fix belongs in the
macro placement: each macro is moved by less than one track pitch, down for
the north row and the east stack, up for the banks on the south edge, until
its signal pins are centred on M4 tracks.

With the macros on the tracks, the router left two M4 spacing markers at
x = 175.79 um, where the pins at the edge of one head/tail memory face the
obstruction of the memory stacked directly on it. A gap of 0.192 um between
the stacked macros cleared both.

Timing read at global route was kept after detailed routing only while the
extraction was not handed to the timer, which takes it from the SPEF file
alone. Read from the SPEF, hold at FF missed by 6.1 ps into a stream memory
data pin::

   u_stream_mem_4.u_macro/wd_in[4] (fakeram7_2048x39)  246.1  240.0   -6.1 (VIOLATED)

A repair on the extracted parasitics, with a hold margin of 2 ps and a new
detailed route of the touched nets, now follows the first detailed route.

Results
-------

The figures below come from the last run, on the netlist synthesized from the
current RTL.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Overflow
     - Router DRC
     - Run time (s)
   * - placement
     - -26.0
     - -94.7
     - ideal clocks
     - not routed
     - not routed
     - 44
   * - clock tree, before repair
     - -50.1
     - not recorded
     - -195.3
     - not routed
     - not routed
     -
   * - clock tree, after repair
     - 16.1
     - 0
     - 5.4
     - not routed
     - not routed
     - 61
   * - global route, after repair
     - 15.0
     - 0
     - 5.9
     - 0
     - not routed
     -
   * - detailed route, extracted
     - 13.9
     - 0
     - 4.0
     - 0
     - 0
     - 77
   * - finish (fill, checks, GDS)
     - as routed
     - as routed
     - as routed
     - 0
     - 0
     - 126
   * - views (SS and FF sessions)
     -
     -
     -
     -
     -
     - 39

The worst hold misses before repair are scan paths, where a flop drives the
next flop's scan input directly. The clock tree repair added 3,738 hold
buffers and global route another 1,303. The repair on extracted wires found
nothing below its 2 ps margin in this run. Hold at SS is above 17 ps at every
stage, and setup at FF above 200 ps. The cell area rose from 13,816 um2 at
placement to 14,403 um2 after routing.

.. list-table:: Clock insertion and skew of ``compute_clk``
   :header-rows: 1

   * - Point
     - Insertion SS (ps)
     - Skew SS (ps)
     - Insertion FF (ps)
     - Skew FF (ps)
   * - right after the tree
     - 343.5
     - 18.0
     - 208.6
     - 20.0
   * - after detailed routing, extracted
     - 320.5
     - 22.3
     - 192.3
     - 19.7
   * - limit
     - 380
     - 60
     - 380
     - 60

The routed figure was read again from the final database and the hand-off
SPEF by the script alone, with the same result. Global routing took 4 s and
cleared its overflow in six rounds. The detailed route took 24 s with no
marker left, and the antenna check and the wiring check found nothing. Every
row is filled with plain fillers of all three flavors, because decap cells
placed after routing can break spacing to wires. The routed netlist
(5_route.v) was proved equivalent to the RTL, and so was the netlist after
the clock tree.

With the macro fix in the floorplan stage, the flow's own build (``make``,
eight threads) then ran through to the GDS on the same netlist:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - Insertion SS / FF (ps)
     - Skew SS / FF (ps)
     - Router DRC
   * - after the clock tree
     - 15.6
     - 5.9
     - 348.0 / 209.2
     - 19.3 / 19.9
     - not routed
   * - after detailed routing, extracted
     - 21.4
     - 4.9
     - 325.4 / 195.6
     - 17.7 / 19.6
     - 0

Not checked
-----------

* Sign-off was not run on these layouts.
* The memories have only a typical timing view, so every figure that
  includes a macro arc is an estimate.
* The kit has no layout of the fakeram macros. They stay empty cells in the
  GDS, which the sign-off decks treat as black boxes. The top-level pin
  shapes are written on datatype 251, which the platform's layer map uses,
  and copied to datatype 20.
