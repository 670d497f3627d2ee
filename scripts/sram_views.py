"""Write run-time copies of the SRAM Liberty views with their output capacitance limit in picofarads.

The kit's SRAM views give max_capacitance in farads (6.4e-14) under a unit of 1 pF, so that no load
meets it and the resizer stops. Their load tables end at 0.064 pF, which is the limit meant.
"""
import argparse
import pathlib
import re

LIMIT = re.compile(r'(max_capacitance\s*:\s*")([0-9.eE+-]+)(")')


def convert(match):
    value = float(match.group(2))
    if value < 1e-6:
        value *= 1e12
    return f"{match.group(1)}{value:.4g}{match.group(3)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output_dir", type=pathlib.Path)
    parser.add_argument("views", nargs="+", type=pathlib.Path)
    args = parser.parse_args()
    args.output_dir.mkdir(parents=True, exist_ok=True)
    for view in args.views:
        text, count = LIMIT.subn(convert, view.read_text())
        if count == 0:
            raise SystemExit(f"{view}: no max_capacitance found")
        (args.output_dir / view.name).write_text(text)


if __name__ == "__main__":
    main()
