module arf_sram_512x64 (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_open,
  input  logic        request,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  output logic        busy
);

  logic        request_q;
  logic        write_enable_q;
  logic        read_enable_q;
  logic        read_done_q;
  logic [8:0]  address_q;
  logic [63:0] write_data_q;
  logic [63:0] macro_read_data;
  logic        address_clk;
  logic        data_clk;
  logic        macro_clk;
  logic        capture_clk;

  // input registers
  // reset, because the macro clock gate and the unit gates above take their enables from them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      write_enable_q <= 1'b0;
      read_enable_q <= 1'b0;
      read_done_q <= 1'b0;
    end else begin
      request_q <= request;
      write_enable_q <= request & write;
      read_enable_q <= request & ~write;
      read_done_q <= read_enable_q;
    end
  end

  assign busy = request_q | read_done_q;

  arf_clock_gate u_address_gate (
    .clk(clk),
    .enable(request),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_q <= address;
  end

  arf_clock_gate u_data_gate (
    .clk(clk),
    .enable(request & write),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data_q <= write_data;
  end

  // macro clock
  // the macro draws its clock energy on every edge, so it gets one only in a cycle with an access
  arf_clock_gate u_macro_gate (
    .clk(clk_free),
    .enable(request_q),
    .test_enable(test_open),
    .gated_clk(macro_clk)
  );

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(macro_clk),
    .A_MEN(request_q),
    .A_WEN(write_enable_q),
    .A_REN(read_enable_q),
    .A_ADDR(address_q),
    .A_DIN(write_data_q),
    .A_DLY(1'b1),
    .A_DOUT(macro_read_data),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  // read capture, no logic between A_DOUT and these flops
  arf_clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_done_q),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_read_data;
  end

endmodule
