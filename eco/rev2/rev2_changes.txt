# revision 2: STATUS.SATURATED and the ID, on release 1.2's final database
#   net NAME           creates a net
#   connect PIN NET    frees a spare's input from its tie and joins it to NET, or joins a
#                      spare's open output to a new NET
#   move PIN NET       moves a load pin of the design onto a new NET
#
# Core side in cluster c34 (clk_core, beside the output register of u_out_fmt), fabric side in
# cluster c13 (clk_fabric, beside the read data register of u_axil_regs). The spare registers
# already sit on their domain's reset network and the scan enable tree.

# clock gates run every cycle
net spare_c34_high
connect spare_c34_tiehi_0/L_HI spare_c34_high
connect spare_c34_gate_0/GATE spare_c34_high
net spare_c13_high
connect spare_c13_tiehi_0/L_HI spare_c13_high
connect spare_c13_gate_0/GATE spare_c13_high

# clear request: status_clear & write_data_q[11], where _26757_ is the inverted status_clear
net write_data_11_n
net clear_saturated_d
net clear_saturated
connect spare_c13_xnor2_0/A u_axil_regs.write_data_q\[11\]
connect spare_c13_xnor2_0/Y write_data_11_n
connect spare_c13_nor2_0/A write_data_11_n
connect spare_c13_nor2_0/B _26757_
connect spare_c13_nor2_0/Y clear_saturated_d
connect spare_c13_flop_0/D clear_saturated_d
connect spare_c13_flop_0/Q clear_saturated

# edge register on the clear request
net clear_saturated_seen
connect spare_c34_flop_0/D clear_saturated
connect spare_c34_flop_0/Q clear_saturated_seen

# sticky flag: set by a handed-over beat with bit 63 set, else kept unless a new clear request
# net24487 is out_valid_q, net24166 the buffered out_ready and net24482 out_data_q[63]
net clear_saturated_n
net saturated_keep_n
net saturated_set_n
net saturated_d
net status_saturated
connect spare_c34_inv_0/A clear_saturated
connect spare_c34_inv_0/Y clear_saturated_n
connect spare_c34_o21ai_0/A1 clear_saturated_n
connect spare_c34_o21ai_0/A2 clear_saturated_seen
connect spare_c34_o21ai_0/B1 status_saturated
connect spare_c34_o21ai_0/Y saturated_keep_n
connect spare_c34_nand3_0/A net24487
connect spare_c34_nand3_0/B net24166
connect spare_c34_nand3_0/C net24482
connect spare_c34_nand3_0/Y saturated_set_n
connect spare_c34_nand2_0/A saturated_set_n
connect spare_c34_nand2_0/B saturated_keep_n
connect spare_c34_nand2_0/Y saturated_d
connect spare_c34_flop_1/D saturated_d
connect spare_c34_flop_1/Q status_saturated

# delay for hold: the spare registers are clocked ahead of the read data and scan registers
# that take their outputs
net status_saturated_buffered
net status_saturated_delayed
connect spare_c34_buf_0/A status_saturated
connect spare_c34_buf_0/X status_saturated_buffered
connect spare_c34_buf_1/A status_saturated_buffered
connect spare_c34_buf_1/X status_saturated_delayed

# STATUS bit 11 of the read word; bit 11 is 0 at every other STATUS read, and _04297_ decodes
# read address 0x008
net status_saturated_inverted
net status_saturated_read
net read_word_11
connect spare_c13_a21oi_0/B1 status_saturated_delayed
connect spare_c13_a21oi_0/Y status_saturated_inverted
connect spare_c13_a21oi_1/B1 status_saturated_inverted
connect spare_c13_a21oi_1/Y status_saturated_read
connect spare_c13_mux2_0/A0 u_axil_regs.read_word\[11\]
connect spare_c13_mux2_0/A1 status_saturated_read
connect spare_c13_mux2_0/S _04297_
connect spare_c13_mux2_0/X read_word_11
move u_axil_regs.read_data_q\[11\]_reg/D read_word_11

# ID 0x41524632: bit 0 cleared and bit 1 set at read address 0x000, which _03724_ decodes
# and _03726_ decodes inverted
net read_word_0_n
net read_word_0
net read_word_1_n
net read_word_1
connect spare_c13_inv_0/A u_axil_regs.read_word\[0\]
connect spare_c13_inv_0/Y read_word_0_n
connect spare_c13_nor2_1/A read_word_0_n
connect spare_c13_nor2_1/B _03724_
connect spare_c13_nor2_1/Y read_word_0
move u_axil_regs.read_data_q\[0\]_reg/D read_word_0
connect spare_c13_inv_1/A u_axil_regs.read_word\[1\]
connect spare_c13_inv_1/Y read_word_1_n
connect spare_c13_nand2_0/A read_word_1_n
connect spare_c13_nand2_0/B _03726_
connect spare_c13_nand2_0/Y read_word_1
move u_axil_regs.read_data_q\[1\]_reg/D read_word_1

# scan, chain 5: u_out_fmt.g_entry[7].beat_q[14] -> edge register -> flag -> u_out_fmt.g_entry[6].beat_q[14],
# the last link through the flag's two buffers
connect spare_c34_flop_0/SCD u_out_fmt.entry\[398\]
connect spare_c34_flop_1/SCD clear_saturated_seen
move u_out_fmt.g_entry\[6\].beat_q\[14\]_reg/SCD status_saturated_delayed

# scan, chain 7: u_axil_regs.read_data_q[29] -> clear request -> u_axil_regs.read_data_q[30],
# through two buffers for hold in shift mode
net clear_saturated_scan_buffered
net clear_saturated_scan
connect spare_c13_flop_0/SCD net24515
connect spare_c13_buf_0/A clear_saturated
connect spare_c13_buf_0/X clear_saturated_scan_buffered
connect spare_c13_buf_1/A clear_saturated_scan_buffered
connect spare_c13_buf_1/X clear_saturated_scan
move u_axil_regs.read_data_q\[30\]_reg/SCD clear_saturated_scan
