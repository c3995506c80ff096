Register read-back ECO
======================

Release 1.1 adds read-back of SKIP_FB, SKIP_PD and LAMBDA through READ
select 12 (the interface, section Memory read path). It is made as a
functional ECO on the routed database of release 1.0: eco/rtl.patch changes
the control unit, make applies it and eco/tb.patch to a copy in
build/eco/src, and the ECO stage takes the resynthesized logic into
build/dpda/5_route.odb. Release 1.0's rtl/, tb/, constraints/, flow/ and
views/ are not edited, and ``make finish`` still gives its 6_final.def (md5
4202aac9).

The patch
---------

A READ of select 12 is served whatever runs, and when it is accepted the
selected register is loaded into bits 31:0 of the reply register. The
response of the memory pipeline two cycles later leaves those bits alone for
select 12 and writes zero into bits 127:32. No WRITE can reach the registers
in between, because the decoder holds every header while a READ waits, so
the reply shows the registers as every earlier WRITE left them. The READ
pipeline's 4-bit select already tells select 12 from the rest, so the change
needs no new flop and the scan chains keep their lengths.

Goals on the size of the edit
-----------------------------

The ECO configuration bounds the frozen figures. The bounds follow from the
patch:

* New logic: an 8-bit compare for select 12 in the decoder, a decode of word
  addresses 0, 1 and 2, a 32-bit three-way multiplexer into the reply
  register and a hold of its low 32 bits for select 12. That is about 100
  gates after mapping. The in_data bits 15:0, the registers' outputs and the
  reply register's enables gain loads, and with every release cell held in
  place repair can only buffer them, at most about one buffer for each new
  gate. Cells added: at most 300.
* Removed: the gates that fed only the reply register's low 32 bits and the
  decoder's old READ term, about two for each of those bits. Cells removed:
  at most 100.
* Resized and moved: none, because the stage holds every release cell in
  place through the routed repair. Both bounds are 0.
* Nets rerouted: about two for each added cell, plus the release nets whose
  pins change. At most 700.

First trials
------------

The router's netlist update was first given the plain synthesized netlist of
the patched RTL. It paired all registers by name but changed the kind of
16,703 of them, because the release layout holds scan flops, and it dropped
the scan chains with their 1,262 hold buffers and the scan-enable tree
(tools/logs/eco_first.txt). eco/target_netlist.tcl therefore builds the
target from the synthesized netlist with the floorplan stage's scan swap,
each register's cell as it stands in the release layout, and the release
layout's chain order, traced from each scan input through its hold buffers
(eco/release_scan.tcl). With that target, 32 register inputs get another
signal, 76 gates of the new netlist come and 60 gates go.

The first placement of those gates moved 20 release cells by one to five
sites and resized 18 in repair. The stage now holds every release cell
``FIRM`` until the routed repair is done, so repair buffers the new nets
instead. Setup slack at global routing came to +19.8 ps, and the flow's own
extracted slack after the routed repair to +19.2 ps, as in release 1.0.

.. code-block:: none

   eco: 5_eco_route: 250 cells added, 60 removed, 0 resized, 0 moved
   eco: 0 router violations left
   finish: 0 router violations after fill
   eqcheck: PASS, build/eco/6_final.v equals the RTL

Results
-------

The first whole sign-off run on the ECO layout, ``eco-first`` (commit
b37900f's stage, before the testbench patch), passed 31 checks and failed
only the record, because runs/signoff.csv had no row for the ECO
configuration yet.

A clone of commit 8fbb03e with build/ linked to an empty folder then ran
``make signoff SIGNOFF_JOBS=8 NUM_CORES=8 SIGNOFF_RECORD=--record`` (00:54
to 02:36, 102 minutes, with ``make ci`` of another clone beside it for
the first 12). Release 1.0 was rebuilt first, with the same 6_final.def
(md5 4202aac9), and its whole run ``dpda`` gave SIGNOFF PASS (30 checks,
the record written and not compared, runs/signoff.csv unchanged). Its own
checks and ``ir-alignments`` passed. The ECO followed: its stage gave the
same 6_final.def as above (md5 13bf1b2e), its final netlist is equivalent
to the patched RTL with the reference's x free, the four-state check, the
scan flush through all 16 chains, the floorplan and scan check and the SLVT
share pass, and its whole run ``dpda_eco`` gave SIGNOFF PASS (31 checks,
the record written). Its drop at the four half-pitch offsets
(``eco-ir-alignments``) passed, at most 2.72% on VDD and 2.66% on VSS, as for release 1.0. Commit d86095f adds the ECO's rows of
runs/signoff.csv, and the release run ``release-1.1`` (``signoff run
signoff/dpda_eco.toml --release -j 7``) on the same checkout, moved to that
commit, gave SIGNOFF PASS (02:23 to 03:01): 32 checks pass, frozen and
record among them, and antenna and levels have nothing to judge.

.. code-block:: none

   PASS  frozen       7 of 7 items passed
   PASS  goals        7 of 7 items passed
           cells_added 250 (at most 300), cells_removed 60 (at most 100),
           cells_resized 0 (at most 0), cells_moved 0 (at most 0),
           nets_rerouted 538 (at most 700)
   PASS  bench        12 of 12 items passed
   PASS  gatesim      16 of 16 items passed
   SIGNOFF PASS dpda_eco: 31 passed; not applicable: antenna, levels, record

And of the release run ``release-1.1``:

.. code-block:: none

   PASS  faults       4 of 4 items passed, 177 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dpda_eco: 32 passed; not applicable: antenna, levels

The bench entries ``readback`` and ``cut_write`` pass on the patched RTL and
on its synthesized and final netlists from three random starts and from all
ones (gatesim). Built with release 1.0's RTL, they fail 270 and 4,662 of
their checks, the first with ``CHECK FAIL ... register address 0000: read
0..0, expected ..c3a5``.

.. list-table:: Release 1.0 against the ECO layout
   :header-rows: 1

   * - Figure
     - Release 1.0 (sign-off ``release``, e8737d2)
     - ECO (sign-off ``dpda_eco``, 8fbb03e)
   * - Cells added, removed, resized, moved (frozen)
     - 
     - 250, 60, 0, 0
   * - Nets rerouted (frozen)
     - 
     - 538
   * - Placed cells
     - 92,084
     - 92,274
   * - SLVT share
     - 11.27%
     - 11.38%
   * - Setup slack, func at SS
     - +25.3 ps
     - +25.3 ps
   * - Hold slack, FF
     - +6.1 ps
     - +6.1 ps
   * - Insertion delay at SS and FF
     - 335.0 ps, 198.5 ps
     - 335.3 ps, 198.6 ps
   * - Skew at SS and FF
     - 30.7 ps, 16.6 ps
     - 30.7 ps, 16.6 ps
   * - Power on the workload, TT (estimate)
     - 130.5 mW
     - 130.5 mW
   * - Static drop, VDD and VSS, worst alignment found (estimate)
     - 2.79%, 1.41%
     - 2.79%, 1.41%
   * - Scan chains
     - 9 of 1,063, 6 of 1,064, 752
     - unchanged
   * - Router violations
     - 0
     - 0
   * - Coverage of lines and branches
     - 98.5%, 97.4%
     - 98.7%, 97.9%
   * - Mutants caught, default draw
     - 90%, 95% in control
     - 90%, 95% in control

Insertion and skew come from scripts/clock_report.tcl in the routing stage
and the ECO stage. The slack, power and drop figures of the ECO are equal to
release 1.0's to the digit shown: the new logic sits off the critical paths,
and its 250 cells add about 0.1% to the cell count.

Not run
-------

The ECO's mutant check draws from the patched RTL. The default draw gives
90% and 95% in control with release 1.0's four survivors (the record Mutants
and better tests), and the draw at seed 23 (``signoff run
signoff/dpda_eco.toml --only mutants --seed 23``) gives 90% and 90% with the
five survivors that release 1.0's seed-23 draw leaves after its new tests
(the record Mutant draws). Neither draw placed a mutant in the lines that
the patch adds, so the check of the new logic rests on the bench runs
``readback`` and ``cut_write``, which fail 270 and 4,662 of their checks on
release 1.0's RTL. Other seeds were not run on the patched design. The netlist update was not tried with the
release cells free to move and then held to the frozen table by exceptions,
because holding them met timing.
