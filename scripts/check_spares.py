#!/usr/bin/env python3
"""Spare cell clusters of the final database against the flow's record and plan: counts, connections, places,
cover, room for an ECO flop and area."""

import argparse
import json
import math
import re
from collections import Counter, defaultdict, namedtuple
from pathlib import Path

import numpy

from check_tools import ROOT, CheckFailed, guarded, openroad, report, require

NAME = "check-spares"
AREA_LIMITS_PERCENT = (1.5, 4.0)
SMALL_GATES = ("inv", "buf", "nand2", "nor2", "xor2", "mux2", "a21oi", "o21ai")
SMALL_GATE_FLOOR = 16
FLOOR = {"sg13g2_sdfrbpq_1": 2, "sg13g2_slgcp_1": 1}
SPARE_NAME = re.compile(r"spare_(c\d+)_([a-z0-9]+)_(\d+)")
PLACE_TOLERANCE_UM = 0.0005
# placement status by its DEF name; the database calls a fixed cell FIRM
STATUS_NAMES = {"FIRM": "FIXED"}
TOP_FUNCTIONS = 12

# fields of each fact line after its keyword
FIELDS = {"plan_radius": 1, "plan_tie_loads": 1, "tie_low": 2, "tie_high": 2, "antenna_cell": 1, "plan_mix": 3,
          "master_pin": 4, "fanout_limit": 1, "row": 5, "macro": 5, "spare": 12, "pin": 6, "usage": 4, "net": 2,
          "driver": 4, "load": 4, "port": 3, "root": 5, "reset_root": 5}


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--record", type=Path, required=True, help="spares.json written by the flow")
    parser.add_argument("--changes", type=Path, help="change list of a metal-only ECO applied to the database")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "spares")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


def read_record(path):
    try:
        record = json.loads(require(path, "spare record").read_text())
        radius = float(record["radius"])
        clusters = {}
        for cluster in record["clusters"]:
            cells = {cell["name"]: (cell["master"], cell["function"], float(cell["x"]), float(cell["y"]),
                                    cell["orient"]) for cell in cluster["cells"]}
            clusters[cluster["name"]] = {"reason": cluster["reason"], "clock": cluster["clock"],
                                         "branch": cluster["branch"], "reset": cluster["reset"], "box": [float(value) for value in cluster["box"]],
                                         "cells": cells}
    except (ValueError, KeyError, TypeError) as error:
        raise CheckFailed(f"unparsed spare record {path}: {type(error).__name__} {error}")
    if not clusters:
        raise CheckFailed(f"no clusters in the spare record {path}")
    return radius, clusters


Changes = namedtuple("Changes", "path nets joined moved taken")


def read_changes(path):
    """A change list in the ECO stage's grammar: new nets, spare pins joined to a net, load pins moved onto a
    new net, and the spare instances that it takes."""
    nets = set()
    joined = {}
    moved = {}
    for number, line in enumerate(require(path, "change list").read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if (words[0], len(words)) not in (("net", 2), ("connect", 3), ("move", 3)):
            raise CheckFailed(f"{path} line {number} is no command: {line.strip()}")
        if words[0] == "net":
            nets.add(words[1])
            continue
        instance, _, pin = words[1].rpartition("/")
        if not instance or not pin:
            raise CheckFailed(f"{path} line {number}: {words[1]} names no pin")
        if (instance, pin) in joined or (instance, pin) in moved:
            raise CheckFailed(f"{path} line {number}: {words[1]} is changed twice")
        if words[0] == "connect" and not instance.startswith("spare_"):
            raise CheckFailed(f"{path} line {number}: {instance} is no spare cell")
        (joined if words[0] == "connect" else moved)[(instance, pin)] = words[2]
    if not nets and not joined and not moved:
        raise CheckFailed(f"{path} holds no change")
    return Changes(Path(path), nets, joined, moved, {instance for instance, _ in joined})


def read_facts(path):
    facts = defaultdict(list)
    for line in require(path, "spare facts").read_text().splitlines():
        keyword, *fields = line.split("\t")
        if FIELDS.get(keyword) != len(fields):
            raise CheckFailed(f"unparsed line '{line}' in {path}")
        facts[keyword].append(fields)
    for keyword in ("plan_radius", "plan_tie_loads", "tie_low", "tie_high", "antenna_cell", "plan_mix",
                    "fanout_limit", "row", "usage"):
        if not facts[keyword]:
            raise CheckFailed(f"no {keyword} in {path}")
    return facts


class Design:
    """The spares, their nets and the plan as the database session reported them."""

    def __init__(self, facts):
        self.radius = float(facts["plan_radius"][0][0])
        self.tie_loads = int(facts["plan_tie_loads"][0][0])
        self.tie_low = tuple(facts["tie_low"][0])
        self.tie_high = tuple(facts["tie_high"][0])
        self.antenna = facts["antenna_cell"][0][0]
        self.fanout_limit = int(float(facts["fanout_limit"][0][0]))
        self.mix = [(master, function, int(count)) for master, function, count in facts["plan_mix"]]
        self.master_pins = defaultdict(list)
        for master, pin, direction, kind in facts["master_pin"]:
            self.master_pins[master].append((pin, direction, kind))
        self.rows = [tuple(map(float, row)) for row in facts["row"]]
        self.macros = [tuple(map(float, macro[1:])) for macro in facts["macro"]]
        self.spares = {}
        for name, master, x, y, orient, status, dont_touch, area, *box in facts["spare"]:
            self.spares[name] = {"master": master, "x": float(x), "y": float(y), "orient": orient,
                                 "status": STATUS_NAMES.get(status, status),
                                 "dont_touch": dont_touch == "1", "area": float(area),
                                 "box": [float(value) for value in box], "pins": {}}
        for inst, pin, direction, kind, net, net_kind in facts["pin"]:
            self.spares[inst]["pins"][pin] = (direction, kind, None if net == "-" else net, net_kind)
        self.usage = [(master, kind, int(count), float(area)) for master, kind, count, area in facts["usage"]]
        self.nets = {}
        for name, kind in facts["net"]:
            self.nets[name] = {"kind": kind, "drivers": [], "loads": [], "ports": [], "root": None, "stages": 0}
        for role in ("driver", "load"):
            for net, inst, pin, master in facts[role]:
                self.nets[net][role + "s"].append((inst, pin, master))
        for net, port, direction in facts["port"]:
            self.nets[net]["ports"].append((port, direction))
        for net, kind, root, inversions, stages in facts["root"]:
            self.nets[net]["root"] = (kind, root, int(inversions))
            self.nets[net]["stages"] = int(stages)
        self.reset_roots = defaultdict(Counter)
        for clock, kind, root, inversions, count in facts["reset_root"]:
            self.reset_roots[clock][(kind, root, int(inversions))] += int(count)

    def driven(self, net):
        entry = self.nets[net]
        return bool(entry["drivers"]) or any(direction == "INPUT" for _, direction in entry["ports"])

    def fanout(self, net):
        """Loads of a net, without antenna diodes, which read nothing."""
        entry = self.nets[net]
        return sum(master != self.antenna for _, _, master in entry["loads"]) + \
            sum(direction == "OUTPUT" for _, direction in entry["ports"])


class Problems:
    """Faults by kind, in the order in which the kinds were first met."""

    def __init__(self):
        self.kinds = {}

    def add(self, kind, text):
        self.kinds.setdefault(kind, []).append(text)

    def __bool__(self):
        return bool(self.kinds)

    def lines(self):
        return [text for texts in self.kinds.values() for text in texts]

    def summary(self):
        return "; ".join(texts[0] + (f" (and {len(texts) - 1} more like it)" if len(texts) > 1 else "")
                         for texts in self.kinds.values())


def cluster_of(name):
    match = SPARE_NAME.fullmatch(name)
    return (match.group(1), match.group(2)) if match else (None, None)


def planned_cells(design):
    """Cells of one cluster by master: the mix, one tie-low for every tie_loads tied inputs and one tie-high."""
    cells = Counter()
    tied = 0
    for master, function, count in design.mix:
        cells[master] += count
        for pin, direction, kind in design.master_pins[master]:
            if direction != "INPUT" or kind not in ("SIGNAL", "CLOCK"):
                continue
            if (function, pin) in (("flop", "CLK"), ("flop", "SCE"), ("flop", "RESET_B"), ("gate", "CLK")):
                continue
            tied += count
    cells[design.tie_low[0]] += math.ceil(tied / design.tie_loads)
    cells[design.tie_high[0]] += 1
    return cells


def check_counts(design, clusters, problems):
    planned = planned_cells(design)
    functions = {function for _, function, _ in design.mix} | {"tielo", "tiehi"}
    found = defaultdict(Counter)
    for name, spare in design.spares.items():
        cluster, function = cluster_of(name)
        if cluster is None or function not in functions:
            problems.add("naming", f"{name} does not follow the spare naming")
            continue
        if cluster not in clusters:
            problems.add("naming", f"{name} belongs to no cluster of the record")
            continue
        if name not in clusters[cluster]["cells"]:
            problems.add("naming", f"{name} is not in the record")
        found[cluster][spare["master"]] += 1
    for cluster, entry in sorted(clusters.items()):
        listed = Counter(master for master, *_ in entry["cells"].values())
        if listed != planned:
            problems.add("record", f"the record lists {format_counts(listed - planned)} over and "
                                   f"{format_counts(planned - listed)} short of the plan in cluster {cluster}")
        if not found[cluster]:
            problems.add("missing", f"cluster {cluster} is missing from the database")
            continue
        missing = [name for name in entry["cells"] if name not in design.spares]
        if missing:
            problems.add("lacking", f"cluster {cluster} lacks {len(missing)} cells, first {missing[0]}")
        floor = []
        for master, count in FLOOR.items():
            if found[cluster][master] < count:
                floor.append(f"{found[cluster][master]} {master} of {count}")
        for master, what in ((design.antenna, "antenna diode"), (design.tie_high[0], "tie-high"),
                             (design.tie_low[0], "tie-low")):
            if not found[cluster][master]:
                floor.append(f"no {what}")
        kinds = Counter()
        for master, count in found[cluster].items():
            match = re.fullmatch(r"sg13g2_(inv|buf|nand2|nor2|xnor2|xor2|mux2|a21oi|o21ai)_\d+", master)
            if match:
                kinds["xor2" if match.group(1) == "xnor2" else match.group(1)] += count
        if sum(kinds.values()) < SMALL_GATE_FLOOR:
            floor.append(f"{sum(kinds.values())} small gates of {SMALL_GATE_FLOOR}")
        absent = [kind for kind in SMALL_GATES if not kinds[kind]]
        if absent:
            floor.append(f"no {'/'.join(absent)}")
        if floor:
            problems.add("floor", f"cluster {cluster} is below the floor: {', '.join(floor)}")


def format_counts(counts):
    return " ".join(f"{count} {master}" for master, count in sorted(counts.items())) or "nothing"


def check_connections(design, clusters, reset_roots, changes, problems):
    """Inputs tied within the cluster or on the listed networks, and outputs read by no other cell; pins that
    the change list joins, on its nets."""
    low_master, low_pin = design.tie_low
    joined = changes.joined if changes else {}
    named_nets = changes.nets | set(joined.values()) | set(changes.moved.values()) if changes else set()
    diodes = 0
    repair_diodes = []
    for name, spare in sorted(design.spares.items()):
        cluster, function = cluster_of(name)
        if cluster not in clusters:
            continue
        for pin, (direction, kind, net, net_kind) in sorted(spare["pins"].items()):
            if kind in ("POWER", "GROUND"):
                if net is None or net_kind != kind:
                    problems.add("supply", f"{name}/{pin} has no {kind.lower()} connection")
                continue
            if (name, pin) in joined:
                wanted = joined[(name, pin)]
                if net != wanted:
                    problems.add("changes", f"{name}/{pin} is on {net or 'no net'}, the change list joins it to "
                                            f"{wanted}")
                elif direction == "INPUT" and not design.driven(net):
                    problems.add("floating", f"{name}/{pin} is floating")
                continue
            # the ECO stage's antenna repair joins free spare diodes to the nets that it reroutes, outside the
            # change list
            if function == "diode" and net in named_nets:
                repair_diodes.append(f"{name}/{pin}")
                continue
            if direction == "INPUT":
                if net is None or not design.driven(net):
                    problems.add("floating", f"{name}/{pin} is floating")
                    continue
                entry = design.nets[net]
                if (function, pin) == ("gate", "CLK"):
                    # a cluster on the free clock hangs on its port's tree, any other on its unit gate's
                    branch = clusters[cluster]["branch"]
                    wanted = ("port", branch) if branch == clusters[cluster]["clock"] else ("cell", f"{branch}/GCLK")
                    if entry["root"][:2] != wanted or entry["root"][2] % 2:
                        problems.add("clock", f"{name}/{pin} is clocked from {' '.join(map(str, entry['root']))}, "
                                              f"not from {' '.join(wanted)} through buffers")
                elif (function, pin) == ("flop", "CLK"):
                    drivers = [(inst, driver_pin) for inst, driver_pin, _ in entry["drivers"]]
                    if net != f"spare_{cluster}_gclk" or drivers != [(f"spare_{cluster}_gate_0", "GCLK")]:
                        problems.add("gclk", f"{name}/{pin} is on {net}, not on the gated clock of {cluster}")
                elif (function, pin) == ("flop", "SCE"):
                    if entry["root"][:2] != ("port", "scan_en") or entry["root"][2] % 2:
                        problems.add("scan_enable", f"{name}/{pin} is on {net}, which is not the scan_en network")
                elif (function, pin) == ("flop", "RESET_B"):
                    wanted = reset_roots.get(clusters[cluster]["clock"])
                    if entry["root"] != wanted:
                        problems.add("reset", f"{name}/{pin} is on {net} behind {' '.join(map(str, entry['root']))}, "
                                              f"not on the {clusters[cluster]['clock']} reset network")
                else:
                    tied = [inst for inst, driver_pin, master in entry["drivers"]
                            if master == low_master and driver_pin == low_pin
                            and re.fullmatch(rf"spare_{cluster}_tielo_\d+", inst)]
                    if len(tied) != 1 or len(entry["drivers"]) != 1 or entry["ports"]:
                        problems.add("tie", f"{name}/{pin} is on {net}, not tied low within {cluster}")
            elif direction == "OUTPUT" and net is not None:
                entry = design.nets[net]
                for inst, load_pin, master in entry["loads"]:
                    if master == design.antenna and cluster_of(inst)[0] != cluster:
                        diodes += 1
                    elif cluster_of(inst)[0] != cluster:
                        problems.add("read", f"{name}/{pin} is read by {inst}/{load_pin}")
                for port, _ in entry["ports"]:
                    problems.add("read", f"{name}/{pin} drives port {port}")

    # the cluster's own nets carry nothing else
    for net, entry in sorted(design.nets.items()):
        match = re.fullmatch(r"spare_(c\d+)_(low_\d+|gclk)", net)
        if not match:
            continue
        strangers = [f"{inst}/{pin}" for inst, pin, master in entry["drivers"] + entry["loads"]
                     if cluster_of(inst)[0] != match.group(1) and master != design.antenna
                     and (inst, pin) not in joined]
        strangers += [port for port, _ in entry["ports"]]
        if strangers:
            problems.add("stranger", f"{net} also connects {', '.join(strangers[:3])}")
        if match.group(2).startswith("low") and len(entry["loads"]) > design.tie_loads:
            problems.add("tie_loads", f"{net} ties {len(entry['loads'])} inputs, more than {design.tie_loads}")

    if changes:
        for (name, pin), wanted in sorted(joined.items()):
            if name not in design.spares:
                problems.add("changes", f"the change list takes {name}, which the database lacks")
            elif pin not in design.spares[name]["pins"]:
                problems.add("changes", f"the change list names {name}/{pin}, which the cell lacks")
        for (name, pin), wanted in sorted(changes.moved.items()):
            loads = design.nets.get(wanted, {"loads": []})["loads"]
            if not any((inst, load_pin) == (name, pin) for inst, load_pin, _ in loads):
                problems.add("changes", f"{name}/{pin} is not on {wanted}, where the change list moves it")
    return diodes, repair_diodes


def check_places(design, clusters, problems):
    for cluster, entry in sorted(clusters.items()):
        for name, (master, function, x, y, orient) in sorted(entry["cells"].items()):
            spare = design.spares.get(name)
            if spare is None:
                continue
            if spare["status"] != "FIXED":
                problems.add("status", f"{name} is {spare['status']}, not FIXED")
            # the flow leaves the flops and the clock gate free for the tree builder and for repair, so their
            # master and place alone hold them
            if not spare["dont_touch"] and function not in ("flop", "gate"):
                problems.add("dont_touch", f"{name} is not dont_touch")
            if spare["master"] != master:
                problems.add("master", f"{name} is a {spare['master']}, recorded as {master}")
            if abs(spare["x"] - x) > PLACE_TOLERANCE_UM or abs(spare["y"] - y) > PLACE_TOLERANCE_UM or \
                    spare["orient"] != orient:
                problems.add("moved", f"{name} moved from ({x:.3f}, {y:.3f}) {orient} to "
                                      f"({spare['x']:.3f}, {spare['y']:.3f}) {spare['orient']}")


def cluster_boxes(design):
    """The box of each cluster's cells in the database."""
    boxes = {}
    for name, spare in design.spares.items():
        cluster = cluster_of(name)[0]
        if cluster is None:
            continue
        x1, y1, x2, y2 = spare["box"]
        if cluster in boxes:
            bx1, by1, bx2, by2 = boxes[cluster]
            boxes[cluster] = [min(bx1, x1), min(by1, y1), max(bx2, x2), max(by2, y2)]
        else:
            boxes[cluster] = [x1, y1, x2, y2]
    return boxes


def site_distances(design, boxes, radius):
    """Manhattan distance from the middle of every site outside the macros to the nearest box: the sites, those
    beyond the radius, and the worst distance with its place."""
    box = numpy.array(list(boxes))
    macros = numpy.array(design.macros).reshape(-1, 4)
    worst = (-1.0, 0.0, 0.0)
    sites = 0
    far = 0
    for x, y, spacing, count, height in design.rows:
        xs = x + (numpy.arange(int(count)) + 0.5) * spacing
        middle = y + height / 2
        inside = ((xs[:, None] > macros[:, 0]) & (xs[:, None] < macros[:, 2]) &
                  (middle > macros[:, 1]) & (middle < macros[:, 3])).any(axis=1)
        xs = xs[~inside]
        if not len(xs):
            continue
        across = numpy.maximum(numpy.maximum(box[:, 0] - xs[:, None], xs[:, None] - box[:, 2]), 0.0)
        along = numpy.maximum(numpy.maximum(box[:, 1] - middle, middle - box[:, 3]), 0.0)
        distance = (across + along).min(axis=1)
        sites += len(xs)
        far += int((distance > radius).sum())
        index = int(distance.argmax())
        if distance[index] > worst[0]:
            worst = (float(distance[index]), float(xs[index]), middle)
    return sites, far, worst


def check_cover(design, boxes, radius, problems):
    """Distance from every site to the nearest cluster box."""
    if not boxes:
        problems.add("cover", "no cluster to cover the core")
        return None
    sites, far, worst = site_distances(design, boxes.values(), radius)
    if not sites:
        problems.add("cover", "no standard-cell site found")
        return None
    if far:
        problems.add("cover", f"{far} of {sites} sites lie beyond {radius:.0f} um of every cluster, worst "
                              f"{worst[0]:.1f} um at ({worst[1]:.1f}, {worst[2]:.1f})")
    return {"sites": sites, "worst": worst}


def check_room(design, clusters, problems):
    """Fanout of the nets that a spare flop hangs on, against the library's limit, for each cluster."""
    limit = design.fanout_limit
    rows = []
    for cluster, entry in sorted(clusters.items()):
        gate = design.spares.get(f"spare_{cluster}_gate_0")
        flops = sorted(name for name in entry["cells"] if cluster_of(name)[1] == "flop" and name in design.spares)
        if gate is None or not flops:
            continue
        nets = {"clock": gate["pins"]["CLK"][2], "gclk": f"spare_{cluster}_gclk"}
        for index, flop in enumerate(flops):
            nets[f"scan_enable_{index}"] = design.spares[flop]["pins"]["SCE"][2]
            nets[f"reset_{index}"] = design.spares[flop]["pins"]["RESET_B"][2]
        fanouts = {}
        for role, net in nets.items():
            if net is None or net not in design.nets:
                continue
            fanouts[role] = design.fanout(net)
            if fanouts[role] > limit:
                problems.add("fanout", f"{cluster} {role} net {net} has fanout {fanouts[role]}, over {limit}")
        stages = design.nets[nets["clock"]]["stages"] if nets["clock"] in design.nets else None
        rows.append((cluster, entry["clock"], nets, fanouts, stages))
    return rows


def write_listing(path, design, clusters):
    with open(path, "w") as stream:
        stream.write("cluster\treason\tclock\tname\tfunction\tmaster\tx_um\ty_um\torient\tstatus\n")
        for cluster, entry in sorted(clusters.items()):
            for name in sorted(entry["cells"], key=lambda item: (cluster_of(item)[1], item)):
                spare = design.spares.get(name)
                if spare is None:
                    stream.write(f"{cluster}\t{entry['reason']}\t{entry['clock']}\t{name}\t{cluster_of(name)[1]}\t"
                                 f"{entry['cells'][name][0]}\t-\t-\t-\tmissing\n")
                    continue
                stream.write(f"{cluster}\t{entry['reason']}\t{entry['clock']}\t{name}\t{cluster_of(name)[1]}\t"
                             f"{spare['master']}\t{spare['x']:.3f}\t{spare['y']:.3f}\t{spare['orient']}\t"
                             f"{spare['status']}\n")


def function_of(master):
    return re.sub(r"_\d+$", "", master.removeprefix("sg13g2_"))


def check():
    args = arguments()
    odb = require(args.odb, "database")
    radius, clusters = read_record(args.record)
    changes = read_changes(args.changes) if args.changes else None
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("facts.tsv", "spares.tsv", "room.tsv", "cell_usage.tsv", "problems.txt"):
        (out / stale).unlink(missing_ok=True)
    facts_path = out / "facts.tsv"
    openroad(ROOT / "scripts" / "check_spares.tcl", out / "facts.log", args.timeout, args.threads,
             CHECK_ODB=odb.resolve(), CHECK_FACTS=facts_path)
    design = Design(read_facts(facts_path))
    if abs(design.radius - radius) > 1e-6:
        raise CheckFailed(f"the record's radius {radius} um differs from the plan's {design.radius} um")

    # the reset of each domain is the root that most of its registers share
    reset_roots = {clock: counts.most_common(1)[0][0] for clock, counts in design.reset_roots.items()}
    problems = Problems()
    check_counts(design, clusters, problems)
    diodes, repair_diodes = check_connections(design, clusters, reset_roots, changes, problems)
    check_places(design, clusters, problems)
    boxes = cluster_boxes(design)
    cover = check_cover(design, boxes, radius, problems)
    room = check_room(design, clusters, problems)

    # area against the standard cells, spares included
    cell_area = sum(area * count for _, kind, count, area in design.usage if kind not in ("BLOCK", "CORE_SPACER"))
    spare_area = sum(spare["area"] for spare in design.spares.values())
    cell_area += spare_area
    percent = 100.0 * spare_area / cell_area if cell_area else 0.0
    low, high = AREA_LIMITS_PERCENT
    if not low <= percent <= high:
        problems.add("area", f"spare area {percent:.2f}% of the standard-cell area, outside {low}% to {high}%")

    # listing, room and usage tables
    write_listing(out / "spares.tsv", design, clusters)
    with open(out / "room.tsv", "w") as stream:
        stream.write("cluster\tclock\trole\tnet\tfanout\tlimit\n")
        for cluster, clock, nets, fanouts, stages in room:
            for role, net in nets.items():
                stream.write(f"{cluster}\t{clock}\t{role}\t{net}\t{fanouts.get(role, '-')}\t{design.fanout_limit}\n")
    by_master = Counter()
    area_by_master = Counter()
    for spare in design.spares.values():
        by_master[spare["master"]] += 1
        area_by_master[spare["master"]] += spare["area"]
    functions = Counter()
    logic = sorted(((count, master) for master, kind, count, _ in design.usage
                    if kind not in ("BLOCK", "CORE_SPACER") and not master.startswith(("sg13g2_tie", "sg13g2_antenna"))),
                   reverse=True)
    with open(out / "cell_usage.tsv", "w") as stream:
        stream.write("master\tfunction\tdesign_cells\n")
        for count, master in logic:
            functions[function_of(master)] += count
            stream.write(f"{master}\t{function_of(master)}\t{count}\n")

    print(f"{NAME}: spares by master: " + ", ".join(f"{master} {count} ({area_by_master[master]:.0f} um2)"
                                                   for master, count in sorted(by_master.items())))
    for cluster, clock, nets, fanouts, stages in room:
        flops = sorted(role for role in fanouts if role.startswith("scan_enable"))
        resets = sorted(role for role in fanouts if role.startswith("reset"))
        print(f"{NAME}: {cluster} {clock}: clock gate on {nets['clock']} {stages} stages below the port, fanouts: "
              f"clock {fanouts.get('clock', '-')}, gclk {fanouts.get('gclk', '-')}, "
              f"scan enable {' '.join(str(fanouts[role]) for role in flops)}, "
              f"reset {' '.join(str(fanouts[role]) for role in resets)} (limit {design.fanout_limit})")
    for clock, root in sorted(reset_roots.items()):
        print(f"{NAME}: {clock} reset network from {root[1]}")
    if changes:
        taken = Counter(cluster_of(name)[1] for name in changes.taken if name in design.spares)
        free = Counter(cluster_of(name)[1] for name in design.spares if name not in changes.taken)
        print(f"{NAME}: taken by {changes.path.name}: " +
              ", ".join(f"{function} {count}" for function, count in sorted(taken.items())))
        print(f"{NAME}: free: " + ", ".join(f"{function} {count}" for function, count in sorted(free.items())))
        flops = [spare["box"] for name, spare in design.spares.items()
                 if cluster_of(name)[1] == "flop" and name not in changes.taken]
        if flops:
            sites, far, worst = site_distances(design, flops, radius)
            print(f"{NAME}: worst distance to a free spare flop {worst[0]:.1f} um at ({worst[1]:.1f}, {worst[2]:.1f}), "
                  f"{far} of {sites} sites beyond {radius:.0f} um (not judged)")
        else:
            print(f"{NAME}: no free spare flop is left (not judged)")
    print(f"{NAME}: design cells by function: " +
          ", ".join(f"{function} {count}" for function, count in functions.most_common(TOP_FUNCTIONS)))

    worst = cover["worst"] if cover else (float("nan"), 0.0, 0.0)
    figure = (f"{len(boxes)} of {len(clusters)} clusters, {len(design.spares)} cells, {spare_area:.1f} um2, "
              f"{percent:.2f}% of {cell_area:.0f} um2 of standard cells, worst cover distance {worst[0]:.1f} um "
              f"(radius {radius:.0f} um)")
    if changes:
        figure += f", {len(changes.taken)} taken by {changes.path.name}"
    notes = [f"cover measured at the middle of {cover['sites'] if cover else 0} sites outside the macros"]
    if diodes:
        notes.append(f"{diodes} router antenna diodes on spare outputs")
    if repair_diodes:
        notes.append(f"{len(repair_diodes)} free spare diodes joined to nets of the change list by antenna repair, "
                     f"first {repair_diodes[0]}")
    (out / "problems.txt").write_text("".join(f"{line}\n" for line in problems.lines()))
    if problems:
        return report(NAME, False, f"{figure}: {problems.summary()}", notes)
    return report(NAME, True, figure, notes)


if __name__ == "__main__":
    guarded(NAME, check)
