module arf_blank_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_open,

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
  output logic [15:0] query_vector,

  input  logic        clear_lagging,
  input  logic        clear_mask_lost,
  output logic        status_lagging,
  output logic        status_mask_lost,
  output logic [4:0]  lag_now,
  output logic [4:0]  lag_max
);

  localparam logic [11:0] TICK_CYCLES = 12'd3840;

  logic        strobe_q;
  logic [3:0]  region_q;
  logic        strobe_clk;

  logic        defined_q;
  logic [15:0] real_tick_q;
  logic [11:0] cycle_q;
  logic [15:0] tick_gap;
  logic        jump;
  logic        count_boundary;
  logic        boundary;
  logic [15:0] real_tick_next;
  logic [15:0] new_mask;
  logic        tick_clk;

  logic        copy;
  logic        copy_clk;
  logic        blank_en_q;
  logic [95:0] blank_len_q;
  logic        strobe_enable;
  logic [95:0] strobe_len;

  logic [15:0] queue [16];
  logic [15:0] slot_mask [48];
  logic [15:0] start_mask;
  logic [15:0] fill_mask;

  logic [15:0] lag_full;
  logic [4:0]  lag_q;
  logic [4:0]  lag_max_q;
  logic        lagging_q;
  logic        mask_lost_q;
  logic        clear_lagging_seen_q;
  logic        clear_mask_lost_seen_q;
  logic [4:0]  lag_next;
  logic [4:0]  lag_max_next;
  logic        lagging_next;
  logic        mask_lost_next;
  logic        lag_change;
  logic        lag_clk;

  // strobe capture, delayed one cycle like the tick start from the writer
  // the region is only read with the strobe, so it may take any value between strobes
  arf_clock_gate u_strobe_gate (
    .clk(clk),
    .enable(stim_strobe | strobe_q | ~rst_n),
    .test_enable(test_open),
    .gated_clk(strobe_clk)
  );

  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
      region_q <= 4'd0;
    end else begin
      strobe_q <= stim_strobe;
      region_q <= stim_region;
    end
  end

  // real-time tick
  assign tick_gap = start_tick - real_tick_q;
  assign jump = tick_start & (~defined_q | (~tick_gap[15] & (tick_gap != 16'd0)));
  assign count_boundary = defined_q & (cycle_q == TICK_CYCLES - 12'd1);
  assign boundary = jump | count_boundary;

  always_comb begin
    if (jump) begin
      real_tick_next = start_tick;
    end else if (count_boundary) begin
      real_tick_next = real_tick_q + 16'd1;
    end else begin
      real_tick_next = real_tick_q;
    end
  end

  arf_clock_gate u_tick_gate (
    .clk(clk),
    .enable(boundary | ~defined_q | ~rst_n),
    .test_enable(test_open),
    .gated_clk(tick_clk)
  );

  always_ff @(posedge tick_clk or negedge rst_n) begin
    if (!rst_n) begin
      defined_q <= 1'b0;
      real_tick_q <= 16'd0;
    end else begin
      defined_q <= defined_q | tick_start;
      real_tick_q <= real_tick_next;
    end
  end

  // the tick timer runs in every cycle; no reset, because the count is cleared in every cycle until
  // the first tick
  always_ff @(posedge clk) begin
    if (boundary | ~defined_q) begin
      cycle_q <= 12'd0;
    end else begin
      cycle_q <= cycle_q + 12'd1;
    end
  end

  // register copies
  // copied every cycle until the first tick, then at boundaries where T mod 16 is 0,
  // and a strobe of the copy cycle already uses the new values
  assign copy = ~defined_q | (boundary & (real_tick_next[3:0] == 4'd0));

  arf_clock_gate u_copy_gate (
    .clk(clk),
    .enable(copy),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    blank_en_q <= ctrl_blank_en;
    blank_len_q <= blank_len;
  end

  assign strobe_enable = copy ? ctrl_blank_en : blank_en_q;
  assign strobe_len = copy ? blank_len : blank_len_q;

  // region counters
  for (genvar region = 0; region < 16; region++) begin : g_region
    logic [5:0] length;
    logic [5:0] remaining;
    logic       hit;
    logic       counter_clk;
    logic [5:0] counter_q;

    assign length = strobe_len[6*region +: 6];
    assign hit = strobe_q & strobe_enable & (region_q == region);
    assign new_mask[region] = counter_q != 6'd0;
    assign remaining = (boundary & new_mask[region]) ? counter_q - 6'd1 : counter_q;

    // a counter changes only at a tick while it runs, or on a strobe hit for its region
    arf_clock_gate u_counter_gate (
      .clk(clk),
      .enable(hit | (boundary & new_mask[region]) | ~rst_n),
      .test_enable(test_open),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        counter_q <= 6'd0;
      end else if (hit && (length > remaining)) begin
        counter_q <= length;
      end else begin
        counter_q <= remaining;
      end
    end
  end

  // mask queue
  for (genvar entry = 0; entry < 16; entry++) begin : g_queue
    logic        entry_clk;
    logic [15:0] mask_q;
    logic        entry_enable;

    assign entry_enable = boundary & (real_tick_next[3:0] == entry);

    arf_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_enable),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      mask_q <= new_mask;
    end

    assign queue[entry] = mask_q;
  end

  // per-slot masks
  // a tick that moves T takes the mask formed in the same cycle, any other takes its queue entry
  assign start_mask = jump ? new_mask : queue[start_tick[3:0]];
  assign fill_mask = 16'hffff << fill_region;

  for (genvar slot = 0; slot < 48; slot++) begin : g_slot
    logic        start_hit;
    logic        fill_hit;
    logic        slot_clk;
    logic [15:0] mask_q;

    assign start_hit = tick_start & (start_slot == slot);
    assign fill_hit = fill_start & (fill_slot == slot);

    arf_clock_gate u_slot_gate (
      .clk(clk),
      .enable(start_hit | fill_hit),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (start_hit) begin
        mask_q <= start_mask;
      end else begin
        mask_q <= mask_q | fill_mask;
      end
    end

    assign slot_mask[slot] = mask_q;
  end

  for (genvar tick = 0; tick < 16; tick++) begin : g_query
    logic [15:0] row;

    always_comb begin
      case (query_frame_slot)
        2'd0: row = slot_mask[tick];
        2'd1: row = slot_mask[16+tick];
        default: row = slot_mask[32+tick];
      endcase
    end

    assign query_vector[tick] = row[query_region];
  end

  // lag against the writer
  // status registers run on the cycles in which one of them changes, which includes every clear
  // request from the register file
  assign lag_full = defined_q | tick_start ? real_tick_next - start_tick : 16'd0;
  assign lag_next = (lag_full > 16'd31) ? 5'd31 : lag_full[4:0];
  assign lag_max_next = (lag_q > lag_max_q) ? lag_q : lag_max_q;
  assign lagging_next = (lag_q >= 5'd2) | (lagging_q & ~(clear_lagging & ~clear_lagging_seen_q));
  assign mask_lost_next = (lag_q >= 5'd16) | (mask_lost_q & ~(clear_mask_lost & ~clear_mask_lost_seen_q));
  assign lag_change = (lag_next != lag_q)
                    | (lag_max_next != lag_max_q)
                    | (lagging_next != lagging_q)
                    | (mask_lost_next != mask_lost_q)
                    | (clear_lagging != clear_lagging_seen_q)
                    | (clear_mask_lost != clear_mask_lost_seen_q);

  arf_clock_gate u_lag_gate (
    .clk(clk),
    .enable(lag_change | ~rst_n),
    .test_enable(test_open),
    .gated_clk(lag_clk)
  );

  always_ff @(posedge lag_clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_q <= 5'd0;
      lag_max_q <= 5'd0;
      lagging_q <= 1'b0;
      mask_lost_q <= 1'b0;
      clear_lagging_seen_q <= 1'b0;
      clear_mask_lost_seen_q <= 1'b0;
    end else begin
      lag_q <= lag_next;
      lag_max_q <= lag_max_next;
      clear_lagging_seen_q <= clear_lagging;
      clear_mask_lost_seen_q <= clear_mask_lost;
      lagging_q <= lagging_next;
      mask_lost_q <= mask_lost_next;
    end
  end

  assign status_lagging = lagging_q;
  assign status_mask_lost = mask_lost_q;
  assign lag_now = lag_q;
  assign lag_max = lag_max_q;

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

  // a zero fill always belongs to an older tick than the one starting
  a_slot_write: assert property (@(posedge clk) disable iff (!rst_n || test_open || !assertions_armed) !(tick_start && fill_start && start_slot == fill_slot));
`endif

endmodule
