module pacing_ring_read (
  input  logic            clk,
  input  logic [2:0]      read_enable,
  input  logic [2:0][2:0] read_bank,
  input  logic [2:0][2:0] read_row,
  input  logic [5:0]      read_group,
  input  logic [1:0]      read_lane,
  input  logic            write_valid,
  input  logic [2:0]      write_bank,
  input  logic [8:0]      write_address,
  input  logic [63:0]     write_data
);

  logic [15:0] sample_enter [2];
  logic [15:0] sample_center [2];
  logic [15:0] sample_leave [2];
  logic [2:0]  port_5_hit;
  logic [2:0]  port_5_hit_mutated;

  arf_ring u_original (
    .clk(clk),
    .clk_free(clk),
    .rst_n(1'b1),
    .scan_en(1'b0),
    .test_open(1'b0),
    .read_enable(read_enable),
    .read_bank(read_bank),
    .read_row(read_row),
    .read_group(read_group),
    .read_lane(read_lane),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_address(write_address),
    .write_data(write_data),
    .sample_enter(sample_enter[0]),
    .sample_center(sample_center[0]),
    .sample_leave(sample_leave[0]),
    .busy()
  );

  // the copy's stream hits of bank 5 are cut open in the script
  arf_ring_mutant u_mutant (
    .clk(clk),
    .clk_free(clk),
    .rst_n(1'b1),
    .scan_en(1'b0),
    .test_open(1'b0),
    .read_enable(read_enable),
    .read_bank(read_bank),
    .read_row(read_row),
    .read_group(read_group),
    .read_lane(read_lane),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_address(write_address),
    .write_data(write_data),
    .sample_enter(sample_enter[1]),
    .sample_center(sample_center[1]),
    .sample_leave(sample_leave[1]),
    .busy(),
    .\g_port[5].read_hit (port_5_hit),
    .\g_port[5].read_hit.i (port_5_hit_mutated)
  );

  // bit 0 of the center stream's bank stuck at 1 in the compare for bank 5, which then also
  // hits on bank 4
  assign port_5_hit_mutated = {port_5_hit[2],
                               read_enable[1] & ((read_bank[1] == 3'd4) | (read_bank[1] == 3'd5)),
                               port_5_hit[0]};

  // streams of one cycle read slots s, s - 15 and s - 31, in banks m, m + 3 and m + 5
  // (Memories)
  always_comb begin
    if (read_enable[0]) begin
      assume (read_bank[0] < 3'd6);
    end
    if (read_enable[1]) begin
      assume (read_bank[1] < 3'd6);
    end
    if (read_enable[2]) begin
      assume (read_bank[2] < 3'd6);
    end
    if (read_enable[0] && read_enable[1]) begin
      assume (read_bank[1] == (read_bank[0] + 3'd3) % 3'd6);
    end
    if (read_enable[0] && read_enable[2]) begin
      assume (read_bank[2] == (read_bank[0] + 3'd5) % 3'd6);
    end
`ifndef REACHABLE
    if (read_enable[1] && read_enable[2]) begin
      assume (read_bank[2] == (read_bank[1] + 3'd2) % 3'd6);
    end
`endif
  end

  // the writer writes a beat only in a cycle in which its bank is not read (Memories)
  always_comb begin
    for (int stream = 0; stream < 3; stream++) begin
      if (write_valid && read_enable[stream]) begin
        assume (read_bank[stream] != write_bank);
      end
    end
  end

  // a stream's sample leaves the ring four cycles after its read
  logic [2:0] enable_history [4];

  initial begin
    for (int cycle = 0; cycle < 4; cycle++) begin
      enable_history[cycle] = 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    enable_history[0] <= read_enable;
    for (int cycle = 1; cycle < 4; cycle++) begin
      enable_history[cycle] <= enable_history[cycle-1];
    end
  end

  always_comb begin
    if (enable_history[3][0]) begin
      assert (sample_enter[0] == sample_enter[1]);
    end
    if (enable_history[3][1]) begin
      assert (sample_center[0] == sample_center[1]);
    end
    if (enable_history[3][2]) begin
      assert (sample_leave[0] == sample_leave[1]);
    end
  end

endmodule
