#!/usr/bin/env python3

import argparse
import collections
import csv
import re
import sys


def fail(message):
    sys.exit(f"FAIL slvt summary: {message}")


def read_masters(path):
    masters = {}
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 2 or not fields[0] or not fields[1]:
                    fail(f"{path}:{number} cannot be read")
                masters[fields[0]] = fields[1]
    except OSError as error:
        fail(str(error))
    if not masters:
        fail(f"{path} names no cell")
    return masters


def read_table(path, columns):
    try:
        with open(path) as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
    except OSError as error:
        fail(str(error))
    if not rows:
        fail(f"{path} has no rows")
    for number, row in enumerate(rows, 2):
        if None in row or any(row.get(column) in (None, "") for column in columns):
            fail(f"{path}:{number} cannot be read")
    return rows


def is_slvt(master):
    return master is not None and master.endswith("_ASAP7_75t_SL")


def cell_type(master):
    return master.rsplit("_ASAP7_75t_", 1)[0]


def number(text):
    return None if text in ("none", "-") else float(text)


# REGISTER GROUPS
# A bus register loses its bit and the suffix that synthesis gives flops. Pipeline registers end in _sN, the
# delay lines and the line buffer are named by their instance.
def register_group(point):
    if "/" not in point:
        return "port " + re.sub(r"\[\d+\]$", "", point)
    instance = point.rsplit("/", 1)[0]
    return re.sub(r"\[\d+\]$", "", re.sub(r"\$_.*$", "", instance))


def pipeline_stage(group):
    if group.startswith("port "):
        return group
    match = re.search(r"_(s\d+)$", group)
    if match:
        return match.group(1)
    if group.startswith("u_"):
        return group.split(".")[0]
    return group


# ORIGIN
# The stage from which a cell stays SLVT to the end, and whether it was there before with another master.
def origin(name, stages, masters):
    first = len(stages) - 1
    while first > 0 and is_slvt(masters[stages[first - 1]].get(name)):
        first -= 1
    if first == 0:
        return stages[0], "synthesis", None
    before = masters[stages[first - 1]].get(name)
    if before is None:
        return stages[first], "created", None
    return stages[first], "resized", before


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = [title, ""]
    for row in [header, ["-" * width for width in widths]] + rows:
        cells = [str(cell).ljust(width) if i == 0 else str(cell).rjust(width) for i, (cell, width) in
                 enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trace", required=True, help="folder with cells.tsv and margins.tsv")
    parser.add_argument("--masters", required=True, help="folder with one masters file per stage")
    parser.add_argument("--stages", required=True, nargs="+", help="stage names in flow order")
    parser.add_argument("--title", required=True)
    parser.add_argument("--cells", required=True, help="table to write, one row for each SLVT cell")
    arguments = parser.parse_args()

    stages = arguments.stages
    masters = {stage: read_masters(f"{arguments.masters}/{stage}.tsv") for stage in stages}
    cells = read_table(f"{arguments.trace}/cells.tsv", ["cell", "master", "kind", "slack_ps", "startpoint",
                                                        "endpoint", "lvt_slack_ps", "lvt_reach_ps",
                                                        "returned_at_ps"])
    margins = read_table(f"{arguments.trace}/margins.tsv", ["margin_ps", "returned", "slvt", "cells",
                                                            "share_pct", "wns_ps"])

    # The timed layout must be the last stage's.
    last = masters[stages[-1]]
    for row in cells:
        if last.get(row["cell"]) != row["master"]:
            fail(f"{row['cell']} is {row['master']} in the timed layout and {last.get(row['cell'])} "
                 f"in {stages[-1]}")
        if row["kind"] not in ("clock", "data"):
            fail(f"{row['cell']} has kind {row['kind']}")
        row["origin"], row["how"], row["before"] = origin(row["cell"], stages, masters)
    data = [row for row in cells if row["kind"] == "data"]
    clock = [row for row in cells if row["kind"] == "clock"]
    margin_values = [margin["margin_ps"] for margin in margins]
    for row in data:
        for field in ("slack_ps", "lvt_slack_ps", "lvt_reach_ps"):
            try:
                row[field] = number(row[field])
            except ValueError:
                fail(f"{row['cell']} has {field} {row[field]}")
        if row["returned_at_ps"] not in margin_values + ["-"]:
            fail(f"{row['cell']} returned at {row['returned_at_ps']}, which is no margin")

    with open(arguments.cells, "w") as file:
        file.write("\t".join(["cell", "master", "kind", "origin", "how", "master_before", "slack_ps", "startpoint",
                              "endpoint", "start_stage", "end_stage", "lvt_slack_ps", "lvt_reach_ps",
                              "returned_at_ps"]) + "\n")
        for row in clock + data:
            start, end = ("-", "-") if row["kind"] == "clock" or row["slack_ps"] is None else \
                (pipeline_stage(register_group(row["startpoint"])), pipeline_stage(register_group(row["endpoint"])))
            fields = [row["cell"], row["master"], row["kind"], row["origin"], row["how"], row["before"] or "-",
                      row["slack_ps"], row["startpoint"], row["endpoint"], start, end, row["lvt_slack_ps"],
                      row["lvt_reach_ps"], row["returned_at_ps"]]
            file.write("\t".join("none" if field is None else f"{field:.1f}" if isinstance(field, float)
                                  else str(field) for field in fields) + "\n")

    def returned(rows, margin):
        value = float(margin)
        return sum(1 for row in rows if row["returned_at_ps"] != "-" and float(row["returned_at_ps"]) >= value)

    output = [f"{arguments.title}\n"]
    shown = ["0", "20", "40"]
    shown = [margin for margin in shown if margin in margin_values] or margin_values[-1:]
    back = [f"LVT at {margin}" for margin in shown]

    # SLVT cells per stage, all of them
    rows = []
    for stage in stages:
        total = sum(1 for master in masters[stage].values()
                    if not re.match(r"(TAPCELL|FILLER|DECAP)", master))
        slvt = sum(1 for master in masters[stage].values() if is_slvt(master)
                   and not re.match(r"(TAPCELL|FILLER|DECAP)", master))
        rows.append([stage, total, slvt, f"{100.0 * slvt / total:.1f}%"])
    output.append(table("SLVT share by stage database (taps, fillers and decaps left out)",
                        ["stage", "cells", "SLVT", "share"], rows))

    # By origin
    counts = collections.Counter((row["origin"], row["how"]) for row in data)
    rows = []
    for stage in stages:
        for how in ("synthesis", "created", "resized"):
            if counts[(stage, how)]:
                group = [row for row in data if row["origin"] == stage and row["how"] == how]
                rows.append([stage, how, len(group)] + [returned(group, margin) for margin in shown])
    rows.append(["all", "", len(data)] + [returned(data, margin) for margin in shown])
    output.append(table("SLVT data cells by the stage that made them SLVT",
                        ["stage", "how", "cells"] + back, rows))

    counts = collections.Counter((row["origin"], row["how"]) for row in clock)
    rows = [[stage, how, count] for (stage, how), count in sorted(counts.items(),
                                                                    key=lambda item: stages.index(item[0][0]))]
    rows.append(["all", "", len(clock)])
    output.append(table("SLVT clock cells by stage (not traced further)", ["stage", "how", "cells"], rows))

    # Names of new cells
    patterns = collections.Counter((row["origin"], re.sub(r"\d+", "N", row["cell"])) for row in data
                                   if row["how"] == "created")
    rows = [[stage, pattern, count] for (stage, pattern), count in
            sorted(patterns.items(), key=lambda item: (stages.index(item[0][0]), -item[1]))]
    if rows:
        output.append(table("Names of the SLVT data cells created by the flow (digits shown as N)",
                            ["stage", "name", "cells"], rows))

    changes = collections.Counter()
    for row in data:
        if row["how"] == "resized":
            same = cell_type(row["before"]) == cell_type(row["master"])
            kind = "flavour only" if same else "size or function too"
            changes[(row["origin"], row["before"].rsplit("_ASAP7_75t_", 1)[1], kind)] += 1
    rows = [[stage, flavour, kind, count] for (stage, flavour, kind), count in
            sorted(changes.items(), key=lambda item: (stages.index(item[0][0]), -item[1]))]
    if rows:
        output.append(table("SLVT data cells resized by the flow, by their master before",
                            ["stage", "flavour before", "change", "cells"], rows))

    # By cell type
    types = collections.Counter(cell_type(row["master"]) for row in data)
    rows = []
    for name, count in types.most_common():
        group = [row for row in data if cell_type(row["master"]) == name]
        rows.append([name, count] + [returned(group, margin) for margin in shown])
    output.append(table("SLVT data cells by cell type", ["type", "cells"] + back, rows))

    # By register groups
    pairs = collections.Counter((pipeline_stage(register_group(row["startpoint"])),
                                 pipeline_stage(register_group(row["endpoint"])))
                                for row in data if row["slack_ps"] is not None)
    rows = []
    for (start, end), count in pairs.most_common():
        group = [row for row in data if row["slack_ps"] is not None
                 and pipeline_stage(register_group(row["startpoint"])) == start
                 and pipeline_stage(register_group(row["endpoint"])) == end]
        worst = min(row["slack_ps"] for row in group)
        rows.append([start, end, count, f"{worst:.1f}"] + [returned(group, margin) for margin in shown])
    output.append(table("SLVT data cells by the pipeline stages of their worst path",
                        ["from", "to", "cells", "worst ps"] + back, rows))

    groups = collections.Counter((register_group(row["startpoint"]), register_group(row["endpoint"]))
                                 for row in data if row["slack_ps"] is not None)
    rows = []
    for (start, end), count in groups.most_common(20):
        group = [row for row in data if row["slack_ps"] is not None
                 and register_group(row["startpoint"]) == start and register_group(row["endpoint"]) == end]
        worst = min(row["slack_ps"] for row in group)
        rows.append([start, end, count, f"{worst:.1f}"] + [returned(group, margin) for margin in shown])
    output.append(table(f"The {len(rows)} largest register group pairs of {len(groups)}",
                        ["startpoint group", "endpoint group", "cells", "worst ps"] + back, rows))

    # Slack
    edges = [None, 0, 10, 20, 30, 40, 50, 60, 70, 80, 100, None]
    rows = []
    for low, high in zip(edges[:-1], edges[1:]):
        label = (f"under {high}" if low is None else f"{low} and over" if high is None else f"{low} to {high}")

        def inside(value):
            return value is not None and (low is None or value >= low) and (high is None or value < high)
        rows.append([label, sum(inside(row["slack_ps"]) for row in data),
                     sum(inside(row["lvt_slack_ps"]) for row in data),
                     sum(inside(row["lvt_reach_ps"]) for row in data)])
    rows.append(["no timed path", sum(row["slack_ps"] is None for row in data),
                 sum(row["lvt_slack_ps"] is None for row in data),
                 sum(row["lvt_reach_ps"] is None for row in data)])
    output.append(table("Setup slack at SS of the SLVT data cells, in ps (each swapped alone for the LVT columns)",
                        ["slack", "as built", "LVT, through cell", "LVT, any path it slows"], rows))

    # Margins
    rows = [[margin["margin_ps"], margin["returned"], margin["slvt"], margin["cells"], margin["share_pct"] + "%",
             margin["wns_ps"]] for margin in margins]
    output.append(table("Data cells back to LVT by kept setup margin (greedy, one swap at a time, nested sets)",
                        ["margin ps", "back to LVT", "SLVT left", "cells", "SLVT share", "WNS ps"], rows))

    print("\n".join(output))


if __name__ == "__main__":
    main()
