import argparse
import re
import sys

TOLERANCE_PS = 5.0

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise SystemExit(f"FAIL check views: cannot read {path} ({error.strerror})")


# LEF
# Size and pins of the one macro in an abstract. Every pin must close and carry a direction and a layer.
def parse_lef(path):
    text = read(path)
    macros = re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        raise SystemExit(f"FAIL check views: {len(macros)} macros in {path}, one expected")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise SystemExit(f"FAIL check views: no SIZE for {name} in {path}")
    pins = {}
    starts = re.findall(r"^\s*PIN\s+(\S+)\s*$", body, re.M)
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"^\s*DIRECTION\s+(INPUT|OUTPUT|INOUT)\b", pin_body, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", pin_body, re.M))
        if not direction or not layers:
            raise SystemExit(f"FAIL check views: pin {pin} of {path} has no direction or no layer")
        pins[pin] = (direction.group(1), use.group(1) if use else "SIGNAL", layers)
    if len(pins) != len(starts) or not pins:
        raise SystemExit(f"FAIL check views: {len(starts)} pins begin and {len(pins)} close in {path}")
    return name, (float(size.group(1)), float(size.group(2))), pins


# DEF
# Die size and pins. A name may come more than once (several ports of a supply), so its layers are joined.
def parse_def(path):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;$(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        raise SystemExit(f"FAIL check views: no units, die area or pin section in {path}")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        raise SystemExit(f"FAIL check views: {path} declares {section.group(1)} pins and holds {len(entries)}")
    pins = {}
    for entry in entries:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (INPUT|OUTPUT|INOUT)\b", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        layers = set(re.findall(r"\+ LAYER (\S+)", entry))
        if not direction or not layers:
            raise SystemExit(f"FAIL check views: pin {name} of {path} has no direction or no layer")
        known = pins.get(name, (direction.group(1), use.group(1) if use else "SIGNAL", set()))
        pins[name] = (known[0], known[1], known[2] | layers)
    return ((x1 - x0) / scale, (y1 - y0) / scale), pins


# VERILOG
# The block's ports, one entry per bit, from the module header of a netlist.
def parse_netlist(path, module):
    text = read(path)
    match = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(module), text, re.S | re.M)
    if not match:
        raise SystemExit(f"FAIL check views: no module {module} in {path}")
    names = {name.strip() for name in match.group(1).split(",")}
    ports = {}
    declared = set()
    pattern = r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;\s]+)\s*;"
    for direction, high, low, name in re.findall(pattern, match.group(2), re.M):
        declared.add(name)
        if high:
            first, last = sorted((int(high), int(low)))
            for bit in range(first, last + 1):
                ports[f"{name}[{bit}]"] = direction.upper()
        else:
            ports[name] = direction.upper()
    if names != declared:
        raise SystemExit(f"FAIL check views: ports of {module} and their declarations differ in {path}")
    return ports


def compare_layout(level, lef_path, def_path, netlists):
    name, lef_size, lef_pins = parse_lef(lef_path)
    def_size, def_pins = parse_def(def_path)
    if name != level:
        fail(f"{level} LEF: the macro is called {name}")

    # SIZE
    for axis, lef_value, def_value in zip("xy", lef_size, def_size):
        if abs(lef_value - def_value) > 0.0005:
            fail(f"{level} LEF size in {axis} is {lef_value} um, the DEF die {def_value} um")
    print(f"{level}: LEF {lef_size[0]} x {lef_size[1]} um, DEF die {def_size[0]} x {def_size[1]} um")

    # PINS
    for pin in sorted(set(lef_pins) - set(def_pins)):
        fail(f"{level} LEF pin {pin} is not in the DEF")
    for pin in sorted(set(def_pins) - set(lef_pins)):
        fail(f"{level} DEF pin {pin} is not in the LEF")
    for pin in sorted(set(lef_pins) & set(def_pins)):
        lef_direction, _, lef_layers = lef_pins[pin]
        def_direction, _, def_layers = def_pins[pin]
        if lef_direction != def_direction:
            fail(f"{level} pin {pin} is {lef_direction} in the LEF and {def_direction} in the DEF")
        if lef_layers != def_layers:
            fail(f"{level} pin {pin} is on {sorted(lef_layers)} in the LEF and {sorted(def_layers)} in the DEF")
    print(f"{level}: {len(lef_pins)} LEF pins against {len(def_pins)} DEF pins")

    # NETLIST PORTS
    # The netlists carry no supply ports, so the LEF's power and ground pins are left out here.
    signal_pins = {pin: value[0] for pin, value in lef_pins.items() if value[1] not in ("POWER", "GROUND")}
    for netlist in netlists:
        ports = parse_netlist(netlist, level)
        for pin in sorted(set(signal_pins) - set(ports)):
            fail(f"{level} LEF pin {pin} is not a port of {netlist}")
        for port in sorted(set(ports) - set(signal_pins)):
            fail(f"{level} port {port} of {netlist} is not a LEF pin")
        for port in sorted(set(ports) & set(signal_pins)):
            if ports[port] != signal_pins[port]:
                fail(f"{level} port {port} is {ports[port]} in {netlist} and {signal_pins[port]} in the LEF")
        print(f"{level}: {len(ports)} ports of {netlist} against {len(signal_pins)} LEF signal pins")


# PORT TIMING
# Lines of port_timing.tcl: PORT DIRECTION CHECK SLACK, and from the layout THROUGH OUTPUT REACHED for an output
# whose net runs on inside the block to another output.
def parse_figures(path):
    figures = {}
    through = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.split()
        if len(words) == 3 and words[0] == "through":
            through[words[2]] = words[1]
        elif len(words) == 4 and words[1] in ("input", "output") and words[2] in ("setup", "hold") and \
                re.fullmatch(r"-?\d+\.\d+|unconstrained", words[3]):
            figures[(words[0], words[2])] = (words[1], words[3])
        else:
            raise SystemExit(f"FAIL check views: line {number} of {path} is not understood: {line}")
    if not figures:
        raise SystemExit(f"FAIL check views: no figures in {path}")
    return figures, through


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare_timing(layout_path, model_path):
    layout, through = parse_figures(layout_path)
    model, _ = parse_figures(model_path)
    for key in sorted(set(layout) ^ set(model)):
        fail(f"top model: {key[0]} {key[1]} is timed in only one of the two sessions")

    # Each port is compared, and the worst of each group is shown for both sessions.
    worst = {}
    for key in sorted(set(layout) & set(model)):
        port, check = key
        direction, layout_slack = layout[key]
        model_slack = model[key][1]
        if "unconstrained" in (layout_slack, model_slack):
            if layout_slack != model_slack:
                fail(f"top model: {check} at {port} is {layout_slack} in the layout and {model_slack} in the model")
            continue
        layout_value, model_value = float(layout_slack), float(model_slack)
        group = (group_of(port), direction, check)
        old = worst.get(group, (None, None))
        worst[group] = (min(v for v in (old[0], layout_value) if v is not None),
                        min(v for v in (old[1], model_value) if v is not None))
        difference = model_value - layout_value
        if abs(difference) <= TOLERANCE_PS:
            continue

        # Where an output's path runs through the net of another output, the model's arc comes out slower than
        # the layout. That pessimism is shown but passes, while an optimistic model never does.
        if port in through and difference < 0:
            print(f"top model: {check} at {port} is {-difference:.1f} ps pessimistic, its path runs through the "
                  f"net of {through[port]}")
            continue
        fail(f"top model: {check} slack at {port} is {model_value:.2f} ps in the model and {layout_value:.2f} ps "
             f"in the layout")

    if not worst:
        fail("top model: no port of the layout has a timed path")
    print(f"{'port group':16} {'direction':9} {'check':5} {'layout ps':>10} {'model ps':>10}")
    for (group, direction, check), (layout_value, model_value) in sorted(worst.items()):
        print(f"{group:16} {direction:9} {check:5} {layout_value:10.2f} {model_value:10.2f}")
    print(f"top model: {len(set(layout) & set(model))} port figures compared within {TOLERANCE_PS} ps")


parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--tile-def", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--layout-figures", required=True)
parser.add_argument("--model-figures", required=True)
arguments = parser.parse_args()

for level, def_path in (("force_tile", arguments.tile_def), ("hambo_fpc", arguments.top_def)):
    folder = f"{arguments.views}/{level}"
    compare_layout(level, f"{folder}/{level}.lef", def_path, [f"{folder}/{level}.v", f"{folder}/{level}_physical.v"])
compare_timing(arguments.layout_figures, arguments.model_figures)

if failures:
    print(f"check views FAIL: {len(failures)} disagreements")
    sys.exit(1)
print("check views PASS")
