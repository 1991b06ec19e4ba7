#!/usr/bin/env python3
import argparse
import glob
import gzip
import hashlib
import random
import re
import sys

PATTERNS = 4096
CANDIDATES = 4
SUPPORT_LIMIT = 18
MASK = (1 << PATTERNS) - 1
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
BUFFER = re.compile(r"^(BUF|HB)")


# cell functions from Liberty

def read_functions(lib_dir):
    functions = {}
    outputs = {}
    paths = glob.glob(f"{lib_dir}/asap7sc7p5t_*_SS_*.lib*") + glob.glob(f"{lib_dir}/fakeram_*.lib")
    for path in sorted(paths):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            cell = None
            pin = None
            direction = None
            for line in source:
                line = line.strip()
                match = re.match(r'^cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'^(?:pin|bus)\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"^direction\s*:\s*(\w+)", line)
                if match and cell and pin:
                    direction = match.group(1)
                    if direction == "output":
                        outputs.setdefault(cell, set()).add(pin)
                    continue
                match = re.match(r'^function\s*:\s*"(.*)"', line)
                if match and cell and pin and direction == "output":
                    functions[(cell, pin)] = match.group(1)
    return functions, outputs


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z][A-Za-z0-9_]*)\b", r"v['\1']", expression)
    return eval(f"lambda v, mask: ({expression}) & mask")


# netlist

STATEMENT_CELL = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$\[\].]+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(")


def split_connections(body):
    connections = {}
    position = 0
    while True:
        match = PIN.search(body, position)
        if not match:
            return connections
        depth = 1
        index = match.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(body[index], 0)
            index += 1
        connections[match.group(1)] = body[match.end():index - 1].strip()
        position = index


def clean(name):
    return name.strip().lstrip("\\").strip()


def register_name(name):
    return clean(name).split("$")[0]


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.inputs = set()
        self.output_ports = set()
        with open(path) as source:
            text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
        for statement in text.split(";"):
            statement = statement.strip()
            port = re.match(r"^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if port:
                direction, high, low, name = port.groups()
                names = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                (self.inputs if direction == "input" else self.output_ports).update(names)
                continue
            if statement.startswith(("module", "wire", "endmodule", "assign")):
                if statement.startswith("assign"):
                    raise SystemExit(f"{path}: assign statements are not read: {statement[:80]}")
                continue
            cell = STATEMENT_CELL.match(statement)
            if not cell:
                continue
            master, name, body = cell.group(1), clean(cell.group(2)), cell.group(3)
            pins = {}
            for pin, net in split_connections(body).items():
                if net.startswith("{"):
                    parts = [clean(part) for part in net[1:-1].split(",")]
                    for index, part in enumerate(reversed(parts)):
                        pins[f"{pin}[{index}]"] = part
                elif net:
                    pins[pin] = clean(net)
            self.cells[name] = (master, pins)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs.get(master, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.outputs = outputs

    def is_output(self, master, pin):
        return pin.split("[")[0] in self.outputs.get(master, ())

    def registers(self):
        return {register_name(name): name for name, (master, _) in self.cells.items()
                if SEQUENTIAL.match(master) and not master.startswith("fakeram")}


def seeded(key):
    return random.Random(hashlib.sha256(key.encode()).digest()).getrandbits(PATTERNS)


def simulate(netlist, functions, constants):
    # bit-parallel simulation from random values at registers, macros and inputs
    values = {}
    compiled = {}
    order = []
    for net in netlist.inputs:
        values[net] = constants.get(net, seeded("port:" + net))
    values["1'b0"] = 0
    values["1'b1"] = MASK
    for name, (master, pins) in netlist.cells.items():
        if SEQUENTIAL.match(master):
            for pin, net in pins.items():
                if netlist.is_output(master, pin):
                    base = register_name(name)
                    values[net] = seeded(f"reg:{base}/{pin}")
    for net, (name, pin) in netlist.driver.items():
        if net not in values:
            order.append(net)
    pending = set(order)
    stack = list(order)
    done = set(values)
    while stack:
        net = stack[-1]
        if net in done:
            stack.pop()
            continue
        name, pin = netlist.driver[net]
        master, pins = netlist.cells[name]
        missing = [n for p, n in pins.items() if not netlist.is_output(master, p) and n not in done]
        if missing:
            stack.extend(missing)
            for item in missing:
                if item not in netlist.driver and item not in done:
                    values[item] = seeded("undriven:" + item)
                    done.add(item)
            continue
        key = (master, pin)
        if key not in compiled:
            if key not in functions:
                raise SystemExit(f"no function for {master}/{pin}")
            compiled[key] = compile_function(functions[key])
        inputs = {p: values[n] for p, n in pins.items() if not netlist.is_output(master, p)}
        values[net] = compiled[key](inputs, MASK)
        done.add(net)
        stack.pop()
    return values


class Prover:
    # exhaustive simulation of one net's cone over the registers, macros and ports that it reads
    # A support wider than SUPPORT_LIMIT is kept as None.
    def __init__(self, netlist, functions, constants):
        self.netlist = netlist
        self.functions = functions
        self.constants = constants
        self.compiled = {}
        self.supports = {}

    def leaf(self, net):
        if net in ("1'b0", "1'b1") or net in self.constants:
            return "constant"
        if net in self.netlist.inputs:
            return "port:" + net
        if net not in self.netlist.driver:
            return "undriven:" + net
        name, pin = self.netlist.driver[net]
        if SEQUENTIAL.match(self.netlist.cells[name][0]):
            return f"reg:{register_name(name)}/{pin}"
        return None

    def support(self, net):
        stack = [net]
        while stack:
            item = stack[-1]
            if item in self.supports:
                stack.pop()
                continue
            key = self.leaf(item)
            if key == "constant":
                self.supports[item] = frozenset()
                stack.pop()
                continue
            if key is not None:
                self.supports[item] = frozenset([key])
                stack.pop()
                continue
            name, _ = self.netlist.driver[item]
            master, pins = self.netlist.cells[name]
            inputs = [n for p, n in pins.items() if not self.netlist.is_output(master, p)]
            missing = [n for n in inputs if n not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            parts = [self.supports[n] for n in inputs]
            if None in parts:
                self.supports[item] = None
            else:
                union = frozenset().union(*parts)
                self.supports[item] = union if len(union) <= SUPPORT_LIMIT else None
            stack.pop()
        return self.supports[net]

    def evaluate(self, net, variables, mask):
        values = {}
        stack = [net]
        while stack:
            item = stack[-1]
            if item in values:
                stack.pop()
                continue
            key = self.leaf(item)
            if key == "constant":
                values[item] = mask if item == "1'b1" or self.constants.get(item, 0) else 0
                stack.pop()
                continue
            if key is not None:
                values[item] = variables[key]
                stack.pop()
                continue
            name, pin = self.netlist.driver[item]
            master, pins = self.netlist.cells[name]
            inputs = {p: n for p, n in pins.items() if not self.netlist.is_output(master, p)}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            function = self.compiled.get((master, pin))
            if function is None:
                function = self.compiled[(master, pin)] = compile_function(self.functions[(master, pin)])
            values[item] = function({p: values[n] for p, n in inputs.items()}, mask)
            stack.pop()
        return values[net]


def proved_equal(first, first_net, second, second_net):
    # equal supports and equal values on every assignment of them; a wider support is never taken
    support = first.support(first_net)
    if support is None:
        return "wide"
    if support != second.support(second_net):
        return "support"
    size = 1 << len(support)
    mask = (1 << size) - 1
    variables = {}
    for index, key in enumerate(sorted(support)):
        block = (1 << (1 << index)) - 1
        pattern = 0
        for start in range(1 << index, size, 2 << index):
            pattern |= block << start
        variables[key] = pattern
    if first.evaluate(first_net, variables, mask) != second.evaluate(second_net, variables, mask):
        return "function"
    return "equal"


def live_cells(netlist):
    # cells that an output port, a macro or a live register depends on
    live = set()
    nets = [net for net in netlist.output_ports]
    for name, (master, pins) in netlist.cells.items():
        if master.startswith("fakeram"):
            live.add(name)
            nets.extend(net for pin, net in pins.items() if not netlist.is_output(master, pin))
    while nets:
        net = nets.pop()
        if net not in netlist.driver:
            continue
        name, _ = netlist.driver[net]
        if name in live:
            continue
        live.add(name)
        master, pins = netlist.cells[name]
        nets.extend(n for p, n in pins.items() if not netlist.is_output(master, p))
    return live


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--layout", required=True, help="netlist of the start database")
    parser.add_argument("--synth", required=True, help="netlist of the patched RTL")
    parser.add_argument("--tcl", required=True, help="changes for the layout script")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    functions, outputs = read_functions(arguments.lib_dir)
    layout = Netlist(arguments.layout, outputs)
    synth = Netlist(arguments.synth, outputs)
    constants = {"scan_en": 0, "test_mode": 0}
    layout_values = simulate(layout, functions, constants)
    synth_values = simulate(synth, functions, constants)

    # layout nets by function, registers and plain gates first
    by_value = {}
    for net, value in layout_values.items():
        if value in (0, MASK) or net not in layout.driver:
            continue
        name, _ = layout.driver[net]
        master = layout.cells[name][0]
        rank = 0 if SEQUENTIAL.match(master) else 2 if BUFFER.match(master) else 1
        by_value.setdefault(value, []).append((rank, net))
    for value in by_value:
        by_value[value] = [net for rank, net in sorted(by_value[value])[:CANDIDATES]]

    # changed and new registers
    layout_registers = layout.registers()
    live = live_cells(synth)
    changed = []
    added = []
    dead = []
    for base, name in sorted(synth.registers().items()):
        master, pins = synth.cells[name]
        if base not in layout_registers:
            (added if name in live else dead).append(base)
            continue
        layout_master, layout_pins = layout.cells[layout_registers[base]]
        for pin, net in sorted(pins.items()):
            if synth.is_output(master, pin) or pin in ("CLK", "SE", "SI"):
                continue
            if synth_values[net] != layout_values[layout_pins[pin]]:
                changed.append((base, pin))

    # cones back to nets that the layout already has
    # A random signature can't tell apart two functions that differ only under a rare condition, such as a
    # record type match, so each match is proved by exhaustive simulation over its support before it is taken.
    layout_prover = Prover(layout, functions, constants)
    synth_prover = Prover(synth, functions, constants)
    new_cells = {}
    references = {}
    refused = []

    def matching_net(net):
        value = synth_values[net]
        reasons = []
        for candidate in by_value.get(value, []):
            outcome = proved_equal(synth_prover, net, layout_prover, candidate)
            if outcome == "equal":
                return candidate
            reasons.append(outcome)
        if reasons:
            refused.append((net, reasons))
        return None

    def reference(net):
        if net in references:
            return references[net]
        match = matching_net(net)
        if match is not None:
            references[net] = ("net", match)
        else:
            name, _ = synth.driver[net]
            master, pins = synth.cells[name]
            if SEQUENTIAL.match(master) and register_name(name) in added:
                references[net] = ("new", net)
                return references[net]
            if SEQUENTIAL.match(master):
                raise SystemExit(f"register output {net} of {name} has no match in the layout")
            if net in synth.inputs:
                references[net] = ("net", net)
                return references[net]
            references[net] = ("new", net)
            new_cells[name] = master
            for pin, input_net in pins.items():
                if not synth.is_output(master, pin):
                    reference(input_net)
        return references[net]

    for base, pin in changed:
        reference(synth.cells[synth.registers()[base]][1][pin])
    clock_sources = {}
    for base in added:
        master, pins = synth.cells[synth.registers()[base]]
        for pin, net in pins.items():
            if pin == "CLK":
                if net in synth.inputs:
                    clock_sources[base] = ("port", net)
                else:
                    gate, _ = synth.driver[net]
                    if register_name(gate) not in layout_registers:
                        raise SystemExit(f"clock gate {gate} of {base} is not in the layout")
                    clock_sources[base] = ("gate", layout_registers[register_name(gate)])
            elif not synth.is_output(master, pin):
                reference(net)

    # changes for the layout script
    def tcl(item):
        kind, net = item
        return f"{{{kind} {{{net}}}}}"

    with open(arguments.tcl, "w") as out:
        out.write("# generated by eco/find_changes.py from the start database's netlist and the patched synthesis\n")
        out.write("set eco_cells {\n")
        for name, master in sorted(new_cells.items()):
            pins = synth.cells[name][1]
            connections = " ".join(f"{{{pin} {tcl(reference(net)) if not synth.is_output(master, pin) else tcl(('new', net))}}}"
                                   for pin, net in sorted(pins.items()))
            out.write(f"  {{{{{name}}} {master} {{{connections}}}}}\n")
        out.write("}\nset eco_registers {\n")
        for base in added:
            name = synth.registers()[base]
            master, pins = synth.cells[name]
            kind, source = clock_sources[base]
            out.write(f"  {{{{{name}}} {master} {tcl(reference(pins['D']))} {{{kind} {{{source}}}}} {{{pins['QN']}}}}}\n")
        out.write("}\nset eco_changed {\n")
        for base, pin in changed:
            net = synth.cells[synth.registers()[base]][1][pin]
            out.write(f"  {{{{{layout_registers[base]}}} {pin} {tcl(reference(net))}}}\n")
        out.write("}\n")

    with open(arguments.report, "w") as out:
        out.write(f"registers added {len(added)}, changed {len(changed)}, dead and left out {len(dead)}\n")
        out.write(f"gates copied {len(new_cells)}\n")
        out.write(f"signature matches refused {len(refused)}\n")
        for net, reasons in refused:
            out.write(f"refused {net} {' '.join(reasons)}\n")
        for base in added:
            out.write(f"added {base} clock {clock_sources[base][0]} {clock_sources[base][1]}\n")
        for base, pin in changed:
            out.write(f"changed {base} {pin}\n")
        for base in dead:
            out.write(f"dead {base}\n")
        masters = {}
        for master in new_cells.values():
            masters[master] = masters.get(master, 0) + 1
        for master, count in sorted(masters.items()):
            out.write(f"gate {master} {count}\n")
    print(open(arguments.report).readline().strip())


if __name__ == "__main__":
    sys.setrecursionlimit(10000)
    main()
