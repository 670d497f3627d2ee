module arf (clk_core,
    clk_fabric,
    in_a,
    rst_n,
    scan_en,
    out_y,
    out_data);
 input clk_core;
 input clk_fabric;
 input in_a;
 input rst_n;
 input scan_en;
 output out_y;
 output [1:0] out_data;

 wire clknet_0;
 wire gclk_a;
 wire clknet_leaf_1;
 wire clknet_pad_2;
 wire clknet_leaf_3_regs;
 wire clknet_sram_0;
 wire clknet_sram_1;
 wire clknet_fabric_0;
 wire enable_a;
 wire tie_high;
 wire _1_;
 wire _2_;
 wire _3_;
 wire _4_;
 wire _6_;
 wire _8_;
 wire reset_spare;
 wire spare_c00_low_0;
 wire spare_c00_gclk;
 wire spare_out;
 wire \u_a.data_q[0] ;
 wire \u_a.data_q[1] ;
 wire \u_b.count_q ;
 wire \u_b.read_data[0] ;
 wire \u_b.read_data[1] ;
 wire \u_f.sync_q ;

 sg13g2_fill_1 FILLER_0_0 ();
 sg13g2_antennanp ANTENNA_1 (.A(in_a));
 sg13g2_buf_2 clkbuf_0_clk_core (.A(clk_core),
    .X(clknet_0));
 sg13g2_inv_1 clkload0 (.A(clknet_0));
 sg13g2_slgcp_1 \u_a.u_gate.u_cell_copy1  (.GATE(enable_a),
    .SCE(scan_en),
    .CLK(clknet_0),
    .GCLK(gclk_a));
 sg13g2_buf_2 clkbuf_leaf_1 (.A(gclk_a),
    .X(clknet_leaf_1));
 sg13g2_buf_2 clkbuf_pad_2 (.A(clknet_0),
    .X(clknet_pad_2));
 sg13g2_buf_2 clkbuf_leaf_3 (.A(clknet_pad_2),
    .X(clknet_leaf_3_regs));
 sg13g2_buf_2 clkbuf_sram_root (.A(clk_core),
    .X(clknet_sram_0));
 sg13g2_buf_2 clkbuf_sram_1 (.A(clknet_sram_0),
    .X(clknet_sram_1));
 sg13g2_buf_2 clkbuf_0_clk_fabric (.A(clk_fabric),
    .X(clknet_fabric_0));
 sg13g2_sdfrbpq_1 \u_a.data_q[0]_reg  (.CLK(clknet_leaf_1),
    .D(_6_),
    .RESET_B(rst_n),
    .SCD(in_a),
    .SCE(scan_en),
    .Q(\u_a.data_q[0] ));
 sg13g2_sdfrbpq_1 \u_a.data_q[1]_reg  (.CLK(clknet_leaf_1),
    .D(_6_),
    .RESET_B(tie_high),
    .SCD(\u_a.data_q[0] ),
    .SCE(scan_en),
    .Q(\u_a.data_q[1] ));
 sg13g2_tiehi \u_a.data_q[1]_reg_7  (.L_HI(tie_high));
 sg13g2_sdfrbpq_1 \u_b.count_q_reg  (.CLK(clknet_leaf_3_regs),
    .D(_2_),
    .RESET_B(rst_n),
    .SCD(_6_),
    .SCE(scan_en),
    .Q(\u_b.count_q ));
 sg13g2_sdfrbpq_1 \u_f.sync_q_reg  (.CLK(clknet_fabric_0),
    .D(spare_out),
    .RESET_B(rst_n),
    .SCD(\u_b.count_q ),
    .SCE(scan_en),
    .Q(\u_f.sync_q ));
 RM_IHPSG13_1P_4x2_test \u_b.u_store.u_macro  (.A_CLK(clknet_sram_1),
    .A_MEN(\u_b.count_q ),
    .A_DLY(tie_high),
    .A_ADDR({_3_,
    \u_a.data_q[1] }),
    .A_DOUT({\u_b.read_data[1] ,
    \u_b.read_data[0] }));
 sg13g2_nand2_1 _10_ (.A(in_a),
    .B(\u_a.data_q[1] ),
    .Y(_1_));
 sg13g2_buf_2 place1 (.A(_1_),
    .X(_4_));
 sg13g2_buf_2 place2 (.A(_4_),
    .X(_2_));
 sg13g2_inv_1 _11_ (.A(\u_b.count_q ),
    .Y(_3_));
 sg13g2_inv_1 _12_ (.A(\u_b.count_q ),
    .Y(enable_a));
 sg13g2_nand2_1 _13_ (.A(in_a),
    .B(\u_b.count_q ),
    .Y(_6_));
 sg13g2_nand2_1 _14_ (.A(in_a),
    .B(\u_f.sync_q ),
    .Y(_8_));
 sg13g2_buf_2 output9 (.A(\u_f.sync_q ),
    .X(out_y));
 sg13g2_buf_2 fanout7 (.A(rst_n),
    .X(reset_spare));
 sg13g2_tielo spare_c00_tielo_0 (.L_LO(spare_c00_low_0));
 sg13g2_slgcp_1 spare_c00_gate_0 (.GATE(spare_c00_low_0),
    .SCE(spare_c00_low_0),
    .CLK(clknet_0),
    .GCLK(spare_c00_gclk));
 sg13g2_sdfrbpq_1 spare_c00_flop_0 (.CLK(spare_c00_gclk),
    .RESET_B(reset_spare),
    .SCD(spare_c00_low_0),
    .D(spare_c00_low_0),
    .SCE(scan_en));
 sg13g2_inv_1 spare_c00_inv_0 (.A(\u_b.count_q ),
    .Y(spare_out));
 assign out_data[1] = \u_b.read_data[1] ;
 assign out_data[0] = \u_b.read_data[0] ;
endmodule
