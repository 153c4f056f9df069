Clock trunk wires below M5
==========================

The rules report on the routed database of the last full run (the ECO's
``build/spm/eco.odb``) fails only on the clock trunk rule::

    rules: trunk: 665 trunk nets and 1179 leaf nets under the roots clk_core, pclk
    rules: trunk: pclk has M4 (78.672 2.976) (79.416 3.000) outside pin access
    rules: trunk: pclk has M4 (89.328 2.928) (89.688 2.952) outside pin access
    rules: trunk: 10862.270 um of shapes on M5 and M6, 1357.642 um in pin access
    rules: trunk    FAIL 665 checked, 1051 violations

The 1,051 violations are shapes (wire segments and via enclosures) off M5 and
M6 outside pin access: 963 on M4, 51 on M7, 26 on M3 and 11 on M2. Shapes of
one net that touch on one layer form one excursion, so they come to 377
excursions on 141 of the 665 nets. Each excursion was classified by its shape,
by what lies on M5 and M6 over it within the trunk rule's double spacing, and
by the net's global-routing guides, which the database keeps.

Classification
--------------

.. list-table::
   :header-rows: 1

   * - Cause
     - Excursions
     - Shapes
     - Nets
     - Median length (um)
     - Median distance to a pin (um)
   * - M4 detour under a power via pad on the trunk's M6 track
     - 172
     - 490
     - 71
     - 0.38
     - 4.7
   * - M4 step across an M5 strap
     - 105
     - 279
     - 73
     - 0.80
     - 1.8
   * - Track change in a cell whose guide holds only M5 or only M6
     - 54
     - 162
     - 49
     - 0.14
     - 2.1
   * - Other clock or signal wires within double spacing
     - 31
     - 84
     - 25
     - 0.43
     - 1.2
   * - Pin access reaching a second cell from the pin
     - 11
     - 26
     - 8
     - 0.42
     - 0.8
   * - Outside the net's guides
     - 3
     - 7
     - 2
     - 0.32
     - 0.6
   * - No cause found
     - 1
     - 3
     - 1
     - 0.13
     - 2.3

Lengths are the longer side of the excursion's bounding box, and distances run
from that box to the nearest pin box of the net. Congestion is not among the
causes. The global router marked none of the trunk guides congested, and its
final report had M5 and M6 at 9.0% and 11.3% of their capacity.

Cause
-----

The global router did its part. Every one of the 665 trunk nets has its guides
on M5 and M6 outside pin access, and a new global route of the clock tree
database with the flow's routing setup gives the same (14,994 guides, none
off M5 and M6 outside pin access). In these runs the router kept a net to the
clock layers when its type was CLOCK and it drove no register clock pin, even
in a session without clocks in the timer. The trunk rule sets that type on
exactly the trunk nets. All but 12 of the 1,179 leaf nets, which drive flops,
kept their guides on M1 to M4.

The detailed router takes guides as a preference. It leaves a guide's layer
where the guided layer is blocked, and to change tracks where the guide offers
only one direction.

The main block is the power grid. Double spacing on M6 keeps a trunk wire a
full track away from the reserved-track obstructions, so the only M6 track a
trunk can use is the middle one of each reserved period (all 1,210 trunk M6
segments longer than 0.2 um sit there, while signal wires use tracks 1 and 3
most). The power grid's M5 to M8 stacks put their M6 pads on exactly those
tracks, in all six periods of every M8 strap, at every M5 strap of the same
supply: 20,808 pads on 612 tracks. An M6 trunk through an M8 strap's band
meets a pad every 5.12 um and dips to M4 under the strap, as ``pclk`` does
along y = 2.96 um::

    rules: trunk: pclk has M4 (84.192 2.928) (84.552 2.952) outside pin access
    rules: trunk: pclk has M4 (89.328 2.928) (89.688 2.952) outside pin access
    rules: trunk: pclk has M4 (94.320 2.928) (94.776 2.952) outside pin access

with the ``VSS`` strap at x = 84.308 to 84.428 um and its pad at
(84.341 2.944) (84.395 2.976) on the same track. An M5 trunk that must move
across a strap inside one guide cell needs a horizontal layer there. M6 is
either outside its guide or blocked by a pad, and the router steps across on
M4.

Fix
---

Three changes were tried on copies of the clock tree database, in sessions of
their own. Each copy, with the flow's grid or the changed one, got a global
route with the flow's routing setup (0 overflow each time). Then only the 182
trunk nets whose pins lie in the south-west quarter (x and y below 90 um) were
kept, and detailed routing ran on them for up to three iterations. The rules
report's trunk check counted the shapes outside pin access.

1. The power grid centres each M8 strap on a middle M6 track instead of a
   reserved one, and splits the M5 to M8 cuts at twice the reserved-track
   period on M6 and M7. Each crossing then has three stacks in alternate
   periods, and the middle tracks of the periods between them stay free
   (10,404 pads on 306 tracks, none on a reserved track).
2. After global routing, each trunk guide on M5 or M6 is repeated on the other
   layer (``spm_rules_pair_trunk_guides``), so that a track change stays on
   M5 and M6.
3. Before global routing, every M6 track that holds pads is blocked for
   routing where the middle tracks of both neighbouring periods are free
   (``spm_rules_block_pad_tracks``), so that no trunk is put on a track that
   it must leave at each strap.

.. list-table::
   :header-rows: 1

   * - Setup
     - Shapes outside pin access
     - Pad detours
     - Strap steps
     - Track changes
     - Other wires
     - Pin access
   * - Routed database of the last run, same 182 nets, with signals
     - 185
     - 54
     - 45
     - 51
     - 18
     - 13
   * - Flow's grid and guides
     - 163
     - 48
     - 52
     - 42
     - 5
     - 13
   * - Grid change
     - 57
     - 15
     - 8
     - 23
     - 8
     - 3
   * - Grid change and paired guides
     - 40
     - 15
     - 5
     - 14
     - 5
     - 1
   * - Grid change, paired guides and blocked pad tracks
     - 14
     - 0
     - 2
     - 11
     - 0
     - 1

The last five columns count shapes by the causes of the table above. The
remaining 4 shapes of the routed database and 3 of the flow's grid lie outside
the guides or fit no cause. The flow's grid and guides reproduce most of the
full run's figure for these nets without any signal wiring, so the grid, and
not congestion, causes most of them. What remains with all three changes is 4
track changes, 1 strap step and 1 pin access excursion on 6 nets.

``flow/route_start.tcl`` now blocks the pad tracks before global routing. On
the present grid it blocks none, since each of its 612 pad tracks has another
beside it, and on the changed grid it blocks all 306::

    rules: pad tracks: 0 of 612 M6 tracks with power via pads blocked, 612 left open beside another pad track
    rules: pad tracks: 306 of 306 M6 tracks with power via pads blocked, 0 left open beside another pad track

The grid change belongs in ``flow/pdn.tcl``. The paired guides must be made
after the last incremental global route, so ``spm_rules_pair_trunk_guides``
belongs at the end of global routing in ``flow/route_checks.tcl``, together
with ``spm_rules_check_trunk_guides``, which holds the guides to M5 and M6
before the hour of detailed routing. The check passes the global route above
and fails a copy made by ``tests/cases/rules_trunk_guides.tcl``, which repeats
two M6 guides of ``clk_core`` on M4::

    rules: trunk guides: 14994 guides on 665 trunk nets, 0 off M5 and M6 outside pin access
    rules: trunk guides: clk_core has a guide M4 (17.100 127.110) (86.070 127.680) outside pin access
    rules: trunk guides: 14996 guides on 665 trunk nets, 2 off M5 and M6 outside pin access

Trunk classification
--------------------

The rules report took every load that did not pass the clock on for a sink.
A buffer without a connected output therefore made its net a leaf net, which
got no trunk rule and no check, as in *Clock trunks lost to the tree
builder's dummy loads*. A
load is now judged by its kind alone. A flop's, latch's or SRAM's clock pin
is a sink and makes the net a leaf net. A clock gate's clock pin ends a trunk
net, and the walk goes on below the gate to the gated branch's leaf buffers.
A buffer or inverter passes the clock on. A buffer without a connected output,
or a clock on any other pin, is a finding that fails the trunk check, and the
net is judged by its other loads. The SRAMs' clock pins are found from their
Liberty arcs, since their LEF marks ``clk`` as a signal pin.

The routed database classifies as before (665 trunk nets, 1,179 leaf nets, no
findings, 1,051 violations). ``tests/cases/rules_trunk_dangling.def`` is the
clean case with an unconnected buffer on the trunk net and an M4 run on it.
The old classification passed it, and the new one fails it::

    rules: trunk: 2 trunk nets and 2 leaf nets under the roots clk_core, 1 finding
    rules: trunk: spare_buffer/A (BUFx4_ASAP7_75t_R) on clock_root has no connected output, so it ends no trunk
    rules: trunk: clock_root has M4 (2.488 0.708) (8.679 0.732) outside pin access
    rules: 1 of 3 rules violated

What was not run
----------------

No full detailed routing was run with these changes, so the figures above
leave out the signal nets, the leaf nets and three quarters of the die. The
timing and the signal routing with 306 blocked M6 tracks (7% of them) were
not measured. The grid change was not put through the sign-off grid and IR
drop checks. The last sign-off had 0.74% static IR drop against the
specification's 3%, and the change halves the M5 to M8 stacks.

The definition of pin access stays as it is. Only 11 excursions lie in the
second cell from a pin, and widening pin access would hide none of the other
causes.

Release candidate
-----------------

The release candidate (commit be0cf5c) carried the three changes: the M8 straps centred on the
middle M6 track of a reserved period, the pad tracks blocked before global
routing, and the trunk guides repeated on the other trunk layer after it. Its
global route kept every trunk guide on M5 and M6, and the rules report of its
routed database found 273 pieces outside pin access, against 1,051 on the
first full pass::

    rules: trunk guides: 2873 guides repeated on the other trunk layer for 378 nets
    rules: trunk guides: 15231 guides on 378 trunk nets, 0 off M5 and M6 outside pin access
    rules: trunk: 378 trunk nets and 1126 leaf nets under the roots clk_core, pclk, 0 findings
    rules: trunk: 10687.456 um of shapes on M5 and M6, 1081.312 um in pin access
    rules: trunk    FAIL 378 checked, 273 violations

The report prints the first 20 pieces only. They lie on four nets, 17 on M4
and 3 on M3, and 18 of them are shorter than 1 um. The 273 were not
classified by cause, so the rule stays open. The same grid also limits the
trunks' room on M6, since double spacing leaves a trunk only the middle track
of each reserved period, and the blocked pad tracks take 306 of those 1,039 lines.
Three trunk nets that cross the bank field were routed at two to four times
their span (*Clock skew on the routed release candidate*).
