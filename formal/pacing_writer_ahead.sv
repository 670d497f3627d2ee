module pacing_writer_ahead (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_valid,
  input  logic        rd_first,
  input  logic [63:0] rd_data,
  input  logic [1:0]  loop_frame_slot,
  input  logic [5:0]  loop_group,
  input  logic [5:0]  read_busy,
  input  logic        clear_framing
);

  logic        rd_ready;
  logic        write_valid;
  logic [2:0]  write_bank;
  logic [8:0]  write_address;
  logic [63:0] write_data;
  logic [1:0]  write_frame_slot;
  logic [3:0]  write_tick;
  logic [5:0]  write_group;
  logic        tick_start;
  logic [15:0] start_tick;
  logic [5:0]  start_slot;
  logic        fill_start;
  logic [5:0]  fill_slot;
  logic [3:0]  fill_region;
  logic        status_framing;
  logic [15:0] framing_count;
  logic        status_synced;

  arf_ring_writer u_writer (
    .clk(clk),
    .clk_free(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_open(1'b0),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_first(rd_first),
    .rd_data(rd_data),
    .loop_frame_slot(loop_frame_slot),
    .loop_group(loop_group),
    .read_busy(read_busy),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_address(write_address),
    .write_data(write_data),
    .write_frame_slot(write_frame_slot),
    .write_tick(write_tick),
    .write_group(write_group),
    .tick_start(tick_start),
    .start_tick(start_tick),
    .start_slot(start_slot),
    .fill_start(fill_start),
    .fill_slot(fill_slot),
    .fill_region(fill_region),
    .clear_framing(clear_framing),
    .status_framing(status_framing),
    .framing_count(framing_count),
    .status_synced(status_synced),
    .busy()
  );

  // loop position at the last clock edge
  logic [1:0] previous_frame_slot;
  logic [5:0] previous_group;
  logic [1:0] step_frame_slot;
  logic [5:0] step_group;
  logic [1:0] writer_lead;
  logic       written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_frame_slot <= 2'd0;
      previous_group <= 6'd0;
    end else begin
      previous_frame_slot <= loop_frame_slot;
      previous_group <= loop_group;
    end
  end

  assign step_group = previous_group + 6'd1;
  assign step_frame_slot = (previous_group != 6'd63) ? previous_frame_slot
                         : (previous_frame_slot == 2'd2) ? 2'd0 : previous_frame_slot + 2'd1;

  // frames the writer leads the loop's unfinished group by, modulo 3
  assign writer_lead = 2'((3'd3 + {1'b0, write_frame_slot} - {1'b0, previous_frame_slot}) % 3'd3);

  // the writer has written tick 15 of the loop's frame for every group of the region
  assign written = (writer_lead == 2'd1)
                 | ((writer_lead == 2'd0) & (write_tick == 4'd15) & (write_group > {previous_group[5:2], 2'b11}));

  // every run starts in reset
  logic first_step = 1'b1;

  always_ff @(posedge clk) begin
    first_step <= 1'b0;
  end

  always_comb begin
    if (first_step) begin
      assume (!rst_n);
    end

    // a core reset clears the writer and the moment loop together (Clocks, resets and modes, Resets)
    if (!rst_n) begin
      assume (loop_frame_slot == 2'd0 && loop_group == 6'd0);
    end else begin
      // frames in order, groups 0 to 63 in order within a frame (Sample processing, Moment loop)
      assume ((loop_frame_slot == previous_frame_slot && loop_group == previous_group)
              || (loop_frame_slot == step_frame_slot && loop_group == step_group));
`ifndef REACHABLE
      // a group is finished only after the writer has written tick 15 of its frame for the
      // whole region (Sample processing, Moment loop)
      assume ((loop_frame_slot == previous_frame_slot && loop_group == previous_group) || written);
`endif
    end
  end

  always_comb begin
    assert (u_writer.ahead != 2'd2);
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
