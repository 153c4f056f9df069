Trunk nets split in the clock tree stage
========================================

The layout of the mended sequencer (RTL of commit ``494b01d``) missed the
specification's 80 ps of ``clk_core`` skew: 89.2 ps at SS, 84.3 at TT and
85.6 at FF after the last route. A clock ECO after the last route took it to
72.2, 73.8 and 80.2 ps (record *Frame handling in the sequencer*). This record
gives the cause, the change to the clock tree stage and the new run of the
flow from an empty build folder.

Cause
-----

The project's skew check on the last route's database and the same script
with the clock tree stage's estimate (``estimate_parasitics -placement`` with
the flow's clock wire model) on that stage's database gave these spreads of
the register and SRAM clock pins:

======  =====================  =====================
Corner  Clock tree estimate    Last route, extracted
======  =====================  =====================
SS      328.6 to 383.8 ps      325.1 to 414.3 ps
FF      194.4 to 243.5 ps      197.4 to 283.0 ps
======  =====================  =====================

The median register moved by less than 1 ps, and the 256 registers of
``search_control.next_template`` under one trunk net moved by 47 ps at both
corners. That net, ``clknet_1_0_0_search_control.next_clock``, was left by the
tree builder with its driver 25 um off one corner of its 13 leaf buffers,
which spread over 14 x 46 um:

=======================  =========  ===========  ====================
Net figure at SS         Estimate   Extracted    Routed wire
=======================  =========  ===========  ====================
Wire delay to the last   42.2 ps    76.3 ps      182 um on M5 and M6,
leaf buffer                                      33 M5 to M6 vias
Slew at the leaf inputs  135.7 ps   241.6 ps
=======================  =========  ===========  ====================

The slow input slew also made each leaf buffer 9 ps slower. Without these
registers the extracted spread was 72.7 ps at SS and 53.5 ps at FF. No other
trunk net came within 20 ps of its estimate. Eight more trunk nets had an
estimated slew over 60 ps at SS, up to 96.7 ps on ``delaynet_2_clk_core``.

A second fault showed when the new step was first tried on that database.
Right after ``insert_buffer``, one ``estimate_parasitics -placement`` left the
loads of the new net with the old net's slew (135.7 ps on a 6-load net of
14 x 19 um whose true estimate is 24 ps), so the split ran through all four
passes on unchanged figures and inserted 106 buffers. A timing update
(``sta::find_timing``) between two estimates gives the new figures. The
balancing estimates the same way now.

Change
------

``clock_balance.tcl`` splits every trunk net whose estimated slew at a load is
over 60 ps at SS, after the SRAM clock pins are hung on the tree and before
the long leaf nets and the balancing. The loads are halved along the longer
side of their bounding box, and each half gets a ``BUFx16f`` at its centre, so
both halves keep the same number of stages. The new nets are judged again, up
to four passes. The clock ECO stage left ``make eco``, and its scripts stay in
``flow/`` (commit ``24b99e5`` runs them).

Flow run
--------

``make signoff`` of commit ``5e11efa`` ran from an empty build folder. The
clock tree stage reported::

    [INFO FLW-1160] Trunk pass 1: 9 nets over 60 ps, 0 buffers so far
    [INFO FLW-1161] delaynet_2_clk_core: 9 loads over 105.1 x 77.0 um, slew 96.7 ps, split 4 and 5
    [INFO FLW-1161] delaynet_14_clk_core: 5 loads over 54.2 x 78.8 um, slew 60.4 ps, split 2 and 3
    [INFO FLW-1161] clknet_1_0_0_search_control.next_clock: 13 loads over 13.7 x 46.2 um, slew 142.1 ps, split 6 and 7
    ...
    [INFO FLW-1160] Trunk pass 2: 0 nets over 60 ps, 18 buffers so far
    [INFO FLW-1163] Slow trunk nets: 18 buffers inserted.
    [INFO FLW-0997] clk_core balanced: 1103 groups, latency 369.2 to 426.7 ps, 573 buffers

One split net, ``delaynet_14_clk_core``, lies on the main tree above the
clock gates of the SAD slices, and its buffer put 30 ps on those branches.
The balancing's ceiling, the latest register before any lift, rose from
403.0 to 426.7 ps, and the balancing lifted the other groups with 573
buffers instead of 187. The trunk nets grew from 535 to 939, since each
balancing buffer in front of a leaf buffer makes a trunk net.

==================  =======  ============================================================
Stage               Minutes  Result
==================  =======  ============================================================
Synthesis           2        47,699 standard cells and 20 macros
Floorplan           3
Placement           11
Clock tree          13       18 split buffers, 573 balancing buffers, equivalence passed
Global route        13       0 overflow, 643 hold buffers, setup +0.4 ps at SS
Trunk passes        39       939 trunk nets, five passes, rules report passed
Detailed route      24       1 violation, on a trunk net
Final report        8        setup +19.8 ps
ECO                 20       3 slew and 3 hold buffers, 10 nets routed again with one
                             trunk net
==================  =======  ============================================================

The project's skew check on the ECO's database, before the last route, gave
62.0 ps at SS, 54.5 ps at TT and 49.4 ps at FF for ``clk_core``.

The last route found 22 end-of-line markers on M2 and M4 beside trunk wires,
which the held route had not seen. It kept them through two iterations of 16
minutes each, and in its third the router stopped::

    [ERROR DRT-1231] Pin sad_slice\[7\].sad_row.gen_word\[3\].word_register\[5\]$_DFF_P_/SE does not have access point

The ECO stage already meets this stop by routing the pin's net again from
scratch in a new session. The last route now does the same (commit
``8363618``), and the stage ran again from the ECO's database.

Routed result
-------------

The last route ran again from the ECO's database. Its first try stopped in
the same place. The second, with ``scan_enable_1_130`` without wires,
stopped in its third iteration on another register of the same slice::

    [INFO FLW-1017] Last route attempt 1: sad_slice\[7\].sad_row.gen_word\[3\].word_register\[5\]$_DFF_P_/SE has no access point, so scan_enable_1_130 is routed again.
    [ERROR DRT-1231] Pin sad_slice\[7\].sad_row.gen_word\[2\].word_register\[35\]$_DFF_P_/SI does not have access point

Both registers sit at x 56 um, y 108 to 111 um, where the word clock trunks
of ``sad_slice[7]`` and two trunk nets of the register tree take M2 to M4 for
pin access beside them. Each try spends its first two iterations (34
minutes) without changing a wire, and the 22 markers stay until the third.
The third try, with the net ``_06201_`` of that pin without wires too,
cleared the 22 markers in its third iteration and ended with 0 violations::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-1008] Route with ordinary trunk wires took 107.8 minutes

``make signoff`` then ran the sign-off command and the own checks beside
each other on the last route's database::

    SIGNOFF PASS spm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    check: SS clk_core 12733 sinks, latency 328.0 to 409.5 ps, skew 62.0 ps late and 61.4 ps early (limit 80) pass
    check: TT clk_core 12733 sinks, latency 243.7 to 309.1 ps, skew 54.3 ps late and 49.1 ps early (limit 80) pass
    check: FF clk_core 12733 sinks, latency 195.1 to 253.9 ps, skew 49.2 ps late and 45.9 ps early (limit 80) pass
    rules: trunk    FAIL 939 checked, 5 violations
    signoff checks: 13 passed, 1 failed

The sign-off run's clock slew is 50.6 ps at most at TT, against 60, without
the clock ECO stage that moved two sinks in the layout of commit
``24b99e5``. The rules report counts 5 violations, one M3 piece of 4.68 um with four
small M3 and M4 pieces at its end on ``clknet_2_3_0_clk_core_regs`` outside pin
access, which the last route made, as in each layout since release 1.2.
``make views`` and ``make views-readback`` passed on the database.

====================================  ==================  ==================
Figure                                Commit 24b99e5      Commit 8363618
====================================  ==================  ==================
Trunk nets over 60 ps at SS, CTS      9                   0
Split buffers                         0                   18
Balancing buffers, ``clk_core``       187                 573
Trunk nets                            535                 939
``clk_core`` skew at SS, TT and FF,   89.2, 84.3, 85.6    62.0, 54.3, 49.2
last route
``clk_core`` skew after clock ECO     72.2, 73.8, 80.2    no clock ECO
``pclk`` skew, at most                32.3                33.8
Clock slew at TT, sign-off            62.8 before the     50.6
                                      clock ECO, 49.3
                                      after
Setup at SS, sign-off                 +31.8 ps            +19.7 ps
Hold at FF, sign-off                  +3.8 ps             +5.4 ps
Instances                             52,534              51,737
Trunk net below M5, rules report      one net             one net, 5 shapes
====================================  ==================  ==================

The first row of commit ``24b99e5`` counts the nets that the split finds on
its clock tree database. Setup at SS fell by 12.1 ps, to a path inside
``sad_sum``, and its cause was not traced.
