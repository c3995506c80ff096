Release 1.0
===========

Release 1.0 is commit e8737d2. It was cloned into a new folder with build/
linked to an empty folder, and built and judged there from the committed
files alone, on this machine's 15 cores.

Runs
----

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Wall time
     - Result
   * - Flow, views and own checks, whole sign-off run, drop at four
       alignments
     - ``make signoff SIGNOFF_JOBS=8 NUM_CORES=8``
     - 86 min (18:14 to 19:40)
     - every step passes; whole run SIGNOFF PASS, 31 checks
   * - Equivalence of the synthesized and routed netlists
     - ``make equivalence equivalence-route NUM_CORES=8``
     - 1.2 min
     - both equivalent to the RTL, the reference's x free
   * - Release run ``release``
     - ``signoff run signoff/dpda.toml --release -j 7 --out
       build/signoff/release``
     - 71 min (19:11 to 20:22)
     - SIGNOFF PASS, 31 checks

The release run started while ``ir-alignments`` still ran, with seven cores
beside its four runs, because both read only the finished layout. A first
attempt with ``--release --record`` stopped at once (sign-off refuses to
write the record in a release run). The record check of both runs compared
their figures with runs/signoff.csv, which neither run rewrote.

The last lines of the release run:

.. code-block:: none

   PASS  drc          3 of 3 items passed, 4075 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       4 of 4 items passed, 162 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dpda: 31 passed; not applicable: frozen, antenna, levels

And of the project's own checks in ``make signoff``:

.. code-block:: none

   XCHECK PASS
   link: PASS
   rules: PASS
   SCAN PASS
   check_floorplan: all checks passed
   slvt_share: PASS, SLVT is 11.27% of 92084 cells, at most 25%
   clock_report: 5_route slow insertion 335.0 ps (limit 380), skew 30.7 ps (limit 60) PASS
   clock_report: 5_route fast insertion 198.5 ps (limit 380), skew 16.6 ps (limit 60) PASS

Comparison with the README
--------------------------

The flow in the release checkout wrote 6_final.def with md5 4202aac9, the
same file as the build behind the README, and 5_route.def is unchanged too.
The whole run and the release run give the same 101 figures and item texts
as the run ``closing``, apart from the RTL simulation time, the folder
names in the texts and the record check, which ``closing`` wrote (with
``--record``) and these runs compared, so they count 31 checks to its 30. The README's figures against the release checkout:

.. list-table::
   :header-rows: 1

   * - Figure
     - README before
     - Release checkout
   * - Update length, fraction of the bound
     - 119,214 cycles, 0.890
     - 119,214 cycles, 0.890
   * - Outline
     - 55,980 um2
     - 55,980 um2
   * - Coverage of lines, branches
     - 98.5%, 97.4%
     - 98.5%, 97.4%
   * - Mutants, control mutants
     - 90%, 95%
     - 90%, 95%
   * - Planted faults
     - 4 of 4
     - 4 of 4
   * - Placed cells
     - 92,084
     - 92,084
   * - Routed utilization
     - 66.0%
     - 66.3% (sign-off, cells, taps and memories over the core)
   * - SLVT share
     - 11.3%
     - 11.27%
   * - Setup, hold
     - +25.3 ps (func, SS), +6.1 ps (FF)
     - +25.3 ps, +6.1 ps
   * - Worst transition
     - 102.6 ps at ``scan_in[11]``
     - 102.6 ps at ``scan_in[11]``
   * - Insertion delay, skew
     - 335.0 and 198.5 ps, 30.7 and 16.6 ps
     - the same
   * - Power at TT
     - 130.5 mW
     - 130.5 mW
   * - Drop at the worst alignment, VDD and VSS
     - 2.79%, 1.41%
     - 2.79%, 1.41%
   * - Drop at the half-pitch offsets, worst VDD and VSS
     - 2.72%, 2.66%
     - 2.72%, 2.66%
   * - Scan chains
     - 16 flush, 1,063 or 1,064 and 752 flops
     - the same
   * - Views
     - LEF and Liberty equal to a rebuild
     - ``rebuilt`` passes, 3 of 3

The utilization row was wrong in the README and in the integration notes. It
divided the cells and memories by the core and left out the taps (176 um2),
while sign-off's utilisation figure counts them. Both documents now give
66.3%. No other figure differed.

Not rerun
---------

The release checkout did not rerun the lane-count trial (``tests/lanes``,
3, 7 and 10 lanes, at d9e134b), the drop estimate over 16 alignments
(``make grid-estimate``), the k-induction proof of the held pivot_error
mutant (fb7d23e), the rebuild of the C model and its expected results
(``make -C tests/model``) or ``make ci``. The README's rows for these keep
their own commits. The release run's DRC read its sample of 116 of the 580
windows, as every run does. The times above come from this machine, with
the release run sharing the cores for its first half hour.
