#!/usr/bin/env python3
"""Hand-off views of the block: ports, abstract, timing models and parasitics agree with each other."""

import argparse
import filecmp
import functools
import re
import sys
from pathlib import Path

from check_tools import ROOT, CheckFailed, environment_path, openroad, require, run

NAME = "check-handoff"
CORNERS = ("slow", "fast")
VIEWS = ("arf.v", "arf.lef", "arf.gds", "arf_slow.lib", "arf_fast.lib", "arf_slow.spef", "arf_fast.spef",
         "arf_func.sdc", "arf_shift.sdc")
TOLERANCE_UM = 0.01
DIRECTIONS = {"bidirect": "inout", "tristate": "output"}

LIBERTY_PINS = """read_liberty $::env(HANDOFF_LIBERTY)
foreach cell [get_lib_cells */*] {
    puts "cell [get_name $cell]"
}
foreach pin [get_lib_pins */arf/*] {
    puts "pin [get_name $pin] [get_property $pin direction]"
}
"""

GDS_TOPS = """import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
for cell in layout.top_cells():
    box = cell.dbbox()
    print("top", cell.name, box.left, box.bottom, box.right, box.top)
"""


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True, help="folder with the views that make handoff writes")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "handoff")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool run")
    return parser.parse_args()


def note(item, text):
    print(f"{item}: note: {text}")


def compact(names):
    buses = {}
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        buses.setdefault(match[1] if match else name, []).append(int(match[2]) if match else None)
    parts = []
    for base, indices in sorted(buses.items()):
        if None in indices:
            parts.append(base)
        indices = sorted((index for index in indices if index is not None), reverse=True)
        while indices:
            high = low = indices.pop(0)
            while indices and indices[0] == low - 1:
                low = indices.pop(0)
            parts.append(f"{base}[{high}]" if high == low else f"{base}[{high}:{low}]")
    return " ".join(parts) or "none"


def bits(name, msb, lsb):
    if not msb:
        return [name]
    step = 1 if int(lsb) >= int(msb) else -1
    return [f"{name}[{index}]" for index in range(int(msb), int(lsb) + step, step)]


@functools.cache
def netlist(path):
    text = require(path, "netlist").read_text(errors="replace")
    module = re.search(r"^module\s+arf\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise CheckFailed(f"{path} has no module arf")
    header = {name.strip() for name in module[1].split(",")}
    ports, declared = {}, set()
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                 module[2], re.M):
        for name in (name.strip() for name in names.split(",")):
            declared.add(name)
            ports.update((bit, direction) for bit in bits(name, msb, lsb))
    if header != declared:
        raise CheckFailed(f"module arf lists {compact(header - declared)} but declares {compact(declared - header)}")
    connected = set()
    for connection in re.findall(r"\.\S+?\s*\(([^()]*)\)", module[2]):
        connected.update(part.strip() for part in re.split(r"[{},]", connection))
    for statement in re.findall(r"^\s*assign\s+([^;]+);", module[2], re.M):
        connected.update(re.findall(r"[\w$]+(?:\[\d+\])?", statement))
    unloaded = {bit for bit, direction in ports.items()
                if direction == "input" and bit not in connected and bit.split("[")[0] not in connected}
    return ports, unloaded


PORT_LISTS = re.compile(r"\[get_ports\s+(\{[^}]*\}|[^\]\s]+)\]|\[(all_inputs|all_outputs)\]|(?<!\{\*\})\$(\w+)")
LEF_STATEMENT = re.compile(r"PIN \S+|END( \S+)?|PORT|OBS|(FOREIGN|CLASS|SIZE|ORIGIN|SYMMETRY|SITE|PROPERTY|"
                           r"DIRECTION|USE|SHAPE|LAYER|RECT|POLYGON|VIA|ANTENNA\w*)\b[^;]*;")


@functools.cache
def constraints(path, netlist_path):
    ports, _ = netlist(netlist_path)
    found = {key: set() for key in ("clocks", "case", "inputs", "outputs", "no_setup", "no_hold", "no_output")}
    variables, values = {}, set()

    def matched(text):
        result = set()
        for patterns, everything, variable in PORT_LISTS.findall(text):
            if variable and variable not in variables and variable not in values:
                raise CheckFailed(f"{path}: cannot resolve ${variable} in '{text.strip()}'")
            result |= variables.get(variable, set())
            if everything:
                result |= {bit for bit, direction in ports.items() if direction == everything[4:-1]}
            for pattern in patterns.strip("{}").split():
                expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
                hits = {bit for bit in ports
                        if re.fullmatch(expression, bit) or re.fullmatch(expression, bit.split("[")[0])}
                if not hits:
                    raise CheckFailed(f"{path}: get_ports {pattern} matches no port of the netlist")
                result |= hits
        return result

    # a braced list may run over several lines
    text = re.sub(r"^\s*#.*$", "", require(path, "constraints").read_text(), flags=re.M)
    text = re.sub(r"\{[^{}]*\}", lambda group: group[0].replace("\n", " "), text)
    for line in text.splitlines():
        words = line.split() or [""]
        if words[0] == "set" and len(words) > 2:
            if words[2].startswith("[get_ports"):
                variables[words[1]] = matched(line)
            values.add(words[1])
            continue
        parts = re.split(r"\s(-from|-to|-through)\s", line)
        head = matched(parts[0]) if words[0].startswith(("create_clock", "set_")) else set()
        segments = dict(zip(parts[1::2], (matched(part) for part in parts[2::2])))
        starts, ends = segments.get("-from", set()), segments.get("-to", set())
        setup, hold = "-setup" in words, "-hold" in words
        if words[0] == "create_clock":
            found["clocks"] |= head
        elif words[0] == "set_case_analysis":
            found["case"] |= head
        elif words[0] == "set_input_delay":
            found["inputs"] |= head
        elif words[0] == "set_output_delay":
            found["outputs"] |= head
        elif words[0] in ("set_max_delay", "set_min_delay"):
            found["inputs"] |= starts
            found["outputs"] |= ends
        elif words[0] == "set_false_path":
            found["no_setup"] |= starts if setup or not hold else set()
            found["no_hold"] |= starts if hold or not setup else set()
            found["no_output"] |= ends if not (setup or hold) else set()
    if not found["clocks"]:
        raise CheckFailed(f"{path} creates no clock on a port")
    return found


def shapes(text):
    found, layer = [], None
    for name, points in re.findall(r"LAYER (\S+)\s*;|(?:RECT|POLYGON)\s([^;]*);", text):
        if name:
            layer = name
            continue
        numbers = [float(value) for value in points.split()]
        found.append((layer, min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])))
    return found


@functools.cache
def abstract(path):
    block = re.search(r"^MACRO arf\s*$(.*?)^END arf\s*$", require(path, "abstract").read_text(), re.S | re.M)
    if not block:
        raise CheckFailed(f"{path} has no complete MACRO arf")
    leftover = LEF_STATEMENT.sub("", block[1]).split()
    if leftover:
        raise CheckFailed(f"{path}: cannot read '{' '.join(leftover[:6])}' in MACRO arf")
    macro = {name.lower(): value.split()
             for name, value in re.findall(r"^\s*(CLASS|SIZE|ORIGIN)\s([^;]*);", block[1], re.M)}
    macro["pins"] = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", block[1], re.S | re.M):
        direction, use = (re.search(rf"{key} (\w+)", body) for key in ("DIRECTION", "USE"))
        macro["pins"][name] = {"direction": direction[1].lower() if direction else None,
                               "use": use[1].lower() if use else "signal", "shapes": shapes(body)}
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", block[1], re.S | re.M)
    macro["obstructions"] = shapes(obstructions[1]) if obstructions else []
    return macro


@functools.cache
def routing_layers():
    tech = require(environment_path("FLOW_HOME") / "platforms" / "ihp-sg13g2" / "lef" / "sg13g2_tech.lef",
                   "technology LEF")
    layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING\b", tech.read_text(), re.M))
    if not layers:
        raise CheckFailed(f"{tech} defines no routing layer")
    return layers


@functools.cache
def liberty_text(path):
    root = {"kind": "", "name": "", "attributes": {}, "groups": []}
    stack, pending = [root], ""
    text = re.sub(r"/\*.*?\*/", "", require(path, "timing model").read_text(), flags=re.S)
    for number, line in enumerate(text.splitlines(), 1):
        line = pending + line.strip()
        pending = line[:-1] if line.endswith("\\") else ""
        if pending or not line:
            continue
        if line == "}":
            if len(stack) == 1:
                raise CheckFailed(f"{path} line {number}: unmatched closing brace")
            stack.pop()
        elif group := re.fullmatch(r"(\w+)\s*\(([^()]*)\)\s*\{", line):
            child = {"kind": group[1], "name": group[2].strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(child)
            stack.append(child)
        elif attribute := re.fullmatch(r"(\w+)\s*(?::\s*(.*?)|\((.*)\))\s*;?", line):
            stack[-1]["attributes"][attribute[1]] = (attribute[2] or attribute[3] or "").strip().strip('"')
        else:
            raise CheckFailed(f"{path} line {number}: cannot read '{line}'")
    if len(stack) != 1:
        raise CheckFailed(f"{path} ends inside the group {stack[-1]['kind']} ({stack[-1]['name']})")
    return root


def liberty_cell(path):
    cells = [cell for library in liberty_text(path)["groups"] for cell in library["groups"]
             if cell["kind"] == "cell" and cell["name"] == "arf"]
    if len(cells) != 1:
        raise CheckFailed(f"{path} holds {len(cells)} cells named arf")
    return cells[0]


def liberty_arcs(path, pins):
    arcs = {}

    def visit(group, owners):
        for child in group["groups"]:
            if child["kind"] == "pin":
                visit(child, [name.strip().strip('"') for name in child["name"].split(",")])
            elif child["kind"] == "bus":
                visit(child, [pin for pin in pins if pin.startswith(child["name"] + "[")])
            elif child["kind"] == "timing":
                tables = [table for table in child["groups"] if table["kind"] in ("cell_rise", "cell_fall")]
                values = [float(value) for table in tables for value in
                          re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", table["attributes"].get("values", ""))]
                kind = child["attributes"].get("timing_type", "combinational")
                for owner in owners:
                    for related in child["attributes"].get("related_pin", "").split() or [""]:
                        key = (owner, related, kind)
                        arcs[key] = max(arcs.get(key, 0.0), *values) if values else arcs.get(key)

    visit(liberty_cell(path), [])
    return arcs


@functools.cache
def liberty_pins(path, out, timeout):
    script = out / "liberty_pins.tcl"
    script.write_text(LIBERTY_PINS)
    log = out / f"liberty_{path.stem}.log"
    try:
        text = openroad(script, log, timeout, 1, HANDOFF_LIBERTY=require(path, "timing model").resolve())
    except CheckFailed as error:
        errors = re.findall(r"^\[ERROR.*$", log.read_text(errors="replace"), re.M) if log.is_file() else []
        raise CheckFailed(f"{errors[0]}, see {log}" if errors else str(error))
    cells = re.findall(r"^cell (\S+)$", text, re.M)
    if cells.count("arf") != 1:
        raise CheckFailed(f"openroad reads {cells.count('arf')} cells arf from {path}, see {log}")
    pins = {name: DIRECTIONS.get(direction, direction)
            for name, direction in re.findall(r"^pin (\S+) (\S+)$", text, re.M)}
    return {name: value for name, value in pins.items() if not any(pin.startswith(name + "[") for pin in pins)}


def supply_pins(args):
    pins = abstract(args.handoff / "arf.lef")["pins"]
    return {name for name, pin in pins.items() if pin["use"] in ("power", "ground")}


def check_views(args):
    sizes = [require(args.handoff / name, "view").stat().st_size for name in VIEWS]
    empty = [name for name, size in zip(VIEWS, sizes) if size == 0]
    if empty:
        raise CheckFailed(f"empty: {' '.join(empty)}")
    return f"{len(VIEWS)} views present, {sum(sizes) / 1e6:.1f} MB"


def check_constraints(args):
    found = constraints(args.handoff / "arf_func.sdc", args.handoff / "arf.v")
    ports, unloaded = netlist(args.handoff / "arf.v")
    outputs = {bit for bit, direction in ports.items() if direction == "output"}
    inputs = {bit for bit, direction in ports.items() if direction == "input"} - found["clocks"]
    note("sdc", f"case analysis, no arcs expected: {compact(found['case'])}")
    note("sdc", f"false path for setup: {compact(found['no_setup'])}, for hold: {compact(found['no_hold'])}")
    note("sdc", f"inputs without input delay: {compact(inputs - found['inputs'] - found['case'])}")
    note("sdc", f"outputs without output delay: {compact(outputs - found['outputs'] | found['no_output'])}")
    note("sdc", f"inputs with no load in the netlist, no arcs expected: {compact(unloaded)}")
    return f"clocks {compact(found['clocks'])} from arf_func.sdc"


def check_ports(args):
    ports, _ = netlist(args.handoff / "arf.v")
    macro = abstract(args.handoff / "arf.lef")
    supplies = supply_pins(args)
    views = {"LEF": {name: pin["direction"] for name, pin in macro["pins"].items() if name not in supplies}}
    for corner in CORNERS:
        pins = liberty_pins(args.handoff / f"arf_{corner}.lib", args.out, args.timeout)
        views[f"Liberty {corner}"] = {name: value for name, value in pins.items() if name not in supplies}
    problems = []
    for view, pins in views.items():
        if set(ports) - set(pins):
            problems.append(f"{view} lacks {compact(set(ports) - set(pins))}")
        if set(pins) - set(ports):
            problems.append(f"{view} adds {compact(set(pins) - set(ports))}")
        turned = sorted(name for name in set(ports) & set(pins) if ports[name] != pins[name])
        if turned:
            problems.append(f"{view} turns {compact(turned)} against the netlist")
    note("ports", f"supply pins of the LEF, left out: {compact(supplies)}")
    if problems:
        raise CheckFailed(", ".join(problems))
    counts = [sum(direction == kind for direction in ports.values()) for kind in ("input", "output", "inout")]
    return f"{len(ports)} port bits ({counts[0]} in, {counts[1]} out, {counts[2]} inout) agree in " + \
        ", ".join(["netlist", *views])


def check_abstract(args):
    macro = abstract(args.handoff / "arf.lef")
    problems = []
    if macro.get("class", [None])[0] != "BLOCK":
        problems.append(f"CLASS is {' '.join(macro.get('class', ['missing']))}")
    if any(float(value) for value in macro.get("origin", [])):
        problems.append(f"ORIGIN {' '.join(macro['origin'])} is not handled")
    if len(macro.get("size", [])) != 3:
        raise CheckFailed(f"SIZE of MACRO arf is {' '.join(macro.get('size', ['missing']))}")
    width, height = float(macro["size"][0]), float(macro["size"][2])
    log = args.out / "gds.log"
    text = run([environment_path("PYTHON_EXE"), "-c", GDS_TOPS, require(args.handoff / "arf.gds", "GDS").resolve()],
               log, args.timeout)
    tops = {name: [float(value) for value in box] for name, *box in re.findall(r"^top (\S+) (\S+) (\S+) (\S+) (\S+)$",
                                                                              text, re.M)}
    if "arf" not in tops:
        raise CheckFailed(f"the GDS has no top cell arf, only {compact(tops)}, see {log}")
    left, bottom, right, top = tops["arf"]
    if max(abs(left), abs(bottom), abs(right - width), abs(top - height)) > TOLERANCE_UM:
        problems.append(f"SIZE {width} BY {height} against the GDS box ({left} {bottom}) ({right} {top})")
    layers = routing_layers()
    outside = [name for name, pin in macro["pins"].items()
               if not any(layer in layers and x0 >= -TOLERANCE_UM and y0 >= -TOLERANCE_UM and
                          x1 <= width + TOLERANCE_UM and y1 <= height + TOLERANCE_UM
                          for layer, x0, y0, x1, y1 in pin["shapes"])]
    if outside:
        problems.append(f"{compact(outside)} without a routing-layer shape inside the outline")
    if not macro["obstructions"]:
        problems.append("no OBS shapes")
    if problems:
        raise CheckFailed(", ".join(problems))
    return (f"CLASS BLOCK, {width} x {height} um as the GDS, {len(macro['pins'])} pins on routing layers inside, "
            f"{len(macro['obstructions'])} OBS shapes")


def check_liberty(args, corner):
    path = args.handoff / f"arf_{corner}.lib"
    found = constraints(args.handoff / "arf_func.sdc", args.handoff / "arf.v")
    _, unloaded = netlist(args.handoff / "arf.v")
    pins = liberty_pins(path, args.out, args.timeout)
    arcs = liberty_arcs(path, pins)
    clocks = found["clocks"]
    supplies = supply_pins(args)
    clock_pins = {group["name"] for group in liberty_cell(path)["groups"]
                  if group["kind"] == "pin" and group["attributes"].get("clock") == "true"}
    problems = [f"{clock} is not a clock pin" for clock in sorted(clocks - clock_pins)]

    def missing(direction, kinds, excused):
        names = [name for name, way in pins.items()
                 if way == direction and name not in clocks | supplies | excused
                 and not any((name, clock, kind) in arcs for clock in clocks for kind in kinds)]
        return compact(names) if names else None

    unchecked = found["case"] | unloaded | (set(pins) - found["inputs"])
    unconstrained = (set(pins) - found["outputs"]) | found["no_output"]
    for label, gap in (("rising_edge", missing("output", ["rising_edge"], unconstrained)),
                       ("setup", missing("input", ["setup_rising", "setup_falling"], unchecked | found["no_setup"])),
                       ("hold", missing("input", ["hold_rising", "hold_falling"], unchecked | found["no_hold"]))):
        if gap:
            problems.append(f"no {label} arc from a clock on {gap}")
    if problems:
        raise CheckFailed(", ".join(problems))
    return f"read by openroad, {len(pins)} pins, {len(arcs)} arcs, clocks {compact(clocks)}"


def check_corners(args):
    slow, fast = (liberty_arcs(args.handoff / f"arf_{corner}.lib",
                               liberty_pins(args.handoff / f"arf_{corner}.lib", args.out, args.timeout))
                  for corner in CORNERS)
    problems = [f"{len(keys)} arcs only in the {corner} view, such as {' '.join(sorted(keys)[0])}"
                for corner, keys in (("slow", set(slow) - set(fast)), ("fast", set(fast) - set(slow))) if keys]
    ratios = sorted((fast[key] / slow[key], key) for key in set(slow) & set(fast)
                    if slow[key] is not None and fast[key] is not None and slow[key] > 0)
    if not ratios:
        raise CheckFailed("no delay arc in both views")
    ratio, (pin, related, kind) = ratios[-1]
    slower = [key for value, key in ratios if value >= 1.0]
    if slower:
        problems.append(f"{len(slower)} of {len(ratios)} fast delays are not below the slow ones "
                        f"({compact({pin for pin, _, _ in slower})})")
    figure = f"worst fast/slow ratio {ratio:.3f} ({kind} {related or 'of'} {pin}) over {len(ratios)} delay arcs"
    if problems:
        raise CheckFailed(f"{figure}, " + ", ".join(problems))
    return figure


def check_parasitics(args):
    paths = [require(args.handoff / f"arf_{corner}.spef", "parasitics") for corner in CORNERS]
    for path in paths:
        with open(path, errors="replace") as stream:
            header = [next(stream, "") for _ in range(40)]
        design = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', "".join(header), re.M)
        if not design or design[1] != "arf":
            raise CheckFailed(f"{path} names the design {design[1] if design else 'nowhere in its header'}")
    if filecmp.cmp(paths[0], paths[1], shallow=False):
        raise CheckFailed("the slow and fast parasitics are identical")
    return "*DESIGN arf in both corners, and the files differ"


def main():
    args = arguments()
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    items = [("views", check_views), ("sdc", check_constraints), ("ports", check_ports), ("lef", check_abstract),
             *((f"liberty {corner}", functools.partial(check_liberty, corner=corner)) for corner in CORNERS),
             ("corners", check_corners), ("spef", check_parasitics)]
    failed = []
    for name, item in items:
        try:
            print(f"{name}: PASS {item(args)}", flush=True)
        except CheckFailed as error:
            failed.append(name)
            print(f"{name}: FAIL {error}", flush=True)
        except Exception as error:
            failed.append(name)
            print(f"{name}: FAIL the check itself failed: {type(error).__name__}: {error}", flush=True)
    if failed:
        print(f"{NAME}: FAIL {len(failed)} of {len(items)} items: {' '.join(failed)}")
        sys.exit(1)
    print(f"{NAME}: PASS {len(items)} items on {args.handoff}")


if __name__ == "__main__":
    main()
