import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from fit import FitError, fit_sweeps

CORNERS = {
    "SS": {"models": "7nm_SS.pm", "vdd": 0.63, "temp": 100},
    "TT": {"models": "7nm_TT.pm", "vdd": 0.70, "temp": 25},
}

# stimulus
# Slews are 10-90%, as in the kit's Liberty. They and the load are rounded up from the
# first stages of the routed layout at SS, and mtbf.py names any bit beyond them. The
# input of u_rd_rst_sync is left out, since it changes a few times a second at most.
CLOCK_SLEW_PS = 30.0
DATA_SLEW_PS = 70.0
LOAD_FF = 5.0
# The first clock edge loads the old value, and the test edge samples the swept one.
FIRST_EDGE_PS = 50.0
TEST_EDGE_PS = 400.0
WINDOW_PS = {"SS": 500.0, "TT": 300.0}
SIMULATION_LIMIT_S = 120

# sweep
BRACKET_PS = (-60.0, 80.0)
RESOLUTION_PS = 1e-7
FIRST_OFFSET_PS = 1e-3
LAST_OFFSET_PS = 10.0
POINTS_PER_DECADE = 6
NOMINAL_OFFSET_PS = 100.0


class MeasureError(Exception):
    pass


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


def kit_paths():
    root = os.environ.get("PDK_ROOT", "")
    if not root:
        fail("PDK_ROOT is not set")
    kit = Path(root) / "asap7"
    paths = {
        "netlist": kit / "netlist" / "asap7sc7p5t_28_L.sp",
        "osdi": kit / "models" / "osdi" / "bsimcmg.osdi",
        "models": kit / "models" / "ngspice",
    }
    for name, path in paths.items():
        if not path.exists():
            fail(f"kit {name} {path} is missing")
    return paths


# cell netlist
# The kit's extracted netlist names its FinFETs M*, but the BSIM-CMG model that ngspice
# loads through OSDI needs instance names that start with N, and takes no W. Layout
# coordinates follow $ on each line and are dropped.
def extract_cell(netlist, cell, target):
    lines = []
    keep = False
    ports = None
    for line in netlist.read_text().splitlines():
        opening = re.match(r"\.subckt\s+(\S+)(.*)", line, re.IGNORECASE)
        if opening:
            name = opening.group(1)
            keep = name == cell or name.startswith(f"PM_{cell}%")
            if name == cell:
                ports = opening.group(2).split()
        if keep:
            line = re.sub(r"\s\$[XY]=\S+", "", line)
            if re.match(r"M\S*\s", line):
                line = "N" + re.sub(r"\sW=\S+", "", line)
            lines.append(line)
        if re.match(r"\.ends", line, re.IGNORECASE):
            keep = False
    if ports is None:
        fail(f"cell {cell} is not in {netlist}")
    target.write_text("\n".join(lines) + "\n")
    return ports, output_gate(lines, cell)


# resolution node
# Clock-to-output is taken at the gate of the output inverter, the slave's storage node.
# In DFFASRHQNx1 that node rests near 54% of the supply while the master is metastable,
# and QN already slews through 50% then, long before the cell resolves.
def output_gate(lines, cell):
    text = "\n".join(lines).replace("\n+", " ")
    net = re.search(rf"^x\S*\s+vss\s+QN\s+(.*?)PM_{re.escape(cell)}%QN\s*$", text, re.MULTILINE)
    drains = re.findall(r"\bN_(M\d+)_d\b", net.group(1)) if net else []
    for device in drains:
        found = re.search(rf"^N{device}\s+\S+\s+(\S+)", text, re.MULTILINE)
        if found:
            return found.group(1)
    fail(f"no output driver found on QN of {cell}")


def pin_drive(ports, moving):
    nodes = []
    for port in ports:
        upper = port.upper()
        if upper == "VSS":
            nodes.append("0")
        elif upper == "VDD":
            nodes.append("vdd")
        elif upper == "CLK":
            nodes.append("clk")
        elif upper == "QN":
            nodes.append("qn")
        elif upper == moving:
            nodes.append("swept")
        elif upper in ("SE", "SI"):
            nodes.append("0")
        elif upper in ("SETN", "D"):
            nodes.append("vdd")
        else:
            fail(f"pin {port} has no drive")
    return nodes


class Flop:
    def __init__(self, cell, corner, folder, paths, jobs):
        self.cell = cell
        self.corner = corner
        self.conditions = CORNERS[corner]
        self.folder = folder
        self.models = paths["models"] / self.conditions["models"]
        if not self.models.exists():
            fail(f"kit models {self.models} are missing")
        self.folder.mkdir(parents=True, exist_ok=True)
        self.subckt = folder / f"{cell}.sp"
        ports, self.probe = extract_cell(paths["netlist"], cell, self.subckt)
        self.moving = "RESETN" if "RESETN" in [port.upper() for port in ports] else "D"
        self.nodes = pin_drive(ports, self.moving)
        # one thread a simulation, so that --jobs bounds the cores
        (folder / ".spiceinit").write_text(f"osdi {paths['osdi']}\nset num_threads=1\n")
        self.slots = threading.Semaphore(jobs)
        self.count = 0
        self.lock = threading.Lock()

    def polarities(self):
        # the asynchronous reset only matters at its release
        return ["release"] if self.moving == "RESETN" else ["rise", "fall"]

    def deck(self, polarity, setup_ps):
        vdd = self.conditions["vdd"]
        half = vdd / 2
        clock_ramp = CLOCK_SLEW_PS / 0.8
        data_ramp = DATA_SLEW_PS / 0.8
        clock = [(0, 0)]
        for edge, start, level in ((FIRST_EDGE_PS, 0, vdd), ((FIRST_EDGE_PS + TEST_EDGE_PS) / 2, vdd, 0), (TEST_EDGE_PS, 0, vdd)):
            clock += [(edge - clock_ramp / 2, start), (edge + clock_ramp / 2, level)]
        data_edge = TEST_EDGE_PS - setup_ps
        low, high = (vdd, 0) if polarity == "fall" else (0, vdd)
        swept = [(0, low), (data_edge - data_ramp / 2, low), (data_edge + data_ramp / 2, high)]
        end = TEST_EDGE_PS + WINDOW_PS[self.corner]
        output = "rise" if polarity == "fall" else "fall"
        storage, level = ("fall", 0.25 * vdd) if polarity == "fall" else ("rise", 0.75 * vdd)
        return "\n".join([
            f"* {self.cell} {self.corner} {polarity} setup {setup_ps!r} ps",
            f".include {self.models}",
            f".include {self.subckt.name}",
            f".temp {self.conditions['temp']}",
            # Some decks stalled at their start with the timestep near 6 fs. A shunt of 1 Tohm
            # on every node clears that, and its leakage stays under a picoampere. A tighter
            # reltol or an initial QN made other decks stall or lose their operating point.
            ".options rshunt=1e12",
            f"vdd vdd 0 {vdd}",
            f"vclk clk 0 pwl({pwl(clock)})",
            f"vswept swept 0 pwl({pwl(swept)})",
            f"x1 {' '.join(self.nodes)} {self.cell}",
            f"cload qn 0 {LOAD_FF}f",
            f".tran 1p {end}p",
            f".meas tran tco trig v(clk) val={half} rise=2 targ v(x1.{self.probe}) val={level} {storage}=last",
            f".meas tran tqn trig v(clk) val={half} rise=2 targ v(qn) val={half} {output}=last",
            f".meas tran qend find v(qn) at={end - 1}p",
            ".end",
            "",
        ])

    def simulate(self, polarity, setup_ps):
        with self.lock:
            self.count += 1
            name = f"{polarity}_{self.count}.sp"
        deck = self.folder / name
        deck.write_text(self.deck(polarity, setup_ps))
        with self.slots:
            try:
                run = subprocess.run(["ngspice", "-b", name], cwd=self.folder, capture_output=True, text=True,
                                     timeout=SIMULATION_LIMIT_S)
            except subprocess.TimeoutExpired:
                raise MeasureError(f"{self.cell} {self.corner} {polarity}: {deck} ran past {SIMULATION_LIMIT_S} s")
        found = {key: re.search(rf"^{key}\s*=\s*(\S+)", run.stdout, re.MULTILINE) for key in ("tco", "tqn", "qend")}
        if run.returncode != 0 or found["qend"] is None:
            log = self.folder / (name[:-3] + ".log")
            log.write_text(run.stdout + run.stderr)
            raise MeasureError(f"{self.cell} {self.corner} {polarity}: no result from {deck} (see {log})")
        deck.unlink()
        final = float(found["qend"].group(1))
        vdd = self.conditions["vdd"]
        if abs(final - vdd / 2) < 0.25 * vdd:
            raise MeasureError(f"{self.cell} {self.corner} {polarity}: output unresolved at the end of {setup_ps!r} ps")
        captured = final > vdd / 2 if polarity == "fall" else final < vdd / 2
        delays = [float(found[key].group(1)) * 1e12 if found[key] else None for key in ("tco", "tqn")]
        return captured, delays[0], delays[1]


def pwl(points):
    return " ".join(f"{time_ps!r}p {level}" for time_ps, level in points)


# metastable point
# Plain bisection on the setup offset of the swept edge, so that several polarities
# can share the cores. A point that captures lies above the metastable point.
def bisect(flop, polarity, pool):
    low, high = BRACKET_PS
    ends = list(pool.map(lambda setup: flop.simulate(polarity, setup), (low, high)))
    if ends[0][0] or not ends[1][0]:
        raise MeasureError(f"{flop.cell} {flop.corner} {polarity}: the bracket {BRACKET_PS} ps does not hold the metastable point")
    while high - low > RESOLUTION_PS:
        middle = (low + high) / 2
        if middle in (low, high):
            break
        captured = pool.submit(flop.simulate, polarity, middle).result()[0]
        if captured:
            high = middle
        else:
            low = middle
    return high


def sweep_offsets(first_ps):
    offsets = []
    step = 0
    while True:
        offset = first_ps * 10 ** (step / POINTS_PER_DECADE)
        if offset > LAST_OFFSET_PS * (1 + 1e-9):
            break
        offsets.append(offset)
        step += 1
    return offsets


def characterize(flop, polarity, pool, first_ps, out):
    metastable = bisect(flop, polarity, pool)
    offsets = sweep_offsets(first_ps) + [NOMINAL_OFFSET_PS]
    results = list(pool.map(lambda offset: flop.simulate(polarity, metastable + offset), offsets))
    for offset, (captured, delay, _) in zip(offsets, results):
        if not captured or delay is None:
            raise MeasureError(f"{flop.cell} {flop.corner} {polarity}: no clock-to-output at offset {offset:.3e} ps")
    with open(out / f"{flop.cell}_{polarity}.csv", "w") as table:
        table.write("offset_ps,clock_to_storage_ps,clock_to_qn_ps\n")
        for offset, (_, delay, output) in zip(offsets, results):
            table.write(f"{offset:.6e},{delay:.4f},{output if output is not None else 'nan'}\n")
    return {
        "metastable_setup_ps": metastable,
        "nominal": results[-1][1],
        "nominal_qn": results[-1][2],
        "points": [(offset, delay) for offset, (_, delay, _) in zip(offsets[:-1], results[:-1])],
    }


def read_case(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, value = line.partition("=")
        settings[key.strip()] = float(value)
    unknown = set(settings) - {"first_offset_ps"}
    if unknown:
        fail(f"case {path} sets unknown keys {sorted(unknown)}")
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--case")
    parser.add_argument("cells", nargs="+")
    options = parser.parse_args()

    if shutil.which("ngspice") is None:
        fail("ngspice is not on PATH")
    paths = kit_paths()
    first_ps = FIRST_OFFSET_PS
    if options.case:
        first_ps = read_case(options.case).get("first_offset_ps", first_ps)

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    summary = out / "fits.json"
    if summary.exists():
        summary.unlink()
    conditions = CORNERS[options.corner]
    print(f"corner {options.corner}: {conditions['vdd']} V, {conditions['temp']} C, models {conditions['models']}")
    print(f"stimulus: clock slew {CLOCK_SLEW_PS} ps, data slew {DATA_SLEW_PS} ps (10-90%), load {LOAD_FF} fF")
    started = time.time()

    flops = [Flop(cell, options.corner, out / cell, paths, options.jobs) for cell in options.cells]
    tasks = [(flop, polarity) for flop in flops for polarity in flop.polarities()]
    sweeps = {}
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool, \
            concurrent.futures.ThreadPoolExecutor(len(tasks)) as runners:
        futures = {runners.submit(characterize, flop, polarity, pool, first_ps, out): (flop.cell, polarity)
                   for flop, polarity in tasks}
        for future in concurrent.futures.as_completed(futures):
            cell, polarity = futures[future]
            try:
                sweeps.setdefault(cell, {})[polarity] = future.result()
            except MeasureError as error:
                fail(str(error))

    failed = []
    fits = {}
    print(f"{'cell':26s} {'tau ps':>8s} {'T_w ps':>10s} {'R^2':>8s} {'points':>7s}  polarity: t_0, nominal, own tau (ps)")
    for flop in flops:
        try:
            result = fit_sweeps({polarity: {"nominal": sweep["nominal"], "points": sweep["points"]}
                                 for polarity, sweep in sweeps[flop.cell].items()})
        except FitError as error:
            failed.append(f"{flop.cell} {options.corner}: {error}")
            continue
        for polarity, sweep in sweeps[flop.cell].items():
            result["polarities"][polarity]["metastable_setup_ps"] = sweep["metastable_setup_ps"]
            result["polarities"][polarity]["nominal_qn_ps"] = sweep["nominal_qn"]
        fits[flop.cell] = result
        points = sum(entry["points"] for entry in result["polarities"].values())
        details = "; ".join(f"{name}: {entry['t0_ps']:.1f}, {entry['nominal_ps']:.1f}, {entry['own_tau_ps']:.2f}"
                            for name, entry in sorted(result["polarities"].items()))
        print(f"{flop.cell:26s} {result['tau_ps']:8.3f} {result['window_ps']:10.3e} {result['r_squared']:8.5f} {points:7d}  {details}")
    print(f"{sum(flop.count for flop in flops)} simulations in {time.time() - started:.0f} s")
    if failed:
        for line in failed:
            print(f"FAIL {line}")
        sys.exit(1)

    record = {
        "corner": options.corner,
        "vdd": conditions["vdd"],
        "temp": conditions["temp"],
        "clock_slew_ps": CLOCK_SLEW_PS,
        "data_slew_ps": DATA_SLEW_PS,
        "load_ff": LOAD_FF,
        "cells": fits,
    }
    summary.write_text(json.dumps(record, indent=1) + "\n")


if __name__ == "__main__":
    main()
