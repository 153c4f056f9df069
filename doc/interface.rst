Irkut-SPM interface
===================

Irkut-SPM is the symbology position monitor of one display head. It taps the
compositor's pixel stream, keeps the last 32 lines as 8-bit luma, and checks
every symbol of the display list against the captured image. This document
gives everything that is seen at the ports and registers. You can verify the
block from it alone.

Clocks and resets
-----------------

====================  ==========  ====================================================
Clock                 Period      Use
====================  ==========  ====================================================
``clk_core``          1.0 ns      pixel tap, command port, result port, all search logic
``pclk``              10 ns       APB3 registers, asynchronous to ``clk_core``
====================  ==========  ====================================================

Each domain has its own active-low reset pin. The pin is sampled by a two-flop
synchronizer in its own domain, for assertion as well as release, so the
logic behind it enters and leaves reset two clock edges after the pin changes.
In scan mode (``scan_mode`` = 1) the pin drives the domain's reset directly.

==============  ========  =======================================
Reset           Domain    Minimum length
==============  ========  =======================================
``rst_core_n``  clk_core  4 ``clk_core`` cycles with the clock running
``presetn``     pclk      4 ``pclk`` cycles with the clock running
==============  ========  =======================================

The minimum covers the two synchronizer stages, the clearing edge, and one
cycle of margin. Every handshake between the domains is level-based, and each
side's reset returns its own half to idle, so no longer pulse is needed to
clear a transfer between the clocks.

The two resets may start and end in any order and overlap in any way, at
power-up as well as later, and either may come alone. At power-up each pin must
be low from the first edge of its clock for at least its minimum length. No
order between the two pins is required. A core that leaves reset before the
pclk domain has taken its own serves no request from the random start state of
the pclk side (see *Register crossing after a reset*).

A reset of ``rst_core_n`` alone has this effect:

- ``cmd_ready`` and ``res_valid`` fall at the second ``clk_core`` edge after
  the pin falls and stay low until the second edge after it rises. No transfer
  is accepted or offered in between.
- The command list, result queue, search, counters, sticky status bits and the
  core's copy of the configuration return to their reset values. The
  configuration in the core reads as disabled until the pclk side has sent it
  again, which it does by itself (see *Configuration transfer*).
- Pixel beats are dropped while in reset. After reset the capture waits for the
  next ``pix_frame_start`` with the block enabled.
- SRAM contents (line banks, command list, template store, result log) are kept.
  Templates therefore survive a core reset.
- An APB access that needs the core ends with ``apb_pslverr`` while the core is
  in reset or its configuration has not yet been sent again (see *APB3
  registers*).

A reset of ``presetn`` alone has this effect:

- The APB registers return to their reset values and any APB access in progress
  is abandoned. The core keeps running with its old configuration until the pclk
  side has sent the reset values, which it does by itself after reset.
  Searches in progress continue.
- After ``presetn`` alone a *core* access waits until the reset values have
  reached the core, and is then served.
- Template staging registers are cleared. A template word whose transfer was in
  progress is either written completely or not at all.

Register crossing after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration, template writes and core register accesses cross from pclk
to clk_core as one request and acknowledge handshake. The request flop of the
pclk half holds a random value until the pclk side has taken its reset, so the
core half watches the ``presetn`` pin itself through a synchronizer in
clk_core and serves no request while it sees the pin low. The pclk side's own
synchronizer holds that side in reset for two ``pclk`` edges after the pin
rises, while the core sees the pin high two ``clk_core`` edges after it rises,
so the request flop is cleared before the core half serves again. Apart from
that, each half returns to idle with its own reset and the core half serves any
request that it sees high.

The table gives each case.

======================================  ================================================
Case                                    Outcome
======================================  ================================================
Power-up, ``rst_core_n`` ends first     The core sees ``presetn`` low and serves
                                        nothing until the pin has risen, by which time
                                        the pclk side has cleared its request flop. The
                                        first request served is the configuration that
                                        the pclk side sends after its reset.
Power-up, ``presetn`` ends first        The core leaves reset with the request flop
                                        already cleared, and takes the configuration
                                        when it comes.
``rst_core_n`` alone, request pending   The core serves the pending request again after
                                        its reset. Where it had served the request
                                        before the reset, the second service acts on
                                        the state that the reset cleared, with the same
                                        data. A template write is therefore complete.
                                        Where the request is the configuration and no
                                        ``pclk`` edge falls between the clearing edge
                                        and its service, ``SYNC.CORE_READY`` never
                                        falls, and a core access that started in the
                                        reset is served after the configuration.
``rst_core_n`` alone, crossing idle     The next request, which is the configuration
                                        sent again, is served.
``presetn`` alone, request pending      The request falls. A core that serves it finishes
                                        without acknowledging, so a template write is
                                        done completely. A core that has not yet taken
                                        it can still take it once within three
                                        ``clk_core`` cycles, with its own data, which
                                        holds until the next launch two ``pclk`` cycles
                                        later at the earliest.
Both resets, overlapping                Each half starts from its reset state.
======================================  ================================================

Each half resets only its own flops, and the request synchronizer into clk_core
shifts while the core is in reset, so the minimum lengths above still hold.
After each transfer the pclk half ignores the acknowledge for two ``pclk``
cycles, and that covers the request synchronizer only while ``clk_core`` has at
least two edges in each ``pclk`` cycle. At the stated periods it has ten.

Pixel tap
---------

===================  ===  ====  ================================================
Port                 Dir  Bits  Meaning
===================  ===  ====  ================================================
``pix_data``         in   96    four RGB888 pixels, pixel i at ``[24i+23:24i]``
                                with R in the top byte, pixel 0 leftmost
``pix_valid``        in   1     beat valid, any cycle, no backpressure
``pix_line_start``   in   1     first valid beat of a line
``pix_frame_start``  in   1     first valid beat of a frame (implies a line start)
===================  ===  ====  ================================================

The flags are read only with ``pix_valid``. Each pixel is converted to luma
Y = (77 R + 150 G + 29 B + 128) >> 8, which lies in 0 to 255. Two beats make one
8-pixel word. Pixel k of a word sits in bits ``[8k+7:8k]``.

The active width W and height H come from the ``SIZE`` register. W must be a
multiple of 8 from 16 to 1,024 and H lies from 16 to 2,047. Behaviour for other
values is not specified.

The capture numbers lines continuously across frames (the ring line). Ring line
g is stored in bank g mod 16 at address {g[4], word[6:0]}, so the ring holds the
last 32 lines. Within a frame the capture also counts the frame line 0 to H-1.

- A line counts as written when its word W/8-1 is in its bank.
- A line that ends (at the next line or frame start) before W pixels is counted
  as written all the same, its missing words keep old contents, and the sticky
  bit ``LINE_SIZE`` is set. A word that gets only its first beat is not
  written. Beats past W in a line are dropped and also set ``LINE_SIZE``.
- Lines past H in a frame are dropped, take no ring line, and set
  ``FRAME_SIZE``. A frame that ends with fewer than H lines sets
  ``FRAME_SIZE``. A frame that ``CTRL.ENABLE`` = 0 cuts short, by a write or by
  ``presetn``, does not set ``FRAME_SIZE``. A frame is judged by the width and
  height that the core holds when the frame starts.
- Valid beats before the first frame start after reset or enable are dropped.
- While ``CTRL.ENABLE`` is 0 every beat is dropped, and frame starts are not
  seen. After enable the capture starts at the next frame start. Writing 1 to
  ``CTRL.ENABLE`` while it is already 1 changes nothing. Clearing it clears
  ``STATUS.CAPTURING``.

Command port
------------

=============  ===  ====  ============================================
Port           Dir  Bits  Meaning
=============  ===  ====  ============================================
``cmd_data``   in   64    symbol command
``cmd_valid``  in   1     command valid
``cmd_ready``  out  1     command accepted when valid and ready are 1
=============  ===  ====  ============================================

A command transfers at a rising edge of ``clk_core`` where ``cmd_valid`` and
``cmd_ready`` are both 1. ``cmd_ready`` comes from a register. The source must
hold ``cmd_data`` while ``cmd_valid`` is 1 and ``cmd_ready`` is 0.

=========  ============  ===================================================
Bits       Field         Meaning
=========  ============  ===================================================
[9:0]      x             left column of the symbol's 16x16 cell in the frame
[20:10]    y             top line of the cell in the frame
[28:21]    template      template number, 0 to 255
[36:29]    foreground    expected luma where the template bit is 1
[44:37]    background    expected luma where the template bit is 0
[46:45]    kind          0 pointer, 1 digit, 2 flag, 3 other, returned as given
[47]       last          closes the list
[63:48]    tag           returned as given
=========  ============  ===================================================

Command lists
~~~~~~~~~~~~~

The command list holds two halves of 128 entries. The host writes the list
for the next frame while the block searches the current one.

- After a core reset half 0 is the open half, and it is empty.
- Commands fill the open half in order. A command with ``last`` = 1 closes it.
  A half is assigned to the first frame that starts after it closed.
- A command and a frame start are ordered by the ``clk_core`` edges at which
  the command and the frame's first beat were accepted at their ports. A
  command accepted at the same edge as the first beat counts as accepted
  before that frame start, so a list whose ``last`` is accepted there is
  assigned to that frame.
- After 128 commands without ``last`` the half closes at 128 and the sticky bit
  ``LIST_OVERFLOW`` is set. The block then accepts and discards every further
  command up to and including the next one with ``last`` = 1. It accepts them
  as they come, also while the other half is not yet open to the command
  port. Discarded commands produce no result. The command after that starts
  the next list.
- When a half closes, the other half becomes the open half. It opens to the
  command port once every entry in it has its result. Until then ``cmd_ready``
  is 0.
- At a frame start an open half that holds at least one command is not assigned
  to that frame, and ``FRAME_MISSED`` is set at that frame start. The half
  stays open until its ``last`` arrives, and then each of its commands gets a
  ``FRAME_MISSED`` result, in order. An open half that is still empty at a
  frame start stays open, and its list goes to a later frame.
- A half that is still being searched when the next frame starts goes on being
  searched, and its entries get ``WINDOW_LOST`` only under the *Window rules*.
- A list whose ``last`` is accepted while the other half is still being
  searched waits for the next frame start after it closed, which may be one
  frame later than the host intended. The host sees this as ``cmd_ready`` held
  low.

Every accepted command produces exactly one result, in command order, except
the commands discarded after an overflow.

Window rules
~~~~~~~~~~~~

Let g0 be the ring line of frame line 0 of the frame that a half is assigned
to, and H the height of that frame. An entry at y needs frame lines y-4 to
y+19, clipped to 0 and H-1.

- The search of the entry starts once ring line g0 + min(y+19, H-1) is
  written.
- Only lines written in the half's frame count. If that frame ends before the
  line is written, at the next frame start or where ``CTRL.ENABLE`` = 0 cuts it
  short, the entry gets ``WINDOW_LOST``, also once a later frame has written
  that ring line.
- If the capture starts writing ring line g0 + max(y-4, 0) + 32 before the
  entry's search has read its last window line, the entry gets
  ``WINDOW_LOST``. An entry whose window is gone when the sequencer reaches it
  gets ``WINDOW_LOST`` at once.
  Close to this boundary either outcome can occur, and the order between the
  capture's line start and the search's last read is free.
- An entry whose y is smaller than the y of the entry before it in the same half
  sets the sticky bit ``LIST_UNSORTED`` when the sequencer reaches it. It is
  searched all the same if its window is still in the ring. The entry's
  unsorted bit is decided when it is written, and is reported in every result
  of the entry, ``WINDOW_LOST`` and ``FRAME_MISSED`` included.

Entries whose windows complete on the same line must all be searched within
the 8 line times (2,048 cycles at W = 1,024) before the ring overwrites them.
The specification's *Throughput* section gives this band capacity for each
value of COLUMNS.

Result port
-----------

=============  ===  ====  ============================================
Port           Dir  Bits  Meaning
=============  ===  ====  ============================================
``res_data``   out  64    result word
``res_valid``  out  1     result valid, from a register
``res_ready``  in   1     result taken when valid and ready are 1
=============  ===  ====  ============================================

A result transfers at a rising edge of ``clk_core`` where ``res_valid`` and
``res_ready`` are both 1. ``res_valid`` stays 1 and ``res_data`` stays unchanged
until the transfer. A result is never repeated or skipped, whatever the pattern
of ``res_ready``. A full result queue stalls the search, never the capture.

=========  ============  ===================================================
Bits       Field         Meaning
=========  ============  ===================================================
[15:0]     tag           the command's tag
[23:16]    offset_x      measured x offset in 1/16 pixel, two's complement
[31:24]    offset_y      measured y offset in 1/16 pixel, two's complement
[47:32]    sad           the minimum SAD, or 0xFFFF where nothing was measured
[50:48]    status        see below
[52:51]    kind          the command's kind
[53]       unsorted      the entry set ``LIST_UNSORTED``
[54]       reserved      0
[61:55]    index         the entry's place in its list, 0 to 127
[62]       half          the half that held the entry
[63]       reserved      0
=========  ============  ===================================================

=======  ===================  ===================================================
Status   Name                 Meaning
=======  ===================  ===================================================
0        ``OK``               found within the position threshold
1        ``POSITION_ERROR``   found, but an offset exceeds the position threshold
2        ``MISSING``          minimum SAD above the missing threshold, or no
                              offset of the search lies inside the frame
3        ``WINDOW_LOST``      the window was overwritten or never completed in
                              its frame
4        ``FRAME_MISSED``     the list was still open at its frame start
=======  ===================  ===================================================

For ``WINDOW_LOST`` and ``FRAME_MISSED`` the offsets are 0 and sad is 0xFFFF.
For ``MISSING`` with no offset inside the frame, the offsets are 0 and sad is
0xFFFF.

Measurement
-----------

The template level of a pixel is the foreground luma where the template bit is
1 and the background luma where it is 0. For each offset (dx, dy), both from -4
to +4, the search places the template with its top left pixel at (x+dx, y+dy)
and sums abs(Y - level) over the 256 pixels. The sum fits 16 bits.

- An offset is excluded when its placement leaves the W x H frame, that is
  when x+dx < 0, x+dx+15 > W-1, y+dy < 0 or y+dy+15 > H-1.
- The minimum is the smallest SAD among the offsets that are not excluded.
  Among equal SADs the offset with the smallest abs(dx) + abs(dy) wins, and among
  those the first in scan order (dy from -4 to +4, and within a dy, dx from -4
  to +4).
- On each axis the fit uses the minimum S0 and its two neighbors on that axis,
  S- at offset -1 and S+ at offset +1 from the minimum. The fraction is 0 when
  the minimum lies on the edge of the map (offset -4 or +4 on that axis), when
  a neighbor is excluded, or when D = S- - 2 S0 + S+ is 0. Otherwise, with
  N = S- - S+, the fraction in 1/16 pixel is sign(N) q with
  q = min(8, floor((16 abs(N) + D) / (2 D))), which is 8 N / D rounded half away
  from zero.
- offset_x = 16 dx + fraction_x, and offset_y alike. Both lie within -72 to +72.
- The status is ``MISSING`` if no offset is valid or the minimum SAD exceeds
  ``THRESHOLD.MISSING``. Otherwise it is ``POSITION_ERROR`` if abs(offset_x) or
  abs(offset_y) exceeds ``THRESHOLD.POSITION``, and ``OK`` otherwise.

The search and fit of an entry use the thresholds that the core holds when the
entry's search starts, and the W and H of the entry's frame.

Templates
---------

The template store holds 256 templates of 16x16 bits. Row r of a template
holds its line r, and bit c of a row is column c, with bit 0 leftmost. Rows 0
to 7 sit in the upper macro and rows 8 to 15 in the lower one, row r at bits
``[16(r mod 8)+15 : 16(r mod 8)]`` of the word at the template's address.

Software writes one half of a template at a time. It writes the four staging
registers ``TEMPLATE_DATA0`` to ``TEMPLATE_DATA3`` (bits 0 to 127 of the half,
``DATA0`` lowest), and then ``TEMPLATE_WRITE`` with the template number and the
half. The write to ``TEMPLATE_WRITE`` completes when the core has written the
macro. A search reads a template once, when its entry is fetched. A template
that is rewritten while a list that uses it is being searched may give an entry
the old rows, the new rows, or old rows in one half and new rows in the other:
the order is free. Rewrite only templates that no pending entry uses.

APB3 registers
--------------

The APB3 slave has a 12-bit byte address and 32-bit data. Accesses are
word-aligned. A register marked *local* completes without wait states. A
register marked *core* is served by the core over a request and acknowledge
crossing, and ``apb_pready`` stays low until the acknowledge returns (typically
8 to 12 ``pclk`` cycles). An address that is not listed reads 0, ignores writes,
does not set ``apb_pslverr`` and completes without wait states. Bits outside a
register's fields read 0.
The pclk side leaves its own reset at the second ``pclk`` edge after
``presetn`` rises. An access whose setup phase ends at one of those two edges
is taken at the edge after them, so it ends one or two wait states later than
this section states.

While the core is in reset, or has not yet received its configuration since
that reset, a *core* access ends with ``apb_pslverr`` = 1 and read data 0, and
writes nothing. The one exception is a configuration in flight across a very
short core reset (see *Register crossing after a reset*). The pclk side knows
the core's state only from ``SYNC.CORE_READY``, which it samples in the setup
phase. The number of wait states depends on that sample, and within a row of
the table it is free.

======================================  ===========
``SYNC.CORE_READY`` in the setup phase  Wait states
======================================  ===========
0                                       none
1, after the core has entered reset     1 to 3
======================================  ===========

The core clears its ready level at the clearing edge of its reset, one
``clk_core`` edge after it enters reset, and ``CORE_READY`` is that level
through a two-flop synchronizer in ``pclk``. Each synchronizer stage and the
``apb_pready`` register take one ``pclk`` edge, so an access whose setup phase
falls between the entry into reset and the clearing edge has the three wait
states of the second row. Through the same synchronizer ``CORE_READY`` rises
only two ``pclk`` edges after the core has received its configuration again,
and until then a *core* access still ends with ``apb_pslverr``.

A *core* access that is already waiting when the core enters reset ends within
four wait states after the entry, with the outcome given in *Configuration
transfer*. Where a ``pclk`` edge falls between the entry and the clearing edge,
that edge is a wait state as well, and the access completes at the fifth
``pclk`` edge after the entry.

=======  ===================  ====  =====  ==================================================
Offset   Name                 Kind  Reset  Fields
=======  ===================  ====  =====  ==================================================
0x000    ``ID``               RO    local  0x5350_4D01
0x004    ``CTRL``             RW    local  [0] ENABLE, reset 0
0x008    ``SIZE``             RW    local  [10:0] WIDTH, reset 1,024; [26:16] HEIGHT, reset 768
0x00C    ``THRESHOLD``        RW    local  [7:0] POSITION in 1/16 pixel, reset 8;
                                           [31:16] MISSING, reset 0x2000
0x010    ``SYNC``             RO    local  [0] CONFIG_SYNCED, [1] CORE_READY
0x020    ``TEMPLATE_DATA0``   RW    local  template half bits [31:0], reset 0
0x024    ``TEMPLATE_DATA1``   RW    local  bits [63:32]
0x028    ``TEMPLATE_DATA2``   RW    local  bits [95:64]
0x02C    ``TEMPLATE_DATA3``   RW    local  bits [127:96]
0x030    ``TEMPLATE_WRITE``   WO    core   [7:0] template number, [8] half (0 rows 0 to 7,
                                           1 rows 8 to 15); reads 0
0x040    ``STATUS``           RW1C  core   sticky bits, write 1 to clear (see below)
0x044    ``RESULT_COUNT``     RO    core   results since core reset, 32 bits
0x048    ``ERROR_COUNT``      RO    core   ``POSITION_ERROR`` results
0x04C    ``MISSING_COUNT``    RO    core   ``MISSING`` results
0x050    ``LOST_COUNT``       RO    core   ``WINDOW_LOST`` and ``FRAME_MISSED`` results
0x054    ``FRAME_COUNT``      RO    core   frame starts seen since core reset
0x400    ``LOG[0..255]``      RO    core   result log entry i at 0x400 + 4 i
=======  ===================  ====  =====  ==================================================

All counters wrap at 2^32. ``RESULT_COUNT``, ``ERROR_COUNT``, ``MISSING_COUNT``
and ``LOST_COUNT`` count a result when it enters the result queue, whether or
not the result port has passed it on, and step two ``clk_core`` cycles after
that entry. A read returns the value before an update in the same cycle.

``STATUS`` bits: [0] ``LIST_UNSORTED``, [1] ``LIST_OVERFLOW``, [2] ``LINE_SIZE``,
[3] ``FRAME_SIZE``, [4] ``FRAME_MISSED``. A sticky bit that is set in the cycle
of a write of 1 that clears it stays 1. Bits [8] ``CAPTURING`` (a frame start
has been seen since enable) and [9] ``SEARCHING`` are live and not cleared by a
write. ``SEARCHING`` is 1 while a search is issued or reads its window lines,
and 0 while the next entry waits for its window or for space in the result
queue.

``SYNC.CONFIG_SYNCED`` is 1 when the core holds the values that ``CTRL``,
``SIZE`` and ``THRESHOLD`` read back. ``SYNC.CORE_READY`` is 1 when the core is
out of reset and has received its configuration.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

Writes to ``CTRL``, ``SIZE`` and ``THRESHOLD`` complete at once in the pclk
domain. The pclk side then sends all three registers to the core in one
transfer. It sends them again by itself after either reset ends and after any
later write, so the core's copy equals the registers once
``SYNC.CONFIG_SYNCED`` reads 1. While a transfer is pending the core keeps its
previous configuration. A core access issued after a write to ``CTRL``,
``SIZE`` or ``THRESHOLD`` is served after that configuration has reached the
core.

A core access that is waiting for the core when ``rst_core_n`` is asserted ends
with ``apb_pslverr`` = 1 and read data 0. A template write in it is done
completely or not at all. An access that starts after the core has entered
reset but before ``SYNC.CORE_READY`` has fallen waits and then ends with
``apb_pslverr`` (see *APB3 registers*). An access that the core served just
before its reset can also end with ``apb_pslverr`` although it took effect (a
template written, a sticky bit cleared): at that boundary the outcome is free.
Requests other than the configuration take no effect while the core holds no
configuration.

A read of ``TEMPLATE_WRITE`` returns 0. Writes to ``ID``, ``SYNC``, the counters
and ``LOG`` are ignored without ``apb_pslverr``.

Result log
~~~~~~~~~~

The result log keeps the last 256 results. Result k (counting from 0 after a
core reset) goes to entry k mod 256 when it enters the result queue.
``RESULT_COUNT`` tells which entry is the newest. Entries not yet written since
power-up read as unknown values.

=========  ===========  =====================================
Bits       Field        Meaning
=========  ===========  =====================================
[7:0]      tag          bits [7:0] of the command's tag
[15:8]     offset_x     as in the result word
[23:16]    offset_y     as in the result word
[26:24]    status       as in the result word
[31:27]    reserved     0
=========  ===========  =====================================

A log read that meets a log write in the same cycle waits for it, so a read
returns the entry as written by every result that entered the queue before the
read was served.

Scan
----

=============  ===  ====  =======================================================
Port           Dir  Bits  Meaning
=============  ===  ====  =======================================================
``scan_en``    in   1     shift enable, 0 in functional mode
``scan_mode``  in   1     test mode: resets from the pins, clock gates open with
                          ``scan_en``; 0 in functional mode
``scan_in``    in   9     chain inputs, eight on ``clk_core`` and one on ``pclk``
``scan_out``   out  9     chain outputs; 0 in the RTL, the chains are stitched in
                          the layout
=============  ===  ====  =======================================================
