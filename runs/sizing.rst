Sizing of the SAD array
=======================

The plan sets COLUMNS, the columns that the SAD array streams in a cycle, from
the first synthesis, to come nearest 50,000 instances in the routed design.
An instance is a standard cell other than filler, tap and end cap.

Each value of COLUMNS was synthesized with the project's flow (``make synth``,
Yosys at the slow corner, LVT first) on the RTL of commit ``73e9038``, with
only the package's COLUMNS changed in a copy. The counts are the cells in
``synth_stat.txt``, the 20 macros included.

=======  ==================  ============================
COLUMNS  Synthesized cells   Symbol cycles, plan (216/C)
=======  ==================  ============================
1        44,359              216
2        58,189              108
3        79,534              72
4        91,566              54
=======  ==================  ============================

The growth from synthesis to the routed design is not measured yet. The plan expects about 2,000 hold buffers in shift mode and
about 5,000 cells from the clock tree and repair, which puts COLUMNS = 1 near
51,000 instances and COLUMNS = 2 near 65,000. COLUMNS is therefore 1.

At COLUMNS = 1 the workload run of the testbench measures 216 cycles a symbol
(``FIGURE symbol_cycles 216``), within the specification's 216/COLUMNS + 30.
The testbench's sweep (``tests/columns_sweep.sh``) measured 216, 108, 73 and
58 cycles at COLUMNS 1 to 4, so every accepted value keeps its throughput.

The count is taken again once the first routed database exists.
