#!/usr/bin/env python3
"""Power of the flat arf netlist by unit and by clock level, from a window's instance power and net activity."""

import argparse
import csv
import os
import re
import sys
import time
from collections import Counter, defaultdict, namedtuple
from dataclasses import dataclass, field
from pathlib import Path

LIBRARY = Path(os.environ.get("FLOW_HOME", "FLOW_HOME is not set")) / "platforms" / "ihp-sg13g2" / "lib"
LIBERTIES = (LIBRARY / "sg13g2_stdcell_typ_1p20V_25C.lib",
             LIBRARY / "RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib",
             LIBRARY / "RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib")
CLOCKS = ("clk_core", "clk_fabric")
ROWS = ("clock tree", "spare cells", "tie cells", "physical", "ports", "unassigned")
COLUMNS = ("registers", "clock gates", "logic", "macros", "ties", "physical")
COLUMN_OF_KIND = {"register": "registers", "latch": "registers", "clock gate": "clock gates", "buffer": "logic",
                  "inverter": "logic", "logic": "logic", "macro": "macros", "tie": "ties", "physical": "physical"}
LEVELS = ("root buffers and trunk", "unit gates", "unit trunks", "unit leaf buffers", "gate copies",
          "leaf buffers below gates", "ungated leaf buffers", "SRAM clock chains")
# gates at the top of a unit's subtree, named in the flow's setup, and the SRAM clock gates
SETUP = Path(__file__).resolve().parents[1] / "flow" / "arf" / "setup.tcl"
MACRO_GATE = re.compile(r"(^|\.)u_macro_gate\.u_cell$")
SUM_TOLERANCE = 1e-9
IDLE_SWITCHING_W = 1e-12
LISTED = 20


class BreakdownError(Exception):
    pass


Table = namedtuple("Table", "title header rows")


# liberty

@dataclass
class Group:
    kind: str
    args: list
    attributes: dict = field(default_factory=dict)
    groups: list = field(default_factory=list)

    def children(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]


@dataclass
class Cell:
    name: str
    kind: str
    inputs: frozenset
    outputs: frozenset
    clock_pins: frozenset
    gated_output: str = None
    buses: dict = field(default_factory=dict)


LIBERTY_TOKEN = re.compile(r"""\s*(?:
      (?P<group>\w+)\s*\((?P<args>(?:[^(){}";]|"[^"]*")*)\)\s*\{
    | (?P<close>\})\s*;?
    | (?P<simple>\w+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;"{}\n]*?)[ \t]*(?:;|(?=\n))
    | (?P<complex>\w+)\s*\((?:[^()"]|"[^"]*")*\)\s*;
    )""", re.X | re.S)


def parse_liberty(path):
    # keep the line count of every comment, so that errors name the right line
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match[0].count("\n"), Path(path).read_text(), flags=re.S)
    root = Group("", [])
    stack = [root]
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            rest = text[position:]
            if not rest.strip():
                break
            line = text.count("\n", 0, position + len(rest) - len(rest.lstrip())) + 1
            raise BreakdownError(f"{path}:{line}: cannot parse '{rest.strip().splitlines()[0][:80]}'")
        position = match.end()
        if match["group"]:
            args = [arg.strip().strip('"') for arg in match["args"].split(",") if arg.strip()]
            group = Group(match["group"], args)
            stack[-1].groups.append(group)
            stack.append(group)
        elif match["close"]:
            if len(stack) == 1:
                raise BreakdownError(f"{path}:{text.count(chr(10), 0, position) + 1}: unmatched closing brace")
            stack.pop()
        elif match["simple"]:
            stack[-1].attributes[match["simple"]] = match["value"].strip('"')
    if len(stack) != 1:
        raise BreakdownError(f"{path} ends inside the group {stack[-1].kind} ({', '.join(stack[-1].args)})")
    return root


def bits(first, last, name):
    step = -1 if first > last else 1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


def pin_names(expression, pins):
    return {name for name in re.findall(r"\w+", expression) if name in pins}


def classify(cell, types, path):
    directions = {}
    functions = {}
    clocks = set()
    gated_output = None
    buses = {}
    for group in cell.children("pin", "bus"):
        direction = group.attributes.get("direction", "").strip('"')
        if group.kind == "bus":
            width = types.get(group.attributes.get("bus_type"))
            if width is None:
                raise BreakdownError(f"{path}: bus {group.args[0]} of {cell.args[0]} has no known bus_type")
            members = buses[group.args[0]] = bits(*width, group.args[0])
            for member in members:
                directions[member] = direction
            if group.attributes.get("clock") == "true":
                clocks.update(members)
            continue
        if direction == "internal":
            continue
        for name in group.args:
            directions[name] = direction
            if "function" in group.attributes:
                functions[name] = group.attributes["function"]
            if group.attributes.get("clock") == "true" or group.attributes.get("clock_gate_clock_pin") == "true":
                clocks.add(name)
            if group.attributes.get("clock_gate_out_pin") == "true":
                gated_output = name
    inputs = frozenset(pin for pin, direction in directions.items() if direction in ("input", "inout"))
    outputs = frozenset(pin for pin, direction in directions.items() if direction == "output")
    name = cell.args[0]
    flags = {key for key, value in cell.attributes.items() if value == "true"}

    if cell.children("memory") or "is_macro_cell" in flags:
        return Cell(name, "macro", inputs, outputs, frozenset(clocks), buses=buses)
    if "clock_gating_integrated_cell" in cell.attributes:
        clock_pins = frozenset(pin for pin in clocks if pin in inputs)
        if len(clock_pins) != 1 or gated_output is None:
            raise BreakdownError(f"{path}: clock gate {name} has no single clock pin and gated output")
        return Cell(name, "clock gate", inputs, outputs, clock_pins, gated_output)
    registers = cell.children("ff", "ff_bank")
    latches = cell.children("latch", "latch_bank")
    if registers or latches:
        expressions = [group.attributes.get("clocked_on", "") for group in registers]
        expressions += [group.attributes.get("enable", "") for group in latches]
        clock_pins = frozenset(pin for expression in expressions for pin in pin_names(expression, inputs))
        if not clock_pins:
            raise BreakdownError(f"{path}: sequential cell {name} names no clock or enable pin")
        return Cell(name, "register" if registers else "latch", inputs, outputs, clock_pins)
    if flags & {"is_filler_cell", "is_decap_cell", "is_tap_cell"} or not outputs:
        return Cell(name, "physical", inputs, outputs, frozenset())
    if any(pin not in functions for pin in outputs):
        raise BreakdownError(f"{path}: cell {name} has an output without a function, so it has no class")
    bare = {pin: re.sub(r"[\s()]", "", functions[pin]) for pin in outputs}
    if not inputs and all(value in ("0", "1") for value in bare.values()):
        return Cell(name, "tie", inputs, outputs, frozenset())
    if len(inputs) == 1 and len(outputs) == 1:
        (pin,) = inputs
        (value,) = bare.values()
        if value == pin:
            return Cell(name, "buffer", inputs, outputs, frozenset())
        if value in (f"!{pin}", f"{pin}'"):
            return Cell(name, "inverter", inputs, outputs, frozenset())
    return Cell(name, "logic", inputs, outputs, frozenset())


def read_liberty(paths=LIBERTIES):
    """Class, pins and clock pins of every cell in the Liberty files, by name."""
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            raise BreakdownError(f"Liberty file {path} not found")
        for library in parse_liberty(path).children("library"):
            types = {}
            for group in library.children("type"):
                try:
                    types[group.args[0]] = (int(group.attributes["bit_from"]), int(group.attributes["bit_to"]))
                except (KeyError, ValueError):
                    raise BreakdownError(f"{path}: type {group.args[0]} has no bit_from and bit_to")
            for group in library.children("cell"):
                cell = classify(group, types, path)
                if cell.name in cells:
                    raise BreakdownError(f"{path}: cell {cell.name} is defined twice")
                cells[cell.name] = cell
    if not cells:
        raise BreakdownError(f"no cell in {', '.join(map(str, paths))}")
    return cells


# netlist

@dataclass
class Netlist:
    module: str
    ports: dict
    instances: dict
    drivers: dict
    loads: dict
    port_loads: dict
    aliases: dict


Instance = namedtuple("Instance", "name master cell pins")

STATEMENT = re.compile(r"(?:\\\S*\s|[^;\\])*;")
NOTE = re.compile(r"^[ \t]*(?:\(\*.*?\*\)|/\*.*?\*/)", re.S | re.M)
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
MODULE = re.compile(rf"module\s+({IDENTIFIER})\s*\((.*)\)\Z", re.S)
DECLARATION = re.compile(r"(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)\Z", re.S)
ASSIGN = re.compile(r"assign\s+(.*?)\s*=\s*(.*)\Z", re.S)
PLACEMENT = re.compile(rf"([A-Za-z_][\w$]*)\s+({IDENTIFIER})\s*\((.*)\)\Z", re.S)
CONNECTION = re.compile(r"\s*\.\s*(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)\s*(?:,|\Z)", re.S)
ITEM = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?"
                  r"|\d*\s*'\s*[bBhHdDoO]\s*[0-9a-fA-FxXzZ_]+)\s*(?:,|\Z)")


def expand(expression, ranges, where):
    """Net names of a connection or assign side, most significant first. where() names the place for errors."""
    text = expression.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise BreakdownError(f"{where()}: cannot parse '{text[:80]}'")
        text = text[1:-1]
    names = []
    position = 0
    while position < len(text):
        match = ITEM.match(text, position)
        if not match or match.end() == position:
            raise BreakdownError(f"{where()}: cannot parse '{text[position:position + 80]}'")
        position = match.end()
        item = match[1]
        if item.startswith("\\"):
            names.append(item[1:])
        elif "'" in item:
            width, _, value = re.sub(r"\s", "", item).partition("'")
            base, digits = value[0].lower(), value[1:].replace("_", "")
            number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
            count = int(width) if width else len(digits) * {"b": 1, "o": 3, "d": 4, "h": 4}[base]
            names += [f"1'b{number >> index & 1}" for index in reversed(range(count))]
        else:
            item = re.sub(r"\s", "", item)
            select = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", item)
            if select:
                names += bits(int(select[2]), int(select[3]), select[1])
            elif item in ranges:
                names += bits(*ranges[item], item)
            else:
                names.append(item)
    return names


def read_netlist(path, cells):
    """Instances, port directions and pin connections of a flat Verilog netlist of one module."""
    path = Path(path)
    if not path.is_file():
        raise BreakdownError(f"netlist {path} not found")
    # a synthesis netlist carries comments and attributes; their line breaks are kept for the error lines
    text = NOTE.sub(lambda match: "\n" * match[0].count("\n"), path.read_text())

    def where(offset):
        return f"{path}:{text.count(chr(10), 0, offset) + 1}"

    module = None
    ports = {}
    ranges = {}
    instances = {}
    assigns = []
    position = 0
    for match in STATEMENT.finditer(text):
        if text[position:match.start()].strip():
            raise BreakdownError(f"{where(position)}: cannot parse '{text[position:match.start()].strip()[:80]}'")
        position = match.end()
        statement = match[0][:-1].strip()
        start = match.start() + len(match[0]) - len(match[0].lstrip())
        if module is None:
            found = MODULE.match(statement)
            if not found:
                raise BreakdownError(f"{where(start)}: cannot parse '{statement[:80]}', where a module was expected")
            module = found[1].lstrip("\\")
            continue
        declaration = DECLARATION.match(statement)
        if declaration and re.fullmatch(rf"{IDENTIFIER}(?:\s*,\s*{IDENTIFIER})*", declaration[4].strip()):
            for name in re.findall(r"\\\S+|[^\s,]+", declaration[4]):
                name = name.lstrip("\\")
                if declaration[2] is not None:
                    ranges[name] = (int(declaration[2]), int(declaration[3]))
                if declaration[1] != "wire":
                    for bit in bits(*ranges[name], name) if declaration[2] is not None else [name]:
                        ports[bit] = declaration[1]
            continue
        assign = ASSIGN.match(statement)
        if assign:
            assigns.append((assign[1], assign[2], start))
            continue
        placement = PLACEMENT.match(statement)
        if not placement:
            raise BreakdownError(f"{where(start)}: cannot parse '{statement[:80]}'")
        master, name, body = placement[1], placement[2].lstrip("\\"), placement[3]
        cell = cells.get(master)
        if cell is None:
            raise BreakdownError(f"{where(start)}: instance {name} is of the unknown master {master}")
        if name in instances:
            raise BreakdownError(f"{where(start)}: instance {name} is placed twice")
        pins = {}
        offset = 0
        while offset < len(body) and body[offset:].strip():
            connection = CONNECTION.match(body, offset)
            if not connection:
                raise BreakdownError(f"{where(start)}: cannot parse the connection '{body[offset:].strip()[:80]}' "
                                     f"of {name}")
            offset = connection.end()
            pin, expression = connection[1], connection[2]
            if not expression:
                continue
            nets = expand(expression, ranges, lambda: where(start))
            members = cell.buses.get(pin, [pin])
            if len(nets) != len(members):
                raise BreakdownError(f"{where(start)}: {name}/{pin} has {len(nets)} nets for {len(members)} bits")
            for member, net in zip(members, nets):
                if member not in cell.inputs and member not in cell.outputs:
                    raise BreakdownError(f"{where(start)}: {master} has no pin {member} (on {name})")
                pins[member] = net
        instances[name] = Instance(name, master, cell, pins)
    if text[position:].strip() != "endmodule":
        raise BreakdownError(f"{where(position)}: cannot parse '{text[position:].strip()[:80]}'")
    if module is None:
        raise BreakdownError(f"{path} holds no module")

    # one name for each group of nets joined by assigns
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right, place in assigns:
        targets, sources = expand(left, ranges, lambda: where(place)), expand(right, ranges, lambda: where(place))
        if len(targets) != len(sources):
            raise BreakdownError(f"{where(place)}: assign of {len(sources)} bits to {len(targets)}")
        for target, source in zip(targets, sources):
            first, second = root(source), root(target)
            if first != second:
                # a port name wins, so that ports keep their own net
                if second in ports and first not in ports:
                    first, second = second, first
                parent[second] = first
    aliases = defaultdict(list)
    for net in parent:
        aliases[root(net)].append(net)

    drivers = {}
    loads = defaultdict(list)
    port_loads = defaultdict(list)
    for port, direction in ports.items():
        net = root(port)
        if direction in ("input", "inout"):
            drivers[net] = (None, port)
        if direction in ("output", "inout"):
            port_loads[net].append(port)
    for instance in instances.values():
        for pin, net in list(instance.pins.items()):
            net = instance.pins[pin] = root(net)
            if pin in instance.cell.outputs:
                if net in drivers:
                    other = drivers[net]
                    raise BreakdownError(f"net {net} has two drivers, {instance.name}/{pin} and "
                                         f"{other[0] or 'port'}/{other[1]}")
                drivers[net] = (instance.name, pin)
            else:
                loads[net].append((instance.name, pin))
    return Netlist(module, ports, instances, drivers, dict(loads), dict(port_loads), dict(aliases))


def read_taken_spares(path):
    """Spare instances that a change list joins to a net; none without a change list."""
    taken = set()
    if path is None:
        return taken
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if (words[0], len(words)) not in (("net", 2), ("connect", 3), ("move", 3)):
            raise BreakdownError(f"{path}:{number}: cannot parse '{line.strip()}'")
        if words[0] == "connect":
            instance = words[1].rpartition("/")[0].replace("\\", "")
            if not instance.startswith("spare_"):
                raise BreakdownError(f"{path}:{number}: {instance} is no spare cell")
            taken.add(instance)
    return taken


# clock network

@dataclass
class ClockNetwork:
    clock: dict = field(default_factory=dict)
    level: dict = field(default_factory=dict)
    gate_above: dict = field(default_factory=dict)
    gates: dict = field(default_factory=dict)
    sinks: list = field(default_factory=list)
    spare_gates: dict = field(default_factory=lambda: defaultdict(list))
    spare_loads: list = field(default_factory=list)
    data_loads: list = field(default_factory=list)
    dead_ends: list = field(default_factory=list)
    inputs: dict = field(default_factory=dict)
    outputs: dict = field(default_factory=dict)
    below: dict = field(default_factory=lambda: defaultdict(list))

    def gated_nets(self):
        return [net for net, gate in self.gate_above.items() if gate is not None]


Sink = namedtuple("Sink", "instance pin net clock gate kind")


def unit_gate_names(setup=SETUP):
    """Instance names of the unit gates, from the flow's setup."""
    match = re.search(r"^set unit_gates \{([^}]*)\}", Path(setup).read_text(), re.MULTILINE)
    if not match or not match.group(1).split():
        raise BreakdownError(f"no unit_gates in {setup}")
    return {f"{name}.u_cell" for name in match.group(1).split()}


def trace_clocks(netlist, spares):
    """Cells from each clock port through buffers, inverters and clock gates to register, latch and macro clock
    pins, and the level of each cell.

    A cell below a gate copy is a leaf buffer below gates. Above the gate copies, a cell whose cone holds only
    ungated register clock pins is an ungated leaf buffer, one whose cone holds only macro clock pins is part of
    an SRAM clock chain, and any other (a gate copy in its cone, or both kinds of pin) is root or trunk. A gate
    copy, or a cell below one, whose cone holds only macro clock pins is also counted in the SRAM clock chains.
    A unit gate, at the top of a unit's subtree, is a level of its own; below it, a cell with gate copies in its
    cone is a unit trunk and one with only register clock pins a unit leaf buffer. An SRAM clock gate and the
    cells below it are part of the SRAM clock chains. A dummy load (a clock buffer or inverter with its output
    open) takes the level of the cell that drives its net, or leaf below gates on a gate copy's output. Spare
    clock gates that the change list did not take are left out, since they belong to the spare cells."""
    unit_gates = unit_gate_names()
    network = ClockNetwork()
    inputs = network.inputs
    outputs = network.outputs
    order = []
    for clock in CLOCKS:
        if netlist.ports.get(clock) != "input":
            raise BreakdownError(f"the netlist has no input port {clock}")
        stack = [(clock, None)]
        while stack:
            net, gate = stack.pop()
            if net in network.gate_above:
                raise BreakdownError(f"clock net {net} is reached twice")
            network.gate_above[net] = gate
            order.append(net)
            for name, pin in netlist.loads.get(net, []):
                instance = netlist.instances[name]
                cell = instance.cell
                if name in spares:
                    if cell.kind == "clock gate" and pin in cell.clock_pins:
                        network.spare_gates[clock].append(name)
                    elif pin in cell.clock_pins:
                        network.spare_loads.append(name)
                    elif cell.kind != "physical":
                        network.data_loads.append((name, pin, net))
                    continue
                if cell.kind in ("register", "latch", "macro") and pin in cell.clock_pins:
                    kind = "sram" if cell.kind == "macro" else "register"
                    network.sinks.append(Sink(name, pin, net, clock, gate, kind))
                    continue
                if cell.kind == "clock gate" and pin in cell.clock_pins:
                    below = instance.pins.get(cell.gated_output)
                    network.gates[name] = gate
                elif cell.kind in ("buffer", "inverter"):
                    (output,) = cell.outputs
                    below = instance.pins.get(output)
                elif cell.kind == "physical":
                    continue
                else:
                    network.data_loads.append((name, pin, net))
                    continue
                if name in network.clock:
                    raise BreakdownError(f"clock cell {name} is reached twice")
                network.clock[name] = clock
                inputs[name] = net
                outputs[name] = below
                if below is None:
                    network.dead_ends.append(name)
                else:
                    stack.append((below, name if cell.kind == "clock gate" else gate))

    # kinds of clock pin in the cone of each net, leaves first
    cone = defaultdict(set)
    for sink in network.sinks:
        cone[sink.net].add("sram" if sink.kind == "sram" else "gated" if sink.gate else "register")
    driver_of = {net: name for name, net in outputs.items() if net is not None}
    for net in reversed(order):
        name = driver_of.get(net)
        if name is not None:
            kinds = cone[net]
            if name in network.gates and kinds != {"sram"}:
                kinds = kinds | {"gate"}
            cone[inputs[name]] |= kinds

    for name, net in outputs.items():
        if net is None:
            continue
        kinds = cone[net]
        above = network.gate_above[inputs[name]]
        if kinds == {"sram"} or MACRO_GATE.search(name):
            level = "SRAM clock chains"
        elif name in unit_gates:
            level = "unit gates"
        elif name in network.gates:
            level = "gate copies"
        elif above in unit_gates:
            level = "unit trunks" if "gate" in kinds else "unit leaf buffers"
        elif above is not None:
            level = "leaf buffers below gates"
        elif kinds == {"register"}:
            level = "ungated leaf buffers"
        else:
            level = "root buffers and trunk"
        network.level[name] = level
    for name in network.dead_ends:
        driver = netlist.drivers[inputs[name]][0]
        level = network.level[driver] if driver else "root buffers and trunk"
        network.level[name] = "leaf buffers below gates" if level == "gate copies" else level
    for sink in network.sinks:
        if sink.gate:
            network.below[sink.gate].append(sink)
    return network


# attribution

@dataclass
class Attribution:
    row: dict
    tie_row: dict
    split: set
    unassigned: dict
    units: list


def unit_of(name):
    head, dot, _ = name.partition(".")
    return head if dot else None


def attribute(netlist, spares, network):
    """Row of every instance.

    Registers, latches and clock gate copies belong to the unit that begins their name (the part before the
    first dot), and a macro to the unit of its wrapper. Every other cell is traced forward through buffers,
    logic and registers without a unit name (taken spare flops) to the first input pins of named registers,
    latches, clock gates and macros, of unused spare cells and of output ports. It goes to the unit that holds
    the most of these pins, where an unused spare's pin (a reset or scan enable load) counts for "spare cells"
    and an output port for "ports". A cell whose pins lie in more than one row is counted as split, and on
    equal counts a unit wins over the other rows, then the first by name. A cell that reaches no such pin is
    "unassigned".

    Whatever they drive, cells on the clock network go to "clock tree" (gate copies too, although their
    enable logic is traced to their unit), unused spare cells to "spare cells", and fill, decap, antenna and
    tap cells to "physical". Tie cells go to "tie cells", and each is also noted under the row of the cells
    that it feeds, by the same majority."""
    instances = netlist.instances
    row = {}
    anchor = {}
    for name, instance in instances.items():
        kind = instance.cell.kind
        if name in spares:
            row[name] = "spare cells"
            continue
        if kind == "physical":
            row[name] = "physical"
        elif name in network.clock:
            row[name] = "clock tree"
        elif kind == "tie":
            row[name] = "tie cells"
        if kind in ("register", "latch", "clock gate", "macro"):
            unit = unit_of(name)
            if unit:
                anchor[name] = unit
                row.setdefault(name, unit)
            elif kind == "macro":
                raise BreakdownError(f"macro {name} names no wrapper")
            elif name in network.clock:
                anchor[name] = "clock tree"
    units = sorted(set(anchor.values()) - {"clock tree"})
    clash = set(units) & set(ROWS)
    if clash:
        raise BreakdownError(f"unit name {sorted(clash)[0]} is also the name of a row")

    def outputs(name):
        instance = instances[name]
        return [net for pin, net in instance.pins.items() if pin in instance.cell.outputs]

    def reach(start):
        found = {}
        seen = {start}
        nets = outputs(start)
        while nets:
            net = nets.pop()
            for port in netlist.port_loads.get(net, ()):
                found[(None, port)] = "ports"
            for load, pin in netlist.loads.get(net, ()):
                if load in anchor:
                    found[(load, pin)] = anchor[load]
                elif load in spares:
                    found[(load, pin)] = "spare cells"
                elif load not in seen and instances[load].cell.kind != "physical":
                    seen.add(load)
                    nets.extend(outputs(load))
        return found

    def majority(counts):
        return min(counts, key=lambda unit: (-counts[unit], unit in ROWS, unit))

    split = set()
    unassigned = {}
    for name in instances:
        if name in row:
            continue
        counts = Counter(reach(name).values())
        if not counts:
            unassigned[name] = "drives nothing" if not any(
                netlist.loads.get(net) or netlist.port_loads.get(net) for net in outputs(name)) \
                else "reaches only physical cells"
            row[name] = "unassigned"
            continue
        if len(counts) > 1:
            split.add(name)
        row[name] = majority(counts)

    tie_row = {}
    for name, instance in instances.items():
        if instance.cell.kind != "tie" or name in spares:
            continue
        counts = Counter()
        for net in outputs(name):
            counts.update(row[load] for load, _ in netlist.loads.get(net, ()))
            counts.update("ports" for _ in netlist.port_loads.get(net, ()))
        tie_row[name] = majority(counts) if counts else "unassigned"
    return Attribution(row, tie_row, split, unassigned, units)


@dataclass
class Design:
    netlist: Netlist
    taken: set
    spares: set
    network: ClockNetwork
    attribution: Attribution


def load_design(netlist_path, changes_path, liberties=LIBERTIES):
    """The parsed netlist with its clock network and the row of every instance, for any number of windows."""
    cells = read_liberty(liberties)
    netlist = read_netlist(netlist_path, cells)
    taken = read_taken_spares(changes_path)
    missing = sorted(taken - netlist.instances.keys())
    if missing:
        raise BreakdownError(f"the change list takes {missing[0]}, which is not in the netlist")
    spares = {name for name in netlist.instances if name.startswith("spare_")} - taken
    network = trace_clocks(netlist, spares)
    return Design(netlist, taken, spares, network, attribute(netlist, spares, network))


# power and activity of one window

Power = namedtuple("Power", "cell internal switching leakage total")
Activity = namedtuple("Activity", "window duration_ns toggles high_ns")


def read_power(path, design=None):
    """Instance power in watts by instance name, checked against the netlist if a design is given."""
    power = {}
    with open(path, newline="") as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, [])
        wanted = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != wanted:
            raise BreakdownError(f"{path}: header {header}, where {wanted} was expected")
        for number, fields in enumerate(reader, 2):
            try:
                if len(fields) != len(wanted):
                    raise ValueError
                name, cell, *values = fields
                if name in power:
                    raise BreakdownError(f"{path}:{number}: instance {name} is given twice")
                power[name] = Power(cell, *map(float, values))
            except ValueError:
                raise BreakdownError(f"{path}:{number}: cannot parse '{' '.join(fields)}'")
    if design is not None:
        instances = design.netlist.instances
        extra = sorted(power.keys() - instances.keys())
        absent = sorted(instances.keys() - power.keys())
        if extra or absent:
            raise BreakdownError(f"{path} names {len(extra)} instances that the netlist lacks "
                                 f"({', '.join(extra[:3])}) and lacks {len(absent)} ({', '.join(absent[:3])})")
        wrong = [name for name, value in power.items() if value.cell != instances[name].master]
        if wrong:
            raise BreakdownError(f"{path} gives {power[wrong[0]].cell} for {wrong[0]}, a "
                                 f"{instances[wrong[0]].master} in the netlist, and {len(wrong) - 1} more")
    return power


def read_activity(path):
    """Toggle count and time at 1 of every net in one window."""
    toggles = {}
    high = {}
    window = duration = table = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if number == 1 and fields[0] == "window" and len(fields) == 2:
                    window = fields[1]
                elif number == 2 and fields[0] == "duration_ns" and len(fields) == 2:
                    duration = float(fields[1])
                    if duration <= 0:
                        raise ValueError
                elif table is None and fields[0] == "interval_ns" and len(fields) == 3:
                    continue
                elif table is None and number > 2 and fields == ["net", "toggles", "high_ns"]:
                    table = number
                elif table is not None and len(fields) == 3:
                    if fields[0] in toggles:
                        raise BreakdownError(f"{path}:{number}: net {fields[0]} is given twice")
                    toggles[fields[0]] = int(fields[1])
                    high[fields[0]] = float(fields[2])
                    if toggles[fields[0]] < 0 or not 0 <= high[fields[0]] <= duration * (1 + 1e-6):
                        raise ValueError
                else:
                    raise ValueError
            except ValueError:
                raise BreakdownError(f"{path}:{number}: cannot parse '{line.strip()}'")
    if window is None or duration is None:
        raise BreakdownError(f"{path} does not begin with the window and duration_ns lines")
    return Activity(window, duration, toggles, high)


def net_toggles(design, activity, net):
    """Toggles of a net under any of its names; None if the window does not give it."""
    for name in [net] + design.netlist.aliases.get(net, []):
        if name in activity.toggles:
            return activity.toggles[name]
    return None


def required_toggles(design, activity, nets):
    counts = {net: net_toggles(design, activity, net) for net in nets}
    missing = sorted(net for net, count in counts.items() if count is None)
    if missing:
        raise BreakdownError(f"window {activity.window} gives no activity for {len(missing)} clock nets, "
                             f"for example {', '.join(missing[:3])}")
    return counts


# tables

def milliwatts(watts):
    return watts * 1e3


def row_order(design):
    return design.attribution.units + list(ROWS)


def unit_tables(design, power):
    """Power (mW) and cell count by unit and by row, each split by cell class. The rows add up to the
    instance table's total, which is checked. A unit's "ties feeding it" is a note outside its total."""
    attribution = design.attribution
    watts = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(Counter)
    noted = defaultdict(float)
    noted_count = Counter()
    for name, instance in design.netlist.instances.items():
        row = attribution.row[name]
        column = COLUMN_OF_KIND[instance.cell.kind]
        watts[row][column] += power[name].total
        watts[row]["total"] += power[name].total
        counts[row][column] += 1
        if name in attribution.tie_row:
            noted[attribution.tie_row[name]] += power[name].total
            noted_count[attribution.tie_row[name]] += 1

    table_total = sum(value.total for value in power.values())
    rows_total = sum(watts[row]["total"] for row in row_order(design))
    if abs(rows_total - table_total) > SUM_TOLERANCE * abs(table_total):
        raise BreakdownError(f"the rows add up to {rows_total!r} W, the instance table to {table_total!r} W")

    header = ["row", *COLUMNS, "total", "ties feeding it"]
    power_rows = []
    count_rows = []
    for row in row_order(design):
        power_rows.append([row, *(milliwatts(watts[row][column]) for column in COLUMNS),
                           milliwatts(watts[row]["total"]), milliwatts(noted[row])])
        count_rows.append([row, *(counts[row][column] for column in COLUMNS),
                           sum(counts[row].values()), noted_count[row]])
    power_rows.append(["sum", *(milliwatts(sum(watts[row][column] for row in row_order(design)))
                                for column in COLUMNS), milliwatts(rows_total), milliwatts(sum(noted.values()))])
    count_rows.append(["sum", *(sum(counts[row][column] for row in row_order(design)) for column in COLUMNS),
                       len(design.netlist.instances), sum(noted_count.values())])
    return (Table("Power by unit (mW)", header, power_rows),
            Table("Cells by unit", header, count_rows))


def attribution_figures(design, power):
    attribution = design.attribution
    taken_watts = sum(power[name].total for name in design.taken)
    split_watts = sum(power[name].total for name in attribution.split)
    unassigned = sorted(attribution.unassigned)
    reasons = Counter(attribution.unassigned.values())
    rows = [["cells given to the largest of several units", len(attribution.split), milliwatts(split_watts)],
            ["taken spares, in their rows", len(design.taken), milliwatts(taken_watts)],
            ["unassigned cells", len(unassigned),
             milliwatts(sum(power[name].total for name in unassigned))]]
    rows += [[f"unassigned, {reason}", count, ""] for reason, count in sorted(reasons.items())]
    if unassigned:
        more = f" and {len(unassigned) - LISTED} more" if len(unassigned) > LISTED else ""
        rows.append(["unassigned names", ", ".join(unassigned[:LISTED]) + more, ""])
    network = design.network
    rows.append(["spare registers clocked by a taken spare gate", len(network.spare_loads),
                 milliwatts(sum(power[name].total for name in network.spare_loads))])
    rows.append(["data pins on clock nets", len(network.data_loads),
                 ", ".join(f"{name}/{pin}" for name, pin, _ in network.data_loads[:LISTED])])
    return Table("Attribution figures", ["figure", "cells", "power (mW)"], rows)


def clock_tables(design, power):
    """Power (mW) and cells of each clock network by level, one table per clock. Unused spare gates on the
    leaves are shown below the total and are not part of it."""
    network = design.network
    tables = []
    for clock in CLOCKS:
        watts = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
        counts = Counter()
        dummies = Counter()
        for name, owner in network.clock.items():
            if owner != clock:
                continue
            level = network.level[name]
            value = power[name]
            for index, part in enumerate((value.internal, value.switching, value.leakage, value.total)):
                watts[level][index] += part
            counts[level] += 1
            dummies[level] += name in network.dead_ends
        rows = [[level, counts[level], dummies[level], *map(milliwatts, watts[level])] for level in LEVELS]
        rows.append(["total", sum(counts.values()), sum(dummies.values()),
                     *(milliwatts(sum(watts[level][index] for level in LEVELS)) for index in range(4))])
        spare = network.spare_gates.get(clock, [])
        rows.append(["unused spare gates on its leaves", len(spare), 0,
                     *(milliwatts(sum(getattr(power[name], part) for name in spare))
                       for part in ("internal", "switching", "leakage", "total"))])
        tables.append(Table(f"Clock network of {clock} by level (mW)",
                            ["level", "cells", "of which dummy loads", "internal", "switching", "leakage", "total"],
                            rows))
    return tables


def gate_unit(design, gate):
    """The unit in a gate copy's name, else the row of most of the clock pins below it (taken spare gates)."""
    named = unit_of(gate)
    if named:
        return named
    counts = Counter(design.attribution.row[sink.instance] for sink in design.network.below[gate])
    return min(counts, key=lambda unit: (-counts[unit], unit)) if counts else "unassigned"


def gate_loads(design):
    """Each gate copy with its clock, unit and the register and SRAM clock pins below it."""
    rows = []
    for gate in sorted(design.network.gates):
        sinks = design.network.below[gate]
        rows.append([gate, design.network.clock[gate], gate_unit(design, gate),
                     sum(sink.kind == "register" for sink in sinks), sum(sink.kind == "sram" for sink in sinks)])
    return Table("Clock pins below each gate copy", ["gate copy", "clock", "unit", "registers", "SRAM clock pins"],
                 rows)


def clock_load_table(design):
    """Gate copies, and the register and SRAM clock pins below gate copies and on ungated leaves, by unit."""
    counts = defaultdict(Counter)
    for gate, clock, unit, registers, srams in gate_loads(design).rows:
        counts[unit]["gate copies"] += 1
        counts[unit]["registers below gates"] += registers
        counts[unit]["SRAM clock pins below gates"] += srams
    for sink in design.network.sinks:
        if sink.gate is None:
            label = "registers" if sink.kind == "register" else "SRAM clock pins"
            counts[design.attribution.row[sink.instance]][f"{label} on ungated nets"] += 1
    columns = ["gate copies", "registers below gates", "SRAM clock pins below gates", "registers on ungated nets",
               "SRAM clock pins on ungated nets"]
    rows = [[unit, *(counts[unit][column] for column in columns)] for unit in row_order(design) if counts[unit]]
    rows.append(["sum", *(sum(counts[unit][column] for unit in counts) for column in columns)])
    return Table("Clock pins by unit", ["unit", *columns], rows)


def running_clock_table(design, activity):
    """Registers, SRAM clock pins and gate copies by unit, and how many of them had a toggling clock."""
    netlist = design.netlist
    network = design.network
    counts = defaultdict(Counter)
    nets = {}
    # a macro's test clock is tied, so only the clock pins on the network count
    for name, instance in netlist.instances.items():
        kind = instance.cell.kind
        for pin in instance.cell.clock_pins if kind in ("register", "latch", "macro") else ():
            if pin in instance.pins and (kind != "macro" or instance.pins[pin] in network.gate_above):
                nets[(name, pin)] = instance.pins[pin]
    for gate in network.gates:
        cell = netlist.instances[gate].cell
        nets[(gate, cell.gated_output)] = netlist.instances[gate].pins[cell.gated_output]
    toggles = required_toggles(design, activity, set(nets.values()))
    for (name, pin), net in nets.items():
        kind = netlist.instances[name].cell.kind
        if kind == "clock gate":
            unit, label = gate_unit(design, name), "gate copies"
        else:
            unit, label = design.attribution.row[name], "SRAM clock pins" if kind == "macro" else "registers"
        counts[unit][label] += 1
        counts[unit][f"{label} running"] += toggles[net] > 0
    columns = ["registers", "registers running", "SRAM clock pins", "SRAM clock pins running", "gate copies",
               "gate copies running"]
    rows = [[unit, *(counts[unit][column] for column in columns)] for unit in row_order(design) if counts[unit]]
    rows.append(["sum", *(sum(counts[unit][column] for unit in counts) for column in columns)])
    return Table(f"Clocks that ran in window {activity.window}", ["unit", *columns], rows)


def toggled_gates(design, activity):
    """Gate copies whose gated output toggled in the window, with their toggles, by unit."""
    netlist = design.netlist
    found = defaultdict(list)
    outputs = {gate: netlist.instances[gate].pins[netlist.instances[gate].cell.gated_output]
               for gate in design.network.gates}
    toggles = required_toggles(design, activity, set(outputs.values()))
    for gate, net in sorted(outputs.items()):
        if toggles[net]:
            found[gate_unit(design, gate)].append((gate, toggles[net]))
    return dict(found)


def toggled_gate_table(design, activity):
    rows = []
    for unit, gates in sorted(toggled_gates(design, activity).items()):
        names = ", ".join(gate for gate, _ in gates[:LISTED])
        rows.append([unit, len(gates), names + (f" and {len(gates) - LISTED} more" if len(gates) > LISTED else "")])
    return Table(f"Gate copies whose output toggled in window {activity.window}", ["unit", "gate copies", "names"],
                 rows)


def ungated_leaf_nets(design, activity):
    """Clock nets that drive register clock pins with no gate copy above them, with their toggles."""
    registers = Counter((sink.net, sink.clock) for sink in design.network.sinks
                        if sink.gate is None and sink.kind == "register")
    toggles = required_toggles(design, activity, {net for net, _ in registers})
    rows = [[net, clock, count, toggles[net]] for (net, clock), count in sorted(registers.items())]
    return Table(f"Ungated leaf nets in window {activity.window}", ["net", "clock", "registers", "toggles"], rows)


def idle_check(design, activity, power):
    """Drivers of gated leaf nets that recorded no toggle but still draw switching power, with their total in
    watts. A gated leaf net is a gate copy's output net or any net below it through leaf buffers, and the
    switching power of a net is carried by the instance that drives it."""
    nets = design.network.gated_nets()
    toggles = required_toggles(design, activity, nets)
    offenders = []
    for net in sorted(nets):
        driver = design.netlist.drivers[net][0]
        if toggles[net] == 0 and power[driver].switching > IDLE_SWITCHING_W:
            offenders.append((driver, net, power[driver].switching))
    return offenders, sum(watts for _, _, watts in offenders)


# registers whose clock runs in idle, against the committed list

IdleLine = namedtuple("IdleLine", "number pattern reason expression below")
IdleClocks = namedtuple("IdleClocks", "window running listed unlisted unused")
IDLE_PATTERN = re.compile(r"[\w.\[\]$*?]+")


def read_idle_list(path):
    """Lines of an idle list in file order: a pattern over register and SRAM instance names, then its reason.
    In a pattern * stands for any run of characters and ? for one; brackets and dots are plain characters. A
    pattern written below:GATE matches the registers whose nearest clock gate above matches GATE, for registers
    that synthesis names after a net of another unit."""
    lines = []
    patterns = {}
    for number, text in enumerate(Path(path).read_text().splitlines(), 1):
        words = text.split(None, 1)
        if not words or words[0].startswith("#"):
            continue
        pattern = words[0]
        below = pattern.startswith("below:")
        name_pattern = pattern.removeprefix("below:")
        if not IDLE_PATTERN.fullmatch(name_pattern):
            raise BreakdownError(f"{path}:{number}: '{pattern}' is not a pattern over plain instance names")
        if len(words) < 2:
            raise BreakdownError(f"{path}:{number}: {pattern} has no reason")
        if pattern in patterns:
            raise BreakdownError(f"{path}:{number}: {pattern} is already on line {patterns[pattern]}")
        patterns[pattern] = number
        expression = re.compile("".join(".*" if part == "*" else "." if part == "?" else re.escape(part)
                                        for part in re.split(r"([*?])", name_pattern)))
        lines.append(IdleLine(number, pattern, words[1].strip(), expression, below))
    return lines


def idle_clocks(design, activity, lines):
    """Register, latch and SRAM instances whose clock pin toggled in the window, each under the first list line
    that matches its name. The running instances that no line matches are returned with the gate copy above
    them (None on an ungated net), and the lines that match none with their own numbers."""
    network = design.network
    toggles = required_toggles(design, activity, {sink.net for sink in network.sinks})
    running = {}
    for sink in network.sinks:
        if toggles[sink.net]:
            running.setdefault(sink.instance, sink.gate)
    listed = {line.number: [] for line in lines}
    unlisted = []
    for name in sorted(running):
        line = next((line for line in lines
                     if line.expression.fullmatch((running[name] or "") if line.below else name)), None)
        if line is None:
            unlisted.append((name, running[name]))
        else:
            listed[line.number].append(name)
    unused = [line for line in lines if not listed[line.number]]
    return IdleClocks(activity.window, sorted(running), listed, unlisted, unused)


def idle_clock_table(result, lines):
    rows = [[line.number, line.pattern, len(result.listed[line.number]), line.reason] for line in lines]
    for name, gate in result.unlisted[:LISTED]:
        rows.append(["none", name, 1, f"not listed, below {gate}" if gate else "not listed, on an ungated net"])
    if len(result.unlisted) > LISTED:
        rows.append(["none", f"and {len(result.unlisted) - LISTED} more", len(result.unlisted) - LISTED, "not listed"])
    rows.append(["sum", "", len(result.running), ""])
    return Table(f"Registers and SRAMs whose clock ran in window {result.window}, by line of the idle list",
                 ["line", "pattern", "running", "reason"], rows)


# output

def cell_text(value):
    if isinstance(value, float):
        return f"{value:.3f}"
    return str(value)


def rst_table(table):
    lines = [f".. list-table:: {table.title}", "   :header-rows: 1", ""]
    for row in [table.header] + table.rows:
        lines.append(f"   * - {cell_text(row[0])}")
        lines += [f"     - {cell_text(value)}" for value in row[1:]]
    return "\n".join(lines) + "\n"


def write_rst(tables, path=None):
    """The tables as reStructuredText list-tables, powers in mW to 3 decimals; written to path if given."""
    text = "\n".join(rst_table(table) for table in tables)
    if path is not None:
        Path(path).write_text(text)
    return text


def breakdown(design, power, activity=None):
    """Every table of one window. The activity tables need the window's net activity."""
    tables = [*unit_tables(design, power), attribution_figures(design, power), *clock_tables(design, power),
              clock_load_table(design)]
    if activity is not None:
        tables += [running_clock_table(design, activity), ungated_leaf_nets(design, activity)]
        tables += [toggled_gate_table(design, activity)]
        offenders, watts = idle_check(design, activity, power)
        # microwatts, since single drivers are far below a thousandth of a milliwatt
        rows = [[name, net, f"{switching * 1e6:.3f}"] for name, net, switching in offenders[:LISTED]]
        rows.append([f"total of {len(offenders)} drivers", "", f"{watts * 1e6:.3f}"])
        tables.append(Table(f"Silent gated leaf nets with switching power in window {activity.window}",
                            ["driver", "net", "switching (uW)"], rows))
    return tables


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--changes", type=Path, required=True, help="change list that took the spares")
    parser.add_argument("--instances", type=Path, required=True, help="instance power of the window")
    parser.add_argument("--activity", type=Path, help="net activity of the same window")
    parser.add_argument("--liberty", type=Path, action="append", help="Liberty files instead of the kit's typical")
    parser.add_argument("--out", type=Path, help="reStructuredText file for the tables")
    arguments = parser.parse_args()

    started = time.monotonic()
    try:
        design = load_design(arguments.netlist, arguments.changes, arguments.liberty or LIBERTIES)
        power = read_power(arguments.instances, design)
        activity = read_activity(arguments.activity) if arguments.activity else None
        text = write_rst(breakdown(design, power, activity), arguments.out)
    except (BreakdownError, OSError) as error:
        sys.exit(f"power_breakdown: {error}")
    if arguments.out is None:
        print(text)
    print(f"power_breakdown: units {', '.join(design.attribution.units)}; {time.monotonic() - started:.1f} s",
          file=sys.stderr)


if __name__ == "__main__":
    main()
