set design arf
set core_period 8.138

# macros by master and instance path; flattening joins the path with '.' or '/'
set ring_master RM_IHPSG13_1P_512x64_c2_bm_bist
set store_master RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_masters [list $ring_master $store_master]
set ring_pattern {u_ring[./]u_bank_([0-5])[./]u_macro}
set store_pattern {u_moment_loop[./]u_store_(even|odd)[./]u_macro}

# carry-save moment registers, whose loop is reported on its own
set moment_loop_registers {*u_moment_loop?moment_sum_q* *u_moment_loop?moment_carry_q*}

# test pins, held by case analysis in each mode's constraints
set test_ports {scan_en test_mode}

# inputs that the block synchronizes
set async_ports {rst_core_n rst_fabric_n}

# floorplan
set utilization 0.54
set aspect 1.5
set frozen_die_height 1529.23
set core_margin 20.16
set macro_gap 5.04
set macro_halo 10.0
# 2 um along the pin edge keeps the first row's n-well 1.8 um from the macros' own (NW.b1)
set pin_edge_halo 2.0
set strip_rows 8
set band_units {
    band1 {u_ring_writer u_ring}
    band2 {u_moment_loop u_fit u_axil_regs u_out_fmt}
}

# pins
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set stim_pin_pitch 1.44

# slots along the north and south edges, in pin pitches from data bit 0. Data bits 0 to 127 take
# slots 0 to 127 on both edges, so every output bit lies under its input bit.
set stim_pin_slots {
    stim_region[3] -6 stim_region[2] -5 stim_region[1] -4 stim_region[0] -3 stim_strobe -2
    stim_in_valid 128 clk_core 131 clk_fabric 132 rst_core_n 134 rst_fabric_n 135
}
set stim_first_slot -6
set stim_last_slot 135

proc stim_slot_x {die_width slot} {
    global stim_pin_pitch
    set first [expr {0.48 * floor(($die_width / 2.0 - 64 * $stim_pin_pitch) / 0.48)}]
    return [expr {$first + $slot * $stim_pin_pitch}]
}

# power grid
# the block keeps half of the 3% static limit, 18 mV, for its own grid. A Metal1 rail (0.307 ohm/um)
# feeds 7.56 um of rows, up to 1.5 uA/um where the logic is densest at 145 mW. The worst rail ends a
# full pitch P beyond its last strap, where it drops i (r P^2 / 2 + 1.5 P R) with about 8 ohm of via
# stack R, so P may reach 240 um. A pitch of 151.2 um crosses every macro with five straps of each net.
set strap_width 4.0
set strap_spacing 4.0
set strap_pitch 151.2
set strap_offset 30.0
set macro_strap_width 4.0
set macro_strap_spacing 6.0
set macro_strap_pitch 20.0
set macro_strap_offset 2.0

# routing
set min_signal_layer Metal2
set max_signal_layer Metal5

# placement
set place_density 0.62

# scan chains: index and clock, by the clock port behind each flop
set scan_chains {
    0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_core
    6 clk_fabric 7 clk_fabric
}
set scan_stripe 40.0

# spare cells: clusters on a staggered grid, whose diamonds of the given Manhattan radius tile the
# core; rows of clusters lie one pitch apart and clusters two pitches apart within a row. A pitch
# 10 um short of the radius leaves room for the cluster's own extent and for clusters moved out of
# a keep-out. The units most likely to change get a cluster of their own where none lies near.
set spare_radius 200.0
set spare_pitch 180.0
set spare_row_width 36.0
set spare_keepout 12.0
set spare_tie_loads 8
set spare_mix {
    sg13g2_sdfrbpq_1 flop 2
    sg13g2_slgcp_1 gate 1
    sg13g2_antennanp diode 2
    sg13g2_inv_1 inv 2
    sg13g2_buf_2 buf 2
    sg13g2_nand2_1 nand2 3
    sg13g2_nor2_1 nor2 2
    sg13g2_xnor2_1 xnor2 2
    sg13g2_mux2_1 mux2 1
    sg13g2_a21oi_1 a21oi 2
    sg13g2_o21ai_1 o21ai 2
    sg13g2_nand3_1 nand3 1
    sg13g2_a22oi_1 a22oi 1
}
set spare_dense_units {u_axil_regs u_blank_seq u_fit u_out_fmt}
set spare_dense_distance 100.0
# clusters kept on the free core clock for changes to logic that runs in idle
set spare_free_clusters 6

# scan enable and test mode trees: nets of at most six loads by location, which leaves room for
# two antenna diodes under the fanout limit of 8 (with seven, run rev3-route's global routing put a
# fanout buffer on a scan_en net that had taken diodes), held to 0.2 pF of estimated load, two thirds
# of the library's limit, which leaves the closing repair's 20% and about 10% of routed detour
set scan_tree_ports {scan_en test_mode}
set scan_tree_loads 6
set scan_tree_budget 0.200
set scan_tree_levels 12
set scan_tree_sizes {sg13g2_buf_2 0.050 sg13g2_buf_4 0.100 sg13g2_buf_8 0.160 sg13g2_buf_16 1.0}

# clock trees
# The trunk carries buf_4 with a repeater every 300 um, and the leaves buf_2. A leaf buffer drives
# up to 50 fF, about 105 ps of slew at the typical corner against the limit of 150 ps, and a clock
# gate, which has one size only, up to 28 fF (about 120 ps). A load is a 3 fF pin plus 0.145 fF/um
# of wire.
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4}
set clock_tree_buffer sg13g2_buf_4
set clock_leaf_buffer sg13g2_buf_2
set clock_lane_buffer sg13g2_buf_8
set clock_gate_cell sg13g2_slgcp_1
# gates at the top of a unit's subtree, each one cell near its clock pin with a tree of its own below
# it, and the SRAM clock gates, each at the head of its macro's lane. The writer's and the stimulus
# pipeline's gates take their enables from input ports, whose budgets count from the registers'
# clock, so they are copied among their registers like leaf gates.
set unit_gates {u_ring_gate u_loop_gate u_fabric_gate}
set macro_gate_pattern {*u_macro_gate?u_cell}
set clock_leaf_sinks 8
set clock_leaf_diameter 60
set clock_leaf_budget 0.050
set clock_gate_budget 0.028
set clock_sink_cap 0.003
set clock_wire_cap 0.000145
set clock_buffer_distance 300
set sram_lane_spacing 250.0
set balance_percentile 0.5
set balance_tolerance 0.07
set balance_passes 5
set clock_upsizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# the fabric root stops 50 to 150 ps early, since routing delays the long fabric trunk by about 0.1 ns more
set clock_tree_match 0.15
# a register leaf buffer moves onto a gate copy's net only this near, so that a branch with few gate
# copies keeps its own register tree
set clock_merge_reach 150.0
# branches of one clock are delayed at their roots to within this of the latest one's mean
set branch_match 0.05
set fabric_delay_limit 20

# timing repair; the slew limit is the flow's own and keeps weak port buffers from driving long nets
set max_slew 1.0
set setup_margin 0.05
set hold_margin 0.05

# routing
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations 64
# detailed routing may start from -0.15 ns, since the ECO rounds on extracted parasitics repair
# larger misses (route-4: -0.214 ns after routing, +0.219 ns after the ECO)
set route_start_slack -0.15
