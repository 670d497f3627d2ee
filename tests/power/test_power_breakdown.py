#!/usr/bin/env python3
"""Unit and clock-level breakdown of a small hand-made netlist of top arf."""

import sys
import tempfile
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "power_breakdown"
sys.path.insert(0, str(ROOT / "scripts"))

import power_breakdown as pb  # noqa: E402

LIBERTIES = (CASE / "cells.lib", CASE / "sram.lib")
SCRATCH = tempfile.TemporaryDirectory(prefix="power_breakdown_")

ROWS = {
    "u_a.data_q[0]_reg": "u_a", "u_a.data_q[1]_reg": "u_a", "_12_": "u_a", "_13_": "u_a",
    "u_b.count_q_reg": "u_b", "u_b.u_store.u_macro": "u_b", "_10_": "u_b", "place1": "u_b", "place2": "u_b",
    "_11_": "u_b",
    "u_f.sync_q_reg": "u_f", "spare_c00_inv_0": "u_f",
    "clkbuf_0_clk_core": "clock tree", "clkload0": "clock tree", "u_a.u_gate.u_cell_copy1": "clock tree",
    "clkbuf_leaf_1": "clock tree", "clkbuf_pad_2": "clock tree", "clkbuf_leaf_3": "clock tree",
    "clkbuf_sram_root": "clock tree", "clkbuf_sram_1": "clock tree", "clkbuf_0_clk_fabric": "clock tree",
    "spare_c00_tielo_0": "spare cells", "spare_c00_gate_0": "spare cells", "spare_c00_flop_0": "spare cells",
    "fanout7": "spare cells",
    "u_a.data_q[1]_reg_7": "tie cells",
    "FILLER_0_0": "physical", "ANTENNA_1": "physical",
    "output9": "ports",
    "_14_": "unassigned",
}

LEVELS = {
    "clkbuf_0_clk_core": "root buffers and trunk", "clkload0": "root buffers and trunk",
    "u_a.u_gate.u_cell_copy1": "gate copies", "clkbuf_leaf_1": "leaf buffers below gates",
    "clkbuf_pad_2": "ungated leaf buffers", "clkbuf_leaf_3": "ungated leaf buffers",
    "clkbuf_sram_root": "SRAM clock chains", "clkbuf_sram_1": "SRAM clock chains",
    "clkbuf_0_clk_fabric": "ungated leaf buffers",
}


def design():
    return pb.load_design(CASE / "arf.v", CASE / "changes.txt", LIBERTIES)


def power(loaded):
    return pb.read_power(CASE / "instances.tsv", loaded)


def table_rows(table):
    return {row[0]: row[1:] for row in table.rows}


def raises(text, action):
    try:
        action()
    except pb.BreakdownError as error:
        assert text in str(error), f"'{text}' not in '{error}'"
        return
    raise AssertionError(f"no error naming '{text}'")


def variant(text, name):
    path = Path(SCRATCH.name) / name
    path.write_text(text)
    return path


# parsing

def test_netlist():
    netlist = design().netlist
    assert len(netlist.instances) == 30
    macro = netlist.instances["u_b.u_store.u_macro"]
    assert macro.pins["A_ADDR[1]"] == "_3_" and macro.pins["A_ADDR[0]"] == "u_a.data_q[1]"
    assert netlist.drivers["out_data[0]"] == ("u_b.u_store.u_macro", "A_DOUT[0]")
    assert netlist.aliases["out_data[1]"] == ["u_b.read_data[1]"]
    assert netlist.ports["out_data[1]"] == "output"


def test_unknown_master():
    text = (CASE / "arf.v").read_text().replace("sg13g2_nand2_1 _14_", "sg13g2_nand9_1 _14_")
    path = variant(text, "arf.v")
    raises("unknown master sg13g2_nand9_1", lambda: pb.read_netlist(path, pb.read_liberty(LIBERTIES)))


def test_unparsed_line():
    text = (CASE / "arf.v").read_text().replace(" wire _8_;", " wire _8_;\n always @(posedge clk_core) x <= y;")
    path = variant(text, "arf.v")
    raises("arf.v:32: cannot parse 'always", lambda: pb.read_netlist(path, pb.read_liberty(LIBERTIES)))


def test_liberty_cell_without_class():
    text = (CASE / "cells.lib").read_text().replace('function : "!(A&B)";', "")
    path = variant(text, "cells.lib")
    raises("sg13g2_nand2_1 has an output without a function", lambda: pb.read_liberty([path]))


def test_liberty_classes():
    cells = pb.read_liberty(LIBERTIES)
    kinds = {name: cell.kind for name, cell in cells.items()}
    assert kinds == {"sg13g2_buf_2": "buffer", "sg13g2_inv_1": "inverter", "sg13g2_nand2_1": "logic",
                     "sg13g2_sdfrbpq_1": "register", "sg13g2_slgcp_1": "clock gate", "sg13g2_tiehi": "tie",
                     "sg13g2_tielo": "tie", "sg13g2_fill_1": "physical", "sg13g2_antennanp": "physical",
                     "RM_IHPSG13_1P_4x2_test": "macro"}
    assert cells["sg13g2_slgcp_1"].clock_pins == {"CLK"} and cells["sg13g2_slgcp_1"].gated_output == "GCLK"
    assert cells["RM_IHPSG13_1P_4x2_test"].buses["A_ADDR"] == ["A_ADDR[1]", "A_ADDR[0]"]


# attribution and clock levels

def test_attribution():
    loaded = design()
    attribution = loaded.attribution
    assert attribution.row == ROWS
    assert attribution.units == ["u_a", "u_b", "u_f"]
    assert attribution.split == {"_13_"}
    assert attribution.tie_row == {"u_a.data_q[1]_reg_7": "u_a"}
    assert attribution.unassigned == {"_14_": "drives nothing"}
    assert loaded.taken == {"spare_c00_inv_0"}


def test_clock_levels():
    network = design().network
    assert network.level == LEVELS
    assert network.clock["clkbuf_0_clk_fabric"] == "clk_fabric"
    assert network.gates == {"u_a.u_gate.u_cell_copy1": None}
    assert network.dead_ends == ["clkload0"]
    assert dict(network.spare_gates) == {"clk_core": ["spare_c00_gate_0"]}
    sinks = {(sink.instance, sink.gate, sink.kind) for sink in network.sinks}
    assert sinks == {("u_a.data_q[0]_reg", "u_a.u_gate.u_cell_copy1", "register"),
                     ("u_a.data_q[1]_reg", "u_a.u_gate.u_cell_copy1", "register"),
                     ("u_b.count_q_reg", None, "register"), ("u_f.sync_q_reg", None, "register"),
                     ("u_b.u_store.u_macro", None, "sram")}
    assert sorted(network.gated_nets()) == ["clknet_leaf_1", "gclk_a"]


def test_clock_pins_by_unit():
    rows = table_rows(pb.clock_load_table(design()))
    assert rows == {"u_a": [1, 2, 0, 0, 0], "u_b": [0, 0, 0, 1, 1], "u_f": [0, 0, 0, 1, 0], "sum": [1, 2, 0, 2, 1]}


# tables of one window

def test_rows_add_up():
    loaded = design()
    watts = power(loaded)
    power_table, count_table = pb.unit_tables(loaded, watts)
    rows = table_rows(power_table)
    expected = {}
    for name, row in ROWS.items():
        expected[row] = expected.get(row, 0.0) + watts[name].total
    for row, total in expected.items():
        assert abs(rows[row][6] - total * 1e3) < 1e-12, row
    assert abs(rows["sum"][6] - sum(value.total for value in watts.values()) * 1e3) < 1e-12
    assert abs(rows["u_a"][7] - watts["u_a.data_q[1]_reg_7"].total * 1e3) < 1e-15
    counts = table_rows(count_table)
    assert counts["u_b"] == [1, 0, 4, 1, 0, 0, 6, 0]
    assert counts["clock tree"] == [0, 1, 8, 0, 0, 0, 9, 0]
    assert counts["sum"][6] == 30


def test_rows_must_add_up():
    loaded = design()
    watts = power(loaded)
    watts["stray"] = pb.Power("sg13g2_buf_2", 0.0, 1e-6, 0.0, 1e-6)
    raises("the rows add up to", lambda: pb.unit_tables(loaded, watts))


def test_power_table_against_netlist():
    text = (CASE / "instances.tsv").read_text().replace("place2\t", "place3\t")
    path = variant(text, "instances.tsv")
    raises("names 1 instances that the netlist lacks (place3)", lambda: pb.read_power(path, design()))


def test_clock_table():
    loaded = design()
    watts = power(loaded)
    core, fabric = pb.clock_tables(loaded, watts)
    rows = table_rows(core)
    assert rows["root buffers and trunk"][:2] == [2, 1]
    assert rows["SRAM clock chains"][0] == 2
    trunk = (watts["clkbuf_0_clk_core"].total + watts["clkload0"].total) * 1e3
    assert abs(rows["root buffers and trunk"][5] - trunk) < 1e-12
    assert rows["unused spare gates on its leaves"][0] == 1
    core_total = sum(watts[name].total for name, level in LEVELS.items() if name != "clkbuf_0_clk_fabric")
    assert abs(rows["total"][5] - core_total * 1e3) < 1e-12
    assert table_rows(fabric)["ungated leaf buffers"][0] == 1


def test_running_clocks_and_idle():
    loaded = design()
    watts = power(loaded)
    activity = pb.read_activity(CASE / "activity.tsv")
    rows = table_rows(pb.running_clock_table(loaded, activity))
    assert rows["u_a"] == [2, 0, 0, 0, 1, 0]
    assert rows["u_b"] == [1, 1, 1, 1, 0, 0]
    assert rows["u_f"] == [1, 1, 0, 0, 0, 0]
    assert rows["spare cells"] == [1, 0, 0, 0, 0, 0]
    assert pb.toggled_gates(loaded, activity) == {}
    assert [row[0] for row in pb.ungated_leaf_nets(loaded, activity).rows] == ["clknet_fabric_0", "clknet_leaf_3_regs"]
    offenders, total = pb.idle_check(loaded, activity, watts)
    assert offenders == [("clkbuf_leaf_1", "clknet_leaf_1", watts["clkbuf_leaf_1"].switching)]
    assert total == watts["clkbuf_leaf_1"].switching


def test_missing_clock_activity():
    text = "".join(line for line in (CASE / "activity.tsv").read_text().splitlines(True)
                   if not line.startswith("gclk_a"))
    activity = pb.read_activity(variant(text, "activity.tsv"))
    raises("no activity for 1 clock nets, for example gclk_a", lambda: pb.idle_check(design(), activity, {}))


def test_rst():
    loaded = design()
    text = pb.write_rst(pb.breakdown(loaded, power(loaded), pb.read_activity(CASE / "activity.tsv")))
    assert ".. list-table:: Power by unit (mW)\n   :header-rows: 1\n\n   * - row\n" in text
    unit_b = text.split("   * - u_b\n")[1].split("   * -")[0].splitlines()
    assert unit_b == ["     - 0.018", "     - 0.000", "     - 0.003", "     - 0.045", "     - 0.000", "     - 0.000",
                      "     - 0.066", "     - 0.000"]
    assert "Silent gated leaf nets with switching power in window idle" in text


def main():
    failed = 0
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
