Irkut-SPM specification
=======================

Irkut-SPM is the symbology position monitor of one head of the cockpit display
processor. It taps the compositor's pixel stream on ``clk_core``, keeps the
last 32 lines as 8-bit luma, and checks every symbol of the display list. For
each symbol it matches the symbol's 16x16 binary template against the captured
image at every offset within 4 pixels, fits the best match to 1/16 pixel, and
reports the measured offset with a position-error or missing-symbol flag. The
chip carries four of these monitors, one per display head.

The block is one flat level, ``spm``, closed on ASAP7 at the slow corner
(SS, 0.63 V, 100 C) at 1.0 GHz, with about 50,000 instances and 20 SRAM
macros. What you see at the ports and registers is defined in the Irkut-SPM
interface document, and this specification does not repeat it. Where the two
appear to differ, the interface document wins.

================================  ==================================================
Target                            Value
================================  ==================================================
``clk_core``                      1.0 GHz, setup uncertainty 30 ps, hold 8 ps
``pclk``                          100 MHz, asynchronous to ``clk_core``
Scan shift                        100 MHz on both clocks
Input delay                       pixel tap 400 ps, command 500 ps, ``res_ready`` 550 ps
Output delay                      ``cmd_ready`` 500 ps, result 550 ps
APB                               4.5 ns input and output delay
Clock skew                        80 ps per domain, flops and SRAM clock pins
Outline                           52% utilization, height to width 3:2
Layers                            signals on M1 to M7, M8 and M9 for power only
Threshold voltage                 SLVT at most 35% of cells, LVT unrestricted
Static IR drop                    3% per rail (18.9 mV at 0.63 V)
================================  ==================================================

Data flow
---------

The pixel tap delivers four RGB888 pixels a beat and never stalls. The capture
converts each pixel to luma, packs two beats into one 8-pixel word, and writes
the word into the line bank of its ring line. A ring line is the capture's own
line number, which counts on across frames. Ring line g sits in bank g mod 16
at address {g[4], word}, so the sixteen banks hold the last 32 lines and any 16
consecutive lines can be read in one cycle.

Commands arrive on the command port and are written into one half of the
command list. When a half is assigned to a frame, the sequencer takes its
entries in order. For each entry it waits until the capture has written the
last line of the entry's window, fetches the template from the template store,
and hands the entry to the search control. The search control streams the
window past the sixteen SAD slices, one slice for each bank. The slices form
the per-line partial sums of the nine horizontal offsets. The sum unit adds
them across the sixteen lines, accumulates one dy row of the SAD map at a
time, and keeps the running minimum. The fit unit reads the minimum's
neighbors, computes the fractions and the flags, and passes the result to the
result unit, which writes the result log and offers the result on the result
port.

The APB3 slave runs on ``pclk``. Its local registers answer at once. Every
access that needs the core (template writes, status, counters, log reads)
crosses to ``clk_core`` as one request and acknowledge, and the configuration
crosses the same way.

Units
-----

============================  ========================================================================
Module                        Function
============================  ========================================================================
``spm_capture``               Luma Y = (77R + 150G + 29B + 128) >> 8 for four pixels a beat, two
                              beats into one 64-bit word, line and word counters, the ring-line
                              count, a one-word write buffer, and the written-line count that the
                              sequencer waits on
``spm_line_banks``            Sixteen ``spm_sram_256x64``. Ring line g sits in bank g mod 16 at
                              address {g[4], word[6:0]}. Each bank arbitrates alone. A capture
                              write always wins its bank's cycle, and a slice read that meets one
                              waits a cycle
``spm_cmd_in``                Command port with a two-entry skid buffer, overflow and discard
                              rule, and the writer of the command list
``spm_sequencer``             Command list (``spm_sram_256x64``, two halves of 128), half
                              assignment at frame start, window wait, template fetch, overrun
                              and frame-missed retirement
``spm_search_control``        Stream and reload control of the search: the first full load of
                              the sixteen row registers, the column stream, the reload of the
                              one slice whose line changes at each dy, and the template rotation
``spm_template_store``        Two ``spm_sram_256x128`` at address = template number, rows 0 to 7
                              in the upper and rows 8 to 15 in the lower macro
``spm_sad_row`` (16)          Slice j serves bank j alone. A row register of the four words that
                              cover the window's 24 columns of its line, column select, absolute
                              differences against foreground and background, nine offset
                              selects, per-offset partial sums
``spm_sad_sum``               Nine pipelined 16-input trees, nine 16-bit accumulators each closed
                              in a single-cycle loop, the 9x9 SAD map and the running minimum
``spm_fit``                   Minimum's neighbors, parabola fits in x and y to 1/16 pixel, flags
                              against the thresholds
``spm_result``                Result log (``spm_sram_256x32``, a ring of the last 256 results),
                              result queue and the ``res_*`` port
``spm_apb``                   APB3 slave on ``pclk`` with the local registers, template staging,
                              the configuration sender and the pclk side of the crossing
``spm_core_access``           Core side of the APB crossing: configuration copy, template writes,
                              status, counters and log reads
``spm_cdc_handshake``         Four-phase request and acknowledge with held data
``spm_sync``                  Two-flop synchronizer
``spm_clock_gate``            Wrapper of the kit's ICG with ``SE`` on ``scan_en``
``spm_reset_sync``            Reset synchronizer with its ``scan_mode`` bypass
``spm_sram_*``                Wrappers of the fakeram macros
============================  ========================================================================

Search
------

A symbol command holds x, y, the template number, the foreground and
background luma, the kind and a tag. The template level of a pixel is the
foreground luma where the template bit is 1 and the background luma elsewhere.
The SAD of an offset (dx, dy) is the sum of abs(Y - level) over the 256 pixels of
the template placed at (x+dx, y+dy). At most it is 256 x 255 = 65,280, so it
fits 16 bits.

For each dy from -4 to +4 the search streams the 24 window columns x-4 to
x+19 of lines y+dy to y+dy+15, COLUMNS columns a cycle. One dy row therefore
takes 24/COLUMNS cycles and a symbol 216/COLUMNS cycles of stream. Each
window line comes from a different bank, and bank j always feeds slice j, so a
read lands in its row register with no select other than the register's own
load enable. The template rows rotate instead. Slice j compares with template
row (j - g) mod 16, where g is the ring line of frame line y+dy. Note that this
uses the ring line, not the frame line, because ring lines count on across
frames and a frame's first line need not sit in bank 0. The template register
rotates by one row at each new dy. Each template row also shifts with the
column stream, so each of the nine horizontal offsets taps a fixed bit. At the
end of a dy row the nine accumulators hold SAD(-4..4, dy). They go into the map
and clear.

From one dy to the next only one slice changes line, because line y+dy leaves
and line y+dy+16 enters the same bank. Every other slice keeps its row
register. The changing slice reloads its four words from its own bank during
the current dy, each word as soon as the stream has passed it. Only the first
dy of a symbol reads all sixteen banks. A capture write stalls the stream only
when it lands on the one bank being read, and the capture writes at most one
word every second cycle. This keeps the throughput at COLUMNS = 4 with the
capture at full rate.

An offset is excluded when its placement leaves the W x H frame, that is when
x+dx < 0, x+dx+15 > W-1, y+dy < 0 or y+dy+15 > H-1. Excluded offsets are
computed from whatever the ring holds and then masked. The minimum is the
smallest SAD among the offsets that are not excluded. Among equal SADs the
offset with the smallest abs(dx) + abs(dy) wins, and among those the first in scan
order (dy from -4 to +4, and within a dy, dx from -4 to +4). The running
minimum compares the pair (SAD, abs(dx) + abs(dy)) and replaces only on a strictly
smaller pair, which gives exactly this rule.

On each axis the fit takes the minimum S0 and its neighbors S- and S+ at -1 and
+1 on that axis. With D = S- - 2 S0 + S+ and N = S- - S+, the fraction in
1/16 pixel is sign(N) min(8, floor((16 abs(N) + D) / (2 D))), which is 8 N / D
rounded half away from zero. The fraction is 0 when the minimum lies on the
edge of the map, when a neighbor is excluded, or when D is 0. Because S0 is the
minimum, D is at least abs(N), so the quotient never exceeds 8 and takes four
steps of a restoring division. The fit of one symbol overlaps the search of
the next. The reported offset is 16 dx plus the fraction, and the flags follow
the Irkut-SPM interface, section *Measurement*.

The reference model in ``model/`` computes all of this bit for bit.

Command lists and windows
-------------------------

The command list has two halves of 128 entries used in ping-pong. Commands
fill the open half, ``last`` closes it, and a closed half is assigned to the
first frame that starts after it closed. The sequencer searches the entries of
a half in order, and each entry gives exactly one result, in command order.
An entry at y waits until the capture has written frame line
min(y+19, H-1) of its frame, counted when the line's last word is in its bank.
The list must be sorted by y, and an entry above its predecessor sets the
sticky bit ``LIST_UNSORTED`` but is still searched if its window is in the
ring.

The Irkut-SPM interface settles five rules that the design review found
open, and the RTL follows it.

- An open half that is still empty at a frame start stays open, and its list
  goes to a later frame. Only an open half that holds at least one command is
  skipped, and its commands then get ``FRAME_MISSED``.
- Ring lines count on across frames. A half that is still being searched when
  the next frame starts goes on being searched, and an entry whose window
  completed in its frame gets ``WINDOW_LOST`` only when its window is really
  overwritten, that is when the capture starts ring line g0 + max(y-4, 0) + 32
  before the entry's search has read its last window line. Here g0 is the ring
  line of frame line 0 of the frame that the half is assigned to.
- After 128 commands without ``last`` the half closes at 128 and
  ``LIST_OVERFLOW`` is set. Every further command up to and including the next
  one with ``last`` is accepted and discarded, with no result.
- Reset assertion is synchronized as well as release, so that every port
  changes only at a clock edge (see *Resets*).
- Among equal SADs the minimum follows the tie rule above.

Two further rules are needed for the RTL and are stated here.

- A command and a frame start are ordered by the ``clk_core`` edges at which
  the command and the frame's first beat were accepted at their ports, with
  the same edge counting as before the frame start. The frame start reaches
  the sequencer through the capture's pipeline and a command through the skid
  buffer, so the sequencer orders the two by their port edges, not by the
  cycle in which each reaches it.
- The unsorted bit of an entry is decided when the entry is written, from the
  y of the entry before it in the same half. It is reported in every result
  of the entry, ``FRAME_MISSED`` and ``WINDOW_LOST`` included.

While ``CTRL.ENABLE`` is 0 the capture sees no frame start and writes no line.
An entry that waits for its window then waits until the next frame start after
enable, which retires it as ``WINDOW_LOST``.

Throughput
----------

A symbol takes 216/COLUMNS cycles of stream plus an overhead for the
template fetch, the first load of all sixteen row registers and the tree
pipeline. The estimates of about 240, 130 and 75 cycles at COLUMNS 1, 2 and 4
put the overhead at about 22 cycles. Bank conflicts with the capture add a
few cycles. The sustained workload of the testbench measures the interval between the starts
of two searches with the pixel tap at full rate and prints it as
``FIGURE symbol_cycles``. It must not exceed 216/COLUMNS + 30.

Entries whose windows complete on the same line must all be searched before
the capture starts the line that overwrites the first of them. The window of
an entry at y completes with line y+19, and line y+28 overwrites line y-4, so
the band has the 8 line times of lines y+20 to y+27. At full rate a line takes
W/4 cycles, so the band has 2 W cycles, 2,048 at W = 1,024. Note that every
entry with y of H-20 or more completes with line H-1, so the bottom 20 lines
form one band. The deadline of its first entries falls 8 line times later, in
the next frame.

The band capacity is the number of such entries that are certain to be
searched, floor(2 W / (216/COLUMNS + 30)). Later entries in the band may be
searched or lost. The table gives the capacity at W = 1,024, and beside it the
figure expected from the overhead estimate.

=======  ==============  ==============  ===============  ========  =================
COLUMNS  Cycles per dy   Stream cycles   Symbol cycles    Band      Band capacity
         row             per symbol      limit            capacity  at the estimate
=======  ==============  ==============  ===============  ========  =================
1        24              216             246              8         8 (238 cycles)
2        12              108             138              14        15 (130 cycles)
3        8               72              102              20        21 (94 cycles)
4        6               54              84               24        26 (76 cycles)
=======  ==============  ==============  ===============  ========  =================

The capacity assumes that the result port takes results as they come. A full
result queue stalls the search and uses up the band. A whole list of 128
entries spread down a 768-line frame needs at most 128 x 246 = 31,488 cycles
against a frame of at least 196,608 cycles, so only dense bands limit the
block.

Requests that meet
------------------

Wherever two requests can meet on one memory, register or crossing, the
outcome is fixed as follows. None of them loses a request.

=====================================  ===================================================
Requests                               Outcome
=====================================  ===================================================
Capture write and slice read on one    The write wins. The read waits one cycle and the
bank                                   stream holds. Until the window is lost the write
                                       cannot hit a word that the search reads, because
                                       the line written and the window line in its bank
                                       are 16 apart and differ in address bit 7
Command write and sequencer read on    The sequencer's read wins. The command waits in the
the command list                       skid buffer and ``cmd_ready`` may fall for a cycle
Template write and template fetch      The fetch wins and the write waits one cycle. Which
                                       rows a search gets from a template rewritten under
                                       it is free
Log write and log read                 The write wins and the read waits one cycle, so a
                                       read returns every result that entered the queue
                                       before it was served
Counter or sticky bit update and APB   A read returns the value before the update of that
read of it                             cycle. A sticky bit set in the cycle of a
                                       write-1-to-clear stays set
Configuration send and a software      The crossing carries one request at a time. The
access on the crossing                 configuration goes first, so an access issued after
                                       a write to ``CTRL``, ``SIZE`` or ``THRESHOLD`` sees
                                       the new configuration in the core
Core reset and a software access in    The access ends with ``apb_pslverr``. A template
flight                                 write in it is done completely or not at all
A list's ``last`` and a frame's        The list counts as closed first and is assigned to
first beat accepted at the same edge   that frame
A frame start while a half is still    The half goes on being searched. The next closed
being searched                         half is assigned to the new frame with its own base
                                       line, and its search starts when the current half is
                                       done. Entries whose windows are overwritten in the
                                       meantime, or did not complete in their frame, get
                                       ``WINDOW_LOST``
The capture's line start and the       The order is free. Close to this boundary the entry
search's last read of an entry's       is either searched or gets ``WINDOW_LOST``
first line
=====================================  ===================================================

The core side answers every request except a configuration with an error
acknowledge while it has not received a configuration since its reset. This
keeps a request that was in flight across a short core reset from being served
with the reset values in the core.

Resets
------

Each domain has one active-low reset pin. A two-flop synchronizer in the
domain samples the pin for assertion as well as release, and its output is the
domain's reset. The kit has no scan flop with an asynchronous reset, so every
register other than the two synchronizers is reset synchronously or has no
reset. In scan mode the pin drives the domain's reset directly.
``cmd_ready`` and ``res_valid`` are gated by the synchronized core reset, so
they change only at ``clk_core`` edges and no transfer is accepted or offered
while the logic behind them is in reset.

The minimum length of each reset is 4 cycles of its own clock, with the clock
running. The table shows where the cycles go after the pin falls.

========  =============================================================================
Edge      Event
========  =============================================================================
1         The first synchronizer stage samples the low pin
2         The second stage goes low, the domain is in reset, the ports are gated
3         The clearing edge, at which every synchronously reset register takes its value
4         Margin for a pin change inside the first stage's sampling window, which can
          resolve one edge late
========  =============================================================================

The minimum is 4 ns for ``rst_core_n`` and 40 ns for ``presetn``. No longer
pulse is needed to clear a transfer between the clocks, because every
handshake is level-based and each side's reset returns its own half to idle.
The core side holds a ready level low from its reset until it has received a
configuration. The pclk side reads that level through a synchronizer as
``SYNC.CORE_READY`` and sends the configuration whenever it sees it low. A
core reset of the minimum length, shorter than one ``pclk`` cycle, is
therefore never missed. The two resets may come in any order and overlap
in any way. What each reset alone does is given in the Irkut-SPM interface,
section *Clocks and resets*.

Timing budget
-------------

At the slow corner a cycle is 1,000 ps, less 30 ps of setup uncertainty, and
cells and nets carry a 5% derate. The scan flop ``SDFHx1`` in LVT at the slow
corner has a clock-to-output delay of about 85 ps at a typical load and a
setup time of about 25 ps. The SRAM read takes 218 ps, 240 ps with the
macros' 10% derate, and the macros' setup and hold are 50 ps each. Figures
that rest on the SRAM model are estimates.

==================================  =============================================  ==========
Path                                Derivation                                     Left
==================================  =============================================  ==========
Register to register                970 ps / 1.05 - 85 ps - 25 ps                  about 810 ps
Bank read into a row register       970 ps - 240 ps - 25 ps, before wire           about 700 ps
Logic into a falling-edge SRAM      470 ps / 1.05 - 85 ps - 25 ps                  about 340 ps
input register
Falling-edge register to SRAM       470 ps - 55 ps, / 1.05, - 85 ps                about 310 ps
input
SRAM input hold                     half a cycle, 500 ps, against 50 ps hold       about 440 ps
``res_ready`` to the result         1,000 ps - 550 ps - 30 ps                      about 420 ps
registers' load enable
Pixel tap to its port register      1,000 ps - 400 ps - 30 ps                      about 570 ps
Command input to its port register  1,000 ps - 500 ps - 30 ps                      about 470 ps
Result register to ``res_*`` pin     (1,000 ps - 550 ps - 30 ps) / 1.05 - 85 ps     about 315 ps
Register to ``cmd_ready`` pin       (1,000 ps - 500 ps - 30 ps) / 1.05 - 85 ps     about 360 ps
==================================  =============================================  ==========

A stage holds no more than an 8-bit add, a select and a compare, or one level
of a partial-sum tree. An 8-bit ripple add takes about 360 ps at the slow
corner, so such a stage fits the 810 ps. The single-cycle accumulator loop is a
16-bit add with its enable. Port registers sit at their pins.

Every SRAM input (address, write data, enables) is launched by a falling-edge
register beside its macro. The macros' 50 ps hold then meets half a cycle of
margin, and the 1,576 macro inputs need no hold buffers.

The ``res_ready`` path runs from the pin through an input buffer, the OR with
not valid, two buffer levels to the 65 load enables and the enable select.
That is about 280 ps with setup and wire, which leaves more than 100 ps of the
420 ps, before the capturing registers' clock insertion delay is added to it.
On the output ports the insertion delay to the port registers and the wire to
the pin must fit within the 315 ps (360 ps for ``cmd_ready``), so these
registers sit at the pins and take the tree's early branches.

In the release 1.1 run the worst setup slack is +22.9 ps at SS in the
functional mode, on a bank's address into its SRAM, and hold holds +3.5 ps at
FF, +9.5 ps at TT and +18.5 ps at SS after the ECO's repair on the extracted
wires. The command inputs hold by 7.0 ps at FF.

Floorplan
---------

The outline is set from the first synthesis: core area = (scan netlist cell
area with taps + macro area) / 0.52, and the die around the core and its
margin ring has a height to width of 3:2. West is on the left.

::

      north
     +--------+----------------------------------------------------------------+
     |        | pair A: B | slices | B     spine      B | slices | B : pair B   |
     | west   |   four rows of banks, 168 um    (trees, accumulators, map)     |
     | strip  |                                                                |
     | 19 um  |                                                                |
     +--------+----------------------------------------------------------------+
     | cmd list, result log  |  sequencer, fit, APB, crossing  | template store |
     +-------------------------------------------------------------------------+
      south: apb_*, pclk, presetn, scan_*

In the drawing, B is a column of four banks.

===================================  =====================================  ===============
Size                                 Derivation                             Value
===================================  =====================================  ===============
Macro area                           17 x 16.72 x 42.0 + 2 x 16.72 x 84.0   15,098 um2
                                     + 8.36 x 42.0
Cell area with taps                  estimate, 42,000 cells                 9,000 um2
Core area                            (9,000 + 15,098) / 0.52                46,342 um2
Core width and height                width^2 x 1.5 = 46,342                 176 x 264 um
Bank field height                    4 rows x 42.0 um                       168 um
South band height                    264 - 168, at least 84 + 2 x 2         96 um
Bank columns                         4 x 16.72 um                           66.9 um
West strip                           15 um tap row + 2 um halo, at least    19 um
                                     17 um
Two channels and the spine           176 - 19 - 66.9, in three              30 um each
===================================  =====================================  ===============

The release run solved the outline from its own synthesis. The die is
177.228 x 265.950 um (1.5006 high to wide, 47,134 um2) and the core 172.908 x
261.630 um. Stacked banks stand 96 nm apart, the gap that a bank's
``read_data[0]`` pin, 48 nm from its edge, needs for its M4 access beside the
next bank, so the bank pitch is 42.096 um. Routed, the cells fill 53.4% of the
free core.

The west strip runs beside the bank field. It holds the capture next to the
pixel pins and the command and result port registers further south. A row
segment shorter than 15 um gets no tap, so the strip needs 17 um with the 2 um
macro halo. It takes 19 um, which leaves the channels and the spine 30 um
each. Every row segment that holds cells has a tap.

The sixteen banks stand in four rows of four columns. The columns form two
facing pairs, mirrored so that each pair's pins face a shared channel. The
channel holds the eight slices of its banks, each beside its own bank, and
their falling-edge input registers. The spine between the pairs holds
``spm_sad_sum``, and the partial sums reach it over the macros on M5 to M7.

The south band holds the template store standing (R0 or MY) with its pins
toward the sequencer, the command list and the result log near the west edge,
and the sequencer, fit and APB between them. A lying template store would turn
its M4 supply stripes parallel to the M5 straps and leave it almost no grid
contacts, so it would need its own macro grid if the outline ever forced R90.

The utilization of each region follows from the estimate in *Sizing*, at
its average of 0.21 um2 a cell, and from the scan flop of 0.36 um2 with its two
sites of padding. Each region loses 2 um of halo along every macro edge, so a
channel or the spine has 26 x 168 um, the west strip 17 x 168 um, and the
south band 176 x 96 um less its macros and their halos.

==============  ============================================  ==========  ============  ===========
Region          Contents                                      Cell area   Usable area   Utilization
==============  ============================================  ==========  ============  ===========
Each channel    8 slices of 1,500 cells, 592 input registers  2,800 um2   4,368 um2     64%
Spine           trees, accumulators and map, 9,400 cells      2,000 um2   4,368 um2     46%
West strip      capture and port registers                    560 um2     2,856 um2     20%
South band      sequencer, fit, APB, result, crossing         840 um2     12,000 um2    7%
==============  ============================================  ==========  ============  ===========

The channels are the fullest regions. At 64% at placement, and about 70%
after the tree and repair, they stay below the 77% that made a 20 um channel
fail. If the first synthesis confirms the spread, 2 um move from the spine to
each channel, which gives about 60% in the channels and 54% in the spine.
Every figure here is recomputed from the first synthesis, and this
specification changes where it does not fit.

Macros and pins are placed by scripts that find them by query. The west edge
carries the display pipeline's interface list in its own order from north to
south. The APB, ``pclk``, ``presetn`` and scan ports sit on the south edge.

Clock, power and manufacturability
----------------------------------

The tree builder builds and balances the whole ``clk_core`` tree from the west
pin, gated branches included, with its wire model set to M5. A script then
gives every trunk net, from the root to the clock gates and leaf buffers, a
double-spacing rule and the layers M5 and M6 before routing. A hand-built trunk
is not used, because it leaves gated branches unbalanced. Clock gates are
coarse, about 60 in all, one for each register group such as a slice's row
register or an accumulator row. Before the balancing, every trunk net whose estimated
slew at a load exceeds 60 ps at SS is split. Its loads are halved along the
longer side of their box, each half under a ``BUFx16f`` at its centre, since
the router builds such a net slower still than its estimate and its registers
would come out late. The SRAM clock pins hang on the register tree,
and skew over every domain's flops and SRAM clock pins stays within 80 ps.
In the delivered layout (commit 8363618) ``clk_core`` skew is 62.0 ps at
SS, 54.3 ps at TT and 49.2 ps at FF, and ``pclk`` has 33.8 ps at most. The grid's padded M6 lines
are blocked only after global routing, since blocking them before took the
trunks' capacity and sent trunk nets round the bank field or onto M4.

The trunk nets are routed before any other signal net. After global routing
a detailed-routing pass takes the trunk nets alone (939 in the delivered
layout), up to M6, with M2 to
M4 blocked outside their pin access. Their wires are then held as fixed
wiring while the other nets route, in the detailed route, the ECO and the
last route. A fixed wire gets only the layer's spacing from the router, so
each held M5 and M6 shape carries an obstruction one spacing wider on each
side, and the double spacing holds. The rules report measures that spacing on
the wires. The router checks no corner or end-of-line spacing between a wire
and fixed wiring, so in the ECO and the last route each held trunk box on M2
to M4 carries an obstruction one track pitch wider on each side. The pitch
covers those rules on these layers, and the router mends a marker beside a
trunk by moving the other net. A trunk net that has to be routed again after
the trunk pass, for an ECO edit, a marker or a pin without access point, is
routed alone with M2 to M4 blocked outside its pin access, as in the trunk
pass. When the router stops on a pin without access point, the pin's net is
routed again from scratch in a new try.
A clock ECO stage after the last route, which swapped late clock buffers to
SLVT, is not part of the flow. Its scripts run at commit 24b99e5.

The grid uses M1 and M2 rails, M5 straps, and M8 and M9 straps, with the
block's supply pins on M9. M6 and M7 carry only via stacks, placed off the
reserved tracks. At full rate the SRAMs draw 17 x 2 + 2 x 3 + 1 = 41 mW,
about 65 mA at 0.63 V, and the static IR drop stays within 3% per rail.

Every fourth track of M6 and M7 (track indices 0, 4, 8 and so on from the
die's origin) holds no metal of the block. Every flop, clock gate and cell
with four or more signal pins has one free site on each side, which only
filler may take. Clock trunk nets use M5 and M6 apart from pin access. A
script derives these rules from the installed kit, and a rules report checks
them on the routed database.

Power grid
~~~~~~~~~~

The grid is laid out in reserved-track periods. A period is four M6 or M7
tracks (4 x 64 nm = 256 nm), and its middle track (index 2) is the only one
on which a double-spaced clock trunk fits. Every M5 to M8 stack leaves a pad
on M6 and M7, so the grid decides which middle tracks a trunk can use.

=======  ===============  =========================  ======================================
Layer    Width            Pitch of one net           Placement
=======  ===============  =========================  ======================================
M5       0.12 um          20 periods (5.12 um)       VDD and VSS alternate every 2.56 um,
                                                     each centred on a middle M7 track
M8       1 period         12 periods (3.072 um)      VDD and VSS alternate every 1.536 um,
         (0.256 um)                                  each centred on a middle M6 track
M9       1.6 um           40 periods (10.24 um)      supply pins
=======  ===============  =========================  ======================================

Each crossing of an M5 and an M8 strap of one net has one stack, whose pads
lie on the M8 strap's middle M6 track. Each such M6 line holds a pad at every
M5 strap of its net, 34 across the die. The grid has 171 padded lines, one
every six periods, and each of them is blocked across the die after global
routing. A
trunk on M6 then meets no pad, crosses an M5 strap on any of the other 869 of
the 1,040 middle tracks, and finds a free middle track within one period
(256 nm) of any point, which is less than half a routing cell (570 nm).

The earlier grids left the trunks no such track. Release 1.0's grid (M8
straps six periods wide every 20, a cut on every other period) put pads on
306 middle tracks spread over every band, and the trunks jogged to M4 or M7
beside them. Straps five periods wide every 60, with a cut on each of their
middle tracks, blocked bands of five middle tracks (1.28 um). A routing cell
inside such a band held no free middle track, so trunks that turned there
crossed the band on M4 (run record *Trunk wires after the grid change*).

The M8 pitch is set by the IR budget. A stack is one cut on each of V5, V6
and V7, about 28 ohms with the kit's via resistance, and the current of an
SRAM travels along its M5 straps to the nearest M8 strap of its net. The
static drop was estimated with the power grid analysis on release 1.0's
placed design and its instance power at TT, for several grids. The worst pin
is the result log's SRAM in every case. The padded lines are counted from the
pitch, except for release 1.0's grid and the grids of 5 and 60 and of 1 and
12, which the flow counted.

==================================  ==============  ==========================
M8 width and pitch (periods)        Padded lines    Worst VDD drop at TT
==================================  ==============  ==========================
6 and 20, cut every 2nd period      306, not        7.4 mV (1.06%)
(release 1.0)                       blocked
5 and 80                            130             19.4 mV (2.77%)
7 and 80                            182             14.8 mV (2.11%)
3 and 40                            156             15.2 mV (2.17%)
5 and 60                            170             13.6 mV (1.94%)
3 and 24                            260             9.3 mV (1.32%)
1 and 20                            104             19.9 mV (2.84%)
1 and 16                            130             16.3 mV (2.33%)
1 and 12                            171             12.5 mV (1.79%)
==================================  ==============  ==========================

The grid takes the last row. Straps one period wide keep every padded line
apart from the next, and at 12 periods the drop stays within two thirds of
the 3% budget. The rest covers the difference between this estimate and the
routed design, and the top level's share of the drop.

Scan and clock gating
---------------------

The flow swaps flops for ``SDFHx*``, and the falling-edge registers for
``SDFLx*``, and stitches nine chains by location, eight on ``clk_core`` and one
on ``pclk``. The falling-edge flops stand at the head of their chains, so no
chain passes from a rising-edge to a falling-edge flop. No chain ends on a
synchronizer's first stage, and the two reset synchronizers stay off the
chains. ``spm_clock_gate`` opens with ``scan_en``. Registers with a load
enable are gated, the row registers, map and accumulators first.

Sizing
------

An instance is a standard cell of the routed design other than filler, tap and
endcap cells. At COLUMNS = 2 the estimate is 42,000 synthesized cells: 16
slices at 1,500, trees and accumulators at 6,600, the map at 2,800 and the
rest at 9,000. Scan adds about 2,000 hold buffers in shift mode, and the tree
and repair about 5,000, which gives about 50,000 instances. The first
synthesis counts the cells at each COLUMNS, the first placement gives the
growth, and COLUMNS is set within 1 to 4 to come nearest 50,000 instances.

The rule chose COLUMNS = 1. In the delivered layout (commit 8363618)
synthesis gave 47,699 cells, of which 13,076 are registers, and the routed
database holds 51,737 instances. The clock tree stage added 18 buffers to
split slow trunk nets and 573 balancing buffers, hold repair at global route
added 643 buffers with its 10 ps margin, and the ECO on the routed wires
three hold buffers and three buffers on one net over its slew limit.

Release 1.3 ECO
---------------

Release 1.3, which gives the x and y offsets separate position limits, was
made as a functional ECO on release 1.2's routed database. It is deferred and
not signed off, and the block that ``rtl/`` builds does not contain it. Its
scripts, its RTL, model and bench patches and its design description are in
``eco/``, and its sign-off configuration is ``signoff/spm_eco.toml``. They run
at commit 9481613, where ``make signoff`` builds release 1.2's database and
then the patch. The current build and CI do not run them.
