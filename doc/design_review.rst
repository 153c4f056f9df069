Irkut-SPM design review
=======================

The plan of Irkut-SPM was reviewed before any design work by working concrete
cases through it. Each row below is one fault, shown by its failing case,
with the fix now in the Irkut-SPM specification and the Irkut-SPM interface
and the test or run that covers it. Rows R1 to R12 come from the first review.
Rows R13 to R18 come from a second reading of the plan. Later rows come from
runs and proofs on the design.

The testbench runs are named as in the testbench's own guide (workload,
traffic, lists, edges, resets_alone, resets_random, reset_sweep, registers,
directed and ring_wrap), and so are the tests frame_order, window_end and
frame_size, which run after directed, edges and traffic in their runs.
``test_model`` is the reference model's own test file.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``res_ready`` registered before use, a result offered while ready
       is low in cycle 1 and high from cycle 2 is taken twice, and a ready
       that falls again skips the next result.
     - serious
     - The result registers load when the ``res_ready`` pin is high or the
       output is not valid, with about 420 ps left after the 550 ps budget.
       ``cmd_ready`` stays registered with a two-entry skid buffer.
     - traffic runs (random ``res_ready`` and ``cmd_valid``, every result once
       and in order). Setup slack of the ``res_ready`` path in the run record.
   * - R2
     - An entry at y = 600 ahead of one at y = 100 waits for line 619 while
       line 96 is overwritten. A row of symbols on one line has only 8 line
       times, about 15 symbols at 130 cycles.
     - serious
     - The list must be sorted by y. An entry above its predecessor sets
       ``LIST_UNSORTED`` and is still searched if its window is in the ring.
       A gone window gives ``WINDOW_LOST`` at once. The specification states
       the band capacity for each COLUMNS (*Throughput*).
     - lists run (unsorted list, a band of 20 past its capacity),
       each command with one result.
   * - R3
     - In a 768-line frame a flag at y = 752 waits for line 771, which never
       comes, and every entry behind it waits too.
     - serious
     - Active width and height in ``SIZE``. An entry waits for frame line
       min(y+19, H-1). Offsets below the frame are excluded.
     - edges run (symbols on all four edges and in the corners).
   * - R4
     - A correct symbol at x = 0 has its minimum at dx = 0, and the fit reads
       S(-1) from a stale ring word. With S0 = 0, S+ = 2,000 and S- = 4,000 it
       reports +3/16 pixel.
     - serious
     - An excluded neighbor counts like the edge of the map, and that axis's
       fraction is 0.
     - edges run (zero fraction on the clipped axis at all four edges).
       ``test_model``: R4 numbers and the clipped symbol at x = 0.
   * - R5
     - At COLUMNS = 4 with x = 13, a lockstep read of all sixteen banks gets 3
       free slots for 4 reads in a 6-cycle dy row while the capture writes.
       A symbol takes about 93 cycles against 75.
     - serious
     - Each slice keeps its row across dy rows. Only the slice whose line
       changes reloads, from its own bank. Banks arbitrate one by one.
     - workload run, and the COLUMNS sweep test at every COLUMNS from 1 to 4,
       ``FIGURE symbol_cycles`` within 216/COLUMNS + 30.
   * - R6
     - The kit's scan flops have no reset pin, so a control flop with an
       asynchronous reset either leaves the chains or loses its reset.
     - serious
     - Only the two reset synchronizers stay off the chains. Every other
       register resets synchronously. ``cmd_ready`` and ``res_valid`` are
       gated by the synchronized reset.
     - Chain report (every flop but the synchronizers). Four-state reset
       simulation. resets_alone run (both ports in the first cycles of reset).
   * - R7
     - With ``res_ready`` low from mid frame N past the start of frame N+1,
       the halves swap and frame N+2's list overwrites entries 60 to 127 of
       half A before they have results.
     - serious
     - A half reopens only when every entry has its result. A half still open
       with commands at its frame start gives ``FRAME_MISSED`` for each of
       them.
     - lists run (result backpressure across two frame starts, a late
       ``last``).
   * - R8
     - After software enables the block, a pulse on ``rst_core_n`` alone
       returns the core's configuration to reset values while the registers
       still read enabled. ``presetn`` alone gives the mirror case.
     - serious
     - After either reset the pclk side sends the whole configuration again.
       After a core reset, core accesses end with ``apb_pslverr`` until the
       core has received it. After ``presetn`` alone a core access waits
       until the reset values have reached the core and is then served.
       ``SYNC.CONFIG_SYNCED`` shows when both copies agree.
     - resets_alone run (each reset alone in mid traffic, an access in the first
       cycle after it, thresholds in use checked against the registers).
   * - R9
     - A 20 um channel leaves 16 x 168 um after the halos for 2,076 um2 of
       slices, padding, hold buffers and endcaps, 77% at placement and up to
       96% after growth.
     - serious
     - Channels and spine of about 30 um each. SRAM inputs launch on the
       falling edge, so the channels hold no hold-buffer chains.
     - Floorplan script's utilization of each channel at placement and the
       congestion map at global route, in the run record.
   * - R10
     - Endcaps, 7,880 hold buffers at the 1,576 macro inputs and shift-mode
       hold buffers push COLUMNS = 2 to 55,000 to 58,000 instances, and the
       sizing rule then picks COLUMNS = 1.
     - serious
     - An instance excludes filler, tap and endcap cells. The falling-edge
       launch removes the macro hold chains. The count is projected at each
       COLUMNS and checked after the first full pass.
     - Cell count at each COLUMNS after synthesis and placement, with the
       value chosen, in the run record.
   * - R11
     - A hand-built trunk to about 100 clock gates leaves gated branches
       unbalanced. The kit's notes measure 84 ps of skew with 72 gates.
     - serious
     - The tree builder builds the whole tree. A script then gives the trunk
       nets double spacing on M5 and M6. About 60 coarse clock gates.
     - Skew script over flops and SRAM clock pins at each corner. Rules
       report on the trunk nets.
   * - R12
     - In an 84 um south band the template store must lie (R90). Its M4
       stripes then run parallel to the M5 straps and get a few grid contacts
       at most, and its pins face a horizontal edge.
     - serious
     - A south band of at least 88 um, the template store standing with its
       pins toward the sequencer. A forced R90 would need its own grid.
     - ``signoff`` grid and IR checks. Router pin access on the template
       store in the run record.
   * - R13
     - A frame passes with no command list, so the open half is empty at its
       start. The old rule skipped that half, the host's next list closed in
       it as frame-missed, the other half was again empty at the next frame
       start, and every later list was frame-missed.
     - serious
     - An open half that is still empty at a frame start stays open, and its
       list goes to a later frame.
     - traffic runs (the first list written during frame 0 and searched in
       frame 1, then one list a frame).
   * - R14
     - Frames back to back without blanking. Entries near the bottom finish
       their windows with line H-1, and the next frame start retired them at
       once as window lost, although their lines were still in the ring.
     - serious
     - Ring lines count on across frames. A half goes on being searched past
       the next frame start, and an entry is lost only when its window is
       overwritten or did not complete in its half's frame.
     - edges run (y = 750 in a 768-line frame, the next frame at once).
   * - R15
     - The 10 um west strip keeps 8 um of row beside the banks after the halo.
       Rows under 15 um get no tap, so the capture's cells sat in rows with
       no well tap.
     - serious
     - The west strip is widened to about 19 um. Every row segment that holds
       cells has a tap.
     - Floorplan check in CI on the placed design (a tap in every row segment
       with cells). ``signoff`` DRC.
   * - R16
     - An asynchronous reset assertion dropped ``cmd_ready`` and ``res_valid``
       in mid cycle, inside the neighbors' sampling window, so a neighbor
       could count a transfer that the block did not make.
     - serious
     - Reset assertion is synchronized as well as release. The minimum reset
       length of 4 cycles includes the synchronizer.
     - resets_alone and resets_random runs (both ports sampled at every edge
       around assertion in every run, resets at the minimum length). Four-state reset simulation.
   * - R17
     - The 129th command without ``last`` was refused and then taken into the
       other half as the start of a new list, which the host's ``last``
       closed. That remainder used up the next frame, and every later list
       went one frame late.
     - serious
     - The half closes at 128 with ``LIST_OVERFLOW``. Every further command up
       to and including the next ``last`` is accepted and discarded with no
       result.
     - lists run (130 commands with ``last`` on the 130th, 129 with ``last``
       on the 129th, then a normal list in its own frame).
   * - R18
     - With no tie rule, a correctly placed solid symbol on a larger solid
       area has a SAD of 0 at every offset, and the first offset in scan
       order reports it 4 pixels off in x and y.
     - serious
     - Among equal SADs the smallest abs(dx) + abs(dy) wins, then the first
       in scan order.
     - edges run (solid symbol on a solid area, grid-pattern ties away from
       the centre). ``test_model``: solid template and scan-order ties.
   * - R19
     - The ring-line compare is modulo 2^16 and reads ahead or behind within
       2^15 lines. A half whose results are held back by ``res_ready`` for
       more than 32,768 lines reads its overwritten windows as present again,
       and its entries are searched on stale lines.
     - serious
     - A half is marked expired once the capture is 2,079 lines past its first
       line (past any entry's window at any height), and every entry of an
       expired half is ``WINDOW_LOST``.
     - ring_wrap run (results held for 65,520 lines, then every held entry
       lost).
   * - R20
     - The capture judged a frame's lines against the live ``SIZE``. A
       ``SIZE`` write between two whole frames set ``LINE_SIZE`` and
       ``FRAME_SIZE`` for frames that had the right size.
     - minor
     - Each frame keeps the size that the core holds at its start.
     - registers run (two whole frames of different sizes, no size error).
   * - R21
     - Both resets from power-up at their minimum lengths. The core leaves
       reset about 30 ns before the pclk side has taken its own, and samples
       the pclk half's request flop, which has never been reset. In
       simulation the crossing stays unknown. In silicon one random request
       can be served. Serving only after one low request deadlocks after a
       core reset during a pending request, and still serves a random request
       launched in the two pclk edges before ``presetn`` takes effect.
     - minor
     - The core half of the crossing watches the ``presetn`` pin through a
       synchronizer in clk_core and serves no request while it sees the pin
       low. It sees the pin high two clk_core edges after it rises, while the
       pclk side's synchronizer keeps the request flop cleared for two pclk
       edges more, so every request served was launched after the pclk side's
       reset. No reset order is required, and the interface lists every case.
     - Formal check of the crossing from a random start state, proved for all
       depths with pclk no faster than half of clk_core. It fails at step 14
       with the gate tied off, as the crossing stood before. Every bench run
       starts from a random state with one of four power-up orders.
       resets_alone (50 resets during pending transfers), resets_random and
       reset_sweep runs. Four-state reset simulation in both release orders.
   * - R22
     - The result port holds back the last result of half A while the list
       of half B finishes. Half A is closed and assigned but not yet retired,
       so the sequencer reads it again from its first entry, and one command
       gets two results (``RESULT_COUNT`` and ``LOST_COUNT`` one too high).
       A formal equivalence proof of a surviving mutant found the case.
     - serious
     - A half whose last entry has been fetched is not read again until it
       retires (``half_fetched`` in the sequencer).
     - lists run, last section (results held back across the other half's
       list). Mutant proof of the ``window_gone`` constant, which now holds
       without an assumption.

   * - R23
     - The plan stacks the line banks at their 42.0 um height with no gap.
       A bank's ``read_data[0]`` pin lies 48 nm from its edge, and its access
       comes within M4 spacing of the obstruction of the bank that abuts it:
       12 router markers on the first full pass.
     - serious
     - Stacked banks stand apart by a gap derived from the macro LEF (pin to
       edge, M4 spacing and pitch), 96 nm.
     - Release run, routing (0 router markers at the flow's default
       iteration limit).
   * - R24
     - The 3:2 outline was applied to the core, so the die that integration
       places was 1.488 high to wide.
     - minor
     - The floorplan solves for a 3:2 die at 52% utilization of the frozen
       netlist with its margin ring.
     - Release run, floorplan targets (die 1.5006, 47,134 um2).
   * - R25
     - Repair removed the scan inputs' port buffers before the chain
       reorder joined each port to its first SI pin, so five scan inputs met
       a flop directly.
     - minor
     - The chain stitch buffers every scan input when it connects it.
     - Release run, electrical port buffers.
   * - R26
     - The functional constraints hold ``scan_mode`` at 0, so no repair
       before the routed ECO looked at its nets. On the 3:2 die the inverted
       ``scan_mode`` net is 157 um long on an ``INVx1`` (472 ps of slew at SS).
       The core half's new synchronizer of ``presetn`` had no bound of its
       own in shift mode (-1.31 ns).
     - minor
     - The ECO repairs slew on the extracted wires with the case analysis on
       ``scan_mode`` lifted. The shift constraints bound the entry into the
       synchronizer.
     - Release run, electrical slew and shift setup.
   * - R27
     - The global route blocked the whole M6 line of every middle track that
       holds a via pad of the grid, 306 of 1,039, and double spacing leaves a
       trunk only the middle tracks. Trunk nets that cross the bank field were
       routed at two to four times their span, their stages took about
       100 ps, and ``clk_core`` skew was 124 ps on the routed database.
     - serious
     - Each pad's track is blocked only over the pad and 0.6 um on either
       side.
     - Own clock skew check on the release run (71.6 ps at SS; run records
       *Clock skew on the routed release candidate* and *Pad track blocks and
       trunk detours*).
   * - R28
     - With M8 straps 1.536 um wide every 2.56 um and a stack on every other
       middle M6 track inside each band, 306 of the 1,039 middle tracks held
       via pads spread over the whole die. A double-spaced trunk fits only on
       a middle track, so beside each pad the detailed router jogged to M4 or
       M7 (219 trunk pieces on release 1.0), and blocking the padded lines
       whole sent the trunks round the bank field.
     - serious
     - The grid puts its stacks under M8 straps one period wide every 12
       periods, so the pads lie on 171 known middle tracks, one every 1.536
       um, which are blocked across the die after global routing. The static
       drop rises from 1.06% to about 1.8%, against 3%. The trunk pieces
       moved away from the pads but did not fall (221), so the trunk rule
       stays open.
     - Rules report on the release 1.1 run, static IR drop in its sign-off
       run (run record *Trunk wires after the grid change*).
   * - R29
     - A core access whose setup phase finds ``SYNC.CORE_READY`` at 0 ends
       with ``apb_pslverr`` at once, and one that starts just after the core
       enters reset waits up to 3 cycles, while the interface said one wait
       state in every case.
     - minor
     - The interface gives the wait states of each case. A new access that
       starts after the core enters reset takes the second row's 1 to 3,
       which the clearing edge and the two-flop synchronizer set. An access
       already waiting when the core enters reset takes up to four. The RTL
       is unchanged.
     - Testbench runs registers and reset_sweep, with a limit below the RTL's
       that must fail (``tests/own_checks.sh``).
   * - R30
     - On the pad band run's routed database ``repair_design`` reported two
       23 um nets on ``INVx1`` drivers as repaired, while their extracted
       slew stayed at 345 ps against the 320 ps limit, and sign-off failed
       them.
     - minor
     - The ECO sizes up the driver of every net still over the limit on the
       extracted wires, for up to three rounds, and stops if one remains.
     - Electrical checks of the release 1.1 sign-off run.
   * - R31
     - The rules report judged the trunk spacing by the rule that each trunk
       net carries, not by its wires. In release 1.1 the global router
       disabled the rule of ``delaynet_13_clk_core`` while the net kept it, and
       trunk wires held as fixed wiring would pass unmeasured.
     - serious
     - The report measures the distance from every M5 and M6 trunk box outside
       pin access to every box of another net, against twice the LEF spacing,
       and now reads wire patches too. On release 1.1 it measures 3,788 trunk
       boxes with no violation, closest 0.050 um, and 0.072 um on
       ``delaynet_13_clk_core``.
     - Rules report, and its spacing cases in ``tests/own_checks.sh`` and
       ``tests/signoff_checks.sh`` (a signal wire at 1.5 spacings must fail).
   * - R32
     - A trunk wire held as fixed wiring while the other nets route gets
       only the layer's own spacing from the detailed router, 0.024 um on
       M5 and 0.032 um on M6, half of what the trunk rule asks.
     - serious
     - Each held M5 and M6 trunk shape carries a routing obstruction one
       spacing wider on each side, with the layer's minimum width as its
       design-rule width, in the detailed route and in the ECO. On release
       1.1's trunk wires held this way, the other nets routed with 0 router
       markers and the measured spacing had no violation, closest 0.050 um
       between two trunks.
     - Rules report on the routed database of release 1.2 (run record
       *Clock trunks routed first*).
   * - R33
     - A command accepted one to four ``clk_core`` edges after a frame's
       first beat was ordered before that frame start. The frame start
       reached the sequencer five edges after the pixel port, and a command
       one edge after its acceptance.
     - serious
     - The sequencer delays each half's status at the command port by the
       frame start's four edges, so a frame start sees the commands accepted
       up to the edge of its first beat, that edge included.
     - bench test ``frame_order``
   * - R34
     - An entry whose window never completed in its frame was measured with
       the next frame's lines. The written-line count runs on across frames,
       so once the next frame had written the entry's last ring line the
       window read as complete.
     - serious
     - Each half keeps the lines written at its frame's end. Once that frame
       has ended only those lines complete a window, and an entry whose
       window is still incomplete gets ``WINDOW_LOST``.
     - bench test ``window_end``
   * - R35
     - A pending entry was searched with the live ``SIZE``. After a ``SIZE``
       write between frames, an entry of the earlier frame took the new W
       and H for its window's last line and its exclusions.
     - serious
     - Each half keeps the width and height of its frame, which the capture
       hands over with the frame start, for the window clip and the
       exclusions.
     - bench test ``frame_size``

Release 1.3 change review
-------------------------

Release 1.3's change is deferred, and its scripts run at commit 9481613.

The change of release 1.3, separate x and y position limits made as a
functional ECO on release 1.2's routed database, was reviewed once before it
was built. The function showed no fault: both limits travel in one
configuration request word, and every copy loads in the same cycle through
either reset alone, a write during a transfer or a search, and offsets of -72
to +72. Five faults lay in the implementation.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The gated clocks of the threshold registers are trunk nets that feed
       leaf buffers of about 43 ps at SS. A new flop on a clock gate's output
       net is clocked that much before its sibling bits, below the 80 ps skew
       window of ``clk_core``, and the gate's net leaves the trunk rule.
     - serious
     - Each new flop takes the leaf net of its sibling bit of the same
       register (``next_position_y_threshold[k]`` beside
       ``next_position_threshold[k]``), and the patch stops if that net is
       driven by a clock gate. The new sinks are listed under the ECO's
       ``[frozen]`` except.
     - ``eco/patch_sinks.tcl`` at SS, TT and FF in ``make signoff``, with its
       faulty copy (a new flop moved to its clock gate's net must fail); the
       skew check and sign-off's clock slew.
   * - E2
     - Each ``clk_core`` chain starts with its falling-edge SRAM input
       registers. A rising-edge flop stitched by distance near the banks can
       land in that head, and the chain loses one stage in shift.
     - serious
     - Each new flop enters its chain directly after its sibling bit, which
       must lie in the rising-edge part, and the chain list is written again
       with its steps and counts.
     - The scan shift simulation through every chain of the ECO's database,
       with its broken copy, and the chain lengths in the run record.
   * - E3
     - Release 1.2's worst setup path (``search_control.outstanding[26]`` to
       ``stream_template[1]``, +0.56 ps at SS) lies in the unit that gets most
       of the new flops. A repair that resizes a start cell legalizes it
       unlocked and can move it, and nothing timed the database after the
       last route.
     - serious
     - The path's cause is traced and margin is won on it with threshold
       swaps of the same footprint before the patch. Repair adds only
       buffers in free sites, with the start cells dont_touch for every step
       that can resize, and the patch stage stops if a start cell moved or
       changed master. The database is timed at SS and FF in both modes after
       the last route, and the stage stops on a negative slack.
     - Worst paths per corner before and after the patch in the run record,
       ``eco/patch_timing.tcl``, and the ``[frozen]`` figure cells_moved = 0.
   * - E4
     - Routing the patch with the trunks held and stopping there gives
       release 1.2's held database, which failed sign-off on 65 router
       markers and 13 DRC markers beside the held trunk wires. The
       incremental global route once added no guide for a new net on this
       database.
     - serious
     - The patch is legalized, extracted in a session of its own and
       repaired. Every touched net gets a guide box and the stage stops on
       a touched net without one. The nets route with the trunks held, then
       a last route with every wire ordinary is the final route, followed by
       the timing, fill and GDS.
     - Router markers after each route in the run record, sign-off's routing
       and DRC, and the rules report on the final database.
   * - E5
     - Editing ``rtl/`` in place leaves a hand-off copy without history
       unable to rebuild the base, and release 1.2's configuration would
       judge its layout against the new RTL.
     - serious
     - ``rtl/``, the base flow's scripts and ``design.json`` stay as
       released. ``eco/`` holds the RTL, model and bench patches, which
       ``make patch-source`` applies to a copy in the build folder. The ECO
       has its own configuration, ``signoff/spm_eco.toml``, with the locked
       limits, a ``[frozen]`` table and its own goals.
     - ``make signoff`` from an empty build folder builds the base, then the
       ECO, and signs off the ECO's configuration. The base's figures equal
       release 1.2's (run record *Release 1.3*).

A y limit of 0 needs ``POSITION_X`` = 0 as well, which the interface states.
Offsets lie within -72 to +72, so the bench's limit-plus-one cases use limits
0 to 71. The trunk bar of "no worse than release 1.2" keeps the own rules
check failing, so the block is still not signed off with the rules report
clean.
