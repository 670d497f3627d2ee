# Cottonwood-ARF, flat block in IHP SG13G2: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 62000
related_clocks = [["clk_core", "clk_fabric"]]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]

# functional mode: core clock 122.88 MHz, fabric clock 61.44 MHz from the same source
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 16.276
uncertainty_ns = [0.05, 0.25]

# scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_fabric"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# readout stream, west edge
[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 20

# cleaned stream, east edge
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

# stimulus bus and strobe, north in and south out
[[timing.port]]
name = "stim_*"
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 20

# AXI4-Lite on the fabric clock, east edge
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
driver = "sg13g2_buf_4"
load_ff = 20

# throughput inside a burst, measured by the workload run of the testbench
[[goal]]
figure = "bench_burst_samples_per_cycle"
min = 1.0

# outline of the frozen design, 2,295.51 x 1,530.34 um, 3:2 at 54% starting utilization
# (specification, section RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 3513000
