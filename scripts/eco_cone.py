import argparse
import gzip
import random
import re

# The cone of a functional ECO, found by simulation: both netlists are evaluated on the same random words, with
# every register's state taken by its instance name and scan_en held low. A register whose next state differs
# between them is an end of the cone, and a gate of the old netlist whose value no net of the new one carries is
# logic that differs. A clock gate's output has no function in Liberty and is taken as 0, so the clock tree
# carries no value. The result is a guide for the ECO, and equivalence of the ECO'd netlist is proved afterwards.

WORDS = 1024


def groups(text, keyword):
    for match in re.finditer(r"\b%s\s*\(\s*\"?([\w,\s]+?)\"?\s*\)\s*\{" % keyword, text):
        depth = 1
        index = match.end()
        while depth:
            depth += (text[index] == "{") - (text[index] == "}")
            index += 1
        yield match.group(1), text[match.end():index - 1]


def top_level(body):
    depth = 0
    kept = []
    for character in body:
        depth += (character == "{") - (character == "}")
        if depth == 0 and character != "}":
            kept.append(character)
    return "".join(kept)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name, body in groups(text, "cell"):
            cell = {"inputs": [], "outputs": {}, "next_state": None, "state": None}
            for pin_name, pin_body in groups(body, "pin"):
                own = top_level(pin_body)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", own).group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", own)
                if direction == "input":
                    cell["inputs"].append(pin_name)
                else:
                    cell["outputs"][pin_name] = function.group(1) if function else "0"
            for flop_pins, flop_body in groups(body, "ff"):
                cell["state"] = flop_pins.split(",")[0].strip().strip('"')
                cell["next_state"] = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop_body).group(1)
            cells[name] = cell
    return cells


def python_expression(function):
    text = function.replace("!", " ~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b(\w+)\b", lambda match: match.group(1) if match.group(1) in ("0", "1")
                  else f"value['{match.group(1)}']", text)
    text = text.replace("'0'", "0").replace("'1'", "1")
    text = re.sub(r"\)\s+(?=value|\(|~)", ") & ", text)
    text = re.sub(r"\]\s+(?=value|\(|~)", "] & ", text)
    return text


def read_netlist(path):
    text = open(path).read()
    ports = re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", text, re.M)
    inputs = []
    for high, low, name in ports:
        if high:
            inputs += [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        else:
            inputs.append(name)
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M)
    instances = []
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances.append((cell, name.lstrip("\\"), pins))
    return inputs, assigns, instances


def evaluate(path, cells, stimulus, state):
    inputs, assigns, instances = read_netlist(path)
    mask = (1 << WORDS) - 1
    values = {"1'b0": 0, "1'b1": mask}
    for name in inputs:
        values[name] = 0 if name == "scan_en" else stimulus.setdefault(name, random.getrandbits(WORDS))
    registers = {}
    pending = []
    for cell, name, pins in instances:
        library = cells.get(cell)
        if library is None:
            continue
        if library["state"]:
            stored = state.setdefault(name, random.getrandbits(WORDS))
            local = {library["state"]: stored}
            for pin, function in library["outputs"].items():
                if pin in pins:
                    values[pins[pin]] = eval(python_expression(function), {}, {"value": local}) & mask
            registers[name] = (library, pins)
        elif library["outputs"]:
            pending.append((name, library, pins))
    for target, source in assigns:
        values.setdefault(target, values.get(source))
    drivers = {}
    while pending:
        remaining = []
        for name, library, pins in pending:
            if all(pins.get(pin) in values for pin in library["inputs"] if pin in pins):
                local = {pin: values[pins[pin]] for pin in library["inputs"] if pin in pins}
                for pin, function in library["outputs"].items():
                    if pin in pins:
                        values[pins[pin]] = eval(python_expression(function), {}, {"value": local}) & mask
                        drivers[pins[pin]] = name
            else:
                remaining.append((name, library, pins))
        if len(remaining) == len(pending):
            raise SystemExit(f"cone: {len(remaining)} gates of {path} wait on nets that are never driven")
        pending = remaining
    next_states = {}
    for name, (library, pins) in registers.items():
        local = {pin: values.get(pins.get(pin), 0) for pin in library["inputs"]}
        next_states[name] = eval(python_expression(library["next_state"]), {}, {"value": local}) & mask
    return values, drivers, next_states, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    random.seed(arguments.seed)
    cells = read_liberty(arguments.lib)
    stimulus = {}
    state = {}
    old_values, old_drivers, old_next, old_instances = evaluate(arguments.old, cells, stimulus, state)
    new_values, new_drivers, new_next, _ = evaluate(arguments.new, cells, stimulus, state)
    mask = (1 << WORDS) - 1

    only_old = sorted(set(old_next) - set(new_next))
    only_new = sorted(set(new_next) - set(old_next))
    differing = sorted(name for name in set(old_next) & set(new_next) if old_next[name] != new_next[name])
    print(f"cone: {len(old_next)} registers in {arguments.old}, {len(new_next)} in {arguments.new}, "
          f"{len(only_old)} only in the first, {len(only_new)} only in the second")
    print(f"cone: {len(differing)} registers whose next state differs over {WORDS} random words")
    for name in differing:
        print(f"  register {name}")

    # Gates in the old cones whose value no net of the new netlist carries, in either polarity, and the old nets
    # that already carry each new next state, which a metal-only change can take.
    new_carried = {value for value in new_values.values() if value is not None}
    carried = new_carried | {mask ^ value for value in new_carried}
    old_by_value = {}
    for net, value in old_values.items():
        if value is not None and net in old_drivers:
            old_by_value.setdefault(value, []).append(net)
    pins_of = {name: (cell, pins) for cell, name, pins in old_instances}
    for name in differing:
        cell, pins = pins_of[name]
        old_net = pins.get("D")
        print(f"  {name}: D on {old_net}, driven by {old_drivers.get(old_net)} ({pins_of[old_drivers[old_net]][0]})")
        # A register's state is its QN, so the new D is the complement of its next state.
        wanted = mask ^ new_next[name]
        for net in sorted(old_by_value.get(wanted, [])):
            driver = old_drivers[net]
            print(f"  {name}: the new D is carried in the old netlist by {net}, driven by {driver} ({pins_of[driver][0]})")
        frontier = [old_net]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen or net not in old_drivers:
                continue
            seen.add(net)
            gate = old_drivers[net]
            if old_values[net] not in carried:
                gate_cell, gate_pins = pins_of[gate]
                print(f"  gate {gate} ({gate_cell}) drives {net}, a value that the new netlist does not carry")
                frontier += [gate_pins[pin] for pin in cells[gate_cell]["inputs"] if pin in gate_pins]
    print(f"cone: {len(differing)} registers, {len(only_old) + len(only_new)} unmatched")


main()
