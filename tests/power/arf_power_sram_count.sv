// every rising A_CLK of a macro, counted by its enable state
module arf_power_sram_count (
  input logic clock,
  input logic men,
  input logic wen,
  input logic ren
);

  import "DPI-C" function int arf_power_sram_register(input string name);
  import "DPI-C" function void arf_power_sram_edge(input int id, input int state);

  int id;

  initial id = arf_power_sram_register($sformatf("%m"));

  always @(posedge clock) arf_power_sram_edge(id, {29'd0, men, wen, ren});

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist arf_power_sram_count arf_power_count (
  .clock(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN));

bind RM_IHPSG13_1P_256x64_c2_bm_bist arf_power_sram_count arf_power_count (
  .clock(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN));
