Clock skew structure of clk_core
================================

The routed database of the first full sign-off run missed the specification's
skew target of 80 ps per domain (section Targets). The project's skew check
read it as follows::

    check: SS clk_core 12627 sinks, latency 322.8 to 432.9 ps, skew 90.9 ps late and 89.0 ps early (limit 80) MISS

The same tree gave 68.2 ps at TT and 61.4 ps at FF. Sign-off also failed port
skew at SS, 57.4 ps against 50, at
``line_banks.gen_bank[11].sram.write_data_fall[16]$_DFF_N_/CLK``, the
falling-edge head of scan chain 6. On its own estimates the balancing after
the tree had left a spread of 64 ps.

Where the spread comes from
---------------------------

A short STA session read the routed database with its SS parasitics, removed
the derates as the skew check does, and traced each of the 12,627 register and
SRAM clock pins back to the ``clk_core`` port. Each stage on the way counts as
its cell delay plus the wire that follows it. The table gives the mean over
each set of pins in ps, with the number of cells in brackets. Tree buffers
include the tree builder's delay buffers near the root and the branch buffers
behind the clock gates.

=========================================  =====  =======  ====  ================  ==========  ==========  ===========
Pins                                       Count  Latency  Port  Tree buffers      Clock gate  Balancing   Leaf buffer
=========================================  =====  =======  ====  ================  ==========  ==========  ===========
Earliest group, ``result.queue_entry[1]``      7    342.2  38.6  199.1 + 35.7 (6)  26.6 + 0.4  none        38.7 + 3.0
Rising edge, behind a clock gate            7381    367.0  38.6  197.7 + 33.7 (6)  26.3 + 0.3  27.3 (1.3)  41.3 + 1.6
Rising edge, ungated                        3655    371.1  29.0  255.4 + 32.5 (9)  none        21.5 (0.8)  31.2 + 1.4
SRAM clock pins                               20    373.7  29.0  256.1 + 31.2 (9)  none        11.9 (0.5)  34.7 + 10.8
Falling edge, ungated                       1571    398.9  25.4  291.9 + 32.8 (9)  none        10.8 (0.4)  36.0 + 2.0
Falling edge, on the SRAM pins' leaf nets    289    402.3  25.4  292.1 + 31.4 (9)  none        10.9 (0.4)  38.2 + 4.3
Latest group, ``clknet_leaf_189``             21    429.0  25.4  289.6 + 58.8 (9)  none        none        54.4 + 0.9
=========================================  =====  =======  ====  ================  ==========  ==========  ===========

Three things make the spread.

The falling edge is slow through the tree. The 1,571 ``SDFLx1`` input
registers beside the macros are the only falling-edge registers, and all of
them sit on the ungated tree. ``BUFx24`` drives about 10 fF in this tree, below
the smallest load of its Liberty table, and there it passes a falling edge
about 4 ps later than a rising one. Over nine buffers the falling-edge
registers come 36 ps after the rising flops of the same tree. The SRAM clock
pins are clocked on the rising edge and sit near the mean (357 to 392 ps). The
leaf nets that carry them are late because of their falling-edge registers,
and each macro pin adds 25 fF to its leaf net.

The balancing measured a different tree from the one that was routed. It read
placement estimates with every clock wire at the resistance and capacitance of
M5. The routed trunks, at double spacing on M5 and M6, have far less
capacitance. A fit over the 665 trunk nets and 1,179 leaf nets of the
extracted database gave these figures:

============  ==================  =================  ===================
Wires         Routed length (um)  Extracted (fF/um)  Platform (fF/um)
============  ==================  =================  ===================
M5, trunks    5,889               0.107              0.172
M6, trunks    4,509               0.104              0.176
M2, leaves    7,970               0.172              0.185
M3, leaves    11,342              0.150              0.154
============  ==================  =================  ===================

The long branches of the gate tree carry most of the trunk wire, so the
estimate put them 14 ps later, against the ungated tree, than they came out.
The balancing then left them early, and the earliest group got no balancing
buffer at all.

One trunk net detoured. Nine of the ten leaf buffers that the flow moves to
the centre of their loads hang on ``clknet_5_14_0_clk_core_regs``. That net
was routed over 115 um for a bounding box of 66 um and gave 36 ps of wire
delay against 12.5 ps estimated. The slow edge at its end cost each leaf
buffer 54 ps, and its groups are the latest of the clock.

How good each estimate is
-------------------------

Each estimate of the last full run's tree was compared with the routed latency
pin by pin, as routed minus estimate at SS without derates. The extracted
trunk figures replace the M5 and M6 values only.

=========================================================  =====  ===  ===================  =============
Estimate                                                   Mean   SD   Gated minus ungated  Range
=========================================================  =====  ===  ===================  =============
Placement, clock wires as M5 (the balancing's)             -41.2  8.8  -14.0                -61.1 to 1.9
Placement, clock wires at 0.019 kohm/um and 0.110 fF/um     +4.4  4.8  -2.3                 -5.3 to 39.8
Global route of the flow, platform layer figures           -46.3  7.0  -10.0                -63.5 to -32.8
Global route of the flow, extracted trunk figures          -11.0  3.3  -2.1                 -21.9 to -1.2
=========================================================  =====  ===  ===================  =============

The global route with the extracted trunk figures follows the routed tree
best. Its skew (100.4 ps) lies 9.5 ps above the routed one. The placement
estimate with the trunk figures still misses the detoured net by up to 40 ps.

Changes
-------

The flow now builds and balances the tree as follows.

- The tree builder uses ``BUFx12f`` and ``BUFx16f`` under a ``BUFx24`` root
  (``CTS_ARGS``). At the loads of this tree they pass the falling edge about
  3 ps later a stage instead of 4, and the ungated tree has eight buffers above
  its leaf buffers instead of nine.
- The tree builder and the balancing estimate clock wires at 0.019 kohm/um and
  0.110 fF/um (``flow/clock_tree_start.tcl``), which is M5's resistance with
  the extracted trunk capacitance.
- Each SRAM clock pin gets a ``BUFx12f`` of its own beside its nearest input
  register, fed from the net that feeds that register's leaf buffer
  (``flow/clock_tree.tcl``). The macro is clocked with its registers, no leaf
  net carries a macro pin, and the balancing treats the pin as a group.
- The balancing window is 50 ps instead of 60, and the balancing reports the
  spread that it leaves (``FLW-0997``).

Results
-------

Both runs start from the same placed database. The new one ran the flow's
clock tree and global route stages only, with 2 threads. The skew check was
run on each global-route database with the router's parasitics in place of
extraction, once with the platform's layer figures and once with the extracted
trunk figures for M5 and M6.

==================================================  ===================  ==================
Figure                                              Last full run        This change
==================================================  ===================  ==================
Tree builder's buffers                              1,392                1,321
Balancing buffers                                   302                  60
Hold buffers, clock tree stage / global route       2,911 / 297          2,194 / 604
Spread left by the balancing, its own estimate, SS  64.1                 54.7
Latency at global route, SS (ps)                    370.8 to 478.6       326.0 to 420.3
Skew at global route, SS / TT / FF (ps)             88.7 / 71.1 / 70.3   81.0 / 70.4 / 68.0
Same, extracted trunk figures (ps)                  100.4 / 77.2 / 72.5  73.6 / 65.3 / 64.2
pclk skew at global route, SS (ps)                  19.8                 34.0
Largest clock pin slew at global route, TT (ps)     70.6                 51.9
Skew routed, SS / TT / FF (ps)                      90.9 / 68.2 / 61.4   not routed
Largest clock pin slew routed, TT (ps)              57.8                 not routed
==================================================  ===================  ==================

The equivalence check of the flow (``signoff run --only equiv`` on the clock
tree database with the ECO's net names) passed.

Other trials
------------

The same placed database went through four other clock tree runs with the
SRAM buffers. The first balanced on the global router's parasitics with the
platform's layer figures, which see the gated branches late. It had inserted
676 balancing buffers by its second leaf pass and was stopped there. The
others are below, with the skew at global route given with the platform's
layer figures and with the extracted trunk figures.

======================================  =================  =======================  ===================  ===================  ==============================
Trial                                   Balancing buffers  Hold buffers, tree / GR  Skew at GR, SS (ps)  Slew at GR, TT (ps)  Result
======================================  =================  =======================  ===================  ===================  ==============================
``BUFx24`` tree with the other changes  169                2,259 / not run          not run              not run              tree 25 ps taller
This change                             60                 2,194 / 604              81.0 / 73.6          51.9                 kept
This change with a 40 ps window         232                2,214 / 1,001            90.6 / 77.9          65.2                 worse at global route
Second balancing on a global route      60 + 320           2,106 / 684              not read             not read             chain 7 broken at global route
======================================  =================  =======================  ===================  ===================  ==============================

A tighter window did not pay: at global route the skew, the clock pin slew and
the hold repair all grew. The run with a second balancing, on a global route
inside the clock tree stage, took 17.5 minutes for that stage against 9.5. Its
global route stage then stopped in the chain check, with chain 7 ending after
1,389 flops and 186 flops off every chain, so that approach needs the cause of
the broken chain found first.

What is not done
----------------

The new tree has not been routed, so its routed skew and port skew are not
known. On the last full run the global route with the extracted trunk figures
read 9.5 ps above the routed skew, which puts this tree near 64 ps at SS. The
global router took the trunk rule off ``clknet_0_search_control.counter_clock``
to relieve congestion (``GRT-0273``), so the rules report must be read on the
next routed database. The flow's global route stage still estimates trunks at
the platform's M5 and M6 figures. Its hold repair therefore sees the gated
branches late, and it inserted 604 hold buffers against 297.
