(* techmap_celltype = "$dff" *)
module add_async_reset #(
  parameter WIDTH = 1,
  parameter CLK_POLARITY = 1'b1
) (
  input              CLK,
  input  [WIDTH-1:0] D,
  output [WIDTH-1:0] Q
);

  wire reset_n;

  \$adff #(
    .WIDTH(WIDTH),
    .CLK_POLARITY(CLK_POLARITY),
    .ARST_POLARITY(1'b0),
    .ARST_VALUE({WIDTH{1'b0}})
  ) _TECHMAP_REPLACE_ (
    .CLK(CLK),
    .ARST(reset_n),
    .D(D),
    .Q(Q)
  );

endmodule
