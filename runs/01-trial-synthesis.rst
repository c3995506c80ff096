Trial synthesis and the lane count
==================================

The first full synthesis of ``dpda`` at eight lanes (commit 11ca8d7, ``make
synth LANES=8``) gave 101,918 cells, 19,827 of them registers, and 36,648 um2
of area with the macros. A scratch placement of that netlist held 108,862
cells with taps left out. Both are well over the planned 86,000, because the
solver's three 32 x 64-bit register files (the pivot column, y and c) and the
lanes' operand registers are larger than the architecture's estimate of
11,000 um2 of cells.

The lane count is the size parameter, so it was chosen from these counts.
A second synthesis at three lanes gave 81,235 cells, so a lane costs about
4,140 cells, and placement adds about 5% in repair and scan.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Synthesized cells
     - Placed cells (estimate)
     - Update cycles
     - Bound
   * - 8
     - 101,918
     - 108,862 (measured)
     - 51,403 (bench)
     - 64,000
   * - 4
     - about 85,400
     - about 89,900
     - about 94,500
     - 106,000
   * - 3
     - 81,235
     - about 85,500
     - 119,210 (bench)
     - 134,000

Three lanes come nearest 86,000 placed cells, and the first placement at
three lanes held 86,036. The update then takes 119,210 cycles against the
bound of 22,000 + 336,000 / 3 = 134,000. The locked throughput goal of
64,000 cycles is the bound for eight lanes, so it is listed in
signoff/pending as a limit that does not match the lane count built.

Synthesis's own estimate put the worst path in the basis scaling chain at
eight lanes and in a lane's multiplier input at three (-128 ps with
fan-out wire loads, before any repair). Both were met after placement and
repair (run record First placement at three lanes).
