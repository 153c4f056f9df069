Irkut-SPM integration notes
===========================

``spm`` is the symbology position monitor of one display head, a flat ASAP7
block of about 52,000 cells and 20 SRAM macros that runs ``clk_core`` at
1.0 GHz and APB on ``pclk`` at 100 MHz. You place it as a hard macro. These
notes give you what you need for that: the views, the outline, the pins, the
supply and the reserved tracks, the clocks and port budgets, the resets, the
scan chains and the IR drop. The block is not signed off yet, and the open
items are listed in the README.

Every figure below comes from one run, the last full run of the flow (flow
files of commit b43a0b2, RTL of commit 19c12d1, database ``build/spm``). A
mark after each table names its source, so that you can replace the figures
with those of the release run:

====  ===========================================================================
Mark  Source
====  ===========================================================================
R     the read-back of that run's views, ``scripts/views_readback.tcl``
S     the sign-off run of that database (``signoff run``, both modes)
C     the scan chain list of that run, written by ``flow/scan_chains.tcl``
P     the project's scripts and constraints named in the text
====  ===========================================================================

Views
-----

``make views`` writes the views into one folder (``VIEWS``, by default
``build/spm/views``) from the routed database, and ``make views-readback``
reads them back against it. The folder holds a ``README.txt`` with the same
list.

===================================================  ===========================================
File                                                 Content
===================================================  ===========================================
``spm.gds``                                          layout, with the SRAM macros as empty cells
``spm.lef``                                          abstract with pins and obstructions
``spm.v``                                            netlist of the routed database
``spm_SS.lib``, ``spm_TT.lib``, ``spm_FF.lib``       timing views, one corner each
``spm_SS.spef``, ``spm_TT.spef``, ``spm_FF.spef``    parasitics, one extraction in three copies
``spm_func.sdc``                                     functional constraints
``spm_shift.sdc``                                    scan shift constraints
``spm_func_model.sdc``                               the functional constraints without
                                                     ``set_driving_cell``, from which the
                                                     timing views were written
===================================================  ===========================================

The SRAM macros are empty stubs in the kit's GDS, so you must merge their
layouts before tape-out. The kit's extraction rules have one model, so the
three SPEF files are the same extraction. The constraints source
``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, so you need that procedure
to read them outside this machine.

The timing views hold neither the block's clock uncertainty nor its 5%
derate. Apply your own at the top. Each output has one clock-to-output arc,
taken from the latest path, so the view overstates the earliest output by up
to 85 ps at SS, 57 ps at TT and 42 ps at FF (R). Check hold at the block's
outputs with flat timing (``spm.v`` with the SPEF) or keep that margin. Read
the views with propagated clocks. With an ideal clock OpenSTA takes the
view's insertion delay off every arc. ``VDD`` and ``VSS`` appear in the views
as input pins without arcs.

Outline
-------

The origin of the abstract is the lower left corner of the die.

=====================  ==========================================================
Item                   Value
=====================  ==========================================================
Die                    178.200 x 265.140 um, 47,247.9 um2
Height to width        1.4879
Core                   (2.160, 2.160) to (176.040, 262.980) um
=====================  ==========================================================

Source: R. The next run changes the outline to 3:2, with a height to width
between 1.4925 and 1.5075 and an area between 46,300 and 48,200 um2. Take
the figures from the read-back of that run.

Pins
----

Signal pins sit on two edges. West pins are on M4, 0.200 um deep and 0.024 um
wide, at centre pitches of 1.104 to 1.152 um. South pins are on M5, 0.024 um
wide and 0.200 um deep, on the free M5 tracks between the straps and the
macros at the south edge, at centre pitches of 1.056 to 21.744 um. The abstract
gives every position, and the read-back found all 338 pins of the abstract on
the same layer, edge and position as in the DEF.

The west edge follows the display pipeline's interface list in
``flow/west_pins.txt``, north to south. Buses run from bit 0 down.

=======================  ====  ===========================
West, north to south     Pins  Centres, y (um)
=======================  ====  ===========================
``pix_frame_start``      1     262.428
``pix_line_start``       1     261.324
``pix_valid``            1     260.172
``pix_data[0:95]``       96    259.068 to 152.700
``clk_core``             1     151.596
``rst_core_n``           1     150.492
``cmd_valid``            1     149.340
``cmd_ready``            1     148.236
``cmd_data[0:63]``       64    147.132 to 76.572
``res_valid``            1     75.468
``res_ready``            1     74.364
``res_data[0:63]``       64    73.212 to 2.700
=======================  ====  ===========================

``flow/pins.tcl`` places the south pins in the order of the port names, with
bus bits in index order from west to east.

=======================  ====  ===========================
South, west to east      Pins  Centres, x (um)
=======================  ====  ===========================
``apb_paddr``            12    2.892 to 15.900
``apb_penable``          1     17.004
``apb_prdata``           32    18.300 to 67.308
``apb_pready``           1     68.364
``apb_psel``             1     69.660
``apb_pslverr``          1     70.764
``apb_pwdata``           32    72.060 to 108.732
``apb_pwrite``           1     109.836
``pclk``                 1     111.132
``presetn``              1     132.876
``scan_en``              1     134.172
``scan_in``              9     135.276 to 144.828
``scan_mode``            1     146.124
``scan_out``             9     147.180 to 156.732
=======================  ====  ===========================

Source: R.

Supply
------

The block's supply pins are its M9 straps. The grid below them uses M1 and M2
rails, M5 straps and M8 straps (``flow/pdn.tcl``). In the abstract M1 to M5
are obstructed over the whole block, M8 carries the straps as obstructions,
and M9 carries only the pins. Join the pins from your M9 grid with straps of
the same net over them, and keep other M9 metal off them.

=======  =====  ==========  ======  ======  ===========  ======================
Net      Layer  Direction   Count   Width   Pitch        Position
=======  =====  ==========  ======  ======  ===========  ======================
VDD      M9     vertical    17      1.600   10.240       left edges x 9.040 to
                                                         172.880, y 2.151 to
                                                         262.989
VSS      M9     vertical    17      1.600   10.240       left edges x 3.920 to
                                                         167.760, y 2.151 to
                                                         262.989
VDD      M8     horizontal  51      1.536   5.120        lower edges y 4.880
                                                         to 260.880
VSS      M8     horizontal  51      1.536   5.120        lower edges y 2.320
                                                         to 258.320
=======  =====  ==========  ======  ======  ===========  ======================

Sizes in um. Source: R.

Reserved tracks
---------------

Every fourth track of M6 and M7 holds no metal of the block, and the abstract
leaves a band of 0.096 um open around each of them for your routes. Track
indices count from the die's origin.

======  ==========  =======  ============  =======  =========  ==============
Layer   Direction   Pitch    First track   Period   Reserved   Open band
======  ==========  =======  ============  =======  =========  ==============
M6      horizontal  0.064    y 0.016       0.256    1036       0.048 each side
M7      vertical    0.064    x 0.016       0.256    696        0.048 each side
======  ==========  =======  ============  =======  =========  ==============

Sizes in um. The reserved tracks are indices 0, 4, 8 and so on of each layer.
Source: R, derived by ``flow/rules.tcl`` from the database's track grid and
the technology LEF.

Place the block so that its M6 and M7 tracks fall on yours. Its first track
on each layer lies 0.016 um from its origin, so with your tracks at the same
offset its origin must lie on a multiple of the 0.064 um pitch in x and y. The
obstruction strips between the bands carry ``DESIGNRULEWIDTH 0.032``, so the
router keeps only the minimum spacing of 0.032 um from them. OpenROAD's global
router saw no capacity over the block on M6 in the probe, so use
``global_route -allow_congestion`` or give it guides. Its detailed router
routed a net across the block on the reserved tracks with no marker
(``scripts/views_route_probe.tcl``).

Clocks
------

``clk_core`` enters on the west edge and ``pclk`` on the south edge. Both
trees are built inside the block. The insertion delay runs from the clock pin
to the clock pins of the sequential cells, rising edge, without derate. The
views carry it as ``min_clock_tree_path`` and ``max_clock_tree_path``. The
mean arrival is the one that the port budgets count from.

==========  ======  =================  ==============  ===========
Clock       Corner  Insertion (ps)     Mean arrival    Skew (ps)
                    min to max         (ps)
==========  ======  =================  ==============  ===========
clk_core    SS      283.3 to 368.6     363.4           90.9
clk_core    TT      220.6 to 294.1     274.2           68.2
clk_core    FF      185.1 to 252.5     225.3           61.4
pclk        SS      150.9 to 183.9     195.3           22.3 at most
pclk        TT      117.1 to 146.3     146.4
pclk        FF      98.3 to 126.1      119.7
==========  ======  =================  ==============  ===========

Source: insertion R, mean arrival S, skew from the project's skew check in the
same sign-off run. The skew of ``clk_core`` at SS is over the 80 ps of the
specification and is an open item.

Port budgets
------------

The port budgets count from the mean clock arrival of the block's registers,
not from the clock pin. An input delay of 400 ps on the pixel tap therefore
means data at the pin 400 ps after the clock reaches the block's registers on
average, that is 763 ps after the edge at ``clk_core`` at SS. Every minimum
delay is 0, every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output
carries 5 fF. The Irkut-SPM constraints and layout rules document explains
each figure.

The slack is the worst of each interface with the shipped functional SDC,
setup at SS and hold at FF.

===========================================  ======  ========  ==========  =========
Ports                                        Dir     Budget    Setup SS    Hold FF
                                                     (ps)      (ps)        (ps)
===========================================  ======  ========  ==========  =========
Pixel tap, ``pix_*``                         in      400       +286.7      +10.3
Command, ``cmd_data`` and ``cmd_valid``      in      500       +49.0       +14.2
Command, ``cmd_ready``                       out     500       +206.9      +85.0
Result, ``res_ready``                        in      550       +33.8       +13.4
Result, ``res_data`` and ``res_valid``       out     550       +205.3      +39.5
APB, every ``apb_*`` input                   in      4,500     +4,673.0    +10.2
APB, every ``apb_*`` output                  out     4,500     +5,267.3    +40.2
===========================================  ======  ========  ==========  =========

Source: R (budgets P, ``constraints/spm_func.sdc``). ``res_ready`` drives the
load enable of the result registers directly, so its margin is the smallest on
the west edge.

Resets
------

Each clock domain has its own active-low reset pin, sampled by a two-flop
synchronizer in its domain for assertion and release. The Irkut-SPM interface
document, section Clocks and resets, gives the full behaviour.

==============  ========  ============================================  ===========================================
Reset           Domain    Minimum length                                Alone, it
==============  ========  ============================================  ===========================================
``rst_core_n``  clk_core  4 ``clk_core`` cycles with the clock running  clears the command list, result queue,
                                                                        search and the core's copy of the
                                                                        configuration, drops pixel beats, and
                                                                        holds ``cmd_ready`` and ``res_valid`` low
                                                                        from the second edge after the pin falls.
                                                                        SRAM contents and templates are kept.
``presetn``     pclk      4 ``pclk`` cycles with the clock running      clears the APB registers and template
                                                                        staging. The core runs on with its old
                                                                        configuration until the pclk side has
                                                                        sent the reset values.
==============  ========  ============================================  ===========================================

The interface document asks for no order between the two pins, at power-up
or later, because the core half of the register crossing watches ``presetn``
through a synchronizer of its own and serves no request while that pin is
low. The release database has this change (RTL of commit 446d733). While the
core is in reset, or its configuration has not yet been sent again, an APB
access that needs the core ends with ``apb_pslverr``.

Scan
----

The block has nine scan chains. To shift, run both clocks at 10 ns and hold
``scan_en`` and ``scan_mode`` at 1. In functional operation hold both at 0.
Each chain starts with its falling-edge flops, and ``scan_out`` shows the
inverse of the last flop's state.

=================================  ==========  =====  ==================
Ports                              Clock       Flops  Falling-edge flops
=================================  ==========  =====  ==================
``scan_in[0]``, ``scan_out[0]``    clk_core    1575   298
``scan_in[1]``, ``scan_out[1]``    clk_core    1576   91
``scan_in[2]``, ``scan_out[2]``    clk_core    1576   37
``scan_in[3]``, ``scan_out[3]``    clk_core    1576   266
``scan_in[4]``, ``scan_out[4]``    clk_core    1575   144
``scan_in[5]``, ``scan_out[5]``    clk_core    1576   158
``scan_in[6]``, ``scan_out[6]``    clk_core    1576   241
``scan_in[7]``, ``scan_out[7]``    clk_core    1575   336
``scan_in[8]``, ``scan_out[8]``    pclk        361    0
=================================  ==========  =====  ==================

Source: C. The two reset synchronizers stay off the chains.

IR drop
-------

The sign-off run measured a static drop of 0.743% (5.20 mV) on VDD and 0.619%
(4.33 mV) on VSS, with ideal supplies on the 17 M9 pins of each net (S). The
chip's budget is 3% per rail, and the drops of the levels add, so the block
uses 25% of the budget on VDD and 21% on VSS. Your grid may then drop up to
2.26% on VDD and 2.38% on VSS between the bumps and the block's M9 pins. The
figures rest on the SRAMs' stated power (2, 3 and 1 mW a macro), so they are
estimates.

Typical-only SRAM views
-----------------------

The SRAMs' Liberty has one typical view, which every corner uses. The SDC
derates it by 10%. These figures rest on it and are estimates: every timing
path through an SRAM, the block's power of 118.5 mW at TT (97.5 mW of it the
SRAMs' stated power), and the IR drop above. The port arcs and the insertion
delay of the timing views do not pass through an SRAM.

What was run
------------

``flow/views.tcl`` wrote the views from the database of the last full run, and
``scripts/views_readback.tcl`` read them back at SS, TT and FF. It compares
setup, hold and clock-to-output at a sample of each interface's ports and the
insertion delay with flat timing, and every pin and obstruction of the
abstract with the DEF. These are readings of the views, not a second
sign-off. The probe routed one net across the abstract. No top-level design,
DRC or LVS with the abstract, GDS merge of the SRAM layouts, or timing of the
shift mode through the views was run. The run record *Hand-off views read
back* gives the read-back in full.
