import math

import numpy as np

# log-linear region
# A point belongs to it when its clock-to-output exceeds the nominal one by at least
# EXCESS_TAUS time constants. Further out, the curve bends toward the nominal delay.
EXCESS_TAUS = 3.0
MIN_POINTS = 10
MIN_DECADES = 1.5
MIN_R_SQUARED = 0.998


class FitError(Exception):
    pass


def region(points, nominal, tau):
    return [(offset, delay) for offset, delay in points if delay - nominal >= EXCESS_TAUS * tau]


def joint_fit(regions):
    names = sorted(regions)
    rows = []
    for index, name in enumerate(names):
        for offset, delay in regions[name]:
            row = [0.0] * len(names) + [-math.log(offset), delay]
            row[index] = 1.0
            rows.append(row)
    table = np.array(rows)
    design = table[:, :-1]
    delays = table[:, -1]
    solution, _, _, _ = np.linalg.lstsq(design, delays, rcond=None)
    residual = delays - design @ solution

    # R squared about each polarity's own mean, so that the spread of the intercepts does not count as fit
    total = 0.0
    for index, name in enumerate(names):
        own = delays[design[:, index] == 1.0]
        total += float(np.sum((own - own.mean()) ** 2))
    r_squared = 1.0 - float(np.sum(residual ** 2)) / total if total > 0 else 0.0
    intercepts = {name: float(solution[index]) for index, name in enumerate(names)}
    return float(solution[-1]), intercepts, r_squared, float(np.max(np.abs(residual)))


def single_slope(points):
    logs = np.log([offset for offset, _ in points])
    delays = np.array([delay for _, delay in points])
    slope, _ = np.polyfit(logs, delays, 1)
    return -float(slope)


def fit_sweeps(sweeps):
    for name, sweep in sweeps.items():
        if len(sweep["points"]) < 2:
            raise FitError(f"{name}: the sweep has {len(sweep['points'])} points")
        for offset, delay in sweep["points"]:
            if not (offset > 0 and math.isfinite(delay)):
                raise FitError(f"{name}: unusable point at offset {offset} ps")

    # first guess from the two offsets nearest the metastable point
    guesses = []
    for name, sweep in sweeps.items():
        nearest = sorted(sweep["points"])[:2]
        guesses.append(single_slope(nearest))
    tau = max(guesses)
    if tau <= 0:
        raise FitError("clock-to-output does not grow toward the metastable point")

    # the region and the slope settle together
    for _ in range(10):
        regions = {name: region(sweep["points"], sweep["nominal"], tau) for name, sweep in sweeps.items()}
        for name, points in regions.items():
            if len(points) < MIN_POINTS:
                raise FitError(f"{name}: {len(points)} points in the log-linear region, at least {MIN_POINTS} needed "
                               f"(the sweep does not reach the metastable point)")
        new_tau, intercepts, r_squared, worst = joint_fit(regions)
        if new_tau <= 0:
            raise FitError(f"the fitted slope gives tau = {new_tau:.3f} ps")
        settled = abs(new_tau - tau) < 1e-6 * tau
        tau = new_tau
        if settled:
            break

    for name, points in regions.items():
        offsets = [offset for offset, _ in points]
        decades = math.log10(max(offsets) / min(offsets))
        if decades < MIN_DECADES:
            raise FitError(f"{name}: the log-linear region spans {decades:.2f} decades of offset, at least {MIN_DECADES} needed")
    if r_squared < MIN_R_SQUARED:
        raise FitError(f"R^2 = {r_squared:.5f} is below {MIN_R_SQUARED}")

    # window
    # A data edge fails when it lands within w exp(-t_r/tau) of the metastable point, on either
    # side, where w = 1 ps exp((t_0 - t_nominal)/tau). Each swept polarity is taken by an equal
    # share of the transitions, so T_w is twice the mean of w over the polarities.
    windows = {name: math.exp((intercepts[name] - sweeps[name]["nominal"]) / tau) for name in sweeps}
    window = 2.0 * sum(windows.values()) / len(windows)
    result = {
        "tau_ps": tau,
        "window_ps": window,
        "r_squared": r_squared,
        "worst_residual_ps": worst,
        "polarities": {},
    }
    for name, points in regions.items():
        offsets = [offset for offset, _ in points]
        result["polarities"][name] = {
            "t0_ps": intercepts[name],
            "nominal_ps": sweeps[name]["nominal"],
            "window_ps": windows[name],
            "own_tau_ps": single_slope(points),
            "points": len(points),
            "offsets_ps": [min(offsets), max(offsets)],
        }
    return result
