# Irkut-SPM

Irkut-SPM is the symbology position monitor of one display head of a cockpit
display processor. It taps the compositor's pixel stream on `clk_core`
(1.0 GHz), keeps the last 32 lines as 8-bit luma in sixteen line-bank SRAMs,
and checks every symbol of the display list. For each symbol it matches the
symbol's 16x16 template at every offset within 4 pixels, fits the best match
to 1/16 pixel, and reports the measured offset with a position-error or
missing-symbol flag. The block is one flat level, `spm`, closed on ASAP7 at
the slow corner (0.63 V, 100 C) with 20 SRAM macros.

![Routed layout of release 1.2](runs/spm_routed.png)

**Status: release 1.2 is the signed-off release. The RTL on this branch
mends three defects of release 1.2's sequencer, and its layout is not yet
signed off.** Release 1.2 gives wrong results for legal input in three
cases, each now covered by a bench test that fails on release 1.2's RTL.

| Defect in release 1.2 | Mend | Bench test |
|---|---|---|
| A command accepted one to four edges after a frame's first beat was ordered before that frame start, so its list was searched on the wrong frame or came back as `FRAME_MISSED` | Each half's status at the command port is delayed by the four edges that a frame start takes to reach the sequencer | `frame_order` |
| An entry whose window never completed in its frame was measured with the next frame's lines | Each half keeps the lines written when its frame ended, and only those complete its windows | `window_end` |
| A pending entry was searched and excluded with the size held when its search started | Each half keeps the width and height of its frame, which the capture hands over with the frame start | `frame_size` |

The mends are commit `494b01d`. The layout of the mended RTL is a new run of
the whole flow (`make signoff` from an empty build folder), which takes about
six hours on this machine and has not ended, so no signed-off layout figure
of the mended RTL stands here. Its figures so far are in the record
`runs/frame_handling.rst`. Every layout figure below, and the picture above,
is release 1.2's, from its release run at commit `3d5d19d`. The bench,
coverage and mutants figures come from the mended RTL.

Release 1.2 is commit `3d5d19d`. Its `make signoff` built the routed
database, its ECO, a last route and the GDS in a build folder that started
empty, and the sign-off command judged that database in both modes. Every
check of the command passed (`SIGNOFF PASS spm: 28 passed`), and so did the
release bars (`signoff run --release`). One of the project's own sign-off
checks missed: the rules report finds one 0.12 um M4 step of one clock trunk
net outside pin access (3 shapes, the wire and its two via landings), so the
block is not signed off with the rules report clean. That item stands in
`signoff/pending` with its figure and cause, after five attempts, and stays
listed (record `runs/release_1_2.rst`).

Release 1.3, separate x and y position limits as a functional ECO on release
1.2's routed database, is deferred and not signed off. Its patches and
scripts stay in `eco/` with `signoff/spm_eco.toml`, outside the build and CI,
and they run at commit `9481613`, where `make signoff` builds release 1.2's
database and then the patch (record `runs/release_1_3.rst`).

Release 1.1 (commit `aef933c`) passed the same release bars with 221 trunk
pieces (229 counted with the wire patches that its report missed). Release
1.0 (commit `2b4a79e`) passed them with 219. Release 1.2 routes the clock
trunk nets alone before every other net and holds their wires while the rest
routes (`runs/trunk_preroute.rst`).

## Targets and results

The layout rows are release 1.2's, from its release run at commit `3d5d19d`.
The testbench, coverage and mutants rows are the mended RTL's, from the
sign-off command's bench, coverage and mutants checks at commit `6a4e9ee`,
whose RTL and bench later commits leave unchanged.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk_core` | 1.0 ns at SS | setup worst slack +0.56 ps (func, `search_control.outstanding[26]` to `stream_template[1]`), TNS 0 | `signoff run` |
| Hold | no negative slack at any corner | +3.7 ps at FF, +9.5 ps at TT, +18.4 ps at SS, in both modes | `signoff run` |
| Clock slew | sign-off's limit, 60 ps at TT | 40.2 ps at most | `signoff run` |
| Skew | 80 ps per domain | `clk_core` 70.2 ps at SS, 54.7 at TT, 47.7 at FF; `pclk` 33.1 ps at most | `tests/signoff_checks.sh` |
| Port registers | sign-off's limit, 50 ps from the mean arrival | 28.2 ps at SS, 19.3 at TT, 15.3 at FF | `signoff run` |
| Symbol cycles | 216/COLUMNS + 30 at most | 216 at COLUMNS = 1 | bench `workload` |
| Instances | about 50,000 | 50,371 standard cells without filler and taps (47,193 synthesized) | `signoff run` |
| Utilization | 52% | 53.43% routed | `signoff run` |
| Outline | 3:2 height to width, 46,300 to 48,200 um2 | die 177.228 x 265.950 um, 1.5006, 47,134 um2 | `signoff run` |
| SLVT share | at most 35% of cells | 6.00% (3,024 of 50,371) | `checks/slvt_share.tcl` |
| Static IR drop | 3% per rail | 1.79% on VDD, 0.99% on VSS (estimate, SRAMs at the stated power) | `signoff run` |
| Power | recorded | 115.9 mW at TT on the workload, 97.5 mW of it the SRAMs' stated power (estimate) | `signoff run` |
| Manufacturability rules | clean rules report | padding, reserved tracks and the measured trunk spacing clean; one 0.12 um M4 step (3 shapes) of one trunk net outside pin access | `checks/rules_report.tcl` |
| Routing and DRC | clean | 0 router markers; DRC deck clean beyond the stock block's classes; LVS clean | `signoff run` |
| Testbench | every run passes | 12 of 12 runs on the mended RTL, with the tests `frame_order`, `window_end` and `frame_size` in them; release 1.2's 12 runs also passed on both of its netlists | `signoff run` |
| Coverage | 90% of lines and branches | 99.6% of lines (1,021 of 1,025), 99.3% of branches (402 of 405) | `signoff run`, in CI |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; both survivors proved equivalent | `signoff run`, in CI, and `make formal-mutants` |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the reference model
(`model/`), the RTL of every unit, the self-checking testbench with its
twelve runs, the constraints of both modes, and the flow from RTL to a routed
database, its ECO and GDS with the manufacturability rules in force. The die
is 3:2 at 52% utilization of the frozen netlist, and stacked banks stand
apart by the gap that their pins need, so detailed routing converges at the
flow's default iteration limit with no marker. Hold passes at every corner
in both modes after the ECO's repair on the extracted wires, every scan input
keeps its port buffer, and the ECO repairs slew on the routed wires. The
register crossing is correct for either reset order and for either reset
alone (review rows R21 and R22, `make formal`). Nine scan chains are stitched,
and the scan shift simulation through every chain and the four-state reset
simulation pass. The hand-off views build with `make views` and are read back
with `make views-readback` (`doc/integration.rst`).

Closed since the first full pass: the bank markers, hold at FF, the scan
port buffers, the 3:2 die, the power-up reset order and the two mutants. The
clock skew closed at the third attempt, once global routing no longer sent
the trunk nets round the bank field (`runs/pad_track_blocks.rst`). Release
1.1 added plain SDC and supply pins to the hand-off views, the earliest output
of each interface at each corner, an ECO that stops on a clock gate enable
miss or a slew miss it cannot size away, and the wait states of a refused core
access in the interface. Release 1.2 routes the 378 trunk nets alone after
global routing and holds their wires through the detailed route and the ECO,
and the rules report measures the trunk spacing on the wires (review rows R31
and R32).

Open: the layout of the mended RTL. Its run of the whole flow from an empty
build folder had passed the detailed route with no violation and the ECO,
and was in its last route when this README was written. Before the ECO, setup at SS was +31.8 ps and
hold -15.2 ps at FF, against which the ECO inserted 9 hold buffers (record
`runs/frame_handling.rst`). Until the run ends and the sign-off command passes
on it, the block built from this branch is not signed off. Equivalence and
the gate-level bench have run on the mended RTL's netlists only up to the
clock tree database, and the RTL comparison not at all.
`doc/integration.rst` gives the duty cycle that `clk_core` needs from release
1.2's worst setup endpoint, which bounds the half-cycle paths from below.
`scripts/half_cycle_slack.tcl` reports the slack of those paths themselves on
a routed database.

Open, in `signoff/pending`:

- The rules report finds one M4 step of 0.12 um with its two via landings on
  the trunk net `clknet_0_sad_slice[4].sad_row.gen_word[1].word_clock`
  outside pin access, against 221 pieces in release 1.1 and 219 in release
  1.0. The trunk pre-route leaves none, and the route and the held ECO keep
  it so. The last route, in which every wire is ordinary, mends 65 corner and
  end-of-line spacing markers that the router does not check against held
  wiring, and it moved this net's M4 away from another trunk there. Five
  attempts have not closed it, and it stays listed.

Open outside sign-off: a top-level global router sees no capacity on the
abstract's reserved M6 and M7 tracks, because it widens the block's
obstructions, and needs `-allow_congestion` to plan over the block. The
detailed route then crosses on the reserved tracks with no marker
(`runs/views_readback.rst`).

In release 1.2, setup at SS is +0.56 ps on a sequencer path (`search_control.outstanding[26]`
to `stream_template[1]`), where release 1.1 had +22.9 ps on a bank address.
The margin is met but thin. Hold at FF on the command inputs is +10.8 ps at
the thinnest (`cmd_data[3]`) and +20.9 ps on `cmd_data[6]`, whose hold repair
must make up the about 40 ps by which `cmd_in.skid[0]` is clocked after the
port registers' mean arrival. The thinnest hold of the block is +3.7 ps inside
the core.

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
Equivalence and the gate-level bench passed on its synthesized and clock tree
netlists, and the rest of sign-off waits for its layout.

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
| `make eco` | The whole flow to the routed database, its ECO, the last route and the GDS (`build/spm/eco.odb`, `eco.gds`, `eco.def`, `eco.v`, `eco.spef`) |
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
repeat exactly at these counts. From an empty folder, `make eco` of release
1.2's RTL took about 5.5 hours on 15 cores and about 27 GB of memory at its
peak, most of it in the last route (79 minutes), the trunk pass (74), the ECO
(61) and detailed routing (51). Each detailed route needs about 25 GB, so two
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
