Runs
====

Each row is one run of the flow or of sign-off that decided something. The
record named in the last column gives the cause and the fix. Figures are at the
slow corner unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - COLUMNS = 2, first placement
     - 7bc2590 and RTL not yet committed
     - global placement
     - -74.94
     - -6,622
     - not read
     - not routed
     - not routed
     - 8,765 (synthesis)
     - *First placements*
   * - ``c444e60`` clean checkout
     - c444e60
     - detailed placement
     - +9.76
     - 0
     - 0 violations
     - not routed
     - not routed
     - 6,652 (synthesis)
     - *First placements*
   * - Kept registers and stitched chains, clean checkout
     - fe63c62 flow files
     - detailed placement, 9 chains
     - +15.81
     - 0
     - -0.12 (fast, ideal clocks)
     - not routed
     - not routed
     - 7,252 (synthesis)
     - *First placements*
   * - Clock tree trials, earlier netlist
     - flow files before 1f2c4ee
     - clock tree
     - +1.0
     - 0
     - +12.8 slow, +9.6 fast
     - not routed
     - not routed
     - not read
     - *Clock tree: gated groups out of balance*
   * - First routed run
     - flow files before 1f2c4ee
     - detailed route, stopped in iteration 6
     - +0.2 (global route)
     - 0
     - +16.4 slow, +9.8 fast (global route)
     - 0
     - 13 router markers
     - 24,530 with macros (global route)
     - *Scan enable left unbuffered until global routing*, *Router markers between abutted banks*, *Chain reorder moved functional loads with scan_out*
   * - Reconnect fixed
     - 802d57c
     - detailed route, stopped in iteration 0
     - 0.0 (global route)
     - 0
     - +11.6 slow, -24.0 fast (global route)
     - 0
     - not reached
     - 24,715 with macros (global route)
     - *Clock trunks lost to the tree builder's dummy loads*
   * - No dummy loads
     - aba6409
     - detailed route, stopped in iteration 3
     - +3.0 (global route)
     - 0
     - +14.0 slow, +10.0 fast (global route)
     - 0
     - not reached
     - 24,410 with macros (global route)
     - *Router markers between abutted banks*
   * - First full sign-off run
     - b43a0b2 flow, RTL of 19c12d1
     - GDS, ECO (net names), full sign-off in both modes
     - +28.5 (sign-off)
     - 0
     - -2.0 fast (6 endpoints), +8.2 slow
     - 0
     - 12 router markers; 0 DRC beyond stock
     - 9,061 cells, 51,855 instances
     - *First full sign-off run*
   * - ECO repair, first attempt
     - 2f43d41
     - ECO, stopped in detailed routing
     - not timed
     - not timed
     - not timed
     - not read
     - 727,656 at 30% of the first iteration
     - 28 buffers placed
     - *ECO repair on the routed database*
   * - Floorplan to global route with the 3:2 die, bank gaps and scan port buffers
     - working tree between 446d733 and f45bb2e, RTL of 19c12d1
     - global route
     - +0.07 (global route)
     - 0
     - +8.9 fast (global route)
     - 0
     - not routed
     - 9,227 cells, 58,547 instances (global route)
     - *Hold margin at global route*
   * - ECO trials 3 to 5 and two probes, on the first full pass's database
     - flow files of f45bb2e and 4d7cc30
     - ECO detailed routing, stopped
     - +28.53 (ECO's extraction)
     - 0
     - -2.03 fast before the repair
     - not read
     - 727,465 at 30% with the extraction in the routing session; 186, 18, 14 after iterations 0 to 2 with it in a session of its own
     - 26 buffers added, 52 nets routed again
     - *ECO repair on the routed database*
   * - Release candidate, ``make signoff`` of a clean checkout
     - d616c98
     - sign-off
     - +26.1; -1,310 in shift mode (``presetn`` entry)
     - 0 (func)
     - +4.0 fast
     - 0
     - 0 router markers; 0 DRC beyond stock
     - 8,924 cells, 51,150 instances
     - *Release 1.0*, *Clock skew on the routed release candidate*
   * - Release candidate, ``make signoff`` with the ECO stage run again
     - be0cf5c
     - sign-off
     - +26.1
     - 0
     - +4.0 fast
     - 0
     - 0 router markers; 0 DRC beyond stock
     - 8,924 cells, 51,153 instances
     - *Release 1.0*
   * - Pad track blocks near each pad, from global routing on the release candidate's tree
     - 34e22b3
     - detailed routing and fill; the ECO stopped in its fourth routing iteration
     - +1.1 (global route); -11.6 before the ECO's repair
     - 0 (global route)
     - +9.2 fast (global route)
     - 0
     - 0 router markers before the ECO
     - not read
     - *Pad track blocks and trunk detours*
   * - Pad track run, ECO keeping the wires of flavour swaps
     - d5bc2e7
     - sign-off
     - -47.6 (one clock gate enable behind two ``HB1xp67`` slew buffers)
     - -47.6
     - +0.9 fast
     - 0
     - 0 router markers; 0 DRC beyond stock
     - not read
     - *Pad track blocks and trunk detours*
   * - Release 1.0, ``make signoff`` with the ECO leaving out the excluded cells
     - 2b4a79e
     - sign-off
     - +38.5
     - 0
     - +0.019 fast
     - 0
     - 0 router markers; 0 DRC beyond stock
     - 8,871 cells, 50,664 instances
     - *Release 1.0*, *Pad track blocks and trunk detours*
   * - Pad band grid, ``make signoff`` from an empty folder
     - 1f29f7d
     - sign-off
     - +5.2
     - 0
     - +3.9 fast
     - 0
     - 0 router markers; 0 DRC beyond stock; 3 slew pins over
     - 8,871 cells, 50,649 instances
     - *Trunk wires after the grid change*
   * - Single padded lines, scratch global route blocking them first
     - 297903b grid on the pad band run's routed database
     - global route
     - not read
     - not read
     - not read
     - 0 (one trunk's NDR disabled, 4 M4 trunk guides)
     - not routed
     - not read
     - *Trunk wires after the grid change*
   * - Release 1.1, ``make signoff`` from an empty folder
     - 3513a74, ECO and sign-off at aef933c
     - sign-off
     - +22.9
     - 0
     - +3.5 fast
     - 0
     - 0 router markers; 0 DRC beyond stock
     - 8,853 cells, 50,372 instances
     - *Release 1.1*, *Trunk wires after the grid change*
   * - Trunk pass alone on release 1.1's global-route database, first pass
     - 12cfe8b
     - trunk pre-route
     - not read
     - not read
     - not read
     - 0 (global route unchanged)
     - 0 router markers on the 378 trunk nets; 77 trunk pieces on 29 nets
     - not read
     - *Clock trunks routed first*
   * - Release 1.2 candidate, trunks held through the ECO
     - 49d300e, ECO at 3c4e497
     - sign-off
     - +0.5
     - 0
     - +3.7 fast
     - 0
     - 65 router rule markers and 13 DRC beyond stock beside held trunks; 0 trunk pieces
     - 8,853 cells, 50,371 instances
     - *Clock trunks routed first*
   * - Release 1.2, ``make signoff`` from an empty folder
     - 49d300e, last route at 242b458, sign-off at 3d5d19d
     - sign-off
     - +0.56
     - 0
     - +3.7 fast
     - 0
     - 0 router markers; 0 DRC beyond stock; 3 trunk shapes (one M4 step)
     - 8,853 cells, 50,371 instances
     - *Release 1.2*, *Clock trunks routed first*
   * - Threshold swaps on release 1.2's worst setup cone, timed alone
     - release 1.2's database, script at 7bf17f9
     - timing only
     - +40.38
     - 0
     - +3.66 fast
     - not routed again
     - not checked
     - 8 cells swapped to SLVT
     - *Setup margin on release 1.2's worst cone*
   * - Release 1.3 ECO, first sign-off
     - base at 982e4f0, ECO at 2023ca1
     - sign-off
     - +40.29
     - 0
     - +3.7 fast
     - 0
     - 0 router markers; 0 DRC beyond stock; 13 pins over the slew limit; 3 trunk shapes (one M4 step)
     - 8,885 cells, 50,587 instances
     - *Release 1.3*
   * - Release 1.3 build, base sign-off
     - 95ad253, restarted at 94f3d91
     - sign-off of the base
     - +0.56
     - 0
     - +3.7 fast
     - 0
     - 0 router markers; 0 DRC beyond stock
     - 8,853 cells, 50,371 instances
     - *Release 1.3*
   * - Mended sequencer, ``make signoff`` from an empty folder
     - RTL of 494b01d, flow of release 1.2
     - last route and sign-off run; clock slew at TT and own skew check failed
     - +31.8
     - 0
     - +3.6 fast
     - 0
     - 0 router violations, DRC clean
     - 9,049.5
     - *Frame handling in the sequencer*
   * - Mended sequencer, clock ECO stage and ``signoff run --record``
     - 24b99e5
     - SIGNOFF PASS; own skew check 80.2 ps at FF and one trunk piece open
     - +31.8
     - 0
     - +3.8 fast
     - 0
     - 0 router violations, DRC clean
     - 9,049.5
     - *Frame handling in the sequencer*
   * - Split of slow trunk nets in the clock tree stage, ``make signoff`` from an empty folder
     - 5e11efa, last route at 8363618
     - SIGNOFF PASS; own skew check passes (62.0/54.3/49.2 ps), one trunk piece open
     - +19.7
     - 0
     - +5.4 fast
     - 0
     - 0 router violations, DRC clean
     - 8,995.9
     - *Trunk nets split in the clock tree stage*
   * - Trunks held with keep-outs in the ECO and the last route, ``make signoff`` from an empty folder
     - f1a3236
     - ECO route, stopped in its third try after DRT-1231 in two; no finished layout
     - not read
     - not read
     - not read
     - 0
     - 1 router marker after the routing stage
     - not read
     - *Trunk wires held through the ECO and the last route*
