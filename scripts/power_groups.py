#!/usr/bin/env python3
"""Power by cell group and buffer counts by class, from sign-off's power instance table.

usage: power_groups.py INSTANCES.tsv [INSTANCES.tsv ...]

Each table is the power check's power/instances.tsv of one level. Every instance must fall into a group, and
an unknown line or a missing column is an error.
"""
import csv
import re
import sys
from collections import Counter, defaultdict

MACROS = {"fakeram_256x128": "SRAMs, own model", "force_tile": "tile copies"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
HOLD_CELL = re.compile(r"^HB\dxp")
BUFFER = re.compile(r"^(BUF|INV)")
CLOCK_NAME = re.compile(r"(^|[/.])clk")

GROUPS = ["flops", "logic", "clock tree buffers", "buffers and inverters", "hold delay cells", "clock gates"]


def base_name(instance):
    return re.split(r"[/.]", instance.replace("\\", ""))[-1]


def buffer_class(instance):
    name = base_name(instance)
    if CLOCK_NAME.search(instance.replace("\\", "")):
        return "clock tree"
    match = re.match(r"^([a-z_]+?)_?\d+$", name)
    if match:
        return match.group(1)
    if re.match(r"^_\d+_$", name):
        return "synthesis"
    return "other"


def group_of(cell, instance):
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if FLOP.match(cell):
        return "flops"
    if HOLD_CELL.match(cell):
        return "hold delay cells"
    if BUFFER.match(cell):
        if CLOCK_NAME.search(instance.replace("\\", "")):
            return "clock tree buffers"
        return "buffers and inverters"
    return "logic"


def read_table(path):
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        needed = {"instance", "cell", "leakage_w", "total_w"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            sys.exit(f"{path}: columns {sorted(needed)} expected, found {reader.fieldnames}")
        rows = list(reader)
    if not rows:
        sys.exit(f"{path}: no instances")
    return rows


def report(path):
    rows = read_table(path)
    power = defaultdict(float)
    count = Counter()
    macro_power = defaultdict(float)
    macro_count = Counter()
    classes = Counter()
    class_cells = defaultdict(Counter)
    leakage = 0.0
    for row in rows:
        cell = row["cell"]
        instance = row["instance"]
        try:
            total = float(row["total_w"]) * 1e3
            leakage += float(row["leakage_w"]) * 1e3
        except ValueError:
            sys.exit(f"{path}: unreadable power on {instance}")
        if PHYSICAL.match(cell):
            continue
        master = cell.split("_ASAP7")[0]
        if cell in MACROS:
            macro_power[MACROS[cell]] += total
            macro_count[MACROS[cell]] += 1
            continue
        group = group_of(cell, instance)
        power[group] += total
        count[group] += 1
        if group in ("buffers and inverters", "clock tree buffers", "hold delay cells"):
            name_class = buffer_class(instance)
            classes[name_class] += 1
            class_cells[name_class][master] += 1

    own = sum(power.values())
    print(path)
    print()
    print("======================  ======  ========  ======")
    print("group                   cells   mW        share")
    print("======================  ======  ========  ======")
    for group in GROUPS:
        share = 100.0 * power[group] / own if own else 0.0
        print(f"{group:22s}  {count[group]:6d}  {power[group]:8.3f}  {share:5.1f}%")
    print(f"{'own cells':22s}  {sum(count.values()):6d}  {own:8.3f}")
    for name in sorted(macro_power):
        print(f"{name:22s}  {macro_count[name]:6d}  {macro_power[name]:8.3f}")
    print("======================  ======  ========  ======")
    print(f"leakage of all instances {leakage:.3f} mW")
    print()
    print("====================  ======  ==========================================")
    print("buffer class          cells   masters")
    print("====================  ======  ==========================================")
    for name, number in classes.most_common():
        masters = ", ".join(f"{master} {n}" for master, n in class_cells[name].most_common(3))
        print(f"{name:20s}  {number:6d}  {masters}")
    print("====================  ======  ==========================================")
    print()


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for path in sys.argv[1:]:
        report(path)


if __name__ == "__main__":
    main()
