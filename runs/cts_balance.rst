Clock tree: gated groups out of balance
=======================================

The first clock tree run stopped in hold repair::

    [INFO RSZ-0046] Found 11440 endpoints with hold violations.
        final |       0 |   11426 |            0 |    +3.4% | -49.829 | -12799.530 | sad_sum.quad_sums[140]$_DFF_P_/SI
    [ERROR RSZ-0060] Max buffer count reached.

Most endpoints were scan inputs. The tree builder had put the 105 clock gates
of ``clk_core`` on a tree of their own and the ungated flops on another, and
balanced the two only coarsely. At the slow corner, without derates, the
ungated flops were clocked 380 to 430 ps after the pin and the falling-edge
flops 409 to 462 ps, while the groups behind ``sequencer.template_gate`` came
at 342 ps and the word registers of some slices at 445 ps: 120 ps of skew
against the specification's 80 (section Clock, power and manufacturability).
A chain stitched by location crosses a leaf group every few flops, so almost
every shift step saw tens of picoseconds of skew. Other settings of the tree
builder did not help:

===================================================================  ============  ============
Tree builder arguments (trial, placement parasitics)                 Skew SS (ps)  Skew FF (ps)
===================================================================  ============  ============
``-sink_clustering_enable -repair_clock_nets`` (the flow's)          120           70
plus ``-balance_levels``                                             120           70
plus ``-sink_clustering_size 12 -sink_clustering_max_diameter 12``   164           92
plus ``-sink_clustering_size 30 -sink_clustering_max_diameter 40``   134           78
plus ``-macro_clustering_size 8 -macro_clustering_max_diameter 40``  129           75
plus ``-no_insertion_delay``                                         221           145
===================================================================  ============  ============

Three changes went into the next run:

- ``flow/clock_balance.tcl`` measures, after the tree, the latency of every
  register and SRAM clock pin at its active edge, and lifts each group that
  comes earlier than 60 ps before the latest by ``BUFx2`` buffers in front of
  the cell that drives the group: first at each clock gate, so its whole branch
  moves, then at each leaf buffer.
- Each chain keeps its flops, its ports and its falling-edge head, but after
  the tree ``spm_scan_reorder`` puts the flops of one leaf net next to each
  other, leaf group by leaf group, nearest first. A shift step inside a leaf
  group sees no skew.
- ``HOLD_SLACK_MARGIN`` went from 20 to 10 ps. Inside a leaf group the scan
  inputs' hold slack lies between 10 and 20 ps, and the router's parasitics
  are repaired again after global routing.

The netlist of the current RTL needed two more fixes. Ten leaf nets of the
tree builder were longer than 50 um (one ran 90 um from its buffer to six
flops of ``search_control``), and their flops saw up to 73 ps of clock slew at
the typical corner against the specification's 60. Splitting them with a
buffer made those groups the latest, and the balancing then chased them: a
gate group that held both an early leaf and a split one was lifted past the
latest register, which raised the window, and the run was stopped at 2,838
buffers with the latest register at 586 ps. Now a long leaf net's buffer moves
to the centre of its loads, the window is fixed by the latest register before
any lift, and no group is lifted past it. The shift mode, timed on the placed
tree, then missed hold by 10.1 ps at ``apb_reset.first_stage_n/D``: the reset
pin's path is false for hold in the functional SDC, but a timed tester input in
shift. The flow now removes that exception for repair.

===============================================  ================  ================  ================
Clock tree stage                                 Run 1             Run 2             Current RTL
===============================================  ================  ================  ================
Skew ``clk_core``, SS late / FF early (ps)       120 / 70          57 / 54           65 / 52
Skew ``pclk``, SS late / FF early (ps)           12 / 10           12 / 10           19 / 15
Endpoints below the hold margin                  11,440 (20 ps)    1,827 (10 ps)     1,743 (10 ps)
Hold buffers                                     11,426, stopped   3,052             2,855
Balancing buffers                                none              383               344
Setup WNS / TNS, slow (ps)                       +2.1 / 0          +1.0 / 0          +2.6 / 0
Hold WNS, slow / fast (ps)                       -49.8             +12.8 / +9.6      +14.9 / +9.6
Shift-mode hold WNS, fast (ps)                   not timed         -10.1             +9.2
Largest clock pin slew, TT (ps)                  not timed         73                52
Run time                                         13 min, failed    10.5 min          12 min
===============================================  ================  ================  ================

The skew and slew figures come from placement parasitics with the clock wires
on M5 and the derates removed, as ``checks/clock_skew.tcl`` measures them;
that check itself extracts the routed database, so it was not run at this
stage. Run 2 is the earlier netlist with the first two changes; its shift-mode
and slew figures were taken on the current RTL's tree before the third.
Scan-input hold with the chains stitched by location but the tree balanced
was also counted before the reorder: 2,446 scan inputs below 0 ps and 5,852
below 10 ps, against 405 and 986 after it.
