Clock skew on the routed release candidate
===========================================

The release candidate run (flow files of commit d616c98, RTL of commit
446d733) built the tree with the changes of ``runs/clock_skew_structure.rst``.
The SRAM clock pins hang on their own ``BUFx12f`` leaf buffers, the tree
builder sizes with ``BUFx12f`` and ``BUFx16f`` under a ``BUFx24`` root, the
clock wire model is M5, and the balancing runs with a 50 ps window. On
placement estimates the balancing ended well inside the limit::

    [INFO FLW-0997] clk_core balanced: 1083 groups, latency 314.7 to 371.7 ps, 32 buffers

On the routed database the spread is wider than on the first full pass.
``checks/clock_skew.tcl`` read the final database at each corner::

    check: SS clk_core 12631 sinks, latency 268.9 to 410.6 ps, skew 124.3 ps late and 120.3 ps early (limit 80) MISS
    check: TT clk_core 12631 sinks, latency 202.1 to 323.4 ps, skew 108.9 ps late and 102.8 ps early (limit 80) MISS
    check: FF clk_core 12631 sinks, latency 166.1 to 276.9 ps, skew 101.1 ps late and 93.8 ps early (limit 80) MISS
    check: SS pclk       363 sinks, latency 159.4 to 203.1 ps, skew 31.2 ps late and 30.6 ps early (limit 80) pass

The ECO database of the release, commit be0cf5c, reads the same figures in the
own checks of its ``make signoff``.

Cause
-----

The late arrivals at SS fall in two sets. The eight gated word clocks of
slices 9 and 13 (512 registers) arrive at 384 to 389 ps, and five leaf groups
of the register tree (``clknet_leaf_59`` to ``62`` and ``111`` of
``clk_core_regs``, 113 registers) at 368 to 410 ps. The bulk of the 437 leaf
groups lies between 299 and 361 ps. The earliest are the gated
``core_access.config_clk`` (288 ps), ``sad_sum.record_clock`` (291 ps) and
``fit.input_clock`` (296 ps).

Both late sets sit behind one long trunk net each. The clock path of a slice 9
word register shows the stage after ``delaybuf_4_clk_core`` at 108.8 ps, where
every other stage of the tree takes 22 to 45 ps::

       8   48.2   37.4  142.3 ^ delaybuf_4_clk_core/Y (BUFx24_ASAP7_75t_L)
       4    2.7  108.8  251.2 ^ clkbuf_leaf_15_clk_core/Y (BUFx16f_ASAP7_75t_L)

The late leaf groups of the register tree hang on
``clknet_5_19_0_clk_core_regs``, whose stage to ``clkbuf_leaf_60`` takes
102.0 ps. The routed lengths of the clock nets, read from the final database,
show why. The wire delay of an unbuffered net grows with the square of its
length, and these nets are long for their pins and were routed longer still.

=================================  ======  =========  ===========  =====
Net                                Pins    HPWL (um)  Routed (um)  Ratio
=================================  ======  =========  ===========  =====
``delaynet_4_clk_core``            9       173.1      346.8        2.00
``clknet_5_27_0_clk_core_regs``    9       63.2       226.3        3.58
``clknet_5_19_0_clk_core_regs``    7       57.7       215.6        3.74
``delaynet_14_clk_core``           8       133.6      208.3        1.56
=================================  ======  =========  ===========  =====

Of 1,504 clock nets only three are both longer than 100 um and more than twice
their half-perimeter, so the spread comes from a few trunk nets. The tree
builder left spans of 130 to 170 um between buffers, which its M5 wire model
times at a fraction of the routed delay, and the trunk nets on M5 and M6 with
double spacing took detours in the bank field.

Result and next step
--------------------

=====================  ==================  ==================
Figure                 First full pass     Release candidate
=====================  ==================  ==================
``clk_core`` skew, SS  90.9 ps             124.3 ps
``clk_core`` skew, TT  68.2 ps             108.9 ps
``clk_core`` skew, FF  61.4 ps             101.1 ps
Latency at SS          322.8 to 432.9 ps   268.9 to 410.6 ps
=====================  ==================  ==================

This was the second attempt on the skew class, and it made the skew worse.
The detours came from the pad track blocks of global routing, and the third
attempt blocks each pad's track only near the pad (*Pad track blocks and trunk
detours*). That brought the skew to 71.6 ps at SS on the routed database. The
figures above come from the release candidate's final database with the
extraction of ``checks/clock_skew.tcl``; the stage delays and lengths were read
by scripts run once on that database and not kept in the repository.
