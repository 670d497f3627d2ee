#!/usr/bin/env python3
"""Hand-off views of the block: ports, abstract, timing models and parasitics agree with each other."""

import argparse
import filecmp
import functools
import os
import re
import sys
from pathlib import Path

from check_tools import ROOT, CheckFailed, environment_path, openroad, require, run

NAME = "check-handoff"
CORNERS = ("slow", "fast")
MODES = ("func", "shift")
CONSTRAINTS = tuple(f"arf_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS)
VIEWS = ("arf.v", "arf.lef", "arf.gds", "arf_slow.lib", "arf_fast.lib", "arf_slow.spef", "arf_fast.spef",
         *CONSTRAINTS, "arf_loop_slow.txt")
# the chip routes TopMetal2 over the block, and the block's own layers end with the TopMetal1 supply straps
TOP_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
EDGE_TOLERANCE_UM = 0.005
CELL_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MACRO_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
# how far an obstruction may stand back from a pin of its layer
OBS_CLEARANCE_UM = 2.0
INTERFACE_EDGES = {"stim_in_": "north", "stim_out_": "south", "rd_": "west", "out_": "east", "s_axi_": "east"}
SDC_COMMANDS = {"current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
                "set_propagated_clock", "set_clock_latency", "set_clock_groups", "set_timing_derate",
                "set_case_analysis", "set_driving_cell", "set_input_transition", "set_load", "set_max_fanout",
                "set_max_capacitance", "set_max_transition", "set_input_delay", "set_output_delay", "set_max_delay",
                "set_min_delay", "set_false_path", "set_multicycle_path", "set_disable_timing", "set_units"}
EXCEPTIONS = {"set_case_analysis", "set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
              "set_disable_timing", "set_clock_groups"}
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

# each constraints file alone with the netlist, the kit's Liberty and the parasitics, as chip integration reads them
SDC_READ = """read_liberty $::env(CELL_LIBERTY)
foreach path $::env(MACRO_LIBERTY) {
    read_liberty $path
}
read_verilog $::env(HANDOFF_NETLIST)
link_design arf
read_spef $::env(HANDOFF_SPEF)
puts "sdc begin"
read_sdc $::env(HANDOFF_SDC)
puts "sdc end"
puts "clocks [llength [all_clocks]]"
puts "worst max [sta::time_sta_ui [sta::worst_slack_cmd max]]"
puts "worst min [sta::time_sta_ui [sta::worst_slack_cmd min]]"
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
    root = {"kind": "", "name": "", "attributes": {}, "statements": [], "groups": []}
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
            child = {"kind": group[1], "name": group[2].strip().strip('"'), "attributes": {}, "statements": [],
                     "groups": []}
            stack[-1]["groups"].append(child)
            stack.append(child)
        elif attribute := re.fullmatch(r"(\w+)\s*(?::\s*(.*?)|\((.*)\))\s*;?", line):
            value = (attribute[2] or attribute[3] or "").strip().strip('"')
            stack[-1]["attributes"][attribute[1]] = value
            stack[-1]["statements"].append((attribute[1], value))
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


def plain_sdc(path):
    """Problems that keep a constraints file from standing alone, and the number of its exceptions."""
    text = re.sub(r"\\\n", " ", require(path, "constraints").read_text())
    problems, exceptions = [], 0
    above, reasoned = "start", False
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            above = "blank"
            continue
        if words[0].startswith("#"):
            above = "comment"
            continue
        head = words[0]
        if head == "set" and words[1:2] == ["sdc_version"]:
            pass
        elif head not in SDC_COMMANDS:
            problems.append(f"line {number}: {head} is not an SDC command")
        if "$" in line or "{*}" in line:
            problems.append(f"line {number}: Tcl substitution")
        if head in ("set_input_delay", "set_output_delay"):
            if "-reference_pin" in words:
                problems.append(f"line {number}: {head} counts from an inner pin")
            if "-clock" not in words or not any(re.fullmatch(r"-?\d+(\.\d*)?", word) for word in words[1:]):
                problems.append(f"line {number}: {head} without a clock and a number")
        if head in EXCEPTIONS:
            exceptions += 1
            reasoned = above == "comment" or (above == head and reasoned)
            if not reasoned:
                problems.append(f"line {number}: {head} without a reason in a comment above")
        above = head
    return problems, exceptions


def check_constraints(args):
    problems, counts, clocks = [], [], {}
    for name in CONSTRAINTS:
        plain, exceptions = plain_sdc(args.handoff / name)
        problems += [f"{name} {problem}" for problem in plain]
        counts.append(exceptions)
        clocks[name] = constraints(args.handoff / name, args.handoff / "arf.v")["clocks"]
    if len({frozenset(value) for value in clocks.values()}) > 1:
        problems.append("the files create clocks on different ports: " +
                        ", ".join(f"{name} {compact(value)}" for name, value in clocks.items()))
    if problems:
        raise CheckFailed("not plain SDC: " + ", ".join(problems[:5]) +
                          (f" and {len(problems) - 5} more" if len(problems) > 5 else ""))
    found = constraints(args.handoff / CONSTRAINTS[0], args.handoff / "arf.v")
    ports, unloaded = netlist(args.handoff / "arf.v")
    outputs = {bit for bit, direction in ports.items() if direction == "output"}
    inputs = {bit for bit, direction in ports.items() if direction == "input"} - found["clocks"]
    note("sdc", f"case analysis, no arcs expected: {compact(found['case'])}")
    note("sdc", f"false path for setup: {compact(found['no_setup'])}, for hold: {compact(found['no_hold'])}")
    note("sdc", f"inputs without input delay: {compact(inputs - found['inputs'] - found['case'])}")
    note("sdc", f"outputs without output delay: {compact(outputs - found['outputs'] | found['no_output'])}")
    note("sdc", f"inputs with no load in the netlist, no arcs expected: {compact(unloaded)}")
    return (f"{len(CONSTRAINTS)} files of plain SDC with {'/'.join(map(str, counts))} exceptions, each with a "
            f"reason, clocks {compact(found['clocks'])}")


def check_sdc_read(args):
    kit = environment_path("FLOW_HOME") / "platforms" / "ihp-sg13g2" / "lib"
    netlist_path = require(args.handoff / "arf.v", "netlist")
    masters = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist_path.read_text(errors="replace"), re.M)))
    script = args.out / "sdc_read.tcl"
    script.write_text(SDC_READ)
    figures = {}
    for name in CONSTRAINTS:
        corner = Path(name).stem.rsplit("_", 1)[1]
        log = args.out / f"read_{Path(name).stem}.log"
        env = dict(os.environ,
                   CELL_LIBERTY=str(require(kit / f"sg13g2_stdcell_{CELL_CORNERS[corner]}.lib", "cell Liberty")),
                   MACRO_LIBERTY=" ".join(str(require(kit / f"{master}_{MACRO_CORNERS[corner]}.lib", "SRAM Liberty"))
                                          for master in masters),
                   HANDOFF_NETLIST=str(netlist_path.resolve()),
                   HANDOFF_SPEF=str(require(args.handoff / f"arf_{corner}.spef", "parasitics").resolve()),
                   HANDOFF_SDC=str(require(args.handoff / name, "constraints").resolve()))
        try:
            text = run(["sta", "-no_init", "-exit", script], log, args.timeout, env)
        except CheckFailed as error:
            text = log.read_text(errors="replace") if log.is_file() else ""
            errors = re.findall(r"^(?:Error|\[ERROR).*$", text, re.M)
            raise CheckFailed(f"{name}: {errors[0] if errors else error}, see {log}")
        if "sdc end" not in text:
            errors = re.findall(r"^(?:Error|\[ERROR).*$", text, re.M)
            raise CheckFailed(f"{name}: {errors[0] if errors else 'read_sdc did not finish'}, see {log}")
        section = text[text.index("sdc begin"):text.index("sdc end")]
        complaints = re.findall(r"^(?:Warning|Error|\[WARNING|\[ERROR).*$", section, re.M)
        if complaints:
            raise CheckFailed(f"{name}: {complaints[0]}" +
                              (f" and {len(complaints) - 1} more" if len(complaints) > 1 else "") + f", see {log}")
        clocks = re.search(r"^clocks (\d+)$", text, re.M)
        if not clocks or int(clocks[1]) == 0:
            raise CheckFailed(f"{name} creates no clock, see {log}")
        figures[name] = [float(value) for value in re.findall(r"^worst (?:max|min) (\S+)$", text, re.M)]
    worst = figures[CONSTRAINTS[0]]
    return (f"{len(CONSTRAINTS)} files read by sta with arf.v, the kit's Liberty and the SPEF of their corner, "
            f"no warning; {Path(CONSTRAINTS[0]).stem}: worst setup {worst[0]:+.3f} ns, hold {worst[1]:+.3f} ns")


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
    found = constraints(args.handoff / CONSTRAINTS[0], args.handoff / "arf.v")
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


def kit_voltage(corner):
    path = require(environment_path("FLOW_HOME") / "platforms" / "ihp-sg13g2" / "lib" /
                   f"sg13g2_stdcell_{CELL_CORNERS[corner]}.lib", "cell Liberty")
    with open(path, errors="replace") as stream:
        match = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)", stream.read(100000), re.M)
    if not match:
        raise CheckFailed(f"{path} gives no nom_voltage")
    return float(match[1])


def signal_pin_groups(group):
    for child in group["groups"]:
        if child["kind"] == "pin":
            yield child
        elif child["kind"] == "bus":
            yield from signal_pin_groups(child)


def check_supplies(args):
    lef_pins = abstract(args.handoff / "arf.lef")["pins"]
    supplies = {name: pin["use"] for name, pin in lef_pins.items() if pin["use"] in ("power", "ground")}
    power = sorted(name for name, use in supplies.items() if use == "power")
    ground = sorted(name for name, use in supplies.items() if use == "ground")
    if len(power) != 1 or len(ground) != 1:
        raise CheckFailed(f"the LEF has power pins {compact(power)} and ground pins {compact(ground)}, "
                          "one of each expected")
    problems, figures, related = [], [], 0
    for corner in CORNERS:
        path = args.handoff / f"arf_{corner}.lib"
        libraries = [group for group in liberty_text(path)["groups"] if group["kind"] == "library"]
        maps = {}
        for library in libraries:
            for key, value in library["statements"]:
                if key == "voltage_map":
                    name, _, level = value.partition(",")
                    maps[name.strip()] = float(level) if re.fullmatch(r"\s*-?[0-9.]+\s*", level) else None
        cell = liberty_cell(path)
        pg_pins = {group["name"]: group["attributes"] for group in cell["groups"] if group["kind"] == "pg_pin"}
        plain = {group["name"] for group in signal_pin_groups(cell)}
        voltage = kit_voltage(corner)
        for name, kind, level in ((power[0], "primary_power", voltage), (ground[0], "primary_ground", 0.0)):
            if name in plain:
                problems.append(f"{name} is a signal pin in {path.name}")
            if name not in pg_pins:
                problems.append(f"{name} is not a pg_pin in {path.name}")
                continue
            if pg_pins[name].get("pg_type") != kind:
                problems.append(f"{name} has pg_type {pg_pins[name].get('pg_type')} in {path.name}, not {kind}")
            supply = pg_pins[name].get("voltage_name")
            if supply not in maps:
                problems.append(f"{name} names voltage {supply}, which has no voltage_map in {path.name}")
            elif maps[supply] is None or abs(maps[supply] - level) > 1e-6:
                problems.append(f"{name} at {maps[supply]} V in {path.name}, the kit's {corner} corner is at {level} V")
        loose = sorted(set(pg_pins) - set(supplies))
        if loose:
            problems.append(f"pg_pin {compact(loose)} in {path.name} is no supply pin of the LEF")
        for key, name in (("related_power_pin", power[0]), ("related_ground_pin", ground[0])):
            missing = [group["name"] for group in signal_pin_groups(cell)
                       if group["name"] not in supplies and group["attributes"].get(key) != name]
            if missing:
                problems.append(f"{compact(missing)} without {key} {name} in {path.name}")
        related = sum(1 for group in signal_pin_groups(cell) if group["name"] not in supplies)
        figures.append(f"{voltage} V {corner}")
    if problems:
        raise CheckFailed(", ".join(problems[:6]) + (f" and {len(problems) - 6} more" if len(problems) > 6 else ""))
    return (f"pg_pin {power[0]} (primary_power, {', '.join(figures)}) and {ground[0]} (primary_ground, 0 V) "
            f"in both views, {related} signal pins related to both")


@functools.cache
def routing_order():
    tech = require(environment_path("FLOW_HOME") / "platforms" / "ihp-sg13g2" / "lef" / "sg13g2_tech.lef",
                   "technology LEF")
    return re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING\b", tech.read_text(), re.M)


def pin_layers(name):
    setup = require(ROOT / "flow" / "arf" / "setup.tcl", "block setup").read_text()
    match = re.search(rf"^\s*set\s+{name}\s+(\S+)", setup, re.M)
    if not match:
        raise CheckFailed(f"flow/arf/setup.tcl sets no {name}")
    return match[1]


def uncovered(width, height, boxes):
    """Area of the outline that none of the boxes covers."""
    xs = sorted({0.0, width, *(min(max(value, 0.0), width) for box in boxes for value in (box[0], box[2]))})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((max(box[1], 0.0), min(box[3], height)) for box in boxes if box[0] < right and box[2] > left)
        covered, top = 0.0, 0.0
        for low, high in spans:
            if high > top:
                covered += high - max(low, top)
                top = high
        total += (right - left) * (height - covered)
    return total


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_edges(box, width, height):
    x0, y0, x1, y1 = box
    touched = {"west": x0 <= EDGE_TOLERANCE_UM, "south": y0 <= EDGE_TOLERANCE_UM,
               "east": x1 >= width - EDGE_TOLERANCE_UM, "north": y1 >= height - EDGE_TOLERANCE_UM}
    return {edge for edge, flag in touched.items() if flag}


def check_lef_layers(args):
    macro = abstract(args.handoff / "arf.lef")
    if len(macro.get("size", [])) != 3:
        raise CheckFailed(f"SIZE of MACRO arf is {' '.join(macro.get('size', ['missing']))}")
    width, height = float(macro["size"][0]), float(macro["size"][2])
    order = routing_order()
    if TOP_LAYER not in order:
        raise CheckFailed(f"{TOP_LAYER} is no routing layer of the technology LEF")
    blocked = order[:order.index(TOP_LAYER) + 1]
    above = set(order[order.index(TOP_LAYER) + 1:])
    edge_layers = {edge: pin_layers("pin_layer_vertical") for edge in ("north", "south")}
    edge_layers.update({edge: pin_layers("pin_layer_horizontal") for edge in ("east", "west")})
    problems = []

    used_above = sorted({layer for pin in macro["pins"].values() for layer, *_ in pin["shapes"] if layer in above} |
                        {layer for layer, *_ in macro["obstructions"] if layer in above})
    if used_above:
        problems.append(f"shapes on {' '.join(used_above)}, which the chip routes over the block")

    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("power", "ground")}
    for use in ("power", "ground"):
        if not any(pin["use"] == use for pin in supplies.values()):
            problems.append(f"no supply pin with USE {use.upper()}")
    for name, pin in sorted(supplies.items()):
        layers = sorted({layer for layer, *_ in pin["shapes"]})
        if layers != [TOP_LAYER]:
            problems.append(f"supply {name} on {' '.join(layers) or 'no layer'}, not on {TOP_LAYER} alone")

    outside = [box for box in macro["obstructions"]
               if box[1] < -TOLERANCE_UM or box[2] < -TOLERANCE_UM or box[3] > width + TOLERANCE_UM
               or box[4] > height + TOLERANCE_UM]
    if outside:
        problems.append(f"{len(outside)} OBS shapes outside the outline, such as {outside[0][0]} {outside[0][1:]}")
    for layer in blocked:
        obstructions = [tuple(box[1:]) for box in macro["obstructions"] if box[0] == layer]
        pins = [(name, tuple(box[1:])) for name, pin in macro["pins"].items() for box in pin["shapes"]
                if box[0] == layer]
        if not obstructions:
            problems.append(f"no OBS on {layer}")
            continue
        hit = sorted({name for name, box in pins if any(overlaps(box, other) for other in obstructions)})
        if hit:
            problems.append(f"OBS on {layer} overlaps the pins {compact(hit)}")
        clearance = [(x0 - OBS_CLEARANCE_UM, y0 - OBS_CLEARANCE_UM, x1 + OBS_CLEARANCE_UM, y1 + OBS_CLEARANCE_UM)
                     for _, (x0, y0, x1, y1) in pins]
        area = uncovered(width, height, obstructions + clearance)
        if area > 0.01:
            problems.append(f"OBS on {layer} leaves {area:.1f} um2 open away from its pins")

    sides = {}
    for name, pin in sorted(macro["pins"].items()):
        if name in supplies:
            continue
        placed = [(layer, pin_edges(box, width, height)) for layer, *box in pin["shapes"]]
        edges = set().union(*(edges for _, edges in placed)) if placed else set()
        if len(edges) != 1:
            problems.append(f"{name} {'on the corner ' + ' '.join(sorted(edges)) if edges else 'not on an edge'}")
            continue
        edge = edges.pop()
        sides[edge] = sides.get(edge, 0) + 1
        wrong = sorted({layer for layer, touched in placed if touched and layer != edge_layers[edge]})
        if wrong:
            problems.append(f"{name} on {' '.join(wrong)}, the {edge} edge takes {edge_layers[edge]}")
        wanted = next((side for prefix, side in INTERFACE_EDGES.items() if name.startswith(prefix)), edge)
        if wanted != edge:
            problems.append(f"{name} on the {edge} edge, not the {wanted}")
    if problems:
        raise CheckFailed(", ".join(problems[:6]) + (f" and {len(problems) - 6} more" if len(problems) > 6 else ""))
    straps = sum(len(pin["shapes"]) for pin in supplies.values())
    return (f"outline {width} x {height} um, OBS over {blocked[0]} to {blocked[-1]} outside the pins, nothing on "
            f"{' '.join(sorted(above))}, {compact(supplies)} on {TOP_LAYER} ({straps} straps), "
            f"{sum(sides.values())} signal pins on their edges (" +
            ", ".join(f"{edge} {count}" for edge, count in sorted(sides.items())) + ")")


def check_loop(args):
    path = require(args.handoff / "arf_loop_slow.txt", "loop report")
    text = path.read_text(errors="replace")
    header = re.search(r"^moment loop setup, mode (\S+), (\w+) corner, parasitics (\S+)$", text, re.M)
    figure = re.search(r"^loop_slack_ns (-?\d+\.\d+)$", text, re.M)
    registers = re.search(r"^loop_registers (\d+)$", text, re.M)
    endpoint = re.search(r"^loop_endpoint (\S+)$", text, re.M)
    path_end = re.search(r"^Endpoint: (\S+)", text, re.M)
    path_slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    missing = [what for what, found in (("header", header), ("loop_slack_ns", figure), ("loop_registers", registers),
                                        ("loop_endpoint", endpoint), ("path report", path_end and path_slack))
               if not found]
    if missing:
        raise CheckFailed(f"no {', no '.join(missing)} in {path.name}")
    problems = []
    mode, corner, parasitics = header.groups()
    if corner != "slow" or not parasitics.endswith("slow.spef"):
        problems.append(f"measured at the {corner} corner with {parasitics}")
    if int(registers[1]) == 0:
        problems.append("no moment register")
    if abs(float(figure[1]) - float(path_slack[1])) > 0.0005:
        problems.append(f"loop_slack_ns {figure[1]} disagrees with the path's slack {path_slack[1]}")
    if endpoint[1].rsplit("/", 1)[0] != path_end[1]:
        problems.append(f"loop_endpoint {endpoint[1]} is not the path's endpoint {path_end[1]}")
    if problems:
        raise CheckFailed(", ".join(problems))
    return (f"moment loop {float(figure[1]):+.3f} ns ({path_slack[2]}) over {registers[1]} registers, {mode}, "
            f"{corner} corner, {parasitics}")


def main():
    args = arguments()
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    items = [("views", check_views), ("sdc", check_constraints), ("sdc read", check_sdc_read), ("ports", check_ports),
             ("lef", check_abstract), ("lef layers", check_lef_layers),
             *((f"liberty {corner}", functools.partial(check_liberty, corner=corner)) for corner in CORNERS),
             ("supplies", check_supplies), ("corners", check_corners), ("spef", check_parasitics), ("loop", check_loop)]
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
