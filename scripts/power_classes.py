#!/usr/bin/env python3
"""Power of the tile, the top's own cells and the cluster by class, from sign-off's power tables.

usage: power_classes.py TILE_FOLDER TOP_FOLDER SESSION_FOLDER OUTPUT_FOLDER

Each folder is a level's sign-off folder. SESSION_FOLDER holds tile_instances.tsv and top_instances.tsv, which
scripts/power_classes.tcl writes from exactly the inputs of sign-off's power check: every leaf instance's power,
whether the cell lies on the clock network traced from clk and ring_clk, and for a register the internal power
of a second pass in which every register pin but CLK is held still at its own duty. That second figure, as a
share of the first, is the register's clock pin share. The rest of a register's power (data pins, output net, leakage) is counted with the
data cells. Every figure in the tables is sign-off's own, and the session's first pass must reproduce sign-off's
table instance by instance, to within 0.1 uW, before its clock pin shares are used.

The script fails on a missing file, column or figure, an unparsed line, an unknown master, or any sum that does
not meet sign-off's own.
"""
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SESSION_COLUMNS = COLUMNS + ["clock_pin_w", "clock_network"]
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CLASSES = ["clock gates", "clock tree buffers", "register clock pins", "data cells", "hold cells", "SRAMs",
           "physical cells"]

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
HOLD_MASTER = re.compile(r"^(HB\dxp67|BUFx)")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
LOGIC = re.compile(r"^(AND|AO|AOI|BUF|CKINVDC|FA|HA|HB|INV|MAJ|NAND|NOR|OA|OAI|OR|XNOR|XOR|TIEHI|TIELO)\d*")
CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(SL|L|R)$")
HOLD_NAME = re.compile(r"^hold(_drive)?\d+$")
CLOCK_NAME = re.compile(r"^(clk|cts)", re.IGNORECASE)
SRAM = "fakeram_256x128"
TILE = "force_tile"
TILE_COPIES = 8
SRAM_COUNT = 6

# Instance tolerance of the session against sign-off's table, and of every sum against sign-off's figures.
INSTANCE_TOLERANCE_W = 1e-7
SUM_TOLERANCE_MW = 0.01


def fail(message):
    sys.exit(f"power classes: FAIL {message}")


def read_table(path, columns):
    if not path.is_file():
        fail(f"{path} is missing")
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None or any(column not in header for column in columns):
            fail(f"{path}: columns {columns} expected, found {header}")
        index = {column: header.index(column) for column in columns}
        rows = {}
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                fail(f"{path} line {number}: {len(fields)} fields, {len(header)} expected")
            row = {column: fields[index[column]] for column in columns}
            for column in ("internal_w", "switching_w", "leakage_w", "total_w"):
                try:
                    row[column] = float(row[column])
                except ValueError:
                    fail(f"{path} line {number}: {column} '{row[column]}' is no number")
            if row["instance"] in rows:
                fail(f"{path} line {number}: {row['instance']} appears twice")
            rows[row["instance"]] = row
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    report = json.loads(path.read_text())
    try:
        figures = report["checks"]["power"]["figures"]
        notes = report["checks"]["power"]["notes"]
        return {name: figures[name]["value"] for name in figures}, notes
    except KeyError as error:
        fail(f"{path}: no power figure {error}")


def flavour_of(cell):
    match = CELL_NAME.match(cell)
    return (match.group(1), FLAVOURS[match.group(2)]) if match else (cell, None)


def base_name(instance):
    return re.split(r"[./]", instance)[-1]


class Level:
    def __init__(self, name, folder, session_path):
        self.name = name
        self.table = read_table(folder / "power" / "instances.tsv", COLUMNS)
        self.session = read_table(session_path, SESSION_COLUMNS)
        self.figures, self.notes = read_report(folder)
        self.cells = defaultdict(lambda: defaultdict(int))
        self.power = defaultdict(lambda: defaultdict(float))
        self.notes_out = []
        self.tiles = []
        self.capped = 0
        self.capped_w = 0.0
        self.compare_session()
        self.classify()

    def compare_session(self):
        if set(self.table) != set(self.session):
            only = sorted(set(self.table) ^ set(self.session))
            fail(f"{self.name}: the session and sign-off list different instances, such as {only[:3]}")
        # The place-and-route tool gives a tile copy the switching power of the top's nets that it drives, where
        # sign-off gives it none. Those nets are left out of the comparison and reported.
        cells = [name for name in self.table if self.table[name]["cell"] != TILE]
        worst = max(abs(self.table[name]["total_w"] - self.session[name]["total_w"]) for name in cells)
        signoff = sum(self.table[name]["total_w"] for name in cells) * 1e3
        own = sum(self.session[name]["total_w"] for name in cells) * 1e3
        if worst > INSTANCE_TOLERANCE_W or abs(signoff - own) > SUM_TOLERANCE_MW:
            fail(f"{self.name}: the session gives {own:.4f} mW against sign-off's {signoff:.4f} mW, "
                 f"worst instance {worst * 1e6:.3f} uW apart")
        self.notes_out.append(f"The own session reproduced sign-off's table: {own:.4f} mW against {signoff:.4f} mW, "
                              f"no instance more than {worst * 1e9:.1f} nW apart.")
        tiles = [name for name in self.table if self.table[name]["cell"] == TILE]
        if tiles:
            driven = sum(self.session[name]["switching_w"] for name in tiles) * 1e3
            self.notes_out.append(f"The nets that the tile copies drive at the top switch {driven:.4f} mW in the own "
                                  f"session. Sign-off gives the copies no power, and its tile run loads each "
                                  f"output with ports.sdc's pin load instead, so this is in no figure.")

    def add(self, group, flavour, dynamic_mw, leakage_mw, count=1):
        self.cells[group][flavour] += count
        self.power[group][("dynamic", flavour)] += dynamic_mw
        self.power[group][("leakage", flavour)] += leakage_mw

    def classify(self):
        traced_buffers, named_buffers = set(), set()
        hold_masters = defaultdict(int)
        delay_cells_apart = []
        traced_gates = 0
        register_internal = register_clock = 0.0
        for name, row in self.table.items():
            own = self.session[name]
            cell = row["cell"]
            dynamic = (row["internal_w"] + row["switching_w"]) * 1e3
            leakage = row["leakage_w"] * 1e3
            if abs(dynamic + leakage - row["total_w"] * 1e3) > 1e-6:
                fail(f"{self.name}: {name} has a total that is not the sum of its parts")
            master, flavour = flavour_of(cell)
            traced = own["clock_network"] == "1"
            if own["clock_network"] not in ("0", "1"):
                fail(f"{self.name}: {name} has clock_network '{own['clock_network']}'")
            if cell == TILE:
                self.tiles.append(name)
                continue
            if cell == SRAM:
                self.add("SRAMs", None, dynamic, leakage)
                continue
            if flavour is None:
                fail(f"{self.name}: unknown master {cell} of {name}")
            if PHYSICAL.match(master):
                self.add("physical cells", flavour, dynamic, leakage)
            elif CLOCK_GATE.match(master):
                traced_gates += traced
                self.add("clock gates", flavour, dynamic, leakage)
            elif HOLD_NAME.match(base_name(name)):
                if not HOLD_MASTER.match(master):
                    fail(f"{self.name}: hold cell {name} is a {cell}, no delay cell or buffer")
                hold_masters[master] += 1
                self.add("hold cells", flavour, dynamic, leakage)
            elif BUFFER.match(master) and (traced or CLOCK_NAME.match(base_name(name))):
                if CLOCK_NAME.match(base_name(name)):
                    named_buffers.add(name)
                if traced:
                    traced_buffers.add(name)
                    self.add("clock tree buffers", flavour, dynamic, leakage)
                else:
                    self.add("data cells", flavour, dynamic, leakage)
            elif REGISTER.match(master):
                if own["clock_pin_w"] == "":
                    fail(f"{self.name}: register {name} has no clock pin share")
                # The session's share of the internal power is applied to sign-off's figure, which the session
                # meets to within rounding only.
                clock_pin = float(own["clock_pin_w"])
                if clock_pin < 0:
                    fail(f"{self.name}: register {name} draws {clock_pin} W at CLK")
                # A register whose data pins never toggle can draw more at its clock pin with them held still
                # than in the workload, because its clock tables depend on the state. Its share is then all of
                # its internal power, and the report counts such registers.
                if clock_pin > own["internal_w"] * (1 + 1e-5):
                    self.capped += 1
                    self.capped_w += clock_pin - own["internal_w"]
                share = min(1.0, clock_pin / own["internal_w"]) if own["internal_w"] else 0.0
                clock = share * row["internal_w"] * 1e3
                register_internal += row["internal_w"] * 1e3
                register_clock += clock
                self.add("register clock pins", flavour, clock, 0.0)
                self.add("data cells", flavour, dynamic - clock, leakage, count=0)
            elif LOGIC.match(master):
                if master.startswith("HB"):
                    delay_cells_apart.append(name)
                self.add("data cells", flavour, dynamic, leakage)
            else:
                fail(f"{self.name}: unknown master {cell} of {name}")

        gates = sum(self.cells["clock gates"].values())
        self.notes_out.append(f"Clock gates: {gates} ICG cells, {traced_gates} of them on the network traced from "
                              f"clk and ring_clk.")
        both = traced_buffers & named_buffers
        self.notes_out.append(f"Clock tree buffers: {len(traced_buffers)} traced, {len(named_buffers)} named clk* "
                              f"or cts*, {len(both)} both, {len(traced_buffers - named_buffers)} traced only, "
                              f"{len(named_buffers - traced_buffers)} named only.")
        for name in sorted(traced_buffers - named_buffers)[:5]:
            self.notes_out.append(f"  traced, not named: {name} ({self.table[name]['cell']})")
        for name in sorted(named_buffers - traced_buffers)[:5]:
            self.notes_out.append(f"  named, not traced: {name} ({self.table[name]['cell']})")
        masters = ", ".join(f"{master} {count}" for master, count in sorted(hold_masters.items()))
        self.notes_out.append(f"Hold cells: named holdN or hold_driveN, by master {masters or 'none'}. Delay cells with other names, "
                              f"counted as data cells: {len(delay_cells_apart)}"
                              + (f" (such as {', '.join(sorted(delay_cells_apart)[:3])})." if delay_cells_apart else "."))
        if register_internal:
            self.notes_out.append(f"Registers: {register_internal:.4f} mW internal in sign-off's table, of which "
                                  f"{register_clock:.4f} mW ({100 * register_clock / register_internal:.1f} %) at "
                                  f"the clock pins. The rest, with the output nets and leakage, is in data cells.")
        if self.capped:
            self.notes_out.append(f"Registers whose clock pin alone drew more than their internal power in the workload, "
                                  f"counted at all of it: {self.capped}, {self.capped_w * 1e3:.4f} mW over in the session.")

    def totals(self, group):
        dynamic = sum(value for (kind, _), value in self.power[group].items() if kind == "dynamic")
        leakage = sum(value for (kind, _), value in self.power[group].items() if kind == "leakage")
        return dynamic, leakage

    def total_mw(self):
        return sum(sum(self.totals(group)) for group in CLASSES)

    def check_sum(self):
        table = sum(row["total_w"] for row in self.table.values()) * 1e3
        if abs(self.total_mw() - table) > SUM_TOLERANCE_MW:
            fail(f"{self.name}: the classes sum to {self.total_mw():.4f} mW, sign-off's table to {table:.4f} mW")
        return table


def scaled(level, factor):
    copy = Level.__new__(Level)
    copy.cells = defaultdict(lambda: defaultdict(int))
    copy.power = defaultdict(lambda: defaultdict(float))
    for group in level.cells:
        for flavour, count in level.cells[group].items():
            copy.cells[group][flavour] += count * factor
    for group in level.power:
        for key, value in level.power[group].items():
            copy.power[group][key] += value * factor
    return copy


def merge(levels):
    merged = scaled(levels[0], 1)
    for level in levels[1:]:
        for group in level.cells:
            for flavour, count in level.cells[group].items():
                merged.cells[group][flavour] += count
        for group in level.power:
            for key, value in level.power[group].items():
                merged.power[group][key] += value
    return merged


def rst_table(level, title):
    header = ["class", "cells", "dynamic mW", "leakage mW", "total mW", "share %",
              "SLVT", "LVT", "RVT", "SLVT mW", "LVT mW", "RVT mW"]
    total = level.total_mw()
    rows = []
    sums = [0, 0.0, 0.0, 0.0, 0.0, 0, 0, 0, 0.0, 0.0, 0.0]
    for group in CLASSES:
        if group not in level.cells:
            continue
        dynamic, leakage = level.totals(group)
        cells = sum(level.cells[group].values())
        counts = [level.cells[group].get(flavour, 0) for flavour in FLAVOURS.values()]
        powers = [level.power[group][("dynamic", flavour)] + level.power[group][("leakage", flavour)]
                  for flavour in FLAVOURS.values()]
        values = [cells, dynamic, leakage, dynamic + leakage, 100 * (dynamic + leakage) / total, *counts, *powers]
        sums = [a + b for a, b in zip(sums, values)]
        rows.append([group, *values])
    rows.append(["total", *sums])
    text = [[row[0], str(row[1]), f"{row[2]:.3f}", f"{row[3]:.3f}", f"{row[4]:.3f}", f"{row[5]:.1f}",
             *(str(value) for value in row[6:9]), *(f"{value:.3f}" for value in row[9:12])] for row in rows]
    widths = [max(len(header[i]), *(len(row[i]) for row in text)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(fields):
        return "  ".join(field.ljust(width) if i == 0 else field.rjust(width)
                         for i, (field, width) in enumerate(zip(fields, widths))).rstrip()

    lines = [title, "-" * len(title), "", rule, line(header), rule]
    lines += [line(row) for row in text[:-1]]
    lines += [rule, line(text[-1]), rule, ""]
    return "\n".join(lines)


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    tile_folder, top_folder, session_folder, output_folder = (Path(argument) for argument in sys.argv[1:])
    tile = Level("tile", tile_folder, session_folder / "tile_instances.tsv")
    top = Level("top", top_folder, session_folder / "top_instances.tsv")

    # LEVEL SUMS
    tile_table = tile.check_sum()
    top_table = top.check_sum()
    if abs(tile_table - tile.figures["power_mw"]) > SUM_TOLERANCE_MW:
        fail(f"tile: {tile_table:.4f} mW in the table, {tile.figures['power_mw']:.4f} mW in report.json")
    srams = sum(top.cells["SRAMs"].values())
    if len(top.tiles) != TILE_COPIES or srams != SRAM_COUNT:
        fail(f"top: {len(top.tiles)} tile copies and {srams} SRAMs")
    if any(top.table[name]["total_w"] for name in top.tiles):
        fail("top: a tile copy draws power in the top's table")

    # The top's figure takes each tile at its own run's total, and the SRAMs both from their Liberty model in the
    # table and again from power.macro_mw of the limits.
    note = next((text for text in top.notes if text.startswith("each force_tile counts with")), None)
    match = re.search(r"with the ([\d.]+) mW", note or "")
    if not match:
        fail("top: report.json does not say what each force_tile counts with")
    if abs(float(match.group(1)) - tile.figures["power_mw"]) > 0.005:
        fail(f"top: sign-off took each tile at {match.group(1)} mW, the tile folder gives "
             f"{tile.figures['power_mw']:.4f} mW, so the two folders are no pair")
    limits = tomllib.loads(Path("signoff/hambo_fpc.limits.toml").read_text())
    sram_stated = limits["power"]["macro_mw"][SRAM] * SRAM_COUNT
    sram_liberty = sum(top.totals("SRAMs"))
    extra = top.figures["power_mw"] - top_table - TILE_COPIES * tile.figures["power_mw"]
    if abs(extra - sram_stated) > SUM_TOLERANCE_MW:
        fail(f"top: sign-off's {top.figures['power_mw']:.3f} mW leaves {extra:.3f} mW besides the table and the "
             f"tiles, not the {sram_stated:.3f} mW that power.macro_mw states for the SRAMs")
    macro = top.figures["macro_power_mw"]
    if abs(macro - (TILE_COPIES * tile.figures["power_mw"] + sram_liberty + sram_stated)) > SUM_TOLERANCE_MW:
        fail(f"top: sign-off's macro power {macro:.3f} mW is not the tiles, the SRAMs' model and power.macro_mw")

    # CLUSTER
    cluster = merge([top, scaled(tile, TILE_COPIES)])
    cluster_total = cluster.total_mw()
    if abs(cluster_total - (top_table + TILE_COPIES * tile_table)) > SUM_TOLERANCE_MW:
        fail(f"cluster: {cluster_total:.4f} mW from the classes")

    output_folder.mkdir(parents=True, exist_ok=True)
    for level, title, folder, extra_notes in (
            (tile, "Tile (force_tile)", tile_folder, []),
            (top, "Top own cells (hambo_fpc)", top_folder,
             [f"Tile copies: {len(top.tiles)} force_tile instances, 0 mW in the top's table, counted in the "
              f"cluster table at the tile's own total."]),
    ):
        text = rst_table(level, title) + "\n" + "\n".join(extra_notes + level.notes_out) + "\n"
        text += (f"The classes sum to {level.total_mw():.4f} mW, sign-off's table of {folder} to "
                 f"{sum(row['total_w'] for row in level.table.values()) * 1e3:.4f} mW and report.json gives "
                 f"{level.figures['power_mw']:.4f} mW.\n")
        (output_folder / f"{level.name}.rst").write_text(text)
        print(text)

    text = rst_table(cluster, "Cluster (top own cells, 8 tiles, SRAMs once)") + "\n"
    text += (f"The cluster draws {cluster_total:.3f} mW: top own cells {top_table - sram_liberty:.3f} mW, SRAMs "
             f"{sram_liberty:.3f} mW from their Liberty model, 8 x {tile_table:.3f} mW of tiles. Sign-off's top "
             f"figure of {top.figures['power_mw']:.3f} mW is {extra:.3f} mW higher, because it counts the SRAMs a "
             f"second time at power.macro_mw ({SRAM_COUNT} x {sram_stated / SRAM_COUNT:.1f} mW, as part of its "
             f"macro power of {macro:.3f} mW). With the SRAMs at power.macro_mw alone the cluster would draw "
             f"{cluster_total - sram_liberty + sram_stated:.3f} mW.\n")
    (output_folder / "cluster.rst").write_text(text)
    print(text)
    print("power classes: PASS, every instance in one class and every sum at sign-off's")


if __name__ == "__main__":
    main()
