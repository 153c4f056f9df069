Clock trunks lost to the tree builder's dummy loads
===================================================

The run from global placement at commit 802d57c reached global routing with
0 overflow, but its hold repair there took 25 minutes, and the clock skew that
the routing checks print was three times the specification's 80 ps::

    [INFO RSZ-0046] Found 1104 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -76.049 | -16121.625 | search_control.next_template[29]$_DFF_P_/D
    Took 1491 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose

     598.31 source latency search_control.next_template[185]$_DFF_P_/CLK ^
    -395.87 target latency sad_slice[9].sad_row.template_a[10]$_DFF_P_/CLK ^
     232.44 setup skew

The flops of ``search_control.next_template`` sit behind one clock gate,
``search_control.next_gate``, and spread over most of the die, since the
register feeds all sixteen slices. The tree builder gave the gate's branch two
buffers, and one of them, ``clkbuf_1_0__f_search_control.next_clock``, drives
eleven leaf buffers from x = 47 to 138 um and y = 23 to 104 um. It had no
trunk rule, so it was routed on M2 to M4 like a signal, while the balancing
had estimated every clock wire on M5. Its leaves came about 200 ps late.

The trunk rule takes a clock net for a trunk net when every load relays the
clock further. Besides the leaf buffers, that net had one more load::

    clkload332 CKINVDCx16_ASAP7_75t_SL out=none

The tree builder adds such dummy loads, cells whose outputs connect nowhere,
to even the load of its branches; this tree had 1,002 of them. A dummy load
counted as a clock sink, so the nets above them were taken for leaf nets and
kept off M5 and M6.

The tree builder now runs with ``-dont_use_dummy_load``
(``CTS_ARGS`` in ``flow/config.mk``), and the balancing after the tree evens
the branches instead. The run was stopped in detailed routing and started
again from the clock tree.

===================================================  ===================  ===================
Clock tree and global route                          With dummy loads     Without
===================================================  ===================  ===================
Dummy loads                                          1,002                0
Trunk nets with the rule, of all clock nets          679 of 1,886         665 of 1,844
Hold endpoints at global route, worst (ps)           1,104, -76.0         277, -21.6
Hold repair time at global route (s)                 1,491                267
``next_template`` clock pins at global route (ps)    483 to 582           434 to 463
``clk_core`` register clock pins at global route     415 to 582           390 to 479
===================================================  ===================  ===================

The last two rows are the slow corner's latencies of every ``clk_core``
register and SRAM clock pin, at its active edge and without derates, on the
global router's parasitics (a short STA session on each run's global-route
database). The spread of 89 ps in the run without dummy loads is still above
the specification's 80 ps; the routed figure is in ``runs/README.rst``. The
trunk count fell because the balancing inserted fewer buffers (302 against
344), each of which starts a trunk net of its own.
