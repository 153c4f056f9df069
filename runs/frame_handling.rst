Frame handling in the sequencer
===============================

Release 1.2's RTL gives wrong results for legal input in three cases, all in
the sequencer's handling of frame starts. Commit ``494b01d`` mends them, and
the mended RTL is laid out by a new run of the whole flow from an empty build
folder. This record gives the causes, the mends, the bench runs before and
after, the layout run, its first sign-off run and the clock ECO that followed.

Causes and mends
----------------

*Commands and frame starts.* The capture reports a frame start to the
sequencer five ``clk_core`` edges after the pixel port took the frame's first
beat, through ``port_frame_start``, two luma stages, ``frame_pending`` and
``capture_frame_start``. A command reaches the list write one edge after its
acceptance, through the skid buffer of ``spm_cmd_in``. A list whose ``last``
was accepted one to four edges after the first beat therefore counted as
closed before that frame start, and an open half that received its first
command in those edges was not marked missed. The command port now hands the
sequencer each half's status (closed, holding commands) as it stands after
each acceptance, and the sequencer delays it by the four edges that the frame
start takes. A frame start then sees the commands accepted up to the edge of
its first beat, that edge included, however long a list write waits. A retire
clears the half in every stage of the delay, as it does at the port.

*Windows of an ended frame.* The written-line count runs on across frames,
and an entry's window was complete once the count passed its last ring line,
also when the next frame had written that line. Each half now keeps the count
at the frame start that ends its frame, and once its frame has ended only that
count completes a window. An entry whose window is still incomplete then gets
``WINDOW_LOST``.

*Size of a pending entry.* The window clip and the exclusions were computed
from the live ``SIZE``. The capture now hands the sequencer the width and
height of each frame with its frame start, and each half keeps those of its
frame. The thresholds stay those held when the search starts.

The reasons of the ``presetn`` bound in the functional SDC and of both reset
crossings in the sign-off configurations now say that both synchronizers
sample the pin for assertion and release, and that ``presetn`` also enters
``clk_core`` through the register crossing's synchronizer of the pin. No bound
changed.

Bench runs
----------

Each defect has a test of its own, run after an existing test in one of the
twelve bench runs, since the sign-off command allows twelve. The bench's list
model now orders commands and frame starts by their port edges, and measures
each entry on its frame's size.

.. list-table::
   :header-rows: 1

   * - Test (run)
     - Release 1.2's RTL
     - Mended RTL
   * - ``frame_order`` (``directed``)
     - fails at acceptance edges 1 to 4 after the first beat, never at edge 0
       or from edge 5 on. A one-command list gives "result before the entry's
       list had a frame", and a list opened before the frame and closed in
       those edges gives "frame-missed entry: expected ... status 4, got ...
       status 0"
     - passes
   * - ``window_end`` (``edges``)
     - "window never completed before the next frame: expected ... status 3,
       got ... status 2" for the entries at y 1 and y 2 of a 20-line frame of
       H = 40, and for those cut short by ``CTRL.ENABLE`` = 0
     - passes
   * - ``frame_size`` (``traffic``)
     - the entry pending across ``presetn`` alone gives ``POSITION_ERROR`` at
       dx = +4, on columns of an older 64-pixel frame. After a ``SIZE`` write
       during a frame, x 33 gives offset_x -16 where -12 is right, and a
       larger size gives ``WINDOW_LOST`` and wrong offsets
     - passes

The twelve runs pass on the mended RTL, and each new test also passes on
twelve further seeds and power-up orders, all of which fail on release 1.2's
RTL. Coverage on the mended RTL is 99.6% of lines and 99.3% of branches.

The first mutants run on the mended RTL left one new survivor in each half,
the one that reads ``half_frame_ended[h]`` as 0 in ``half_ending``, which takes
the lines written again at every later frame start. ``window_end`` now holds
a half's entries across two more frame starts, and the entries whose last
window line only the second frame wrote must get ``WINDOW_LOST``. A copy of the
RTL without the term fails it with "window never completed before the next
frame: expected ... status 3, got ... status 2". ``window_end`` also cuts a
frame once by an ``CTRL.ENABLE`` = 0 write and once by ``presetn`` alone, and
expects ``WINDOW_LOST`` and no ``FRAME_SIZE``.

==========================  ============  ============
Mutants caught              First run     Now
==========================  ============  ============
All                         28 of 30      29 of 30
Control                     18 of 20      19 of 20
==========================  ============  ============

The two survivors left are those of release 1.2, in ``window_gone`` and in the
job hand-over, and ``make formal-mutants`` proves both equivalent on the
mended RTL. The ``window_gone`` miter cuts the command port, so each half's
port status is a free input there, and the two block facts that rested on it
(an assigned half is closed, and never missed) are no longer claimed.

Synthesis
---------

The mends add the four-stage delay of the port status, the lines written at
each half's frame end, each half's width and height margins and height, and
the capture's frame size.

=================================  ===========  ===========
Figure                             Release 1.2  Mended RTL
=================================  ===========  ===========
Synthesized standard cells         47,193       47,699
SRAM macros                        20           20
=================================  ===========  ===========

Layout run
----------

The mended RTL is laid out by ``make signoff`` from an empty build folder,
with the flow of release 1.2 unchanged. The stages below had ended when this
record was written, and the run went on with the last route, in which every
wire is ordinary.

==================  =======  ============================================================
Stage               Minutes  Result
==================  =======  ============================================================
Synthesis           4        47,699 standard cells and 20 macros
Floorplan           7
Placement           18
Clock tree          15       setup +2.4 ps at SS after repair, equivalence passed
Global route        25       0 overflow, setup +0.7 ps at SS and hold -30.7 ps at FF
                             before the ECO
Trunk passes        83       535 trunk nets, five passes, rules report passed
Detailed route      50       0 violations after the trunk-held route
Final report        12       setup +31.8 ps, hold -15.2 ps (TNS -22.3 ps) before the ECO
ECO                 35       9 hold buffers and 12 cells added, 0 resized,
                             113 clock gates with 0 enable misses,
                             22 nets routed again
==================  =======  ============================================================

Release 1.2 had 378 trunk nets. The mended netlist's clock tree has 535,
which the trunk passes route alone first as before. The flow's equivalence
check of the clock tree database against the synthesized netlist passed
(``PASS  equiv  6 of 6 items``), and the sign-off command's gate-level bench,
run with ``-D stage=cts_named --only gatesim`` beside the ECO, passed all
twelve runs on the synthesized and the clock tree netlists.

The last route, with every wire ordinary, took 71 minutes and ended with 0
violations. Timing, fill and GDS followed, and then the sign-off run in both
modes with the own checks beside it.

First sign-off run
------------------

The sign-off command passed 26 checks, the gate-level bench on the final
netlist, equivalence, the RTL comparison, DRC, LVS, the grid and IR drop among
them, and failed two::

    FAIL  clocks       14 of 16 items passed, 986 s
          fail slew/func/TT: 62.843 ps (at most 60), template_store.lower.write_data_fall[77]$_DFF_N_/CLK; 2 of 13076 pins over
    FAIL  record       17 of 19 items passed, 0 s
          fail cell_area_um2: 9049.5, recorded as 8852.6 (within 177)
          fail setup_slack_ns: 0.031805, recorded as 0.000558 (within 0.02)
    SIGNOFF FAIL spm (not signed off): 26 passed; failed: clocks, record

The record holds release 1.2's figures, and the mended RTL's larger netlist
and its better setup slack moved them, so the figures are recorded again.
Two of the project's own checks failed::

    check: SS clk_core 12733 sinks, latency 305.0 to 414.3 ps, skew 89.2 ps late and 75.6 ps early (limit 80) MISS
    check: TT clk_core 12733 sinks, latency 229.7 to 328.2 ps, skew 84.3 ps late and 71.3 ps early (limit 80) MISS
    check: FF clk_core 12733 sinks, latency 186.5 to 283.0 ps, skew 85.6 ps late and 73.1 ps early (limit 80) MISS
    rules: trunk: clknet_0_sad_slice\[9\].sad_row.gen_word\[1\].word_clock has M3 (137.160 177.606) (137.178 180.558) outside pin access

*Clock slew.* The clock tree put two input registers of the lower template
store on ``clknet_leaf_175_clk_core_regs``, whose other five sinks stand in a
slice channel 22 um east. The route reached them over a detour on M2 and M3
of about 60 um, with 3.7 kohm and 16.8 fF in the sign-off extraction, so
their clock pins saw 62.8 ps at TT while the leaf buffer's output had 13.3 ps.

*Skew.* The latest sinks are the 256 registers of
``search_control.next_template`` under the trunk net
``clknet_1_0_0_search_control.next_clock``. That net runs 46 um on M5 and M6
from its buffer to 13 leaf buffers, with 4.4 kohm and 20.4 fF, and reaches
their inputs 76 ps after its driver at SS with a slew of about 240 ps. The
other half of the same gate's tree is 60 to 70 ps earlier. Release 1.2's
tree had no such net and 70.2 ps of skew at SS.

Clock ECO
---------

A new stage after the last route, ``flow/eco_clock.tcl``, mends both where
the routed wires allow it:

- Every clock buffer whose sinks all lie more than 68 ps after the domain's
  earliest sink at SS, TT or FF, and none within 15 ps of it, is swapped to
  its SLVT flavour in place. The cell keeps its footprint and wires, and the
  earliest sink does not move. Fourteen buffers were swapped: the trunk
  buffer and eleven leaf buffers of ``search_control.next_clock``,
  ``clkbuf_leaf_110_clk_core_regs`` and ``clock_balance_buffer4907``.
- Every register or SRAM clock pin over 55 ps at TT moves to the nearest leaf
  under the same clock gate, and the two leaf nets are routed again. Both
  template store registers moved to ``clknet_leaf_200_clk_core_regs``, 6 um
  away, which clocks their neighbour bits.
- After the route the stage extracts the wires again and stops if a sink is
  over 60 ps at TT.

Two other swaps were tried only in a timing session on the first run's
database and parasitics, not in the flow. Swapping the upstream buffers that
the other half of the gate's tree shares made that half the domain's earliest
and gave -0.2 ps of hold at FF. Slowing the earliest groups to RVT broke hold
on their scan inputs (-9.4 ps at FF). The stage does neither. The same
session gave 72.2, 73.8 and 80.2 ps of skew at SS, TT and FF for the
fourteen swaps alone, so FF was expected to stay at the limit. The detailed route of the stage reroutes the whole
block, as the last route does.

After the clock ECO
-------------------

The stage took 69 minutes, 60 of them in the detailed route, which ended with
0 violations. Its own check after the route found no sink over 60 ps at TT.
``signoff run signoff/spm.toml --record`` then passed every check on the
database (``SIGNOFF PASS spm: 27 passed``) and wrote the figures to
``runs/signoff.csv``. Beside it, ``tests/signoff_checks.sh`` passed twelve
checks and failed two::

    check: FF clk_core 12733 sinks, latency 186.5 to 277.6 ps, skew 80.2 ps late and 69.0 ps early (limit 80) MISS
    rules: trunk: clknet_0_sad_slice\[9\].sad_row.gen_word\[1\].word_clock has M3 (137.160 177.606) (137.178 180.558) outside pin access

==================================  ===============  ===============
Figure                              Last route       Clock ECO
==================================  ===============  ===============
Clock slew at sinks, TT             62.8 ps, 2 over  49.3 ps, 0 over
``clk_core`` skew, SS               89.2 ps          72.2 ps
``clk_core`` skew, TT               84.3 ps          73.8 ps
``clk_core`` skew, FF               85.6 ps          80.2 ps
Setup, SS                           +31.8 ps         +31.8 ps
Hold, FF                            +3.6 ps          +3.8 ps
SLVT share                          5.31%            5.33%
Sign-off command                    FAIL (clocks)    PASS
==================================  ===============  ===============

Both misses stand in ``signoff/pending``. The FF skew needs the trunk net
``clknet_1_0_0_search_control.next_clock`` shorter or split, which is work
for the clock tree stage and a new run of the whole flow. The release bars
were not run, since an item is open, and the hand-off views were not written
from this database. ``scripts/half_cycle_slack.tcl`` on it, with the sign-off
SS parasitics, gives S_in +41.7 ps and S_out +56.9 ps, which the integration
notes turn into the duty cycle that ``clk_core`` needs.
