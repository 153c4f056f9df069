Clock trunks routed first
=========================

Release 1.1 left 221 pieces of clock trunk wire off M5 and M6 outside pin
access (*Trunk wires after the grid change*). Four attempts had changed the
guides, the blockages and the grid. What remained were short horizontal M4
steps in routing-cell rows with no free middle M6 track, where signal wires
and other trunks took the same tracks and nothing forbade M4 to the detailed
router. This fifth attempt changes the routing order. The 378 trunk nets are
routed alone right after global routing, with M2 to M4 blocked outside their
pin access, and their wires are then held while every other net routes.

Trunk stage
-----------

``flow/trunk_route.tcl`` takes every other signal net out of the pass, blocks
M2 to M4 outside the union of the trunk nets' access cells (the routing cells
of each pin and the cells beside them), sets the top routing layer to M6 and
runs the detailed router on the trunk nets alone. The padded M6 lines and the
reserved tracks stay blocked from global routing.

Two ways of leaving the other nets out crashed the router. Made special in
the database, as the held nets of an ECO usually are, they passed routing and
then stopped it in its last step::

    Signal 11 received
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
     3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

With their ports disconnected as well, it stopped while reading the design
(``drt::io::TopLayerBTermHandler::processBTermsAboveTopLayer``). A net left
out now loses its instance pins, guides and wire for the length of the pass
and keeps its port. A round trip on release 1.1's routed database gave back
every net's pins, guides and wire unchanged.

The first pass left pieces of M4, and a few of M2 and M3, on 29 nets. Each lay
inside the access cells of another trunk net, since the pass opens every
net's cells at once and the blocks allow nothing else. Each such net is
therefore routed again with the other trunks held and only its own access
cells open, one group of nets whose cells do not touch at a time. A second
detailed route in the same session diverged (1,840 markers after its first
iteration, 10,892 after its second), while the same pass on the written
database in a fresh session converged in 3.6 minutes, so each repair pass
runs in a session of its own (``flow/trunk_group.tcl``).

The stage on release 1.1's global-route database (the release 1.2 build's
``5_1_grt.odb`` is byte for byte the same file) read::

    [INFO FLW-0987] Trunk pass 1: 378 nets, 11694 access cells open, 9816 obstructions on M2 to M4.
    [INFO FLW-0994] Trunk pass 2: 29 nets below M5 outside their own access cells, 4 groups, the first of 14 nets routed again.
    [INFO FLW-0994] Trunk pass 3: 15 nets below M5 outside their own access cells, 3 groups, the first of 9 nets routed again.
    [INFO FLW-0994] Trunk pass 4: 6 nets below M5 outside their own access cells, 2 groups, the first of 5 nets routed again.
    [INFO FLW-0994] Trunk pass 5: 1 nets below M5 outside their own access cells, 1 groups, the first of 1 nets routed again.
    [INFO FLW-0995] Trunk pass 6: every trunk net stays in its own access cells.
    rules: trunk spacing: 3968 trunk shapes measured against 2 x 0.024 um on M5 and 2 x 0.032 um on M6, 0 violations, closest 0.050 um
    [INFO FLW-0989] Trunk passes: 5 routed, rules report passed, 29.2 minutes.

.. list-table::
   :header-rows: 1

   * - Pass
     - Nets routed
     - Router markers after each iteration
     - Nets below M5 outside their own access cells, after the pass
   * - 1
     - 378
     - 567, 10, 0
     - 29 (77 pieces)
   * - 2
     - 14
     - 60, 2, 0
     - 15
   * - 3
     - 9
     - 32, 2, 0
     - 6
   * - 4
     - 5
     - 13, 0
     - 1
   * - 5
     - 1
     - 10, 0
     - 0

Release 1.1's 229 pieces include 8 wire patches that the report read only
once it learnt to read patches (review row R31). Trunk wire, vias left out,
came to 10,675 um after the first pass against 10,674 um in release 1.1, and
the trunk guides hold 12,350 um on each trunk layer. Every trunk net has a
wire after each pass.

The skew was not estimated on the trunk database. Mixing the global-route
estimate with an extracted SPEF of the trunk nets stopped OpenSTA
(``sta::ClkSkews::reportClkSkew``, signal 11), and the project's skew check
needs every net routed. The skew below comes from the release's routed
database.

Held wires
----------

``flow/route.tcl`` copies each trunk wire to special wiring on a net of its
own, takes the trunk net out as above, routes the other nets and then gives
the trunk nets back their pins and wires. A special wire gets only the
layer's spacing from the router, so each held M5 and M6 shape carries an
obstruction one spacing wider on each side, ruled at the layer's minimum
width (review row R32). The ECO holds the trunk wires the same way, except a
trunk net on an edited cell, which it routes again and names in a warning.

The scheme was first run on a scratch copy of release 1.1's routed database,
with release 1.1's trunk wires held and every other wire removed. The other
nets routed in 23.5 minutes at 8 threads (markers 14,647, 1,444, 732, 8, 0),
and the rules report measured 3,788 trunk shapes with no spacing violation,
closest 0.050 um between two trunks.

The detailed route of release 1.2 ended with one marker that the router could
not mend while the trunk stayed fixed::

    violation type: Short
    	srcs: net:_23558_ net:spm_held_49255
    	bbox = (150.6510, 105.6060) - (150.6830, 105.6240) on Layer M2

The ECO therefore reads the route's marker report and routes such a trunk net
(here ``clock_balance_net4587``) with the edited nets instead of holding it.

ECO
---

The ECO's route first stopped with ``DRT-1231`` on the scan enable pin of a
flop whose net the edits had left alone, and after that net was freed, on a
second one::

    [ERROR DRT-1231] Pin sad_slice\[13\].sad_row.partial_sums\[51\]$_DFF_P_/SE does not have access point
    [INFO FLW-1006] ECO route attempt 1: ... so scan_enable_1_209 is routed again too.
    [ERROR DRT-1231] Pin sad_slice\[14\].sad_row.partial_sums\[18\]$_DFF_P_/SE does not have access point
    [INFO FLW-1006] ECO route attempt 2: ... so scan_enable_1_225 is routed again too.

The route now runs in a session of its own (``flow/eco_route.tcl``), and the
ECO frees each named pin's net and routes again in a new session. The third
attempt converged (markers 138, 4, 3, 0). The cause of the missing access
points was not traced. Neither pin lies within 0.3 um of a trunk shape.

Markers against held wiring
---------------------------

The first sign-off run of release 1.2 failed routing and DRC, with 65
markers of the router's own rules on M2 to M4, each between a trunk wire and
a wire of another net, and 13 markers of the deck (M2.S.6, M3.S.6 and
M4.S.2)::

    FAIL  routing      5 of 10 items passed
      rules/Corner_Spacing/M3: 21 ... _02765_ and clknet_1_0_0_search_control.job_clock at 77.103 48.283 um ...
      rules/Lef58EolKeepOut/M4: 18 ... _04241_ and clknet_5_31_0_clk_core_regs at 151.135 213.696 um ...
    FAIL  drc          3 of 6 items passed
      rule/M3.S.6: 8 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

The detailed router checks no corner or end-of-line spacing between a
routed wire and special wiring, so the held trunks hid these from it. A stage
after the ECO (``flow/eco_clean.tcl``) routes the database once more with
every wire ordinary, and the router finds and mends them.

That route converged (markers 25, 24, 24, 0 in 24.9 minutes) and moved one
trunk net. The rules report on the final database reads::

    rules: trunk: clknet_0_sad_slice\[4\].sad_row.gen_word\[1\].word_clock has M4 (60.816 219.360) (60.936 219.384) outside pin access
    rules: trunk: clknet_0_sad_slice\[4\].sad_row.gen_word\[1\].word_clock has M4 (60.805 219.360) (60.851 219.384) outside pin access
    rules: trunk: clknet_0_sad_slice\[4\].sad_row.gen_word\[1\].word_clock has M4 (60.901 219.360) (60.947 219.384) outside pin access
    rules: trunk    FAIL 378 checked, 3 violations

The three shapes are one M4 step of 0.12 um and its two via landings. Three
of the 65 markers were end-of-line keep-outs on M4 between this net and the
trunk ``delaynet_1_clk_core`` at (60.745, 222.25) um, and the route mended
them by moving the net's M4 out of its access cells. Both nets are trunks, so
the conflict was made in the trunk stage, where a repair pass routes one
trunk beside others held as special wiring, and the same blind spot hid it.

Result
------

========================================  ============  ====================  ================
Figure                                    Release 1.1   Release 1.2, held     Release 1.2
                                                        ECO                   (released)
========================================  ============  ====================  ================
Trunk shapes outside pin access           229           0                     3 (one step)
Trunk spacing violations (measured)       0             0                     0
Router markers at sign-off                0             65                    0
DRC beyond the stock classes              0             13                    0
Setup at SS                               +22.9 ps      +0.5 ps               +0.56 ps
========================================  ============  ====================  ================

Release 1.1's 229 counts the 8 wire patches that its own report of 221
missed. The held ECO database has no trunk piece but fails sign-off, so the
released database is the one after the last route. This fifth attempt does
not close the trunk rule. It stays listed in ``signoff/pending`` with this
figure and cause, with no further attempt.

What was not done: the corner and end-of-line spacing between a trunk routed
in a repair pass and the trunks held beside it is not checked by the router,
and no own check measures it. The skew was not estimated before detailed
routing.
