module arf (clk_core,
    rst_core_n,
    data,
    result);
 input clk_core;
 input rst_core_n;
 input [1:0] data;
 output result;

 wire \u_unit.sum[0] ;
 wire \u_unit.value_q[0] ;
 wire clknet_leaf;

 sg13g2_buf_2 clkbuf_leaf (.A(clk_core),
    .X(clknet_leaf));
 sg13g2_nand2_1 _1_ (.A(data[0]),
    .B(data[1]),
    .Y(\u_unit.sum[0] ));
 sg13g2_dfrbpq_1 \u_unit.value_q[0]_reg  (.CLK(clknet_leaf),
    .D(\u_unit.sum[0] ),
    .RESET_B(rst_core_n),
    .Q(\u_unit.value_q[0] ));
 sg13g2_buf_1 _2_ (.A(\u_unit.value_q[0] ),
    .X(result));
endmodule
