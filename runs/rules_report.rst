Rules report of the release database
====================================

The rules report checks the manufacturability rules of the specification on
the routed database of release 1.1 (commit aef933c). It was made by the own
sign-off checks of ``make signoff`` with this command, from the project's
root::

    DATABASE=build/spm/eco.odb openroad -exit -no_init -threads 4 checks/rules_report.tcl

Padding and the reserved tracks pass. The trunk rule fails on 221 pieces of
metal outside pin access, and the report prints the first 20 of them. The
excerpt below gives the report's summary lines and the first five pieces.

::

    check: reading build/spm/eco.odb
    rules: site asap7sc7p5t width 0.054 um height 0.270 um, from the cell LEF
    rules: tracks: M6 horizontal, pitch 0.064 um, first track 0.016 um from the die origin, 1039 of 4155 tracks reserved (indices 0, 4, 8 ...), clearance 0.048 um each side (LEF width 0.032 / 2 + spacing 0.032), from the database track grid and the technology LEF
    rules: tracks: M7 vertical, pitch 0.064 um, first track 0.016 um from the die origin, 693 of 2769 tracks reserved (indices 0, 4, 8 ...), clearance 0.048 um each side (LEF width 0.032 / 2 + spacing 0.032), from the database track grid and the technology LEF
    rules: padding: 402 of 600 core masters (51 flops, 30 clock gates, 321 others with four or more signal pins), from cell LEF PIN USE and Liberty clock arcs
    rules: padding  pass 28198 checked, 0 violations
    rules: tracks   pass 43432 checked, 0 violations
    rules: trunk: pin access in the routing cells of the pins and beside them, cell 0.570 um, from the database's global-routing grid
    rules: trunk: 378 trunk nets and 1126 leaf nets under the roots clk_core, pclk, 0 findings
    rules: trunk: delaynet_15_clk_core has M7 (50.368 146.560) (50.400 147.360) outside pin access
    rules: trunk: delaynet_15_clk_core has M3 (50.760 146.499) (50.778 146.613) outside pin access
    rules: trunk: delaynet_15_clk_core has M4 (50.757 146.592) (50.904 146.616) outside pin access
    rules: trunk: delaynet_15_clk_core has M4 (50.400 146.496) (50.781 146.520) outside pin access
    rules: trunk: delaynet_15_clk_core has M7 (50.368 146.549) (50.400 146.603) outside pin access
    rules: trunk: 10050.134 um of shapes on M5 and M6, 1066.785 um in pin access
    rules: trunk    FAIL 378 checked, 221 violations
    rules: 1 of 3 rules violated
