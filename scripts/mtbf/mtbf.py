import argparse
import csv
import json
import math
import sys

SECONDS_PER_YEAR = 365.25 * 24 * 3600

# traffic
# A 4K60 4:2:0 stream at its densest record mix: 4x4 TUs only, whose record carries 16
# samples in a header beat and two level beats. Each beat is one FIFO write and one read.
SAMPLES_PER_SECOND = 3840 * 2160 * 1.5 * 60
BEATS_PER_SAMPLE = 3 / 16
BEATS_PER_SECOND = SAMPLES_PER_SECOND * BEATS_PER_SAMPLE
# Resets are rare in service. One reset a second on each port is taken as a bound.
RESETS_PER_SECOND = 1.0

# bar
# At most one expected synchronizer failure in a fleet of a million chips over ten years
# of continuous service, at SS. Each synchronizer bit of the chip's eight engines gets an
# equal share of that rate.
FLEET_CHIPS = 1e6
LIFETIME_YEARS = 10.0
ENGINES_PER_CHIP = 8


def gray_share(bit, width):
    return 0.5 ** (bit + 1) if bit < width - 1 else 0.5 ** (width - 1)


# data transitions a second at the first stage's input, by synchronizer
def pointer(bit, width):
    return BEATS_PER_SECOND * gray_share(bit, width)


TRAFFIC = {
    "u_in_fifo.u_wr_gray_sync": (pointer, "write pointer, Gray bit share of the beat rate"),
    "u_in_fifo.u_rd_gray_sync": (pointer, "read pointer, Gray bit share of the beat rate"),
    "u_in_fifo.u_rd_rst_sync": (lambda bit, width: 4 * RESETS_PER_SECOND, "rd_rst, set and cleared by either reset"),
    "u_core_rst_sync": (lambda bit, width: 2 * RESETS_PER_SECOND, "rst_n, assertion and release sampled"),
    "u_in_side_rst_sync": (lambda bit, width: 2 * RESETS_PER_SECOND, "in_rst_n, assertion and release sampled"),
    "u_wr_core_rst_sync": (lambda bit, width: RESETS_PER_SECOND, "rst_n release, recovery of RESETN"),
    "u_wr_in_rst_sync": (lambda bit, width: RESETS_PER_SECOND, "in_rst_n release, recovery of RESETN"),
}


def fail_lines(lines):
    for line in lines:
        print(f"FAIL {line}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fits", required=True)
    parser.add_argument("--resolution", required=True)
    options = parser.parse_args()

    with open(options.fits) as source:
        fits = json.load(source)
    if fits.get("corner") != "SS":
        fail_lines([f"{options.fits} is not the SS characterization"])
    with open(options.resolution) as source:
        rows = list(csv.DictReader(source, delimiter="\t"))
    if not rows:
        fail_lines([f"{options.resolution} holds no synchronizer bits"])

    groups = {}
    for row in rows:
        groups.setdefault(row["synchronizer"], []).append(row)
    problems = [f"{name}: no traffic given" for name in groups if name not in TRAFFIC]
    problems += [f"{name}: not in the layout" for name in TRAFFIC if name not in groups]
    problems += [f"{row['synchronizer']} bit {row['bit']}: {row['first_cell']} was not characterized"
                 for row in rows if row["first_cell"] not in fits["cells"]]
    if problems:
        fail_lines(problems)

    chip_bits = ENGINES_PER_CHIP * len(rows)
    chip_bar = FLEET_CHIPS * LIFETIME_YEARS
    print(f"traffic: {SAMPLES_PER_SECOND / 1e6:.1f} Msamples/s, {BEATS_PER_SECOND / 1e6:.2f} Mbeats/s, "
          f"{RESETS_PER_SECOND:g} reset/s on each port")
    print(f"bar: chip MTBF {chip_bar:.2e} years ({FLEET_CHIPS:.0e} chips x {LIFETIME_YEARS:g} years), "
          f"shared by {chip_bits} synchronizer bits ({ENGINES_PER_CHIP} engines x {len(rows)})")

    # per bit
    print(f"{'synchronizer':26s} {'bit':>3s} {'t_r ps':>7s} {'tau ps':>7s} {'T_w ps':>7s} {'f_clk MHz':>9s} "
          f"{'f_data 1/s':>10s} {'MTBF years':>11s}")
    rates = {}
    for row in rows:
        name = row["synchronizer"]
        cell = fits["cells"][row["first_cell"]]
        width = len(groups[name])
        tau = cell["tau_ps"]
        window = cell["window_ps"] * 1e-12
        clock = 1e12 / float(row["period_ps"])
        data = TRAFFIC[name][0](int(row["bit"]), width)
        resolution = float(row["resolution_ps"])
        rate = window * clock * data * math.exp(-resolution / tau)
        rates.setdefault(name, []).append(rate)
        mtbf = 1 / rate / SECONDS_PER_YEAR if rate > 0 else math.inf
        print(f"{name:26s} {int(row['bit']):3d} {resolution:7.1f} {tau:7.2f} {cell['window_ps']:7.2f} {clock / 1e6:9.1f} "
              f"{data:10.3e} {mtbf:11.3e}")

    # per synchronizer
    print(f"{'synchronizer':26s} {'bits':>4s} {'worst t_r':>9s} {'MTBF years':>11s} {'bar years':>10s}  verdict")
    misses = []
    for name, group in groups.items():
        rate = sum(rates[name])
        mtbf = 1 / rate / SECONDS_PER_YEAR if rate > 0 else math.inf
        bar = chip_bar * chip_bits / len(group)
        worst = min(float(row["resolution_ps"]) for row in group)
        verdict = "meets" if mtbf >= bar else "MISSES"
        print(f"{name:26s} {len(group):4d} {worst:9.1f} {mtbf:11.3e} {bar:10.3e}  {verdict} ({TRAFFIC[name][1]})")
        if mtbf < bar:
            misses.append(f"{name}: MTBF {mtbf:.3e} years is below its bar of {bar:.3e} years")

    chip_rate = ENGINES_PER_CHIP * sum(sum(values) for values in rates.values())
    chip_mtbf = 1 / chip_rate / SECONDS_PER_YEAR
    print(f"chip: {ENGINES_PER_CHIP} engines, MTBF {chip_mtbf:.3e} years against {chip_bar:.3e} years")
    if chip_mtbf < chip_bar:
        misses.append(f"chip: MTBF {chip_mtbf:.3e} years is below {chip_bar:.3e} years")

    # conditions of the characterization against those of the layout
    for key, limit, unit in (("clock_slew_ps", fits["clock_slew_ps"], "ps"), ("data_slew_ps", fits["data_slew_ps"], "ps"),
                             ("load_ff", fits["load_ff"], "fF")):
        beyond = [f"{row['synchronizer']}[{row['bit']}] {float(row[key]):g}" for row in rows if float(row[key]) > limit]
        if beyond:
            print(f"note: {key} above the characterized {limit:g} {unit} at {', '.join(beyond)}")
    if misses:
        fail_lines(misses)
    print("mtbf report complete")


if __name__ == "__main__":
    main()
