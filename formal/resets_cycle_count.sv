module resets_cycle_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stim_strobe,
  input  logic [3:0]  stim_region,
  input  logic        ctrl_blank_en,
  input  logic [95:0] blank_len,
  input  logic        tick_start,
  input  logic [15:0] start_tick,
  input  logic [5:0]  start_slot,
  input  logic        fill_start,
  input  logic [5:0]  fill_slot,
  input  logic [3:0]  fill_region,
  input  logic [1:0]  query_frame_slot,
  input  logic [3:0]  query_region,
  input  logic        clear_lagging,
  input  logic        clear_mask_lost
);

  logic        trigger;
  logic        defined_plain;
  logic        defined_reset;
  logic [11:0] cycle_plain;
  logic [11:0] cycle_reset;

  // built by the script from two copies of arf_blank_seq, the second with an asynchronous reset of cycle_q
  resets_cycle_count_miter u_miter (
    .in_clk(clk),
    .in_rst_n(rst_n),
    .in_scan_en(scan_en),
    .in_stim_strobe(stim_strobe),
    .in_stim_region(stim_region),
    .in_ctrl_blank_en(ctrl_blank_en),
    .in_blank_len(blank_len),
    .in_tick_start(tick_start),
    .in_start_tick(start_tick),
    .in_start_slot(start_slot),
    .in_fill_start(fill_start),
    .in_fill_slot(fill_slot),
    .in_fill_region(fill_region),
    .in_query_frame_slot(query_frame_slot),
    .in_query_region(query_region),
    .in_clear_lagging(clear_lagging),
    .in_clear_mask_lost(clear_mask_lost),
    .trigger(trigger),
    .\gold.defined_q (defined_plain),
    .\gate.defined_q (defined_reset),
    .\gold.cycle_q (cycle_plain),
    .\gate.cycle_q (cycle_reset)
  );

  // trigger covers every output and every register but cycle_q, which makes the comparison inductive
  always_comb begin
    assert (!trigger);
`ifdef REACHABLE
    assert (cycle_plain == cycle_reset);
`else
    assert (!defined_plain || cycle_plain == cycle_reset);
`endif
  end

endmodule

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
