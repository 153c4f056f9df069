First full sign-off run
=======================

The flow files of commit b43a0b2 took the RTL of commit 19c12d1 from
synthesis to a routed database and its GDS (``make eco``, 6 threads, detailed
routing at 12), and ``signoff run signoff/spm.toml -j 8 --record`` judged it
in both modes. The ECO stage only renamed six nets (the old ``scan_out``
nets). The run ended::

    SIGNOFF FAIL spm (not signed off): 24 passed; failed: routing, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failing item stands in ``signoff/pending`` with its figure and cause.
The project's own checks (``tests/signoff_checks.sh``) ended with
``signoff checks: 9 passed, 2 failed``, the clock skew and the rules report.

Misses
------

===================================  ==========================  ====================================================
Item                                 Figure                      Cause
===================================  ==========================  ====================================================
routing, M4 spacing                  12 markers                  abutted banks (``runs/bank_abutment.rst``)
hold, func and shift at FF           -2.0 ps, 6 endpoints        hold repair last ran on global-route estimates
port skew, ``clk_core`` at SS        57.4 ps against 50          chain 6's falling-edge head on ``scan_in[6]``
port buffers                         5 scan inputs               port buffers removed before the chain reorder
clock skew (own check) at SS         90.9 ps against 80          balancing on placement estimates
rules report (own check), trunks     1,051 M4 pieces             detailed router leaves M5 and M6 near the pins
===================================  ==========================  ====================================================

::

    fail rules/Metal_Spacing/M4: 12 in .../routing/violations.txt: inst:line_banks.gen_bank[10].sram.macro
        and line_banks.gen_bank[9].sram.read_data[0] at 129.892 178.344 um, ...
    fail hold/func/FF: -0.002028 ns (at least 0), search_control.current_foreground[5]$_DFF_P_/QN to
        search_control.stream_foreground[5]$_DFF_P_/D; 6 of 27475 endpoints miss, by 0.008882 ns in all
    fail port_skew/func/SS/clk_core: 0.057364 ns (at most 0.05), line_banks.gen_bank[11].sram.write_data_fall[16]$_DFF_N_/CLK
        at 0.4208, mean 0.3634; 1 of 328 port registers over
    fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[1], scan_in[2], scan_in[4], scan_in[5], scan_in[6]
    check: SS clk_core 12627 sinks, latency 322.8 to 432.9 ps, skew 90.9 ps late and 89.0 ps early (limit 80) MISS
    rules: trunk    FAIL 665 checked, 1051 violations

Worst paths
-----------

The worst path of each mode and corner, from the run's slack items. Paths
through the SRAMs rest on their typical-only views and are estimates.

======  ======  =====  ==========  ==========================================================================================
Mode    Corner  Check  Slack (ps)  Path
======  ======  =====  ==========  ==========================================================================================
func    SS      setup  +28.5       ``sad_sum.map_sad[59]`` to ``sad_sum.left_group[7]``
func    SS      hold   +8.2        ``sad_slice[11]...word_register[9]`` to ``...word_register[49]/SI``
func    TT      setup  +148.6      ``capture.capture_write_bank[3]`` to ``line_banks.gen_bank[13].sram.address_fall[1]``
func    TT      hold   +1.5        ``search_control.current_foreground[5]`` to ``stream_foreground[5]``
func    FF      setup  +213.8      ``capture.capture_write_address[1]`` to ``line_banks.gen_bank[14].sram.address_fall[1]``
func    FF      hold   -2.0        ``search_control.current_foreground[5]`` to ``stream_foreground[5]``
shift   SS      setup  +806.6      ``register_crossing.held_data[81]`` to ``destination_data[81]``
shift   SS      hold   +1.0        ``rst_core_n`` to ``core_reset.first_stage_n``
shift   TT      setup  +872.5      ``core_access.response_data[30]`` to ``apb.apb_prdata[30]``
shift   TT      hold   +1.5        ``search_control.current_foreground[5]`` to ``stream_foreground[5]``
shift   FF      setup  +905.8      ``core_access.response_data[30]`` to ``apb.apb_prdata[30]``
shift   FF      hold   -2.0        ``search_control.current_foreground[5]`` to ``stream_foreground[5]``
======  ======  =====  ==========  ==========================================================================================

Figures
-------

==============================================  ======================================================
Figure                                          Value
==============================================  ======================================================
Instances (standard cells, no filler or tap)    51,855, against about 50,000 planned
Synthesized cells                               47,794
Cell area, macro area                           9,061 um2, 15,098 um2
Utilization                                     53.82% (51.92% at the floorplan)
Die, core                                       178.2 x 265.1 um, 173.9 x 260.8 um
Wire length, vias                               428,366 um, 576,243
SLVT share                                      5.52% (2,860 of 51,855)
Power at TT on the workload                     118.5 mW, of which 97.5 mW is the SRAMs' stated power (estimate)
Static IR drop                                  0.74% on VDD (5.2 mV), 0.62% on VSS, against 3%
Clock slew at TT                                57.8 ps at most, against 60
DRC                                             0 beyond the stock block's classes (43,141 stock markers)
Coverage, mutants                               99.6% of lines, 99.2% of branches; 29 of 30, 19 of 20
==============================================  ======================================================

Power and IR drop rest on the SRAMs' typical-only views and the powers that
the specification assumes for them, so both are estimates. Equivalence, the
RTL comparison (two points rest on 20,000 random cycles, the rest proved),
the gate-level bench from four starts on both netlists, crossings, LVS and the
grid passed.
