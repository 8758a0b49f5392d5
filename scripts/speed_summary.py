#!/usr/bin/env python3
"""Summary of the speed study: slack by level and period, groups, clock, port budgets and a power estimate.

usage: speed_summary.py REPORTS_DIR PERIOD [PERIOD ...]

The first period is the SDC's own. A missing file, section, period or group, or a line that does not parse, is an
error.
"""
import csv
import sys
from pathlib import Path

LEVELS = ["tile", "top", "flat"]
MARGIN = 30.0

STAGES = [f"stage {n}" for n in range(1, 25)]
TOP_GROUPS = ["SRAM read", "SRAM write", "feeder and broadcast", "tile inputs", "tile terms", "column adder",
              "adder tree", "accumulators", "result port", "crossings"]
REQUIRED = {
    "tile": STAGES + ["spine inputs", "term outputs"],
    "top": TOP_GROUPS,
    "flat": STAGES + TOP_GROUPS,
}

PERIOD_COLUMNS = ["period", "wns", "tns", "failing", "endpoints"]
GROUP_COLUMNS = ["period", "group", "clock", "bounded", "endpoints", "failing", "tns", "slack", "depth", "cell", "wire",
                 "launch", "capture", "skew", "crpr", "setup", "cells", "derate", "startpoint", "endpoint"]
CLOCK_COLUMNS = ["pins", "count", "early_min", "early_mean", "early_max", "late_min", "late_mean", "late_max",
                 "nominal_mean"]
NUMBERS = {"wns", "tns", "failing", "endpoints", "bounded", "slack", "depth", "cell", "wire", "crpr", "setup", "derate",
           "count", "early_min", "early_mean", "early_max", "late_min", "late_mean", "late_max", "nominal_mean", "ps"}
MAY_BE_ABSENT = {"launch", "capture", "skew"}

# Release 1.1 on the sustained workload at TT, in mW: total and leakage, from the power check's instance tables of
# its sign-off runs (run record "Power and area recovery"). The SRAM allowance is the specification's 4 mW for
# each of the six SRAMs, taken here as switching power.
POWER = {
    "tile": (9.283, 0.025),
    "top's own cells": (16.830, 0.052),
    "SRAMs, own model": (16.964, 0.773),
    "SRAMs, allowance": (24.0, 0.0),
}
TILES = 8


def fail(message):
    sys.exit(f"speed summary: {message}")


def read_table(path, columns):
    if not path.is_file():
        fail(f"{path} is missing")
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != columns:
            fail(f"{path}: header {header}, expected {columns}")
        rows = []
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(columns):
                fail(f"{path} line {number}: {len(fields)} fields, expected {len(columns)}")
            row = {}
            for name, value in zip(columns, fields):
                if name in NUMBERS or (name in MAY_BE_ABSENT and value != "-"):
                    try:
                        value = float(value)
                    except ValueError:
                        fail(f"{path} line {number}: {name} '{value}' is not a number")
                row[name] = value
            rows.append(row)
    if not rows:
        fail(f"{path} has no rows")
    return rows


def read_level(folder, level, periods):
    base = folder / level
    result = {"periods": {}, "groups": {}}
    for row in read_table(base / "periods.tsv", PERIOD_COLUMNS):
        result["periods"][int(row["period"])] = row
    for row in read_table(base / "groups.tsv", GROUP_COLUMNS):
        result["groups"].setdefault(row["group"], {})[int(row["period"])] = row
    missing = [period for period in periods if period not in result["periods"]]
    if missing:
        fail(f"{level}: no figures at {missing} ps")
    for group in REQUIRED[level]:
        if group not in result["groups"]:
            fail(f"{level}: no path in group '{group}'")
    for group, rows in result["groups"].items():
        absent = [period for period in periods if period not in rows]
        if absent:
            fail(f"{level}: group '{group}' has no path at {absent} ps")
    result["clock"] = {row["pins"]: row for row in read_table(base / "clock.tsv", CLOCK_COLUMNS)}
    result["budgets"] = {row["budget"]: row["ps"] for row in read_table(base / "budgets.tsv", ["budget", "ps"])}
    constraints = base / "constraints.txt"
    if not constraints.is_file():
        fail(f"{constraints} is missing")
    verdict = [line for line in constraints.read_text().splitlines() if line.startswith("constraints ")]
    if not verdict:
        fail(f"{constraints} holds no verdict")
    result["constraints"] = verdict[0]
    return result


def shifts(level, data, periods):
    """Largest gap between a group's slack change and the change that its clock predicts, and the number of paths
    compared. A group whose worst path changes with the period is compared only where the path is the same."""
    reference = periods[0]
    worst = 0.0
    compared = 0
    for group, rows in data["groups"].items():
        base = rows[reference]
        moves = base["clock"] == "clk" and not base["bounded"]
        for period in periods[1:]:
            if (rows[period]["startpoint"], rows[period]["endpoint"]) != (base["startpoint"], base["endpoint"]):
                continue
            compared += 1
            expected = base["slack"] - (reference - period if moves else 0.0)
            gap = abs(rows[period]["slack"] - expected)
            if gap > 0.5:
                fail(f"{level}: group '{group}' has {rows[period]['slack']:.1f} ps at {period} ps, "
                     f"{expected:.1f} ps expected from the period change")
            worst = max(worst, gap)
    return worst, compared


def closing_period(rows, reference):
    """The period at which the group's worst path keeps MARGIN, for paths whose required time moves with clk."""
    base = rows[reference]
    if base["clock"] != "clk" or base["bounded"]:
        return None
    return reference - base["slack"] + MARGIN


def main():
    if len(sys.argv) < 3:
        fail("usage: speed_summary.py REPORTS_DIR PERIOD [PERIOD ...]")
    folder = Path(sys.argv[1])
    try:
        periods = [int(value) for value in sys.argv[2:]]
    except ValueError:
        fail(f"periods {sys.argv[2:]} are not whole picoseconds")
    reference = periods[0]
    levels = {level: read_level(folder, level, periods) for level in LEVELS}
    out = []

    out.append(f"Speed study, setup at SS in the functional mode, clk at {', '.join(map(str, periods))} ps "
               f"({reference} ps is the SDC's own)")
    out.append("")
    out.append("SLACK")
    out.append(f"{'level':6} {'period':>6} {'WNS':>8} {'TNS':>11} {'failing':>8} {'endpoints':>9}  margin")
    for level in LEVELS:
        for period in periods:
            row = levels[level]["periods"][period]
            verdict = "meets 30 ps" if row["wns"] >= MARGIN else ("positive" if row["wns"] >= 0 else "fails")
            out.append(f"{level:6} {period:6d} {row['wns']:8.1f} {row['tns']:11.1f} {int(row['failing']):8d} "
                       f"{int(row['endpoints']):9d}  {verdict}")
    out.append("")

    out.append("CONSTRAINTS AFTER THE NEW CLOCK")
    for level in LEVELS:
        out.append(f"{level}: {levels[level]['constraints']}")
        worst, compared = shifts(level, levels[level], periods)
        out.append(f"{level}: the slack of {compared} group paths moved with their clock, largest deviation "
                   f"{worst:.2f} ps")
    out.append("")

    out.append("SHORTEST PERIOD WITH 30 PS OF MARGIN, AS BUILT")
    for level in LEVELS:
        ranked = []
        for group, rows in levels[level]["groups"].items():
            period = closing_period(rows, reference)
            if period is not None:
                ranked.append((period, group))
        ranked.sort(reverse=True)
        limit, group = ranked[0]
        out.append(f"{level}: {limit:.1f} ps, set by {group}; next "
                   + ", ".join(f"{name} {value:.1f}" for value, name in ranked[1:5]))
    out.append("")

    out.append("CLOCK INSERTION AT SS (ps, clk)")
    out.append(f"{'level':6} {'pins':15} {'count':>6} {'nominal':>8} {'early':>7} {'late':>7} {'late-early':>10}")
    for level in LEVELS:
        for kind, row in levels[level]["clock"].items():
            out.append(f"{level:6} {kind:15} {int(row['count']):6d} {row['nominal_mean']:8.1f} {row['early_mean']:7.1f} "
                       f"{row['late_mean']:7.1f} {row['late_mean'] - row['early_mean']:10.1f}")
    out.append("The derates on the clock tree, after CRPR, on each level's worst path:")
    for level in LEVELS:
        groups = levels[level]["groups"]
        shares = []
        for period in periods:
            worst = min((rows[period] for rows in groups.values()), key=lambda row: row["slack"])
            shares.append(f"{period} ps: {worst['derate']:.1f} ps ({100 * worst['derate'] / period:.1f}%, "
                          f"{worst['group']})")
        out.append(f"{level}: " + "; ".join(shares))
    out.append("")

    out.append("PORT BUDGETS (absolute, share of each period)")
    for level in ["tile", "top"]:
        for name, value in levels[level]["budgets"].items():
            share = ", ".join(f"{100 * value / period:.1f}% of {period}" for period in periods)
            out.append(f"{level} {name}: {value:.0f} ps, {share}")
    out.append("")

    for level in LEVELS:
        out.append(f"GROUPS, {level.upper()} (worst slack in ps, failing endpoints; cells and wire at {reference} ps)")
        header = f"{'group':22}" + "".join(f" {period:>13}" for period in periods)
        out.append(header + f" {'depth':>5} {'cell':>6} {'wire':>5} {'skew':>6} {'derate':>6} {'closes at':>9}  most cells")
        groups = levels[level]["groups"]
        order = [group for group in REQUIRED[level] if group in groups]
        order += sorted(group for group in groups if group not in order)
        for group in order:
            rows = groups[group]
            cells = "".join(f" {rows[period]['slack']:8.1f} {int(rows[period]['failing']):4d}" for period in periods)
            base = rows[reference]
            skew = "-" if base["skew"] == "-" else f"{base['skew']:.1f}"
            period = closing_period(rows, reference)
            closes = "bounded" if period is None else f"{period:.0f} ps"
            out.append(f"{group:22}{cells} {int(base['depth']):5d} {base['cell']:6.1f} {base['wire']:5.1f} {skew:>6} "
                       f"{base['derate']:6.1f} {closes:>9}  {base['cells']}")
        out.append("")

    out.append("POWER ESTIMATE AT TT ON THE SUSTAINED WORKLOAD (mW, scaled by frequency from release 1.1)")
    out.append("Switching and internal power scale with frequency and leakage does not. Activity per cycle, layout and")
    out.append("supply are taken as those of release 1.1, so this is an estimate, not a measurement.")
    out.append(f"{'period':>6} " + " ".join(f"{name:>17}" for name in POWER) + f" {'top with 8 tiles':>17}")
    for period in periods:
        scale = reference / period
        parts = {name: leakage + (total - leakage) * scale for name, (total, leakage) in POWER.items()}
        top = sum(value for name, value in parts.items() if name != "tile") + TILES * parts["tile"]
        out.append(f"{period:6d} " + " ".join(f"{value:17.2f}" for value in parts.values()) + f" {top:17.1f}")

    print("\n".join(out))


if __name__ == "__main__":
    main()
