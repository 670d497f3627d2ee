#!/usr/bin/env python3
"""Compares the stream that a unit testbench recorded with the bit-exact model."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import arf_model as am  # noqa: E402


def read_stream(path):
    # the model starts from a core reset, so only what follows the last one is judged
    beats, strobes, outputs = [], [], []
    lengths = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "reset":
            beats, strobes, outputs = [], [], []
        elif fields[0] == "lengths":
            lengths = [int(value) for value in fields[1:]]
        elif fields[0] == "beat":
            beats.append((fields[1] == "1", int(fields[2], 16)))
        elif fields[0] == "strobe":
            strobes.append((int(fields[1]), int(fields[2])))
        elif fields[0] == "out":
            outputs.append(int(fields[1], 16))
        else:
            raise ValueError(f"unknown record in {path}: {line!r}")
    return beats, strobes, lengths, outputs


def main():
    path = Path(sys.argv[1])
    if not path.is_file():
        print(f"MODEL FAIL: no stream in {path}")
        return 1
    beats, strobes, lengths, outputs = read_stream(path)
    schedule = [(0, lengths)] if lengths else ()
    _, _, result = am.process(beats, strobes, lengths=schedule)
    expected = result.beats

    if not outputs:
        print("MODEL FAIL: no output beats were recorded")
        return 1
    for index, (recorded, modelled) in enumerate(zip(outputs, expected)):
        if recorded != modelled:
            print(f"MODEL FAIL: beat {index} is {am.unpack_beat(recorded)}, the model gives {am.unpack_beat(modelled)}")
            return 1
    if len(outputs) != len(expected):
        print(f"MODEL FAIL: {len(outputs)} beats recorded, the model gives {len(expected)}")
        return 1
    print(f"MODEL PASS: {len(outputs)} beats after the last core reset equal the model, {len(strobes)} strobes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
