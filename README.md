# Irkut-SPM

Irkut-SPM is the symbology position monitor of one display head of a cockpit
display processor. It taps the compositor's pixel stream on `clk_core`
(1.0 GHz), keeps the last 32 lines as 8-bit luma in sixteen line-bank SRAMs,
and checks every symbol of the display list. For each symbol it matches the
symbol's 16x16 template at every offset within 4 pixels, fits the best match
to 1/16 pixel, and reports the measured offset with a position-error or
missing-symbol flag. The block is one flat level, `spm`, closed on ASAP7 at
the slow corner (0.63 V, 100 C) with 20 SRAM macros.

![Placed layout](runs/spm_placed.png)

**Status: not signed off.** The design is placed. Clock tree, routing, GDS and
the full sign-off run are not done yet. The figures below come from commit
`c444e60` and the run named beside each.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk_core` | 1.0 ns at SS | worst setup slack +9.76 ps, TNS 0, at detailed placement with ideal clocks | `make place` |
| Symbol cycles | 216/COLUMNS + 30 at most | 216 at COLUMNS = 1 | bench `workload` |
| Instances | about 50,000 | 42,778 placed (44,070 synthesized), no tree or routing yet | `make place` |
| Utilization | 52% | 51.13% at the floorplan | `checks/floorplan_targets.tcl` |
| Outline | 3:2 height to width | 1.5009 | `checks/floorplan_targets.tcl` |
| SLVT share | at most 35% of cells | 7.14% at placement | `checks/slvt_share.tcl` |
| Testbench | every run passes | 11 of 11 runs pass | `signoff --only bench` |
| Coverage | 90% of lines and branches | 99.4% of lines, 99.0% of branches | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | `signoff --only mutants` |
| Skew | 80 ps per domain | not measured, no clock tree yet | |
| Static IR drop | 3% per rail | not measured by sign-off yet | |
| Manufacturability rules | clean rules report | not run on a routed database yet | |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the reference model
(`model/`), the RTL of every unit, the self-checking testbench with its
eleven runs, the constraints of both modes, and the flow through detailed
placement with the manufacturability rules in force (padding, reserved M6 and
M7 tracks).

Open:

- Scan chains are not stitched. The scan flops are swapped in and their SE pins
  are on `scan_en`, but SI is tied.
- The clock tree, routing, fill and GDS stages are not built, so the full
  sign-off run, skew, IR drop, DRC, LVS and the rules report on the routed
  database have not run.
- Flat synthesis merges equal registers, so the falling-edge input registers
  of the sixteen line banks share one set of write-data flops instead of one
  beside each macro, and the sixteen slices share one position register.
- OPEN_27 of 30, 19 of 20

## Using the repository

You need these tools on the path: `signoff` (the sign-off command, which is the
project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and
Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and Python 3 with
`venv`.

| Command | What it does |
|---|---|
| `make test` | The test command: sign-off's lock, design, bench, coverage and mutants checks, the reference model's tests, the COLUMNS sweep and the own checks' failing cases |
| `make place` | Synthesis, floorplan and placement into `build/spm` |
| `make ci-flow` | The flow through global placement with its checks, `signoff --early` and the floorplan targets, as CI runs it |

`make test` ends with a line `tests: N passed, M failed`. `.ci/run` runs
`make test` and `make ci-flow`.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | The specification, with its floorplan, clocking and the derivation of sizes and margins |
| `doc/interface.rst` | Ports, registers, word formats, resets and every rule seen at the ports |
| `doc/design_review.rst` | The faults found in the plan, their fixes and the runs that cover them |
| `doc/constraints.rst` | The constraints of both modes and the project's own layout checks |
| `flow/README.rst` | The physical flow's stages and settings |
| `tb/README.rst` | The testbench runs |
| `runs/README.rst` | The table of runs and their records |
