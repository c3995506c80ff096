Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each row is a fault that
they showed with a failing case. The fix is now part of the plan, and the last
column names the test or run that covers it and whether that has passed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one stream pair a pass, seven lanes need 34 passes (about 82,500
       cycles against a bound of 70,000), six need 94,950 against 78,000,
       and lanes 9 and 10 never work.
     - serious
     - Passes are grouped by the delayed stream A. Each lane takes its own B
       select and lag from a per-pass table, and a pass reads A and up to
       three B streams. Passes are 53, 40, 32, 28, 24, 20, 20 and 16 for
       3 to 10 lanes.
     - Bench run ``workload`` (119,210 cycles at three lanes, bound
       134,000) and the lane-count simulation at 3, 7 and 10 lanes
       (tests/lanes). Both pass.
   * - R2
     - The kit's SRAM models OR each write into the old word, so L written
       over A reads back wrong and a second capture ORs onto the first.
     - serious
     - The project's own model of each of the four macros replaces the word
       on a write, returns the old word on a read during a write and gives X
       without an access. The models are named in the sign-off configuration
       and used in every simulation.
     - Bench run ``workload``: two captures of different data and two
       updates, each checked bit for bit, with L and D read back. Passes.
   * - R3
     - A compute reset just after a fabric edge lets ``link_in_ready`` accept
       words that the cleared FIFO drops, a cleared Gray pointer shows a
       non-empty FIFO, and a cut packet misframes the link.
     - serious
     - Reset synchronizers in both domains close the link at once, both FIFO
       sides clear while either reset is seen, and the link reopens after a
       ready exchange. Framing on the fabric side drops the rest of a cut
       inbound packet and pads a cut outbound packet, then sends ABORTED.
     - Bench run ``resets``: each reset alone in mid-traffic, swept over a
       transfer between the clocks in 30 steps, both together at the minimum
       length from a random start, and an access in the first cycle after
       each reset. Passes, with the link reopened at most 7 fabric cycles
       after a reset.
   * - R4
     - An ICG near a group root with no matched delay on free branches gives
       about 75 ps of skew, nested gates give about 390 ps of insertion, and
       a macro clock pin on a shared leaf lands 35 ps late.
     - serious
     - One gating level at a fixed depth, no register behind two gates, a
       matched buffer on each free group, a leaf buffer for each macro clock
       pin, and arrivals measured per group after the tree is built.
     - scripts/clock_report.tcl at SS and FF after the clock tree and after
       routing: 302.6 and 178.4 ps of insertion, 18.2 and 17.0 ps of skew,
       with every macro at the registers' depth and none behind a gate.
   * - R5
     - The band below the stream row, with the whole east column in it,
       starts at 65% and rises to 70 to 80% after repair, while the north
       band is nearly empty.
     - serious
     - The correlation memory, both head and tail memories and the fill unit
       stand in the strip east of the stream row, so the band below starts
       near 50%.
     - The run record First placement at three lanes: the band below
       the row starts at 53%.
   * - R6
     - An 8-lag pass followed by a 7-lag pass gates lane 0 while the previous
       pass's sums still shift out.
     - minor
     - The unload registers stay on the ungated clock. Only multipliers and
       accumulators are gated.
     - Bench run ``workload``, with all 154 correlations read back. Passes.
   * - R7
     - ``link_out_ready`` low in the middle of a COEFFS packet lets the next
       update overwrite the coefficients being sent.
     - minor
     - An UPDATE is refused with BUSY while a COEFFS packet is unsent.
     - Bench run ``errors`` holds ``link_out_ready`` low after ten COEFFS
       words across an UPDATE. Passes.
   * - R8
     - A 740 ps crossing bound with ``-ignore_clock_latency`` leaves launch
       skew out, so a synchronizer can see a Gray value that never existed.
     - minor
     - Pointer and FIFO-word paths get ``set_max_delay`` of 600 ps.
     - Sign-off checks sdc and constrained, which pass in the early run on
       the placed design.
   * - R9
     - No map onto four single-port banks serves a right-looking update's
       two reads and one write a cycle.
     - minor
     - The pivot column, y and c are held in registers, so the banks see one
       streamed read and one write a cycle, and a read that meets the write
       in one bank waits a cycle.
     - The solver takes 7,603 cycles in its unit bench, and the workload's
       update count includes it.
   * - R10
     - A synchronous reset during a pass leaves an idle lane's gated
       pipeline unchanged.
     - minor
     - The synchronized reset is ORed into every gate enable.
     - Bench run ``resets`` resets the compute domain in the one-job pass
       of group 0, then checks a full update. Passes. The gate-level runs
       from all ones have not been made.
   * - R11
     - The macro area is 21,871 um2 from the LEF outlines, the logic budget
       is about 550 ps, not 680, and the clock root belongs on the spine.
     - minor
     - The core is sized as (cells + macros + taps) / 0.62, stages are
       planned for 550 ps, and the west pins stand level with the spine.
     - The utilization script and placed timing at SS (WNS +8.9 ps).

A second reading of the plan against the requirements gave four more cases,
numbered as they were raised. Two of them were faults in the design as built,
and two were already ruled on by the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - State
     - Fix or rule
     - Covered by
   * - 1
     - With each stream valid one cycle in three and the predistorter sample
       one cycle after its feedback sample, a capture armed in one cycle
       pairs feedback k with predistorter k, and one armed a cycle later
       pairs it with k + 1, with the same skip counts.
     - fixed
     - Both streams start counting in the first cycle with a feedback valid
       after the capture is armed, and a predistorter valid in that cycle
       counts (interface, section Capture).
     - Bench run ``pairing``: both stream orders at every command phase,
       skips 0 and 5. It fails on the design before the fix.
   * - 2
     - A compute reset that falls just before a fabric edge dropped
       ``link_in_ready`` between edges, so the sender could count a word that
       the framing did not, and the fabric reset entered running compute
       logic the same way.
     - fixed
     - Each domain sees the other pin through a two-flop synchronizer, the
       port closes at a fabric edge, and each side clears its FIFO ends only
       once the other side is closed (plan, section Clocks, resets and modes).
     - The link model's check that the link ports change only just after a
       fabric edge, in every bench run, the resets run's sweep of the compute
       reset across a fabric cycle during a four-word packet, and the link
       unit bench. The port check fails on the design before the fix.
   * - 3
     - A CAPTURE sent during an update's correlation passes would overwrite
       the stream memories that the lanes read.
     - already handled
     - CAPTURE during a capture or an update is refused with BUSY, and
       UPDATE during a capture likewise (interface, section Commands).
     - Bench run ``errors``: CAPTURE at correlation pass 5 and late in the
       update with both streams valid, then the coefficients and the stored
       streams checked.
   * - 4
     - A fabric reset after 12 words of a COEFFS packet left the compute
       side to send word 13 as the first word after the link reopened.
     - already handled
     - The compute side keeps COEFFS with its UPDATE_DONE, and coefficients
       unsent stays set, until the port has taken UPDATE_DONE. It sends the
       packet again whole once the link reopens, and the command decoder
       returns to a header (interface, section Packets across a fabric
       reset).
     - Bench run ``resets``: a fabric reset after 12 words of COEFFS, which
       then comes again whole with its UPDATE_DONE, and one in the middle of
       a four-word command, each followed by a header check.

A third review read the plan's sections Port budgets and Power grid after the
grid was rebuilt for any bump alignment. It raised six cases.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - State
     - Fix or rule
     - Covered by
   * - 1
     - At the worst alignment found (25 um east, 12.5 um north) the block
       reads 2.79% on VDD, which leaves the chip 0.21% of the 3% for its own
       drop, and alignments between the 12.5 um steps of the sweep may read
       more.
     - high, open
     - The specification's 3% is this flat block's own limit. Its rule that
       a hierarchy shares the limit between levels applies to a block built
       of hardened partitions, and this one has none. The integration notes
       give how much of the 3% the block uses at the worst alignment found.
       A finer sweep found 3.02% on VDD at 22 um east and 5 um north, and
       the sweep of every alignment 3.13% at 39.43 um east and 6.9 um north
       on release 1.2. Release 1.3's M8 edit brings the first band under
       3%, but the second still reads 3.11% (cases H1 to H6).
     - Sign-off ``closing`` (ir), ``make ir-alignments``, and the run
       records Static drop between the sweep's steps, Drop at every bump
       alignment and Release 1.3: the grid ECO.
   * - 2
     - The plan did not say which supply the 3% is taken of. At the SS
       supply of 0.63 V, 19.5 mV would be 3.10%.
     - medium, stated
     - The plan states 3% of the 0.7 V nominal supply, as sign-off takes
       it. The drop at the SS supply was not measured.
     - none
   * - 3
     - The pin row straps of the south-west matrix memory reach no VDD M9
       strap outside its halo, so a VDD bump beside it cannot feed it
       sideways, though the plan said the straps let a bump beside a memory
       feed it.
     - medium, stated
     - The plan now gives the rule as built: up to 5 um of reach, the west
       end joined on one net, and the other net fed down the memory's own
       M9 straps.
     - Sign-off ``closing`` (ir), 19.5 mV at the south-east matrix memory.
   * - 4
     - A BUFx2 drives 20 fF in about 120 ps at SS, not 135 ps, so the
       150 ps port limit allows about 15 fF of the block's own load.
     - low, fixed
     - The plan and the SDC comments give the corrected derivation; the
       limit is unchanged.
     - Sign-off ``closing`` (electrical), worst 102.6 ps.
   * - 5
     - The memories' Liberty tables end at 227 ps, below the 240 ps inside
       limit.
     - low, stated
     - The memories' own Liberty limit holds at their pins, and sign-off
       checks it.
     - Sign-off ``closing`` (electrical), no pin over.
   * - 6
     - The port budget table left out the capture and link ports in
       ``shift``.
     - low, fixed
     - Rows added.
     - Sign-off ``closing`` (sdc).

Release 1.1 adds read-back of the configuration registers (READ select 12)
as a functional ECO on the routed layout of release 1.0. Its plan was read
against the released interface, control unit, link and the rules for an ECO,
and raised five cases.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - State
     - Fix or rule
     - Covered by
   * - E1
     - Read-back needs new flops for the word address. Four flops stitched
       into the nearest chain take it from 1,064 to 1,068 flops against a
       shortest of 1,063, a spread above one, and the nearest chain to the
       control unit can be chain 15, on ``fabric_clk``.
     - high, closed
     - Added flops go one to a compute chain of 1,063, never to chain 15 or
       a synchronizer. The change as built adds none: the register word is
       loaded into the reply register when the READ is accepted, because no
       WRITE can reach the registers while the READ waits, so the chains
       keep their release lengths.
     - Floorplan and scan check and scan flush on the ECO layout (``make
       eco-floorplan-check``, ``make eco-scan-shift``).
   * - E2
     - Release 1.0's configuration compares views/ with its own rebuild, and
       the Liberty changes with any added cell, so one committed set of views
       fails one of the two sign-off configurations.
     - high, fixed
     - views/ stays release 1.0's. The ECO's views are committed in
       eco/views and named in the ECO configuration's ``[[rebuilt]]``.
     - The rebuilt check of both configurations in ``make signoff``.
   * - E3
     - A WRITE word accepted one fabric edge before ``fabric_rst_n`` falls
       is written or not by the phase of ``compute_clk``, with the same
       port traffic, so "words that had already crossed" cannot be checked
       at the ports.
     - high, fixed
     - The interface (section Resets) gives the payload prefixes that may be
       written, by the edge at which each word was accepted against the
       first edge at which ``fabric_rst_n`` is low, with the case of a held
       command. The plan derives the edges.
     - Bench run ``cut_write``: four sweeps of the reset across a fabric
       cycle in 0.1 ns steps at each word of a WRITE, on the patched RTL and
       the ECO netlist.
   * - E4
     - A capture continues across a fabric reset and can wait for samples
       indefinitely, so a read-back with the memory READ's BUSY rule is
       refused in the very case that needs it.
     - medium, fixed
     - A READ of select 12 touches no memory and is served at any time.
       Memory READs keep their BUSY rule.
     - Bench run ``readback``: READs while a capture is armed, while it
       runs, during an update and around the cycle their results are
       queued.
   * - E5
     - An ECO script in flow/ would join the inputs of every release stage
       and rerun them on each edit, and the landed repository holds no
       tags.
     - low, fixed
     - The ECO's scripts, patches, settings and views live in eco/, and its
       results in build/eco. Releases are named by commit.
     - ``make signoff`` from a clean checkout, which rebuilds release 1.0
       with its 6_final.def unchanged.

Release 1.2 keeps every reply and event packet across a fabric reset, as a
functional ECO on the routed layout of release 1.1. Its plan was read against
the released interface (sections Resets and Requests that meet), the link,
its framing and FIFO, the control unit's outbound slots, release 1.1's patch
and its sign-off configuration, and raised five cases.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - State
     - Fix or rule
     - Covered by
   * - F1
     - With ``link_out_ready`` low and a reply on the port, a CAPTURE_DONE
       pushed behind it moves at once into the FIFO's output register and
       counts as sent, so a fabric reset loses it. A one-word packet taken
       at edge r - 1 is recorded on the fabric side up to 2 ns before the
       compute side sees the link close, so a slot judged when the link
       closes can be sent twice.
     - high, fixed
     - The fabric side counts the packets whose last word the port took, in
       flops that ``fabric_rst_n`` does not clear, and passes the Gray count
       back through a two-flop synchronizer. The compute side frees a slot
       when the count shows its packet and judges the rest once it sees the
       fabric side closed. The plan (section Clocks, resets and modes)
       derives why the count is final by then.
     - Bench run ``resend``: the fabric reset swept across a fabric cycle
       at each point of outbound traffic, counting every packet lost or sent
       twice.
   * - F2
     - UPDATE_DONE is the last word of COEFFS, so the rule that drops a
       started COEFFS with its UPDATE_DONE leaves firmware that waits for
       UPDATE_DONE waiting for ever after a fabric reset.
     - high, fixed
     - One rule for every packet, COEFFS and UPDATE_DONE counting as one.
       The update slot, with coefficients unsent set, is kept until
       UPDATE_DONE is taken, and UPDATE is refused meanwhile.
     - Bench run ``resend_update``: an update ends while ``link_out`` is
       held, then a fabric reset.
   * - F3
     - An unknown opcode with five payload words has its header accepted at
       r - 10 and its last word at r - 1. A rule that dates a command by its
       last word says it never ran, but BAD_COMMAND arrives.
     - high, fixed
     - Every command but WRITE is dated by the edge of its header, and the
       edges at which a command may still be held behind a reply are
       derived again (interface, section Packets across a fabric reset).
     - Bench run ``resend``, which accounts for every command by its
       header edge.
   * - F4
     - A reply is queued behind a held packet, ``fabric_rst_n`` falls,
       ``compute_rst_n`` falls 8 ns later and both rise together. The fabric
       rule sends the reply after reopening and the compute rule loses it.
     - high, fixed
     - A compute reset decides: one that falls before the link reopens
       cancels every packet waiting to be sent again. The interface states
       the edges.
     - Bench run ``overlap``: ``compute_rst_n`` swept across the fabric
       reset's close and its reopen, in both orders.
   * - F5
     - A READ reply is held on the port, and a STATUS reply and a
       CAPTURE_DONE are queued behind it. After reopening, the engine's
       fixed priority sends CAPTURE_DONE first, and the ports cannot show
       which was queued first.
     - low, fixed
     - The interface states the order the ports can show: replies in the
       order of their commands, COEFFS directly followed by UPDATE_DONE,
       other packets that wait together in any order.
     - Bench runs ``resend`` and ``resync``.

The eight-lane derivative builds release 1.2's function with eight lanes in
an outline of its own. Its plan was read against the requirements, the
released plan, interface and integration notes, the run records of trial
synthesis, first placement, power grid, drop at any alignment and release
1.2, the sign-off configurations, the Makefile, the correlator, lane and
lane-count package RTL, the bench and the machine's notes, and raised five
cases.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - State
     - Fix or rule
     - Covered by
   * - G1
     - The bench fixes three lanes' pass count (53), pass with an idle lane
       (13) and late CAPTURE time, so at eight lanes the errors run's late
       CAPTURE is accepted instead of refused with BUSY, and the resets
       run's compute reset lands in a full pass.
     - serious, fixed
     - The bench derives these from the lane count and the pass schedule;
       the three-lane runs keep their values.
     - Bench runs ``errors`` and ``resets`` at eight lanes, with checks
       that the late CAPTURE is refused and that the reset lands in a pass
       with an idle lane (run record Eight-lane derivative: bench).
   * - G2
     - Whole sign-off runs side by side do not fit the machine's 48 GiB at
       the derivative's size.
     - serious, fixed
     - Each whole run goes alone, the derivative's at four jobs, and its
       alignment runs at most two at a time.
     - The derivative's whole runs and alignment runs (run records
       Eight-lane derivative: drop and first full pass). ``make signoff``
       from a clean checkout was not run.
   * - G3
     - The drop was planned from an estimate that prices cells at a flat
       toggle rate, while eight lanes raise the logic's power in the update.
     - serious, open
     - The drop is priced by sign-off's power and drop checks from the
       eight-lane workload on the first eight-lane layout, over five
       alignments, before the outline is fixed. Those five read at most
       2.36%, but with the array 6.25 um east the east VSS bump column falls
       off the die and VSS reads up to 3.21% at the east head and tail
       memory. No fix was made.
     - Run records Eight-lane derivative: drop and Static drop between the
       sweep's steps, and the whole run at 25, 25.
   * - G4
     - Release 1.0's constraints leave release 1.2's taken-count crossing
       unbounded.
     - serious, fixed
     - The derivative reads release 1.2's SDC files and crossing table.
     - Sign-off's crossings, sdc, constrained and exceptions checks in the
       derivative's whole run.
   * - G5
     - Replicating only the stream registers would leave the A register and
       the delay line on all lanes; the fabric chain cannot match the
       compute chains; equal clock-gate depth was a result of the tree
       builder.
     - minor, fixed
     - Replication, if needed, covers all three (it was not needed); the 15
       compute chains are balanced within one flop with the fabric chain
       apart; the tree stage puts every gate at one depth and the clock
       report shows it.
     - The fan-out report into the lanes, the floorplan and scan check, the
       scan flush and the clock report (run records Eight-lane derivative:
       trial and outline and first full pass).

The drop at every bump alignment (release 1.3 and the derivative's grid) was
read against the requirements, the released plan's power grid section and
the run records of the drop at any alignment and of the finer sweep, and
raised six cases. The derivative's grid is not yet redesigned, so the rows
below cover release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - State
     - Fix or rule
     - Covered by
   * - H1
     - Moving the array north slides the feed points along their straps, so
       one north sample in a feed set does not bound the set; at 22 um east
       sign-off read 3.019 to 2.956% from 5 to 8 um north.
     - serious, open
     - One east shift in each interval of fixed feed set, which is exact;
       each north interval sampled at both ends and every 1 um, and 0.25 um
       around the worst cells. The 0.25 um samples at 39.43 um east jump by
       up to 0.21 points, as each feed point's square takes in or drops an
       M8 crossing, so no sampling step bounds the drop between samples; the
       figures are the worst found.
     - Run records Drop at every bump alignment and Release 1.3: the grid
       ECO.
   * - H2
     - The estimate exceeded sign-off by 0.20 to 0.57 points depending on
       the alignment and did not rank the derivative.
     - serious, fixed for the releases
     - The estimate takes each instance's power from one sign-off power
       result and the kit's layer resistances. Its deviation from sign-off
       was measured at ten cells of five alignments (0.35 to 0.84 points)
       and from OpenROAD's solver at 391 cells (0.28 to 1.03); it only
       rules cells out, and OpenROAD's solver, within 0.0003 points of
       sign-off at all ten cells, solves every cell it cannot rule out.
     - Calibration table and exact rounds of the run record Drop at every
       bump alignment; the derivative is not yet swept.
   * - H3
     - M9 straps alternate nets at their closest pitch, so an edge pad's
       strap cannot be kept on the die; vertical straps do nothing for a
       lost south row.
     - serious, ruled
     - The M9 lever is dropped; the design case is priced on M8.
     - Pricing of the run record Drop at every bump alignment.
   * - H4
     - Over the memories M8 is full and over the logic wider straps cut
       stacks, and an ECO cannot add stacks.
     - serious, open
     - Release 1.3 draws the largest M8 change that keeps every stack and
       wire. It gains 0.13 to 0.23 points at the three design cases, but
       the band at 39.33 to 39.53 um east still reads 3.11%; that row is in
       signoff/pending, the integration notes give the chip the windows to
       avoid, and the next route is a grid change with a new layout.
     - Release 1.3's stage, sweep and whole run (run record Release 1.3:
       the grid ECO).
   * - H5
     - The whole runs, the alignment runs and a full proof sweep do not fit
       one session.
     - serious, open
     - The sweep was a make target of its own for each layout
       (``eco12-drop-sweep``, ``eco13-drop-sweep``, at commit 507e3b3);
       make signoff runs release 1.4's whole run at release 1.3's worst
       cell found. The targets were not run end to end, release 1.4's
       layout was not swept, the recorded worst cells are not judged again
       by make signoff, and make signoff from a clean checkout was not run.
     - Not covered yet.
   * - H6
     - Wider M8 over M7 wires changes their extraction; the superseded
       releases' records show SIGNOFF PASS at one alignment.
     - minor, fixed
     - Release 1.3 rebuilds every view from its own database and reports
       its routed insertion delay and skew; the README, the integration
       notes and the run records mark the drop miss of releases 1.0 to
       1.2.
     - Release 1.3's views, stage log and the run record Release 1.3: the
       grid ECO.

Release 1.4 mends three faults of release 1.2's line that its checks could
not show, and a fourth that the test of the first one found in the mend.
The derivative's whole run on its layout with that mend found a fifth, in
the flow, and a sixth is a case that release 1.4's documents left out.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - State
     - Fix or rule
     - Covered by
   * - I1
     - ``fabric_rst_n`` cleared the fabric reset synchronizer at once, and
       ``link_out_valid`` and the taken count read the gated net. A fall
       just before an edge reached the count before its clock and the pin
       after the edge, so a receiver took a packet's last word that the
       count missed, and the packet was sent again. The inbound FIFO's
       write had the same race. A zero-delay simulation cannot show it.
     - high, fixed
     - The fabric domain takes the pin through a two-flop synchronizer
       without a clear, so the port, the count and the FIFO write read one
       register. The interface restates the tables from edge c, the last
       open edge, and the plan derives them.
     - The reset-phase sweep in bench run ``resend``, whose link host sees
       the port through 0.3 to 0.6 ns and sweeps the fall across the cycle:
       it fails on release 1.2's RTL with packets received twice and passes
       on release 1.4's.
   * - I2
     - With the mend of I1 the fabric flag falls two edges later, as late
       as the compute side's close comes back, so the taken count could be
       cleared in the cycle in which the compute side first saw the flag
       low, and it judged every packet in flight as taken.
     - high, fixed
     - The count is cleared only while the fabric flag is already low.
     - Bench runs ``resend`` (with its reset-phase sweep),
       ``resend_update`` and ``cut_write``, which failed on the mend without
       it.
   * - I3
     - The clock report marked a miss of the insertion or skew cap FAIL but
       stopped only when run alone, and skipped a sink whose arrival it
       could not read, so no make target could fail on the caps.
     - medium, fixed
     - A routed report that misses a cap, or cannot read a sink, stops its
       stage, and make drops the stage's output. The tree stage's figures
       come from placement estimates and are reported without a verdict.
     - The derivative's tree stage stopped on a 61.6 ps skew estimate
       before the estimates were taken out of the verdict; the report alone
       exits 1 at a 300 ps insertion limit.
   * - I4
     - The shift constraints held ``scan_en`` at 1 by case analysis, so its
       paths to the scan flops, clock gates and memory wrappers were timed
       in no mode.
     - medium, fixed
     - ``scan_en`` is timed as an input in shift against its 3.0 ns and
       0 ns budget at both corners.
     - Sign-off's slack check on release 1.4 and on the derivative.
   * - I5
     - The functional constraints hold ``scan_en`` at 0, and the timer
       gives a constant net no slew, so no repair of the flow saw the nets
       behind it. The derivative's new layout had six pins of one such net,
       made by the route stage's repair, at up to 255.3 ps at SS against
       the 240 ps limit.
     - medium, fixed
     - The route stage frees ``scan_en`` for one slew and capacitance
       repair at global route, with an 8% margin, and reports the limits
       with the port free at global route and after extraction.
     - Sign-off's electrical check on the derivative's layout (run record
       Derivative: the scan enable's slew); release 1.4's layout came out
       unchanged.
   * - I6
     - With the mend of I1 the fabric side has no asynchronous clear, so at
       power-up the port shows the random state of the framing's registers
       until edge c. The documents told the receiver to count every word
       that the port showed while ``fabric_rst_n`` was low, so a random
       header there could swallow the first real packets.
     - medium, limit stated
     - The interface (section Resets) and the integration notes (section
       Release 1.4) tell the receiver and the sender to ignore the port
       until the link first opens. The RTL is unchanged, because clearing
       the port at once would bring back the race of I1.
     - No test. The bench's link host starts to count words only after the
       first reset, as the documents now ask, and the four-state check
       allows the port three edges after power-on.
