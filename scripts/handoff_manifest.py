import hashlib
import os
import re
import sys
import textwrap

TITLE = """\
Hambo-FPC hand-off views
"""

LEVELS = """
Each level (force_tile, hambo_fpc) has its own folder with the GDS, the abstract LEF, the netlist with and
without physical cells (name_physical.v holds fill, decaps and taps), Liberty and SPEF at SS, TT and FF (slow,
typical, fast) and the constraints of the func and shift modes. The top's GDS holds the tile's layout. Every view
comes from the final routed database, and the Liberty of each corner was written in a session of its own from
extracted parasitics.
"""

RELEASE = """
Release 1.3 is the 1.2 GHz grade: clk at 833 ps in the functional mode, scan shift at 10 ns, with the function of
release 1.2 (a source at a target's own position gives four zero terms whatever the softening). Both levels were
synthesized and laid out again at that period, so the tile's outline, pins and abstract are those of release 1.3.
"""

# The derivative's paragraph takes its outlines from the pair's final DEFs.
DERIVATIVE = (
    "The {pair} pair is a derivative of the released cluster, built from the same RTL, constraints and scripts "
    "with settings of its own: clk at 833 ps in the functional mode, scan shift at 10 ns, and the function and "
    "ports of the released pair. Its die is {die_width:.3f} x {die_height:.3f} um ({die_area:,.0f} um2, "
    "{aspect:.2f} to 1), and its tile is {tile_width:.3f} x {tile_height:.3f} um. The tile's outline, pins and "
    "abstract differ from those of the released pair, so views of the two pairs must not be mixed."
)

TIMING = """
The SRAM (fakeram_256x128) has a typical timing view only, which stands in at SS and FF under the SDC's 10%
derate on the SRAM cells (late 1.10, early 0.90). The top's SS and FF Liberty arcs through the SRAMs therefore
carry that derate and are estimates. Port paths that end at an SRAM pin take its typical setup and hold times,
which the derate does not scale.

The Liberty models are written from the SDC of the shift mode, which leaves scan_en free, so that they carry the
scan arcs beside the functional ones, and without the port driver. Their arcs are those of the layout at every
period; the clock periods and port budgets are the SDC's, in the func and shift files. The model leaves out every SDC exception with -to or -through points. At the top these
are the bounds on the reset synchronizers, the reset paths to src_ready, tgt_ready and the ring outputs, and the
clock crossings between clk and ring_clk, which the integrating design must apply again.

Where an output's net also feeds logic inside the top, an output that this logic reaches can get a model arc
slower than the layout. make check-views lists each such port with its figure.
"""


def die_outline(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"notes: cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        sys.exit(f"notes: {path} gives no units or no rectangular DIEAREA")
    x0, y0, x1, y1 = (int(value) / int(units.group(1)) for value in die.groups())
    return x1 - x0, y1 - y0


# The released pair's notes carry no outline. A derivative's name its pair and take both outlines from its DEFs.
def write_notes(path, pair=None, top_def=None, tile_def=None):
    if pair:
        if not top_def or not tile_def:
            sys.exit("notes: a derivative pair needs --top-def and --tile-def")
        title = TITLE.rstrip("\n") + f", {pair} pair\n"
        die_width, die_height = die_outline(top_def)
        tile_width, tile_height = die_outline(tile_def)
        paragraph = DERIVATIVE.format(pair=pair, die_width=die_width, die_height=die_height,
                                      die_area=die_width * die_height, aspect=die_width / die_height,
                                      tile_width=tile_width, tile_height=tile_height)
        release = "\n" + textwrap.fill(paragraph, width=115) + "\n"
    else:
        title, release = TITLE, RELEASE
    with open(path, "w") as handle:
        handle.write(title + LEVELS + release + TIMING)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Every listed file must lie in the pair's hand-off folder, exist and have the record of the run that wrote it.
def write_manifest(path, root, records, files):
    rows = []
    for file in files:
        relative = os.path.relpath(file, root)
        if relative.startswith(os.pardir):
            sys.exit(f"manifest: {file} is not in the hand-off folder {root}")
        record = os.path.join(records, relative + ".run")
        if not os.path.isfile(file) or not os.path.isfile(record):
            sys.exit(f"manifest: {file} or its run record {record} is missing")
        with open(record) as handle:
            fields = handle.read().rstrip("\n").split("\t")
        if len(fields) != 4:
            sys.exit(f"manifest: {record} is not a run record")
        commit, tree, run, date = fields
        rows.append([relative, sha256(file), str(os.path.getsize(file)), commit, tree, run, date])
    with open(path + ".tmp", "w") as handle:
        handle.write("file\tsha256\tbytes\tcommit\twork_tree\trun\tdate\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    os.replace(path + ".tmp", path)
    print(f"manifest: {len(rows)} files in {path}")


def option(name):
    if name not in sys.argv:
        return None
    index = sys.argv.index(name)
    if index + 1 >= len(sys.argv):
        sys.exit(f"notes: {name} needs a value")
    return sys.argv[index + 1]


if sys.argv[1] == "notes":
    write_notes(sys.argv[2], option("--pair"), option("--top-def"), option("--tile-def"))
elif sys.argv[1] == "manifest":
    write_manifest(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])
else:
    sys.exit(f"manifest: unknown step {sys.argv[1]}")
