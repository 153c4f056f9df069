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

**Status: not signed off.** The design is placed with its scan chains
stitched. Clock tree, routing, GDS and the full sign-off run are not done yet.
The layout figures below come from a clean run of the flow files of commit
`fe63c62` (CI's `make ci-flow` at 8 threads), and the test figures from
`make test` on the same RTL and testbench.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk_core` | 1.0 ns at SS | worst setup slack +15.81 ps, TNS 0, at detailed placement with ideal clocks; fast hold -0.12 ps (24 endpoints, the worst at pixel-port flops) before hold repair | `make ci-flow` |
| Symbol cycles | 216/COLUMNS + 30 at most | 216 at COLUMNS = 1 | bench `workload` |
| Instances | about 50,000 | 46,296 placed (47,814 synthesized), no tree or routing yet | `make ci-flow` |
| Utilization | 52% | 51.73% at the floorplan | `checks/floorplan_targets.tcl` |
| Outline | 3:2 height to width | 1.5000 (core 173.9 x 260.8 um) | `checks/floorplan_targets.tcl` |
| SLVT share | at most 35% of cells | 5.99% at placement | `checks/slvt_share.tcl` |
| Testbench | every run passes | 12 of 12 runs pass | `signoff --only bench` |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.2% of branches | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `signoff --only mutants` |
| Skew | 80 ps per domain | not measured, no clock tree yet | |
| Static IR drop | 3% per rail | not measured by sign-off yet | |
| Manufacturability rules | clean rules report | not run on a routed database yet | |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the reference model
(`model/`), the RTL of every unit, the self-checking testbench with its
twelve runs, the constraints of both modes, and the flow through detailed
placement with the manufacturability rules in force (padding, reserved M6 and
M7 tracks).

Open:

- Nine scan chains are stitched after global placement (eight of 1,575 or
  1,576 flops on `clk_core`, one of 361 on `pclk`). The scan shift
  simulation (`make scan-shift`) has passed only on a placed database, since
  no final database exists.
- The clock tree, routing, fill and GDS stages are not built, so the full
  sign-off run, skew, IR drop, DRC, LVS and the rules report on the routed
  database have not run.
- The clock tree and routing hooks are written and under trial. No clock tree
  run has met the 80 ps skew yet.
- The `scan_en` net is unbuffered at placement (13,087 slew violations, all
  on its SE pins), because the functional SDC holds it constant. The flow
  needs the scan controls free before the shift mode can pass.
- At power-up `rst_core_n` must end after `presetn` has been low for 4 `pclk`
  cycles, because the crossing's pclk-side request flop is unknown until then
  (review row R21, open).
- Two mutants survive (the `window_gone` wrap constant and a `job_valid`
  clear in the sequencer). By a reading of the design neither changes an
  output, which no tool has proved.
- The four-state and scan shift simulations run from make, outside CI, and
  there is no `make signoff` target yet.

## Using the repository

You need these tools on the path: `signoff` (the sign-off command, which is the
project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and
Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and Python 3 with
`venv`.

| Command | What it does |
|---|---|
| `make test` | The test command: sign-off's lock, design, bench, coverage and mutants checks, the reference model's tests, the COLUMNS sweep and the own checks' failing cases |
| `make place` | Synthesis, floorplan, placement and scan stitching into `build/spm` |
| `make four-state` | The four-state reset simulation of the synthesized netlist in Icarus, and its broken copy |
| `make scan-shift` | The scan shift through every chain of `build/spm/final.odb`, and its broken copy |
| `make ci-flow` | The flow through detailed placement with its checks, `signoff --early` and the floorplan targets, as CI runs it |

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
