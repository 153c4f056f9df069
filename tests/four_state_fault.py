# Netlist copy without the res_valid register's reset

import re
import sys

TARGET = "\\result.output_valid"
SYNCHRONIZER = "\\core_reset.second_stage_n"
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN")

CELL = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    source, copy = sys.argv[1], sys.argv[2]
    text = open(source).read()

    # Read every cell instance
    cells = []
    driver = {}
    for match in CELL.finditer(text):
        pins = {name: net.strip() for name, net in PIN.findall(match.group(4))}
        cell = {"type": match.group(2), "name": match.group(3), "pins": pins, "span": match.span(4)}
        cells.append(cell)
        for pin in OUTPUT_PINS:
            if pin in pins:
                driver[pins[pin]] = cell
    print(f"four-state fault: {len(cells)} cells read from {source}", flush=True)

    # Find the synchronized core reset and its buffered copies, with polarity
    stage = [cell for cell in cells if cell["name"].startswith(SYNCHRONIZER)]
    if len(stage) != 1:
        sys.exit(f"four-state fault: expected one {SYNCHRONIZER} flop, found {len(stage)}")
    stage_output = stage[0]["pins"]["QN"]
    roots = [cell for cell in cells if stage_output in
             [net for pin, net in cell["pins"].items() if pin not in OUTPUT_PINS]]
    if not roots:
        sys.exit("four-state fault: the synchronizer drives no cell")

    # The stage's QN is the reset active high, so an inverting select gives the reset active low.
    # Each net maps to its level out of reset.
    reset_nets = {}
    for cell in roots:
        inverting = re.match(r"(AOI|OAI|NAND|NOR|INV)", cell["type"]) is not None
        reset_nets[cell["pins"]["Y"]] = 1 if inverting else 0
    grown = True
    while grown:
        grown = False
        for cell in cells:
            kind = cell["type"].split("_")[0]
            if not (kind.startswith("BUF") or kind.startswith("INV")):
                continue
            net_in = cell["pins"].get("A")
            net_out = cell["pins"].get("Y")
            if net_in in reset_nets and net_out not in reset_nets:
                inverted = kind.startswith("INV")
                reset_nets[net_out] = 1 - reset_nets[net_in] if inverted else reset_nets[net_in]
                grown = True
    print(f"four-state fault: core reset reaches {len(reset_nets)} nets through buffers and inverters")

    # Tie the reset input of the register's next-state logic to its inactive level
    targets = [cell for cell in cells if cell["name"].startswith(TARGET)]
    if len(targets) != 1:
        sys.exit(f"four-state fault: expected one {TARGET} flop, found {len(targets)}")
    frontier = [targets[0]["pins"]["D"]]
    for _ in range(3):
        for net in frontier:
            cell = driver.get(net)
            if cell is None:
                continue
            for pin, pin_net in cell["pins"].items():
                if pin not in OUTPUT_PINS and pin_net in reset_nets:
                    level = "1'b1" if reset_nets[pin_net] else "1'b0"
                    start, end = cell["span"]
                    body = re.sub(rf"\.{pin}\(\s*{re.escape(pin_net)}\s*\)", f".{pin}({level})", text[start:end])
                    if body == text[start:end]:
                        sys.exit(f"four-state fault: pin {pin} of {cell['name']} not rewritten")
                    with open(copy, "w") as output:
                        output.write(text[:start] + body + text[end:])
                    print(f"four-state fault: {cell['name']} pin {pin} tied to {level}, was {pin_net}")
                    return
        inputs = []
        for net in frontier:
            if net in driver:
                inputs += [pin_net for pin, pin_net in driver[net]["pins"].items() if pin not in OUTPUT_PINS]
        frontier = inputs
    sys.exit(f"four-state fault: no reset input found in the logic in front of {TARGET}")


if __name__ == "__main__":
    main()
