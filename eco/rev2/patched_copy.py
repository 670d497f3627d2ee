#!/usr/bin/env python3
"""Copy the design and bench that design.json names, patch the copy, and write its design.json."""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--patch", type=Path, required=True, help="a patch for patch -p1 from the project's root")
    parser.add_argument("--out", type=Path, required=True, help="folder of the patched copy")
    parser.add_argument("--design-out", type=Path, required=True, help="design.json that names the copy")
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    bench = design["bench"]
    files = design["files"] + bench["files"]
    folders = design["inc"] + bench["inc"]

    if args.out.exists():
        shutil.rmtree(args.out)
    for folder in folders:
        shutil.copytree(folder, args.out / folder, dirs_exist_ok=True)
    for name in files:
        (args.out / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(name, args.out / name)

    # a hunk that does not apply exactly fails the copy
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                             "-d", str(args.out), "-i", str(args.patch.resolve())],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="", file=sys.stderr)
        sys.exit(f"patched_copy: {args.patch} does not apply to {args.out}")
    rejects = sorted(args.out.rglob("*.rej")) + sorted(args.out.rglob("*.orig"))
    if rejects:
        sys.exit(f"patched_copy: {args.patch} left {rejects[0]}")
    patched = {line.split()[1].split("/", 1)[1] for line in args.patch.read_text().splitlines()
               if line.startswith("+++ ")}
    outside = sorted(name for name in patched if name not in files)
    if outside:
        sys.exit(f"patched_copy: {args.patch} changes {outside[0]}, which design.json does not name")

    # vectors stay in tests/cases at the root, where the bench reads them
    root = args.out.as_posix()
    design["files"] = [f"{root}/{name}" for name in design["files"]]
    design["inc"] = [f"{root}/{name}" for name in design["inc"]]
    bench["files"] = [f"{root}/{name}" for name in bench["files"]]
    bench["inc"] = [f"{root}/{name}" for name in bench["inc"]]
    args.design_out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"patched_copy: {len(patched)} files patched in {args.out}, {args.design_out} written")


if __name__ == "__main__":
    main()
