Release 1.0
===========

Release 1.0 is commit be0cf5c. Its ``make signoff`` took the RTL of commit
446d733 from synthesis to a routed database, its ECO and its GDS (6 threads,
detailed routing at 12), then ran ``signoff run signoff/spm.toml -j 8`` in both
modes and ``tests/signoff_checks.sh``. The stages up to the final report are
those of the run of commit d616c98, whose stage keys equal be0cf5c's, and were
taken from that run's build folder. Only the ECO stage ran again, since be0cf5c
changed ``flow/eco.tcl``.

The run of d616c98 found two faults that be0cf5c fixes. The inverted
``scan_mode`` net is 157 um long on an ``INVx1`` on the 3:2 die, and no repair
saw it under the functional case analysis (472 ps of slew at SS on 10 pins).
The core half's new synchronizer of the ``presetn`` pin had no bound in shift
mode, so it took the pclk crossing's 1,000 ps after a 2,000 ps input delay::

    fail slew/func/SS: 10 pins over; worst _42532_/A 0.4721 ns (at most 0.32), _42533_/A1 0.4721 ns (at most 0.32)
    fail setup/shift/SS: -1.3101 ns (at least 0), presetn to register_crossing.source_pin_sync.first_stage$_DFF_P_/D; 1 of 27627 endpoints miss, by 1.31 ns in all

The ECO of be0cf5c repairs slew on the extracted wires with the case analysis
lifted, and the shift constraints bound that entry at 3,000 ps. The ECO then
added three buffers and resized one cell for slew, added two hold buffers,
and routed ten nets again in detailed routing (0 markers after four
iterations).

Verdict
-------

The sign-off run of ``make signoff`` ended::

    SIGNOFF FAIL spm (not signed off): 24 passed; failed: routing, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Routing, slack and electrical failed only on rows of the earlier pending list
that no longer fail (the bank markers, the FF hold misses, the port buffers),
and record on figures that moved since the first full pass. Clocks failed on
port skew. The pending list was then rewritten, the figures recorded with
``signoff run signoff/spm.toml --record`` and the release bars applied with
``signoff run signoff/spm.toml --release``, both on the same build. Their last
lines are given in *Release bars* below.

The own checks (``tests/signoff_checks.sh``) ended with the clock skew and the
trunk rule failing, and every other check passing.

Misses
------

===================================  ==========================  ====================================================
Item                                 Figure                      Cause
===================================  ==========================  ====================================================
port skew, ``clk_core``              55.8 ps at SS, 54.3 at TT,  the gated word clocks of slices 9 and 13 are the
                                     53.7 at FF, against 50      latest groups
clock skew (own check)               124.3 ps at SS, 108.9 at    three trunk nets routed at two to four times their
                                     TT, 101.1 at FF, against    span (*Clock skew on the routed release candidate*)
                                     80
rules report (own check), trunks     273 pieces                  not classified (*Clock trunk wire pieces on M4*)
===================================  ==========================  ====================================================

Worst paths
-----------

Paths through the SRAMs rest on their typical-only views and are estimates.

======  ======  =====  ==========  ==========================================================================================
Mode    Corner  Check  Slack (ps)  Path
======  ======  =====  ==========  ==========================================================================================
func    SS      setup  +26.1       ``capture.capture_write_bank[3]`` to ``line_banks.gen_bank[3].sram.address_fall[3]``
func    SS      hold   +21.4       ``sequencer.entry_command[17]`` to ``sequencer.height_margin[9]/SI``
func    TT      setup  +120.0      ``capture.capture_write_bank[3]`` to ``line_banks.gen_bank[3].sram.address_fall[6]``
func    TT      hold   +12.3       ``line_banks.gen_bank[4].sram.write_enable_fall`` to ``write_data_fall[16]/SI``
func    FF      setup  +165.2      ``capture.capture_write_bank[3]`` to ``line_banks.gen_bank[3].sram.address_fall[6]``
func    FF      hold   +4.0        ``fit.position_threshold[5]`` to ``sad_sum.row_winner[8]/SI``
shift   SS      setup  +697.6      ``presetn`` to ``register_crossing.source_pin_sync.first_stage``
shift   SS      hold   +21.4       ``sequencer.entry_command[17]`` to ``sequencer.height_margin[9]/SI``
shift   TT      setup  +783.2      ``presetn`` to ``register_crossing.source_pin_sync.first_stage``
shift   TT      hold   +12.3       ``line_banks.gen_bank[4].sram.write_enable_fall`` to ``write_data_fall[16]/SI``
shift   FF      setup  +829.2      ``presetn`` to ``register_crossing.source_pin_sync.first_stage``
shift   FF      hold   +4.0        ``fit.position_threshold[5]`` to ``sad_sum.row_winner[8]/SI``
======  ======  =====  ==========  ==========================================================================================

Figures
-------

==============================================  ======================================================
Figure                                          Value
==============================================  ======================================================
Instances (standard cells, no filler or tap)    51,153, against about 50,000 planned
Synthesized cells                               47,193
Cell area, macro area                           8,924 um2, 15,098 um2
Utilization                                     53.58% routed
Die, core                                       177.228 x 265.950 um (1.5006, 47,134 um2), 172.908 x 261.630 um
Wire length, vias                               430,179 um, 562,444
SLVT share                                      6.09% (3,115 of 51,153)
Power at TT on the workload                     115.9 mW, of which 97.5 mW is the SRAMs' stated power (estimate)
Static IR drop                                  1.06% on VDD (7.39 mV), 0.87% on VSS (6.10 mV), against 3%
Clock slew at TT                                45.2 ps at most, against 60
Router markers, DRC                             0, and 0 beyond the stock block's classes (37,784 stock markers)
Coverage, mutants                               99.6% of lines, 99.3% of branches; 29 of 30, 19 of 20
==============================================  ======================================================

Power and IR drop rest on the SRAMs' typical-only views and the powers that
the specification assumes for them, so both are estimates. Equivalence, the
RTL comparison (two points rest on 20,000 random cycles, the rest proved),
the gate-level bench on both netlists, crossings, LVS and the grid passed.

Comparison with the first full pass
-----------------------------------

======================  ====================  ====================
Figure                  First full pass       Release 1.0
======================  ====================  ====================
Router markers          12                    0
Hold at FF              -2.0 ps               +4.0 ps
Setup at SS             +28.5 ps              +26.1 ps
Port buffers missing    5                     0
Port skew at SS         57.4 ps               55.8 ps
Clock skew at SS        90.9 ps               124.3 ps
Trunk pieces            1,051                 273
Die height to width     1.4879                1.5006
======================  ====================  ====================
