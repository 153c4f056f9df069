Trunk wires after the grid change
=================================

Release 1.0 left 219 pieces of clock trunk wire off M5 and M6 outside pin
access (*Pad track blocks and trunk detours*). Most lay beside the grid's via
pads: a double-spaced trunk fits only on the middle M6 track of a reserved
period, and the M5 to M8 stacks put a pad on every other middle track inside
every M8 band, 306 of the 1,039 middle tracks across the die. Blocking those
lines whole sent the trunks round the bank field, and blocking them near each
pad left the detailed router to jog to M4 or M7 beside the pad.

Cause
-----

The earlier attempts changed guides and blockages around a grid that stayed
as it was. The grid itself was far denser at M6 and M7 than the IR budget
needs: M8 straps 1.536 um wide with VDD and VSS alternating every 2.56 um put
60% of the die under M8, and the static drop was 1.06% against 3%.

Fix
---

``flow/pdn.tcl`` now gathers the stacks into few rows. Each M8 strap is five
reserved-track periods wide (1.28 um) and centred on a middle M6 track, one
net's straps stand 60 periods (15.36 um) apart, and the M5 to M8 cuts are
split one period apart, so each strap's pads fill the five middle tracks under
it and no other track. ``flow/route_start.tcl`` blocks each padded line across
the die before global routing and stops if a pad lies off a middle track. A
trunk on M6 then meets no pad anywhere, and steps across an M5 strap on any of
the 869 free middle tracks. The M5 and M9 straps are as before.

The M8 pitch came from the static drop of five grids, estimated by the power
grid analysis on release 1.0's placed design with its instance power at TT
(the table in the specification's *Power grid*). The chosen grid reads
13.6 mV (1.94%) on VDD at the result log's SRAM, against 7.4 mV before, and
the same figure on this run's own placed design.

Global route
------------

The flow ran from the floorplan at commit 1f29f7d. Placement and the clock
tree came out as in release 1.0 (the trunk nets' half-perimeters sum to the
same 8,387 um), since the grid above M4 does not change them. At global
route::

    [INFO FLW-0974] Pad tracks: 170 M6 lines with via pads blocked across the die, 869 of 1039 middle tracks left free.
    rules: trunk guides: 15058 guides on 378 trunk nets, 0 off M5 and M6 outside pin access
    Corner slow: setup WNS 2.1 ps, TNS 0.0 ps, hold WNS 24.4 ps
    Corner fast: setup WNS 153.9 ps, TNS 0.0 ps, hold WNS 5.4 ps

=====================================  ==================  ==================
Figure at global route                 Release 1.0         New grid
=====================================  ==================  ==================
Overflow                               0                   0
Wire length                            525,038 um          522,047 um
Trunk guides on M5 and M6              13,393 um           13,385 um
Trunk nets over twice their span       3                   6
and 100 um
Nets with M6 guides over the banks     not read            746 (33 clock)
Setup WNS at SS                        +1.1 ps             +2.1 ps
Hold WNS at FF                         +9.2 ps             +5.4 ps
=====================================  ==================  ==================

The trunk guide length is the sum over the 378 trunk nets of their M5 and M6
guides, each box counted once although the flow repeats it on the other
trunk layer. It was read by a scratch script on each global-route database.
