First sign-off runs
===================

The first whole run (``signoff run signoff/dpda.toml``, layout of commit
f963e14) took about an hour at four jobs. Every check that reads the final
netlist stopped at once:

.. code-block:: none

   ERROR rtl          0 of 1 items passed, 60 s
           error run: yosys exited with 1: layout/final.v:402109: ERROR: Cannot
           add cell `\scan_enable_chain_0' because a signal with the same name
           was already created

The scan stitch gave each scan-enable buffer and its output net one name. The
nets now carry ``_net`` in their names. Port buffering was also missing on
``link_in_valid`` (``fail port_buffers``), and the functional-mode scan budgets
were written against the clock pin but judged against the mean arrival
(``fail input_delay/func``). Both were fixed, and the layout was built again.
The checks that had stopped were then run alone on the rebuilt layouts.

.. list-table::
   :header-rows: 1

   * - Check
     - Whole run, f963e14
     - Partial runs on the rebuilt layouts
   * - lock, design, bench, coverage, size
     - pass
     - 
   * - placement, grid, macros, lvs, routing
     - pass
     - placement and grid pass again
   * - slack (func and shift, SS and FF), corners, clocks, constrained,
       exceptions
     - pass (42 of 42 slack items)
     - slack passes again on the layout of 4ca1103 (42 of 42)
   * - rtl, structure, equiv, power
     - stopped (netlist names)
     - pass (rtl with 1,196 of 51,153 points on random cycles)
   * - crossings
     - stopped (netlist names)
     - pass, once the link synchronizers' clears are listed under gated_by
   * - parasitics
     - fail (723 nets, the duplicated names)
     - pass on the layout of 4ca1103
   * - electrical
     - fail (port buffer on ``link_in_valid``)
     - pass on the layout of 4ca1103 (13 of 13)
   * - sdc
     - fail (scan budgets against the mean arrival)
     - fixed in the configuration, not yet re-run
   * - gatesim
     - synthesized netlist passes from three random starts and all ones,
       final netlist stopped (netlist names)
     - not yet re-run
   * - ir
     - stopped (netlist names)
     - pass, 2.50% (17.5 mV) at 130.5 mW, fed at the block's M9 pins
   * - drc, goals, record
     - had not reported when this record was written
     - 

The locked goal ``bench_update_cycles`` (64,000) is the bound for eight lanes
and stands in signoff/pending, since three lanes are built (119,210 cycles
against 134,000).
