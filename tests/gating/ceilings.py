#!/usr/bin/env python3
"""usage: ceilings.py OUTPUT LOG...

Each log is a run of the gating check whose testbench passed.
"""

import math
import re
import sys

RELATIVE_MARGIN = 0.10
ABSOLUTE_MARGIN = 0.01

GATE_LINE = re.compile(r"^GATING gate (\S+) edges (\d+) pulses (\d+) ")
TEST_LINE = re.compile(r"^GATING (?:PASS|FAIL) test (\S+):")


def read_log(path):
    test = None
    gates = {}
    bench_passed = False
    with open(path) as log:
        for line in log:
            if line.startswith("BENCH PASS"):
                bench_passed = True
            match = GATE_LINE.match(line)
            if match:
                name, edges, pulses = match.group(1), int(match.group(2)), int(match.group(3))
                if edges == 0:
                    sys.exit(f"{path}: gate {name} saw no clock edge")
                gates[name] = pulses / edges
                continue
            match = TEST_LINE.match(line)
            if match:
                test = match.group(1)
    if not bench_passed:
        sys.exit(f"{path}: the testbench did not pass, so the run cannot set ceilings")
    if test is None or not gates:
        sys.exit(f"{path}: no summary or no gate lines from the gating check")
    return test, gates


def ceiling(share):
    raised = share * (1.0 + RELATIVE_MARGIN) + ABSOLUTE_MARGIN
    return min(1.0, math.ceil(raised * 10000.0) / 10000.0)


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    output = sys.argv[1]
    rows = []
    tests = []
    for path in sys.argv[2:]:
        test, gates = read_log(path)
        if test in tests:
            sys.exit(f"{path}: test {test} given twice")
        tests.append(test)
        for name in sorted(gates):
            rows.append(f"{test} {name} {ceiling(gates[name]):.4f}")
    with open(output, "w") as out:
        out.write("# Written by tests/gating/ceilings.py (make gating-ceilings) from RTL runs of the\n")
        out.write(f"# testbench's tests {', '.join(tests)}. Each ceiling is the gate's measured share\n")
        out.write(f"# of its clock edges times {1.0 + RELATIVE_MARGIN:.2f}, plus {ABSOLUTE_MARGIN}, at most 1.\n")
        out.write("# test gate ceiling\n")
        for row in rows:
            out.write(row + "\n")
    print(f"{len(rows)} ceilings for {len(tests)} tests written to {output}")


if __name__ == "__main__":
    main()
