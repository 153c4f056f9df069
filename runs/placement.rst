First placements
================

The first full-size run of the flow placed the design at COLUMNS = 2 (62,725
synthesized cells). Global placement, with ideal clocks at the slow corner, reported::

    global place report_tns
    tns max -6621.96
    global place report_wns
    wns max -74.94

The worst paths ran through the single-cycle accumulators and the trees of
``spm_sad_sum``. The cell count, not the logic depth, was then the larger
fault: it lay far above the 50,000 instances that the plan sets, and the sizing
record (*Sizing of the SAD array*) set COLUMNS to 1. The narrower array halves
the trees' partial-sum width and the slices' column logic.

The run at commit ``c444e60`` is the one that CI repeats. It ran ``make ci-flow``
and then ``make place`` at 4 threads on a clean checkout. Detailed placement
reported::

    detailed place report_worst_slack
    worst slack max 9.76
    setup violation count 0
    hold violation count 0
    max slew violation count 11501

The worst clk_core path at ``c444e60`` is a half-cycle path into the result
log's falling-edge address register, read again from the placed database with
the placed SDC and placement parasitics::

    Startpoint: result.desc_read$_SDFF_PN0_
    Endpoint: result.result_log.address_fall[0]$_DFF_N_
     25   62.6  184.6 ^ place4935/Y (BUFx5_ASAP7_75t_L)
     13   46.3  348.8 ^ _40288_/Y (INVx2_ASAP7_75t_R)
               423.4   data arrival time
               433.2   data required time
                 9.8   slack (MET)

It has eight levels behind a register with a fanout of 25, within the 400 ps
that the plan gives the logic ahead of an SRAM's falling-edge register.

=====================================  ================  ==================
Figure                                 COLUMNS = 2 run   ``c444e60``
=====================================  ================  ==================
Synthesized cells                      62,725            44,070
Placed instances (no taps, end caps)   not counted       42,778
Worst setup slack, slow (ps)           -74.94 (global)   +9.76 (detailed)
Setup TNS, slow (ps)                   -6,622 (global)   0
Hold violations                        not read          0
Utilization at the floorplan           not read          51.13%
Height to width                        not read          1.5009
SLVT share of cells                    not read          7.14%
=====================================  ================  ==================

Every one of the 11,501 slew violations sits on the ``scan_en`` net (11,493 SE
pins and the port). The functional SDC holds ``scan_en`` at 0 by case
analysis, so repair leaves the constant net unbuffered. The net needs a
buffer tree before the shift mode can pass, and the flow must see the scan
controls free for that. This is open.

The floorplan targets passed on this database except two items. Chains are not
stitched yet, and global placement leaves cells inside the macro halos, which
detailed placement clears. CI therefore judges the targets on the detailed
placement. Flat synthesis also merged the sixteen banks' falling-edge input
registers into one set (475 falling-edge flops of about 1,576), which the
plan does not intend. Both are open.

A third run used the flow files of commit ``fe63c62``. Synthesis now keeps
each SRAM's falling-edge input registers and each slice's position register
apart (1,571 falling-edge flops where there were 475), and nine chains are
stitched after global placement. The legalization improver left one cell
without its padding at 8 threads::

    [WARNING DPL-0011] Padding check failed (1).
    [ERROR DPL-0033] detailed placement checks failed.

The improver is now off. The rerun gave 47,814 synthesized cells, 46,296
placed instances, worst setup slack +15.81 ps with TNS 0, utilization 51.73%
at the floorplan, 5.99% SLVT, and every floorplan target met, the nine chains
included. Before any hold repair the fast corner shows 24 hold misses of at
most 0.12 ps, the worst at pixel-port flops. The 13,087 slew violations are
again all on the ``scan_en`` net.

The picture ``spm_placed.png`` shows this last placement. The slices sit in
the two channels beside their banks, the trees, accumulators and search
control in the spine, and the capture in the west strip.
