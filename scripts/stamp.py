"""Run a flow stage again only when the content of its inputs or its command has changed."""
import argparse
import hashlib
import pathlib
import subprocess
import sys


def digest(command, inputs):
    total = hashlib.sha256()
    total.update("\0".join(command).encode())
    for name in sorted(set(inputs)):
        path = pathlib.Path(name)
        if not path.is_file():
            raise SystemExit(f"stamp: input {name} is missing")
        total.update(f"\0{name}\0".encode())
        with path.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--log", type=pathlib.Path)
    argv = sys.argv[1:]
    if "--" not in argv:
        raise SystemExit("stamp: give the command after --")
    split = argv.index("--")
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]
    if not command:
        raise SystemExit("stamp: no command")

    wanted = digest(command, args.inputs)
    outputs_exist = all(pathlib.Path(name).is_file() for name in args.outputs)
    if outputs_exist and args.stamp.is_file() and args.stamp.read_text().strip() == wanted:
        print(f"{args.stamp.name}: up to date")
        return 0

    args.stamp.unlink(missing_ok=True)
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    print(f"{args.stamp.name}: running {command[0]}", flush=True)
    if args.log:
        args.log.parent.mkdir(parents=True, exist_ok=True)
        with args.log.open("w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    else:
        result = subprocess.run(command)
    if result.returncode != 0:
        where = f", see {args.log}" if args.log else ""
        print(f"{args.stamp.name}: failed with exit code {result.returncode}{where}", file=sys.stderr)
        return result.returncode
    missing = [name for name in args.outputs if not pathlib.Path(name).is_file()]
    if missing:
        print(f"{args.stamp.name}: did not write {' '.join(missing)}", file=sys.stderr)
        return 1
    args.stamp.write_text(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
