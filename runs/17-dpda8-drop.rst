Eight-lane derivative: drop
===========================

The drop was priced before the outline was fixed, by sign-off's power and
drop checks from the eight-lane workload, on the first eight-lane layout
that they take. That layout is the flow of commit 21d050e (before the clock
gates were put at one depth), with the outline of the run record Eight-lane
derivative: trial and outline. The feed points of the five alignments of the
assumed bump array on the new outline come from scripts/power_sources.py
(``make dpda8-power-sources``), and each alignment ran alone, two at a time::

   signoff run signoff/dpda8.toml --only power,ir -D bumps=TAG -j 2 --out build/signoff/dpda8-ir-TAG

25_25 ran on a copy of that layout (``-D layout=6_first``), because the
final layout was rebuilt in build/dpda8 while it ran. Each run took about 16
minutes, 11 of them in the power check.

Power
-----

The workload gives 137.1 mW over 113,341 ns: 84.3 mW in the memories (their
Liberty figures and the specification's per-macro power, so an estimate),
13.0 mW in the clock tree, 31.3 mW in registers and 8.5 mW in logic. Release
1.0 gave 130.5 mW on the same workload at three lanes. The plan expected the
logic's average power to rise by about 2.3 times, but that figure holds for
the update's window alone. Sign-off averages over the whole workload, whose
capture, load and read-back do not scale with the lanes, and the memories,
which take most of the power, do the same work in either build.

Drop
----

.. list-table::
   :header-rows: 1

   * - Alignment (um east, north)
     - VDD
     - VSS
     - Worst node
   * - 0, 0
     - 2.20%
     - 1.61%
     - VDD at u_mat_mem_3 (192.6, 22.3), 15.4 mV
   * - 25, 0
     - 1.64%
     - 2.02%
     - VSS at u_ht_mem_1 (192.6, 184.3), 14.1 mV
   * - 0, 25
     - 2.02%
     - 1.67%
     - VDD at u_ht_mem_0 (192.6, 205.8), 14.2 mV
   * - 25, 25
     - 1.61%
     - 2.36%
     - VSS at u_ht_mem_1 (192.6, 184.3), 16.5 mV
   * - 25, 12.5
     - 1.67%
     - 2.08%
     - VSS at u_ht_mem_1 (192.6, 184.3), 14.6 mV

Every alignment is within the 3% limit, with 0.64 points to spare at the
worst (25, 25). The worst nodes are memory pins on the east edge: the
south-east matrix memory, as in release 1.0, and the head and tail memories.
Release 1.0's worst node was 2.79% at the south-east matrix memory. Why the
derivative's outline drops less there was not analysed. No lever was
needed, so the grid and the outline follow release 1.0's rule and scripts.
signoff/dpda8.toml names 25_25 for the whole run, and ``make
dpda8-ir-alignments`` judges the other four on the final layout.

Not run: alignments between these steps of 25 and 12.5 um, and the drop at
the slow corner.
