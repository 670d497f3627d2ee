"""Hold a placed layout and the flow's settings to the floorplan and scan targets of the block."""
import argparse
import json
import math
import pathlib
import re
import sys
import tkinter

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

# west, east and orientation of each macro row, north to south
MACRO_ROWS = [
    (("ring", "0"), ("ring", "1"), "R0"),
    (("ring", "2"), ("ring", "3"), "MX"),
    (("store", "even"), ("store", "odd"), "R0"),
    (("ring", "4"), ("ring", "5"), "MX"),
]

PIN_EDGES = [
    (r"rd_.*", "west"),
    (r"out_.*|s_axi_.*|scan_in.*|scan_out.*|scan_en|test_mode", "east"),
    (r"stim_in_.*|stim_strobe|stim_region.*|clk_core|clk_fabric|rst_core_n|rst_fabric_n", "north"),
    (r"stim_out_.*", "south"),
]

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
UTILIZATION_TOLERANCE = 0.015
CAPTURE_DISTANCE_UM = 30.0


def read_setup(path):
    interpreter = tkinter.Tcl()
    interpreter.eval(f"source {{{path}}}")
    return interpreter


def read_lef_masters(lef_dir):
    masters = {}
    for path in sorted(pathlib.Path(lef_dir).glob("*.lef")):
        text = path.read_text()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = dict(re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", body))
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "block": "CLASS BLOCK" in body,
                "pins": pins,
            }
    return masters


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|NETS|SPECIALNETS) \d+ ;\n(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = [entry.split() for entry in match.group(2).split(";") if entry.strip()]
    return found


class Layout:
    def __init__(self, path, masters):
        text = pathlib.Path(path).read_text()
        self.unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(value) / self.unit for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = die
        rows = re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY \d+ STEP (\S+)", text, re.M)
        self.rows = [[float(x) / self.unit, float(y) / self.unit, (float(x) + int(count) * float(step)) / self.unit,
                      float(y) / self.unit + 3.78] for x, y, count, step in rows]
        self.core = [
            min(float(x) for x, y, count, step in rows) / self.unit,
            min(float(y) for x, y, count, step in rows) / self.unit,
            max(float(x) + int(count) * float(step) for x, y, count, step in rows) / self.unit,
            max(float(y) for x, y, count, step in rows) / self.unit + 3.78,
        ]
        parts = sections(text)
        self.components = {}
        for tokens in parts.get("COMPONENTS", []):
            name, master = tokens[1], tokens[2]
            entry = {"master": master, "status": None}
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "FIRM", "COVER"):
                    entry["status"] = token
                    entry["x"] = float(tokens[index + 2]) / self.unit
                    entry["y"] = float(tokens[index + 3]) / self.unit
                    entry["orient"] = ORIENT[tokens[index + 5]]
            size = masters[master]
            swap = entry.get("orient", "R0") in ("R90", "R270", "MX90", "MY90")
            entry["width"], entry["height"] = (size["height"], size["width"]) if swap else (size["width"], size["height"])
            entry["block"] = size["block"]
            self.components[name] = entry
        self.pins = {}
        for tokens in parts.get("PINS", []):
            entry = {"net": tokens[tokens.index("NET") + 1]}
            if "DIRECTION" in tokens:
                entry["direction"] = tokens[tokens.index("DIRECTION") + 1]
            if "LAYER" in tokens:
                entry["layer"] = tokens[tokens.index("LAYER") + 1]
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "FIRM", "COVER"):
                    entry["x"] = float(tokens[index + 2]) / self.unit
                    entry["y"] = float(tokens[index + 3]) / self.unit
            self.pins[tokens[1]] = entry
        self.soft_blockages = []
        for tokens in parts.get("BLOCKAGES", []):
            if "PLACEMENT" in tokens and "SOFT" in tokens:
                numbers = [float(token) / self.unit for token in tokens if re.fullmatch(r"-?\d+", token)]
                self.soft_blockages.append(numbers[:4])
        self.nets = {}
        self.pin_nets = {}
        for tokens in parts.get("NETS", []):
            name = tokens[1]
            connections = []
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                connections.append((tokens[index + 1], tokens[index + 2]))
                index += 4
            self.nets[name] = connections
            for component, pin in connections:
                self.pin_nets[(component, pin)] = name
        self.supply_layers = set()
        for tokens in parts.get("SPECIALNETS", []):
            for index, token in enumerate(tokens[:-1]):
                if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                    self.supply_layers.add(tokens[index + 1])


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = []

    def expect(self, condition, label, detail=""):
        if condition:
            self.passes.append(label)
        else:
            self.failures.append(f"{label}: {detail}" if detail else label)
        return condition


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def box_of(component):
    return [component["x"], component["y"], component["x"] + component["width"], component["y"] + component["height"]]


def check_outline(layout, setup, checker):
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    aspect = float(setup.getvar("aspect"))
    checker.expect(abs(width / height - aspect) < 0.005 * aspect, "outline 3:2, wide along north and south",
                   f"die {width:.2f} x {height:.2f} um")


def utilization(layout):
    used = sum(entry["width"] * entry["height"] for entry in layout.components.values())
    core = (layout.core[2] - layout.core[0]) * (layout.core[3] - layout.core[1])
    return used / core


def check_utilization(floorplan, setup, checker):
    target = float(setup.getvar("utilization"))
    found = utilization(floorplan)
    checker.expect(abs(found - target) <= UTILIZATION_TOLERANCE, "utilization at the floorplan",
                   f"{100 * found:.1f}% against {100 * target:.0f}%")


def find_macros(layout, setup):
    found = {}
    for kind, master_var, pattern_var in (("ring", "ring_master", "ring_pattern"), ("store", "store_master", "store_pattern")):
        master = setup.getvar(master_var)
        pattern = re.compile(setup.getvar(pattern_var))
        for name, entry in layout.components.items():
            match = pattern.search(name)
            if entry["master"] == master and match:
                found[(kind, match.group(1))] = name
    return found


def check_macros(layout, setup, checker):
    macros = find_macros(layout, setup)
    blocks = [name for name, entry in layout.components.items() if entry["block"]]
    if not checker.expect(len(macros) == 8 and len(blocks) == 8, "eight macros found by master and bank",
                          f"{len(macros)} of {len(blocks)} blocks matched"):
        return macros
    core_x1, core_y1, core_x2, core_y2 = layout.core
    tops = []
    for west, east, orient in MACRO_ROWS:
        for key, side in ((west, "west"), (east, "east")):
            entry = layout.components[macros[key]]
            checker.expect(entry["orient"] == orient, f"orientation of {macros[key]}", f"{entry['orient']}, wanted {orient}")
            edge = entry["x"] if side == "west" else entry["x"] + entry["width"]
            wanted = core_x1 if side == "west" else core_x2
            checker.expect(abs(edge - wanted) < 0.01, f"{macros[key]} flush with the {side} core edge",
                           f"edge at {edge:.2f} um, core edge at {wanted:.2f} um")
        west_entry = layout.components[macros[west]]
        east_entry = layout.components[macros[east]]
        checker.expect(abs(west_entry["y"] - east_entry["y"]) < 0.01, f"{macros[west]} level with {macros[east]}")
        tops.append(west_entry["y"])
    checker.expect(tops == sorted(tops, reverse=True), "macro rows in the order of the plan, north to south")
    first = layout.components[macros[MACRO_ROWS[0][0]]]
    last = layout.components[macros[MACRO_ROWS[-1][0]]]
    checker.expect(core_y2 - (first["y"] + first["height"]) < 3.78, "north macros at the north core edge")
    checker.expect(abs(last["y"] - core_y1) < 0.01, "south macros at the south core edge")
    return macros


def bands(layout, macros):
    top = lambda key: layout.components[macros[key]]["y"] + layout.components[macros[key]]["height"]
    bottom = lambda key: layout.components[macros[key]]["y"]
    return {
        "band1": (top(("ring", "2")), bottom(("ring", "0"))),
        "band2": (top(("ring", "4")), bottom(("store", "even"))),
    }


def check_keepouts(layout, setup, macros, checker, legal):
    halo = float(setup.getvar("macro_halo"))
    pin_halo = float(setup.getvar("pin_edge_halo"))
    zones = []
    for name in macros.values():
        x1, y1, x2, y2 = box_of(layout.components[name])
        zones.append((name, [x1 - halo + 0.01, y1 - pin_halo + 0.01, x2 + halo - 0.01, y2 + pin_halo - 0.01]))
    rows = [f"row at {row[1]:.2f} um in the halo of {macro}" for row in layout.rows for macro, zone in zones if overlaps(row, zone)]
    checker.expect(not rows, "rows cut around every macro halo", "; ".join(rows[:5]))
    if legal:
        intruders = []
        for name, entry in layout.components.items():
            if entry["block"] or entry["status"] is None:
                continue
            box = box_of(entry)
            for macro, zone in zones:
                if overlaps(box, zone):
                    intruders.append(f"{name} in the halo of {macro}")
        checker.expect(not intruders, "no cell inside a macro halo", "; ".join(intruders[:5]))
    checker.expect(len(layout.soft_blockages) >= 3, "soft blockages over the bus channel, its mouths and macro corners",
                   f"{len(layout.soft_blockages)} found")
    centre = (layout.die[0] + layout.die[2]) / 2
    channel = [box for box in layout.soft_blockages if box[0] <= centre <= box[2] and box[3] - box[1] > 100]
    checker.expect(channel, "a soft blockage down the centre of the die")


def check_capture_flops(layout, macros, masters, checker):
    far = []
    for name in macros.values():
        macro = layout.components[name]
        pin_edge = macro["y"] if macro["orient"] == "R0" else macro["y"] + macro["height"]
        for pin, direction in masters[macro["master"]]["pins"].items():
            if direction != "OUTPUT":
                continue
            net = layout.pin_nets.get((name, pin))
            for component, component_pin in layout.nets.get(net, []):
                if component == name or component_pin != "D" or component not in layout.components:
                    continue
                entry = layout.components[component]
                distance = min(abs(entry["y"] - pin_edge), abs(entry["y"] + entry["height"] - pin_edge))
                if distance > CAPTURE_DISTANCE_UM:
                    far.append(f"{component} {distance:.0f} um from {name}")
    checker.expect(not far, f"capture flops within {CAPTURE_DISTANCE_UM:.0f} um of their macro's pin edge", "; ".join(far[:5]))


def pin_edge(layout, pin):
    x1, y1, x2, y2 = layout.die
    distances = {"west": pin["x"] - x1, "east": x2 - pin["x"], "south": pin["y"] - y1, "north": y2 - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(layout, macros, checker):
    wrong = []
    unplaced = [name for name, pin in layout.pins.items() if "x" not in pin and pin["net"] not in ("VDD", "VSS")]
    checker.expect(not unplaced, "every signal pin placed", " ".join(unplaced[:5]))
    for name, pin in layout.pins.items():
        if "x" not in pin or name in ("VDD", "VSS"):
            continue
        for pattern, edge in PIN_EDGES:
            if re.fullmatch(pattern, name):
                if pin_edge(layout, pin) != edge:
                    wrong.append(f"{name} on {pin_edge(layout, pin)}, wanted {edge}")
                break
        else:
            wrong.append(f"{name} belongs to no interface")
    checker.expect(not wrong, "pins on the edges of their interfaces", "; ".join(wrong[:5]))
    if len(macros) == 8:
        band = bands(layout, macros)
        outside = [name for name, pin in layout.pins.items() if name.startswith("rd_") and not band["band1"][0] <= pin["y"] <= band["band1"][1]]
        checker.expect(not outside, "readout pins beside band 1", " ".join(outside[:5]))
        outside = [name for name, pin in layout.pins.items()
                   if re.match(r"out_|s_axi_", name) and not band["band2"][0] <= pin["y"] <= band["band2"][1]]
        checker.expect(not outside, "cleaned stream and AXI4-Lite pins beside band 2", " ".join(outside[:5]))


def check_stimulus(layout, checker):
    pairs = [("stim_in_valid", "stim_out_valid")] + [(f"stim_in_data[{bit}]", f"stim_out_data[{bit}]") for bit in range(128)]
    apart = []
    layers = set()
    for north, south in pairs:
        if north not in layout.pins or south not in layout.pins:
            apart.append(f"{north} or {south} missing")
            continue
        if abs(layout.pins[north].get("x", -1) - layout.pins[south].get("x", -2)) > 0.001:
            apart.append(f"{north} at {layout.pins[north].get('x')} and {south} at {layout.pins[south].get('x')}")
        layers.update((layout.pins[north].get("layer"), layout.pins[south].get("layer")))
    checker.expect(not apart, "every stimulus output bit at the x of its input bit", "; ".join(apart[:5]))
    checker.expect(layers == {"Metal2"}, "stimulus pins on Metal2", " ".join(sorted(str(layer) for layer in layers)))
    xs = [layout.pins[name]["x"] for pair in pairs for name in pair if "x" in layout.pins.get(name, {})]
    if xs:
        centre = (layout.die[0] + layout.die[2]) / 2
        middle = (min(xs) + max(xs)) / 2
        checker.expect(abs(middle - centre) < 0.05 * (layout.die[2] - layout.die[0]), "stimulus bus at the centre of its edges",
                       f"middle at {middle:.1f} um, die centre at {centre:.1f} um")


def drivers(layout, masters):
    found = {}
    for net, connections in layout.nets.items():
        for component, pin in connections:
            if component == "PIN":
                if layout.pins.get(pin, {}).get("direction") == "INPUT":
                    found[net] = ("PIN", pin)
            elif component in layout.components:
                if masters[layout.components[component]["master"]]["pins"].get(pin) == "OUTPUT":
                    found[net] = (component, pin)
    return found


def trace_back(layout, masters, driver_of, net, through):
    """Follow a net back through cells whose input pin is named in 'through' to a port or another driver."""
    seen = set()
    while net in driver_of and net not in seen:
        seen.add(net)
        component, pin = driver_of[net]
        if component == "PIN":
            return ("PIN", pin)
        master = layout.components[component]["master"]
        pins = masters[master]["pins"]
        inputs = [name for name, direction in pins.items() if direction == "INPUT" and name in through]
        if re.match(r"sg13g2_(buf|inv|slgcp|lgcp|dlygate)", master) and inputs:
            net = layout.pin_nets.get((component, inputs[0]))
            continue
        return (component, pin)
    return None


def through_repeaters(layout, driver_of, net):
    """The driver of a net behind any buffers and inverters."""
    seen = set()
    while net in driver_of and net not in seen:
        seen.add(net)
        component, pin = driver_of[net]
        if component == "PIN" or not re.match(r"sg13g2_(buf|inv)_", layout.components[component]["master"]):
            return component, pin
        net = layout.pin_nets.get((component, "A"))
    return None


def to_port(layout, component):
    """A buffer or inverter that drives nothing but ports, as on the scan path to scan_out."""
    master = layout.components[component]["master"]
    if not re.match(r"sg13g2_(buf|inv)_", master):
        return False
    loads = layout.nets.get(layout.pin_nets.get((component, "X" if "buf" in master else "Y")), [])
    return all(item[0] == "PIN" or item[0] == component for item in loads)


def first_stage(layout, masters, driver_of, flop, asynchronous):
    """A flop whose data is a constant, an asynchronous input or a flop on another clock, and whose output feeds
    one flop's data pin alone."""
    source = through_repeaters(layout, driver_of, layout.pin_nets.get((flop, "D")))
    if source is None:
        return False
    outside = (source[0] == "PIN" and source[1] in asynchronous) or (
        source[0] in layout.components and layout.components[source[0]]["master"].startswith("sg13g2_tie"))
    if not outside and source[0] in layout.components and "SCD" in masters[layout.components[source[0]]["master"]]["pins"]:
        clock = lambda name: trace_back(layout, masters, driver_of, layout.pin_nets.get((name, "CLK")), ("A", "CLK"))
        outside = clock(source[0]) != clock(flop)
    if not outside:
        return False
    net = layout.pin_nets.get((flop, "Q"))
    while True:
        loads = [item for item in layout.nets.get(net, []) if item[0] != flop or item[1] != "Q"]
        loads = [item for item in loads if item[1] != "SCD" and item[0] != "PIN" and not to_port(layout, item[0])]
        if len(loads) != 1:
            return False
        component, pin = loads[0]
        master = layout.components[component]["master"]
        if "SCD" in masters[master]["pins"]:
            return pin == "D"
        if not re.match(r"sg13g2_(buf|inv)_", master):
            return False
        net = layout.pin_nets.get((component, "X" if "buf" in master else "Y"))


def check_chains(layout, chains_path, setup, masters, checker):
    chains = json.loads(pathlib.Path(chains_path).read_text())["chains"]
    asynchronous = set(setup.eval("set async_ports").split())
    planned = setup.eval("set scan_chains").split()
    wanted = dict(zip(map(int, planned[0::2]), planned[1::2]))
    checker.expect(sorted(chain["index"] for chain in chains) == sorted(wanted), "chain count and indices",
                   f"{len(chains)} chains against {len(wanted)}")
    driver_of = drivers(layout, masters)
    # spare flops join no chain until an ECO puts them to use
    flops = {name for name, entry in layout.components.items()
             if "SCD" in masters[entry["master"]]["pins"] and not name.startswith("spare_")}
    chained = [flop for chain in chains for flop in chain["flops"]]
    checker.expect(len(chained) == len(set(chained)) and set(chained) == flops, "every flop in exactly one chain",
                   f"{len(set(chained))} of {len(flops)} flops chained, {len(chained) - len(set(chained))} repeated")
    mixed = []
    broken = []
    ends = []
    for chain in chains:
        clock = wanted.get(chain["index"])
        if chain.get("clock") != clock:
            mixed.append(f"chain {chain['index']} is on {chain.get('clock')}, planned on {clock}")
        previous = trace_back(layout, masters, driver_of, layout.pins.get(chain["scan_in"], {}).get("net"), ())
        expected = ("PIN", chain["scan_in"])
        for flop in chain["flops"]:
            source = trace_back(layout, masters, driver_of, layout.pin_nets.get((flop, "CLK")), ("A", "CLK"))
            if source != ("PIN", clock):
                mixed.append(f"{flop} in chain {chain['index']} is clocked from {source}")
            scan_source = trace_back(layout, masters, driver_of, layout.pin_nets.get((flop, "SCD")), ("A",))
            if scan_source != expected:
                broken.append(f"{flop} shifts from {scan_source}, wanted {expected}")
            expected = (flop, "Q")
        out_net = layout.pins.get(chain["scan_out"], {}).get("net")
        last = trace_back(layout, masters, driver_of, out_net, ("A",))
        if last != expected:
            broken.append(f"{chain['scan_out']} is driven from {last}, wanted {expected}")
        tail = chain["flops"][-1] if chain["flops"] else None
        if tail and first_stage(layout, masters, driver_of, tail, asynchronous):
            ends.append(f"chain {chain['index']} ends on {tail}, the first stage of a synchronizer")
    checker.expect(not mixed, "no chain mixes clocks", "; ".join(mixed[:5]))
    checker.expect(not broken, "chains connected from scan_in to scan_out in the listed order", "; ".join(broken[:5]))
    checker.expect(not ends, "no chain ends on a synchronizer's first stage", "; ".join(ends[:5]))


def check_layers(layout, setup, checker):
    low = setup.getvar("min_signal_layer")
    high = setup.getvar("max_signal_layer")
    checker.expect(high == "Metal5" and LAYERS.index(low) <= LAYERS.index(high), "signal layers end at Metal5",
                   f"flow routes signals on {low} to {high}")
    above = [name for name, pin in layout.pins.items() if pin.get("layer") and name not in ("VDD", "VSS")
             and LAYERS.index(pin["layer"]) > LAYERS.index("Metal5")]
    checker.expect(not above, "signal pins on Metal5 or below", " ".join(above[:5]))
    checker.expect("TopMetal2" not in layout.supply_layers, "nothing drawn on TopMetal2",
                   " ".join(sorted(layout.supply_layers)))
    supply_pins = {pin.get("layer") for name, pin in layout.pins.items() if pin["net"] in ("VDD", "VSS")}
    checker.expect(supply_pins == {"TopMetal1"}, "supply pins on TopMetal1", " ".join(sorted(str(layer) for layer in supply_pins)))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF written at the floorplan")
    parser.add_argument("--chains", required=True, help="scan chain description")
    parser.add_argument("--setup", required=True, help="the block's flow settings")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF views")
    parser.add_argument("--legal", action="store_true", help="the placement is legalized, so cells are held to the halos")
    args = parser.parse_args(argv)

    setup = read_setup(args.setup)
    masters = read_lef_masters(args.lef_dir)
    layout = Layout(args.def_file, masters)
    floorplan = Layout(args.floorplan_def, masters)
    checker = Checker()
    check_outline(layout, setup, checker)
    check_utilization(floorplan, setup, checker)
    macros = check_macros(layout, setup, checker)
    check_keepouts(layout, setup, macros, checker, args.legal)
    if len(macros) == 8:
        check_capture_flops(layout, macros, masters, checker)
    check_pins(layout, macros, checker)
    check_stimulus(layout, checker)
    check_chains(layout, args.chains, setup, masters, checker)
    check_layers(layout, setup, checker)

    for failure in checker.failures:
        print(f"FAIL {failure}")
    print(f"check_floorplan: {len(checker.passes)} passed, {len(checker.failures)} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
