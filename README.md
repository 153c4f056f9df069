# Irkut-SPM

Irkut-SPM is the symbology position monitor of one display head of a cockpit
display processor. It taps the compositor's pixel stream on `clk_core`
(1.0 GHz), keeps the last 32 lines as 8-bit luma in sixteen line-bank SRAMs,
and checks every symbol of the display list. For each symbol it matches the
symbol's 16x16 template at every offset within 4 pixels, fits the best match
to 1/16 pixel, and reports the measured offset with a position-error or
missing-symbol flag. The block is one flat level, `spm`, closed on ASAP7 at
the slow corner (0.63 V, 100 C) with 20 SRAM macros.

![Routed layout](runs/spm_routed.png)

**Status: not signed off.** The design is routed, its GDS is written, and
the full sign-off run has been made once in both modes: `SIGNOFF FAIL` with
24 checks passed and four failed (routing, slack, clocks, electrical), each
miss listed with its figure and cause in `signoff/pending`. Two of the
project's own sign-off checks also miss (clock skew at SS and the clock trunk
rule). The figures below come from that run, on the flow files of commit
`b43a0b2` and the RTL of commit `19c12d1` (record
`runs/signoff_first_pass.rst`). Every stage's inputs are unchanged since, so
`make eco` at the head of main rebuilds the same database.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk_core` | 1.0 ns at SS | setup worst slack +28.5 ps, TNS 0 | `signoff run` |
| Hold | no negative slack at any corner | -2.0 ps at FF in both modes (6 endpoints, -8.9 ps in all); +8.2 ps at SS | `signoff run` |
| Skew | 80 ps per domain | `clk_core` 90.9 ps at SS, 68.2 at TT, 61.4 at FF; `pclk` 22.3 ps at most | `tests/signoff_checks.sh` |
| Port registers | sign-off's limit, 50 ps from the mean arrival | 57.4 ps at SS (one register), 45.2 at TT, 40.9 at FF | `signoff run` |
| Symbol cycles | 216/COLUMNS + 30 at most | 216 at COLUMNS = 1 | bench `workload` |
| Instances | about 50,000 | 51,855 standard cells without filler and taps (47,794 synthesized) | `signoff run` |
| Utilization | 52% | 51.92% at the floorplan, 53.82% routed | `checks/utilization.tcl` |
| Outline | 3:2 height to width | 1.5000 (core 173.9 x 260.8 um) | `checks/floorplan_targets.tcl` |
| SLVT share | at most 35% of cells | 5.52% | `checks/slvt_share.tcl` |
| Static IR drop | 3% per rail | 0.74% on VDD, 0.62% on VSS (estimate, SRAMs at the stated power) | `signoff run` |
| Power | recorded | 118.5 mW at TT on the workload, 97.5 mW of it the SRAMs' stated power (estimate) | `signoff run` |
| Manufacturability rules | clean rules report | padding and reserved tracks clean; 1,051 trunk wire pieces on M4 outside pin access | `checks/rules_report.tcl` |
| Routing and DRC | clean | 12 router markers between abutted banks; DRC deck clean beyond the stock block's classes; LVS clean | `signoff run` |
| Testbench | every run passes | 12 of 12 runs on RTL, and on both netlists from four starts | `signoff run` |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.2% of branches | `signoff run`, in CI |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `signoff run`, in CI |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the reference model
(`model/`), the RTL of every unit, the self-checking testbench with its
twelve runs, the constraints of both modes, and the flow from RTL to a routed
database and GDS with the manufacturability rules in force. Nine scan chains
are stitched (eight on `clk_core`, one on `pclk`, falling-edge flops at their
heads), and the scan shift simulation through every chain and the four-state
reset simulation on both netlists pass on this database. Equivalence, the RTL
comparison, crossings, LVS, the power grid, IR drop and the DRC deck pass.

Open, each in `signoff/pending`:

- Twelve router markers where a line bank's `read_data[0]` pin meets the
  obstruction of the bank that abuts it. The floorplan needs a gap of one M4
  pitch between abutting banks (`runs/bank_abutment.rst`).
- Hold at FF misses by 2.0 ps on six endpoints, and five scan inputs have no
  port buffer. A repair of both by ECO on the routed database was tried and
  stopped, because its detailed routing took every net as unrouted
  (`runs/eco_repair_attempt.rst`).
- The skew of `clk_core` at SS is 90.9 ps against 80, and the head of chain 6
  (a falling-edge SRAM input register on `scan_in[6]`) is 57.4 ps from the
  port registers' mean at SS. A skew repair by ECO waits on a working ECO
  routing step.
- The rules report finds 1,051 pieces of M4 on clock trunk nets outside pin
  access.

Also open, outside sign-off:

- At power-up `rst_core_n` must end after `presetn` has been low for 4 `pclk`
  cycles, because the crossing's pclk-side request flop is unknown until then
  (review row R21).
- Two mutants survive (the `window_gone` wrap constant and a `job_valid`
  clear in the sequencer). By a reading of the design neither changes an
  output, which no tool has proved.
- The chain reorder leaves the old `scan_out` nets with the ports' names; the
  ECO stage renames them (`runs/scan_out_reconnect.rst`).

## RTL freeze

The RTL is frozen at commit `19c12d1`, which is the RTL of the full sign-off
run above: the bench, coverage, mutants, equivalence and the RTL comparison
passed on it, and coverage runs in CI. A later change to `rtl/` needs a
reason from a report, a review finding or a failing test, named in its commit
and here. Review row R21 is such a reason, and is not yet acted on.

## Using the repository

You need these tools on the path: `signoff` (the sign-off command, which is the
project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and
Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and Python 3 with
`venv`.

| Command | What it does |
|---|---|
| `make test` | The test command: sign-off's lock, design, bench, coverage and mutants checks, the reference model's tests, the COLUMNS sweep and the own checks' failing cases |
| `make place` | Synthesis, floorplan, placement and scan stitching into `build/spm` |
| `make ci-flow` | The flow through detailed placement with its checks, `signoff --early` and the floorplan targets, as CI runs it |
| `make eco` | The whole flow to the routed database, its ECO and the GDS (`build/spm/eco.odb`, `eco.gds`, `eco.def`, `eco.v`, `eco.spef`) |
| `make signoff` | `make eco`, then the full sign-off run in both modes and the own sign-off checks (`tests/signoff_checks.sh`); it fails unless both pass |
| `make signoff-checks` | The own sign-off checks alone |
| `make views` | The hand-off views in `build/spm/views`: abstract, netlist, constraints, and Liberty and SPEF at SS, TT and FF |
| `make scan-shift`, `make four-state` | The scan shift and four-state simulations alone, each with its broken copy |
| `make picture`, `make routed-picture` | The placed and routed pictures in `runs/` |

`make test` ends with a line `tests: N passed, M failed`. `.ci/run` runs
`make test` and `make ci-flow`. The flow runs its OpenROAD steps at 6 threads
and detailed routing at 12 (`NUM_CORES`, `ROUTE_CORES`); results repeat
exactly at these counts. `make eco` takes about three hours on 15 cores,
most of it in detailed routing, and the sign-off run about 25 minutes more.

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
| `signoff/pending` | Every sign-off item that is not met, with its figure and cause |
