`timescale 1ns/1ps

module arf_stim_tb;

  localparam realtime CORE_HALF_PERIOD = 4.069;
  localparam int RESET_CYCLES = 40;
  localparam int WALK_CYCLES = 128;
  localparam int RANDOM_CYCLES = 256;
  localparam int MIXED_CYCLES = 384;
  localparam int CYCLES = RESET_CYCLES + 2 * WALK_CYCLES + RANDOM_CYCLES + MIXED_CYCLES;
  localparam int MIXED_START = CYCLES - MIXED_CYCLES;
  localparam int LATENCY = 3;
  localparam int MAX_LATENCY = 8;

  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fabric_n = 1'b0;
  logic         rd_valid = 1'b0;
  logic         rd_ready;
  logic         rd_first = 1'b0;
  logic [63:0]  rd_data = '0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [63:0]  out_data;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic         stim_in_valid = 1'b0;
  logic [127:0] stim_in_data = '0;
  logic         stim_strobe = 1'b0;
  logic [3:0]   stim_region = '0;
  logic         stim_out_valid;
  logic [127:0] stim_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  arf dut (.*);

  // the fabric clock toggles on every core rising edge, so the rising edges stay aligned
  initial begin
    forever begin
      #(CORE_HALF_PERIOD);
      clk_core = 1'b1;
      clk_fabric = ~clk_fabric;
      #(CORE_HALF_PERIOD);
      clk_core = 1'b0;
    end
  end

  logic [128:0] sent [CYCLES];
  logic [128:0] seen [CYCLES];
  int unsigned state;

  function automatic int unsigned next_random(int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic logic [127:0] random_data();
    logic [127:0] value;
    for (int word = 0; word < 4; word++) begin
      state = next_random(state);
      value[32 * word +: 32] = state;
    end
    return value;
  endfunction

  // bit 128 is the valid, bits 127:0 the data
  function automatic logic [128:0] pattern(int cycle);
    int step;
    step = cycle - RESET_CYCLES;
    if (step < 0) return '0;
    if (step < WALK_CYCLES) return {1'b1, 128'b1 << step};
    step -= WALK_CYCLES;
    if (step < WALK_CYCLES) return {1'b1, ~(128'b1 << step)};
    step -= WALK_CYCLES;
    if (step < RANDOM_CYCLES) return {1'b1, random_data()};
    state = next_random(state);
    return {state[9], random_data()};
  endfunction

  // core reset, fabric reset and both, each in mid-traffic
  function automatic logic [1:0] resets_low(int cycle);
    if (cycle < RESET_CYCLES) return 2'b11;
    if (cycle >= 200 && cycle < 206) return 2'b01;
    if (cycle >= 330 && cycle < 370) return 2'b10;
    if (cycle >= 700 && cycle < 703) return 2'b01;
    if (cycle >= 800 && cycle < 840) return 2'b11;
    return 2'b00;
  endfunction

  // output that the interface rules expect, the valid delayed and the data of the last valid pattern
  function automatic bit expected(int cycle, int bit_index, int latency, output logic value);
    if (cycle - latency < 0) return 1'b0;
    if (bit_index == 128) begin
      value = sent[cycle - latency][128];
      return 1'b1;
    end
    for (int source = cycle - latency; source >= 0; source--) begin
      if (sent[source][128]) begin
        value = sent[source][bit_index];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    state = seed * 32'h9e3779b9 + 1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      logic [1:0] low;
      @(negedge clk_core);
      seen[cycle] = {stim_out_valid, stim_out_data};
      sent[cycle] = pattern(cycle);
      {stim_in_valid, stim_in_data} = sent[cycle];
      low = resets_low(cycle);
      rst_core_n = !low[0];
      rst_fabric_n = !low[1];
    end

    // every latency at which a bit matches the rules, over every cycle that they define
    for (int bit_index = 0; bit_index <= 128; bit_index++) begin
      int latency;
      int candidates;
      int errors;
      int checked;
      latency = -1;
      candidates = 0;
      for (int trial = 0; trial <= MAX_LATENCY; trial++) begin
        int wrong;
        wrong = 0;
        for (int cycle = RESET_CYCLES; cycle < CYCLES; cycle++) begin
          logic value;
          if (expected(cycle, bit_index, trial, value) && seen[cycle][bit_index] !== value) wrong++;
        end
        if (wrong == 0) begin
          candidates++;
          latency = trial;
        end
      end
      errors = 0;
      checked = 0;
      for (int cycle = LATENCY; cycle < CYCLES; cycle++) begin
        logic value;
        if (expected(cycle, bit_index, LATENCY, value)) begin
          checked++;
          if (seen[cycle][bit_index] !== value) errors++;
        end
      end
      $display("bit %s latency %0d candidates %0d errors %0d checked %0d",
               bit_index == 128 ? "stim_out_valid" : $sformatf("stim_out_data[%0d]", bit_index),
               latency, candidates, errors, checked);
    end
    $display("STIM DONE cycles %0d", CYCLES);
    $finish;
  end

endmodule
