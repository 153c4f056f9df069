Scan enable left unbuffered until global routing
================================================

The first global route finished its initial pass without overflow, but its
repair then sat for 20 minutes on one net::

    [WARNING GRT-0281] Net scan_en has a large fanout of 13070 terminals.
    ...
    repair_design -verbose
    [WARNING RSZ-0104] Net net4659 only has one pin. Check if it is intended to be dangling.

``scan_en`` reaches the SE pin of every scan flop and clock gate. Both
sign-off modes hold it by case analysis (0 in functional operation, 1 in
shift), and the flow reads the functional SDC until the clock tree, so placement
repair took the net for a constant and never buffered it. The clock tree step
frees ``scan_en`` for hold repair, which left the 13,070 loads on the port's
driver for the first repair that looks at it. The run was stopped by hand.

After the chains are stitched, ``spm_scan_enable_tree`` now builds a buffer
tree by location: the loads are cut by repeated halving into groups of at
most 24, each group gets a buffer at its centre, and the buffers are grouped
the same way until one remains. The first version used ``insert_buffer`` and
stopped the global placement step::

    [ERROR EST-0104] inconsistent parasitics state

because the chains had just been rewired in the database after the last
parasitics estimate. The tree is now built by database calls, and the clock
tree step estimates parasitics again before it inserts buffers.

::

    [INFO FLW-0987] scan_en level 1: 545 BUFx4_ASAP7_75t_L for 13079 loads
    [INFO FLW-0987] scan_en level 2: 23 BUFx8_ASAP7_75t_L for 545 loads
    [INFO FLW-0987] scan_en level 3: 1 BUFx12f_ASAP7_75t_L for 23 loads
    [INFO FLW-0988] scan_en tree: 569 buffers

===========================================  =====================  =====================
Global route                                 Before                 After
===========================================  =====================  =====================
Largest net                                  ``scan_en``, 13,070    under 100 pins
Overflow after the initial pass              0                      0
Layer usage M2 / M3 / M4 / M5 / M6 / M7 (%)  22.4 / 30.2 / 8.3 /    22.6 / 30.9 / 8.3 /
                                             8.3 / 11.2 / 0.1       8.4 / 11.5 / 0.1
Wire length (mm)                             522                    532
Repair after the initial pass                stopped after 20 min   see the clock tree and
                                                                    route records
===========================================  =====================  =====================

The figures before come from the earlier netlist of this work, those after
from the netlist of the current RTL; both have the reserved M6 and M7 tracks
blocked. Slew and capacitance on the tree's nets were not checked on their own
before routing; sign-off's electrical check covers them.
