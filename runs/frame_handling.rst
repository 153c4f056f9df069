Frame handling in the sequencer
===============================

Release 1.2's RTL gives wrong results for legal input in three cases, all in
the sequencer's handling of frame starts. Commit ``494b01d`` mends them, and
the mended RTL is laid out by a new run of the whole flow from an empty build
folder. This record gives the causes, the mends, the bench runs before and
after, and how far the layout run has come.

Causes and mends
----------------

*Commands and frame starts.* The capture reports a frame start to the
sequencer five ``clk_core`` edges after the pixel port took the frame's first
beat, through ``port_frame_start``, two luma stages, ``frame_pending`` and
``capture_frame_start``. A command reaches the list write one edge after its
acceptance, through the skid buffer of ``spm_cmd_in``. A list whose ``last``
was accepted one to four edges after the first beat therefore counted as
closed before that frame start, and an open half that received its first
command in those edges was not marked missed. The command port now hands the
sequencer each half's status (closed, holding commands) as it stands after
each acceptance, and the sequencer delays it by the four edges that the frame
start takes. A frame start then sees the commands accepted up to the edge of
its first beat, that edge included, however long a list write waits. A retire
clears the half in every stage of the delay, as it does at the port.

*Windows of an ended frame.* The written-line count runs on across frames,
and an entry's window was complete once the count passed its last ring line,
also when the next frame had written that line. Each half now keeps the count
at the frame start that ends its frame, and once its frame has ended only that
count completes a window. An entry whose window is still incomplete then gets
``WINDOW_LOST``.

*Size of a pending entry.* The window clip and the exclusions were computed
from the live ``SIZE``. The capture now hands the sequencer the width and
height of each frame with its frame start, and each half keeps those of its
frame. The thresholds stay those held when the search starts.

The reasons of the ``presetn`` bound in the functional SDC and of both reset
crossings in the sign-off configurations now say that both synchronizers
sample the pin for assertion and release, and that ``presetn`` also enters
``clk_core`` through the register crossing's synchronizer of the pin. No bound
changed.

Bench runs
----------

Each defect has a test of its own, run after an existing test in one of the
twelve bench runs, since the sign-off command allows twelve. The bench's list
model now orders commands and frame starts by their port edges, and measures
each entry on its frame's size.

.. list-table::
   :header-rows: 1

   * - Test (run)
     - Release 1.2's RTL
     - Mended RTL
   * - ``frame_order`` (``directed``)
     - fails at acceptance edges 1 to 4 after the first beat, never at edge 0
       or from edge 5 on. A one-command list gives "result before the entry's
       list had a frame", and a list opened before the frame and closed in
       those edges gives "frame-missed entry: expected ... status 4, got ...
       status 0"
     - passes
   * - ``window_end`` (``edges``)
     - "window never completed before the next frame: expected ... status 3,
       got ... status 2" for the entries at y 1 and y 2 of a 20-line frame of
       H = 40, and for those cut short by ``CTRL.ENABLE`` = 0
     - passes
   * - ``frame_size`` (``traffic``)
     - the entry pending across ``presetn`` alone gives ``POSITION_ERROR`` at
       dx = +4, on columns of an older 64-pixel frame. After a ``SIZE`` write
       during a frame, x 33 gives offset_x -16 where -12 is right, and a
       larger size gives ``WINDOW_LOST`` and wrong offsets
     - passes

The twelve runs pass on the mended RTL, and each new test also passes on
twelve further seeds and power-up orders, all of which fail on release 1.2's
RTL. Coverage on the mended RTL is 99.6% of lines and 99.3% of branches.

The first mutants run on the mended RTL left one new survivor in each half,
the one that reads ``half_frame_ended[h]`` as 0 in ``half_ending``, which takes
the lines written again at every later frame start. ``window_end`` now holds
a half's entries across two more frame starts, and the entries whose last
window line only the second frame wrote must get ``WINDOW_LOST``. A copy of the
RTL without the term fails it with "window never completed before the next
frame: expected ... status 3, got ... status 2". ``window_end`` also cuts a
frame once by an ``CTRL.ENABLE`` = 0 write and once by ``presetn`` alone, and
expects ``WINDOW_LOST`` and no ``FRAME_SIZE``.

==========================  ============  ============
Mutants caught              First run     Now
==========================  ============  ============
All                         28 of 30      29 of 30
Control                     18 of 20      19 of 20
==========================  ============  ============

The two survivors left are those of release 1.2, in ``window_gone`` and in the
job hand-over, and ``make formal-mutants`` proves both equivalent on the
mended RTL. The ``window_gone`` miter cuts the command port, so each half's
port status is a free input there, and the two block facts that rested on it
(an assigned half is closed, and never missed) are no longer claimed.

Synthesis
---------

The mends add the four-stage delay of the port status, the lines written at
each half's frame end, each half's width and height margins and height, and
the capture's frame size.

=================================  ===========  ===========
Figure                             Release 1.2  Mended RTL
=================================  ===========  ===========
Synthesized standard cells         47,193       47,699
SRAM macros                        20           20
=================================  ===========  ===========

Layout run
----------

The mended RTL is laid out by ``make signoff`` from an empty build folder,
with the flow of release 1.2 unchanged. The stages below had ended when this
record was written, and the run went on with the last route, in which every
wire is ordinary.

==================  =======  ============================================================
Stage               Minutes  Result
==================  =======  ============================================================
Synthesis           4        47,699 standard cells and 20 macros
Floorplan           7
Placement           18
Clock tree          15       setup +2.4 ps at SS after repair, equivalence passed
Global route        25       0 overflow, setup +0.7 ps at SS and hold -30.7 ps at FF
                             before the ECO
Trunk passes        83       535 trunk nets, five passes, rules report passed
Detailed route      50       0 violations after the trunk-held route
Final report        12       setup +31.8 ps, hold -15.2 ps (TNS -22.3 ps) before the ECO
ECO                 35       9 hold buffers and 12 cells added, 0 resized,
                             113 clock gates with 0 enable misses,
                             22 nets routed again
==================  =======  ============================================================

Release 1.2 had 378 trunk nets. The mended netlist's clock tree has 535,
which the trunk passes route alone first as before. The last route, timing,
fill and GDS follow the ECO, and then the sign-off run in both modes with the
own checks beside it. None of their figures
stand here yet. The flow's equivalence check of the clock tree database
against the synthesized netlist passed (``PASS  equiv  6 of 6 items``). The
sign-off command's gate-level bench, run with ``-D stage=cts_named --only
gatesim`` beside the ECO, passed all twelve runs on the synthesized and on the
clock tree netlist (``PASS  gatesim  24 of 24 items passed, 779 s``). The
gate-level bench on the final netlist, equivalence of the final netlist and
the RTL comparison have not run on the mended RTL.
