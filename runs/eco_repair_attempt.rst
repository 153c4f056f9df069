ECO repair on the routed database, first attempt
================================================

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

The session had no global routing of its own before
``-start_incremental``, so it built a full new one, and the detailed router
took every net with a guide as a net to route. A repair needs either the
global routing state of the stage that routed the design, or guides for the
touched nets alone. That is the next attempt.

=========================================  ======================  ======================
ECO repair                                 Planned                 Reached
=========================================  ======================  ======================
Port buffers, hold buffers                 5, 23                   placed, legal
Nets to route again                        about 30                every net (559,249 guides)
Detailed routing, first iteration          a few markers           727,656 at 30%, stopped
=========================================  ======================  ======================
