"""Power at the operating rate: the measurement bench and the locked workload on the final netlist,
each window's power from the sign-off's engine, views and parasitics, and the SRAM energy counted
from the simulation."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_tools import CheckFailed, cell_models, kit_models, openroad, require, run  # noqa: E402
import power_breakdown  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
POWER = ROOT / "tests" / "power"
CLOCK_GATE_MODEL = ROOT / "tests" / "netlist" / "sg13g2_slgcp_1.v"
CORE_NS = 8.138
TICK_CYCLES = 3840
FRAME_CYCLES = 16 * TICK_CYCLES
MIN_ANNOTATED = 0.95
GROUP_TOLERANCE = 0.01
# the engine weights state-dependent energies by products of duties, which is not linear in the window
COMPOSITION_TOLERANCE = 0.01
CADENCES = ("burst", "spread")
SRAM_MASTERS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")

# windows that each bench run must give, with their shortest length in core cycles
BENCH_WINDOWS = {"rate": 2 * FRAME_CYCLES, "idle": 2 * TICK_CYCLES}
IDLE_LIST = POWER / "idle_clocks.txt"
LISTED_UNLISTED = 8

# a stage run needs one measured frame and the idle window after it, so one cadence and one frame.
# The bench measures from frame 3 on.
STAGE_PLUSARGS = ["+cadence=burst", "+seed=1", "+verilator+seed+1", "+verilator+rand+reset+2", "+frames=1"]
STAGE_WINDOWS = {"idle": "idle", "frame": "frame3", "peak": "peak3"}

# the functional mode's drive and load, which the sign-off's port file gives port by port
PORTS_SDC = ("set_driving_cell -lib_cell sg13g2_buf_4 -pin X -input_transition_rise 0 -input_transition_fall 0 "
             "[all_inputs]\nset_load -pin_load 0.020 [all_outputs]\n")
MODE_SDC = ROOT / "constraints" / "arf_func.sdc"

# the enable pin of the kit's clock gate, which the idle case ties high on the unit gate of the moment
# loop, fit unit and output formatter
GATE_ENABLE = "GATE"
IDLE_CASE_GATE = "u_loop_gate.u_cell"

# set by --reuse: builds, runs and engine results already in the output folder are taken as they are
REUSE = False


class PowerFailed(Exception):
    pass


def platform_lib(name):
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        raise PowerFailed("FLOW_HOME is not set")
    return require(Path(flow) / "platforms" / "ihp-sg13g2" / "lib" / name, "Liberty")


# simulation

def verilator(top, sources, folder, threads, include=(), timeout=1800):
    folder = Path(folder)
    binary = folder / "obj" / "sim"
    if REUSE and binary.is_file():
        return binary
    binary.unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "--x-initial", "unique", "--x-assign", "unique", "-DFUNCTIONAL", "--timescale", "1ns/1ps",
               "--output-split", "20000", "--output-groups", str(threads), "-j", str(threads),
               "-CFLAGS", "-O1", "--top-module", top, "--Mdir", folder / "obj", "-o", "sim"]
    command += [f"-I{path}" for path in include]
    command += [require(path, "source") for path in sources]
    run(command, folder / "build.log", timeout)
    return require(binary, "simulator")


def rtl_sources(source):
    """The design's files, in design.json's order, from the rtl/ folder under source."""
    design = json.loads(require(ROOT / "design.json", "design description").read_text())
    rtl = Path(source) / "rtl"
    return [rtl / Path(name).name for name in design["files"]], [rtl]


def run_bench(binary, plusargs, folder, nets, timeout=3600):
    """Runs one simulation and returns its window folder; a failed run gives nothing."""
    folder = Path(folder)
    windows = folder / "windows"
    if REUSE and (windows / "PASSED").is_file():
        return windows, check_bench_log(folder / "run.log")
    shutil.rmtree(windows, ignore_errors=True)
    windows.mkdir(parents=True)
    command = ["prlimit", "--stack=unlimited", binary, *plusargs, f"+power_out={windows}"]
    if nets:
        command.append(f"+power_nets={nets}")
    try:
        run(command, folder / "run.log", timeout)
    except CheckFailed as error:
        raise PowerFailed(f"bench run {folder.name} failed: {error}")
    text = check_bench_log(folder / "run.log")
    if not (windows / "PASSED").is_file():
        reason = (windows / "FAILED").read_text().strip() if (windows / "FAILED").is_file() else "no result"
        raise PowerFailed(f"bench run {folder.name} wrote no windows: {reason}")
    return windows, text


# activity files

def read_activity(path, nets=None):
    """Header, duration and rows of one window; rejects a missing, short or time-high-less file."""
    path = Path(path)
    if not path.is_file():
        raise PowerFailed(f"activity file {path} is missing")
    lines = path.read_text().splitlines()
    header = {}
    rows = {}
    position = 0
    for position, line in enumerate(lines):
        fields = line.split("\t")
        if fields[0] == "net":
            if fields != ["net", "toggles", "high_ns"]:
                raise PowerFailed(f"{path}: window without time at 1 (header {line!r})")
            break
        header.setdefault(fields[0], []).append(fields[1:])
    else:
        raise PowerFailed(f"{path}: no net table")
    for line in lines[position + 1:]:
        fields = line.split("\t")
        if len(fields) != 3:
            raise PowerFailed(f"{path}: line not understood: {line!r}")
        try:
            rows[fields[0]] = (int(fields[1]), float(fields[2]))
        except ValueError:
            raise PowerFailed(f"{path}: line not understood: {line!r}")
    try:
        duration = float(header["duration_ns"][0][0])
    except (KeyError, IndexError, ValueError):
        raise PowerFailed(f"{path}: no duration")
    if duration <= 0:
        raise PowerFailed(f"{path}: empty window")
    if nets is not None:
        missing = [net for net in nets if net not in rows]
        if missing:
            raise PowerFailed(f"{path}: short activity file, {len(missing)} of {len(nets)} nets missing "
                              f"(first {missing[0]})")
    for net, (toggles, high) in rows.items():
        if high < -1e-6 or high > duration + 1e-3:
            raise PowerFailed(f"{path}: time at 1 of {net} is {high} ns in a {duration} ns window")
    return {"path": path, "duration_ns": duration, "rows": rows, "header": header}


def net_list(path):
    return [line.split("\t", 1)[1] for line in Path(path).read_text().splitlines()]


# SRAM energy from the enable states at each clock edge

def sram_clock_energies(liberty):
    """Rise energy of A_CLK in pJ for each (men, wen, ren) state that the view lists."""
    text = Path(liberty).read_text()
    start = re.search(r"\bpin\s*\(\s*A_CLK\s*\)", text)
    if not start:
        raise PowerFailed(f"{liberty}: no A_CLK pin")
    body = text[start.end():]
    depth = 0
    for index, character in enumerate(body):
        depth += character == "{"
        depth -= character == "}"
        if depth == 0 and character == "}":
            body = body[:index]
            break
    energies = {}
    for block in re.finditer(r'internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*"([^"]+)"\s*;(.*?)\}\s*\}', body, re.S):
        state = {}
        for term in block.group(1).split("&"):
            term = term.strip()
            state[term.lstrip("!").strip()] = 0 if term.startswith("!") else 1
        rise = re.search(r'rise_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([-0-9.eE+]+)', block.group(2), re.S)
        if not rise or set(state) != {"A_MEN", "A_WEN", "A_REN"}:
            raise PowerFailed(f"{liberty}: A_CLK power group not understood: {block.group(1)}")
        energies[(state["A_MEN"], state["A_WEN"], state["A_REN"])] = float(rise.group(1))
    if not energies:
        raise PowerFailed(f"{liberty}: no state-dependent A_CLK energy")
    return energies


def sram_count(path, masters, energies, duration):
    """Own macro clock energy per instance: edges in each enable state times that state's energy."""
    path = Path(path)
    if not path.is_file():
        raise PowerFailed(f"SRAM count {path} is missing")
    result = {}
    for line in path.read_text().splitlines()[1:]:
        instance, men, wen, ren, edges = line.split("\t")
        instance = re.sub(r"^.*?\bdut\.", "", instance).replace("\\", "").strip()
        state = (int(men), int(wen), int(ren))
        edges = int(edges)
        master = masters.get(instance)
        if master is None:
            raise PowerFailed(f"{path}: SRAM {instance} is not in the netlist")
        if edges and state not in energies[master]:
            raise PowerFailed(f"{path}: {instance} clocked {edges} times in state {state}, which its view does not list")
        entry = result.setdefault(instance, {"master": master, "edges": {}, "energy_pj": 0.0})
        entry["edges"]["".join(map(str, state))] = edges
        entry["energy_pj"] += edges * energies[master].get(state, 0.0)
    if set(result) != set(masters):
        raise PowerFailed(f"{path}: counts for {len(result)} of {len(masters)} SRAMs")
    for entry in result.values():
        entry["mw"] = entry["energy_pj"] / duration
    return result


# the engine

def engine(activity, out, views, threads="1", timeout=1800):
    variables = dict(views, POWER_ACTIVITY=activity["path"], POWER_OUT=out)
    if REUSE and Path(f"{out}.log").is_file() and Path(f"{out}.instances.tsv").is_file():
        text = Path(f"{out}.log").read_text(errors="replace")
    else:
        text = openroad(ROOT / "scripts" / "power_rate.tcl", f"{out}.log", timeout, threads, **variables)
    if "SCRIPT FINISHED" not in text:
        raise PowerFailed(f"power run for {activity['path']} did not finish, see {out}.log")
    match = re.search(r"^PINS (\d+) annotated (\d+)$", text, re.M)
    if not match:
        raise PowerFailed(f"power run for {activity['path']} gave no annotation count, see {out}.log")
    pins, annotated = int(match.group(1)), int(match.group(2))
    missed = Path(f"{out}.missed.txt").read_text().split()
    if pins == 0 or annotated / pins < MIN_ANNOTATED:
        raise PowerFailed(f"{activity['path']}: {annotated} of {pins} pins annotated, under "
                          f"{MIN_ANNOTATED:.0%}; missed pins in {out}.missed.txt (first {missed[:3]})")
    instances = []
    for line in Path(f"{out}.instances.tsv").read_text().splitlines()[1:]:
        name, cell, internal, switching, leakage, total = line.split("\t")
        instances.append((name, cell, float(internal), float(switching), float(leakage), float(total)))
    clock_share = {}
    for line in Path(f"{out}.macro_clock.tsv").read_text().splitlines()[1:]:
        name, total, without = line.split("\t")
        clock_share[name] = float(total) - float(without)
    return {"pins": pins, "annotated": annotated, "missed": len(missed), "instances": instances,
            "macro_clock_w": clock_share}


def sequential_cells(liberty):
    """Cells with a flip-flop or latch, the engine's sequential group; an integrated clock gate's latch
    leaves the cell in the combinational group."""
    cells = set()
    gates = set()
    cell = None
    for line in Path(liberty).read_text().splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
        elif cell and re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line):
            cells.add(cell)
        elif cell and re.match(r"\s*clock_gating_integrated_cell\s*:", line):
            gates.add(cell)
    if not cells:
        raise PowerFailed(f"{liberty}: no sequential cell")
    return cells - gates


def groups(result, sequential, clock_cells, own_macro=None):
    """The engine's groups in mW; the macro group by the engine and by the own count."""
    total = {"clock": 0.0, "sequential": 0.0, "combinational": 0.0, "macro": 0.0, "leakage": 0.0}
    for name, cell, internal, switching, leakage, power in result["instances"]:
        if cell.startswith("RM_IHPSG13_"):
            key = "macro"
        elif name in clock_cells:
            key = "clock"
        elif cell in sequential:
            key = "sequential"
        else:
            key = "combinational"
        total[key] += power * 1e3
        total["leakage"] += leakage * 1e3
    total["total"] = total["clock"] + total["sequential"] + total["combinational"] + total["macro"]
    total["macro_engine_clock_pin"] = sum(result["macro_clock_w"].values()) * 1e3
    if own_macro is not None:
        total["macro_own_clock_pin"] = sum(entry["mw"] for entry in own_macro.values())
        total["macro_own"] = total["macro"] - total["macro_engine_clock_pin"] + total["macro_own_clock_pin"]
        total["total_corrected"] = total["total"] - total["macro"] + total["macro_own"]
    return total


# checks on inputs that the flow never made, each of which must fail

def cases(out):
    out = Path(out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    folder = ROOT / "tests" / "cases" / "power_rate"
    nets = net_list(folder / "nets.tsv")
    read_activity(folder / "good.tsv", nets)
    failures = []

    def expect(name, action):
        try:
            action()
        except (PowerFailed, CheckFailed) as error:
            print(f"power_rate case {name}: refused as it must be: {error}")
            return
        failures.append(name)
        print(f"power_rate case {name}: FAIL, accepted")

    expect("missing activity file", lambda: read_activity(folder / "absent.tsv", nets))
    expect("short activity file", lambda: read_activity(folder / "short.tsv", nets))
    expect("window without time at 1", lambda: read_activity(folder / "no_high.tsv", nets))
    expect("bench run failed", lambda: check_bench_log(folder / "failed_run.log"))
    expect("bench run without a verdict", lambda: check_bench_log(folder / "cut_run.log"))
    lef = platform_lib("sg13g2_stdcell_typ_1p20V_25C.lib").parent.parent / "lef"
    views = {"POWER_LIBS": str(platform_lib("sg13g2_stdcell_typ_1p20V_25C.lib")),
             "POWER_LEFS": f"{require(lef / 'sg13g2_tech.lef', 'technology LEF')} {require(lef / 'sg13g2_stdcell.lef', 'cell LEF')}",
             "POWER_NETLIST": str(folder / "small.v"), "POWER_PORTS_SDC": ""}
    good = engine(read_activity(folder / "good.tsv", nets), out / "good", views)
    print(f"power_rate case good: {good['annotated']} of {good['pins']} pins annotated")
    expect("annotation under 95%", lambda: engine(read_activity(folder / "renamed.tsv"), out / "renamed", views))
    if failures:
        print(f"power_rate cases: FAIL, accepted: {', '.join(failures)}")
        return 1
    print("power_rate cases: PASS, every bad input refused")
    return 0


def check_bench_log(log):
    """The run's log, if its last bench line is BENCH PASS and none is BENCH FAIL."""
    text = Path(log).read_text(errors="replace") if Path(log).is_file() else ""
    bench_lines = [line for line in text.splitlines() if line.startswith("BENCH ")]
    if not bench_lines or bench_lines[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in bench_lines):
        raise PowerFailed(f"bench log {log} shows no pass")
    return text


def probe(netlist, out):
    """The netlist with the activity probe, as arf_probe.v in out, and its net list."""
    nets_path = Path(out) / "nets.tsv"
    if not (REUSE and (Path(out) / "arf_probe.v").is_file()):
        run([sys.executable, ROOT / "scripts" / "power_probe.py", netlist, "--out", Path(out) / "arf_probe.v",
             "--nets", nets_path], Path(out) / "probe.log", 600)
    return nets_path


def engine_clock_cells(views, out):
    """The engine's clock group: every cell with a clock on an output that is not held constant."""
    clock_cells = Path(out) / "clock_cells.txt"
    if not (REUSE and clock_cells.is_file()):
        openroad(ROOT / "scripts" / "power_rate.tcl", Path(out) / "clock_cells.log", 1800, "1",
                 **views, POWER_MODE_SDC=MODE_SDC, POWER_OUT=clock_cells)
    return set(require(clock_cells, "clock network list").read_text().split())


def netlist_masters(netlist):
    masters = {}
    for line in Path(netlist).read_text().splitlines():
        match = re.match(r"\s*(RM_IHPSG13_\w+)\s+\\?(\S+)", line)
        if match:
            masters[match.group(2)] = match.group(1)
    return masters


def sram_energies(libraries):
    energies = {}
    for library in libraries:
        master = re.search(r"\bcell\s*\(\s*\"?(\w+)", Path(library).read_text()).group(1)
        energies[master] = sram_clock_energies(library)
    return energies


def check_clock_network(design, clock_set, masters):
    traced = set(design.network.level)
    engine_clock = {name for name in clock_set if name not in masters}
    if traced != engine_clock:
        raise PowerFailed(f"the traced clock network and the engine's differ: {len(traced - engine_clock)} cells only "
                          f"traced ({sorted(traced - engine_clock)[:3]}), {len(engine_clock - traced)} only the "
                          f"engine's ({sorted(engine_clock - traced)[:3]})")


# registers whose clock runs in idle

def report_idle_clocks(result, lines, list_path, key, shown=None):
    """Prints the running registers by line of the list, or one line where the list takes the same ones as in an
    earlier window (shown, as key and result); returns the failure for registers on no line, or None."""
    list_path = Path(list_path).absolute()
    if list_path.is_relative_to(ROOT):
        list_path = list_path.relative_to(ROOT)
    print(f"power_rate idle clocks, {key}: {len(result.running)} registers and SRAMs clocked, "
          f"{len(lines) - len(result.unused)} of {len(lines)} lines of {list_path} in use")
    if shown is not None and shown[1].listed == result.listed:
        print(f"  the list takes the same registers as in {shown[0]}")
    else:
        for line in lines:
            count = len(result.listed[line.number])
            if count:
                print(f"  {count:5d}  {line.pattern:<50} {line.reason}")
    for line in result.unused:
        print(f"power_rate idle clocks, {key}: note: line {line.number} ({line.pattern}) matches no running register")
    if not result.unlisted:
        return None
    names = ", ".join(f"{name} ({f'below {gate}' if gate else 'ungated'})"
                      for name, gate in result.unlisted[:LISTED_UNLISTED])
    more = f" and {len(result.unlisted) - LISTED_UNLISTED} more" if len(result.unlisted) > LISTED_UNLISTED else ""
    return (f"{key}: {len(result.unlisted)} registers whose clock runs in idle are on no line of {list_path}: "
            f"{names}{more}")


def write_idle_clocks(result, lines, stem):
    """Every running register with its list line, and the table by line."""
    patterns = {line.number: line.pattern for line in lines}
    rows = [f"{name}\t{number}\t{patterns[number]}\n" for number, names in result.listed.items() for name in names]
    rows += [f"{name}\tnone\t{f'below {gate}' if gate else 'ungated'}\n" for name, gate in result.unlisted]
    Path(f"{stem}.tsv").write_text("instance\tline\tpattern\n" + "".join(sorted(rows)))
    power_breakdown.write_rst([power_breakdown.idle_clock_table(result, lines)], f"{stem}.rst")


def idle_clock_summary(result, lines):
    return {"running": len(result.running),
            "lines": {line.pattern: len(result.listed[line.number]) for line in lines},
            "unlisted": [name for name, _ in result.unlisted],
            "unused_lines": [line.pattern for line in result.unused]}


# power at a stage before routing

def stage_views(args, out):
    """The kit's typical views, and the engine's inputs for a stage: the netlist or the placed database, and the
    port loads and drives."""
    libraries = [platform_lib("sg13g2_stdcell_typ_1p20V_25C.lib"),
                 *(platform_lib(f"{master}_typ_1p20V_25C.lib") for master in SRAM_MASTERS)]
    ports = args.ports_sdc
    if ports is None:
        ports = out / "ports.sdc"
        ports.write_text(PORTS_SDC)
    views = {"POWER_LIBS": " ".join(map(str, libraries)), "POWER_PORTS_SDC": str(require(ports, "port loads"))}
    if args.odb:
        views.update(POWER_ODB=str(require(args.odb, "stage database")))
        return libraries, views
    lef = libraries[0].parent.parent / "lef"
    lefs = [lef / "sg13g2_tech.lef", lef / "sg13g2_stdcell.lef", *(lef / f"{master}.lef" for master in SRAM_MASTERS)]
    views.update(POWER_LEFS=" ".join(str(require(path, "LEF")) for path in lefs), POWER_NETLIST=str(args.netlist))
    return libraries, views


def estimated_parasitics(views, out):
    """The placed stage's wires, estimated once for every window."""
    spef = Path(out) / "estimated.spef"
    if not (REUSE and spef.is_file()):
        spef.unlink(missing_ok=True)
        openroad(ROOT / "scripts" / "power_rate.tcl", Path(out) / "estimate.log", 1800, "1", **views,
                 POWER_MODE_SDC=MODE_SDC, POWER_ESTIMATE_SPEF=spef, POWER_OUT=spef)
    return require(spef, "estimated parasitics")


def stage_windows(folder, nets):
    """The idle window and the measured frame's whole and peak windows of a stage run."""
    found = {name: read_activity(folder / f"{window}.tsv", nets) for name, window in STAGE_WINDOWS.items()}
    if found["idle"]["duration_ns"] < BENCH_WINDOWS["idle"] * CORE_NS * 0.999:
        raise PowerFailed(f"the idle window lasts {found['idle']['duration_ns']:.0f} ns, under "
                          f"{BENCH_WINDOWS['idle']} cycles")
    if abs(found["frame"]["duration_ns"] - FRAME_CYCLES * CORE_NS) > CORE_NS:
        raise PowerFailed(f"the frame window lasts {found['frame']['duration_ns']:.0f} ns, not {FRAME_CYCLES} cycles")
    return found


def measure_stage(args):
    started = time.monotonic()
    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    idle_lines = power_breakdown.read_idle_list(args.idle_list)
    bench = args.source / "tests" / "power"
    libraries, views = stage_views(args, out)

    # the probed netlist and its simulator, the engine's clock group and the traced design alongside
    nets_path = probe(args.netlist, out)
    nets = net_list(nets_path)
    sources = [CLOCK_GATE_MODEL, cell_models(out), *kit_models(), out / "arf_probe.v",
               bench / "arf_power_sram_count.sv", bench / "arf_power_tb.sv", bench / "activity.cpp"]
    with concurrent.futures.ThreadPoolExecutor(4) as pool:
        sessions = 3 if args.odb else 2
        built = pool.submit(verilator, "arf_power_tb", sources, out / "build", max(1, args.threads - sessions))
        clocks = pool.submit(engine_clock_cells, views, out)
        loaded = pool.submit(power_breakdown.load_design, args.netlist, None)
        estimated = pool.submit(estimated_parasitics, views, out) if args.odb else None
        binary, clock_set, design = built.result(), clocks.result(), loaded.result()
        window_views = dict(views, POWER_SPEF=str(estimated.result())) if estimated else views
    masters = netlist_masters(args.netlist)
    check_clock_network(design, clock_set, masters)
    prepared = time.monotonic()

    folder, text = run_bench(binary, STAGE_PLUSARGS, out / "run", nets_path)
    (out / "run.figures.txt").write_text(
        "".join(line + "\n" for line in text.splitlines() if line.startswith(("FIGURE", "WINDOW", "BENCH"))))
    windows = stage_windows(folder, nets)
    simulated = time.monotonic()

    # the idle list first, since it needs no engine
    idle_activity = power_breakdown.read_activity(windows["idle"]["path"])
    result = power_breakdown.idle_clocks(design, idle_activity, idle_lines)
    write_idle_clocks(result, idle_lines, out / "idle.clocks")
    failures = []
    failure = report_idle_clocks(result, idle_lines, args.idle_list, "idle")
    if failure:
        failures.append(failure)

    # each window's power, with the SRAM clock energy by count
    engine_out = out / "engine"
    engine_out.mkdir(exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        submitted = {name: pool.submit(engine, activity, engine_out / name, window_views)
                     for name, activity in windows.items()}
        results = {name: future.result() for name, future in submitted.items()}
    energies = sram_energies(libraries[1:])
    sequential = sequential_cells(libraries[0])
    summary = {"netlist": str(args.netlist), "odb": str(args.odb) if args.odb else None,
               "parasitics": "estimated from placement" if args.odb else "none", "windows": {}}
    for name, activity in windows.items():
        counted = sram_count(activity["path"].with_name(f"{activity['path'].stem}.sram.tsv"), masters, energies,
                             activity["duration_ns"])
        summary["windows"][name] = {"window": activity["path"].stem, "duration_ns": activity["duration_ns"],
                                    "pins": results[name]["pins"], "annotated": results[name]["annotated"],
                                    "groups_mw": groups(results[name], sequential, clock_set, counted)}
    power = power_breakdown.read_power(engine_out / "idle.instances.tsv", design)
    offenders, switching = power_breakdown.idle_check(design, idle_activity, power)
    if offenders:
        failures.append(f"idle: {len(offenders)} drivers of silent gated leaf nets draw {switching * 1e3:.6f} mW "
                        f"of switching power")
    summary["idle_clocks"] = idle_clock_summary(result, idle_lines)
    summary["idle_clocks"]["check"] = "FAIL" if failure else "PASS"
    summary["seconds"] = {"build": round(prepared - started), "run": round(simulated - prepared),
                          "engine": round(time.monotonic() - simulated)}
    (out / "summary.json").write_text(json.dumps(summary, indent=1, sort_keys=True))
    table = stage_text(summary)
    (out / "results.rst").write_text(table)
    print(table, end="")
    print(f"power_rate stage: build {summary['seconds']['build']} s, bench run {summary['seconds']['run']} s, "
          f"engine {summary['seconds']['engine']} s")
    if failures:
        raise PowerFailed("; ".join(failures))
    print(f"power_rate stage: PASS, results in {out / 'results.rst'}")
    return 0


def stage_text(summary):
    label = "placed stage, wires estimated from placement" if summary["odb"] else "netlist without wires"
    lines = [f"Power at the stage ({label}), mW; the corrected total takes the SRAM clock energy from the own count",
             "", "| window | us | engine total | corrected total | clock | sequential | combinational | macro, engine "
             "| SRAM clock, own count | pins annotated |", "|---|---|---|---|---|---|---|---|---|---|"]
    for name in STAGE_WINDOWS:
        window = summary["windows"][name]
        group = window["groups_mw"]
        lines.append(f"| {name} ({window['window']}) | {window['duration_ns'] / 1e3:.1f} | {group['total']:.3f} | "
                     f"{group['total_corrected']:.3f} | {group['clock']:.3f} | {group['sequential']:.3f} | "
                     f"{group['combinational']:.3f} | {group['macro']:.3f} | {group['macro_own_clock_pin']:.3f} | "
                     f"{window['annotated']} of {window['pins']} |")
    idle = summary["idle_clocks"]
    lines += ["", f"Idle list: {idle['check']}, {idle['running']} registers and SRAMs clocked in idle, "
              f"{len(idle['unlisted'])} on no line, {len(idle['unused_lines'])} lines matching none"]
    return "\n".join(lines) + "\n"


# a clock gate held open, which no output shows, must fail the idle list

def tie_enable(text, gate):
    """The netlist text with the gate's enable pin tied high; the instance and its pin must occur exactly once."""
    found = list(re.finditer(rf"(?<![\w$.\\])\\?{re.escape(gate)}\s*\(", text))
    if len(found) != 1:
        raise PowerFailed(f"the netlist places {gate} {len(found)} times")
    start = found[0].end()
    end = text.index(";", start)
    body = text[start:end]
    pins = list(re.finditer(rf"\.{GATE_ENABLE}\s*\(\s*(\\\S+\s|[^()\s\\]+)\s*\)", body))
    if len(pins) != 1:
        raise PowerFailed(f"{gate} has {len(pins)} connections of its pin {GATE_ENABLE}")
    pin = pins[0]
    return text[:start] + body[:pin.start()] + f".{GATE_ENABLE}(1'b1)" + body[pin.end():] + text[end:]


def idle_case(args):
    started = time.monotonic()
    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    idle_lines = power_breakdown.read_idle_list(args.idle_list)
    design = power_breakdown.load_design(args.netlist, None)
    gate = design.netlist.instances.get(args.gate)
    if gate is None or gate.cell.kind != "clock gate":
        raise PowerFailed(f"{args.gate} is no clock gate of {args.netlist}")
    below = sorted(sink.instance for sink in design.network.below.get(args.gate, []))
    if not below:
        raise PowerFailed(f"no register is clocked through {args.gate}")
    listed = [name for name in below if any(line.expression.fullmatch(name) for line in idle_lines)]
    if listed:
        raise PowerFailed(f"the idle list names {listed[0]}, below {args.gate}, so the case could pass")
    tied = out / "tied.v"
    tied.write_text(tie_enable(args.netlist.read_text(), args.gate))

    # both netlists probed, built and run side by side
    models = cell_models(out)
    runs = {"untouched": args.netlist, "tied": tied}
    half = max(1, args.threads // 2)

    def simulate(name, netlist):
        folder = out / name
        nets_path = probe(netlist, folder)
        sources = [CLOCK_GATE_MODEL, models, *kit_models(), folder / "arf_probe.v", POWER / "arf_power_sram_count.sv",
                   POWER / "arf_power_tb.sv", POWER / "activity.cpp"]
        binary = verilator("arf_power_tb", sources, folder / "build", half)
        windows, _ = run_bench(binary, STAGE_PLUSARGS, folder / "run", nets_path)
        return power_breakdown.idle_clocks(design, power_breakdown.read_activity(windows / "idle.tsv"), idle_lines)

    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        submitted = {name: pool.submit(simulate, name, netlist) for name, netlist in runs.items()}
        results = {name: future.result() for name, future in submitted.items()}

    failures = []
    untouched = results["untouched"]
    if report_idle_clocks(untouched, idle_lines, args.idle_list, "untouched idle"):
        failures.append("the untouched netlist fails the idle list")
    else:
        print("power_rate idle-case untouched: PASS, every register clocked in idle is on the list")
    refusal = report_idle_clocks(results["tied"], idle_lines, args.idle_list, "tied idle", ("untouched idle", untouched))
    if refusal:
        print(f"power_rate idle-case tied: the idle list refuses it: {refusal}")
    named = {name for name, _ in results["tied"].unlisted}
    missed = [name for name in below if name not in named]
    if missed:
        failures.append(f"with {args.gate} held open the idle list misses {len(missed)} of its {len(below)} "
                        f"registers (first {missed[0]})")
    else:
        print(f"power_rate idle-case tied: refused as it must be, all {len(below)} registers below {args.gate} named")
    others = sorted(named - set(below))
    if others:
        print(f"power_rate idle-case tied: note: {len(others)} more registers run, first {others[0]}")
    print(f"power_rate idle-case: {time.monotonic() - started:.0f} s")
    if failures:
        raise PowerFailed("; ".join(failures))
    print(f"power_rate idle-case: PASS, the idle list refuses {args.gate} held open and accepts the untouched netlist")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    measure = sub.add_parser("measure")
    measure.add_argument("--netlist", type=Path, required=True)
    measure.add_argument("--source", type=Path, required=True, help="the folder that holds the design's rtl/ and tb/")
    measure.add_argument("--changes", type=Path, help="the change list of a metal-only ECO on the netlist, if any")
    measure.add_argument("--signoff", type=Path, required=True, help="the sign-off's output of this design")
    measure.add_argument("--out", type=Path, required=True)
    measure.add_argument("--threads", type=int, default=8)
    measure.add_argument("--jobs", type=int, default=6)
    measure.add_argument("--idle-list", type=Path, default=IDLE_LIST, help="registers whose clock may run in idle")
    measure.add_argument("--reuse", action="store_true", help="take builds, runs and window results already in --out")
    rtl = sub.add_parser("rtl")
    rtl.add_argument("--source", type=Path, required=True)
    rtl.add_argument("--out", type=Path, required=True)
    rtl.add_argument("--threads", type=int, default=4)
    rtl.add_argument("--frames", type=int, default=1)
    bad = sub.add_parser("cases")
    bad.add_argument("--out", type=Path, required=True)
    stage = sub.add_parser("stage", help="power of a netlist before routing, one frame and the idle window")
    stage.add_argument("--netlist", type=Path, required=True)
    stage.add_argument("--odb", type=Path, help="the placed or tree-stage database of the netlist")
    stage.add_argument("--source", type=Path, default=ROOT, help="the folder that holds the bench in tests/power/")
    stage.add_argument("--ports-sdc", type=Path, help="port loads and drives, the sign-off's power/ports.sdc if any")
    stage.add_argument("--idle-list", type=Path, default=IDLE_LIST)
    stage.add_argument("--out", type=Path, required=True)
    stage.add_argument("--threads", type=int, default=6)
    stage.add_argument("--jobs", type=int, default=3)
    stage.add_argument("--reuse", action="store_true", help="take the build, run and window results already in --out")
    case = sub.add_parser("idle-case", help="a clock gate held open in a synthesis netlist must fail the idle list")
    case.add_argument("--netlist", type=Path, required=True)
    case.add_argument("--gate", default=IDLE_CASE_GATE)
    case.add_argument("--idle-list", type=Path, default=IDLE_LIST)
    case.add_argument("--out", type=Path, required=True)
    case.add_argument("--threads", type=int, default=6)
    args = parser.parse_args()
    try:
        if args.command == "cases":
            return cases(args.out)
        if args.command == "rtl":
            return measure_rtl(args)
        if args.command == "idle-case":
            return idle_case(args)
        global REUSE
        REUSE = args.reuse
        if args.command == "stage":
            return measure_stage(args)
        return measure_netlist(args)
    except (PowerFailed, CheckFailed, power_breakdown.BreakdownError, OSError) as error:
        print(f"power_rate: FAIL {error}")
        return 1


def measure_rtl(args):
    """The bench on the RTL, a short window of each cadence, checked but not measured."""
    files, include = rtl_sources(args.source)
    sources = [CLOCK_GATE_MODEL, *kit_models(), *files, POWER / "arf_power_sram_count.sv", POWER / "arf_power_tb.sv",
               POWER / "activity.cpp"]
    binary = verilator("arf_power_tb", sources, args.out / "rtl", args.threads, include)
    for cadence in CADENCES:
        windows, text = run_bench(binary, [f"+cadence={cadence}", "+seed=1", "+verilator+seed+1",
                                           "+verilator+rand+reset+2", f"+frames={args.frames}"],
                                  args.out / f"rtl-{cadence}", None)
        print(f"power_rate rtl {cadence}: BENCH PASS, windows {sorted(p.stem for p in windows.glob('*.tsv') if '.sram' not in p.name)}")
    print("power_rate rtl: PASS")
    return 0


def measure_netlist(args):
    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    idle_lines = power_breakdown.read_idle_list(args.idle_list)
    signoff = args.signoff
    report = json.loads(require(signoff / "report.json", "sign-off report").read_text())
    figures = report["figures"]

    # the probed netlist and both simulators
    nets_path = probe(args.netlist, out)
    nets = net_list(nets_path)
    models = cell_models(out)
    common = [CLOCK_GATE_MODEL, models, *kit_models(), out / "arf_probe.v", POWER / "arf_power_sram_count.sv"]
    tops = {"bench": ("arf_power_tb", [*common, POWER / "arf_power_tb.sv", POWER / "activity.cpp"]),
            "locked": ("arf_power_locked", [*common, args.source / "tb" / "arf_tb.sv", POWER / "arf_power_locked.sv",
                                            POWER / "activity.cpp"])}
    half = max(1, args.threads // 2)
    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        built = {name: pool.submit(verilator, top, sources, out / f"build-{name}", half)
                 for name, (top, sources) in tops.items()}
        binaries = {name: future.result() for name, future in built.items()}

    # the runs: both cadences of the measurement bench, and the locked workload as sign-off runs it
    runs = {cadence: (binaries["bench"], [f"+cadence={cadence}", "+seed=1", "+verilator+seed+1",
                                          "+verilator+rand+reset+2"]) for cadence in CADENCES}
    runs["workload"] = (binaries["locked"], ["+verilator+seed+1", "+test=workload", f"+period_ns={CORE_NS}"])
    with concurrent.futures.ThreadPoolExecutor(len(runs)) as pool:
        started = {name: pool.submit(run_bench, binary, plusargs, out / f"run-{name}", nets_path)
                   for name, (binary, plusargs) in runs.items()}
        finished = {name: future.result() for name, future in started.items()}

    windows = {}
    for name, (folder, text) in finished.items():
        (out / f"run-{name}.figures.txt").write_text(
            "".join(line + "\n" for line in text.splitlines() if line.startswith(("FIGURE", "WINDOW", "BENCH"))))
        for path in sorted(folder.glob("*.tsv")):
            if path.name.endswith(".sram.tsv"):
                continue
            windows[f"{name}/{path.stem}"] = read_activity(path, nets)
    for cadence in CADENCES:
        for window, cycles in BENCH_WINDOWS.items():
            key = f"{cadence}/{window}"
            if key not in windows:
                raise PowerFailed(f"the {cadence} run gave no window {window}")
            if windows[key]["duration_ns"] < cycles * CORE_NS * 0.999:
                raise PowerFailed(f"window {key} lasts {windows[key]['duration_ns']:.0f} ns, under {cycles} cycles")
        if not any(key.startswith(f"{cadence}/peak") for key in windows):
            raise PowerFailed(f"the {cadence} run gave no peak window")

    # the clock network once, then every window in a session of its own
    libraries = [platform_lib("sg13g2_stdcell_typ_1p20V_25C.lib"),
                 *sorted(require(path, "macro view") for path in (signoff / "power").glob("macro*.lib"))]
    views = {"POWER_LIBS": " ".join(map(str, libraries)),
             "POWER_ODB": str(require(signoff / "layout" / "final.odb", "sign-off database")),
             "POWER_SPEF": str(require(signoff / "parasitics" / "typ_1p20V_25C.spef", "typical parasitics")),
             "POWER_PORTS_SDC": str(require(signoff / "power" / "ports.sdc", "port loads"))}
    clock_set = engine_clock_cells(views, out)
    engine_out = out / "engine"
    engine_out.mkdir(exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        started = {key: pool.submit(engine, activity, engine_out / key.replace("/", "."), views)
                   for key, activity in windows.items()}
        results = {key: future.result() for key, future in started.items()}

    # the SRAM energy by count
    energies = sram_energies(libraries[1:])
    masters = netlist_masters(args.netlist)
    sequential = sequential_cells(libraries[0])
    summary = {"figures_signoff": {key: figures[key] for key in figures if key.endswith("power_mw")},
               "energies_pj": {master: {"".join(map(str, state)): value for state, value in table.items()}
                               for master, table in energies.items()},
               "windows": {}}
    for key, activity in windows.items():
        run_name, window = key.split("/")
        counted = sram_count(activity["path"].with_name(f"{window}.sram.tsv"), masters, energies,
                             activity["duration_ns"])
        result = results[key]
        summary["windows"][key] = {
            "duration_ns": activity["duration_ns"],
            "intervals": activity["header"].get("interval_ns", []),
            "pins": result["pins"], "annotated": result["annotated"],
            "groups_mw": groups(result, sequential, clock_set, counted),
            "sram": counted,
            "macro_engine_mw": {name: sum(row[5] for row in result["instances"] if row[0] == name) * 1e3
                                for name in masters},
            "macro_engine_clock_mw": {name: value * 1e3 for name, value in result["macro_clock_w"].items()},
        }

    # the breakdown tables, and in idle no switching power on a silent gated leaf net
    design = power_breakdown.load_design(args.netlist, args.changes)
    check_clock_network(design, clock_set, masters)
    tables = out / "tables"
    tables.mkdir(exist_ok=True)
    for key, activity in windows.items():
        power = power_breakdown.read_power(engine_out / f"{key.replace('/', '.')}.instances.tsv", design)
        net_activity = power_breakdown.read_activity(activity["path"])
        power_breakdown.write_rst(power_breakdown.breakdown(design, power, net_activity),
                                  tables / f"{key.replace('/', '.')}.rst")
        entry = summary["windows"][key]
        offenders, switching = power_breakdown.idle_check(design, net_activity, power)
        entry["silent_gated_switching_mw"] = switching * 1e3
        entry["silent_gated_offenders"] = [list(map(str, item)) for item in offenders[:20]]
    for cadence in CADENCES:
        entry = summary["windows"][f"{cadence}/idle"]
        if entry["silent_gated_offenders"]:
            raise PowerFailed(f"{cadence} idle: {len(entry['silent_gated_offenders'])} drivers of silent gated "
                              f"leaf nets draw {entry['silent_gated_switching_mw']:.6f} mW of switching power")

    # registers whose clock runs in idle, each on a line of the list
    idle_failures = []
    shown = None
    for cadence in CADENCES:
        key = f"{cadence}/idle"
        result = power_breakdown.idle_clocks(design, power_breakdown.read_activity(windows[key]["path"]), idle_lines)
        write_idle_clocks(result, idle_lines, tables / f"{cadence}.idle.clocks")
        failure = report_idle_clocks(result, idle_lines, args.idle_list, key, shown)
        shown = shown or (key, result)
        summary["windows"][key]["idle_clocks"] = idle_clock_summary(result, idle_lines)
        if failure:
            idle_failures.append(failure)

    # trust: the locked workload against the sign-off's own groups
    workload = summary["windows"]["workload/workload"]["groups_mw"]
    comparison = {}
    for group in ("clock", "sequential", "combinational"):
        signed = figures[f"{group}_power_mw"]
        comparison[group] = {"harness": workload[group], "signoff": signed,
                             "difference": workload[group] / signed - 1}
    summary["workload_against_signoff"] = comparison
    summary["macro_mw_added"] = macro_added(summary["windows"]["workload/workload"])
    summary["frames"] = frame_energies(summary["windows"])
    (out / "summary.json").write_text(json.dumps(summary, indent=1, sort_keys=True))
    (out / "results.rst").write_text(results_text(summary))
    failed = [group for group, entry in comparison.items() if abs(entry["difference"]) > GROUP_TOLERANCE]
    for group, entry in comparison.items():
        print(f"power_rate workload {group}: {entry['harness']:.3f} mW against sign-off {entry['signoff']:.3f} mW "
              f"({entry['difference']:+.2%})")
    if failed:
        raise PowerFailed(f"the locked workload through this harness misses the sign-off's {', '.join(failed)} "
                          f"group by more than {GROUP_TOLERANCE:.0%}")
    for frame in summary["frames"]:
        if abs(frame["composition"]) > COMPOSITION_TOLERANCE:
            raise PowerFailed(f"{frame['window']}: its phases add up to {frame['composition']:+.2%} of the whole frame's "
                              f"energy, more than {COMPOSITION_TOLERANCE:.0%}")
    if idle_failures:
        raise PowerFailed("; ".join(idle_failures))
    print(f"power_rate: PASS, {len(windows)} windows, results in {out / 'results.rst'} and {out / 'summary.json'}")
    return 0


def macro_added(workload):
    """Power to add to each copy of a master so that the engine's macro group equals the own count."""
    added = {}
    for instance, entry in workload["sram"].items():
        master = added.setdefault(entry["master"], {"copies": 0, "own_mw": 0.0, "engine_mw": 0.0})
        master["copies"] += 1
        master["own_mw"] += entry["mw"]
        master["engine_mw"] += workload["macro_engine_clock_mw"][instance]
    for master in added.values():
        master["per_copy_mw"] = (master["own_mw"] - master["engine_mw"]) / master["copies"]
    return added


def frame_energies(windows):
    """Each measured frame's energy by phase, and how far the phases' sum is from the whole frame."""
    frames = []
    for key in sorted(windows):
        run_name, window = key.split("/")
        match = re.fullmatch(r"frame(\d+)", window)
        if not match:
            continue
        index = match.group(1)
        whole = windows[key]
        entry = {"window": key, "duration_ns": whole["duration_ns"],
                 "energy_nj": whole["groups_mw"]["total_corrected"] * whole["duration_ns"] * 1e-3,
                 "engine_energy_nj": whole["groups_mw"]["total"] * whole["duration_ns"] * 1e-3, "phases": {}}
        for phase in ("writer", "processing", "idle"):
            part = windows.get(f"{run_name}/{phase}{index}")
            if part is None:
                raise PowerFailed(f"{key} has no {phase} phase")
            entry["phases"][phase] = {"duration_ns": part["duration_ns"],
                                      "energy_nj": part["groups_mw"]["total_corrected"] * part["duration_ns"] * 1e-3}
        span = sum(phase["duration_ns"] for phase in entry["phases"].values())
        if abs(span - whole["duration_ns"]) > 0.01:
            raise PowerFailed(f"{key}: its phases last {span:.2f} ns, the frame {whole['duration_ns']:.2f} ns")
        entry["composition"] = sum(phase["energy_nj"] for phase in entry["phases"].values()) / entry["energy_nj"] - 1
        frames.append(entry)
    if not frames:
        raise PowerFailed("no measured frame")
    return frames


def results_text(summary):
    lines = ["Windows (mW; the corrected total takes the SRAM clock energy from the own count)", ""]
    lines.append("| window | ns | engine total | corrected total | clock | sequential | combinational | macro, engine "
                 "| macro, own | leakage | pins annotated |")
    lines.append("|---|---|---|---|---|---|---|---|---|---|---|")
    for key, window in sorted(summary["windows"].items()):
        group = window["groups_mw"]
        lines.append(f"| {key} | {window['duration_ns']:.1f} | {group['total']:.3f} | {group['total_corrected']:.3f} | "
                     f"{group['clock']:.3f} | {group['sequential']:.3f} | {group['combinational']:.3f} | "
                     f"{group['macro']:.3f} | {group['macro_own']:.3f} | {group['leakage']:.3f} | "
                     f"{window['annotated']} of {window['pins']} |")
    lines += ["", "Frames (nJ, corrected)", "",
              "| frame | writer | processing | idle | sum of phases | whole frame | difference |", "|---|---|---|---|---|---|---|"]
    for frame in summary["frames"]:
        phases = frame["phases"]
        total = sum(phase["energy_nj"] for phase in phases.values())
        lines.append(f"| {frame['window']} | {phases['writer']['energy_nj']:.1f} | {phases['processing']['energy_nj']:.1f} | "
                     f"{phases['idle']['energy_nj']:.1f} | {total:.1f} | {frame['energy_nj']:.1f} | {frame['composition']:+.2%} |")
    lines += ["", "SRAM clock energy on the locked workload, added to each copy", "",
              "| master | copies | own count (mW) | engine (mW) | added a copy (mW) |", "|---|---|---|---|---|"]
    for master, entry in sorted(summary["macro_mw_added"].items()):
        lines.append(f"| {master} | {entry['copies']} | {entry['own_mw']:.4f} | {entry['engine_mw']:.4f} | "
                     f"{entry['per_copy_mw']:.4f} |")
    lines += ["", "Locked workload against the sign-off", "", "| group | harness (mW) | sign-off (mW) | difference |",
              "|---|---|---|---|"]
    for group, entry in summary["workload_against_signoff"].items():
        lines.append(f"| {group} | {entry['harness']:.3f} | {entry['signoff']:.3f} | {entry['difference']:+.3%} |")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    sys.exit(main())
