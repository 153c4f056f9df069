Pad track blocks and trunk detours
==================================

The release database has three trunk nets of ``clk_core`` routed at two to
four times their span, and their stages make the latest groups of the tree
(*Clock skew on the routed release candidate*). ``clknet_5_19_0_clk_core_regs``
shows the pattern. Its seven pins lie between y = 168 and 194 um in the bank
field, and its M5 wire runs south to y = 93.8 um, crosses on M6 there and
climbs back::

    seg M5 (64.7,93.8)-(64.7,169.0) 75.2
    seg M6 (64.7,93.8)-(83.5,93.8) 18.8
    seg M5 (84.1,101.0)-(84.1,140.4) 39.4

Cause
-----

A trunk net has double spacing on M5 and M6, so on M6 it can use only the
middle track of each reserved period. ``spm_rules_block_pad_tracks`` blocked
the whole line of every middle track that holds a via pad of the grid, 306
of the 1,039 lines across the die, to keep the detailed router from dropping
a trunk to M4 at a pad. Over the bank field the remaining middle tracks are
shared with the partial sums that cross the macros to the spine, and the
global router sent the trunks round to the south band.

The same global route was run four times on the release candidate's clock
tree database, with the flow's layers and adjustments and no repair. The
figure is the length of the M5 and M6 guides of the 378 trunk nets against
the sum of their half-perimeters (8,387 um).

=================================  ==============  ===============================  ==========================
Variant                            Guides (um)     Nets over twice their span       ``clknet_5_19_0``,
                                                   and 100 um                       ``clknet_5_27_0`` (um)
=================================  ==============  ===============================  ==========================
Whole lines blocked (release)      14,389          10                               295.3, 306.1
No pad blocks                      13,247          2                                73.5, 90.6
No trunk rule                      12,908          4                                86.6, 65.0
Each pad's track blocked near      13,269          2                                73.5, 90.6
the pad (0.6 um each side)
=================================  ==============  ===============================  ==========================

Fix
---

``flow/route_start.tcl`` now blocks each pad's M6 track over the pad and
0.6 um, about one routing cell, on either side. The global router then finds
the same room as with no blocks, and a trunk that meets a pad can move to the
next period's middle track on M5, which its paired guides allow. The trunk
rule and its double spacing stay as the specification states them.

Run
---

The flow ran again from global routing on the release candidate's clock tree
(commit 34e22b3 on a branch of its own). At global route::

    [INFO FLW-0974] Pad tracks: 31212 M6 via pads blocked on their track, 0.6 um each side.
    rules: trunk guides: 15071 guides on 378 trunk nets, 0 off M5 and M6 outside pin access
    Corner slow: setup WNS 1.1 ps, TNS 0.0 ps, hold WNS 22.3 ps
    Corner fast: setup WNS 154.7 ps, TNS 0.0 ps, hold WNS 9.2 ps

=====================================  ==================  ==================
Figure                                 Release             Pad blocks near
                                                           the pad
=====================================  ==================  ==================
Global route wire length               534,553 um          525,038 um
Setup WNS at SS, global route          -8.9 ps             +1.1 ps
Hold WNS at FF, global route           +9.6 ps             +9.2 ps
=====================================  ==================  ==================

Detailed routing converged to 0 markers in seven iterations (51 minutes at 12
threads). On the routed and filled database, before the ECO,
``checks/clock_skew.tcl`` and ``checks/rules_report.tcl`` read::

    check: SS clk_core 12631 sinks, latency 268.5 to 357.5 ps, skew 71.6 ps late and 68.1 ps early (limit 80) pass
    check: TT clk_core 12631 sinks, latency 201.6 to 277.1 ps, skew 63.0 ps late and 57.4 ps early (limit 80) pass
    check: FF clk_core 12631 sinks, latency 165.5 to 233.7 ps, skew 58.6 ps late and 53.4 ps early (limit 80) pass
    rules: trunk: 10346.264 um of shapes on M5 and M6, 1066.984 um in pin access
    rules: trunk    FAIL 378 checked, 219 violations

=====================================  ==================  ==================
Figure, routed                         Release candidate   Pad blocks near
                                                           the pad
=====================================  ==================  ==================
``clk_core`` skew at SS                124.3 ps            71.6 ps
``clk_core`` skew at TT                108.9 ps            63.0 ps
``clk_core`` skew at FF                101.1 ps            58.6 ps
Latest ``clk_core`` sink at SS         410.6 ps            357.5 ps
Trunk pieces outside pin access        273                 219
=====================================  ==================  ==================

The late end of the tree came down by 53 ps and the early end stayed, so the
skew is within the specification's 80 ps at every corner. This is the third
attempt on the skew class and the first to close it.

Trunk pieces
------------

A script run once on the same database listed all 219 pieces with the
distance to the nearest pin of their net and to the nearest via pad of the
grid. They lie on 64 of the 378 trunk nets.

=====================================  =========
Pieces                                 Count
=====================================  =========
On M4, M3, M7                          177, 17, 25
Shorter than 0.1 um                    142
0.1 to 1 um, 1 to 5 um                 56, 21
Within 2 um of a pin of the net        121
2 to 10 um from a pin, farther         89, 9
Within 1 um of a via pad               82
=====================================  =========

Most pieces are the landings of via stacks that leave M5 or M6 one or two
routing cells beyond the pin access window, and jogs beside the pads. The
trunk rule stays open at 219 pieces after three attempts (1,051, 273, 219).
What limits it is the detailed router's choice of a short jog on M4 or M7
around a pad or a neighbour's NDR spacing, which neither guides nor
obstructions on M6 forbid.

ECO
---

The ECO on this database found 21 setup misses on its extraction (worst
-11.6 ps) and repaired them with 50 swaps to a faster threshold flavour, four
slew misses with six buffers, and five hold misses. It first routed again all
152 nets of the edited cells, and its detailed routing stopped in the fourth
iteration with ``vector<bool>::_M_fill_insert`` at 42.6 GB. A flavour swap
changes only the implant layers of a cell, so the ECO now keeps the wires of
swapped cells (commit d5bc2e7), and the same repair routed 21 nets again and
converged to 0 markers.

Its sign-off run (commit d5bc2e7) passed port skew at every corner and failed
setup on one clock gate's enable, because the ECO session had not set the
flow's excluded cells and the slew repair used two ``HB1xp67`` buffers on
that net::

    fail setup/func/SS: -0.047582 ns (at least 0), capture.frame_line[0]$_SDFFE_PN0P_/QN to capture.first_half_gate.gate_cell/ENA; 1 of 27629 endpoints miss, by 0.04758 ns in all
         1    7.3300    0.1254    0.0974    1.0266 v wire7590/Y (HB1xp67_ASAP7_75t_R)
         1    6.8251    0.1188    0.1132    1.1398 v wire7589/Y (HB1xp67_ASAP7_75t_R)

The ECO's timing repair does not take a clock gate's enable for an endpoint,
so it left the miss. The ECO now sets the excluded cells as every ORFS stage
does (commit 2b4a79e). The own skew check on the ECO database of d5bc2e7 read
71.6 ps at SS, 63.0 at TT and 58.6 at FF, as before the ECO.
