Release 1.1
===========

Release 1.1 is commit aef933c. Its ``make signoff`` started from an empty
build folder at commit 3513a74 (6 threads, detailed routing at 12). Once
detailed routing had finished, the run was stopped and ``make signoff`` was
started again in the same folder at aef933c, whose only change to the flow is
the ECO's slew sizing (review row R30). The stages up to routing kept their
content keys, so the final report ran again, and the ECO, the sign-off run in
both modes and ``tests/signoff_checks.sh`` ran at aef933c. No stage came from
another build folder.

The release changes the power grid (run record *Trunk wires after the grid
change*), the ECO (clock gate enables and slew sizing), the hand-off views
(*Hand-off views read back*) and the interface's wait states of a refused
core access.

Verdict
-------

The sign-off run of ``make signoff`` ended::

    SIGNOFF PASS spm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/spm.toml --record`` on the same build wrote the figures
to ``runs/signoff.csv``, and the release bars ended::

    SIGNOFF PASS spm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks (``tests/signoff_checks.sh``) ended with ``signoff checks: 12
passed, 1 failed``. The trunk rule failed, and the clock skew passed at every
corner::

    check: SS clk_core 12631 sinks, latency 265.7 to 353.8 ps, skew 70.9 ps late and 68.0 ps early (limit 80) pass
    check: TT clk_core 12631 sinks, latency 199.3 to 268.0 ps, skew 56.4 ps late and 51.9 ps early (limit 80) pass
    check: FF clk_core 12631 sinks, latency 163.5 to 222.7 ps, skew 49.5 ps late and 44.2 ps early (limit 80) pass
    check: SS pclk       363 sinks, latency 158.3 to 203.3 ps, skew 32.6 ps late and 31.3 ps early (limit 80) pass
    rules: padding  pass 28198 checked, 0 violations
    rules: tracks   pass 43432 checked, 0 violations
    rules: trunk    FAIL 378 checked, 221 violations

Worst paths
-----------

Paths through the SRAMs rest on their typical-only views and are estimates.
The setup figure is the worst endpoint of each corner; the first path of the
functional reports is the reset pin's.

======  ======  =====  ==========  ==========================================================================================
Mode    Corner  Check  Slack (ps)  Path
======  ======  =====  ==========  ==========================================================================================
func    SS      setup  +22.9       ``line_banks.gen_bank[6].sram.address_fall[4]`` to ``line_banks.gen_bank[6].sram.macro``
func    SS      hold   +18.5       ``sad_slice[8]...word_register[40]`` to ``...position_select[22]``
func    TT      setup  +124.1      ``line_banks.gen_bank[6].sram.address_fall[4]`` to ``line_banks.gen_bank[6].sram.macro``
func    TT      hold   +9.5        ``sad_slice[8]...word_register[40]`` to ``...position_select[22]``
func    FF      setup  +182.4      ``line_banks.gen_bank[6].sram.address_fall[4]`` to ``line_banks.gen_bank[6].sram.macro``
func    FF      hold   +3.5        ``core_access.response_data[30]`` to ``result.log_read_done``
shift   SS      setup  +703.8      ``presetn`` to ``register_crossing.source_pin_sync.first_stage``
shift   SS      hold   +18.5       ``sad_slice[8]...word_register[40]`` to ``...position_select[22]``
shift   FF      hold   +3.5        ``core_access.response_data[30]`` to ``result.log_read_done``
======  ======  =====  ==========  ==========================================================================================

Hold at FF on ``cmd_data[6]``, 0.019 ps in release 1.0, is +17.0 ps here, and
the thinnest command input is ``cmd_data[3]`` at +7.0 ps (sign-off's timing
facts of the FF corner).

Figures
-------

==============================================  ======================================================
Figure                                          Value
==============================================  ======================================================
Instances (standard cells, no filler or tap)    50,372, against about 50,000 planned
Synthesized cells                               47,193
Cell area, macro area                           8,853 um2, 15,098 um2
Utilization                                     53.43% routed
Die                                             177.228 x 265.950 um (1.5006, 47,134 um2)
Wire length, vias                               419,208 um, 555,466
SLVT share                                      6.04% (3,042 of 50,372)
Port skew                                       28.4 ps at SS, 19.5 at TT, 15.5 at FF, against 50
Power at TT on the workload                     115.9 mW, of which 97.5 mW is the SRAMs' stated power (estimate)
Static IR drop                                  1.79% on VDD (12.50 mV), 0.99% on VSS (6.92 mV), against 3%
Clock slew at TT                                39.8 ps at most, against 60
Router markers, DRC                             0, and 0 beyond the stock block's classes (35,665 stock markers)
Coverage, mutants                               99.6% of lines, 99.3% of branches; 29 of 30, 19 of 20
==============================================  ======================================================

The static drop equals the estimate of the specification's *Power grid*
(12.5 mV), which the power grid analysis gave on release 1.0's placed design.

Comparison
----------

======================  ====================  ====================  ====================
Figure                  Release 1.0           Pad band grid         Release 1.1
======================  ====================  ====================  ====================
Commit                  2b4a79e               1f29f7d               aef933c
Setup at SS             +38.5 ps              +5.2 ps               +22.9 ps
Hold at FF              +0.019 ps             +3.9 ps               +3.5 ps
Clock skew at SS        71.6 ps               95.6 ps               70.9 ps
Clock skew at FF        58.6 ps               85.1 ps               49.5 ps
Clock slew at TT        52.2 ps               not read              39.8 ps
Static IR drop, VDD     1.06%                 1.95%                 1.79%
Trunk pieces            219                   350                   221
Electrical              pass                  3 slew pins over      pass
Sign-off verdict        PASS (release bars)   FAIL                  PASS
======================  ====================  ====================  ====================

The pad band run is the first grid of this attempt, at commit 1f29f7d. Its
sign-off run failed on three slew pins of two ``INVx1`` nets that the ECO's
``repair_design`` reported as repaired, and on the record of its setup slack.

Release 1.1 keeps the new grid. On the open trunk rule the two releases are
equal within 1%. Release 1.1 has the lower skew and clock slew and the
larger hold margin, against less setup margin and a higher static drop, both
within their limits. It is also the database that the flow
at its commit rebuilds.
