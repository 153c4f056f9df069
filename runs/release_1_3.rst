Release 1.3
===========

Release 1.3 gives each axis its own position limit, as a functional ECO on
release 1.2's routed database (review rows E1 to E5). This record stands on
the release build that is still running: its ECO has not reached its
sign-off run, so the release has no commit yet and no figure of the ECO's
layout below comes from a sign-off of this build.

The build folder started empty at commit 95ad253, and ``make signoff`` was
started again in the same folder at this commit:

========  ===================================================================
Commit    Why the run was started again
========  ===================================================================
94f3d91   the base's synthesis clears every stamp in its folder, and make had
          built the patched copy first, so the next make would have redone
          the whole ECO; the ECO's stamps now stand in the patch folder
========  ===================================================================

No stage came from another build folder. An earlier build of this release,
at commits 982e4f0 to b392364, was lost with its machine before its last
sign-off. What it found is listed under what failed on the way, and its
first sign-off of the ECO is the last section.

The base against release 1.2
----------------------------

``signoff run signoff/spm.toml -j 4`` on the base of this build ended
``SIGNOFF PASS spm: 29 passed``, with its record check within 2% of release
1.2's figures. The figures below are the report's against release 1.2's
record. No release 1.2 database stands on this machine, so the files were
not compared byte for byte. The earlier build found its database, DEF and
netlist byte for byte release 1.2's.

=====================================  ==============  ==============
Figure                                 Release 1.2     Base
=====================================  ==============  ==============
Setup, func SS                         +0.558 ps       +0.558 ps
Hold, FF                               +3.663 ps       +3.663 ps
Cells (synthesized)                    47,193          47,193
Placed cells                           50,371          50,371
Cell area                              8,852.6 um2     8,852.6 um2
Power at TT, workload                  115.85 mW       115.85 mW
Wire length                            419,244 um      419,244 um
Vias                                   554,898         554,898
=====================================  ==============  ==============

The base's ECO route stopped twice on ``DRT-1231`` at the same two scan
enable pins as release 1.2's (*Clock trunks routed first*) and ended the same
way.

The patch
---------

``eco/patch_compare.tcl`` proves the release and patched RTL register by
register and finds 19 registers whose next state changes (``apb_prdata``
bits 0, 1 and 8 to 15, ``register_crossing.held_data`` bits 47 to 54 and
``fit.measure_status[0]``); the 14,702 other points are equal. The patched
synthesis has 47,792 cells against 47,193, 48 of them new registers::

    patch compare: 14702 points equal, 29 differ
    patch plan: register inputs equal by the RTL comparison but not in structure: 2498
    patch plan: registers: 48 added, 0 removed, 19 inputs changed, 0 output ports changed
    patch plan: plan: 48 registers, 271 gates and 0 tie cells to add, 225 layout nets reused, 19 register inputs to reconnect

The first comparison read only the two synthesized netlists. ABC maps the
whole design again, so 2,498 register inputs have another structure with the
same function, and random words could not decide them: ``apb_prdata`` bits
8 to 15 differ only when the APB address selects ``THRESHOLD``, one word in
1,024, and 4,096 random words missed it. The RTL proof decides which
registers change, and the random words must agree with it.

The patch stage of this build gave, in its own log::

    [INFO FLW-1108] Threshold swaps applied: 8
    [INFO FLW-1152] Legalized 319 cells, every other cell in place.
    [INFO FLW-1129] Patch: 319 cells added (48 flops), 126 swept, 0.1 minutes
    [INFO FLW-1130] Start cells kept: 57753
    [INFO FLW-1139] Load buffers added: 18
    [INFO FLW-1132] Repair buffers added: 41
    [INFO FLW-1148] Patch route took 45.3 minutes

=====================================  ======
Patch item                             Cells
=====================================  ======
New flops                              48
New gates of the changed cones         271
Load buffers on release nets           18
Repair buffers (slew and hold)         41
Added in all                           378
Swept release gates                    126
Threshold swaps before the patch       8
=====================================  ======


Scan chains
-----------

Each new flop enters its chain right after its sibling bit, in the rising
part. The chain list of this build's patch stage has these lengths. The scan
shift simulation through every chain has not yet run on this build's
database. The earlier build's passed.

=====  ========  ===========  ===========
Chain  Clock     Release 1.2  Release 1.3
=====  ========  ===========  ===========
0      clk_core  1576         1576
1      clk_core  1576         1576
2      clk_core  1577         1603
3      clk_core  1576         1576
4      clk_core  1576         1590
5      clk_core  1576         1576
6      clk_core  1576         1576
7      clk_core  1576         1576
8      pclk      361          369
=====  ========  ===========  ===========

The earlier build's first sign-off of the ECO
---------------------------------------------

The earlier build's sign-off of the ECO at 2023ca1, before the load buffers,
ended with 28 checks passed and two failed: electrical (13 pins at 365 ps of
slew on one release net, since mended) and record (no rows yet for the ECO's
configuration). Its figures were these.

=====================================  ==============  ==============
Figure                                 Release 1.2     ECO at 2023ca1
=====================================  ==============  ==============
Setup, func SS                         +0.56 ps        +40.29 ps
Hold, FF / TT / SS                     +3.7 / +9.5 /   +3.7 / +9.5 /
                                       +18.4 ps        +18.4 ps
Clock slew, TT                         40.2 ps         50.6 ps
Port skew, clk_core SS                 28.2 ps         28.2 ps
IR drop, VDD / VSS                     1.79% / 0.99%   1.79% / 0.99%
Power at TT, workload                  115.85 mW       115.87 mW
Placed cells                           50,371          50,587
Cells added / removed / moved          none            342 / 126 / 0
Nets rerouted                          none            853
Router markers, DRC beyond stock       0, 0            0, 0
=====================================  ==============  ==============

Its own checks passed except the rules report, which found the same 3 trunk
shapes as release 1.2's. The new sinks all lay on their siblings' leaf nets.

What failed on the way
----------------------

- The earlier build was started again at 5db278d for the ECO's stages, and
  twice more for faults. At 2023ca1 the patch session had crashed (signal 11) while it swept
  dead gates, since a net destroyed in one round was still named by a stale
  handle; the sweep now goes by net name. At b392364 its first sign-off had
  found 13 pins over the slew limit (365 ps against 320 ps at SS) on one
  release net to which the patch had given 8 new loads; the repair now
  buffers the patch's loads where a release cell gains four or more, and the
  ECO's timing check stops on slew and load misses.
- Two held routes of the patch, tried beside the base's trunk pass and the
  base's ECO route in the earlier build's folder, were ended by the kernel's
  memory limit. Each detailed route of this block needs about 25 GB, so no
  two can run side by side on 48 GB.
- Hold repair with every start cell dont_touch stopped with RSZ-3009, since
  it cannot buffer a pin of a dont_touch cell (a new flop's scan successor).
  Hold repair now runs with the start cells free, and the stage compares
  every start cell's master after it.
- The release's hierarchical names hold escaped brackets in the database
  (``search_control.x\[3\]``) and a register can change the suffix that
  yosys gives it (``held_data[47]$_SDFF_PP0_`` became ``$_DFF_P_``), so
  registers are matched by their name before the ``$``.

What was not run
----------------

On this build, the ECO's last route, its timing, the ECO's sign-off run, the
own checks on its database, ``signoff run --release``, ``make views`` and
``make views-readback`` have not run yet. The ECO's goals on the
``[frozen]`` figures and its rows in ``runs/signoff.csv`` wait for that
sign-off.
