module arf_out_fmt #(
  parameter int FIFO_DEPTH = 14
) (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_open,

  input  logic        in_valid,
  input  logic [15:0] in_clean,
  input  logic [15:0] in_raw,
  input  logic [7:0]  in_channel,
  input  logic [15:0] in_tick,
  input  logic [4:0]  in_code,
  input  logic        in_blanked,
  input  logic        in_off_center,
  input  logic        in_saturated,

  input  logic        credit_take,
  output logic        credit_available,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,

  input  logic        clear_saturated,
  output logic        status_saturated,

  output logic        busy
);

  // pointers and counts are four bits, which holds a depth of up to 15
  localparam int POINTER_BITS = 4;
  localparam int COUNT_BITS = 4;
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(FIFO_DEPTH - 1);

  logic [63:0]             beat;
  logic [63:0]             entry [FIFO_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [COUNT_BITS-1:0]   count_q;
  logic                    pop;
  logic                    out_valid_q;
  logic                    out_clk;
  logic [63:0]             out_data_q;
  logic                    return_q;
  logic [COUNT_BITS-1:0]   owed_q;
  logic [COUNT_BITS-1:0]   owed_next;
  logic                    saturated_q;
  logic                    clear_saturated_seen_q;
  logic                    saturated_clk;

  // beat tagging
  assign beat = {in_saturated, in_off_center, in_blanked, in_code, in_tick, in_channel, in_raw, in_clean};

  // beat fifo
  for (genvar index = 0; index < FIFO_DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [63:0] beat_q;
    logic        entry_enable;

    assign entry_enable = in_valid & (write_pointer_q == index);

    arf_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_enable),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat_q <= beat;
    end

    assign entry[index] = beat_q;
  end

  assign pop = (count_q != '0) & (~out_valid_q | out_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (in_valid) begin
        write_pointer_q <= (write_pointer_q == LAST_ENTRY) ? '0 : write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= (read_pointer_q == LAST_ENTRY) ? '0 : read_pointer_q + 1'b1;
      end
      count_q <= count_q + COUNT_BITS'(in_valid) - COUNT_BITS'(pop);
    end
  end

  // output register
  arf_clock_gate u_out_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data_q <= 64'd0;
    end else begin
      out_data_q <= entry[read_pointer_q];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= pop | (out_valid_q & ~out_ready);
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

  // credits
  // a credit is owed from issue until its beat leaves the fifo, and the return is registered
  assign owed_next = owed_q + COUNT_BITS'(credit_take) - COUNT_BITS'(return_q);
  assign credit_available = owed_next != COUNT_BITS'(FIFO_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_q <= 1'b0;
      owed_q <= '0;
    end else begin
      return_q <= pop;
      owed_q <= owed_next;
    end
  end

  // the unit clock runs while a beat or a credit is anywhere in the formatter
  assign busy = in_valid | (count_q != '0) | out_valid_q | return_q | (owed_q != '0);

  // saturated beat status
  // a clear can come after the last beat of a frame, with the unit clock stopped, so the flag and
  // its edge register run on the free clock whenever a beat is handed over or a request is seen
  arf_clock_gate u_saturated_gate (
    .clk(clk_free),
    .enable((out_valid_q & out_ready) | clear_saturated | clear_saturated_seen_q | ~rst_n),
    .test_enable(test_open),
    .gated_clk(saturated_clk)
  );

  // the clear request is a one-cycle pulse on clk_fabric, so it is taken on its first core cycle only
  always_ff @(posedge saturated_clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated_q <= 1'b0;
      clear_saturated_seen_q <= 1'b0;
    end else begin
      clear_saturated_seen_q <= clear_saturated;
      saturated_q <= (out_valid_q & out_ready & out_data_q[63]) | (saturated_q & ~(clear_saturated & ~clear_saturated_seen_q));
    end
  end

  assign status_saturated = saturated_q;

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

  // the fifo never overflows, and with at most one beat waiting a credit is always free,
  // so a burst streams without a bubble while out_ready stays high
  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || test_open || !assertions_armed) !(in_valid && count_q == COUNT_BITS'(FIFO_DEPTH) && !pop));
  a_no_bubble: assert property (@(posedge clk) disable iff (!rst_n || test_open || !assertions_armed) count_q > COUNT_BITS'(1) || credit_available);
`endif

endmodule
