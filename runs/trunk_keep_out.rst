Trunk wires held through the ECO and the last route
===================================================

The rules report of the layout of commit ``8363618`` failed on one trunk net
that the last route had moved below M5::

    rules: trunk    FAIL 939 checked, 5 violations

The five shapes belong to ``clknet_2_3_0_clk_core_regs``, an M3 wire of
4.68 um from (131.256, 177.840) to (131.274, 182.517) um and four small M3
and M4 pieces at its end, all outside the net's pin access. The trunk stage
had left no such shape, and the rules report passed on its database. This
record gives the cause and the change to the routes after the trunk stage.

Cause
-----

The trunk passes route the trunk nets alone, with M2 to M4 blocked outside
their access cells, and the later routes hold the trunk wires as special
wiring. The router checks no corner or end-of-line spacing between a routed
wire and special wiring, so the routing stage left markers of those rules
beside the held trunks, 22 on M2 and M4 in that layout. The last route then
ran with every wire ordinary to mend them. Nothing kept a trunk net on M5 and
M6 in that route, and it mended the markers by moving part of one trunk net
onto M3, as it had moved one trunk net in each layout since release 1.2. The
ECO routed trunk nets in the same unconstrained way: a trunk net on an edited
cell or in a marker was routed with the edited nets, and the retry after
DRT-1231 routed a failing pin's net again from scratch, trunk or not.

Fix
---

Every route after the trunk stage now holds every trunk. Each trunk box on M2
to M4, patches included, carries an obstruction one track pitch wider on
every side (``flow/trunk_keep.tcl``). The pitch is 36 nm on M2 and M3 and
48 nm on M4, and covers the largest corner or end-of-line reach of the kit on
these layers (M3 end-to-end 31 nm, M4 end-of-line keep-out 48 nm, M4 corner
40 nm). A wire that the router keeps clear of the obstruction therefore keeps
every spacing rule to the trunk, and a wire already inside one is a short
that the router mends by moving that wire. The held special wiring carries
no patches, so a trunk patch on M5 or M6 gets the obstruction of its double
spacing as well. The ECO's route (``flow/eco_route.tcl``) and every try of
the last route (``flow/eco_clean_route.tcl``) hold the trunks this way.

A trunk net that has to be routed again goes through its own route first
(``flow/trunk_again.tcl``): a trunk net on an edited cell or in a marker of
the routing stage, a trunk net named by DRT-1231, and a held trunk in a
marker of the last route. It is routed as in a trunk repair pass, one group
of nets whose access cells do not touch a session, with every other signal
net taken out, every other trunk held with its keep-outs, the layers ending
at M6 and M2 to M4 blocked outside the group's own access cells. The route
that follows moves the other nets off the new trunk wires. The rule, its pin
access window and the rules report are unchanged.

Checks on the parts
-------------------

On the first trunk pass's database of the build at commit ``f1a3236``, the
keep-outs of the 939 trunk nets came to 24,265 obstructions (M2 9,569, M3
7,340, M4 6,496, and 860 patch obstructions on M5 and M6), made in 2 s. The
trunk route of ``clknet_2_3_0_clk_core_regs`` on the same database, with the
other 938 trunks held, took 2.5 minutes at 3 threads::

    [INFO FLW-1019] Keep-outs around 24233 trunk boxes on M2 to M4 and patches.
    [INFO FLW-0987] Trunk pass test: 1 nets, 37 access cells open, 1434 obstructions on M2 to M4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-1027] Trunk nets routed again (test): 1 nets, 0 below M5 outside access.

The trunk stage of that build is unchanged from commit ``8363618``, and its
rules report passed::

    [INFO FLW-0994] Trunk pass 2: 39 nets below M5 outside their own access cells, 4 groups, the first of 20 nets routed again.
    [INFO FLW-0995] Trunk pass 6: every trunk net stays in its own access cells.
    [INFO FLW-0989] Trunk passes: 5 routed, rules report passed, 93.9 minutes.

ECO of that build
-----------------

The routing stage of the build ended with the same one marker that the ECO
reads to route a trunk net again::

    violation type: Short
    	srcs: net:_41892_ net:spm_held_49974
    	bbox = (38.0020, 34.2360) - (38.0390, 34.2540) on Layer M2
    [INFO FLW-0990] Detailed route around the trunks took 52.0 minutes.

The ECO added 6 cells and opened 10 nets, and routed the trunk net
``clock_balance_net4803`` of that marker again under the trunk rule, which
ended clean::

    [WARNING FLW-0992] 1 trunk nets are routed again under the trunk rule: clock_balance_net4803
    [INFO FLW-1027] Trunk nets routed again (6_0_eco_1_1): 1 nets, 0 below M5 outside access.

Its route with every trunk held and kept out then began with about 15,000
markers, the signal wires that the routing stage had left inside the
keep-outs, and stopped in each of its first two tries with DRT-1231 on three
register pins, in its third iteration after about 30 minutes::

    [INFO DRT-0199]   Number of violations = 15041.
    [INFO DRT-0199]   Number of violations = 14931.
    [ERROR DRT-1231] Pin sad_sum.quad_sums\[55\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin sad_slice\[7\].sad_row.gen_word\[3\].word_register\[5\]$_DFF_P_/SE does not have access point

Each try frees the named pins' nets, as before. The third try was still
running when the build was stopped, so the ECO did not finish.

Not run and open
----------------

The ECO and the last route of this flow have not run to a finished layout,
so the rules report, the sign-off command and the own checks have not
judged it. The delivered database stays the layout of commit ``8363618``,
whose figures the README gives.

The keep-outs turn every signal wire that the routing stage placed beside a
trunk into a marker of the ECO's route, which makes that route long (about
30 minutes a try) and gives DRT-1231 more pins to stop on. Keep-outs in the
routing stage itself would route those wires clear from the start. That
changes the routing stage and was not done or tried.

======================================  ==================  ==================
Figure                                  Commit 8363618      Flow of f1a3236
======================================  ==================  ==================
Trunk nets routed by the last route     every one, as       none, all held
                                        ordinary wires
ECO trunk nets routed again             1, as an ordinary   1, under the trunk
                                        wire                rule, 0 below M5
Markers at the start of the ECO route   not recorded        about 15,000
Trunk pieces, rules report              5 shapes of one     not built
                                        net
======================================  ==================  ==================
