#!/usr/bin/env python3
# Functional patch plan

import argparse
import gzip
import re
import sys
import hashlib
import zlib
from pathlib import Path

import numpy

WORDS = 64
EVERY_BIT = numpy.uint64(0xFFFFFFFFFFFFFFFF)


def log(message):
    print(f"patch plan: {message}", flush=True)


def fail(message):
    print(f"patch plan: FAIL, {message}", flush=True)
    sys.exit(1)


# Liberty cells
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def liberty_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        return stream.read()


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = liberty_text(path)
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth > 0:
                opening = text.find("{", index)
                closing = text.find("}", index)
                if closing < 0:
                    fail(f"unbalanced cell {name} in {path}")
                if 0 <= opening < closing:
                    depth += 1
                    index = opening + 1
                else:
                    depth -= 1
                    index = closing + 1
            body = text[start:index]
            cell = Cell(name)
            cell.sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)) or "clock_gating_integrated_cell" in body
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                if not direction:
                    continue
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body.split("timing")[0])
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
            if any(function is None for function in cell.outputs.values()):
                cell.sequential = True
            cells.setdefault(name, cell)
    return cells


# Liberty function to a Python expression on numpy words
def compile_function(text, pins):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    names = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression))
    unknown = names - set(pins)
    if unknown:
        fail(f"function {text} names unknown pins {sorted(unknown)}")
    return compile(expression.strip(), text, "eval")


# Gate-level Verilog from yosys or OpenROAD
class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.assigns = {}
        self.read()

    @staticmethod
    def net_name(token):
        token = token.strip()
        if token.startswith("\\"):
            return token[1:].strip()
        return token

    def read(self):
        text = Path(self.path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        body = text[text.index(");", text.index("module")) + 2:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            words = statement.split(None, 1)
            keyword = words[0]
            if keyword in ("input", "output"):
                target = self.inputs if keyword == "input" else self.outputs
                for name in self.declared(words[1]):
                    target.add(name)
                continue
            if keyword == "wire":
                continue
            if keyword == "assign":
                left, right = words[1].split("=", 1)
                self.assigns[self.net_name(left)] = self.net_name(right)
                continue
            if keyword == "endmodule":
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
            if not match:
                fail(f"unread statement in {self.path}: {statement[:120]}")
            master, name, connections = match.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)", connections):
                if pin.group(2) is None:
                    continue
                if pin.group(2).startswith("{"):
                    bits = [self.net_name(bit) for bit in pin.group(2)[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = bit
                else:
                    pins[pin.group(1)] = self.net_name(pin.group(2))
            self.instances[self.net_name(name)] = (master, pins)

    def declared(self, text):
        text = text.strip()
        match = re.match(r"\[(\d+):(\d+)\]\s*(.+)$", text)
        if match:
            high, low, rest = int(match.group(1)), int(match.group(2)), match.group(3)
            names = []
            for name in rest.split(","):
                name = self.net_name(name)
                for bit in range(min(high, low), max(high, low) + 1):
                    names.append(f"{name}[{bit}]")
            return names
        return [self.net_name(name) for name in text.split(",")]


# Random words of one variable, equal in every netlist
def variable(name):
    generator = numpy.random.default_rng(zlib.crc32(name.encode()))
    return generator.integers(0, 2**64, size=WORDS, dtype=numpy.uint64)


# Net functions on random words, with register and macro outputs and inputs as variables
class Evaluation:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.values = {}
        self.compiled = {}
        self.shapes = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if pin.split("[")[0] in cell.outputs:
                    self.driver[net] = (name, pin)
        for left, right in netlist.assigns.items():
            self.driver.setdefault(left, ("assign", right))

    def boundary(self, instance):
        master = self.netlist.instances[instance][0]
        cell = self.cells.get(master)
        return cell is None or cell.sequential

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            ready, result = self.try_value(current, stack)
            if ready:
                self.values[current] = result
                stack.pop()
        return self.values[net]

    def try_value(self, net, stack):
        if net in ("1'h0", "1'b0"):
            return True, numpy.zeros(WORDS, dtype=numpy.uint64)
        if net in ("1'h1", "1'b1"):
            return True, numpy.full(WORDS, EVERY_BIT, dtype=numpy.uint64)
        if net in self.netlist.inputs and net not in self.driver:
            return True, variable("port " + net)
        source = self.driver.get(net)
        if source is None:
            fail(f"net {net} of {self.netlist.path} has no driver")
        instance, pin = source
        if instance == "assign":
            if pin in self.values:
                return True, self.values[pin]
            stack.append(pin)
            return False, None
        if self.boundary(instance):
            return True, variable(f"output {instance.split('$')[0]} {pin}")
        master, pins = self.netlist.instances[instance]
        cell = self.cells[master]
        missing = [pins[name] for name in cell.inputs if pins.get(name) not in self.values]
        missing = [name for name in missing if name is not None]
        if missing:
            stack.extend(missing)
            return False, None
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(cell.outputs[pin], cell.inputs)
        arguments = {name: self.values[pins[name]] for name in cell.inputs}
        return True, numpy.asarray(eval(self.compiled[key], {}, arguments), dtype=numpy.uint64)

    def signature(self, net):
        return self.value(net).tobytes()

    # Structure of a net's cone, by cell function, through buffers
    def structure(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.shapes:
                stack.pop()
                continue
            ready, result = self.try_structure(current, stack)
            if ready:
                self.shapes[current] = result
                stack.pop()
        return self.shapes[net]

    def try_structure(self, net, stack):
        if net in ("1'h0", "1'b0", "1'h1", "1'b1"):
            return True, "constant " + net[-1]
        if net in self.netlist.inputs and net not in self.driver:
            return True, "port " + net
        source = self.driver.get(net)
        if source is None:
            return True, "undriven " + net
        instance, pin = source
        if instance == "assign":
            if pin in self.shapes:
                return True, self.shapes[pin]
            stack.append(pin)
            return False, None
        if self.boundary(instance):
            return True, f"output {instance.split('$')[0]} {pin}"
        master, pins = self.netlist.instances[instance]
        cell = self.cells[master]
        if master.startswith("TIEHI"):
            return True, "constant 1"
        if master.startswith("TIELO"):
            return True, "constant 0"
        missing = [pins[name] for name in cell.inputs if pins.get(name) is not None and pins[name] not in self.shapes]
        if missing:
            stack.extend(missing)
            return False, None
        function = cell.outputs[pin].replace(" ", "")
        if function == cell.inputs[0] and len(cell.inputs) == 1:
            return True, self.shapes[pins[cell.inputs[0]]]
        parts = [function] + [self.shapes[pins[name]] for name in cell.inputs]
        return True, hashlib.blake2b("|".join(parts).encode(), digest_size=16).hexdigest()


def pin_nets(netlist, cells, instance):
    master, pins = netlist.instances[instance]
    cell = cells.get(master)
    if cell is None:
        fail(f"instance {instance} of {master} has no Liberty cell")
    return {pin: net for pin, net in pins.items() if pin.split("[")[0] not in cell.outputs}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="release synthesized netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched copy")
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--siblings", required=True, help="new register name patterns and their siblings")
    parser.add_argument("--changed", required=True, help="register outputs and ports that the RTL comparison found changed")
    parser.add_argument("--plan", required=True, help="Tcl plan to write")
    arguments = parser.parse_args()

    cells = read_liberty([Path(path) for path in arguments.liberty])
    log(f"{len(cells)} Liberty cells read")
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    layout = Netlist(arguments.layout)
    log(f"netlists: release {len(old.instances)}, patched {len(new.instances)}, layout {len(layout.instances)} instances")
    for netlist in (old, new, layout):
        unknown = sorted({master for master, pins in netlist.instances.values() if master not in cells and not master.startswith(("TAPCELL", "FILLER", "DECAP"))})
        if unknown:
            log(f"{netlist.path}: masters without Liberty, taken as boundary: {unknown}")

    old_values = Evaluation(old, cells)
    new_values = Evaluation(new, cells)
    layout_values = Evaluation(layout, cells)

    def registers(netlist):
        return {name for name, (master, pins) in netlist.instances.items() if master in cells and cells[master].sequential or master not in cells and master.startswith("fakeram")}

    # Registers by name, without the suffix of the cell that yosys inferred
    # A register whose reset or enable is mapped differently keeps its name
    # before the '$' (held_data[47]$_SDFF_PP0_ becomes held_data[47]$_DFF_P_).
    def by_base(names):
        bases = {}
        for name in names:
            base = name.split("$")[0]
            if base in bases:
                fail(f"two registers share the name {base}")
            bases[base] = name
        return bases

    old_registers = by_base(registers(old))
    new_registers = by_base(registers(new))
    layout_registers = by_base(name for name in registers(layout) if name.split("$")[0] in old_registers)
    added = sorted(new_registers[base] for base in set(new_registers) - set(old_registers))
    removed = sorted(old_registers[base] for base in set(old_registers) - set(new_registers))
    layout_name = {new_registers[base]: layout_registers[base] for base in new_registers if base in layout_registers}

    # Names of each register's output in the patched netlist, its own and those of its copies
    shapes = {}
    for net in new_values.driver:
        shapes.setdefault(new_values.structure(net), set()).add(net)
    for port in new.outputs:
        shapes.setdefault(new_values.structure(port), set()).add(port)
    loads = {}
    for instance, (master, pins) in new.instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append(instance)
    rtl_changed = {line.strip() for line in Path(arguments.changed).read_text().splitlines() if line.strip()}
    rtl_found = set()

    def rtl_names(name):
        master, pins = new.instances[name]
        names = {name.split("$")[0]}
        for pin, net in pins.items():
            if pin.split("[")[0] in cells[master].outputs:
                names |= shapes.get(new_values.structure(net), set())
                for load in loads.get(net, []):
                    load_master, load_pins = new.instances[load]
                    if load_master.startswith("INV"):
                        names |= shapes.get(new_values.structure(load_pins["Y"]), set())
        return names & rtl_changed

    # Register by register against the release netlist
    # Equal structure through buffers proves an input unchanged. Otherwise the
    # RTL comparison decides, and random words must agree with it: an input whose
    # words differ is changed, and the comparison must have found it so.
    changed = []
    unproved = 0
    for base in sorted(set(new_registers) & set(old_registers)):
        name = new_registers[base]
        new_pins = pin_nets(new, cells, name)
        old_pins = pin_nets(old, cells, old_registers[base])
        names = rtl_names(name)
        rtl_found |= names
        for pin, net in new_pins.items():
            if pin not in old_pins:
                fail(f"register {name} pin {pin} has no release counterpart")
            if new_values.structure(net) == old_values.structure(old_pins[pin]):
                continue
            differs = new_values.signature(net) != old_values.signature(old_pins[pin])
            if names and pin != "CLK":
                changed.append((name, pin))
            elif differs:
                fail(f"register {name} pin {pin} differs on random words, but the RTL comparison found it equal")
            else:
                unproved += 1
    for name in added:
        rtl_found |= rtl_names(name)
    # An RTL alias that synthesis dropped (apb.prdata for the port apb_prdata)
    # stands for a found point whose last name ends in its own.
    missing = []
    for name in sorted(rtl_changed - rtl_found):
        tail = name.split(".")[-1]
        aliases = sorted(found for found in rtl_found if found.split(".")[-1].endswith(tail))
        if aliases:
            log(f"changed point {name} taken as an alias of {aliases[0]}")
        else:
            missing.append(name)
    if missing:
        fail(f"points that the RTL comparison found changed match no register: {missing}")
    changed_ports = [port for port in sorted(new.outputs) if new_values.signature(port) != old_values.signature(port)]
    log(f"register inputs equal by the RTL comparison but not in structure: {unproved}")
    log(f"registers: {len(added)} added, {len(removed)} removed, {len(changed)} inputs changed, {len(changed_ports)} output ports changed")
    for name in added:
        log(f"added register {name}")
    for name in removed:
        log(f"removed register {name}")
    for name, pin in changed:
        log(f"changed input {name}/{pin}")
    if removed:
        fail("the patch removes registers, which this script does not handle")
    if changed_ports:
        fail(f"output ports change function: {changed_ports}")

    # Layout nets by function
    layout_by_signature = {}
    buffer_masters = re.compile(r"^(BUF|HB)")
    for net in sorted(layout_values.driver):
        instance, pin = layout_values.driver[net]
        if instance == "assign":
            continue
        rank = 2 if buffer_masters.match(layout.instances[instance][0]) else 1
        signature = layout_values.structure(net)
        if signature not in layout_by_signature or rank < layout_by_signature[signature][0]:
            layout_by_signature[signature] = (rank, net)

    # Siblings of the added registers
    siblings = {}
    for line in Path(arguments.siblings).read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            pattern, replacement = line.split()
            siblings[pattern] = replacement
    sibling_of = {}
    for name in added:
        for pattern, replacement in siblings.items():
            if pattern in name:
                base = name.split("$")[0].replace(pattern, replacement)
                matches = sorted(instance for instance in layout.instances if instance == base or instance.startswith(base + "$"))
                if len(matches) != 1:
                    fail(f"sibling {base} of {name} matches {len(matches)} layout instances")
                sibling_of[name] = matches[0]
                break
        else:
            fail(f"added register {name} has no sibling rule")
        clock_pin = "CLK"
        new_clock = new.instances[name][1].get(clock_pin)
        sibling_clock = new.instances.get(sibling_of[name], (None, {}))[1].get(clock_pin)
        if new_clock is None or sibling_clock is None or new_values.signature(new_clock) != new_values.signature(sibling_clock):
            fail(f"added register {name} is not clocked as its sibling {sibling_of[name]}")

    # Copy the changed cones
    copies = {}
    new_nets = {}
    reuse = {}
    ties = []

    def layout_net(net):
        if net in reuse:
            return reuse[net]
        if net in new_nets:
            return new_nets[net]
        if net in ("1'h0", "1'b0", "1'h1", "1'b1"):
            tie_name = f"patch_tie_{len(ties)}"
            tie_net = f"patch_tie_net_{len(ties)}"
            ties.append((tie_name, "TIEHIx1_ASAP7_75t_R" if net.endswith("1") else "TIELOx1_ASAP7_75t_R", tie_net))
            return tie_net
        source = new_values.driver.get(net)
        if source is not None and source[0] != "assign" and source[0] in added:
            name = f"patch_net_{len(new_nets)}"
            new_nets[net] = name
            return name
        signature = new_values.structure(net)
        if signature in layout_by_signature:
            reuse[net] = layout_by_signature[signature][1]
            return reuse[net]
        if source is None:
            fail(f"net {net} has no driver and no layout counterpart")
        instance, pin = source
        if instance == "assign":
            return layout_net(pin)
        if new_values.boundary(instance):
            fail(f"register output {instance}/{pin} has no layout counterpart")
        name = f"patch_net_{len(new_nets)}"
        new_nets[net] = name
        master, pins = new.instances[instance]
        copy = f"patch_{instance.strip('_')}"
        connections = {pin: name}
        copies[copy] = (master, connections)
        for input_pin in cells[master].inputs:
            connections[input_pin] = layout_net(pins[input_pin])
        return name

    reconnect = []
    for name, pin in changed:
        net = new.instances[name][1][pin]
        if name not in layout_name:
            fail(f"changed register {name} is not in the layout")
        reconnect.append((layout_name[name], pin, layout_net(net)))
    flops = []
    for name in added:
        master, pins = new.instances[name]
        connections = {}
        for pin, net in pins.items():
            if pin == "CLK":
                continue
            if pin in cells[master].outputs:
                connections[pin] = layout_net(net)
            else:
                connections[pin] = layout_net(net)
        flops.append((name, sibling_of[name], connections))

    # Tcl plan
    with open(arguments.plan, "w") as stream:
        stream.write("# Patch plan written by eco/patch_plan.py\n")
        stream.write(f"set patch_new_nets {{{' '.join('{' + net + '}' for net in sorted(set(new_nets.values()) | {tie[2] for tie in ties}))}}}\n")
        stream.write("set patch_cells {\n")
        for copy in sorted(copies):
            master, connections = copies[copy]
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
            stream.write(f"  {{{copy}}} {master} {{{pins}}}\n")
        for tie_name, master, tie_net in ties:
            stream.write(f"  {tie_name} {master} {{{'H' if master.startswith('TIEHI') else 'L'} {tie_net}}}\n")
        stream.write("}\n")
        stream.write("set patch_flops {\n")
        for name, sibling, connections in flops:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
            stream.write(f"  {{{name}}} {{{sibling}}} {{{pins}}}\n")
        stream.write("}\n")
        stream.write("set patch_reconnect {\n")
        for name, pin, net in reconnect:
            stream.write(f"  {{{name}}} {pin} {{{net}}}\n")
        stream.write("}\n")
    log(f"plan: {len(flops)} registers, {len(copies)} gates and {len(ties)} tie cells to add, {len(reuse)} layout nets reused, {len(reconnect)} register inputs to reconnect")
    log(f"wrote {arguments.plan}")


if __name__ == "__main__":
    main()
