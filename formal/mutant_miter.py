# Mutant miter builder

import sys
from pathlib import Path

from pyosys import libyosys as ys

RTL = [
    "formal/mutant_cells.sv",
    "rtl/spm_pkg.sv",
    "rtl/spm_clock_gate.sv",
    "rtl/spm_sync.sv",
    "rtl/spm_reset_sync.sv",
    "rtl/spm_cdc_handshake.sv",
    "rtl/spm_apb.sv",
    "rtl/spm_core_access.sv",
    "rtl/spm_capture.sv",
    "rtl/spm_cmd_in.sv",
    "rtl/spm_template_store.sv",
    "rtl/spm_sequencer.sv",
    "rtl/spm_line_banks.sv",
    "rtl/spm_sad_row.sv",
    "rtl/spm_sad_sum.sv",
    "rtl/spm_search_control.sv",
    "rtl/spm_fit.sv",
    "rtl/spm_result.sv",
    "rtl/spm.sv",
]

UNITS = [
    "spm_reset_sync",
    "spm_apb",
    "spm_cdc_handshake",
    "spm_core_access",
    "spm_capture",
    "spm_cmd_in",
    "spm_template_store",
    "spm_sequencer",
    "spm_line_banks",
    "spm_sad_row",
    "spm_sad_sum",
    "spm_search_control",
    "spm_fit",
    "spm_result",
]

# Each mutant is the sequencer text that the bench's mutant changes, and the units kept around it.
# Registers listed as loose may differ between the copies, and each invariant is a clause of literals
# over named signals. The miter asserts both, with equal outputs, from the cycle after the start. Fact
# files bind further assertions into the units, and a mission-mode proof holds the scan enable low.
JOB_INVARIANTS = [
    # mutated job_valid only lingers after a take
    ["!gold.sequencer.job_valid", "gate.sequencer.job_valid"],
    ["gold.sequencer.job_valid", "!gate.sequencer.job_valid", "gold.search_control.next_valid"],
    ["gold.sequencer.job_valid", "!gate.sequencer.job_valid", "gold.sequencer.slot_reading"],
    ["gold.sequencer.job_valid", "!gate.sequencer.job_valid", "!gold.sequencer.entry_valid"],
    # job handshake of the original
    ["!gold.sequencer.job_valid", "gold.sequencer.entry_valid"],
    ["!gold.sequencer.entry_valid", "!gold.sequencer.fetch_landing"],
    ["!gold.sequencer.job_valid", "!gold.sequencer.slot_reading"],
    ["!gold.sequencer.job_valid", "!gold.sequencer.slot_done"],
    ["!gold.sequencer.slot_reading", "!gold.sequencer.slot_done"],
    ["!gold.search_control.next_valid", "gold.sequencer.slot_reading"],
]

WINDOW_TEXT = "assign window_gone = ((capture_line - overwrite_line) < 16'h8000) | half_expired[entry_half];"

JOB_TEXT = "end else if (job_ready) begin\n        job_valid <= 1'b0;"

MUTANTS = {
    "window_gone": {
        "old": WINDOW_TEXT,
        "new": "assign window_gone = ((capture_line - overwrite_line) < 16'h8002) | half_expired[entry_half];",
        "keep": ["spm_capture", "spm_sequencer", "spm_result"],
        "loose": [],
        "invariants": [],
        "facts": ["formal/mutant_window_facts.sv", "formal/mutant_block_facts.sv"],
        "mission": True,
        "reach": "gold.sequencer.issue",
    },
    # not equivalent, for the run that must fail
    "window_kept": {
        "old": WINDOW_TEXT,
        "new": "assign window_gone = ((capture_line - overwrite_line) < 16'h8000) | !half_expired[entry_half];",
        "keep": ["spm_capture", "spm_sequencer", "spm_result"],
        "loose": [],
        "invariants": [],
        "facts": ["formal/mutant_window_facts.sv", "formal/mutant_block_facts.sv"],
        "mission": True,
        "reach": "gold.sequencer.issue",
    },
    "job_clear": {
        "old": JOB_TEXT,
        "new": "end else if (!job_ready) begin\n        job_valid <= 1'b0;",
        "keep": ["spm_sequencer", "spm_search_control"],
        "loose": ["sequencer.job_valid"],
        "invariants": JOB_INVARIANTS,
        "facts": [],
        "mission": False,
        "reach": None,
    },
    # not equivalent, for the run that must fail
    "job_hold": {
        "old": JOB_TEXT,
        "new": "end else if (job_ready) begin\n        job_valid <= 1'b1;",
        "keep": ["spm_sequencer", "spm_search_control"],
        "loose": ["sequencer.job_valid"],
        "invariants": JOB_INVARIANTS,
        "facts": [],
        "mission": False,
        "reach": None,
    },
}

RESET = "core_reset.reset_n"


def fail(message):
    print(f"mutant_miter: {message}", file=sys.stderr)
    sys.exit(1)


def run(design, command):
    ys.run_pass(command, design)


# arguments
if len(sys.argv) != 3 or sys.argv[1] not in MUTANTS:
    fail(f"usage: yosys -y formal/mutant_miter.py -- {{{'|'.join(MUTANTS)}}} FOLDER")
mutant = MUTANTS[sys.argv[1]]
folder = Path(sys.argv[2])
folder.mkdir(parents=True, exist_ok=True)

# mutated sequencer
original = Path("rtl/spm_sequencer.sv").read_text()
if original.count(mutant["old"]) != 1:
    fail(f"the text of mutant {sys.argv[1]} is not found exactly once in rtl/spm_sequencer.sv")
mutated = folder / "spm_sequencer.sv"
mutated.write_text(original.replace(mutant["old"], mutant["new"]))

boxed = [unit for unit in UNITS if unit not in mutant["keep"]]
design = ys.Design()


def build(name, sequencer):
    files = [sequencer if path == "rtl/spm_sequencer.sv" else path for path in RTL] + mutant["facts"]
    boxes = " ".join(f"--blackboxed-module {unit}" for unit in boxed)
    run(design, "read_verilog -lib formal/mutant_boxes.v")
    run(design, f"read_slang --top spm --single-unit --ignore-timing {boxes} -Irtl {' '.join(files)}")
    run(design, "hierarchy -top spm")
    run(design, "proc")
    run(design, "expose -evert spm/t:spm_*")
    run(design, "hierarchy -top spm")
    run(design, f"rename spm {name}")


# original and mutated copies
build("gold", "rtl/spm_sequencer.sv")
run(design, "design -stash gold")
build("gate", str(mutated))
run(design, "design -copy-from gold -as gold gold")

# miter on one global clock
run(design, "miter -equiv -flatten -make_assert gold gate miter")
run(design, "hierarchy -top miter")
run(design, "chformal -lower")
module = design.top_module()
start = module.Initstate(ys.IdString("$mutant_start"))
later = module.Not(ys.IdString("$mutant_later"), start)

# checks from the cycle after the start
for cell in module.selected_cells():
    if cell.type.str() in ("$assert", "$assume"):
        enable = cell.getPort(ys.IdString("\\EN"))
        cell.setPort(ys.IdString("\\EN"), module.And(ys.IdString(f"$mutant_later_{cell.name.str()}"), enable, later))
run(design, "memory_map")
run(design, "techmap t:$shiftx")
run(design, "setundef -zero")
run(design, "formalff -declockgate")
run(design, "opt_clean")
run(design, "formalff -clk2ff -hierarchy -assume")
run(design, "opt_clean")
for cell in module.selected_cells():
    kind = cell.type.str()
    if (cell.is_builtin_ff() and kind != "$ff") or kind.startswith("$mem"):
        fail(f"cell {cell.name.str()} ({kind}) is left after the clock conversion")

# register pairs
bits = {}
for cell in module.selected_cells():
    if cell.type.str() != "$ff":
        continue
    for bit in cell.getPort(ys.IdString("\\Q")).to_sigbit_vector():
        if bit.wire is None:
            continue
        bits[(bit.wire.name.str(), bit.offset)] = bit
gold_bits = ys.SigSpec()
gate_bits = ys.SigSpec()
tight_gold = ys.SigSpec()
tight_gate = ys.SigSpec()
for (wire, offset), bit in sorted(bits.items()):
    if not wire.startswith("\\gold."):
        continue
    name = wire[len("\\gold."):]
    partner = bits.get(("\\gate." + name, offset))
    if partner is None:
        fail(f"register bit {wire}[{offset}] has no partner in the mutated copy")
    gold_bits.append(bit)
    gate_bits.append(partner)
    if name not in mutant["loose"]:
        tight_gold.append(bit)
        tight_gate.append(partner)
if 2 * gold_bits.size() != len(bits):
    fail(f"{len(bits)} register bits, {gold_bits.size()} pairs")
print(f"mutant_miter: {gold_bits.size()} register bit pairs, {tight_gold.size()} held equal")


def signal(literal, clause, place):
    wire = module.wire(ys.IdString("\\" + literal.lstrip("!")))
    if wire is None or wire.width != 1:
        fail(f"invariant signal {literal} is not a one-bit wire of the miter")
    if literal.startswith("!"):
        return module.Not(ys.IdString(f"$mutant_not_{clause}_{place}"), ys.SigSpec(wire))
    return ys.SigSpec(wire)


# core reset in the first cycle, same state after it
# A reset cycle still loads registers without reset from the state before it, which may differ.
reset = module.wire(ys.IdString(f"\\in_{RESET}"))
if reset is None:
    fail(f"input in_{RESET} is missing from the miter")
reset_low = module.LogicNot(ys.IdString("$mutant_reset_low"), ys.SigSpec(reset))
module.addAssume(ys.IdString("$mutant_reset_start"), reset_low, start)
reset_done = ys.SigSpec(module.addWire(ys.IdString("$mutant_reset_done")))
module.addFf(ys.IdString("$mutant_reset_step"), start, reset_done)
same = module.Eq(ys.IdString("$mutant_same"), gold_bits, gate_bits)
module.addAssume(ys.IdString("$mutant_same_start"), same, reset_done)

# scan enable low in mission mode
if mutant["mission"]:
    scan = module.wire(ys.IdString("\\in_scan_en"))
    if scan is None:
        fail("input in_scan_en is missing from the miter")
    scan_low = module.LogicNot(ys.IdString("$mutant_scan_low"), ys.SigSpec(scan))
    module.addAssume(ys.IdString("$mutant_mission"), scan_low, ys.SigSpec(True))

# invariants after the start
tight = module.Eq(ys.IdString("$mutant_tight"), tight_gold, tight_gate)
module.addAssert(ys.IdString("$mutant_tight_equal"), tight, later)
if mutant["loose"]:
    apart = module.Ne(ys.IdString("$mutant_apart"), gold_bits, gate_bits)
    module.addCover(ys.IdString("$mutant_loose_apart"), apart, later)
if mutant["reach"]:
    module.addCover(ys.IdString("$mutant_reach"), signal(mutant["reach"], "reach", 0), later)
for number, clause in enumerate(mutant["invariants"]):
    literals = ys.SigSpec()
    for place, literal in enumerate(clause):
        literals.append(signal(literal, number, place))
    holds = module.ReduceOr(ys.IdString(f"$mutant_clause_{number}"), literals)
    module.addAssert(ys.IdString(f"$mutant_invariant_{number}"), holds, later)
run(design, "check -assert")
run(design, f"write_rtlil {folder / 'miter.il'}")
