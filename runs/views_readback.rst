Hand-off views read back
========================

The hand-off views of ``spm`` were written by ``flow/views.tcl`` from the
routed database of the last full run (flow files of commit b43a0b2, RTL of
commit 19c12d1, ECO database ``build/spm/eco.odb``) and read back once by
``scripts/views_readback.tcl``. The read-back compares the abstract with the
DEF pin by pin and layer by layer, and the Liberty views with flat timing of
the routed database at SS, TT and FF with the views' own SPEF. These are
readings of the views, not a second sign-off.

Abstract
--------

The earlier script wrote the abstract with ``write_abstract_lef
-bloat_occupied_layers``. That option covers every layer from M1 to M9 with
one rectangle of the die's size, so the reserved M6 and M7 tracks were closed
to the SoC and the M9 supply pins lay under an obstruction of their own layer.
The new ``flow/abstract.tcl`` keeps the tool's pins and its M1 to M5
obstructions, and writes M6 to M9 again from the database. M6 and M7 are
obstructed everywhere except a band of 0.096 um around each reserved track,
as ``spm_rules_reserved_dbu`` and ``spm_rules_reserved_clearance`` give them.
M8 carries the supply straps as obstructions, and M9 only the supply pins.

A strip between two bands is 0.16 um wide, and the technology LEF asks for
0.072 um of space next to metal wider than 0.033 um, against the 0.032 um left
between a wire on the reserved track and the strip. The strips therefore carry
``DESIGNRULEWIDTH 0.032``. A probe (``scripts/views_route_probe.tcl``) places
the abstract in a top of one net and routes it from the west edge to the east
edge on M6. With the rule the net crossed the block on reserved M6 and M7
tracks with no router marker in 35 s. Without it the detailed router did not
finish within the 20-minute time-out, in two attempts. On the tool's bloated
abstract the probe also failed, by a 5-minute time-out.

::

    readback: pins: 338 in the DEF, 338 in the abstract, 338 equal, 0 missing, 0 extra, 0 on another layer, 0 on another edge, 0 moved
    readback: edge west: order equals flow/west_pins.txt, north to south
    readback: obstruction M6: 1036 boxes, 1036 reserved tracks, 1036 open over 0.096 um, 0 other openings, 0 boxes short of the block, 1036 with design-rule width 0.032 um
    readback: obstruction M7: 696 boxes, 696 reserved tracks, 696 open over 0.096 um, 0 other openings, 0 boxes short of the block, 696 with design-rule width 0.032 um
    readback: obstruction M8: 102 straps in the DEF, 0 not covered
    probe: 0 router markers, 133 shapes on reserved tracks over the block (181.280 um on M6 of a 178.200 um block), 0 elsewhere over it

The global router of the probe reported congestion on M6 over the block
(total overflow 331), although two or three reserved tracks pass through each
of its 0.72 um routing cells. Bands widened by 2 nm gave the same overflow,
and the cause inside the router was not traced. The probe therefore runs
``global_route -allow_congestion``, and a top-level flow in OpenROAD will need
the same to plan a route over the block.

The read-back was seen to fail on a copy of the abstract in which
``scripts/views_fault.tcl`` moved ``pix_valid`` one M4 track south::

    readback: FAIL pin pix_valid is at (0.000 260.112 0.200 260.136) in the abstract and at (0.000 260.160 0.200 260.184) in the DEF
    readback: pins: 338 in the DEF, 338 in the abstract, 337 equal, 0 missing, 0 extra, 0 on another layer, 0 on another edge, 1 moved

Liberty
-------

The earlier script read ``constraints/spm_func.sdc`` as it stands, with
``set_driving_cell -lib_cell BUFx4_ASAP7_75t_R`` on every input, and then set
an input transition of 0. The driving cell stays in force under a later
``set_input_transition``, so ``write_timing_model`` counted the buffer into
the clock path and into every input arc. The new script writes
``spm_func_model.sdc`` into the views folder, a copy of the functional SDC
without that line, and writes each corner in a session of its own with only
that corner's Liberty loaded.

``write_timing_model`` leaves out the clock uncertainty and the timing
derates, and the read-back times the flat database without them too. The
wrapper that reads a view clocks it with propagated clocks, since OpenSTA
takes the view's insertion delay off every arc when the clock is ideal. Setup
and hold at the inputs and the insertion delay then agree with flat timing to
0.005 ps at every corner. A view keeps one clock-to-output arc for each output,
from the late path. It is 6 to 14 ps above the flat late arrival, and 12 to
85 ps above the flat early arrival, so a hold check at the top against the
block's outputs is optimistic by up to that much.

The table gives the SS difference, view minus flat, for the old and the new
view. Ports are a sample of each interface.

=====================  ===========  ==========  ==========  ==========
Port                   Figure       Flat (ps)   Old view    New view
=====================  ===========  ==========  ==========  ==========
``clk_core``           insertion    283.3       +39.6       +0.0
                       min
``clk_core``           insertion    368.6       +38.9       -0.0
                       max
``pclk``               insertion    150.9       +25.7       +0.0
                       min
``pix_valid``          setup        -144.8      -34.0       -0.0
``pix_valid``          hold         183.6       +36.5       -0.0
``cmd_data[0]``        setup        -148.3      -26.8       -0.0
``cmd_data[0]``        hold         197.6       +29.0       -0.0
``res_ready``          setup        -2.3        -33.2       -0.0
``res_ready``          hold         224.3       +35.9       -0.0
``apb_pwdata[31]``     setup        50.9        -16.0       -0.0
``apb_pwdata[31]``     hold         80.2        +19.3       +0.0
``cmd_ready``          output max   579.6       +55.6       +13.7
``cmd_ready``          output min   507.4       +126.6      +84.8
``res_data[0]``        output max   450.4       +52.5       +13.6
``res_data[0]``        output min   423.4       +75.0       +36.1
``apb_prdata[0]``      output max   366.3       +38.4       +10.2
``apb_prdata[0]``      output min   345.0       +55.6       +27.4
=====================  ===========  ==========  ==========  ==========

The largest differences of the new views at each corner:

==================  ==========  ==========  ==========
Figure              SS (ps)     TT (ps)     FF (ps)
==================  ==========  ==========  ==========
Setup, hold         0.0         0.0         0.0
Insertion delay     0.0         0.0         0.0
Output max          +14.0       +9.1        +6.6
Output min          +84.8       +56.8       +41.8
==================  ==========  ==========  ==========

The read-back fails where setup, hold or insertion delay differ by more than
1 ps, or where a view's late output is more than 1 ps below flat timing. The
early output is printed and not judged. The old view would fail on 30 of its
46 figures at SS. Its "before" figures come from the earlier script run at SS
alone in a scratch folder.

Parasitics
----------

The kit's extraction rules hold one model (``DensityModel 0``), so the script
extracts once and writes ``spm_SS.spef``, ``spm_TT.spef`` and ``spm_FF.spef``
as copies. It stops if the rules ever hold more than one model. The
technology LEF gives the cuts no resistance. The routed database already
carries the kit's values from the flow's ``setRC.tcl`` (17.2 ohm a cut on V1
to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8), and the script sets
them again from that file, so that the extraction does not depend on the
database for them. Apart from its header, the SPEF is the same as the one that
the sign-off run extracted for SS and as the flow's own.

Port slack
----------

With the shipped functional SDC, driving cell included, the read-back gives
the worst slack of each interface. The result outputs match the sign-off run
(205.3 ps of setup at SS and 39.5 ps of hold at FF, against 205.28 and
39.47).

What was not run
----------------

No top-level design was built beyond the probe, and no DRC or LVS was run on
the abstract in a top. The GDS was copied, not merged, and its SRAM cells are
empty. The read-back covers the functional mode only, and compares a sample of
ports, not all of them. The figures above come from the database of the first
full run. The read-back of the release database follows.

Release database
----------------

``make views-readback`` ran once more on the release run's database (commit
2b4a79e, ``build/spm/eco.odb``). The abstract matched the DEF pin for pin, the
timing views matched flat timing at the inputs and in insertion delay, and the
moved pin of the faulty abstract was found::

    readback: outline: die 177.228 x 265.950 um, area 47133.8 um2, height/width 1.5006, origin (0.000 0.000)
    readback: pins: 338 in the DEF, 338 in the abstract, 338 equal, 0 missing, 0 extra, 0 on another layer, 0 on another edge, 0 moved
    readback: edge west: order equals flow/west_pins.txt, north to south
    readback: obstruction M6: 1039 boxes, 1039 reserved tracks, 1039 open over 0.096 um, 0 other openings, 0 boxes short of the block, 1039 with design-rule width 0.032 um
    readback: obstruction M7: 693 boxes, 693 reserved tracks, 693 open over 0.096 um, 0 other openings, 0 boxes short of the block, 693 with design-rule width 0.032 um
    readback: timing: largest difference in setup -0.0 ps
    readback: timing: largest difference in hold +0.0 ps
    readback: timing: largest difference in output_max +14.0 ps
    readback: timing: largest difference in output_min +124.2 ps
    readback: timing: largest difference in latency -0.0 ps
    views read-back: moved pin found as it should
    probe: 0 router markers, 133 shapes on reserved tracks over the block (180.308 um on M6 of a 177.228 um block), 0 elsewhere over it

==================  ==========  ==========  ==========
Figure              SS (ps)     TT (ps)     FF (ps)
==================  ==========  ==========  ==========
Setup, hold         0.0         0.0         0.0
Insertion delay     0.0         0.0         0.0
Output max          +14.0       +9.2        +6.5
Output min          +124.2      +90.8       +70.6
==================  ==========  ==========  ==========

The south pins now run in index order (``apb_paddr[0]`` to ``apb_paddr[11]``
from west to east). The largest early-output difference is at ``res_valid``,
whose earliest path is shorter on this database than the late one by more
than before.

Plain constraints, supply pins and early outputs
------------------------------------------------

``make views views-readback`` ran again on the release run's database with
``BUILD`` pointing at that build, whose flow stamps were current, so no flow
stage ran. Four faults of the views were taken up.

The shipped SDC files were copies of ``constraints/``, which source the
sign-off's Tcl for ``at_mean_arrival`` and read only on this machine. The
procedure picks, at each corner, the register whose clock arrival is nearest
the mean of its clock, and adds it to each port delay as ``-reference_pin``.
In one-corner sessions it picked three different ``clk_core`` registers at SS,
TT and FF, and another in shift mode, so one plain file cannot stand for all
corners. ``flow/views.tcl`` now reads the repository's SDC of each mode on the
routed database with the tree built, in a session per corner, and writes it
again with ``write_sdc``. The model SDC is that file without
``set_driving_cell``. The first timing views written from it had output arcs
15 ps lower at SS (``res_valid`` 507.5 against 522.1 ps at the smallest load)
because no timing update ran before ``write_timing_model``, as
``at_mean_arrival`` used to force. With ``report_worst_slack`` before it the
Liberty views equal the release's apart from their supply pins. The port slack
with the new files equals that with the sourcing ones at every interface and
corner::

    readback: sdc spm_func_SS.sdc: 1023 commands, 0 findings
    readback: sdc spm_func_model_FF.sdc: 796 commands, 0 findings
    readback: command input    hold       32.9     12.2      0.0
    readback: result output    setup     157.3    238.3    284.9

``write_timing_model`` lists ``VDD`` and ``VSS`` as input pins. The script now
turns them into ``pg_pin`` groups and adds a ``voltage_map`` with the nominal
voltage that the kit's Liberty files of the corner agree on. OpenSTA reads
every view back in the read-back's model sessions::

    views: VDD is a primary_power pin at 0.63 V in spm_SS.lib
    readback: liberty spm_FF.lib: VDD primary_power 0.77 V, VSS primary_ground 0.0 V, kit nom_voltage 0.77 V

``write_timing_model`` has the options ``-scene``, ``-library_name`` and
``-cell_name`` only, and writes one clock-to-output arc from the latest path.
A session per corner now times every output of each interface flat and writes
the earliest arrival to ``spm_output_early.txt``. The read-back fails if a
sampled port arrives earlier than its interface's figure::

    readback: earliest outputs: SS result 364.6 ps at res_data[19], sampled ports from 387.0 ps

The faulty copy of the views holds a moved pin, ``constraints/spm_func.sdc``
as ``spm_func_SS.sdc`` and ``VDD`` as an input pin of ``spm_SS.lib``. The
read-back failed on it with 45 findings, among them::

    readback: FAIL sdc spm_func_SS.sdc line 52: source
    readback: FAIL sdc spm_func_SS.sdc line 53: call at_mean_arrival
    readback: FAIL liberty spm_SS.lib: VDD is an input pin

The global router's missing capacity on the reserved tracks was traced with
variants of the probe that run the global route alone::

    [INFO GRT-0096] Final congestion report:
    M6              194675           273            0.14%             1 /  0 / 247
    [ERROR GRT-0116] Global routing finished with congestion.
    comment: capacity:0 usage:1 overflow:1

================================================  ==================
M6 and M7 obstructions of the abstract            M6 overflow
================================================  ==================
as shipped, 0.160 um strips, DESIGNRULEWIDTH      247
the same without DESIGNRULEWIDTH                  247
0.032 um strips on the middle track only          247
M6 strips only                                    246
M7 strips only                                    247
none on M6 and M7                                 0
================================================  ==================

On a 20 um test macro the capacity of a 0.72 um routing cell on M6 (11 or 12
tracks when free) fell to 0 to 3 tracks with 0.032 um strips every 0.256 um,
and to 0 with 0.160 um strips. The same strips in a macro of class CORE left
5 to 7 and 1 to 3 tracks. The global router therefore widens a block's
obstructions by 0.072 um, the widest spacing of M6 and M7, ignores
``DESIGNRULEWIDTH``, and rounds each piece up to whole tracks. A strip wider
than 0.048 um then takes all four tracks of its period, and even 0.032 um
strips left some cells without capacity, while the block's own wires on the
tracks beside each reserved track need 0.160 um of cover. On
the test macro a single M7 strip also removed all M6 capacity in its column
when M5 was obstructed below it or M6 was the lowest routing layer, and an M5
and an M7 strip apart did not. The router fills a layer between two obstructed
layers with their overlap, and the top and bottom routing layers with their
neighbour's obstructions. No safe abstract fixes this, so the probe keeps
``-allow_congestion``. It now writes the congestion report and prints::

    probe: the global route left 246 routing cells with no capacity on the net's path
    probe: 0 router markers, 133 shapes on reserved tracks over the block (180.308 um on M6 of a 177.228 um block), 0 elsewhere over it

=======================================  =====================  =====================
Item                                     Before                 After
=======================================  =====================  =====================
SDC lines that source a file or call     3 files, 3 sources     0 in 9 files
a procedure                              and 6 calls
Supply pins as input pins (SS/TT/FF)     2 each                 0, ``pg_pin`` at
                                                                0.63/0.70/0.77 V
Earliest output given to the top         view's late arc, up    491.1, 364.6 and
(SS, command, result, APB)               to +124.2 ps           238.9 ps
Port slack with shipped SDC              reference              same to 0.1 ps
Global route over the abstract           overflow 247           overflow 247, cause
                                                                recorded, option kept
=======================================  =====================  =====================

Not run: a second SDC reader on the new files, a top-level flow with the
abstract beyond the probe, and the shift mode through the timing views.

Release 1.1 database
--------------------

``make views`` and ``make views-readback`` ran on the release 1.1 run's
database (commit aef933c, ``build/spm/eco.odb``), with the scripts above. The
abstract matched the DEF pin for pin and carries the new grid's M8 straps, the
SDC files held no sourced file or procedure, the timing views gave the
supplies as supply pins, and the faulty copy failed as it should::

    readback: pins: 338 in the DEF, 338 in the abstract, 338 equal, 0 missing, 0 extra, 0 on another layer, 0 on another edge, 0 moved
    readback: obstruction M8: 171 straps in the DEF, 0 not covered
    readback: supply VDD M8: 85 horizontal straps, 0.256 um wide, pitch 3.072 um, first edge at y 3.856 um, last at y 261.904 um, from 4.948 to 174.480 um
    readback: sdc spm_func_SS.sdc: 1023 commands, 0 findings
    readback: timing: largest difference in output_max +14.0 ps
    readback: timing: largest difference in output_min +114.3 ps
    readback: timing: largest difference in latency +0.0 ps
    readback: earliest outputs: SS command 468.8 ps at cmd_ready, sampled ports from 468.8 ps
    views read-back: moved pin, sourced SDC file and supply input pin found as they should
    probe: the global route left 246 routing cells with no capacity on the net's path, see build/spm/views_readback/probe/congestion.rpt
    probe: 0 router markers, 133 shapes on reserved tracks over the block (180.308 um on M6 of a 177.228 um block), 0 elsewhere over it

The earliest output of each interface, which ``spm_output_early.txt`` gives
and the integration notes repeat, is 468.8, 351.3 and 238.6 ps at SS for the
command, result and APB outputs. The late clock-to-output arc of the views
overstates it by up to 114.3 ps at SS, 82.4 ps at TT and 63.4 ps at FF.
