Rules report of the release database
====================================

The rules report checks the manufacturability rules of the specification on
the routed database of release 1.0 (commit 2b4a79e). It was made by the own
sign-off checks of ``make signoff`` with this command, from the project's
root::

    DATABASE=build/spm/eco.odb openroad -exit -no_init -threads 4 checks/rules_report.tcl

Padding and the reserved tracks pass. The trunk rule fails on 219 pieces of
metal outside pin access, and the report prints the first 20 of them. The
excerpt below gives the report's summary lines and the first five pieces.

::

    check: reading build/spm/eco.odb
    rules: site asap7sc7p5t width 0.054 um height 0.270 um, from the cell LEF
    rules: tracks: M6 horizontal, pitch 0.064 um, first track 0.016 um from the die origin, 1039 of 4155 tracks reserved (indices 0, 4, 8 ...), clearance 0.048 um each side (LEF width 0.032 / 2 + spacing 0.032), from the database track grid and the technology LEF
    rules: tracks: M7 vertical, pitch 0.064 um, first track 0.016 um from the die origin, 693 of 2769 tracks reserved (indices 0, 4, 8 ...), clearance 0.048 um each side (LEF width 0.032 / 2 + spacing 0.032), from the database track grid and the technology LEF
    rules: padding: 402 of 600 core masters (51 flops, 30 clock gates, 321 others with four or more signal pins), from cell LEF PIN USE and Liberty clock arcs
    rules: padding  pass 28198 checked, 0 violations
    rules: tracks   pass 72796 checked, 0 violations
    rules: trunk: pin access in the routing cells of the pins and beside them, cell 0.570 um, from the database's global-routing grid
    rules: trunk: 378 trunk nets and 1126 leaf nets under the roots clk_core, pclk, 0 findings
    rules: trunk: delaynet_16_clk_core has M7 (54.656 141.952) (54.688 142.240) outside pin access
    rules: trunk: delaynet_16_clk_core has M7 (54.656 141.941) (54.688 141.995) outside pin access
    rules: trunk: delaynet_16_clk_core has M7 (54.656 142.197) (54.688 142.251) outside pin access
    rules: trunk: clknet_1_1_0_clk_core has M4 (92.592 171.984) (92.952 172.008) outside pin access
    rules: trunk: clknet_1_1_0_clk_core has M4 (92.581 171.984) (92.627 172.008) outside pin access
    rules: trunk: 10346.264 um of shapes on M5 and M6, 1066.984 um in pin access
    rules: trunk    FAIL 378 checked, 219 violations
    rules: 1 of 3 rules violated
