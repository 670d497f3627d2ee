module arf_stim_pipe (
  input  logic         clk,
  input  logic         clk_free,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         busy
);

  logic         stage1_valid_q;
  logic         stage2_valid_q;
  logic         stage3_valid_q;
  logic [127:0] stage1_data_q;
  logic [127:0] stage2_data_q;
  logic [127:0] stage3_data_q;
  logic         stage1_clk;
  logic         stage2_clk;
  logic         stage3_clk;

  // valid stages, below the pipeline's gate, load while a pattern is anywhere in the pipeline
  always_ff @(posedge clk) begin
    stage1_valid_q <= in_valid;
    stage2_valid_q <= stage1_valid_q;
    stage3_valid_q <= stage2_valid_q;
  end

  // data stages, gated by the valid ahead of them on the free clock, so that they need no second gate
  // below the pipeline's
  arf_clock_gate u_stage1_gate (
    .clk(clk_free),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data_q <= in_data;
  end

  arf_clock_gate u_stage2_gate (
    .clk(clk_free),
    .enable(stage1_valid_q),
    .test_enable(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_data_q <= stage1_data_q;
  end

  arf_clock_gate u_stage3_gate (
    .clk(clk_free),
    .enable(stage2_valid_q),
    .test_enable(scan_en),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_data_q <= stage2_data_q;
  end

  assign busy = stage1_valid_q | stage2_valid_q | stage3_valid_q;
  assign out_valid = stage3_valid_q;
  assign out_data = stage3_data_q;

endmodule
