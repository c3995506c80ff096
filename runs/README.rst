Runs
====

Each row is a run that decided something. Slack is at SS with the project's
constraints (5% derates, 22 ps setup uncertainty), in ps, with ideal clocks
before the clock tree. A record of each run stands beside this table.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Lanes
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - 01-trial-synthesis
     - 11ca8d7
     - 8
     - synthesis
     - -135.6 (estimate)
     - -36,037
     - not run
     - not run
     - not run
     - 101,918
     - 36,648
   * - 01-trial-synthesis
     - d9e134b
     - 3
     - synthesis
     - -127.6 (estimate)
     - -33,770
     - not run
     - not run
     - not run
     - 81,474
     - 33,596
   * - 02-first-placement
     - d9e134b
     - 3
     - placement, 200 x 300 um core
     - -10.2
     - -25
     - not run
     - not run
     - not run
     - 86,036
     - 13,635 cells
   * - 02-first-placement
     - 22e26ae
     - 3
     - placement, 62% outline
     - +8.9
     - 0
     - not run
     - not run
     - not run
     - 85,993
     - 13,635 cells
   * - 04-cts-route
     - 63a7b8c
     - 3
     - detailed route and GDS (``make finish``)
     - +21.4 (routed, extracted, SS)
     - 0
     - +4.9 (FF)
     - 7 edges over adjusted capacity, all with free tracks
     - 0
     - 91,969
     - 36,304 with macros
   * - 05-first-signoff
     - 4ca1103
     - 3
     - GDS, ports buffered
     - +22.3 (routed, extracted, SS)
     - 0
     - +6.6 (FF)
     - 7 edges over adjusted capacity, all with free tracks
     - 0
     - about 92,000
     - 36,300 with macros
   * - 06-second-review-signoff
     - 60b23ed
     - 3
     - GDS, whole sign-off run
     - +22.8 (routed, extracted, SS); sign-off +29.7
     - 0
     - +1.6 (FF); sign-off +6.0
     - 5 edges over adjusted capacity, all with free tracks
     - 0 (sign-off DRC passes)
     - 91,802
     - 36,217 with macros
   * - 07-power-grid
     - 383bfd0
     - 3
     - GDS, whole sign-off run
     - +20.8 (routed, extracted, SS); sign-off +29.3
     - 0
     - +2.4 (FF); sign-off +5.1
     - 11 edges over adjusted capacity, by one or two tracks
     - 0 (sign-off DRC passes)
     - 91,719
     - 36,211 with macros
   * - 08-any-alignment
     - f71108e, run at b651a57
     - 3
     - GDS, whole sign-off run at the worst bump alignment, drop alone at
       four more
     - +19.2 (routed, extracted, SS); sign-off +25.3
     - 0
     - +6.2 (FF); sign-off +6.1
     - 2 edges over adjusted capacity, by one track
     - 0 (sign-off DRC passes)
     - 92,084
     - 36,247 with macros
   * - 09-ci-time
     - 4d9ea76
     - 3
     - detailed routing in a fresh clone (make ci)
     - same layout as 08
     - 0
     - same layout as 08
     - 2 edges, by one track
     - 0
     - 92,084
     - 36,247 with macros
   * - 10-release-1.0
     - e8737d2
     - 3
     - GDS, views and whole sign-off run in a clean checkout (make
       signoff), then the release run
     - sign-off +25.3
     - 0
     - sign-off +6.1 (FF)
     - same layout as 08
     - 0 (sign-off DRC passes)
     - 92,084
     - 36,247 with macros
   * - 11-mutant-draws
     - 47b3b5a
     - 3
     - RTL bench, coverage and the mutant check at four draws (RTL and layout
       unchanged)
     - not run
     - not run
     - not run
     - not run
     - not run
     - same netlist as 10
     - same layout as 10
   * - 12-readback-eco
     - 8fbb03e
     - 3
     - ECO of release 1.1 on the routed release layout, GDS, views and
       whole sign-off run in a clean checkout (make signoff), then the
       release run
     - sign-off +25.3
     - 0
     - sign-off +6.1 (FF)
     - none, incremental routing of 538 nets
     - 0 (sign-off DRC passes)
     - 92,274
     - 36,270 with macros
   * - 13-fabric-reset-eco
     - 7837172
     - 3
     - ECO of release 1.2 on release 1.1's routed layout, GDS, views and
       whole sign-off run in a clean checkout (make eco12-signoff), then
       the release run
     - sign-off +25.3
     - 0
     - sign-off +6.1 (FF)
     - none, incremental routing of 261 nets
     - 0 (sign-off DRC passes)
     - 92,390
     - 36,286 with macros (cells and memories)
   * - 14-dpda8-bench
     - 8d1efde
     - 8
     - bench, coverage and mutants of the derivative, gate-level runs on
       its synthesized netlist
     - not run
     - not run
     - not run
     - not run
     - not run
     - 102,194 (synthesis)
     - not run
   * - 15-seed-one-survivors
     - b1bca6a
     - 3
     - RTL bench, rules benches, coverage, gatesim on the netlists of the
       three releases, and the mutant check at seeds 1 and 19 and at the
       default draw of each release (RTL and layouts unchanged)
     - not run
     - not run
     - not run
     - not run
     - not run
     - same netlists as 13
     - same layouts as 13
   * - 16-dpda8-trial-outline
     - 21d050e
     - 8
     - placement in the 62% outline, placer's own arrangement
     - +29.7
     - 0
     - not run
     - not run
     - not run
     - 109,545
     - 39,426 with macros
   * - 16-dpda8-trial-outline
     - 35b6bb5
     - 8
     - placement with the units' registers in regions
     - -273.7
     - -97,880
     - not run
     - not run
     - not run
     - not counted
     - not counted
   * - 17-dpda8-drop
     - 21d050e
     - 8
     - power and drop at five alignments on the first routed layout
     - flow +23.8
     - 0
     - flow +4.1 (FF)
     - 2 edges one track over the adjusted capacity, with free tracks
     - 0 (router)
     - 116,089
     - drop at most 2.36%
   * - 18-dpda8-first-pass
     - 67f3dd6
     - 8
     - whole sign-off run, stopped after 24 checks (slew at nine scan
       enable leaves)
     - sign-off, passed
     - 0
     - sign-off, passed
     - as above
     - 0 (router)
     - 116,089
     - not recorded
   * - 18-dpda8-first-pass
     - bc6b658
     - 8
     - whole sign-off run with the record
     - sign-off +28.9
     - 0
     - sign-off +4.6
     - none
     - 0 (sign-off DRC passes)
     - 115,365
     - 17,999 cells, 60,996 die
   * - 18-dpda8-first-pass
     - be698ad
     - 8
     - whole sign-off run on the layout of bc6b658 with the final bench,
       and the drop at the four other alignments
     - sign-off +28.9
     - 0
     - sign-off +4.6
     - none
     - 0 (sign-off DRC passes)
     - 115,365
     - 17,999 cells, 60,996 die
   * - 19-drop-fine-sweep
     - 1916708
     - 3 and 8
     - router's drop estimate at 1 to 6.25 um steps, and sign-off's power
       and drop checks at 15 alignments of releases 1.0, 1.1, 1.2 and the
       derivative (layouts unchanged); release 1.0 fails at 3.02% and the
       derivative at 3.21%
     - not run
     - not run
     - not run
     - not run
     - not run
     - unchanged layouts
     - unchanged
   * - 20-drop-every-alignment
     - 9f181cd
     - 3
     - the drop over one whole period of bump alignments on release 1.2's
       layout: the router's estimate at 9,372 cells, OpenROAD's solver at
       182, sign-off's power and drop checks at five alignments; release
       1.2 reads 3.126% on VDD at 39.43 um east, 6.9 um north; the M8
       edit priced
     - not run
     - not run
     - not run
     - not run
     - not run
     - unchanged layout
     - unchanged
   * - 21-release-1.3
     - 20905e2
     - 3
     - release 1.3, the M8 grid ECO on release 1.2's final layout: stage,
       sweep (worst found 3.105% on VDD at 39.43 um east, 6 um north) and
       whole run, SIGNOFF OPEN with the drop pending; CI 31.7 minutes
     - sign-off +25.3
     - 0
     - sign-off +6.1
     - none
     - 0 (sign-off DRC passes)
     - 92,390
     - 14,415 cells, 55,980 die
   * - 22-release-1.4
     - dff94a3
     - 3
     - release 1.4, release 1.2's function with the fabric reset taken at
       fabric_clk edges, laid out anew with release 1.3's M8 edit: own
       checks and whole run (OPEN, the drop open at 3.116%); CI 35.5
       minutes beside it
     - sign-off +27.3
     - 0
     - sign-off +4.6
     - none
     - 0 (sign-off DRC passes)
     - 92,672
     - 14,407 cells, 55,980 die
   * - 22-release-1.4
     - dff94a3
     - 8
     - the eight-lane derivative laid out anew with release 1.4's function:
       own checks and whole run (FAIL)
     - sign-off +23.4
     - 0
     - sign-off +6.0
     - none
     - 0 (sign-off DRC passes)
     - 114,341
     - 17,902 cells, 60,996 die
   * - 23-dpda8-scan-enable-slew
     - 824e74d, e17515c
     - 8
     - the derivative laid out anew with the scan enable's repair at global
       route: own checks, the drop at six more alignments (over 3% on VSS
       at 6.25 um east), whole runs at 25/25 (PASS) and at 6.25/18.75
       (OPEN, the drop open)
     - sign-off +23.3
     - 0
     - sign-off +6.0
     - none
     - 0 (sign-off DRC passes)
     - 114,342
     - 17,902 cells, 60,996 die
