"""Copies the flat netlist with a probe that reports every net's value changes to the activity counter."""

import argparse
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*;\s*$")
WORD = 64


class ProbeError(Exception):
    pass


def net_names(lines):
    """Scalar nets of module arf in declaration order, as (Verilog reference, plain name)."""
    nets = []
    seen = set()
    inside = False
    for number, line in enumerate(lines, 1):
        if line.startswith("module "):
            if inside:
                raise ProbeError(f"line {number}: a second module; the netlist must be flat")
            inside = re.match(r"module\s+\\?([\w$]+)", line).group(1) == "arf"
            continue
        if not inside:
            continue
        if line.startswith("endmodule"):
            break
        stripped = line.strip()
        if not re.match(r"(input|output|inout|wire|reg|supply0|supply1|tri)\b", stripped):
            continue
        match = DECLARATION.match(line)
        if not match:
            raise ProbeError(f"line {number}: declaration not understood: {stripped}")
        name = match.group(5).strip()
        plain = name[1:] if name.startswith("\\") else name
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            step = -1 if high >= low else 1
            members = [(f"{name}[{bit}]", f"{plain}[{bit}]") for bit in range(high, low + step, step)]
        else:
            members = [(f"{name} " if name.startswith("\\") else name, plain)]
        for reference, plain_name in members:
            if plain_name in seen:
                continue
            seen.add(plain_name)
            nets.append((reference, plain_name))
    if not nets:
        raise ProbeError("no net of module arf found")
    return nets


def probe_lines(nets):
    lines = ["", " // activity probe",
             ' import "DPI-C" function void arf_power_word(input int index, input longint unsigned value);']
    words = []
    for start in range(0, len(nets), WORD):
        members = [reference for reference, _ in nets[start:start + WORD]]
        padding = WORD - len(members)
        concat = ", ".join(reversed(members))
        if padding:
            concat = f"{padding}'d0, {concat}"
        index = start // WORD
        words.append(index)
        lines.append(f" wire [63:0] arf_power_word_{index} = {{{concat}}};")
        lines.append(f" always @(arf_power_word_{index}) arf_power_word({index}, arf_power_word_{index});")
    # nets that never change, tie outputs among them, still need their level
    lines.append(" initial begin")
    lines.append("  #0.001;")
    for index in words:
        lines.append(f"  arf_power_word({index}, arf_power_word_{index});")
    lines.append(" end")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--out", type=Path, required=True, help="probed netlist")
    parser.add_argument("--nets", type=Path, required=True, help="index and name of each probed net")
    args = parser.parse_args()
    try:
        lines = args.netlist.read_text().splitlines()
        nets = net_names(lines)
        end = max(number for number, line in enumerate(lines) if line.startswith("endmodule"))
        probed = lines[:end] + probe_lines(nets) + lines[end:]
    except (OSError, ProbeError) as error:
        print(f"power_probe: FAIL {error}")
        return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(probed) + "\n")
    args.nets.write_text("".join(f"{index}\t{plain}\n" for index, (_, plain) in enumerate(nets)))
    print(f"power_probe: {len(nets)} nets in {(len(nets) + WORD - 1) // WORD} words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
