Trunk wires after the grid change
=================================

Release 1.0 left 219 pieces of clock trunk wire off M5 and M6 outside pin
access (*Pad track blocks and trunk detours*). Most lay beside the grid's via
pads. A double-spaced trunk fits only on the middle M6 track of a reserved
period, and the M5 to M8 stacks put a pad on every other middle track inside
every M8 band, 306 of the 1,039 middle tracks across the die. Blocking those
lines whole sent the trunks round the bank field, and blocking them near each
pad left the detailed router to jog to M4 or M7 beside the pad.

The earlier attempts changed guides and blockages around a grid that stayed
as it was. The grid itself was far denser at M6 and M7 than the IR budget
needs: M8 straps 1.536 um wide with VDD and VSS alternating every 2.56 um put
60% of the die under M8, and the static drop was 1.06% against 3%. This
fourth attempt changes the grid so that the padded lines are few and known,
and blocks them whole.

Pad bands
---------

The first grid of this attempt (commit 1f29f7d) gathered the stacks under M8
straps five reserved-track periods wide (1.28 um), 60 periods apart for one
net, with the M5 to M8 cuts split one period apart. Each strap's pads then
filled the five middle M6 tracks under it and no other track, 170 lines in
all, and global routing blocked each of them across the die. The estimated
drop was 1.94% (the specification's *Power grid*).

Placement and the clock tree came out as in release 1.0 (the trunk nets'
half-perimeters sum to the same 8,387 um), since the grid above M4 does not
change them. At global route::

    [INFO FLW-0974] Pad tracks: 170 M6 lines with via pads blocked across the die, 869 of 1039 middle tracks left free.
    rules: trunk guides: 15058 guides on 378 trunk nets, 0 off M5 and M6 outside pin access
    Corner slow: setup WNS 2.1 ps, TNS 0.0 ps, hold WNS 24.4 ps
    Corner fast: setup WNS 153.9 ps, TNS 0.0 ps, hold WNS 5.4 ps

Detailed routing converged to 0 markers, and the rules report on the routed
database read::

    rules: trunk: clknet_1_1_0_clk_core has M4 (92.544 172.032) (94.665 172.056) outside pin access
    rules: trunk: clknet_leaf_21_clk_core has M4 (75.849 64.608) (79.848 64.632) outside pin access
    rules: trunk    FAIL 378 checked, 350 violations

A scratch script listed every piece with its distance to the nearest padded
line. Of the 350, 232 lie within 0.5 um of a padded line, and most are
horizontal M4 runs inside a band. A band of five middle tracks is 1.28 um
tall and a routing cell 0.57 um, so a cell inside a band holds no free middle
track. Where a trunk turned in such a cell, the global router gave it an M6
guide that the detailed router could not use, and the wire crossed the band
on M4. The bands replaced spread pads with a few wide blocked regions. The
skew at SS also rose to 95.6 ps on that database, a rise whose cause was not
traced.

Single padded lines
-------------------

The grid now uses M8 straps one period wide, 12 periods apart for one net, so
each strap has one padded line and the lines stand six periods (1.536 um)
apart. A free middle track then lies within one period (256 nm) of any point,
inside the same routing cell. The estimated drop is 1.79%, below the band
grid's, because the M5 straps reach an M8 strap within 1.5 um.

Blocked before global routing, the 171 single lines cost the global router
trunk capacity everywhere. A scratch global route of the band run's database
with this grid disabled one trunk's spacing rule and left four M4 guides on
another::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_sad_slice\[11\].sad_row.gen_word\[1\].word_clock
    rules: trunk guides: delaynet_13_clk_core has a guide M4 (44.460 113.430) (63.270 114.000) outside pin access
    rules: trunk guides: 14502 guides on 378 trunk nets, 4 off M5 and M6 outside pin access

``flow/route_checks.tcl`` therefore blocks the lines after global routing, so
the global router plans with its full capacity and the detailed router sees
every padded line blocked.

The flow ran from an empty build folder at commit 3513a74 (the ECO at
aef933c). Global routing kept every trunk guide on M5 and M6, with one
trunk's spacing rule disabled by the router itself, and detailed routing
converged to 0 markers in seven iterations::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_13_clk_core
    rules: trunk guides: 14470 guides on 378 trunk nets, 0 off M5 and M6 outside pin access
    [INFO FLW-0974] Pad tracks: 171 M6 lines with via pads blocked across the die, 868 of 1039 middle tracks left free.
    Corner slow: setup WNS 0.4 ps, TNS 0.0 ps, hold WNS 24.5 ps
    Corner fast: setup WNS 166.4 ps, TNS 0.0 ps, hold WNS 10.0 ps

The rules report on the routed database read::

    rules: trunk: clknet_1_1_0_clk_core has M4 (44.880 173.184) (46.920 173.208) outside pin access
    rules: trunk: 10050.134 um of shapes on M5 and M6, 1066.785 um in pin access
    rules: trunk    FAIL 378 checked, 221 violations

Remaining pieces
----------------

The same scratch script listed the 221 pieces. They lie on 61 of the 378
trunk nets, and no longer gather at the padded lines: 72% lie within 0.5 um
of one, about what lines 1.536 um apart give any point.

=====================================  =========
Pieces                                 Count
=====================================  =========
On M4, M3, M7, M2                      174, 14, 30, 3
Shorter than 0.1 um                    135
0.1 to 1 um, 1 to 5 um                 53, 33
Within 1.14 um of a pin of the net     50
Nearest pin on a ``BUFx16f`` or        111, 96
``BUFx24`` input
=====================================  =========

Most pieces are horizontal runs on M4 of 0.1 to 4 um, with their via
landings, in the routing cell row next to a tree buffer's input or in a row
whose free middle tracks hold another trunk. A routing cell row is 0.57 um
tall and holds two or three middle tracks. With one of them padded every
1.536 um and a neighbouring trunk's double spacing, a row can be left with
none, and the detailed router then takes M4 for the horizontal step, which
neither the guides nor the obstructions forbid. The global router counts
the row's M6 capacity in whole tracks and does not see that only the middle
tracks serve a trunk.

The leaf buffers and clock gates were checked for the other cause that the
placement could fix. Of the 1,502 input pins on trunk nets in release 1.0,
whose placement and clock tree this run repeats, 180 (12%) lie
within 0.15 um of an M5 strap's centre, about the share that straps 0.12 um
wide every 2.56 um give at random, and of the 221 pieces only 7 have such a
pin as their nearest. No placement change was made.

This is the fourth attempt on the trunk rule (1,051, 273, 219 and now 221
pieces, with 350 on the band grid). It does not close the rule.

=====================================  ============  ============  ==============
Figure at global route                 Release 1.0   Pad bands     Single lines
=====================================  ============  ============  ==============
Overflow                               0             0             0
Wire length                            525,038 um    522,047 um    523,563 um
Trunk guides on M5 and M6              13,393 um     13,385 um     12,904 um
Trunk nets over twice their span       3             6             2
and 100 um
Nets with M6 guides over the banks     722 (31       714 (35       731 (32
                                       clock)        clock)        clock)
Setup WNS at SS                        +1.1 ps       +2.1 ps       +0.4 ps
Hold WNS at FF                         +9.2 ps       +5.4 ps       +10.0 ps
=====================================  ============  ============  ==============

The trunk guide length is the sum over the 378 trunk nets of their M5 and M6
guides, each box counted once although the flow repeats it on the other
trunk layer. It was read by a scratch script on each global-route database.
