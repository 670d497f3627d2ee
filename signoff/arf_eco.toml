include = "signoff/arf.limits.toml"
design = "design.json"
patience = 3

[vars]
base = "build/flow/arf/results"
eco = "build/eco-rehearsal/results"

[files]
synth = "$base/1_synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/arf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arf_shift.sdc"]

# a metal-only ECO: the spare cells are connected where they stand, so every cell, fill included,
# keeps its place, and the ports and outline of the base stay as they are
[frozen]
start = "$base/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "the rehearsal changes only the wiring of spare cells that the base database already holds"

# the rehearsal's own targets: a metal-only change adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the entries below are those of signoff/arf.toml, and a change there must be made here too
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the engine weights an SRAM's clock energy by independent enable duties, so each copy gets the
# difference between the energy counted from the simulation's enable states and the engine's own
# clock-pin figure, both on the locked workload of revision 3's final database (run rev3-route)
[power]
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 2.623
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 0.631

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement, so scan_out is tied low in the RTL"

[[timing.macro_pin]]
name = ["*u_macro/A_DOUT*"]
reason = "the SRAM views give max_capacitance 6.4e-14 in picofarads, a unit slip for the 64 fF where their load tables end; the SDC holds these pins to 64 fF"

# clock, reset and test pins
[[timing.port]]
name = "clk_*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.3]
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]
load_ff = 20

# functional ports in shift mode keep their functional budgets
[[timing.port]]
name = "rd_*"
modes = ["shift"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "stim_*"
modes = ["shift"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words, and the interface specification ignores address bits 1:0"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "no register holds a bit above 17, so write data bits 31:18 and the top byte strobe are ignored"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.sync_q[*]_reg"]
reason = "the core reset is asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_axil_regs.u_clear_sync.sync_q[*]_reg", "u_fabric_reset.sync_q[*]_reg"]
reason = "the fabric reset and the register file's clear request are released through two-flop synchronizers on clk_fabric"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_fabric_reset_seen.sync_q[*]_reg"]
reason = "the core sees a fabric reset through its own two-flop synchronizer on clk_core, reset by the synchronized core reset with the fabric reset pin as its data, before the register file is cleared"

# status flags against the lag and framing rules, from the ports alone
[[extra_bench]]
top = "arf_flags_tb"
files = ["tests/bench/arf_flags_tb.sv"]
plusargs = ["+case=lag", "+case=framing"]

# zero fills blank their own tick alone, with every ring slot pending during some fill
[[extra_bench]]
top = "arf_fill_tb"
files = ["tests/bench/arf_fill_tb.sv"]
plusargs = ["+case=steady", "+case=stalls"]
