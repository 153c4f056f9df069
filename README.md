# Irkut-SPM

Irkut-SPM is the symbology position monitor of one display head of a cockpit
display processor. It taps the compositor's pixel stream on `clk_core`
(1.0 GHz), keeps the last 32 lines as 8-bit luma in sixteen line-bank SRAMs,
and checks every symbol of the display list. For each symbol it matches the
symbol's 16x16 template at every offset within 4 pixels, fits the best match
to 1/16 pixel, and reports the measured offset with a position-error or
missing-symbol flag. The block is one flat level, `spm`, closed on ASAP7 at
the slow corner (0.63 V, 100 C) with 20 SRAM macros.

![Routed layout of the mended RTL at commit 8363618](runs/spm_routed.png)

**Status: not signed off. The RTL on this branch mends three defects of
release 1.2's sequencer. Its layout at commit `8363618` passes the sign-off
command (`SIGNOFF PASS spm: 27 passed`) and every own check but the rules
report, which counts 5 violations on one clock trunk net outside pin
access.**
Release 1.2 gives wrong results for legal input in three cases, each now
covered by a bench test that fails on release 1.2's RTL.

| Defect in release 1.2 | Mend | Bench test |
|---|---|---|
| A command accepted one to four edges after a frame's first beat was ordered before that frame start, so its list was searched on the wrong frame or came back as `FRAME_MISSED` | Each half's status at the command port is delayed by the four edges that a frame start takes to reach the sequencer | `frame_order` |
| An entry whose window never completed in its frame was measured with the next frame's lines | Each half keeps the lines written when its frame ended, and only those complete its windows | `window_end` |
| A pending entry was searched and excluded with the size held when its search started | Each half keeps the width and height of its frame, which the capture hands over with the frame start | `frame_size` |

The mends are commit `494b01d`. Their layout was built by `make signoff` at
commit `8363618` from an empty build folder, and the sign-off run and the own
checks ran beside each other on its database. The clock tree stage splits
every clock trunk net whose estimated slew exceeds 60 ps at SS, which mends
the `clk_core` skew of 80.2 ps at FF that the layout of commit `24b99e5`
missed (record `runs/trunk_split.rst`). The skew is now 62.0 ps at SS, 54.3
at TT and 49.2 at FF, without a clock ECO. The flow has no clock ECO stage.
Its scripts, `flow/eco_clock.tcl` and `flow/eco_clock_lists.tcl`, stay in the
tree outside the build and CI, and `make signoff` runs them at commit
`24b99e5`. The rules report's trunk violations stand in `signoff/pending`
with its cause. The release bars (`signoff run --release`) were not run,
since an item is open.

The routes after the trunk stage now hold every clock trunk (commit
`f1a3236`). The ECO's route and each try of the last route keep the trunk
wires as special wiring, with an obstruction one track pitch wide around each
trunk box on M2 to M4, so the router mends corner and end-of-line markers
beside a trunk by moving the other net. A trunk net that must be routed
again, for an ECO edit, a marker or DRT-1231, is routed alone with M2 to M4
blocked outside its pin access, as in the trunk stage (record
`runs/trunk_keep_out.rst`). The layout of this flow has not been finished,
so the rules report has not judged it. Every figure below stays the layout
of commit `8363618`, which the earlier last route made.

No release of the block has been signed off. Release 1.2 (commit `3d5d19d`)
passed the sign-off command and its release bars, but its rules report found
one 0.12 um M4 step of a clock trunk net, which stood in `signoff/pending`
(record `runs/release_1_2.rst`). Releases 1.1 (`aef933c`) and 1.0 (`2b4a79e`)
passed the same release bars with 221 and 219 trunk pieces in their rules
reports, and were not signed off either. Release 1.3, separate x and y
position limits as a functional ECO on release 1.2's routed database, is
deferred. Its patches and scripts stay in
`eco/` with `signoff/spm_eco.toml`, outside the build and CI, and they run at
commit `9481613` (record `runs/release_1_3.rst`).

## Targets and results

Every row comes from `make signoff` at commit `8363618` from an empty build
folder, with the sign-off run `signoff run signoff/spm.toml --record` and
`tests/signoff_checks.sh` beside it, or from `scripts/half_cycle_slack.tcl`
on the same database. The bench, coverage and mutants rows come from the
same run, and also from `make test` and the gate-level runs on the
synthesized netlist at commit `8feb484`, whose bench adds the test
`searching`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk_core` | 1.0 ns at SS | setup worst slack +19.7 ps (func, `sad_sum.map_sad[126]` to `sad_sum.right_group[16]`), TNS 0 | `signoff run` |
| Hold | no negative slack at any corner | +5.4 ps at FF, +8.8 ps at TT, +9.1 ps at SS, in both modes | `signoff run` |
| Clock slew | sign-off's limit, 60 ps at TT | 50.6 ps at most | `signoff run` |
| Skew | 80 ps per domain | `clk_core` 62.0 ps at SS, 54.3 at TT, 49.2 at FF; `pclk` 33.8 ps at most | `tests/signoff_checks.sh` |
| Port registers | sign-off's limit, 50 ps from the mean arrival | 28.2 ps at SS, 12.6 at TT, 9.5 at FF | `signoff run` |
| Duty cycle of `clk_core` | stated in the integration notes | high phase 464.0 to 596.5 ps (S_in 36.0 ps, S_out 96.5 ps) | `scripts/half_cycle_slack.tcl` |
| Symbol cycles | 216/COLUMNS + 30 at most | 216 at COLUMNS = 1 | bench `workload` |
| Instances | about 50,000 | 51,737 standard cells without filler and taps (47,699 synthesized) | `checks/slvt_share.tcl` |
| Utilization | 52% | 51.86% at the floorplan, 53.60% routed | `checks/utilization.tcl` |
| Outline | 3:2 height to width, 46,300 to 48,200 um2 | die 177.498 x 266.220 um, 1.4998, 47,254 um2 | `signoff run` |
| SLVT share | at most 35% of cells | 5.37% (2,780 of 51,737) | `checks/slvt_share.tcl` |
| Static IR drop | 3% per rail | 1.79% on VDD, 0.99% on VSS (estimate, SRAMs at the stated power) | `signoff run` |
| Power | recorded | 116.7 mW at TT on the workload (estimate) | `signoff run` |
| Manufacturability rules | clean rules report | padding, reserved tracks and the measured trunk spacing clean; **5 violations on one trunk net outside pin access, an M3 wire of 4.68 um and four small M3 and M4 pieces at its end** | `checks/rules_report.tcl` |
| Routing and DRC | clean | 0 router markers; DRC deck clean beyond the stock block's classes; LVS clean | `signoff run` |
| Testbench | every run passes | 12 of 12 runs on the RTL and on the final netlist, with the tests `frame_order`, `window_end` and `frame_size` in them; at `8feb484`, with the test `searching`, 12 of 12 on the RTL and on the synthesized netlist, and the final netlist not run | `signoff run`, `make test`, `signoff run --only gatesim` |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.3% of branches, the same at `8feb484` | `signoff run`, in CI |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20, the same at `8feb484`; both survivors proved equivalent | `signoff run`, in CI, and `make formal-mutants` |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the reference model
(`model/`), the RTL of every unit, the self-checking testbench with its
twelve runs, the constraints of both modes, and the flow from RTL to a routed
database, its ECO, the last route and GDS with the manufacturability rules
in force. The die is 3:2 at 52% utilization of the
frozen netlist. Hold passes at every corner in both modes. The register
crossing is correct for either reset order and for either reset alone (review
rows R21 and R22, `make formal`). Nine scan chains are stitched, and the scan
shift simulation through every chain and the four-state reset simulation pass
on the final database. Equivalence, the RTL comparison and the gate-level
bench pass on the mended RTL's final netlist. The `clk_core` and `pclk` skew
is within 80 ps at every corner. `make views` and `make views-readback` pass
on the database, with the faulty copy failing as it should.

Open, in `signoff/pending`: the rules report counts 5 violations on the
trunk net `clknet_2_3_0_clk_core_regs` outside pin access. The trunk
pre-route leaves none, and the last route of that layout, with every wire
ordinary, moved it there, as it moved one piece in each layout since release
1.2. The present flow holds the trunks in that route, and its layout has not
been built.

Open outside sign-off: a top-level global router sees no capacity on the
abstract's reserved M6 and M7 tracks, because it widens the block's
obstructions, and needs `-allow_congestion` to plan over the block
(`runs/views_readback.rst`). The last route stopped twice with DRT-1231 on
register pins inside `sad_slice[7]`, where the slice's word clock trunks take
M2 to M4 beside them, and ended with 0 violations in its third try after
routing both pins' nets again. Each try spends 34 minutes in two iterations
that change no wire.

The bench test `searching` reads `STATUS.SEARCHING` during a band's search
and while the search waits for a window or for result queue space. It passes
on the RTL and on the synthesized netlist at commit `8feb484`. It has not run
on the final netlist, since the layout was not built again for a change of
the bench alone. The RTL is the same as at commit `8363618`.

Hold at FF is +5.4 ps at the thinnest, from the template stream into a
slice. The margin is met but thin.

## RTL freeze

The RTL was frozen at commit `19c12d1` and changed once after that, at commit
`446d733`, for review row R21 (a random request served at power-up when the
core left reset first) and row R22 (a half read twice, found by the proof of
a surviving mutant). The bench, coverage, mutants, equivalence and the RTL
comparison passed on the new RTL in the release run. A later change to `rtl/`
needs a reason from a report, a review finding or a failing test, named in its
commit and here.

The RTL changed again at commit `494b01d`, for the three sequencer defects
in the table above, each shown by a bench run that fails on the RTL before
it. The bench, coverage and mutants checks pass on the new RTL (`make test`).
Equivalence, the RTL comparison and the gate-level bench passed on its final
netlist in the sign-off run of its layout.

## Using the repository

You need these tools on the path: `signoff` (the sign-off command, which is the
project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and
Yosys (with `read_slang`), SymbiYosys with Z3, Yices and ABC, Verilator, Icarus
Verilog, KLayout and Python 3 with `venv`.

| Command | What it does |
|---|---|
| `make test` | The test command: sign-off's lock, design, bench, coverage and mutants checks, the reference model's tests, the COLUMNS sweep and the own checks' failing cases |
| `make place` | Synthesis, floorplan, placement and scan stitching into `build/spm` |
| `make ci-flow` | The flow through detailed placement with its checks, `signoff --early` and the floorplan targets, as CI runs it |
| `make eco` | The whole flow to the routed database, its ECO, the last route around the held trunks and the GDS (`build/spm/eco.odb`, `eco.gds`, `eco.def`, `eco.v`, `eco.spef`) |
| `make signoff` | `make eco`, then the full sign-off run in both modes and, beside it, the own sign-off checks (`tests/signoff_checks.sh`); it fails unless both pass |
| `make signoff-checks` | The own sign-off checks alone |
| `make views` | The hand-off views in `build/spm/views`: GDS, abstract, netlist, and plain SDC of both modes, Liberty, SPEF and the earliest outputs at SS, TT and FF |
| `make views-readback` | The views read back against the routed database, with a faulty copy of the views that must fail |
| `make formal` | Proofs of the register crossing, with the crossing before its fix that must fail |
| `make formal-mutants` | Equivalence proofs of two surviving mutants, with two changes that must fail |
| `make scan-shift`, `make four-state` | The scan shift and four-state simulations of the final database alone, each with its broken copy |
| `make picture`, `make routed-picture` | The placed and routed pictures in `runs/` |

`make test` ends with a line `tests: N passed, M failed`. `.ci/run` runs
`make test` and `make ci-flow`. The flow runs its OpenROAD steps at 6
threads and detailed routing at 12 (`NUM_CORES`, `ROUTE_CORES`), and results
repeat exactly at these counts. From an empty folder, `make eco` at commit
`8363618` needs about 4.2 hours on 15 cores and about 28 GB of memory at its
peak: 2.2 hours up to the ECO, with the trunk pass (39 minutes), the detailed
route (24) and the ECO (20), and then the last route (108 minutes in three
tries). Each detailed route needs about 25 GB, so two
of them cannot run side by side on a 48 GB machine.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | The specification, with its floorplan, clocking and the derivation of sizes and margins |
| `doc/interface.rst` | Ports, registers, word formats, resets and every rule seen at the ports |
| `doc/integration.rst` | What you need to place the block: views, outline, pins, supply, clocks, budgets, resets, scan |
| `doc/design_review.rst` | The faults found in the plan, their fixes and the runs that cover them |
| `doc/constraints.rst` | The constraints of both modes and the project's own layout checks |
| `flow/README.rst` | The physical flow's stages and settings |
| `formal/README.rst` | The formal checks |
| `tb/README.rst` | The testbench runs |
| `runs/README.rst` | The table of runs and their records |
| `signoff/pending` | Every sign-off item that is not met, with its figure and cause |
