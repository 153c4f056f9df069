Release 1.2
===========

Release 1.2 is commit 3d5d19d. Its build folder started empty at commit
49d300e (6 threads, detailed routing at 12), and ``make signoff`` was started
again in the same folder at each of the following commits, each time the run
stopped on a fault that the commit fixed: 287cd9b and a1287e0 (nets left out
of the trunk pass without special nets or bare ports, both found by crashes
on a scratch copy), 12cfe8b and 432985b (the trunk repair passes), fd0f7a7
and 3c4e497 (the ECO's marker report and its route sessions), 242b458 (the
last route) and 3d5d19d (``runs/signoff.csv`` and ``signoff/pending``). The
stages up to global routing kept their content keys from the first start,
every later stage ran at the commit whose script it needs, and the sign-off
run in both modes and ``tests/signoff_checks.sh`` ran at 3d5d19d. No stage
came from another build folder. The global-route database is byte for byte
release 1.1's.

The release changes the routing order of the clock trunks (run record *Clock
trunks routed first*), the ECO's route, a last route after the ECO, and the
rules report, which now measures the trunk spacing on the wires and reads
wire patches (review rows R31 and R32).

Verdict
-------

``signoff run signoff/spm.toml --record`` on the build wrote the figures to
``runs/signoff.csv`` and ended::

    SIGNOFF PASS spm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off run of ``make signoff`` at 3d5d19d ended::

    SIGNOFF PASS spm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the release bars ended::

    SIGNOFF PASS spm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks (``tests/signoff_checks.sh``) ended with ``signoff checks: 13 passed, 1 failed``. The
trunk rule failed on one M4 step, and the clock skew passed at every
corner::

    check: SS clk_core 12631 sinks, latency 264.8 to 352.3 ps, skew 70.2 ps late and 66.8 ps early (limit 80) pass
    check: TT clk_core 12631 sinks, latency 198.7 to 265.7 ps, skew 54.7 ps late and 51.6 ps early (limit 80) pass
    check: FF clk_core 12631 sinks, latency 163.1 to 220.4 ps, skew 47.7 ps late and 43.2 ps early (limit 80) pass
    check: SS pclk       363 sinks, latency 158.5 to 204.1 ps, skew 33.1 ps late and 30.8 ps early (limit 80) pass
    rules: padding  pass 28198 checked, 0 violations
    rules: tracks   pass 44049 checked, 0 violations
    rules: trunk spacing: 3968 trunk shapes measured against 2 x 0.024 um on M5 and 2 x 0.032 um on M6, 0 violations, closest 0.050 um
    rules: trunk    FAIL 378 checked, 3 violations

The sign-off command's routing check notes that it holds nets with a
non-default rule to the LEF's spacing, not to the rule's, so the rules
report's measurement is the only check of the trunks' double spacing.

Worst paths
-----------

Paths through the SRAMs rest on their typical-only views and are estimates.
The setup figure is the worst endpoint of each corner.

======  ======  =====  ==========  ==========================================================================================
Mode    Corner  Check  Slack (ps)  Path
======  ======  =====  ==========  ==========================================================================================
func    SS      setup  +0.56       ``search_control.outstanding[26]`` to ``search_control.stream_template[1]``
func    SS      hold   +18.4       ``sad_slice[8]...word_register[40]`` to ``...position_select[22]``
func    TT      setup  +124.8      ``line_banks.gen_bank[6].sram.address_fall[4]`` to ``line_banks.gen_bank[6].sram.macro``
func    TT      hold   +9.5        ``sad_slice[8]...word_register[40]`` to ``...position_select[22]``
func    FF      setup  +183.3      ``line_banks.gen_bank[6].sram.address_fall[4]`` to ``line_banks.gen_bank[6].sram.macro``
func    FF      hold   +3.7        ``sequencer.desc_half`` to ``sequencer.desc_valid`` (scan input)
shift   SS      setup  +702.8      ``presetn`` to ``register_crossing.source_pin_sync.first_stage``
shift   SS      hold   +18.4       ``sad_slice[8]...word_register[40]`` to ``...position_select[22]``
shift   FF      hold   +3.7        ``sequencer.desc_half`` to ``sequencer.desc_valid`` (scan input)
======  ======  =====  ==========  ==========================================================================================

The setup margin at SS fell from +22.9 ps to +0.56 ps, and the worst path
moved from a bank address to a sequencer register. The ECO repairs setup only
below 0 ps, and the path was not traced further. The command inputs' hold at
FF is +10.8 ps on ``cmd_data[3]`` and +20.9 ps on ``cmd_data[6]`` (sign-off's
timing facts of the FF corner).

Figures
-------

==============================================  ======================================================
Figure                                          Value
==============================================  ======================================================
Instances (standard cells, no filler or tap)    50,371, against about 50,000 planned
Synthesized cells                               47,193
Cell area, macro area                           8,853 um2, 15,098 um2
Utilization                                     53.43% routed
Die                                             177.228 x 265.950 um (1.5006, 47,134 um2)
Wire length, vias                               419,244 um, 554,898
Trunk wire on M5 and M6                         10,190 um, and 1,161 um in pin access
Port skew                                       28.2 ps at SS, 19.3 at TT, 15.3 at FF, against 50
Power at TT on the workload                     115.9 mW, of which 97.5 mW is the SRAMs' stated power (estimate)
Static IR drop                                  1.79% on VDD (12.50 mV), 0.99% on VSS (6.92 mV), against 3%
Clock slew at TT                                40.2 ps at most, against 60
Router markers, DRC                             0, and 0 beyond the stock block's classes (35,535 stock markers)
Coverage, mutants                               99.6% of lines, 99.3% of branches; 29 of 30, 19 of 20
==============================================  ======================================================

Comparison
----------

======================  ====================  ====================  ====================
Figure                  Release 1.0           Release 1.1           Release 1.2
======================  ====================  ====================  ====================
Commit                  2b4a79e               aef933c               3d5d19d
Setup at SS             +38.5 ps              +22.9 ps              +0.56 ps
Hold at FF              +0.019 ps             +3.5 ps               +3.7 ps
Clock skew at SS        71.6 ps               70.9 ps               70.2 ps
Clock skew at FF        58.6 ps               49.5 ps               47.7 ps
Clock slew at TT        52.2 ps               39.8 ps               40.2 ps
Static IR drop, VDD     1.06%                 1.79%                 1.79%
Trunk pieces            219                   221 (229 with         3 shapes, one M4
                                              patches)              step
Trunk spacing           rule read             rule read, 0 when     0 violations,
                                              measured              measured
Sign-off verdict        PASS (release bars)   PASS (release bars)   PASS (release bars)
======================  ====================  ====================  ====================

Release 1.2 has 3 trunk shapes outside pin access where release 1.1 had
229, with the same skew, slew, drop and hold and less setup margin. Its
held ECO database had no trunk piece at all but failed sign-off on 65 router
markers and 13 DRC markers beside held trunk wires, so it is not released.
The trunk rule stays listed with this figure and cause, and no further
attempt is made.

Views
-----

``make views`` and ``make views-readback`` ran on the release build's
database. The abstract's 338 pins equal the DEF's, the nine SDC files read
with 0 findings, the Liberty views carry the kit's supply voltages, and the
flat and view timing differ by at most 0.0 ps in setup and by up to 113.1 ps
in the earliest output, the overstatement that the integration notes give.
The route over the abstract left 0 router markers with ``-allow_congestion``
(246 routing cells without capacity, as in release 1.1).
