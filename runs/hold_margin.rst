Hold margin at global route
===========================

The first full sign-off run (flow files of b43a0b2) repaired hold at global
route to the flow's margin of 10 ps at both corners, and the global-route
report closed on it::

    globalroute__timing__hold__ws 10.0117

Sign-off then read -2.0 ps at FF on six register-to-register copies. To size
the margin, ``scripts/hold_gap.tcl`` listed every endpoint within 40 ps of a
hold miss at FF, once on the global-route database with the wires estimated
from a global route and once on the routed database with sign-off's extracted
FF parasitics, both with the functional SDC and its 5% derates. The two lists
share 15,006 endpoints. The routed figures reproduce sign-off's worst endpoint
to the picosecond::

    search_control.stream_foreground[5]$_DFF_P_/D   gr 17.23   routed -2.03
    search_control.stream_foreground[2]$_DFF_P_/D   gr 14.23   routed -1.91
    search_control.stream_foreground[0]$_DFF_P_/D   gr 12.64   routed -1.70

The gap (global route minus routed) is small for almost every endpoint and
large for a few. For the endpoints that global route left within 25 ps it is
7.2 ps at the 99th percentile and 16 ps at the 99.9th. The misses are not
endpoints that the repair left at its margin: they had 12 to 18 ps at global
route, and routing took 14 to 19 ps from them.

Raising the margin trades buffers for misses. The table counts, for each
margin, the endpoints that the repair would have to lift and the routed misses
that would remain if every gap stayed as measured.

==========  ====================  ===============================
Margin      Endpoints lifted      Routed misses predicted at FF
==========  ====================  ===============================
10 ps       247                   6 (the run as made)
15 ps       2,122                 4
18 ps       5,534                 2
20 ps       8,719                 0
==========  ====================  ===============================

The margin stays at 10 ps, which covers the gap at its 99th percentile. The
tail of a few endpoints goes to the ECO stage on the routed database, which
repairs hold on extracted parasitics that read as sign-off's do (the ECO's
first extraction of this database gave a worst hold of -2.03 ps and a worst
setup of +28.53 ps, sign-off's figures).

To repeat the measurement on a run::

    DATABASE=build/spm/global_route.odb OUTPUT=gr.txt openroad -exit -no_init scripts/hold_gap.tcl
    DATABASE=build/spm/eco.odb SPEF=build/signoff/spm/parasitics/FF.spef OUTPUT=routed.txt \
      openroad -exit -no_init scripts/hold_gap.tcl
