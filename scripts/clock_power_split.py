#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

LIBERTY = "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SPARE_GATE = re.compile(r"spare_c\d+_gate_\d+$")
TOLERANCE = 0.005


class SplitError(Exception):
    pass


def need(path):
    if not path.is_file():
        raise SplitError(f"{path} is missing")
    return path


def read_pin_caps(path):
    caps = {}
    cell = pin = None
    with open(need(Path(path))) as lines:
        for line in lines:
            match = re.match(r"\s*(cell|pin)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                if match[1] == "cell":
                    cell, pin = match[2], None
                else:
                    pin = match[2]
                continue
            match = re.match(r"\s*capacitance\s*:\s*([-+.\deE]+)\s*;", line)
            if match and cell and pin:
                caps.setdefault((cell, pin), float(match[1]))
    return caps


def read_clock_group(path):
    clock = set()
    finished = False
    with open(need(path)) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if words[:2] == ["GROUP", "clock"]:
                if len(words) != 3:
                    raise SplitError(f"{path}:{number}: cannot parse '{line.strip()}'")
                clock.add(words[2])
            elif words == ["SCRIPT", "FINISHED"]:
                finished = True
    if not finished:
        raise SplitError(f"{path} does not end in SCRIPT FINISHED, so its clock group is incomplete")
    return clock


def read_instances(path):
    instances = {}
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    with open(need(path), newline="") as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, [])
        missing = [name for name in columns if name not in header]
        if missing:
            raise SplitError(f"{path} lacks the column(s) {', '.join(missing)}")
        index = [header.index(name) for name in columns]
        for number, row in enumerate(reader, 2):
            try:
                name, cell, *powers = (row[i] for i in index)
                instances[name] = (cell, *map(float, powers))
            except (IndexError, ValueError):
                line = " ".join(row)
                raise SplitError(f"{path}:{number}: cannot parse '{line}'")
    return instances


def read_spef(path):
    # keep the connections and total cap of every net, and nothing of the RC network
    names = {}
    nets = {}
    delimiter = ":"
    section = net = None
    with open(need(path)) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            try:
                if words[0] == "*DELIMITER":
                    delimiter = words[1]
                elif words[0] == "*NAME_MAP":
                    section = "names"
                elif words[0] == "*D_NET":
                    net = words[1]
                    nets[net] = {"cap": float(words[2]), "pins": []}
                    section = None
                elif words[0] == "*CONN":
                    section = "pins"
                elif words[0] in ("*CAP", "*RES", "*END", "*PORTS"):
                    section = None
                elif section == "names":
                    names[words[0]] = words[1].replace("\\", "")
                elif section == "pins" and words[0] in ("*I", "*P"):
                    nets[net]["pins"].append((words[0], words[1], words[2]))
            except (IndexError, ValueError):
                raise SplitError(f"{path}:{number}: cannot parse '{line.strip()}'")

    def plain(reference):
        return names.get(reference, reference)

    connections = {}
    for net in nets.values():
        pins = []
        for kind, reference, direction in net["pins"]:
            if kind == "*P":
                continue
            instance, _, pin = reference.rpartition(delimiter)
            pins.append((plain(instance), pin, direction))
        net["pins"] = pins
        for instance, pin, _ in pins:
            connections[(instance, pin)] = net
    return connections


def split(folder, liberty):
    folder = Path(folder)
    report = json.loads(need(folder / "report.json").read_text())
    try:
        clock_mw = float(report["figures"]["clock_power_mw"])
    except (KeyError, TypeError, ValueError):
        raise SplitError(f"{folder / 'report.json'} has no figures.clock_power_mw")
    clock = read_clock_group(folder / "power" / "clocks.log")
    instances = read_instances(folder / "power" / "instances.tsv")

    # part 1, the clock group of the sign-off command
    missing = sorted(clock - instances.keys())
    if missing:
        raise SplitError(f"{len(missing)} clock instances are not in instances.tsv, for example {missing[0]}")
    counted_mw = sum(instances[name][4] for name in clock) * 1e3
    if abs(counted_mw - clock_mw) > TOLERANCE * clock_mw:
        raise SplitError(f"the clock group sums to {counted_mw:.4f} mW, but report.json gives clock_power_mw "
                         f"{clock_mw:.4f} mW, which is not within {TOLERANCE:.1%}")

    gates = sorted(name for name in instances if SPARE_GATE.match(name))
    parts = {"clock": counted_mw, "gates_off": 0.0, "gates_running": 0.0, "gates_counted": 0.0,
             "leaf_share": 0.0, "leaf_share_uncounted": 0.0}
    counts = {"gates_off": 0, "gates_running": 0, "leaf_nets": 0}
    if gates:
        spef = read_spef(folder / "parasitics" / "typ_1p20V_25C.spef")
        caps = read_pin_caps(liberty)

        # part 2, the spare gates themselves
        for gate in gates:
            tied = True
            for pin in ("GATE", "SCE"):
                net = spef.get((gate, pin))
                if net is None:
                    raise SplitError(f"{gate}/{pin} is on no net of the SPEF")
                drivers = [instances.get(name, ("?",))[0] for name, _, direction in net["pins"] if direction == "O"]
                tied = tied and drivers == ["sg13g2_tielo"]
            key = "gates_off" if tied else "gates_running"
            parts[key] += instances[gate][4] * 1e3
            counts[key] += 1
            if gate in clock:
                parts["gates_counted"] += instances[gate][4] * 1e3

        # part 3, spare CLK pin load on each leaf net
        leaf_nets = {id(spef[(gate, "CLK")]): spef[(gate, "CLK")] for gate in gates if (gate, "CLK") in spef}
        if len(leaf_nets) == 0:
            raise SplitError("no spare gate CLK pin is on a net of the SPEF")
        counts["leaf_nets"] = len(leaf_nets)
        for net in leaf_nets.values():
            drivers = [name for name, _, direction in net["pins"] if direction == "O"]
            if len(drivers) != 1 or drivers[0] not in instances:
                raise SplitError(f"a leaf net has driver(s) {drivers}, where exactly one was expected")
            pin_cap = spare_cap = 0.0
            for name, pin, direction in net["pins"]:
                if direction == "O":
                    continue
                cell = instances[name][0] if name in instances else None
                if (cell, pin) not in caps:
                    raise SplitError(f"{liberty} gives no capacitance for {cell}/{pin} (on {name})")
                pin_cap += caps[(cell, pin)]
                if pin == "CLK" and name in gates:
                    spare_cap += caps[(cell, pin)]
            share = instances[drivers[0]][2] * 1e3 * spare_cap / (pin_cap + net["cap"])
            parts["leaf_share" if drivers[0] in clock else "leaf_share_uncounted"] += share

    # part 4, everything else in the clock group
    parts["rest"] = counted_mw - parts["gates_counted"] - parts["leaf_share"]
    return clock_mw, parts, counts


def lines_for(title, clock_mw, parts, counts):
    def row(label, value):
        return f"  {label:<52} {value:9.4f} mW {value / clock_mw:7.2%}"

    text = [f"{title}: clock_power_mw {clock_mw:.4f} in report.json",
            row("1 clock network as the command counts it", parts["clock"]),
            row(f"2 spare gates, enable tied low ({counts['gates_off']})", parts["gates_off"]),
            row(f"2 spare gates, running ({counts['gates_running']})", parts["gates_running"]),
            row("  of which in the clock count", parts["gates_counted"]),
            row(f"3 spare CLK load on {counts['leaf_nets']} leaf nets (estimate)", parts["leaf_share"]),
            row("4 rest of the tree", parts["rest"])]
    if parts["leaf_share_uncounted"]:
        text.append(row("  spare CLK load on nets outside the clock count", parts["leaf_share_uncounted"]))
    text.append(f"  1 = 2 (counted part) + 3 + 4 = {parts['gates_counted']:.4f} + {parts['leaf_share']:.4f} + "
                f"{parts['rest']:.4f} mW")
    return text


def main():
    parser = argparse.ArgumentParser(description="Split clock power into spare clock gates and the rest of the tree.")
    parser.add_argument("--signoff-out", required=True)
    parser.add_argument("--compare")
    parser.add_argument("--liberty", default=LIBERTY)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        clock_mw, parts, counts = split(arguments.signoff_out, arguments.liberty)
        text = lines_for(arguments.signoff_out, clock_mw, parts, counts)
        if arguments.compare:
            other_mw, other, other_counts = split(arguments.compare, arguments.liberty)
            text += [""] + lines_for(arguments.compare, other_mw, other, other_counts) + ["",
                     f"difference, {arguments.signoff_out} less {arguments.compare}:"]
            for key, label in (("clock", "1 clock network"), ("gates_off", "2 spare gates, tied low"),
                               ("gates_running", "2 spare gates, running"), ("leaf_share", "3 spare CLK load"),
                               ("rest", "4 rest of the tree")):
                text.append(f"  {label:<52} {parts[key] - other[key]:+9.4f} mW")
    except SplitError as error:
        sys.exit(f"clock_power_split: {error}")

    text += ["", "Part 3 is a proportional estimate. Each leaf driver's switching power is shared out by the "
                 "Liberty CLK pin caps of the spare gates over the net's pin caps plus its SPEF total cap.",
             "Part 2 is internal, GCLK switching and leakage power of each spare gate. Only its counted part "
             "is inside part 1."]
    Path(arguments.out).write_text("\n".join(text) + "\n")
    print("\n".join(text))


if __name__ == "__main__":
    main()
