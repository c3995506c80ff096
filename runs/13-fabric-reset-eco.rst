Packets across a fabric reset
=============================

Release 1.2 keeps every reply and event packet across a fabric reset (the
interface, section Packets across a fabric reset). Release 1.1's bench run
``cut_write`` had seen replies lost when ``fabric_rst_n`` fell with their
words in the outbound link FIFO. The change is a functional ECO on release
1.1's routed database: make applies eco/rtl.patch, eco/tb.patch,
eco12/rtl.patch and eco12/tb.patch to a copy in build/eco12/src, and the
stage in eco12/ takes the resynthesized logic into build/eco/5_route.odb.
Releases 1.0 and 1.1 keep their files, and make still gives their final
layouts (6_final.def md5 4202aac9 and 13bf1b2e).

The patch
---------

Each of the three outbound slots (update, capture, reply) now keeps its
packet until the port has taken the packet's last word. The framing marks
the word on the port that ends a packet, COEFFS and UPDATE_DONE ending
together at UPDATE_DONE, and the fabric side counts packet ends taken in a
2-bit Gray count that ``fabric_rst_n`` does not clear. The count crosses
through a new two-flop synchronizer, ``u_link.u_taken_gray_sync``. A slot
takes a ticket when its last word is pushed and is freed when the count
shows it. When the compute side sees the fabric side closed, a slot that the
count does not show is sent again, whole, after the link reopens. The plan,
section Clocks, resets and modes, derives why the count is final by then,
the edges at which a command may still be held, and the precedence of an
overlapping compute reset.

The patch adds 19 registers: 11 on ``compute_clk`` in the control unit, 4 on
``fabric_clk`` in the link and framing, and the 4 synchronizer flops.

Goals on the size of the edit
-----------------------------

The bounds in signoff/dpda_eco12.toml follow from the patch:

* New logic: the 19 registers, three 2-bit ticket compares against the
  packets in flight, the pushed count, the Gray count and its decode, the
  framing's end mark with two 8-bit compares, and the slot and engine
  terms that use them. That is about 70 gates after mapping, and with every
  release cell held in place repair can only add inverters and buffers,
  about one for each new cell at most. Cells added: at most 200.
* Removed: about two or three gates for each of the six slot-freeing and
  idle terms that the patch replaces. Cells removed: at most 30.
* Resized and moved: none, as for release 1.1. Both bounds are 0.
* Nets rerouted: about two for each added cell, plus the release nets whose
  pins change, two for each scan insertion among them. At most 400.

First trials
------------

The 123 cells added are the 19 registers (15 SDFHx1 and the synchronizer's
4 DFFHQNx1), 62 gates of the new netlist, 27 inverters and 3 tie cells from
the netlist update, 8 slew buffers and 4 hold buffers.

The stage takes the target netlist with the release layout's scan flops,
cells and chain order, as release 1.1's did, and stitches the 15 new scan
flops so that every compute chain that held 1,063 flops gains one and two
more go into chains 5 and 6; the four fabric flops join chain 15. The
router's netlist update hangs each new register on a leaf net of its own
clock near it (build/eco12/5_eco_added_clocks.txt, 1.5 to 7.0 um from the
leaf buffer). The first routed repair padded 172 release paths that met hold
by less than 8 ps; with the hold repair limited to the ends that miss, 4
buffers mend the two new ends, both fed from ``link_out_ready`` and 58 ps
short at first (tools/logs/eco12_first.txt). The new synchronizer's bound
is added in eco12/dpda_func.sdc and eco12/dpda_shift.sdc, which sign-off
reads after the release constraints, and the stage reads the constraints
again once the synchronizer's cells exist, because the bound matched nothing
before. eco12/eco.tcl checks each new register's clock against the target
netlist and stops on a mismatch, which it did on a deliberately wrong input.
Every compute chain of 1,063 flops had to take one, and six of them pass 25
to 50 um from the control unit, so those insertions add 51 to 97 um of scan
wire each.

.. code-block:: none

   eco: 5_eco_route: 123 cells added, 7 removed, 0 resized, 0 moved
   check_floorplan: PASS scan chains (lengths 1064 1064 1064 1064 1064 1065 1065 1064 1064 1064 1064 1064 1064 1064 1064 756)
   slvt_share: PASS, SLVT is 11.37% of 92390 cells, at most 25%

Bench
-----

The bench entries ``resend``, ``resend_update``, ``overlap`` and ``resync``
test the change at the ports. On release 1.1's RTL they fail 132, 102, 5 and
198 of their checks: cut or held replies, CAPTURE_DONE and COEFFS are never
sent again. That is the reason for the change. On the patched RTL and on its
netlists they pass. ``resend`` sweeps the fabric reset across a fabric cycle
at each point of outbound traffic and accounts for 274 resets, 84 of them
with a command that must have run by the held-command edges. A copy of the
design that frees the reply slot 16 compute cycles late fails ``resend``,
``resend_update`` and ``resync``, which the bench before that rule passed.

Release 1.1's checks that the new rule changes were moved to it: ``errors``
holds one reply on the port where it held eleven, ``resets`` expects the cut
READ_DATA and COEFFS again whole, ``readback`` widens its capture-end sweep
because each READ now waits about 14 ns for the reply ahead, and
``cut_write`` accepts only the in-order prefix of replies that the rule
gives.

With the link taking every word, 48 back-to-back READs get one reply every
9.00 ``fabric_clk`` cycles on the patched RTL and every 3.00 on release
1.1's, the link's full rate (bench run ``resync``).

Mutants
-------

The default draw of the ECO configuration passes with 90% over all modules
and 90% in control logic. Two draws with other seeds were run on the patched
design before the last bench change: seed 2 passes, and seed 1 catches 22
of its 30 mutants over all modules, below the bar. Its eight survivors lie in
release logic (floating-point NaN and infinity, the memories' scan enable,
a clock gate's test enable, the capture's last-sample flag, the link's open
flag and the control unit's correlation read enable) and were not followed
up. Each of those draws placed two mutants in the changed lines; three were
caught. The other two, the engine's send state in its finish term and the
framing's pop in the COEFFS mark's enable, are proved harmless by
induction (eco12/mutants, ``sby -f -d DIR`` from the project's root after
``make eco12-src``), and each proof fails when its rule is inverted. Eleven
hand-made mutants of the changed lines were run against the bench: nine
fail it, one (the framing keeping its end mark across a compute close) was
missed until ``overlap`` gained a compute reset with a reply's last word on
the port, and one (the compute side clearing its synchronizer late) passes
the bench and is harmless by reasoning alone, because the fabric side has
held the count at zero long before the compute side clears it.

Results
-------

A clone of commit 7837172 with build/ linked to an empty folder ran ``make
eco12-signoff SIGNOFF_JOBS=5 NUM_CORES=8 SIGNOFF_RECORD=--record`` in 84
minutes, beside the ``make signoff`` of another clone. It rebuilt release
1.0 through routing and release 1.1 (5_route.def md5 ab3cd987, 6_final.def
13bf1b2e), then the ECO, whose 6_final.def (md5 1c502203) equals that of the
working build. Its final netlist is equivalent to the patched RTL with the
reference's x free, and the four-state check, the scan flush through all 16
chains, the floorplan and scan check and the SLVT share (11.37%) pass. The
whole run ``dpda_eco12`` gave SIGNOFF PASS (31 checks, the record written),
and the drop at the four half-pitch offsets passed. Commit 659066e adds its
rows of runs/signoff.csv.

.. code-block:: none

   PASS  frozen       7 of 7 items passed, 425 s
           note: placement: frozen.except allows 7 changes
           note: clock_tree: frozen.except allows 19 changes
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed, 3275 s
   PASS  mutants      2 of 2 items passed, 2857 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       4 of 4 items passed, 200 s
   SIGNOFF PASS dpda_eco12: 31 passed; not applicable: antenna, levels, record

.. list-table:: Release 1.1 against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.1 (sign-off ``dpda_eco``, 8fbb03e)
     - Release 1.2 (sign-off ``dpda_eco12``, 7837172)
   * - Cells added, removed, resized, moved (frozen)
     - 250, 60, 0, 0
     - 123, 7, 0, 0
   * - Nets rerouted (frozen)
     - 538
     - 261
   * - Placed cells, registers
     - 92,274, 16,747
     - 92,390, 16,766
   * - SLVT share
     - 11.38%
     - 11.37%
   * - Setup slack, func at SS
     - +25.3 ps
     - +25.3 ps
   * - Hold slack, FF
     - +6.1 ps
     - +6.1 ps
   * - Insertion delay at SS and FF (make eco-route, make eco12-route)
     - 335.3 ps, 198.6 ps
     - 335.4 ps, 198.7 ps
   * - Skew at SS and FF (same)
     - 30.7 ps, 16.6 ps
     - 30.8 ps, 16.6 ps
   * - Drop at the judged alignment, VDD (estimate)
     - 2.79%
     - 2.79%
   * - Power on the workload, TT (estimate)
     - 130.5 mW
     - 129.4 mW
   * - Coverage, lines and branches
     - 98.7%, 97.9%
     - 98.8%, 98.0%
   * - Mutants, all and control, default draw
     - 90%, 95%
     - 90%, 90%
   * - READ replies with the link taking every word
     - one every 3 fabric cycles
     - one every 9 fabric cycles

Power is sign-off's estimate from the workload run's activity on each
layout; the 1.1 mW difference was not broken down further.

The release run ``release-1.2`` (``signoff run signoff/dpda_eco12.toml
--release -j 5``) on that checkout, moved to commit 659066e, gave SIGNOFF
PASS: 32 checks pass, frozen and record among them, and antenna and levels
have nothing to judge.

.. code-block:: none

   PASS  faults       4 of 4 items passed, 189 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dpda_eco12: 32 passed; not applicable: antenna, levels

A clone of commit fb0e35c, with build/ linked to an empty folder, ran ``make
signoff SIGNOFF_JOBS=6 NUM_CORES=8 SIGNOFF_RECORD=--record`` in 3 hours 31
minutes, beside the runs above. Commits c326df9 and 7837172, which change
only eco12/ and the documents, were pulled into it during its release 1.0
and 1.1 parts, before its release 1.2 part began. Every step passed: release
1.0 rebuilt with the same 6_final.def (md5 4202aac9) and SIGNOFF PASS
``dpda`` (30 checks), release 1.1 with the same 6_final.def (13bf1b2e) and
SIGNOFF PASS ``dpda_eco`` (31), release 1.2 with the 6_final.def above
(1c502203) and SIGNOFF PASS ``dpda_eco12`` (31), each with its equivalence,
four-state check, scan flush, floorplan and scan check, SLVT share and drop
at the half-pitch offsets.
