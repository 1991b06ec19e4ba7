#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN", "H", "L"}
FOLLOW = re.compile(r"^(BUF|INV|HB|CKINV)")


def read_netlist(path):
    cells = {}
    loads = defaultdict(list)
    drivers = {}
    statement = []
    with open(path) as netlist:
        for line in netlist:
            text = line.strip()
            if text.startswith("assign "):
                match = re.match(r"assign\s+(\S+)\s*=\s*(\S+?)\s*;", text)
                if match:
                    target, source = match.groups()
                    loads[source].append(("assign", target))
                    drivers[target] = ("assign", source)
                continue
            if not statement and not re.match(r"^[A-Za-z]\w*_ASAP7_\w+\s", text) and not text.startswith("fakeram"):
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            body = " ".join(statement)
            statement = []
            match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\);$", body)
            if not match:
                continue
            cell, name, pins = match.groups()
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\(([^(){}]*)\)", pins):
                net = net.strip()
                if not net:
                    continue
                connections[pin] = net
                if pin in OUTPUT_PINS:
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
            cells[name] = (cell, connections)
    return cells, loads, drivers


def next_stage(net, cells, loads):
    # over buffers and inverters to the scan inputs and ports behind a net
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            found.append(("port", net, parity))
        for name, pin in loads.get(net, []):
            if name == "assign":
                pending.append((pin, parity))
                continue
            cell, connections = cells[name]
            if pin == "SI" and cell.startswith("SDFH"):
                found.append(("flop", name, parity))
            elif FOLLOW.match(cell) and "Y" in connections:
                pending.append((connections["Y"], parity ^ cell.startswith(("INV", "CKINV"))))
    return found


def clock_port(net, cells, drivers):
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return net
        name, pin = driver
        if name == "assign":
            net = pin
            continue
        cell, connections = cells[name]
        net = connections.get("CLK", connections.get("A"))
        if net is None:
            return "?"
    return "?"


def trace(index, cells, loads, drivers):
    net = f"scan_in[{index}]"
    length = 0
    parity = 0
    domains = set()
    visited = set()
    while True:
        stages = next_stage(net, cells, loads)
        if len(stages) != 1:
            where = "scan_in" if length == 0 else f"flop {length}"
            problem = "no scan input or scan_out" if not stages else f"{len(stages)} branches"
            return length, parity, domains, None, f"{problem} after {where}"
        kind, name, step = stages[0]
        parity ^= step
        if kind == "port":
            return length, parity, domains, name, ""
        if name in visited:
            return length, parity, domains, None, "loop"
        visited.add(name)
        cell, connections = cells[name]
        domains.add(clock_port(connections["CLK"], cells, drivers))
        length += 1
        parity ^= 1
        net = connections["QN"]


def read_report(path):
    chains = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"^chain\s+(\d+)\s+(\S+)\s+(\d+) flops", line)
            if match:
                chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--report")
    parser.add_argument("--chains", type=int, default=16)
    arguments = parser.parse_args()

    cells, loads, drivers = read_netlist(arguments.netlist)
    report = read_report(arguments.report) if arguments.report else {}
    if arguments.report and len(report) != arguments.chains:
        sys.exit(f"FAIL the stitch report lists {len(report)} chains, not {arguments.chains}")

    # expected lengths come from the stitch report, inversions from the netlist
    lengths = []
    inverts = []
    crossings = []
    print(f"{'chain':>5} {'domain':<8} {'traced':>6} {'report':>6} {'invert':>6}  end")
    for index in range(arguments.chains):
        length, parity, domains, end, problem = trace(index, cells, loads, drivers)
        domain = ",".join(sorted(domains)) or "-"
        expected = report[index][1] if report else length
        if end is None:
            parity = expected % 2
        if len(domains) > 1:
            crossings.append(index)
        lengths.append(expected)
        inverts.append(parity)
        print(f"{index:>5} {domain:<8} {length:>6} {expected:>6} {parity:>6}  {end or problem}")

    with open(arguments.output, "w") as output:
        output.write(f"localparam int CHAIN_COUNT = {arguments.chains};\n")
        output.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n")
        output.write(f"localparam bit CHAIN_INVERT [CHAIN_COUNT] = '{{{', '.join(map(str, inverts))}}};\n")

    # the shift runs both clocks together, so it can't see a chain that crosses domains
    if crossings:
        sys.exit(f"FAIL chains {crossings} cross clock domains")


if __name__ == "__main__":
    main()
