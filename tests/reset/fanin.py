#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from chains import read_netlist

CLOCK_PINS = {"CLK", "clk"}


def flop_cone(nets, depth_limit, cells, drivers):
    # flops behind the given nets, by the number of flops crossed
    depths = {}
    frontier = list(nets)
    for depth in range(1, depth_limit + 1):
        seen = set()
        next_frontier = []
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                continue
            name, pin = driver
            if name == "assign":
                frontier.append(pin)
                continue
            cell, connections = cells[name]
            if cell.startswith(("SDFH", "DFFHQN", "DFFASR")):
                if name not in depths:
                    depths[name] = depth
                    next_frontier.append(connections["D"])
                continue
            if cell.startswith("fakeram"):
                depths.setdefault(name, depth)
                continue
            for input_pin, input_net in connections.items():
                if input_pin not in CLOCK_PINS and input_pin != pin:
                    frontier.append(input_net)
        frontier = next_frontier
    return depths


def reference(name, cells):
    cell, _ = cells[name]
    pin = "rd_out" if cell.startswith("fakeram") else "QN"
    scope = name if not name.startswith("\\") else name + " "
    return f"u_dut.{scope}.{pin}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--ports", default="in_ready,out_valid,out_first,out_last")
    parser.add_argument("--depth", type=int, default=3)
    arguments = parser.parse_args()

    cells, _, drivers = read_netlist(arguments.netlist)
    with open(arguments.output, "w") as output:
        output.write("task automatic report_unknown_flops();\n")
        for port in arguments.ports.split(","):
            depths = flop_cone([port], arguments.depth, cells, drivers)
            print(f"{port}: {len(depths)} flops and macros within {arguments.depth} flop stages")
            output.write(f"  $display(\"unknown flops behind {port}, by flop stages from the port:\");\n")
            for name, depth in sorted(depths.items(), key=lambda item: (item[1], item[0])):
                label = name.lstrip("\\").replace('"', '\\"')
                output.write(f"  if ($isunknown({reference(name, cells)})) $display(\"  {depth} {label}\");\n")
        output.write("endtask\n")


if __name__ == "__main__":
    main()
