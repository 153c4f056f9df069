ECO repair on the routed database
=================================

After the first full sign-off run, a repair was tried as part of the ECO stage
on the routed database of commit b43a0b2: a buffer at each input port that
met logic directly, and one buffer in front of each endpoint within 3 ps of a
hold miss at FF. The script found what sign-off had reported::

    [INFO FLW-0966] Input ports without a buffer: 5
    [INFO FLW-0967] Endpoints within 3.0 ps of a hold miss at the fast corner: 23
    Total Placement Failures:          0
    max displacement            0.5 u

It removed the fillers, locked every placed cell, opened incremental global
routing (``global_route -start_incremental``) in the fresh session, inserted
and legalized the 28 buffers, destroyed the wires of the touched nets, closed
the incremental routing and ran ``detailed_route``. The detailed router then
read guides for every net and assigned tracks to all of them, as if nothing
were routed, and its first iteration broke down::

    [INFO DRT-0157] Number of guides:     559249
    [INFO DRT-0184] Done with 248804 vertical wires in 7 frboxes and 183525 horizontal wires in 10 frboxes.
        Completing 30% with 727656 violations.

The run was stopped after 14 minutes, and the first pass's ECO database was
put back. The repair code was taken out of ``flow/eco.tcl`` again, which now
only renames nets.

A second trial, outside the flow, put one port buffer on ``scan_in[1]`` and
left global routing out until after the edit. The database already holds the
global router's guides for all 53,453 nets; the back-to-back incremental
global route added none for the new net, and the detailed router kept the
existing wires. Its first iteration stood at 37 markers (the twelve between
abutted banks among them) at 90% of the die after 22 minutes, and had not
ended when the trial's 25-minute limit stopped it::

    GUIDES after net 11 port_net 0
    NETS WITH GUIDES 53453
        Completing 30% with 12 violations.
        Completing 80% with 37 violations.
        elapsed time = 00:22:36, memory = 26018.11 (MB).

So an ECO here must make guides for its new nets itself, and each of its
detailed routing iterations passes over the whole die at about the cost of a
late iteration of the full route. Both are for the next attempt.

=========================================  ======================  ======================
ECO repair                                 Planned                 Reached
=========================================  ======================  ======================
Port buffers, hold buffers                 5, 23                   placed, legal
Nets to route again                        about 30                every net (559,249 guides)
Detailed routing, first iteration          a few markers           727,656 at 30%, stopped
=========================================  ======================  ======================

Later trials and the cause
--------------------------

The next trials ran the ECO stage as it now stands in ``flow/eco.tcl`` on the
same routed database (flow files of b43a0b2), each stopped once its first
detailed-routing iteration had passed 30% of the die. Trial 3 used an
incremental global route around the edits, as the first attempt had; trial 4
gave the touched nets guides of their own and left global routing out. Both
broke down at the same point as the first attempt::

    Completing 20% with 0 violations.
    Completing 30% with 727465 violations.

The count was nearly the same each time, whatever the edits, so the cause lay
in something that every one of these trials did and the second trial had not.
Two probes on the unchanged database settled it. Removing the fillers and
routing gave 6 violations at 30%. Extracting the parasitics in the session and
then routing gave 728,021. ``extract_parasitics`` leaves the routed wires of the
session in a state that the detailed router then takes for broken.

The ECO now extracts in an OpenROAD session of its own (``flow/eco_extract.tcl``)
and reads the SPEF back, so the routing session never runs the extraction. The
touched nets get guides of their own, a box over their pins on every signal
layer, and every other net keeps its wires and guides. Trial 5, with 21 hold
buffers and 5 port buffers (52 nets to route again), passed 30% of the first
iteration with 42 violations::

    [INFO FLW-0968] ECO cells: 26 added, 0 resized
    [INFO FLW-0969] Nets to route again: 52
    Completing 30% with 42 violations.

===========================================  ==================  ==================  ==================
ECO trial on the first pass's database       Extraction          Guides of the       Violations at 30%
                                                                 touched nets        of iteration 1
===========================================  ==================  ==================  ==================
1, first attempt                             in the session      incremental GRT     727,656
3                                            in the session      incremental GRT     727,465
4                                            in the session      own boxes           727,465
Probe, no edits, fillers removed             none                unchanged           6
Probe, no edits, extraction                  in the session      unchanged           728,021
5                                            own session         own boxes           42
===========================================  ==================  ==================  ==================
