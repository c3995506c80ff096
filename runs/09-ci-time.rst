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
   eqcheck: PASS, build/dpda/5_route.v equals the RTL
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

Release 1.1
-----------

From commit b37900f CI also runs the ECO of release 1.1: its function checks
(``signoff run signoff/dpda_eco.toml --only lock,design,bench,coverage,mutants``)
after the release's, and its stage on the routed release layout, with
equivalence of its routed netlist against the patched RTL, after the
release's flow. Both fit the 30-minute aim, so none of them moved to ``make
signoff``.

``make ci`` with HOME unset in a fresh clone of commit 8fbb03e, build/
empty, while ``make signoff`` of another clone ran beside it on the same
15 cores:

.. code-block:: none

   ci: flow start 00:54:43
   ci: function checks start 00:54:43
   ci: placed 00:55:21
   ci: early and floorplan checks end 00:58:56
   ci: routed 00:59:45
   ci: equivalence end 01:00:03
   ci: function checks end 01:00:20
   ci: ECO routed 01:00:44
   eqcheck: PASS, build/eco/5_route.v equals the RTL
   ci: ECO equivalence end 01:01:07
   ci: ECO function checks end 01:06:50
           Elapsed (wall clock) time (h:mm:ss or m:ss): 12:07.10

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - Whole ``make ci``
     - 12.1 min
   * - Release function checks
     - 5.6 min
   * - ECO function checks
     - 6.5 min, after the release's
   * - Release flow through detailed routing, with its checks and equivalence
     - 5.3 min
   * - ECO synthesis, stage through detailed routing, and equivalence
     - 1.1 min, after the release's flow

The function checks are the longer branch. Both routed DEFs equal those of
the build that sign-off judged (5_route.def md5 7a3ac3fb for the release and
ab3cd987 for the ECO). The times were taken under the load of the other run,
on this machine, not on the CI host.

Release 1.2
-----------

Release 1.2 adds its function checks after release 1.1's, and its stage and
the equivalence of its routed netlist after release 1.1's in the flow
branch. ``.ci/run`` with HOME unset, in a fresh clone with the working tree
of commit fb0e35c and the testbench patch of that time, pinned to eight CPUs
with the function checks at six jobs, passed in 22.5 minutes (07:25:38 to
07:48:08), under the load of two whole sign-off runs of other clones:

.. code-block:: none

   ci: early and floorplan checks end 07:30:51
   ci: equivalence end 07:31:22
   ci: ECO equivalence end 07:31:55
   ci: 1.2 ECO routed 07:32:25
   ci: function checks end 07:32:52
   ci: 1.2 ECO equivalence end 07:32:55
   ci: ECO function checks end 07:39:55
   ci: 1.2 ECO function checks end 07:48:08

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - Whole ``.ci/run``
     - 22.5 min
   * - Release, release 1.1 and release 1.2 function checks, one after another
     - 7.2, 7.0 and 8.2 min
   * - Flow branch, with both ECO stages and their equivalence
     - 7.3 min

The whole stays under the aim of about 30 minutes, so the release 1.2 checks
run in CI. The testbench patch changed after that run (commits c326df9 and
later), and its bench entries were not timed again in CI.

Eight-lane derivative and the final bench
-----------------------------------------

The derivative's flow through detailed routing, with the early and floorplan
checks, equivalence of its routed netlist and its function checks, follows
the flow branch once its cores are free. ``.ci/run`` with HOME unset, in a
fresh clone of commit 2ce34c5 (the bench with the seed-1 answers and the
ledger held to the interface), pinned to eight CPUs with the function checks
at six jobs, passed in 26.6 minutes (17:36:45 to 18:03:20). It ran beside
the derivative's whole sign-off run at four jobs and two rules benches:

.. code-block:: none

   ci: placed 17:37:57
   ci: early and floorplan checks end 17:43:27
   ci: function checks end 17:44:06
   ci: 1.2 ECO equivalence end 17:47:58
   ci: ECO function checks end 17:51:24
   ci: eight-lane derivative placed and checked 17:53:41
   ci: eight-lane derivative routed 17:55:18
   ci: eight-lane derivative equivalence end 17:55:44
   ci: 1.2 ECO function checks end 18:00:22
   ci: eight-lane derivative function checks end 18:03:20
   ci: exit 0 after 1595 s at 18:03:20

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - Whole ``.ci/run``
     - 26.6 min
   * - Release, release 1.1 and release 1.2 function checks, one after another
     - 7.3, 7.3 and 9.0 min
   * - Flow branch with both ECO stages and their equivalence
     - 11.2 min
   * - Derivative's flow, early and floorplan checks, and equivalence
     - 7.8 min
   * - Derivative's function checks
     - 7.6 min

The whole stays under the aim of about 30 minutes, so the derivative's parts
run in CI.

Rules benches
-------------

From commit b7395d6 CI also runs the rules benches: releases 1.0 and 1.2
after their function checks, and the derivative's after its own, each in
the simulator and in the four-state simulator. ``.ci/run`` with HOME unset,
in a fresh clone of commit 8c1d6ff, pinned to CPUs 0 to 14 with nothing else
running, passed in 30.5 minutes (1,830 s, 21:21:21 to 21:51:47):

.. code-block:: none

   ci: routed 21:28:06
   ci: 1.2 ECO equivalence end 21:30:48
   ci: eight-lane derivative equivalence end 21:38:52
   ci: 1.2 ECO function checks end 21:43:01
   ci: eight-lane derivative function checks end 21:45:31
   ci: eight-lane derivative rules benches end 21:51:35
   ci: rules benches end 21:51:47

The rules benches add about 8.8 minutes to the function branch and 6.1 to
the flow branch, most of it in building the benches with the simulator
(131 s for release 1.0's, 302 and 303 s for release 1.2's and the
derivative's, which were built side by side). The whole is at the aim of
about 30 minutes. Compiler caching was not tried.
