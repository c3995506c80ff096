Derivative: the scan enable's slew
==================================

The derivative's whole run on its layout with release 1.4's function
(commit dff94a3's sources, run record Release 1.4: the fabric reset at
fabric_clk edges) failed sign-off's electrical check: six pins of one net
behind ``scan_en`` reached up to 255.3 ps of transition at SS against the
240 ps limit. This record gives the cause, the flow change of commit
2bbf25b and the derivative's layout and whole runs with it.

Cause
-----

The net was ``net205``, driven by ``rebuffer205`` (BUFx2 at 127.3, 132.8 um),
a buffer that the route stage's repair had put into the scan enable's
distribution. It drove ten loads: the test enables of the clock gates of
lanes 0 to 4, three NOR2 gates and the input of the buffer
``load_slew15662``. The router's timer, reading sign-off's SS parasitics of
that layout with ``scan_en`` free, gave 255.8 ps of slew on that net; at
global route it gave 248.6 ps, and the net did not exist yet after the
clock tree stage (13.5 ps on the net it later split).

The functional constraints hold ``scan_en`` at 0 by case analysis. The
timer propagates no slew on a constant net, so no ``repair_design`` of the
flow ever saw these nets, and the flow's limit reports listed none of them.
Run record Eight-lane derivative: first full pass and closure met the same
class of failure on the scan enable's leaf buffers, and mended it then by
leaf runs of 30 flops, which did not reach nets that the route stage's
repair creates.

With ``scan_en`` free at global route and a 220 ps threshold, the
derivative's layout of dff94a3 showed ten pins, all on ``net205``; release
1.4's showed none.

Change
------

Commit 2bbf25b adds ``repair_scan_enable_design`` to the route stage: after
the setup and hold repairs at global route, the case analysis on
``scan_en`` is removed, ``repair_design -slew_margin 8`` runs, and the port
is held at 0 again. The 8% margin covers the up to 3% by which the global
routes read these nets under the extracted figure. Timing repair never
runs with the port free. ``report_scan_enable_limits`` lists the slew,
capacitance and fanout violators with the port free at global route and
after extraction. Commit 824e74d moved the two router steps that OpenROAD
has no command for into the hooks of tools/ and left both layouts
unchanged.

The margin applies to every net in that one repair, not only to the nets
behind ``scan_en``. On both layouts only nets behind ``scan_en`` were over
the threshold, and release 1.4's layout came out unchanged.

Results
-------

Both layouts were built from empty at eight threads with the flow of commit
824e74d (``make rel14`` and ``make dpda8``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative at dff94a3
     - Derivative at 2bbf25b and 824e74d
   * - Scan enable repair at global route
     - not run
     - 1 slew violation; 1 cell resized, 1 buffer inserted
   * - Final DEF md5
     - 4998dd98
     - 8925857c
   * - Setup / hold after routing, flow's timing (ps)
     - +19.2 / +6.1
     - +19.0 / +6.4
   * - ``compute_clk`` insertion SS / FF, routed (ps)
     - 358.4 / 218.7
     - 360.2 / 220.7
   * - ``compute_clk`` skew SS / FF, routed (ps)
     - 15.8 / 16.8
     - 17.0 / 18.5
   * - Clock gates
     - 8
     - 8, all at depth 5
   * - Router violations
     - 0
     - 0
   * - Cells, SLVT share
     - 114,341, 9.14%
     - 114,342, 9.14%
   * - Limits with ``scan_en`` free after extraction
     - not reported
     - no violators

Release 1.4's final DEF is unchanged (md5 e0632494), so its whole run on
commit dff94a3 stands for the new flow.

A first sign-off run of the slack and electrical checks alone
(``signoff run signoff/dpda8.toml --only slack,electrical -j 4``) on the
layout of 2bbf25b passed both: setup +23.3 ps at SS, hold +6.0 ps at FF, no
pin over its limit, the worst transition 111.4 ps at ``scan_in[11]`` at SS.

The project's own checks in ``make dpda8-signoff`` passed on that layout:
the synthesized and routed netlists are proved equal to the RTL, the
four-state check, the scan flush of all 16 chains, the floorplan and scan
check (19,877 of 19,877 flops on the scan enable tree), the SLVT share and
the rules benches in both simulators.

Whole runs
----------

``make dpda8-signoff SIGNOFF_RECORD=--record NUM_CORES=8`` on commit
824e74d rebuilt the derivative from empty, ran the project's own checks
above (all passed again) and then ``signoff run signoff/dpda8.toml -j 4
--record``, alone at first and beside a CI run for 31 minutes. With the
configuration of that commit, which judged the drop with the bump array
25 um east and 25 um north, it gives **SIGNOFF PASS**: 29 checks pass, and
frozen, antenna, rebuilt, levels, record have nothing to judge.

.. code-block:: text

   electrical  slew/func/SS   0 pins over; worst scan_in[11] 0.1114 ns (at most 0.15)
   slack       setup/func/SS  0.023265 ns (at least 0), u_solver.u_recip.multiplier_b[10]
               hold/func/FF   0.005967 ns (at least 0), u_basis.stream_addr[10]
   ir          drop/VDD  1.4801 % (at most 3), 10.4 mV at rebuffer3442 (166.239, 32.13)
               drop/VSS  2.3466 % (at most 3), 16.4 mV at u_ht_mem_1.u_macro (192.628, 184.344)
   mutants     all 90 % (27 of 30), control 85 % (17 of 20)
   SIGNOFF PASS dpda8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``scan_en`` in shift, from the run's shift-mode timing: setup +5.79 ns at
SS, hold +70.4 ps at SS and +39.8 ps at FF. Power on the workload is
136.9 mW at TT (estimate), placed cells 114,342 at 66.7% utilization.

25/25 was the worst alignment of the derivative's 12.5 um sweep, but the
finer sweep of run record Static drop between the sweep's steps had found
VSS over 3% with the array 6.25 um east on an earlier layout of the same
grid. The make target then ran sign-off's power and drop checks at four
more alignments (``signoff run signoff/dpda8.toml --only power,ir -D
bumps=0_0 -j 2`` and so on, two at a time), and the same command judged
6.25/18.75 and 6.25/12.5, all on the layout above (final DEF md5 8925857c):

.. list-table:: Static drop of the derivative, sign-off's power and drop checks (estimate)
   :header-rows: 1

   * - Bump array east / north (um)
     - VDD
     - VSS
     - Worst VSS cell
   * - 0 / 0
     - 2.2151%
     - 1.9067%
     - a solver register
   * - 25 / 0
     - 1.4719%
     - 2.0039%
     - ``u_ht_mem_1``
   * - 0 / 25
     - 2.0191%
     - 1.9261%
     - a clock buffer
   * - 25 / 12.5
     - 1.4791%
     - 2.0713%
     - ``u_ht_mem_1``
   * - 25 / 25 (whole run)
     - 1.4801%
     - 2.3466%
     - ``u_ht_mem_1``
   * - 6.25 / 12.5
     - 1.6619%
     - **3.1421%**
     - ``u_ht_mem_1``
   * - 6.25 / 18.75
     - 1.4723%
     - **3.2054%**
     - ``u_ht_mem_1``

The drop at 6.25 um east misses the 3% limit as on the earlier layout
(3.15% and 3.21% there): the derivative's grid was not changed. Commit
e17515c therefore makes the configuration judge 6.25/18.75, the worst
alignment found, as release 1.4's configuration judges its own, and lists
the miss in signoff/pending. With that row a power and drop run at a
passing alignment reports the row as having nothing under it, so the make
target no longer runs the other alignments; the table above is their last
judgement.

The second whole run, ``make dpda8-signoff SIGNOFF_RECORD=--record
NUM_CORES=8`` on commit e17515c with the same layout and own checks (all
passed), alone at first and beside a CI run for 28 minutes, gives
**SIGNOFF OPEN**: 28 checks pass, ir is open, and frozen, antenna, rebuilt,
levels, record have nothing to judge. Its other figures equal the first
run's, and runs/signoff.csv holds them (``--record``).

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 2504 s
           fail drop/VSS: 3.2054 % (at most 3), 22.4 mV at u_ht_mem_1.u_macro (192.628, 184.344) [open: ...]
   SIGNOFF OPEN dpda8 (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, record

CI: fresh clones with ``HOME`` unset passed ``.ci/run`` on seven cores
beside the whole runs, in 1,879 s at commit 832e30a and in 1,697 s at
commit e17515c.

What stays open or unchecked
----------------------------

* The drop exceeds 3% on VSS with the bump array 6.25 um east, at the east
  head and tail memory; the grid was not changed.
* The slew margin of the scan enable's repair applies to every net in that
  repair; only the two layouts above were judged.
* The derivative's routed skew moves with small netlist changes (59.2 ps at
  SS on the first layout with the mend, 15.8 and 17.0 ps since); the cap has
  been met on each layout laid out.
