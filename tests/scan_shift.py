# Scan shift testbench and result check

import json
import random
import re
import sys

PERIOD = 10
APPLY = 1
SAMPLE = 4
RISE = 5
EXTRA_CYCLES = 200
RESET_SYNCHRONIZERS = ("core_reset.", "apb_reset.")

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")


def fail(message):
    print(f"scan shift: FAIL, {message}")
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    cells = {}
    for match in CELL.finditer(open(path).read()):
        kind, name = match.group(1), plain(match.group(2))
        if kind not in ("module", "input", "output", "wire", "assign"):
            cells[name] = kind
    return cells


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "chain" and len(fields) == 6:
            current = {"index": int(fields[1]), "clock": fields[3], "count": int(fields[5]),
                       "flops": [], "output": None}
            chains[current["index"]] = current
            continue
        if current is None or len(fields) != 6 or int(fields[0]) != current["index"]:
            fail(f"{path} line {number} not understood: {line}")
        step, kind, name, edge, invert = int(fields[1]), fields[2], fields[3], fields[4], int(fields[5])
        if kind == "scan_in":
            if step != 0 or name != f"scan_in[{current['index']}]":
                fail(f"{path} line {number}: chain {current['index']} starts on {name}")
        elif kind == "flop":
            if step != len(current["flops"]) + 1 or edge not in ("rise", "fall"):
                fail(f"{path} line {number}: step {step} out of order or edge '{edge}'")
            current["flops"].append({"name": name, "edge": edge, "invert": invert})
        elif kind == "scan_out":
            if name != f"scan_out[{current['index']}]":
                fail(f"{path} line {number}: chain {current['index']} ends on {name}")
            current["output"] = invert
        else:
            fail(f"{path} line {number}: unknown kind {kind}")
    for chain in chains.values():
        if chain["output"] is None or len(chain["flops"]) != chain["count"]:
            fail(f"chain {chain['index']} lists {len(chain['flops'])} flops against {chain['count']}, or has no scan_out")
    return [chains[index] for index in sorted(chains)]


# Time within a cycle at which each flop takes the bit applied at APPLY
def arrival_times(flops):
    time = APPLY
    times = []
    for flop in flops:
        phase = RISE if flop["edge"] == "rise" else 0
        time = time + 1 + (phase - time - 1) % PERIOD
        times.append(time)
    return times


def patterns(chains, cycles):
    bits = []
    for chain in chains:
        generator = random.Random(chain["index"] + 1)
        sequence = []
        while len(sequence) < cycles:
            sequence += [0, 1] * 8
            for position in range(8):
                sequence += [int(i == position) for i in range(8)]
            for position in range(8):
                sequence += [int(i != position) for i in range(8)]
            sequence += [generator.randint(0, 1) for _ in range(64)]
        bits.append(sequence[:cycles])
    return bits


def prepare(netlist, chain_file, work):
    cells = read_netlist(netlist)
    chains = read_chains(chain_file)
    print(f"scan shift: {len(cells)} cells in {netlist}, {len(chains)} chains in {chain_file}")

    # Chains against the netlist
    on_chain = {}
    for chain in chains:
        for flop in chain["flops"]:
            name = flop["name"]
            if name in on_chain:
                fail(f"{name} listed on chains {on_chain[name]} and {chain['index']}")
            on_chain[name] = chain["index"]
            kind = cells.get(name)
            if kind is None:
                fail(f"{name} of chain {chain['index']} is not in the netlist")
            if not kind.startswith("SDF"):
                fail(f"{name} of chain {chain['index']} is a {kind}, not a scan flop")
            if (kind.startswith("SDFL")) != (flop["edge"] == "fall"):
                fail(f"{name} is a {kind} but listed as {flop['edge']}")

    # Every flop on a chain but the reset synchronizers
    sequential = {name for name, kind in cells.items() if SEQUENTIAL.match(kind)}
    off_chain = sorted(sequential - set(on_chain))
    synchronizers = [name for name in off_chain if name.startswith(RESET_SYNCHRONIZERS)]
    others = [name for name in off_chain if not name.startswith(RESET_SYNCHRONIZERS)]
    print(f"scan shift: {len(sequential)} flops, {len(on_chain)} on chains, off chains: {', '.join(off_chain[:8])}")
    if others:
        fail(f"{len(others)} flops on no chain, such as {', '.join(others[:5])}")
    if len(synchronizers) != 4:
        fail(f"{len(synchronizers)} reset synchronizer flops off the chains, expected 4")

    # Patterns longer than the longest chain
    cycles = max(len(chain["flops"]) for chain in chains) + EXTRA_CYCLES
    bits = patterns(chains, cycles)
    with open(f"{work}/patterns.mem", "w") as output:
        for cycle in range(cycles):
            word = ["0"] * 9
            for chain, sequence in zip(chains, bits):
                word[8 - chain["index"]] = str(sequence[cycle])
            output.write("".join(word) + "\n")

    # Testbench
    flops = [flop["name"] for chain in chains for flop in chain["flops"]]
    with open(f"{work}/scan_shift_tb.sv", "w") as output:
        output.write(TESTBENCH.format(cycles=cycles, period=PERIOD, rise=RISE, apply=APPLY, sample=SAMPLE,
                                      work=work, count=len(flops)))
        output.write("  // flop states after the last shift\n")
        output.write("  task automatic dump_states(input int file);\n")
        for name in flops:
            output.write(f"    $fwrite(file, \"%b\\n\", dut.\\{name} .QN);\n")
        output.write("  endtask\n\nendmodule\n")
    json.dump({"cycles": cycles, "chains": chains, "bits": bits}, open(f"{work}/plan.json", "w"))
    print(f"scan shift: testbench for {cycles} shift cycles of {PERIOD} ns written to {work}")


def check(work):
    plan = json.load(open(f"{work}/plan.json"))
    cycles, chains, bits = plan["cycles"], plan["chains"], plan["bits"]
    samples = [line.strip() for line in open(f"{work}/samples.txt")]
    states = [line.strip() for line in open(f"{work}/states.txt")]
    flop_count = sum(len(chain["flops"]) for chain in chains)
    if len(samples) != cycles or len(states) != flop_count:
        fail(f"simulation wrote {len(samples)} samples and {len(states)} states, expected {cycles} and {flop_count}")

    failures = 0
    last_time = PERIOD * (cycles - 1) + SAMPLE
    state_index = 0
    for chain, sequence in zip(chains, bits):
        index = chain["index"]
        flops = chain["flops"]
        times = arrival_times(flops)
        inversion = 0
        inversions = []
        for flop in flops:
            inversion ^= flop["invert"]
            inversions.append(inversion)
        out_inversion = inversion ^ chain["output"]

        # Pattern at scan_out, from the first cycle that shows scan_in's first bit
        latency = -(-(times[-1] - SAMPLE) // PERIOD)
        wrong = []
        for cycle in range(latency, cycles):
            expected = sequence[cycle - latency] ^ out_inversion
            seen = samples[cycle][8 - index]
            if seen != str(expected):
                wrong.append((cycle, expected, seen))
        shown = "inverted" if out_inversion else "not inverted"
        if wrong:
            failures += 1
            cycle, expected, seen = wrong[0]
            print(f"scan shift: chain {index} ({chain['clock']}, {len(flops)} flops): {len(wrong)} of "
                  f"{cycles - latency} bits wrong at scan_out[{index}], first at cycle {cycle}: "
                  f"expected {expected}, saw {seen}")
        else:
            print(f"scan shift: chain {index} ({chain['clock']}, {len(flops)} flops): {cycles - latency} bits "
                  f"out at scan_out[{index}] after {latency} cycles, {shown}, as expected")

        # Each flop's own state after the last shift
        wrong_flops = []
        for flop, time, inverted in zip(flops, times, inversions):
            bit = sequence[(last_time - time) // PERIOD] ^ inverted
            seen = states[state_index]
            state_index += 1
            if seen != str(1 - bit):
                wrong_flops.append(f"{flop['name']} QN {seen}, expected {1 - bit}")
        if wrong_flops:
            failures += 1
            print(f"scan shift: chain {index}: {len(wrong_flops)} flops out of place, such as {wrong_flops[0]}")
    if failures:
        fail(f"{failures} chain checks failed")
    print(f"scan shift: PASS, {len(chains)} chains, {flop_count} flops, every flop in its place")


TESTBENCH = """// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  logic        clk_core = 1'b0;
  logic        pclk = 1'b0;
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;
  logic [8:0]  pattern [{cycles}];
  wire  [63:0] res_data;
  wire  [31:0] apb_prdata;
  wire         cmd_ready, res_valid, apb_pready, apb_pslverr;

  spm dut (
    .clk_core        (clk_core),
    .rst_core_n      (1'b1),
    .pix_data        (96'd0),
    .pix_valid       (1'b0),
    .pix_line_start  (1'b0),
    .pix_frame_start (1'b0),
    .cmd_data        (64'd0),
    .cmd_valid       (1'b0),
    .cmd_ready       (cmd_ready),
    .res_data        (res_data),
    .res_valid       (res_valid),
    .res_ready       (1'b0),
    .pclk            (pclk),
    .presetn         (1'b1),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // both clocks in phase at the shift period
  initial begin
    #{rise};
    forever begin
      clk_core = 1'b1;
      pclk = 1'b1;
      #({period} / 2.0);
      clk_core = 1'b0;
      pclk = 1'b0;
      #({period} / 2.0);
    end
  end

  // apply a bit each cycle and sample scan_out before the rising edge
  initial begin
    int samples;
    int states;
    $readmemb("{work}/patterns.mem", pattern);
    samples = $fopen("{work}/samples.txt", "w");
    states = $fopen("{work}/states.txt", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      #({apply});
      scan_in = pattern[cycle];
      #({sample} - {apply});
      $fwrite(samples, "%b\\n", scan_out);
      if (cycle == {cycles} - 1) dump_states(states);
      if (cycle % 500 == 0) $display("scan shift: cycle %0d", cycle);
      #({period} - {sample});
    end
    $fclose(samples);
    $fclose(states);
    $display("scan shift: simulation done, {count} flop states written");
    $finish;
  end

"""


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "prepare":
        prepare(sys.argv[2], sys.argv[3], sys.argv[4])
    elif len(sys.argv) == 3 and sys.argv[1] == "check":
        check(sys.argv[2])
    else:
        fail("usage: scan_shift.py prepare NETLIST CHAINS WORK | check WORK")
