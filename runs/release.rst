Release 1.0
===========

Release 1.0 is commit 2b4a79e. Its ``make signoff`` took the RTL of commit
446d733 to a routed database, its ECO and its GDS (6 threads, detailed routing
at 12), then ran ``signoff run signoff/spm.toml -j 8`` in both modes and
``tests/signoff_checks.sh``. Stages are content-keyed, so the run took the
stages whose keys equal those of earlier runs from their build folders:
synthesis to the clock tree from the run of commit d616c98, global routing to
the final report from the run of commit 34e22b3. Only the ECO ran at 2b4a79e,
which changed ``flow/eco.tcl``.

Four runs led to it.

=========  ===============================================  ==========================================
Commit     Change                                           Result
=========  ===============================================  ==========================================
d616c98    3:2 die, bank gaps, scan port buffers, SRAM      slew misses on the inverted ``scan_mode``
           clock buffers, paired trunk guides               net (472 ps), shift setup -1.31 ns at the
                                                            ``presetn`` pin synchronizer
be0cf5c    ECO slew repair with ``scan_mode`` free, shift   clocks fail on port skew (55.8 ps), own
           bound on the pin synchronizer                    skew 124.3 ps, trunk pieces 273
34e22b3    pad tracks blocked only near each pad            skew 71.6 ps routed; ECO detailed routing
                                                            stopped at 152 nets
d5bc2e7    ECO keeps the wires of flavour swaps             setup -47.6 ps behind two excluded
                                                            ``HB1xp67`` slew buffers
2b4a79e    ECO sets the flow's excluded cells               this record
=========  ===============================================  ==========================================

The records *Clock skew on the routed release candidate* and *Pad track
blocks and trunk detours* give the causes.

Verdict
-------

The sign-off run of ``make signoff`` ended::

    SIGNOFF FAIL spm (not signed off): 27 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

Clocks failed only on the three port skew rows of the earlier pending list,
which no longer fail, and record on the wire length, which moved by 2.3%. No
check of the design failed. The pending list was then rewritten, the figures
recorded with ``signoff run signoff/spm.toml --record``, and the release bars
applied with ``signoff run signoff/spm.toml --release``, both on the same
build::

    SIGNOFF FAIL spm (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record run still read the earlier pending list, so clocks failed there on
the same three rows; the release run read the rewritten list and the new
record.

The own checks (``tests/signoff_checks.sh``) ended with
``signoff checks: 12 passed, 1 failed``, the trunk rule, and the clock skew
passed at every corner::

    check: SS clk_core 12631 sinks, latency 268.6 to 357.7 ps, skew 71.6 ps late and 68.1 ps early (limit 80) pass
    check: TT clk_core 12631 sinks, latency 201.7 to 277.2 ps, skew 63.0 ps late and 57.4 ps early (limit 80) pass
    check: FF clk_core 12631 sinks, latency 165.6 to 233.8 ps, skew 58.6 ps late and 53.4 ps early (limit 80) pass
    check: SS pclk       363 sinks, latency 159.0 to 203.4 ps, skew 31.9 ps late and 31.0 ps early (limit 80) pass
    rules: trunk    FAIL 378 checked, 219 violations

Worst paths
-----------

Paths through the SRAMs rest on their typical-only views and are estimates.

======  ======  =====  ==========  ==========================================================================================
Mode    Corner  Check  Slack (ps)  Path
======  ======  =====  ==========  ==========================================================================================
func    SS      setup  +38.5       ``capture.capture_write_address[0]`` to ``line_banks.gen_bank[14].sram.address_fall[0]``
func    SS      hold   +17.0       ``sad_slice[8]...word_register[40]`` to ``...position_select[22]/SI``
func    TT      setup  +151.8      ``sequencer.entry_missed`` to ``template_store.upper.chip_enable_fall``
func    TT      hold   +8.3        ``sad_slice[8]...word_register[40]`` to ``...position_select[22]/SI``
func    FF      setup  +198.1      ``scan_in[3]`` to ``line_banks.gen_bank[7].sram.write_data_fall[15]/SI``
func    FF      hold   +0.0        ``cmd_data[6]`` to ``cmd_in.skid[0].data[6]`` (0.019 ps)
shift   SS      setup  +698.7      ``presetn`` to ``register_crossing.source_pin_sync.first_stage``
shift   SS      hold   +17.0       ``sad_slice[8]...word_register[40]`` to ``...position_select[22]/SI``
shift   TT      setup  +783.9      ``presetn`` to ``register_crossing.source_pin_sync.first_stage``
shift   TT      hold   +8.3        ``sad_slice[8]...word_register[40]`` to ``...position_select[22]/SI``
shift   FF      setup  +829.4      ``presetn`` to ``register_crossing.source_pin_sync.first_stage``
shift   FF      hold   +0.0        ``cmd_data[6]`` to ``cmd_in.skid[0].data[6]`` (0.019 ps)
======  ======  =====  ==========  ==========================================================================================

Figures
-------

==============================================  ======================================================
Figure                                          Value
==============================================  ======================================================
Instances (standard cells, no filler or tap)    50,664, against about 50,000 planned
Synthesized cells                               47,193
Cell area, macro area                           8,871 um2, 15,098 um2
Utilization                                     53.47% routed
Die, core                                       177.228 x 265.950 um (1.5006, 47,134 um2), 172.908 x 261.630 um
Wire length, vias                               420,117 um, 558,676
SLVT share                                      6.09% (3,087 of 50,664)
Port skew                                       27.2 ps at SS, 18.1 at TT, 14.1 at FF, against 50
Power at TT on the workload                     115.8 mW, of which 97.5 mW is the SRAMs' stated power (estimate)
Static IR drop                                  1.06% on VDD (7.39 mV), 0.86% on VSS (6.05 mV), against 3%
Clock slew at TT                                52.2 ps at most, against 60
Router markers, DRC                             0, and 0 beyond the stock block's classes (37,800 stock markers)
Coverage, mutants                               99.6% of lines, 99.3% of branches; 29 of 30, 19 of 20
==============================================  ======================================================

Power and IR drop rest on the SRAMs' typical-only views and the powers that
the specification assumes for them, so both are estimates. Equivalence, the
RTL comparison (two points rest on 20,000 random cycles, the rest proved),
the gate-level bench on both netlists, crossings, LVS and the grid passed.

Comparison
----------

======================  ====================  ====================  ====================
Figure                  First full pass       Candidate be0cf5c     Release 1.0
======================  ====================  ====================  ====================
Router markers          12                    0                     0
Setup at SS             +28.5 ps              +26.1 ps              +38.5 ps
Hold at FF              -2.0 ps               +4.0 ps               +0.0 ps
Port buffers missing    5                     0                     0
Port skew at SS         57.4 ps               55.8 ps               27.2 ps
Clock skew at SS        90.9 ps               124.3 ps              71.6 ps
Trunk pieces            1,051                 273                   219
Die height to width     1.4879                1.5006                1.5006
======================  ====================  ====================  ====================
