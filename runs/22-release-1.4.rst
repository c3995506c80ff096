Release 1.4: the fabric reset at fabric_clk edges
=================================================

Three faults of release 1.2's line were mended together and laid out once,
for the three-lane release and for the eight-lane derivative, which share
the link RTL: a fabric reset just before an edge could send a packet twice,
the clock report could not fail a run, and ``scan_en`` was timed in no
mode.

The port and the taken count
----------------------------

In release 1.2 ``link_out_valid`` and ``link_in_ready`` were ``out_valid``
and ``ready`` gated by the fabric reset synchronizer's output, which
``fabric_rst_n`` cleared asynchronously, and the count of packets taken at
the port (``taken_gray``) counted ``link_out_valid & link_out_ready &
out_last`` from the same gated net. A fall of the pin e ps before edge r
reaches the count's flop before its clock, which arrives 69 to 145 ps after
the clock pin on release 1.4's layout, but reaches the ``link_out_valid``
pin only after the edge. A receiver then takes the last word at edge r, the
count does not advance and the packet is sent again after the link reopens.
The inbound FIFO's write enable was gated in the same way. No zero-delay
simulation shows this, because the port and the count change at the same
instant there.

rel14/rtl.patch, applied to release 1.2's sources, replaces the fabric
domain's asynchronous-assert synchronizer with a two-flop synchronizer
without a clear (``u_fabric_reset_sync``, flops ``first_stage`` and ``q``,
which the synchronizer patterns keep out of the chains as before). The
port, the count and the FIFO write all read its output, a register, so they
change at the same edge. The port closes at edge c, the second edge at which
the synchronizer holds the pin low.

A new reset-phase sweep (tb/dpda_tb_reset_phase.sv in rel14/tb.patch) lets
the link host see the port through 0.3, 0.45 or 0.6 ns and drops the pin
0.04 to 1.84 ns ahead of an edge while a reply's last word waits on the port
and while a READ header is offered for edges r - 7 to r + 1, 648 steps in
all. It was written as a run of its own, ``reset_phase``; sign-off allows
twelve bench runs, and the thirteenth failed its design check, so the sweep
now runs after the resend cases in bench run ``resend``.

.. list-table:: The reset-phase sweep (Verilator and Poppy, seed 13, as its own run)
   :header-rows: 1

   * - RTL
     - Result
     - Failures
   * - release 1.2 with the bench of release 1.4
     - fails, 1,399 checks
     - packets received twice (8, 13 and 15 at the three delays, for falls
       less than the delay ahead of the edge), words taken after
       ``link_out_valid`` had fallen
   * - release 1.4, first version of the mend
     - fails, 2 checks
     - a reply lost after a fall early in the cycle; ``resend``,
       ``resend_update`` and ``cut_write`` fail too
   * - release 1.4 (7b3a600)
     - passes, with the other 12 runs
     - 

The first version of the mend had a second fault, which the new run found.
The fabric flag now falls at edge c + 1, about as late as the compute
side's close comes back through the compute flag, so the fabric side could
clear the taken count at the edge at which its flag fell. The compute side
then saw the flag low and the cleared count in one cycle and judged every
packet in flight as taken. The count is now cleared only while the fabric
flag is already down (commit 7b3a600). The plan derives both orders.

The bench host of release 1.2 assumed that the port closes as the pin falls:
it counted no transfer while the pin was low and excused a port that
changed between edges after the fall. rel14/tb.patch makes it take and
accept words by what the far end saw, require the port closed from the
third edge with the pin low, and fail any port change between edges. The
four-state check gave ``fabric_rst_n`` no grace either and failed on the
mend (``link_in_ready`` still high 1 ns after the fall, and x before the
synchronizer's second edge at power-on); it now allows three edges, as for
``compute_rst_n``, and was seen to fail on a copy with the fabric reset tied
off (``link_out_valid is x while fabric_rst_n is low`` from the third edge).

Per-edge outcome of the inbound sweep on the mended RTL (36 headers each,
edge c was r + 1 in every step of zero-delay RTL):

.. list-table::
   :header-rows: 1

   * - Header accepted at
     - Ran
     - Interface
   * - c - 8 to c - 4
     - 36 of 36
     - c - 5 and earlier yes, c - 4 either
   * - c - 3
     - 24 of 36
     - either
   * - c - 2, c - 1, c
     - 0 of 36
     - no

The layout
----------

Release 1.4 is built from empty by the release flow's stage scripts and
settings on the patched copy (``make rel14``, eight threads), then given
release 1.3's M8 edit by eco13/eco.tcl. The first layout, before the count
fix, gave the same final DEF twice (md5 b2925b55), once after a rerun of
the tree stage with changed comments and once with the grid stage at three
threads.

.. list-table:: Release 1.4 against release 1.3 in the flow's own timing
   :header-rows: 1

   * - Figure
     - Release 1.3 (``make eco13``, 507e3b3)
     - Release 1.4 (``make rel14``, 7b3a600)
   * - Setup slack at SS after the grid edit
     - +19.1 ps
     - +23.5 ps
   * - Hold slack at FF after the grid edit
     - +6.2 ps
     - +6.5 ps
   * - ``compute_clk`` insertion delay at SS and FF, final
     - 337.5 ps, 200.1 ps
     - 326.8 ps, 195.7 ps
   * - ``compute_clk`` skew at SS and FF, final
     - 30.7 ps, 16.7 ps
     - 20.6 ps, 14.4 ps
   * - Clock gates
     - 3, at depth 5
     - 3, at depth 4
   * - Router and antenna violations
     - 0, 0
     - 0, 0
   * - Cells and SLVT share
     - 92,390, 11.37%
     - 92,672, 10.65% (routed utilization 66.3%)

The LEF of release 1.4 equals release 1.3's. Its synthesized, routed and
final netlists are proved equal to its RTL (``make rel14-equivalence``,
``rel14-equivalence-route``, ``rel14-equivalence-final``); the four-state
check, both rules benches, the scan flush of all 16 chains and the floorplan
and scan check pass (``make rel14-checks``).

The derivative's copy now starts from release 1.4's, so it was laid out
anew with its own settings at eight threads (final DEF md5 4998dd98): clock
358.4 and 218.7 ps at SS and FF after routing with 15.8 and 16.8 ps of skew,
setup +19.2 ps and hold +6.1 ps in the flow's timing. Its synthesized and
routed netlists are proved equal to its RTL, and its four-state check, scan
flush (chains of 1,274 or 1,275 flops and 756), floorplan check and SLVT
share (9.14% of 114,341 cells) pass. The first derivative layout with the
mend, before the count fix, read 59.2 ps of skew at SS after routing; the
clock of a layout moves with small netlist changes, and the cap was met
both times.

scan_en in shift
----------------

The shift constraints held ``scan_en`` at 1 by case analysis, so its budget
of 3.0 ns and 0 ns against the mean ``compute_clk`` arrival was never used.
The case analysis is gone, and sign-off's slack check times ``scan_en`` at
100 MHz at both corners:

.. list-table:: Worst ``scan_en`` paths in shift (sign-off slack check)
   :header-rows: 1

   * - Layout
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - release 1.2 (``slack12``, before the mend)
     - +5.94 ns
     - +27.5 ps
     - +11.8 ps
   * - release 1.4, first layout (``slack14``)
     - +5.63 ns
     - +117 ps
     - +60.9 ps
   * - release 1.4 (whole run ``dpda_rel14``)
     - +5.76 ns
     - +94.4 ps
     - +56.1 ps

With ``scan_en`` free, sign-off's crossing check found the reset pins'
paths to their synchronizers in shift mode too, which the func-mode entry
did not cover; the configurations list them in a shift-mode reset entry.

The clock report
----------------

scripts/clock_report.tcl now raises an error when the routed insertion
delay or skew misses its cap or a sink's arrival cannot be read, so the
route stage, the grid stage and the ECO stages stop, and ``.DELETE_ON_ERROR``
makes make drop their output. The tree stage's two reports use wires
estimated from placement and carry no verdict: the derivative's first
layout read 61.6 ps of skew at SS there, over the cap, and 59.2 ps after
routing. The report run alone on release 1.4's first layout with
``CLOCK_INSERTION_LIMIT=300`` exits 1 (315.3 ps at SS), and the derivative's
tree stage stopped on its estimate before estimates were taken out of the
verdict.

Sign-off
--------

The first whole run of release 1.4 (``signoff run signoff/dpda_rel14.toml
-j 4 --record``, layout of commit 779d5c0, before the bench's runs were cut
to twelve) was stopped once its design check had failed on a thirteenth
bench run. The second,
on commit e565b8b, gave SIGNOFF FAIL with 28 checks passing: the drop was
open, and the faults check ended in an error, because release 1.4's
comment hunk held as context a line that the fault ready_between_edges
changes, so rel14/rtl.patch did not apply to that fault's copy (3 of 4
faults caught). Commit dff94a3 writes that hunk without context, leaving
the sources unchanged. The third run, on commit dff94a3, alone at first and
beside the derivative's run for most of its time, gives **OPEN**: 29 checks pass, ir is open, and frozen, antenna, levels, record have nothing to judge.

.. code-block:: text

   ir      drop/VDD  3.1161 % (at most 3), 21.8 mV at u_mat_mem_2.u_macro (147.43
           drop/VSS  1.922 % (at most 3), 13.5 mV at clock_macro_leaf_10 (174.15,
   slack   setup/func/SS  0.027291 ns (at least 0), u_basis.gain_d
           hold/func/FF   0.004578 ns (at least 0), u_control.stre
   faults  4 of 4 caught

The derivative's whole run (``signoff run signoff/dpda8.toml -j 4
--record``, commit dff94a3's tree, started on commit e565b8b's with the same
sources) gives **FAIL**: 28 checks pass, electrical failed, and frozen, antenna, rebuilt, levels, record have nothing to judge. Its drop at 25 um east and 25 um north is
1.4804% on VDD and 2.3464% on VSS, setup +23.4 ps at
SS and hold +6.0 ps at FF, and power 136.9 mW on the workload. runs/signoff.csv holds
both runs' figures (``--record``).

What failed or went unchecked
-----------------------------

* The derivative's whole run fails its electrical check: six pins of the
  scan enable's distribution reach up to 255.3 ps of transition at SS
  against the 240 ps limit (``load_slew15662/A``, the test enables of the
  clock gates of lanes 4, 2 and 0, and two gates beside them). The func
  constraints hold ``scan_en`` constant, so the flow's repair never sees the
  net, and the new placement put those gates farther from their driver. No
  fix was made in this session.
* The drop at 39.43 um east and 6 um north stays over 3% on VDD, as on
  release 1.3; release 1.4 keeps release 1.3's grid, and its layout was not
  swept over every alignment.
* The bench's zero-delay RTL always closes the port at edge r + 1, so the
  cases c = r and c = r + 2 are derived in the plan, not simulated, and no
  netlist ran the sweep. Delays on the link inputs were not modelled.
* The rows c - 4 and c - 3 of the interface's tables are recorded by the
  bench, not asserted.
* The interface and the integration notes of release 1.4 first gave no
  rule for the port at power-up. The synchronizer has no clear, so until
  edge c the port shows the power-up state of the framing's registers,
  which the four-state check sees as x and allows for three edges. The
  integration notes told the receiver to count every word that the port
  showed while ``fabric_rst_n`` was low, so a random header there could
  swallow the first real packets. Both documents now say to ignore the
  port until the link first opens, and the RTL is unchanged. No run was
  repeated for this. No bench drives the port before edge c at power-up,
  because the bench's link host starts to count words after the first
  reset.
* Releases 1.0 to 1.3 were rebuilt here at commit 507e3b3 (``make eco13``
  and ``make finish``): releases 1.0 and 1.2 gave their released final
  layouts (md5 4202aac9 and 1c502203); release 1.1's final layout was not
  built, and no whole run of those releases was repeated.
