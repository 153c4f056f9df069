Router markers between abutted banks
====================================

The detailed router of the first routed run (the flow files just before
commit 1f2c4ee) went from 17,996 violations after its first iteration to 13
after its fifth, and then stayed at 13. Twelve of the thirteen were the same
fault at twelve places::

    violation type: Metal Spacing
        srcs: inst:line_banks.gen_bank\[11\].sram.macro net:line_banks.gen_bank\[10\].sram.read_data\[0\]
        bbox = (129.8800, 136.3200) - (129.9040, 136.3680) on Layer M4

The line banks stand in columns of four at a pitch of 42 um, which is the
macro's height, so each bank abuts the next. In the macro's LEF the pin
``rd_out[0]`` lies 48 nm from the bottom edge (``RECT 0.000 0.048 0.024
0.072``), and the macro's M4 obstruction covers the whole outline. Where a
bank's mirrored neighbour abuts that edge, the router's access to
``rd_out[0]`` comes closer to the neighbour's obstruction than the M4 spacing
allows, and no later iteration can move it. The thirteenth marker, between a
scan enable net and VSS on M3, is an ordinary one.

Each further iteration took several minutes on the stubborn tiles, and the
router's default is 64 iterations. The run of commit aba6409 was stopped in
its fourth iteration, and the flow now ends detailed routing after six
(``DETAILED_ROUTE_END_ITERATION`` in ``flow/config.mk``), which leaves these
markers in the routed database. They stand in ``signoff/pending`` under the
routing check.

The fix belongs in the floorplan: a gap of at least one M4 pitch between
abutting banks, so that no pin lies within spacing of another macro's
obstruction. It changes the macro placement, so it needs a run from the
floorplan on, and it is not in this pass.

===========================================  =====================  =====================  =====================
Detailed routing                             First routed run       Run at aba6409         Run at b43a0b2
===========================================  =====================  =====================  =====================
Violations after iterations 0 to 6           17,996, 2,835, 1,934,  17,351, 2,806, 1,847,  17,351, 2,806, 1,847,
                                             101, 13, 13, then      then stopped           84, 52, 52, 12
                                             stopped
Markers between abutted banks at the end     12                     not reached            12 (all that remain)
Iteration limit                              64 (default)           64                     6
Detailed routing time                        over 2 hours, stopped  stopped                78 minutes at 12 threads
===========================================  =====================  =====================  =====================

In the run at b43a0b2 the stubborn-tile iteration cleared 39 M6 spacing
markers and one on M3, and left exactly the twelve M4 markers between abutted
banks.
