"""Each case under tests/cases/check_floorplan spoils a copy of the placed layout or its chain list in one way,
and check_floorplan must fail on exactly the check that the case names."""
import contextlib
import io
import json
import os
import pathlib
import re
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))
import check_floorplan  # noqa: E402

CASES = sorted((ROOT / "tests" / "cases" / "check_floorplan").glob("*.json"))
ORIENT_NAMES = {value: key for key, value in check_floorplan.ORIENT.items()}


def built(name):
    value = os.environ.get(name)
    if not value or not pathlib.Path(value).is_file():
        raise AssertionError(f"{name} must name a file of the flow's build (run make check-floorplan)")
    return value


def lef_dir():
    value = os.environ.get("CHECK_LEF_DIR")
    if not value or not pathlib.Path(value).is_dir():
        raise AssertionError("CHECK_LEF_DIR must name the kit's LEF folder")
    return value


def run(def_file, chains):
    arguments = ["--def", def_file, "--floorplan-def", built("CHECK_FLOORPLAN_DEF"), "--chains", chains,
                 "--setup", str(ROOT / "flow" / "arf" / "setup.tcl"), "--lef-dir", lef_dir()]
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        code = check_floorplan.main(arguments)
    return code, output.getvalue()


def spoil(case, text, chains):
    if "macro_orient" in case:
        edit = case["macro_orient"]
        setup = check_floorplan.read_setup(ROOT / "flow" / "arf" / "setup.tcl")
        master = setup.getvar("ring_master" if edit["macro"][0] == "ring" else "store_master")
        pattern = re.compile(setup.getvar("ring_pattern" if edit["macro"][0] == "ring" else "store_pattern"))
        for match in re.finditer(rf"^    - (\S+) {master} \+ (\w+) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
            found = pattern.search(match.group(1))
            if found and found.group(1) == edit["macro"][1]:
                start, end = match.span(5)
                return text[:start] + ORIENT_NAMES.get(edit["orient"], edit["orient"]) + text[end:], chains
        raise AssertionError(f"no macro {edit['macro']} in the layout")
    if "pin_shift" in case or "pin_edge" in case:
        edit = case.get("pin_shift") or case["pin_edge"]
        name = re.escape(edit["pin"])
        match = re.search(rf"^    - {name} \+ NET .*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;", text, re.M | re.S)
        if not match:
            raise AssertionError(f"no placed pin {edit['pin']}")
        unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        status, x, y = match.group(1), int(match.group(2)), int(match.group(3))
        if "pin_shift" in case:
            x += round(edit["dx_um"] * unit)
        else:
            die = re.search(r"DIEAREA \( \S+ \S+ \) \( (\d+) (\d+) \)", text)
            x = int(die.group(1)) if edit["edge"] == "east" else 0
        replaced = match.group(0).replace(f"{status} ( {match.group(2)} {match.group(3)} )", f"{status} ( {x} {y} )")
        return text[:match.start()] + replaced + text[match.end():], chains
    if "chain_move" in case:
        edit = case["chain_move"]
        source = next(chain for chain in chains["chains"] if chain["index"] == edit["from"])
        target = next(chain for chain in chains["chains"] if chain["index"] == edit["to"])
        target["flops"].append(source["flops"].pop(0))
        return text, chains
    if "chain_end" in case:
        edit = case["chain_end"]
        found = [flop for chain in chains["chains"] for flop in chain["flops"] if edit["flop"] in flop]
        if len(found) != 1:
            raise AssertionError(f"{len(found)} flops named like {edit['flop']}")
        for chain in chains["chains"]:
            chain["flops"] = [flop for flop in chain["flops"] if flop != found[0]]
        next(chain for chain in chains["chains"] if chain["index"] == edit["chain"])["flops"].append(found[0])
        return text, chains
    raise AssertionError("case spoils nothing")


class CheckFloorplanCases(unittest.TestCase):
    def test_cases_exist(self):
        self.assertGreaterEqual(len(CASES), 1)

    def test_each_case_fails_its_check(self):
        placed = pathlib.Path(built("CHECK_PLACED_DEF")).read_text()
        chains = json.loads(pathlib.Path(built("CHECK_CHAINS")).read_text())
        for path in CASES:
            case = json.loads(path.read_text())
            with self.subTest(case=path.stem), tempfile.TemporaryDirectory() as folder:
                text, spoiled_chains = spoil(case, placed, json.loads(json.dumps(chains)))
                def_file = pathlib.Path(folder) / "spoiled.def"
                chain_file = pathlib.Path(folder) / "chains.json"
                def_file.write_text(text)
                chain_file.write_text(json.dumps(spoiled_chains))
                code, output = run(str(def_file), str(chain_file))
                self.assertEqual(code, 1, output)
                failures = [line for line in output.splitlines() if line.startswith("FAIL")]
                self.assertTrue(any(case["fails"] in line for line in failures), output)


if __name__ == "__main__":
    unittest.main()
