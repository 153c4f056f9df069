Chain reorder moved functional loads with scan_out
==================================================

The first routed run of the flow at commit 1f2c4ee was stopped in detailed
routing, because the equivalence check failed on its global-route database::

    FAIL  equiv        4 of 6 items passed, 143 s
        fail outputs: 1 of 100 outputs differ from the synthesised netlist: apb_prdata[18]
        fail registers: 28 of 12970 registers' next states differ from the synthesised netlist:
            capture.red_term[2][12], core_access.response_data[5],
            sad_slice[3].sad_row.difference_background_b[1], ... and 23 more

The same check passed on the placed database and failed on the clock tree
database, so the fault came from the clock tree step. In the placed netlist,
placement repair had rebuffered the QN net of chain 7's last flop
(``search_control.request_slot[14]``). Its new buffer ``wire4595`` drove the
net named ``scan_out[7]``, which reached both the port and the functional
loads behind ``load_slew4594``::

    BUFx16f_ASAP7_75t_R wire4595 (.A(_01345_), .Y(scan_out[7]));
    BUFx2_ASAP7_75t_L load_slew4594 (.A(scan_out[7]), ...

After the tree, ``spm_scan_reorder`` gives each chain a new last flop, and
``spm_scan_connect`` walked back from the port through buffers and moved the
input of ``wire4595`` onto the new last flop
(``sad_slice[8].sad_row.gen_word[1].word_register[62]``). The functional loads
moved with it. The chain check passed, since the chains themselves were
whole, and the scan shift simulation does not see functional paths. Six of the
nine ports (0, 2, 3, 6, 7 and 8) had functional loads on their nets in the
placed netlist.

The walk now stops at the first net that has a load other than the way to
the port. Where that net is the port's own, the port gets a buffer of its own
(``scan_out_buffer_K``) from the new last flop, and the functional net keeps
its driver. Insert names from the clock balancing were made distinct from
their net names in the same change, since the netlist written from the run
had a cell and a wire both named ``clock_balance4603``, which Yosys refused.

The run from global placement with this fix (flow files of commit
``802d57c``) still failed equivalence on its clock tree database,
at the same 29 points, although the functional cones in the database were now
the same as at placement. The old net kept the name ``scan_out[7]`` after the
port moved to the new buffer's net, and the Verilog writer then wrote the
functional loads onto the port bit::

    assign scan_out[7] = scan_out_net_7;

The ECO stage (``flow/eco.tcl``) now renames every net that carries a port's
name without carrying the port (``scan_out7_logic``), and every net that
carries an instance's name. The clock tree stage applies the same renames to a
copy of its database and runs sign-off's equivalence check on it before the
run goes on to routing. The chain script itself still leaves the old names;
the ECO stage corrects them.

==========================================  ===================  ===================  ===================
Equivalence with the synthesized netlist    First run            Reconnect fixed      Nets renamed
==========================================  ===================  ===================  ===================
Placed database                             pass                 pass                 not rerun
Clock tree database                         29 points differ     29 points differ     pass
Nets renamed by the ECO rules               336 (instances)      none applied         6 (ports)          
==========================================  ===================  ===================  ===================
