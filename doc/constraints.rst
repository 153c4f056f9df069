Irkut-SPM constraints and layout rules
======================================

Irkut-SPM runs on two clocks that have no phase relation, ``clk_core`` for the
pixel tap, the command and result ports and the search, and ``pclk`` for
APB3. Its timing is given in two SDC files, one for each mode, and its layout
is held to the manufacturability rules of the Irkut-SPM specification by
``flow/rules.tcl``. This guide tells you what each file states and why, and how
to run the project's own layout checks. Times are in ps and capacitances in
fF, as in the ASAP7 Liberty.

Modes and clocks
----------------

``constraints/spm_func.sdc`` is the functional mode, which the flow also uses
for optimization. ``constraints/spm_shift.sdc`` is scan shift.

==============  ============  ==========  ========================================
Clock           Port          Func        Shift
==============  ============  ==========  ========================================
``clk_core``    ``clk_core``  1000        10000
``pclk``        ``pclk``      10000       10000
==============  ============  ==========  ========================================

Both files give every clock a setup uncertainty of 30 and a hold uncertainty
of 8, derate every cell and net by 5% early and late, and derate the SRAM
macros by 10%, because their Liberty has a typical view only. Before you
source a file, set ``::clock_tree_built`` to 1 once the tree exists. The
clocks are then propagated, and the port delays count from a register that is
clocked at the mean arrival of its clock. Until then the clocks are ideal.

==============  ========  =========  ============================================
Input           Func      Shift      Reason
==============  ========  =========  ============================================
``scan_en``     0         1          Selects the scan input of every flop and opens every clock gate
``scan_mode``   0         1          Bypasses the reset synchronizers in shift
==============  ========  =========  ============================================

Ports
-----

Every port delay counts from the mean clock arrival of its clock, through
``at_mean_arrival`` of ``/opt/signoff/sdc.tcl``. Every minimum delay is 0.
Every input, clocks included, is driven by a ``BUFx4_ASAP7_75t_R``, and every
output carries 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Func max
     - Shift max
   * - ``pix_data``, ``pix_valid``, ``pix_line_start``, ``pix_frame_start``
     - in
     - ``clk_core``
     - 400
     - 400
   * - ``cmd_data``, ``cmd_valid``
     - in
     - ``clk_core``
     - 500
     - 500
   * - ``cmd_ready``
     - out
     - ``clk_core``
     - 500
     - 500
   * - ``res_ready``
     - in
     - ``clk_core``
     - 550
     - 550
   * - ``res_data``, ``res_valid``
     - out
     - ``clk_core``
     - 550
     - 550
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - in
     - ``pclk``
     - 4500
     - 4500
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``pclk``
     - 4500
     - 4500
   * - ``scan_in``, ``scan_out``
     - in, out
     - the chain's
     - 100
     - 2000
   * - ``rst_core_n``, ``presetn``
     - in
     - own domain
     - bound below
     - 2000

Each scan port is timed against the clock of the chain that it feeds or ends,
which the SDC finds by tracing the port to its registers. Eight chains are on
``clk_core`` and one is on ``pclk``. In functional mode the chains carry no
data, so their ports get a small outside delay of 100 and keep their hold
checks. In shift the tester gives each side 2000.

Exceptions
----------

No path is declared false as a whole. Every crossing and every asynchronous
input keeps a maximum delay, measured without clock latency, and only its
hold check is removed.

===================================  ======  ================================================
Paths                                Bound   Reason
===================================  ======  ================================================
``pclk`` to ``clk_core``             1000    Held data of ``spm_cdc_handshake`` settles before the core can use it, one cycle after the request leaves ``spm_sync``
``clk_core`` to ``pclk``             1000    Acknowledge, response and status cross back the same way, and one ``clk_core`` period is the shorter of the two
``rst_core_n`` (func)                1000    Asynchronous, reaches only the first stage of its ``spm_reset_sync``, which samples it for assertion as well as release
``presetn`` (func)                   1000    Asynchronous. The bound covers the pin's two synchronizer inputs, the first stage of its ``spm_reset_sync`` in ``pclk`` and the first stage of the register crossing's pin synchronizer in ``clk_core``, which both sample it for assertion as well as release
``presetn`` (shift)                  3000    The tester's 2000 and 1000 for the net into the register crossing's pin synchronizer, which ``scan_mode`` does not bypass
===================================  ======  ================================================

The functional SDC names ports and clocks only, so no exception can lose its
object when the flow renames or rebuffers an inner pin. In shift mode the
resets are synchronous tester inputs, because ``scan_mode`` bypasses the reset
synchronizers, and the bound on ``presetn`` names the input pins of the pin
synchronizer's first stage.

Note that OpenSTA passes no clock edge through an ICG cell whose test enable
is held at 1. In a session of your own, the registers behind clock gates are
therefore untimed in shift mode. The sign-off run times them.

Manufacturability rules
-----------------------

``flow/rules.tcl`` derives each rule from the kit loaded in an OpenROAD
session and prints each figure with its source. The flow sources it and calls
its procedures at the stages below.

.. list-table::
   :header-rows: 1

   * - Procedure
     - Effect
     - Stage
   * - ``spm_rules_apply_padding``
     - One site of padding on each side of the padded masters
     - Before each detailed placement
   * - ``spm_rules_reserve_tracks``
     - Routing obstructions on every fourth M6 and M7 track
     - Floorplan, after the power grid
   * - ``spm_rules_reserved_dbu``, ``spm_rules_reserved_coordinates``
     - Reserved track centres in DBU or um, for the power grid's via stacks
     - Power grid
   * - ``spm_rules_apply_trunk_rule``
     - Double spacing and the layers M5 to M6 on every trunk net
     - After the clock tree, before global routing
   * - ``spm_rules_reserved_clearance_dbu``
     - Half width of the band kept open around each reserved track centre, which the abstract leaves unobstructed for the top level
     - Hand-off views (``flow/abstract.tcl``)
   * - ``spm_rules_report``
     - Fails on any violation of the three rules
     - Placed or routed database

The figures below were derived from the ASAP7 kit as the flow loads it, with
the RVT, LVT and SLVT libraries.

=========================================  ===============================================
Figure                                     Value and source
=========================================  ===============================================
Site ``asap7sc7p5t``                       0.054 um wide, 0.270 um high, cell LEF
M6 tracks                                  horizontal, pitch 0.064 um, first at 0.016 um, database track grid
M7 tracks                                  vertical, pitch 0.064 um, first at 0.016 um, database track grid
Reserved tracks                            indices 0, 4, 8 and so on, every 0.256 um
Clearance around a reserved track          0.048 um each side (half the 0.032 um width plus the 0.032 um spacing), technology LEF
Padded masters                             402 of 600 core masters: 51 flops, 30 clock gates, 321 others with four or more signal pins
Trunk spacing                              M5 0.048 um, M6 0.064 um, twice the technology LEF spacing
=========================================  ===============================================

A master is padded when its LEF marks a pin USE CLOCK and its Liberty gives
that pin a clock-to-output arc (a flop) or a combinational arc (a clock gate),
or when it has four or more pins that are not supply pins. Latches are not
padded unless they have four signal pins.

A trunk net is a net of the clock network whose loads are all clock buffers,
inverters or clock gate clock pins. A net that drives any register or SRAM
clock pin is a leaf net, which is also how the global router separates them
when it applies the clock layer range. Metal of a trunk net below M5 counts as
pin access when it lies in the global-routing cells of the net's pins or in a
cell beside them. The global router allows every layer there, and the detailed
router was seen to step one cell off its guide near a pin.

The rules report measures the trunk spacing on the wires and does not read the
rule that each trunk net carries, because the global router can drop a net's
rule and fixed trunk wiring is routed by no rule. Every M5 and M6 box of a
trunk net is compared with every box of another net on the same layer: wires,
vias and patches of signal, clock and other trunk nets, supply straps, via pads,
ports and instance pins. The edge-to-edge distance, Euclidean at corners, must
be at least twice the layer's LEF SPACING (0.048 um on M5, 0.064 um on M6). A
trunk box that lies wholly in the net's access cells is pin access and is not
measured. The LEF spacing tables also ask 0.072 um beside a wire wider than the
minimum, which is a single-spacing rule that DRC checks. The report prints the
number of trunk boxes measured, each violation with both nets and the closest
distance. On the full design the measurement takes about 20 s.

Layout checks
-------------

Each check reads the database named by ``DATABASE`` (an ``.odb``, or a
``.def`` read over the kit's LEFs), prints each item with its figure, and
exits nonzero on any miss or on anything it cannot judge.

.. list-table::
   :header-rows: 1

   * - Script
     - Holds the design to
     - Failure case
   * - ``checks/rules_report.tcl``
     - the three manufacturability rules
     - ``tests/cases/rules_violations.def``, ``tests/cases/rules_trunk_dangling.def`` (a clock buffer with no output, which ends no trunk), ``tests/cases/rules_trunk_spacing.def`` (a signal wire 0.048 um from the trunk on M6) and ``tests/cases/rules_trunk_spacing.tcl`` (a signal wire 0.036 um from a trunk wire on M5 of the routed database)
   * - ``checks/trunk_guides.tcl``
     - every global-routing guide of a trunk net on M5 or M6 outside pin access, on the global-routed database
     - ``tests/cases/rules_trunk_guides.tcl`` (one trunk net's M6 guides copied to M4)
   * - ``checks/floorplan_targets.tcl``
     - utilization, outline, keep-outs, pin sides and order, macro orientation, scan flops and chains, routing layers
     - ``tests/cases/floorplan_faults.tcl``
   * - ``checks/utilization.tcl``
     - 52% at the floorplan (``FLOORPLAN_DATABASE``), and the same core in the final database
     - ``tests/cases/slvt_heavy.def`` as the floorplan, at 17%
   * - ``checks/slvt_share.tcl``
     - at most 35% of the cells in SLVT
     - ``tests/cases/slvt_heavy.def``
   * - ``checks/clock_skew.tcl``
     - 80 ps of skew in each domain over flops and SRAM clock pins, at the SS, TT and FF corners
     - ``tests/cases/skew_delay_chain.tcl``

Run ``checks/floorplan_targets.tcl`` on the database from global placement,
before timing repair adds and resizes cells, since its utilization target
holds at the floorplan. For example::

    DATABASE=tests/cases/rules_violations.def openroad -no_init -exit checks/rules_report.tcl

``make signoff`` runs every one of them on the ECO's database through
``tests/signoff_checks.sh``, together with the clock skew on the skew case's
copy of it, the scan shift simulation and the four-state simulation with their
broken copies. Neither mode's SDC limits clock-path slew, so no slew
measurement of the clock tree is among them; the script fails if an SDC ever
sets one.

The ``.tcl`` cases write a faulty copy of a database that you name by
``DATABASE`` to ``OUTPUT``. ``checks/clock_skew.tcl`` reads ``SPEF`` if you
give it, and otherwise extracts the parasitics with the platform's OpenRCX
rules.
