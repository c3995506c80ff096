Continuous integration time
===========================

``make ci`` took 50 minutes on a fresh clone at commit af4b974, against an
aim of 30. It ran its parts one after another: the function checks
(``signoff run --only lock,design,bench,coverage,mutants -j 8``), the link
unit benches and the four-state check, the flow through the GDS, the early
check and the floorplan and scan check, the scan flush, sign-off's layout and
slack checks on the routed design (placement, macros, grid, routing, slack,
constrained) and equivalence of the routed netlist. That run did not time
its parts.

Change
------

In 069b7e9 the function checks run beside the flow (``make -j 2 ci-function
ci-flow``), at fixed thread counts within ``nproc``: eight threads for the
flow, and the rest, between two and six, for the function checks. The flow
stops after detailed routing, which fails on any router violation, and the
early check and the floorplan and scan check run on the placed design
before routing. Sign-off's layout and slack checks, the scan flush, the unit
benches and the four-state check move to ``make signoff``, with the GDS and
the views. CI keeps what the specification lists for it: lock, design,
bench, coverage and mutants; the flow at full size through detailed routing
with its router DRC and slack gates (the route stage stops below -20 ps at
global route, and sign-off's slack check runs in make signoff); the early
check; the floorplan and scan check; and equivalence of the last netlist.

Result
------

``make ci`` in a fresh clone of commit 4d9ea76, build/ empty, on this
machine's 15 cores:

.. code-block:: none

   ci: flow start 17:05:19
   ci: function checks start 17:05:19
   ci: placed 17:06:22
   ci: function checks end 17:12:01
   ci: early and floorplan checks end 17:12:25
   ci: routed 17:13:41
   eqcheck: PASS, /var/cache/ci-build/dpda/5_route.v equals the RTL
   ci: equivalence end 17:14:09
           Elapsed (wall clock) time (h:mm:ss or m:ss): 8:50.11

.. list-table::
   :header-rows: 1

   * - Part
     - Before (af4b974)
     - After (4d9ea76)
   * - Whole ``make ci``
     - 50 min
     - 8.8 min
   * - Function checks
     - not timed
     - 6.7 min, beside the flow
   * - Synthesis and placement
     - not timed
     - 1.1 min
   * - Early check, floorplan and scan check
     - not timed
     - 6.0 min, sharing the cores with the function checks
   * - Clock tree and routing
     - not timed
     - 1.3 min
   * - Equivalence of the routed netlist
     - not timed
     - 0.5 min

The routed DEF equals the one of the signed-off build (5_route.def md5
7a3ac3fb). The run called ``make ci`` directly, without .ci/run's package
step, and ran on this machine, not on the CI host, whose core count may
differ.
