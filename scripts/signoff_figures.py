#!/usr/bin/env python3
"""Write runs/signoff.csv from the figures of whole sign-off runs, for sign-off's record check."""
import csv
import json
import sys
from pathlib import Path

FIGURES = ["bench_interactions_per_cycle", "bench_workload_end_ns", "bench_workload_start_ns", "cell_area_um2",
           "core_area_um2", "die_area_um2", "excepted_endpoints", "exceptions", "hold_slack_ns", "max_delays_ns",
           "period_ns", "power_mw", "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um"]

# Figures that only the top's runs give.
OPTIONAL = ["bench_interactions_per_cycle", "max_delays_ns"]


def main():
    arguments = sys.argv[1:]
    # A run that leaves out the levels check counts no hardened block's power: --add-power NAME=FOLDER:COUNT adds
    # COUNT times that block's run figure to NAME's, as a whole run does.
    added = {}
    while len(arguments) > 1 and arguments[0] == "--add-power":
        name, _, block = arguments[1].partition("=")
        folder, _, count = block.partition(":")
        added[name] = json.loads((Path(folder) / "report.json").read_text())["figures"]["power_mw"] * int(count)
        arguments = arguments[2:]
    if len(arguments) < 2:
        sys.exit("usage: signoff_figures.py [--add-power NAME=FOLDER:COUNT] OUTPUT.csv BUILD_DIR/signoff_NAME ...")
    rows = []
    for folder in arguments[1:]:
        report = json.loads((Path(folder) / "report.json").read_text())
        figures = dict(report["figures"])
        if report["name"] in added and "levels" in report.get("not_run", []):
            figures["power_mw"] += added[report["name"]]
        missing = [name for name in FIGURES if name not in figures and name not in OPTIONAL]
        if missing:
            sys.exit(f"{folder}: no figure {', '.join(missing)}; run the checks that give it")
        for name in FIGURES:
            if name in figures:
                value = figures[name]
                rows.append([report["name"], name, round(value, 6) if isinstance(value, float) else value])
    with open(arguments[0], "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["name", "figure", "value"])
        writer.writerows(sorted(rows))


if __name__ == "__main__":
    main()
