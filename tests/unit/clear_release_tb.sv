module clear_release_tb;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_BLANK_LEN_5 = 12'h054;
  localparam int FABRIC_RESET_CORE_CYCLES = 32;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fabric_n = 1'b1;
  logic rd_ready;
  logic out_valid;
  logic [63:0] out_data;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = 4'hf;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic stim_out_valid;
  logic [127:0] stim_out_data;
  logic [7:0] scan_out;

  arf dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .rd_valid(1'b0),
    .rd_ready(rd_ready),
    .rd_first(1'b0),
    .rd_data(64'd0),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .out_data(out_data),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .stim_in_valid(1'b0),
    .stim_in_data(128'd0),
    .stim_strobe(1'b0),
    .stim_region(4'd0),
    .stim_out_valid(stim_out_valid),
    .stim_out_data(stim_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  real period_ns = 8.138;
  int errors = 0;
  int cases = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_fabric = ~clk_fabric;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // AXI master, driving after the clk_core falling edge
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    @(posedge clk_fabric);
    @(negedge clk_core);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    do @(posedge clk_fabric); while (!s_axi_awready);
    @(negedge clk_core);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    do @(posedge clk_fabric); while (!s_axi_bvalid);
    @(negedge clk_core);
    s_axi_bready = 1'b0;
  endtask

  // the read is presented at once, so that it is taken in the first cycle the slave allows
  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    do begin
      @(posedge clk_fabric);
      waited++;
    end while (!s_axi_arready && waited < 100);
    @(negedge clk_core);
    s_axi_arvalid = 1'b0;
    do @(posedge clk_fabric); while (!s_axi_rvalid);
    data = s_axi_rdata;
    @(negedge clk_core);
    s_axi_rready = 1'b0;
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) begin
      errors++;
      $display("BENCH FAIL %s: read of %03h gave %08h, expected %08h", name, address, data, expected);
    end
  endtask

  // rst_fabric_n is held for the minimum 16 clk_fabric cycles, and the read is presented as it rises
  // the core reset window is swept across the fabric release, because the register file is cleared only
  // while the core acknowledges bypass, and the core drops that acknowledgement for a few cycles after its own reset
  task automatic run_case(string name, int phase, bit with_core, int core_start, int core_end);
    axi_write(ADDR_CTRL, 32'h0);
    axi_write(ADDR_BLANK_LEN_5, 32'd40);
    @(posedge clk_fabric);
    repeat (phase) @(posedge clk_core);
    @(negedge clk_core);

    fork
      begin
        for (int step = 0; step <= FABRIC_RESET_CORE_CYCLES + 20; step++) begin
          if (step == 0) rst_fabric_n = 1'b0;
          if (step == FABRIC_RESET_CORE_CYCLES) rst_fabric_n = 1'b1;
          if (with_core && step == core_start) rst_core_n = 1'b0;
          if (with_core && step == core_end) rst_core_n = 1'b1;
          @(negedge clk_core);
        end
      end
      begin
        repeat (FABRIC_RESET_CORE_CYCLES) @(negedge clk_core);
        expect_read(ADDR_CTRL, 32'h3, name);
      end
    join

    expect_read(ADDR_BLANK_LEN_5, 32'd16, name);
    repeat (20) @(posedge clk_fabric);
    cases++;
  endtask

  initial begin
    #(period_ns / 4.0);
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    repeat (16) @(posedge clk_fabric);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    repeat (8) @(posedge clk_fabric);

    for (int phase = 0; phase < 2; phase++) begin
      run_case("fabric alone", phase, 0, 0, 0);
      for (int start = 0; start <= 30; start += 6)
        for (int stop = start + 3; stop <= 48; stop++)
          run_case($sformatf("both, core %0d to %0d", start, stop), phase, 1, start, stop);
    end

    $display("%0d cases, %0d errors", cases, errors);
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
