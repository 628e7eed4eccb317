#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# error_budget.py  Workload delay error against exact focal laws
# -----------------------------------------------------------------------------

import sys
from dataclasses import dataclass

import numpy as np

import gen_cases as cases
import txseq_model as model

LIMIT_NS = 1000.0 / 5.0 / 16

SLOW_COUPLANT = 1000.0 / cases.WATER_SPEED
SLOW_PART     = 1000.0 / cases.STEEL_SPEED

DENSE_STEP       = 1.0 / 64
REFINE_STEP      = 1.0 / 16384
SEGMENT_SAMPLES  = 257


@dataclass(frozen=True)
class Steps:
    registers: bool = False
    rounding:  bool = False
    root:      bool = False
    slowness:  bool = False
    time:      bool = False


EXACT     = Steps()
ALL_STEPS = Steps(True, True, True, True, True)

CONTRIBUTIONS = [
    ("Geometry registers (1/16384 mm)", "relative", Steps(registers=True)),
    ("Position rounding (1/256 mm)",    "absolute", Steps(rounding=True)),
    ("Floored root (< 1/256 mm)",       "absolute", Steps(root=True)),
    ("Slowness (1/64 ns/mm)",           "relative", Steps(slowness=True)),
    ("Time rounding (0.5 ns a leg)",    "absolute", Steps(time=True)),
]


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

def round_256(position_mm):
    return np.floor(np.asarray(position_mm) * 256 + 0.5) / 256


def elements(steps, config):
    if steps.registers:
        index = np.arange(model.ELEMENTS)
        x = (config.elem_x0 + index * config.elem_dx) / cases.MM
        z = (config.elem_z0 + index * config.elem_dz) / cases.MM
    else:
        x = cases.WORKLOAD_PITCH * (np.arange(model.ELEMENTS) - 31.5)
        z = np.zeros(model.ELEMENTS)
    if steps.rounding:
        x, z = round_256(x), round_256(z)
    return x, z


def focus(steps, config, column, row):
    if steps.registers:
        x = (config.foc_x0 + column * config.foc_dx) / cases.MM
        z = (config.foc_z0 + row * config.foc_dz) / cases.MM
    else:
        x, z = cases.WORKLOAD_COLUMNS[column], cases.WORKLOAD_ROWS[row]
    if steps.rounding:
        x, z = round_256(x), round_256(z)
    return x, z


def slownesses(steps, config):
    if steps.slowness:
        return config.slow_couplant / 64, config.slow_part / 64
    return SLOW_COUPLANT, SLOW_PART


# -----------------------------------------------------------------------------
# Float pipeline
# -----------------------------------------------------------------------------

def leg_time(steps, ax, az, bx, bz, slowness):
    # The small offsets keep exact products on the same side of a floor as
    # the integer model.
    dist = np.hypot(ax - bx, az - bz)
    if steps.root:
        dist = np.floor(dist * 256 + 1e-9) / 256
    time = dist * slowness
    if steps.time:
        time = np.minimum(model.TIME_MAX, np.floor(time + 0.5 + 1e-9))
    return time


def element_times(steps, config, column, row, point_x, point_z):
    elem_x, elem_z = elements(steps, config)
    focal_x, focal_z = focus(steps, config, column, row)
    slow_couplant, slow_part = slownesses(steps, config)

    couplant = leg_time(steps, elem_x[:, None], elem_z[:, None], point_x[None, :], point_z[None, :],
                        slow_couplant)
    part = leg_time(steps, point_x, point_z, focal_x, focal_z, slow_part)

    sums = couplant + part[None, :]
    entry = np.argmin(sums, axis=1)
    return sums[np.arange(model.ELEMENTS), entry], entry


def polyline_times(config, column, row, point_x, point_z):
    """Exact minimum over the polyline through the candidates."""
    fraction = np.linspace(0.0, 1.0, SEGMENT_SAMPLES)[None, :]
    x = (point_x[:-1, None] + fraction * np.diff(point_x)[:, None]).ravel()
    z = (point_z[:-1, None] + fraction * np.diff(point_z)[:, None]).ravel()
    return element_times(EXACT, config, column, row, x, z)[0]


def curve_times(config, column, row):
    """Exact minimum over the smooth surface the points were taken from."""
    coarse_x = np.arange(-60.0, 60.0 + DENSE_STEP, DENSE_STEP)
    _, entry = element_times(EXACT, config, column, row, coarse_x, cases.workload_surface_z(coarse_x))
    offsets = np.arange(-2 * DENSE_STEP, 2 * DENSE_STEP + REFINE_STEP, REFINE_STEP)
    times = np.empty(model.ELEMENTS)
    for element in range(model.ELEMENTS):
        fine_x = coarse_x[entry[element]] + offsets
        fine, _ = element_times(EXACT, config, column, row, fine_x, cases.workload_surface_z(fine_x))
        times[element] = fine[element]
    return times


def delays(times):
    return times.max() - times


# -----------------------------------------------------------------------------
# Path figures for the bounds
# -----------------------------------------------------------------------------

def path_figures(config, column, row, point_x, point_z, entries):
    """Couplant ray sine, leg lengths of the chosen paths, largest T''."""
    elem_x, elem_z = elements(EXACT, config)
    focal_x, focal_z = focus(EXACT, config, column, row)
    chosen_x, chosen_z = point_x[entries], point_z[entries]

    couplant = np.hypot(chosen_x - elem_x[None, :], chosen_z - elem_z[None, :])
    part = np.hypot(chosen_x - focal_x, chosen_z - focal_z)
    sine = (np.abs(chosen_x - elem_x[None, :]) / couplant).max()

    spacing = np.diff(point_x).max()
    curvature = 0.0
    for element in range(model.ELEMENTS):
        x = point_x[entries[0, element]] + np.linspace(-spacing, spacing, 201)
        z = cases.workload_surface_z(x)
        total = (np.hypot(elem_x[element] - x, elem_z[element] - z) * SLOW_COUPLANT
                 + np.hypot(x - focal_x, z - focal_z) * SLOW_PART)
        curvature = max(curvature, (np.diff(total, 2) / (x[1] - x[0]) ** 2).max())

    return dict(sine=sine, spacing=spacing, curvature=curvature,
                couplant_spread=np.ptp(couplant), part_spread=np.ptp(part))


# -----------------------------------------------------------------------------
# Budget
# -----------------------------------------------------------------------------

def main():
    case = cases.workload()
    config = case.config
    surface, _ = model.store_surface(case.stream)
    grid = [(c, r) for c in range(config.foc_nx) for r in range(config.foc_nz)]

    observed = {name: 0.0 for name, _, _ in CONTRIBUTIONS}
    observed.update(sampling=0.0, surface=0.0, stored=0.0, polyline=0.0, curve=0.0)
    per_element = np.zeros((model.ELEMENTS, 3))
    figures = dict(sine=0.0, spacing=0.0, curvature=0.0, couplant_spread=0.0, part_spread=0.0)

    for column, row in grid:
        law = model.focal_law(config, surface, column, row)
        point_x, point_z, valid, _ = model.window(config, surface, column)
        point_x, point_z = point_x[valid] / 256, point_z[valid] / 256

        # Float pipeline with every step on must be the model itself
        emulated, _ = element_times(ALL_STEPS, config, column, row, point_x, point_z)
        if not np.array_equal(emulated, law.element_time):
            print(f"error_budget: float pipeline differs from the model at focal point ({column}, {row})",
                  file=sys.stderr)
            return 1

        exact_stored, exact_entry = element_times(EXACT, config, column, row, point_x, point_z)
        exact_polyline = polyline_times(config, column, row, point_x, point_z)
        exact_on_curve, _ = element_times(EXACT, config, column, row, point_x,
                                          cases.workload_surface_z(point_x))
        exact_curve = curve_times(config, column, row)

        # One quantisation step at a time
        for name, _, steps in CONTRIBUTIONS:
            times, _ = element_times(steps, config, column, row, point_x, point_z)
            observed[name] = max(observed[name], np.abs(delays(times) - delays(exact_stored)).max())
        observed["sampling"] = max(observed["sampling"],
                                   np.abs(delays(exact_stored) - delays(exact_polyline)).max())
        observed["surface"] = max(observed["surface"],
                                  np.abs(delays(exact_stored) - delays(exact_on_curve)).max())

        # Whole pipeline
        errors = np.abs(law.delay[:, None] - np.stack([delays(exact_stored), delays(exact_polyline),
                                                       delays(exact_curve)], axis=1))
        per_element = np.maximum(per_element, errors)
        for index, key in enumerate(("stored", "polyline", "curve")):
            observed[key] = max(observed[key], errors[:, index].max())

        paths = path_figures(config, column, row, point_x, point_z, np.stack([law.entry, exact_entry]))
        figures = {key: max(figures[key], paths[key]) for key in figures}

    bounds = budget_bounds(config, grid, figures)
    print_budget(bounds, observed, figures)
    print_elements(per_element)

    block_bound = sum(bounds[name] for name, _, _ in CONTRIBUTIONS) + bounds["sampling"]
    if max(block_bound, observed["stored"], observed["polyline"]) > LIMIT_NS:
        print(f"error_budget: the block's delay error exceeds {LIMIT_NS} ns", file=sys.stderr)
        return 1
    return 0


def budget_bounds(config, grid, figures):
    """Worst delay error of each step, twice the range of its element time error."""
    element_error = np.abs(elements(Steps(registers=True), config)[0] - elements(EXACT, config)[0]).max()
    focus_error = max(np.hypot(*np.subtract(focus(Steps(registers=True), config, c, r), focus(EXACT, config, c, r)))
                      for c, r in grid)
    sine = figures["sine"]
    return {
        "Geometry registers (1/16384 mm)": 2 * (SLOW_COUPLANT * sine * element_error + SLOW_PART * focus_error),
        "Position rounding (1/256 mm)":    2 * (SLOW_COUPLANT * sine + SLOW_PART * np.sqrt(2)) / 512,
        "Floored root (< 1/256 mm)":       (SLOW_COUPLANT + SLOW_PART) / 256,
        "Slowness (1/64 ns/mm)":           (figures["couplant_spread"] + figures["part_spread"]) / 128,
        "Time rounding (0.5 ns a leg)":    2.0,
        "sampling":                        figures["curvature"] * (figures["spacing"] / 2) ** 2 / 2,
        "surface":                         2 * SLOW_COUPLANT / 128,
    }


def print_budget(bounds, observed, figures):
    rows = [(name, kind, bounds[name], observed[name]) for name, kind, _ in CONTRIBUTIONS]
    rows.append((f"Candidate sampling ({figures['spacing']:.3f} mm)", "absolute", bounds["sampling"],
                 observed["sampling"]))
    total = sum(bound for _, _, bound, _ in rows)
    rule = "-" * 72

    print(f"Workload: {cases.WORKLOAD_PITCH} mm pitch, 4 x 4 focal points, water {cases.SLOW_WATER}/64 ns/mm, "
          f"steel {cases.SLOW_STEEL}/64 ns/mm")
    print(f"Chosen paths: couplant sine up to {figures['sine']:.3f}, spread of couplant legs "
          f"{figures['couplant_spread']:.1f} mm, of part legs {figures['part_spread']:.1f} mm, "
          f"T'' up to {figures['curvature']:.1f} ns/mm^2")
    print()
    print(f"{'Contribution':<40} {'Kind':<9} {'Bound (ns)':>10} {'Workload (ns)':>13}")
    print(rule)
    for name, kind, bound, seen in rows:
        print(f"{name:<40} {kind:<9} {bound:>10.2f} {seen:>13.2f}")
    print(rule)
    print(f"{'Sum of the bounds':<40} {'':<9} {total:>10.2f}")
    print(f"{'Model against exact, same 64 points':<40} {'':<9} {'':>10} {observed['stored']:>13.2f}")
    print(f"{'Model against exact, polyline surface':<40} {'':<9} {'':>10} {observed['polyline']:>13.2f}")
    print(f"{'Limit (1/16 of a 5 MHz period)':<40} {'':<9} {LIMIT_NS:>10.2f}")
    print()
    print("Outside the block:")
    print(f"{'Surface input (1/64 mm)':<40} {'absolute':<9} {bounds['surface']:>10.2f} {observed['surface']:>13.2f}")
    print(f"{'Model against exact, smooth surface':<40} {'':<9} {'':>10} {observed['curve']:>13.2f}")


def print_elements(per_element):
    print()
    print("Worst delay error per element over the 16 focal points (ns),")
    print("against the same points / the polyline surface / the smooth surface:")
    for first in range(0, model.ELEMENTS, 4):
        print("   ".join(f"{e:2d} {per_element[e, 0]:4.2f} {per_element[e, 1]:4.2f} {per_element[e, 2]:4.2f}"
                         for e in range(first, first + 4)))


if __name__ == "__main__":
    sys.exit(main())
