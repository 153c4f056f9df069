Irkut-SPM integration notes
===========================

``spm`` is the symbology position monitor of one display head, a flat ASAP7
block of about 51,700 cells and 20 SRAM macros that runs ``clk_core`` at
1.0 GHz and APB on ``pclk`` at 100 MHz. You place it as a hard macro. These
notes give you what you need for that: the views, the outline, the pins, the
supply and the reserved tracks, the clocks and port budgets, the resets, the
scan chains and the IR drop. The block is not signed off. The sign-off
command passes the delivered database, but one of the project's own checks,
the clock trunk rule, is open on it, and the README lists it. Its release
bars were not run.

The delivered database is the layout of the mended sequencer that
``make signoff`` built at commit 8363618 from an empty build folder
(``build/spm/eco.odb``). The flow of later commits holds the clock trunks in
the ECO and the last route, and its layout has not been built, so
``make signoff`` at such a commit builds a different database. Every figure
below comes from the run at commit 8363618 or from the
views that ``make views`` wrote from its database. A mark after each table or
paragraph names its source:

====  ===========================================================================
Mark  Source
====  ===========================================================================
R     the read-back of that run's views, ``scripts/views_readback.tcl``
V     ``make views`` and ``make views-readback`` on that database (run record
      *Hand-off views read back*)
S     the sign-off run of that database (``signoff run``, both modes)
K     the project's skew check on that database
C     the scan chain list of that run, written by ``flow/scan_chains.tcl``
P     the project's scripts and constraints named in the text
====  ===========================================================================

Views
-----

``make views`` writes the views into one folder (``VIEWS``, by default
``build/spm/views``) from the routed database, and ``make views-readback``
reads them back against it. The folder holds a ``README.txt`` with the same
list.

=====================================================  ===========================================
File                                                   Content
=====================================================  ===========================================
``spm.gds``                                            layout, with the SRAM macros as empty cells
``spm.lef``                                            abstract with pins and obstructions
``spm.v``                                              netlist of the routed database
``spm_SS.lib``, ``spm_TT.lib``, ``spm_FF.lib``         timing views, one corner each
``spm_SS.spef``, ``spm_TT.spef``, ``spm_FF.spef``      parasitics, one extraction in three copies
``spm_func_SS.sdc``, ``_TT``, ``_FF``                  functional constraints at each corner
``spm_shift_SS.sdc``, ``_TT``, ``_FF``                 scan shift constraints at each corner
``spm_func_model_SS.sdc``, ``_TT``, ``_FF``            the functional constraints without
                                                       ``set_driving_cell``, from which the
                                                       timing view of the corner was written
``spm_output_early.txt``                               the earliest clock-to-output arrival of
                                                       each output interface at each corner
=====================================================  ===========================================

The SRAM macros are empty stubs in the kit's GDS, so you must merge their
layouts before tape-out. The kit's extraction rules have one model, so the
three SPEF files are the same extraction.

The SDC files are plain SDC, with SDC commands and object queries only and no
sourced file or procedure. ``write_sdc`` wrote
them on the routed database with the clock tree built, after the repository's
constraints had been read there. Each port budget counts from the mean clock
arrival of the block's registers, so each port delay names, by
``-reference_pin``, the register whose clock arrival is nearest that mean at
the corner. That register differs between corners and modes, which is why
each corner has its own file. Read the file of the corner that you time, with
propagated clocks. With these files the read-back gives the same port slack at
every interface and corner as the repository's constraints (V).

The timing views hold neither the block's clock uncertainty nor its 5%
derate. Apply your own at the top. Read the views with propagated clocks.
With an ideal clock OpenSTA takes the view's insertion delay off every arc.
``VDD`` and ``VSS`` are supply pins (``pg_pin``, ``primary_power`` and
``primary_ground``), and each view maps them to the nominal voltage of the
kit's Liberty at its corner: 0.63 V at SS, 0.70 V at TT and 0.77 V at FF, with
``VSS`` at 0 V (V).

``write_timing_model`` writes one clock-to-output arc for each output, from
its latest path, and has no option for early arcs. The view therefore
overstates the earliest output by up to 107 ps at SS, 71 ps at TT and 49 ps
at FF (R). Use the earliest arrivals below for hold at the block's outputs,
or time the block flat with ``spm.v`` and the SPEF. Each figure is the
earliest arrival over every port of the interface, from the clock edge at
the block's clock pin, with 5 fF on each output and without uncertainty or
derate, as the views count their arcs. The ``views`` target writes the same
table to ``spm_output_early.txt``.

=========================================  ========  =======  =======  =======  ===================
Output interface                           Clock     SS (ps)  TT (ps)  FF (ps)  Earliest port
=========================================  ========  =======  =======  =======  ===================
Command, ``cmd_ready``                     clk_core  511.0    379.2    304.6    ``cmd_ready``
Result, ``res_data`` and ``res_valid``     clk_core  399.5    302.1    245.2    ``res_data[12]``
APB, every ``apb_*`` output                pclk      241.8    177.7    140.3    ``apb_prdata[17]``
=========================================  ========  =======  =======  =======  ===================

Source: V. ``res_data[54]`` and
``res_data[63]`` are driven by tie cells and have no timing path.

Outline
-------

The origin of the abstract is the lower left corner of the die.

=====================  ==========================================================
Item                   Value
=====================  ==========================================================
Die                    177.498 x 266.220 um, 47,253.5 um2
Height to width        1.4998
Core                   (2.160, 2.160) to (175.338, 264.060) um
=====================  ==========================================================

Source: R. The specification's outline is a height to width between 1.4925
and 1.5075 and an area between 46,300 and 48,200 um2.

Pins
----

Signal pins sit on two edges. West pins are on M4, 0.200 um deep and 0.024 um
wide, at centre pitches of 1.104 to 1.152 um. South pins are on M5, 0.024 um
wide and 0.200 um deep, on the free M5 tracks between the straps and the
macros at the south edge, at centre pitches of 1.056 to 21.792 um. The abstract
gives every position, and the read-back of the delivered views found all 338
pins of the abstract on the same layer, edge and position as in the DEF.

The west edge follows the display pipeline's interface list in
``flow/west_pins.txt``, north to south. Buses run from bit 0 down.

=======================  ====  ===========================
West, north to south     Pins  Centres, y (um)
=======================  ====  ===========================
``pix_frame_start``      1     263.484
``pix_line_start``       1     262.332
``pix_valid``            1     261.228
``pix_data[0:95]``       96    260.124 to 153.324
``clk_core``             1     152.220
``rst_core_n``           1     151.068
``cmd_valid``            1     149.964
``cmd_ready``            1     148.812
``cmd_data[0:63]``       64    147.708 to 76.908
``res_valid``            1     75.756
``res_ready``            1     74.652
``res_data[0:63]``       64    73.500 to 2.700
=======================  ====  ===========================

``flow/pins.tcl`` places the south pins in the order of the port names, with
bus bits in index order from west to east.

=======================  ====  ===========================
South, west to east      Pins  Centres, x (um)
=======================  ====  ===========================
``apb_paddr``            12    2.892 to 15.852
``apb_penable``          1     16.908
``apb_prdata``           32    18.204 to 67.020
``apb_pready``           1     68.076
``apb_psel``             1     69.372
``apb_pslverr``          1     70.476
``apb_pwdata``           32    71.724 to 108.204
``apb_pwrite``           1     109.308
``pclk``                 1     110.556
``presetn``              1     132.348
``scan_en``              1     133.644
``scan_in``              9     134.748 to 144.204
``scan_mode``            1     145.308
``scan_out``             9     146.604 to 155.868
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
                                                         264.069
VSS      M9     vertical    17      1.600   10.240       left edges x 3.920 to
                                                         167.760, y 2.151 to
                                                         264.069
VDD      M8     horizontal  85      0.256   3.072        lower edges y 3.856
                                                         to 261.904
VSS      M8     horizontal  86      0.256   3.072        lower edges y 2.320
                                                         to 263.440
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
M6      horizontal  0.064    y 0.016       0.256    1040       0.048 each side
M7      vertical    0.064    x 0.016       0.256    694        0.048 each side
======  ==========  =======  ============  =======  =========  ==============

Sizes in um. The reserved tracks are indices 0, 4, 8 and so on of each layer.
Source: R, derived by ``flow/rules.tcl`` from the database's track grid and
the technology LEF.

Place the block so that its M6 and M7 tracks fall on yours. Its first track
on each layer lies 0.016 um from its origin, so with your tracks at the same
offset its origin must lie on a multiple of the 0.064 um pitch in x and y. The
obstruction strips between the bands carry ``DESIGNRULEWIDTH 0.032``, so the
detailed router keeps only the minimum spacing of 0.032 um from them. It
routed a net across the block on the reserved tracks with no marker
(``scripts/views_route_probe.tcl``).

OpenROAD's global router sees no capacity on the reserved tracks over the
block, so you must run it with ``global_route -allow_congestion`` or give it
guides. It widens every obstruction of a block by the layer's widest spacing,
0.072 um on M6 and M7, without regard to ``DESIGNRULEWIDTH``, and rounds each
blocked piece of a routing cell up to whole tracks. A 0.160 um strip then
counts as 0.304 um, more than the 0.256 um period of the reserved tracks. It
also gives M6 the M7 obstructions, because M6 lies between two obstructed
layers, and gives M7 the M6 obstructions when M7 is your top routing layer. The probe left 246 routing cells on the net's
path without capacity. No abstract that still covers the block's wires beside
the reserved tracks gives it capacity there (V).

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
clk_core    SS      267.1 to 370.4     360.2           62.0
clk_core    TT      207.8 to 287.6     268.8           54.3
clk_core    FF      175.0 to 240.5     218.8           49.2
pclk        SS      131.7 to 174.9     175.6           33.8
pclk        TT      100.0 to 137.3     130.8           30.8
pclk        FF      82.3 to 117.3      106.5           30.0
==========  ======  =================  ==============  ===========

Source: insertion R, mean arrival S, skew K. The skew is within the
specification's 80 ps at every corner. The view's insertion counts
rising-edge sinks, and the skew check counts every flop and SRAM clock pin,
the falling-edge ones half a period back.

Every SRAM input is launched by a falling-edge register beside its macro, so
two groups of ``clk_core`` paths have half a period. The paths from
rising-edge registers into the SRAM input registers have the high phase, and
the paths from those registers into the SRAM inputs have the low phase.
Sign-off times them with a duty cycle of 50% at the ``clk_core`` pin (a
``create_clock`` without a waveform), and the propagated clock carries the
tree's own difference between rising and falling delays. ``pclk`` has no
falling-edge registers.

A high phase that is shorter than half the period by d takes d from the setup
slack of the paths into the SRAM input registers, and a low phase shorter by
d takes d from the setup slack of the paths into the SRAM inputs. The hold
checks of the same paths lose d only from the other phase, and they have
about half a period of margin (Irkut-SPM specification, *Timing budget*).
Let S_in be the worst setup slack of the paths into the SRAM input registers
and S_out that of the paths into the SRAM inputs, both in the functional mode
at SS. The block then takes a high phase at the pin from
500 ps - S_in to 500 ps + S_out, on top of the 30 ps of setup uncertainty,
which is a duty cycle from (500 - S_in) / 10 to (500 + S_out) / 10 percent.

``scripts/half_cycle_slack.tcl`` reports both on the delivered database,
with the sign-off command's SS parasitics of that database:

=======  ========  ==========================================================================
Figure   Slack     Worst path
=======  ========  ==========================================================================
S_in     36.0 ps   ``capture.capture_write_bank[3]`` to ``line_banks.gen_bank[1].sram.address_fall[7]``
S_out    96.5 ps   ``line_banks.gen_bank[0].sram.address_fall[1]`` to the macro's ``addr_in[1]``
=======  ========  ==========================================================================

The block therefore takes a high phase of 464.0 ps to 596.5 ps at the
``clk_core`` pin, a duty cycle of 46.4% to 59.6%. Keep the distortion of the
clock that you deliver within 36 ps either way. The sign-off command's timing
of that database passes at every corner in both modes, but the database is
not signed off as a whole (see the README). In shift mode the worst setup
slack at SS is 692 ps of the 10 ns period, on a path that is not a half-cycle
path, so the shift clock's duty cycle may lie between 43% and 57% at least.

Port budgets
------------

The port budgets count from the mean clock arrival of the block's registers,
not from the clock pin. An input delay of 400 ps on the pixel tap therefore
means data at the pin 400 ps after the clock reaches the block's registers on
average, that is 760 ps after the edge at ``clk_core`` at SS. Every minimum
delay is 0, every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output
carries 5 fF. The Irkut-SPM constraints and layout rules document explains
each figure.

The slack is the worst of each interface with the shipped functional SDC,
setup at SS and hold at FF. The pixel tap keeps 13.5 ps and the command
inputs 14.3 ps of hold margin at FF, so give them a minimum input delay of
at least 0 ps.

===========================================  ======  ========  ==========  =========
Ports                                        Dir     Budget    Setup SS    Hold FF
                                                     (ps)      (ps)        (ps)
===========================================  ======  ========  ==========  =========
Pixel tap, ``pix_*``                         in      400       +295.9      +13.5
Command, ``cmd_data`` and ``cmd_valid``      in      500       +60.3       +14.3
Command, ``cmd_ready``                       out     500       +227.7      +92.4
Result, ``res_ready``                        in      550       +49.6       +18.2
Result, ``res_data`` and ``res_valid``       out     550       +180.6      +34.9
APB, every ``apb_*`` input                   in      4,500     +4,763.5    +11.5
APB, every ``apb_*`` output                  out     4,500     +5,275.6    +35.7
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
low. The delivered database has this change. While the
core is in reset, or has not yet received its configuration since that reset,
an APB access that needs the core ends with ``apb_pslverr``.

Scan
----

The block has nine scan chains. To shift, run both clocks at 10 ns and hold
``scan_en`` and ``scan_mode`` at 1. In functional operation hold both at 0.
Each chain starts with its falling-edge flops, and ``scan_out`` shows the
inverse of the last flop's state.

=================================  ==========  =====  ==================
Ports                              Clock       Flops  Falling-edge flops
=================================  ==========  =====  ==================
``scan_in[0]``, ``scan_out[0]``    clk_core    1589   304
``scan_in[1]``, ``scan_out[1]``    clk_core    1589   115
``scan_in[2]``, ``scan_out[2]``    clk_core    1589   37
``scan_in[3]``, ``scan_out[3]``    clk_core    1589   240
``scan_in[4]``, ``scan_out[4]``    clk_core    1589   161
``scan_in[5]``, ``scan_out[5]``    clk_core    1589   153
``scan_in[6]``, ``scan_out[6]``    clk_core    1589   231
``scan_in[7]``, ``scan_out[7]``    clk_core    1588   330
``scan_in[8]``, ``scan_out[8]``    pclk        361    0
=================================  ==========  =====  ==================

Source: C. The two reset synchronizers stay off the chains.

IR drop
-------

The sign-off run measured a static drop of 1.79% (12.50 mV) on VDD and 0.99%
(6.92 mV) on VSS, with ideal supplies on the 17 M9 pins of each net (S). The
chip's budget is 3% per rail, and the drops of the levels add, so the block
uses 60% of the budget on VDD and 33% on VSS. Your grid may then drop up to
1.21% on VDD and 2.01% on VSS between the bumps and the block's M9 pins. The
figures rest on the SRAMs' stated power (2, 3 and 1 mW a macro), so they are
estimates.

Typical-only SRAM views
-----------------------

The SRAMs' Liberty has one typical view, which every corner uses. The SDC
derates it by 10%. These figures rest on it and are estimates: every timing
path through an SRAM, the block's power of 116.7 mW at TT (97.5 mW of it the
SRAMs' stated power, S), and the IR drop above. The port arcs and the insertion
delay of the timing views do not pass through an SRAM.

What was run
------------

``flow/views.tcl`` wrote the views from the delivered database, and
``scripts/views_readback.tcl`` read them back at SS, TT and FF. It compares
setup, hold and clock-to-output at a sample of each interface's ports and the
insertion delay with flat timing, and every pin and obstruction of the
abstract with the DEF. It also checks that every SDC file holds only SDC
commands and object queries, with no sourced file, variable or path of the
machine that wrote it, and that every timing view gives the supplies as
``pg_pin`` groups at the kit's voltage. A faulty copy of the views, with a
pin moved, the repository's functional SDC and ``VDD`` as an input pin, must
fail these checks. These are readings of the views, not a second sign-off.
The probe routed one net across the abstract. No top-level design, DRC or LVS
with the abstract, GDS merge of the SRAM layouts, or timing of the shift mode
through the views was run, and no SDC reader other than OpenSTA read the
SDC files. The run record *Hand-off views read
back* gives the read-back in full.
