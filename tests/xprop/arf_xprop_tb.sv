`timescale 1ns/1ps
module arf_xprop_tb;

  localparam real CORE_HALF = 4.069;
  localparam real FABRIC_HALF = 8.138;
  localparam int CORE_RESET_CYCLES = 3;
  localparam int FABRIC_RESET_CYCLES = 16;
  localparam int REPORT_LIMIT = 20;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fabric_n = 1'b1;

  logic          rd_valid = 1'b0;
  logic          rd_ready;
  logic          rd_first = 1'b0;
  logic [63:0]   rd_data = '0;
  logic          out_valid;
  logic          out_ready = 1'b0;
  logic [63:0]   out_data;

  logic [11:0]   s_axi_awaddr = '0;
  logic          s_axi_awvalid = 1'b0;
  logic          s_axi_awready;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = '0;
  logic          s_axi_wvalid = 1'b0;
  logic          s_axi_wready;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_bvalid;
  logic          s_axi_bready = 1'b0;
  logic [11:0]   s_axi_araddr = '0;
  logic          s_axi_arvalid = 1'b0;
  logic          s_axi_arready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          s_axi_rvalid;
  logic          s_axi_rready = 1'b0;

  logic          stim_in_valid = 1'b0;
  logic [127:0]  stim_in_data = '0;
  logic          stim_strobe = 1'b0;
  logic [3:0]    stim_region = '0;
  logic          stim_out_valid;
  logic [127:0]  stim_out_data;

  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;

  arf dut (.*);

  // both clocks from one source, rising edges aligned
  always #CORE_HALF clk_core = ~clk_core;
  always #FABRIC_HALF clk_fabric = ~clk_fabric;

  int unsigned seed = 1;
  int cycles = 6000;
  bit checking = 1'b0;
  int checked_cycles = 0;
  int unknown_samples = 0;
  int readout_beats = 0;
  int output_beats = 0;
  int axi_responses = 0;
  bit axi_enable = 1'b0;
  bit axi_idle = 1'b1;

  // control outputs, sampled mid-cycle in every core cycle
  // a reduction xor is used because icarus 13 misjudges $isunknown of a concatenation inside an if
  task automatic sample(input string name, input logic [1:0] value);
    if ((^value) === 1'bx) begin
      unknown_samples++;
      if (unknown_samples <= REPORT_LIMIT) begin
        $display("XPROP FAIL cycle %0d time %0t: %s = %b", checked_cycles, $time, name, value);
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      sample("rd_ready", {1'b0, rd_ready});
      sample("out_valid", {1'b0, out_valid});
      sample("stim_out_valid", {1'b0, stim_out_valid});
      sample("s_axi_awready", {1'b0, s_axi_awready});
      sample("s_axi_wready", {1'b0, s_axi_wready});
      sample("s_axi_arready", {1'b0, s_axi_arready});
      sample("s_axi_bvalid", {1'b0, s_axi_bvalid});
      sample("s_axi_rvalid", {1'b0, s_axi_rvalid});
      sample("s_axi_bresp", s_axi_bresp);
      sample("s_axi_rresp", s_axi_rresp);
      checked_cycles++;
    end
  end

  // traffic counters
  always @(posedge clk_core) begin
    if (rd_valid && rd_ready === 1'b1) readout_beats++;
    if (out_valid === 1'b1 && out_ready) output_beats++;
  end

  always @(posedge clk_fabric) begin
    if (s_axi_bvalid === 1'b1 && s_axi_bready) axi_responses++;
    if (s_axi_rvalid === 1'b1 && s_axi_rready) axi_responses++;
  end

  // readout source: ticks of 64 beats, idles at random, one misplaced rd_first
  initial begin
    int group;
    int tick_count;
    bit accepted;
    group = 0;
    tick_count = 0;
    wait (checking);
    forever begin
      @(posedge clk_core);
      accepted = rd_valid && rd_ready === 1'b1;
      if (accepted && (group == 63 || (tick_count == 20 && group == 37))) begin
        group = 0;
        tick_count++;
      end else if (accepted) begin
        group++;
      end
      #1;
      if (!rd_valid || accepted) begin
        rd_valid = ($urandom % 8) != 0;
        rd_first = group == 0;
        rd_data = {$urandom, $urandom};
      end
    end
  end

  // cleaned stream sink, mostly ready
  always @(posedge clk_core) begin
    out_ready <= ($urandom % 4) != 0;
  end

  // stimulus bus and strobes
  always @(posedge clk_core) begin
    if (checking) begin
      stim_in_valid <= ($urandom % 3) == 0;
      stim_in_data <= {$urandom, $urandom, $urandom, $urandom};
      stim_strobe <= ($urandom % 700) == 0;
      stim_region <= 4'($urandom);
    end
  end

  // AXI master: one write or read at a time, responses taken after a random wait
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    s_axi_awaddr <= address;
    s_axi_wdata <= data;
    s_axi_wstrb <= strobe;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    do @(posedge clk_fabric); while (s_axi_awready !== 1'b1);
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    repeat ($urandom % 3) @(posedge clk_fabric);
    s_axi_bready <= 1'b1;
    do @(posedge clk_fabric); while (s_axi_bvalid !== 1'b1);
    s_axi_bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address);
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    do @(posedge clk_fabric); while (s_axi_arready !== 1'b1);
    s_axi_arvalid <= 1'b0;
    repeat ($urandom % 3) @(posedge clk_fabric);
    s_axi_rready <= 1'b1;
    do @(posedge clk_fabric); while (s_axi_rvalid !== 1'b1);
    s_axi_rready <= 1'b0;
  endtask

  initial begin
    int choice;
    forever begin
      @(posedge clk_fabric);
      if (axi_enable) begin
        axi_idle = 1'b0;
        choice = $urandom % 8;
        case (choice)
          0: axi_read(12'h000 + 12'(4 * ($urandom % 6)));
          1: axi_read(12'h040 + 12'(4 * ($urandom % 16)));
          2: axi_read(12'h100 + 12'(4 * ($urandom % 64)));
          3: axi_read(12'($urandom));
          4: axi_write(12'h040 + 12'(4 * ($urandom % 16)), 32'(2 + $urandom % 62), 4'hf);
          5: axi_write(12'h008, 32'h0000_0700, 4'h2);
          6: axi_write(12'h100 + 12'(4 * ($urandom % 64)), $urandom, 4'($urandom));
          default: axi_write(12'($urandom), $urandom, 4'($urandom));
        endcase
        axi_idle = 1'b1;
      end
    end
  end

  task automatic stop_axi;
    axi_enable = 1'b0;
    wait (axi_idle);
    @(posedge clk_fabric);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);

    // both resets from power-up, each at its minimum length
    #1;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #1;
        rst_core_n = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge clk_fabric);
        #1;
        rst_fabric_n = 1'b1;
      end
    join
    checking = 1'b1;
    axi_enable = 1'b1;
    repeat (cycles / 3) @(posedge clk_core);

    // core reset alone in mid-traffic
    #1;
    rst_core_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    repeat (cycles / 3) @(posedge clk_core);

    // fabric reset alone in mid-traffic, with the master stopped as a real one would be
    stop_axi();
    #1;
    rst_fabric_n = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge clk_fabric);
    #1;
    rst_fabric_n = 1'b1;
    axi_enable = 1'b1;
    repeat (cycles - 2 * (cycles / 3)) @(posedge clk_core);

    stop_axi();
    @(negedge clk_core);
    checking = 1'b0;
    $display("checked %0d core cycles: %0d readout beats, %0d output beats, %0d AXI responses",
             checked_cycles, readout_beats, output_beats, axi_responses);
    if (unknown_samples != 0) begin
      $display("XPROP FAIL %0d unknown samples of control outputs", unknown_samples);
      $fatal(1);
    end
    if (readout_beats == 0 || output_beats == 0 || axi_responses == 0) begin
      $display("XPROP FAIL no traffic on some interface");
      $fatal(1);
    end
    $display("XPROP PASS");
    $finish;
  end

  // a stuck handshake ends here
  initial begin
    #1;
    #((cycles + 5000) * 4 * CORE_HALF);
    $display("XPROP FAIL watchdog at %0t", $time);
    $fatal(1);
  end

endmodule
