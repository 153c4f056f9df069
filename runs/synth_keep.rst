Registers kept apart in flat synthesis
======================================

The first flat synthesis merged registers whose inputs are equal. Of the
1,576 falling-edge SRAM input registers that the specification places beside
each macro (section Timing budget), 475 survived: the sixteen line banks share
one write-data word from the capture, so one set of 64 registers drove the
write data of all sixteen banks across the die. The same merge left one set of
the slices' one-hot position registers (``spm_sad_row``'s ``position_a``), 32
flops with a fanout of about 2,000, for all sixteen slices.

Yosys's ``opt_merge`` leaves a cell alone when it carries a ``keep``
attribute. ``flow/synth_keep.tcl`` runs as ``SYNTH_CANONICALIZE_TCL``, before
any optimization, and marks the ``$dff`` cells of every ``spm_sram_*``
instance and the ``position_a`` register of every ``spm_sad_row`` instance.
The front end gives each instance its own module (``MODULE$spm.PATH``), so the
selections reach each copy. The script counts the instances that it marked and
stops unless every macro wrapper and every slice has its registers. No logic
is added; the kept flops are the RTL's own.

::

    synth_keep: 80 register cells of SRAM input registers kept in 20 instances
    synth_keep: 16 register cells of slice position registers kept in 16 instances
    Synthesized netlist: 47542 standard cells and 20 macros

=================================  ==============  ==============
Synthesized netlist                Before          After
=================================  ==============  ==============
Standard cells                     44,339          47,542
Falling-edge flops (DFFLQN)        475             1,571
Slice position flops               32              512
Cell area (um2)                    21,465          22,022
=================================  ==============  ==============

1,571 of the 1,576 macro inputs keep a register. The other five are the
result log's top write-data bits, which the RTL ties to zero, and synthesis
removes them as constants, which the keep mark does not prevent. The failing case was tried once: with ``position_a`` renamed in a
copy of the elaborated design, the script stops with "slice position
registers found in 0 instances, expected 16".

The scan swap, the hierarchy table and the macro script read the same
elaborated design and were not changed. The netlist was checked only by the
flow's own steps (scan swap, macro placement, chain stitching); the
equivalence check of sign-off covers it at the end.
