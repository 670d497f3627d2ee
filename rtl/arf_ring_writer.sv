module arf_ring_writer (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_open,

  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic        rd_first,
  input  logic [63:0] rd_data,

  input  logic [1:0]  loop_frame_slot,
  input  logic [5:0]  loop_group,
  input  logic [5:0]  read_busy,

  output logic        write_valid,
  output logic [2:0]  write_bank,
  output logic [8:0]  write_address,
  output logic [63:0] write_data,

  output logic [1:0]  write_frame_slot,
  output logic [3:0]  write_tick,
  output logic [5:0]  write_group,

  output logic        tick_start,
  output logic [15:0] start_tick,
  output logic [5:0]  start_slot,

  output logic        fill_start,
  output logic [5:0]  fill_slot,
  output logic [3:0]  fill_region,

  input  logic        clear_framing,
  output logic        status_framing,
  output logic [15:0] framing_count,
  output logic        status_synced,

  output logic        busy
);

  `include "arf_slot.svh"

  logic        ready_q;
  logic        accept;
  logic [1:0]  count_q;
  logic [1:0]  count_next;
  logic        write_pointer_q;
  logic        read_pointer_q;
  logic [64:0] entry [2];
  logic        head_valid;
  logic        head_first;
  logic [63:0] head_data;
  logic        pop;

  logic        port_synced_q;
  logic [15:0] port_tick_q;
  logic [1:0]  port_frame_slot_q;
  logic [15:0] port_tick_next;
  logic        tick_start_q;
  logic        port_start;

  logic        hunting_q;
  logic        filling_q;
  logic [1:0]  frame_slot_q;
  logic [3:0]  tick_q;
  logic [5:0]  group_q;
  logic [5:0]  slot;
  logic [1:0]  next_frame_slot;
  logic [5:0]  next_slot;
  logic [2:0]  slot_bank_q;
  logic [2:0]  slot_row_q;
  logic [1:0]  ahead;
  logic        group_done;
  logic        paced;
  logic        bank_free;
  logic        can_write;
  logic        write_beat;
  logic        write_zero;
  logic        misplaced_first;
  logic        extra_beat;
  logic        drop;
  logic        group_advance;
  logic        tick_done;

  logic        framing_error;
  logic        clear_seen_q;
  logic        framing_q;
  logic [15:0] framing_count_q;
  logic        framing_clk;

  // skid buffer
  assign accept = rd_valid & ready_q;
  assign head_valid = count_q != 2'd0;
  assign head_first = entry[read_pointer_q][64];
  assign head_data = entry[read_pointer_q][63:0];
  assign count_next = count_q + {1'b0, accept} - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      count_q <= 2'd0;
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
    end else begin
      ready_q <= count_next != 2'd2;
      count_q <= count_next;
      write_pointer_q <= write_pointer_q ^ accept;
      read_pointer_q <= read_pointer_q ^ pop;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic        entry_clk;
    logic [64:0] beat_q;
    logic        entry_enable;

    assign entry_enable = accept & (write_pointer_q == index);

    // on the free clock, so that the skid buffer needs no second gate below the writer's
    arf_clock_gate u_entry_gate (
      .clk(clk_free),
      .enable(entry_enable),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat_q <= {rd_first, rd_data};
    end

    assign entry[index] = beat_q;
  end

  assign rd_ready = ready_q;

  // tick numbering at the port
  // every accepted rd_first starts the next tick, whatever the writer does with it later
  assign port_tick_next = port_synced_q ? port_tick_q + 16'd1 : 16'd0;

  assign port_start = accept & rd_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_synced_q <= 1'b0;
      port_tick_q <= 16'd0;
      port_frame_slot_q <= 2'd0;
      tick_start_q <= 1'b0;
    end else begin
      tick_start_q <= port_start;
      if (port_start) begin
        port_synced_q <= 1'b1;
        port_tick_q <= port_tick_next;
        if (!port_synced_q) begin
          port_frame_slot_q <= 2'd0;
        end else if (port_tick_next[3:0] == 4'd0) begin
          port_frame_slot_q <= (port_frame_slot_q == 2'd2) ? 2'd0 : port_frame_slot_q + 2'd1;
        end
      end
    end
  end

  assign tick_start = tick_start_q;
  assign start_tick = port_tick_q;
  assign start_slot = {port_frame_slot_q, port_tick_q[3:0]};
  assign status_synced = port_synced_q;

  // pacing against the moment loop
  assign slot = {frame_slot_q, tick_q};
  assign next_frame_slot = (tick_q != 4'd15) ? frame_slot_q : (frame_slot_q == 2'd2) ? 2'd0 : frame_slot_q + 2'd1;
  assign next_slot = {next_frame_slot, 4'(tick_q + 4'd1)};

  always_comb begin
    case ({frame_slot_q, loop_frame_slot})
      4'b00_00, 4'b01_01, 4'b10_10: ahead = 2'd0;
      4'b01_00, 4'b10_01, 4'b00_10: ahead = 2'd1;
      default: ahead = 2'd2;
    endcase
  end

  assign group_done = loop_group > group_q;

  always_comb begin
    case (ahead)
      2'd0: paced = 1'b1;
      default: paced = (tick_q == 4'd0) | group_done;
    endcase
  end

  assign write_bank = slot_bank_q;
  assign write_address = {slot_row_q, group_q};
  assign bank_free = ~read_busy[write_bank];
  assign can_write = paced & bank_free;

  // framing
  assign write_zero = filling_q & can_write;
  assign misplaced_first = head_valid & ~filling_q & head_first & (group_q != 6'd0);
  assign extra_beat = head_valid & ~filling_q & ~head_first & ~hunting_q & (group_q == 6'd0);
  assign drop = head_valid & ~filling_q & ~head_first & hunting_q;
  assign write_beat = head_valid & ~filling_q & can_write & (head_first ? group_q == 6'd0 : ~hunting_q & group_q != 6'd0);
  assign pop = write_beat | extra_beat | drop;
  assign group_advance = write_beat | write_zero;
  assign tick_done = group_advance & (group_q == 6'd63);
  assign framing_error = misplaced_first | extra_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hunting_q <= 1'b1;
      filling_q <= 1'b0;
      frame_slot_q <= 2'd0;
      tick_q <= 4'd0;
      slot_bank_q <= 3'd0;
      slot_row_q <= 3'd0;
      group_q <= 6'd0;
    end else begin
      if (write_beat & head_first) begin
        hunting_q <= 1'b0;
      end else if (extra_beat) begin
        hunting_q <= 1'b1;
      end

      if (misplaced_first) begin
        filling_q <= 1'b1;
      end else if (tick_done) begin
        filling_q <= 1'b0;
      end

      if (group_advance) begin
        group_q <= group_q + 6'd1;
      end

      // bank and row of the next slot are decoded here, which keeps the modulo off the write path
      if (tick_done) begin
        tick_q <= tick_q + 4'd1;
        frame_slot_q <= next_frame_slot;
        slot_bank_q <= arf_slot_bank(next_slot);
        slot_row_q <= arf_slot_row(next_slot);
      end
    end
  end

  assign write_valid = write_beat | write_zero;
  assign write_data = filling_q ? 64'd0 : head_data;

  assign write_frame_slot = frame_slot_q;
  assign write_tick = tick_q;
  assign write_group = group_q;

  // zero fill blanks its regions in the slot of the broken tick
  assign fill_start = misplaced_first;
  assign fill_slot = slot;
  assign fill_region = group_q[5:2];

  // the unit clock runs while a beat is offered or held, a zero fill is due, or a tick start ends
  assign busy = (count_q != 2'd0) | ~ready_q | filling_q | tick_start_q;

  // framing status
  // a clear can come while the unit clock is stopped, so the flag and its edge register run on the
  // free clock; the clear pulse spans two core cycles, and only its first cycle clears
  arf_clock_gate u_framing_gate (
    .clk(clk_free),
    .enable(framing_error | clear_framing | clear_seen_q | ~rst_n),
    .test_enable(test_open),
    .gated_clk(framing_clk)
  );

  always_ff @(posedge framing_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_seen_q <= 1'b0;
      framing_q <= 1'b0;
    end else begin
      clear_seen_q <= clear_framing;
      framing_q <= framing_error | (framing_q & ~(clear_framing & ~clear_seen_q));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_count_q <= 16'd0;
    end else if (framing_error & (framing_count_q != 16'hffff)) begin
      framing_count_q <= framing_count_q + 16'd1;
    end
  end

  assign status_framing = framing_q;
  assign framing_count = framing_count_q;

`ifndef SYNTHESIS
  // assertions judge nothing before the first reset, because the power-up state is arbitrary, and
  // nothing from the cycle in which scan_en or test_mode rises until the next reset, because scan
  // loads every register and leaves the functional state free
  logic assertions_armed = 1'b0;

  always @(posedge clk or negedge rst_n or posedge test_open) begin
    if (!rst_n) begin
      assertions_armed <= 1'b1;
    end else if (test_open) begin
      assertions_armed <= 1'b0;
    end
  end

  logic [1:0]  oldest_slot;
  logic [1:0]  previous_slot;
  logic        unread;

  // the loop still reads, for its unfinished groups, the slots of frames f - 2 (ticks 1 to 15) and f - 1,
  // and for the next frame those of frame f - 1 (ticks 1 to 15)
  assign oldest_slot = (loop_frame_slot == 2'd2) ? 2'd0 : loop_frame_slot + 2'd1;
  assign previous_slot = (oldest_slot == 2'd2) ? 2'd0 : oldest_slot + 2'd1;
  assign unread = (group_q >= loop_group) ? ((frame_slot_q == oldest_slot) & (tick_q != 4'd0)) | (frame_slot_q == previous_slot)
                                          : (frame_slot_q == previous_slot) & (tick_q != 4'd0);

  a_slot_decode: assert property (@(posedge clk) disable iff (!rst_n || test_open || !assertions_armed) slot_bank_q == arf_slot_bank(slot) && slot_row_q == arf_slot_row(slot));
  a_bank_free: assert property (@(posedge clk) disable iff (!rst_n || test_open || !assertions_armed) !write_valid || !read_busy[write_bank]);
  a_unread_slot: assert property (@(posedge clk) disable iff (!rst_n || test_open || !assertions_armed) !write_valid || !unread);
`endif

endmodule
