`timescale 1ns/1ps

module arf_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam realtime HALF_PERIOD = 20.0;

  logic         clk_core = 1'b0;
  logic         clk_fabric;
  logic         rst_core_n = 1'b1;
  logic         rst_fabric_n = 1'b1;
  logic         rd_valid = 1'b0;
  logic         rd_ready;
  logic         rd_first = 1'b0;
  logic [63:0]  rd_data = '0;
  logic         out_valid;
  logic         out_ready = 1'b0;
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
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic         stim_in_valid = 1'b0;
  logic [127:0] stim_in_data = '0;
  logic         stim_strobe = 1'b0;
  logic [3:0]   stim_region = '0;
  logic         stim_out_valid;
  logic [127:0] stim_out_data;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  arf dut (.*);

  // both clocks at 40 ns, edges aligned
  always #(HALF_PERIOD) clk_core = ~clk_core;
  assign clk_fabric = clk_core;

  int  length [CHAINS];
  bit  inverted [CHAINS];
  bit  sent [CHAINS][MAX_CYCLES];
  bit  seen [CHAINS][MAX_CYCLES];
  int  pattern_bits;
  int  cycles;
  int  longest;
  int unsigned seed;
  int unsigned state;

  function automatic int unsigned next_random(int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $display("SCAN FAIL chain %0d has no +length%0d", chain, chain);
        $finish;
      end
      name = $sformatf("inverted%0d=%%d", chain);
      value = 0;
      void'($value$plusargs(name, value));
      inverted[chain] = value != 0;
      if (length[chain] > longest) longest = length[chain];
    end
    if (!$value$plusargs("pattern_bits=%d", pattern_bits)) pattern_bits = 256;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    cycles = longest + 2 * pattern_bits;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL %0d cycles needed, the bench holds %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // a known stream for every chain, opening with runs of ones and zeros
    state = seed * 32'h9e3779b9 + 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state = next_random(state);
        if (cycle < 16) sent[chain][cycle] = (cycle / 4 + chain) % 2 == 1;
        else sent[chain][cycle] = state[7];
      end
    end

    // shift, driving and sampling away from the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // every shift at which the first pattern_bits bits come out again
    for (int chain = 0; chain < CHAINS; chain++) begin
      int candidates;
      int found;
      int errors;
      candidates = 0;
      found = -1;
      for (int shift = 1; shift + pattern_bits <= cycles; shift++) begin
        bit equal;
        equal = 1'b1;
        for (int bit_index = 0; bit_index < pattern_bits && equal; bit_index++) begin
          if (seen[chain][shift + bit_index] != (sent[chain][bit_index] ^ inverted[chain])) equal = 1'b0;
        end
        if (equal) begin
          candidates++;
          found = shift;
        end
      end
      errors = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] != (sent[chain][cycle - length[chain]] ^ inverted[chain])) errors++;
      end
      $display("chain %0d length %0d shift %0d candidates %0d errors %0d bits %0d", chain, length[chain], found,
               candidates, errors, cycles - length[chain]);
    end
    $display("SCAN DONE cycles %0d", cycles);
    $finish;
  end

endmodule
