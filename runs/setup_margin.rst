Setup margin on release 1.2's worst cone
========================================

Release 1.2 met setup at SS in the functional mode by +0.56 ps, on
``search_control.outstanding[26]`` to ``search_control.stream_template[1]``.
Release 1.3 adds most of its flops to ``search_control``, so this margin was
traced and won back on release 1.2's routed database before the patch. The
figures come from one OpenROAD session per corner and mode with sign-off's
extracted parasitics of release 1.2. On the unswapped database those
sessions give every endpoint's slack within 0.001 ps of sign-off's own.

Cause
-----

The path is one cone of about 900 ps of data delay. The flop feeds a few
small gates into ``_42323_`` (OR3x4), which reaches the 256
``stream_template`` registers through ``place2718`` (BUFx3) and ``place2717``
(BUFx6f, 96 loads). Of the 68 endpoints below +40 ps at SS, 67 lie in this
cone. About 126 ps of the path is wire, since the cone spans about 90 um, and
the launch clock arrives 50.8 ps after the capture clock.

::

     3    4.91   72.40   91.40  431.49 ^ search_control.outstanding[26]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     2    1.76   51.44   29.87  652.39 ^ _42309_/Y (OAI21x1_ASAP7_75t_R)
     3   15.13   76.33  100.04  832.53 v _42323_/Y (OR3x4_ASAP7_75t_R)
    96   57.21  101.49   58.92 1007.49 v place2717/Y (BUFx6f_ASAP7_75t_L)
                 22.28    1.96 1289.32 ^ search_control.stream_template[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.56   slack (MET)

Release 1.1 has the same placement, and the same path times there to
+97.6 ps with the clock arrivals and wire delays within a few picoseconds.
The difference is the threshold flavour of six cells of the cone
(``_42309_``, ``_42319_``, ``place2725``, ``_42323_``, ``place2718``,
``place2717``): SLVT in release 1.1's final database, RVT or LVT in release
1.2's. Release 1.2's ECO log shows the cone entering the ECO at +0.55 ps. The
ECO repairs setup to a margin of 0 ps, so it swapped one inverter on a
failing SRAM address and stopped. Release 1.1's ECO log is not kept. With
release 1.2's flavours put back on release 1.1's database the cone reads
-4.55 ps, so release 1.1's ECO found it failing and swapped it, which is an
inference from the databases.

Fix
---

``eco/margin.tcl`` swaps eight cells to the SLVT twin of the same master, with
the same function and footprint: the six cells above, and the two BUFx12f
repeaters ``wire6708`` and ``wire6707`` on the next path, the SRAM address
``gen_bank[6].address_fall[4]`` to ``addr_in[4]``. No flop and no clock-path
cell is swapped. The script checks every entry before the first edit and
stops on a missing instance, an unexpected master or a different footprint.

===========================================  ==================  ==================
Figure                                       Release 1.2         With the swaps
===========================================  ==================  ==================
Worst setup, func SS                         +0.56 ps            +40.38 ps
Worst setup, shift SS                        +702.82 ps          +702.82 ps
Worst setup, func TT / FF                    +124.85 / +183.34   +146.79 / +195.72
Worst hold, func and shift FF                +3.66 ps            +3.66 ps
Worst hold, func and shift TT                +9.55 ps            +9.55 ps
Worst hold, func and shift SS                +18.37 ps           +18.37 ps
Endpoints below +10 / +20 / +40 ps, SS       18 / 42 / 68        0 / 0 / 0
SLVT cells                                   3,024 (6.00%)       3,032 (6.02%)
===========================================  ==================  ==================

Every endpoint's hold was compared before and after at SS, TT and FF in both
modes. At FF three endpoints lose hold slack and all keep 57 ps or more. The
worst setup is now +40.38 ps on ``sad_sum.neighbour_sad[23]``, which the swaps
do not touch. The 16 endpoints between +40 and +50 ps lie in at least four
separate cones.

What was not checked here
-------------------------

Sign-off, DRC, LVS, equivalence and IR drop were not run on the swapped
release 1.2 database alone, since the swaps go into release 1.3's ECO, whose
sign-off run covers them. The SRAM address figure rests on the SRAM's
typical-only view and is an estimate.
