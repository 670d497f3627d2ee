module arf_burst_seq #(
  parameter int FIT_MULTIPLIERS = 4
) (
  input  logic            clk,
  input  logic            clk_free,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            test_open,

  input  logic [1:0]      write_frame_slot,
  input  logic [3:0]      write_tick,
  input  logic [5:0]      write_group,
  output logic [1:0]      loop_frame_slot,
  output logic [5:0]      loop_group,

  output logic [1:0]      mask_frame_slot,
  output logic [3:0]      mask_region,
  input  logic [15:0]     mask_vector,

  output logic            prefetch_request,
  output logic [7:0]      prefetch_channel,
  input  logic            store_busy,
  input  logic [4:0]      stored_refill,
  output logic            burst_load,

  input  logic            ctrl_fit_en,
  input  logic            fabric_reset,
  input  logic            credit_available,
  output logic            fit_enabled,
  output logic            bypass,

  output logic            issue_valid,
  output logic            issue_update,
  output logic            issue_use_leaving,
  output logic            issue_select_regs,
  output logic            issue_select_load,
  output logic            issue_emit,
  output logic            issue_fitted,
  output logic            issue_blanked,
  output logic            issue_from_load,
  output logic [4:0]      issue_offset,
  output logic            issue_writeback,
  output logic [4:0]      issue_refill,
  output logic [7:0]      issue_channel,
  output logic [15:0]     issue_tick,
  output logic [2:0]      issue_read_enable,
  output logic [2:0][2:0] issue_read_bank,
  output logic [2:0][2:0] issue_read_row,
  output logic [5:0]      issue_read_busy,

  output logic            wake,
  output logic            busy
);

  `include "arf_slot.svh"

  localparam logic [1:0] KIND_REFILL = 2'd0;
  localparam logic [1:0] KIND_HELD = 2'd1;
  localparam logic [1:0] KIND_BROKEN = 2'd2;

  // staged burst
  logic        stage_first_frame_q;
  logic [11:0] stage_frame_q;
  logic [1:0]  stage_frame_slot_q;
  logic [5:0]  stage_group_q;
  logic [1:0]  stage_lane_q;
  logic        stage_vector_valid_q;
  logic [15:0] stage_vector_q;
  logic        stage_state_valid_q;
  logic        prefetch_sent_q;
  logic [1:0]  prefetch_wait_q;
  logic        prefetch_grant;
  logic [1:0]  position_frame_slot;
  logic [5:0]  position_group;
  logic [1:0]  write_ahead;
  logic        stage_next_frame;
  logic        stage_ready;
  logic        frame_start;
  logic        frame_done;
  logic        vector_capture;
  logic        vector_clk;
  logic        burst_clk;

  // current burst
  logic        active_q;
  logic [11:0] frame_q;
  logic [1:0]  frame_slot_q;
  logic [5:0]  group_q;
  logic [1:0]  lane_q;
  logic [3:0]  entry_q;
  logic [4:0]  refill_q;
  logic [15:0] vector_q;
  logic        blanked_q;
  logic        updated_q;
  logic        emitting_q;
  logic [1:0]  kind_q;
  logic [4:0]  distance_q;
  logic        fit_enabled_q;
  logic        bypass_q;
  logic        bypass_clk;

  // op of this cycle
  logic        issue;
  logic        phase_ok;
  logic        full;
  logic        blanked_entry;
  logic        fit_form;
  logic        op_update;
  logic        op_use_leaving;
  logic        op_select_regs;
  logic        op_select_load;
  logic        op_emit;
  logic        op_fitted;
  logic        op_blanked;
  logic        op_from_load;
  logic [4:0]  op_offset;
  logic [4:0]  op_distance;
  logic        entry_done;
  logic        burst_done;
  logic [4:0]  refill_next;
  logic [5:0]  enter_slot;
  logic [5:0]  emit_slot;
  logic [5:0]  leave_slot;
  logic [6:0]  emit_difference;
  logic [2:0]  enter_bank;
  logic [2:0]  emit_bank;
  logic [2:0]  leave_bank;
  logic [5:0]  bank_busy;
  logic        issue_clk;

  // readiness of the staged burst
  // the group is ready once the writer has passed tick 15 of the last group of its region,
  // because a later zero fill in that region still changes the region's mask
  assign position_frame_slot = active_q ? frame_slot_q : stage_frame_slot_q;
  assign position_group = active_q ? group_q : stage_group_q;

  always_comb begin
    case ({write_frame_slot, position_frame_slot})
      4'b00_00, 4'b01_01, 4'b10_10: write_ahead = 2'd0;
      4'b01_00, 4'b10_01, 4'b00_10: write_ahead = 2'd1;
      default: write_ahead = 2'd2;
    endcase
  end

  assign stage_next_frame = active_q & (stage_frame_slot_q != frame_slot_q);
  // a burst of the next frame can be ready only through the first term, because the writer
  // can't pass tick 1 of that frame while the last burst of a frame runs (proof pacing_stage_ready)
  assign stage_ready = (write_ahead > {1'b0, stage_next_frame})
                     | ((write_ahead == 2'd0)
                        & (write_tick == 4'd15)
                        & (write_group > {stage_group_q[5:2], 2'b11}));

  // the writer sees the position a cycle late, which only holds it back for a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_frame_slot <= 2'd0;
      loop_group <= 6'd0;
    end else begin
      loop_frame_slot <= position_frame_slot;
      loop_group <= position_group;
    end
  end

  assign mask_frame_slot = stage_frame_slot_q;
  assign mask_region = stage_group_q[5:2];

  // channel state prefetch
  assign prefetch_request = ~stage_state_valid_q & ~prefetch_sent_q;
  assign prefetch_channel = {stage_group_q, stage_lane_q};
  assign prefetch_grant = prefetch_request & ~store_busy;

  assign burst_load = stage_vector_valid_q & stage_state_valid_q & (~active_q | (issue & burst_done));
  assign frame_start = (stage_group_q == 6'd0) & (stage_lane_q == 2'd0);

  assign vector_capture = ~burst_load & ~stage_vector_valid_q & stage_ready;
  assign frame_done = burst_load & (stage_lane_q == 2'd3) & (stage_group_q == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first_frame_q <= 1'b1;
      stage_frame_slot_q <= 2'd0;
      stage_group_q <= 6'd0;
      stage_lane_q <= 2'd0;
      stage_vector_valid_q <= 1'b0;
      stage_state_valid_q <= 1'b0;
      prefetch_sent_q <= 1'b0;
      prefetch_wait_q <= 2'd0;
    end else begin
      prefetch_wait_q <= {prefetch_wait_q[0], prefetch_grant};
      if (burst_load) begin
        stage_lane_q <= stage_lane_q + 2'd1;
        if (stage_lane_q == 2'd3) begin
          stage_group_q <= stage_group_q + 6'd1;
        end
        if (frame_done) begin
          stage_frame_slot_q <= (stage_frame_slot_q == 2'd2) ? 2'd0 : stage_frame_slot_q + 2'd1;
          stage_first_frame_q <= 1'b0;
        end
        stage_vector_valid_q <= 1'b0;
        stage_state_valid_q <= 1'b0;
        prefetch_sent_q <= 1'b0;
      end else begin
        if (vector_capture) begin
          stage_vector_valid_q <= 1'b1;
        end
        if (prefetch_grant) begin
          prefetch_sent_q <= 1'b1;
        end
        if (prefetch_wait_q[1]) begin
          stage_state_valid_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_frame_q <= 12'd0;
    end else if (frame_done) begin
      stage_frame_q <= stage_frame_q + 12'd1;
    end
  end

  arf_clock_gate u_vector_gate (
    .clk(clk),
    .enable(vector_capture),
    .test_enable(scan_en),
    .gated_clk(vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    stage_vector_q <= mask_vector;
  end

  // op decode
  assign full = refill_q == 5'd31;
  assign blanked_entry = blanked_q;
  assign fit_form = fit_enabled_q & ~bypass_q & ~fabric_reset;

  always_comb begin
    op_update = 1'b0;
    op_use_leaving = 1'b0;
    op_select_regs = 1'b0;
    op_select_load = 1'b0;
    op_emit = 1'b1;
    op_fitted = 1'b0;
    op_blanked = 1'b0;
    op_from_load = 1'b0;
    op_offset = 5'd0;
    op_distance = distance_q;
    entry_done = 1'b0;
    refill_next = refill_q;

    if (!emitting_q) begin
      if (!blanked_entry) begin
        // valid entry, the center is emitted only from a full window
        op_update = 1'b1;
        op_use_leaving = full;
        op_select_regs = updated_q & (refill_q != 5'd0);
        op_select_load = ~updated_q & (refill_q != 5'd0);
        op_emit = full;
        op_fitted = fit_form;
        op_distance = 5'd15;
        entry_done = refill_q != 5'd30;
        refill_next = full ? refill_q : refill_q + 5'd1;
      end else begin
        // blanked entry, the window is held
        refill_next = 5'd0;
        if (full) begin
          op_fitted = fit_form;
          op_from_load = ~updated_q;
          op_offset = 5'd1;
          op_distance = 5'd15;
        end else begin
          op_blanked = 1'b1;
          op_distance = refill_q;
          entry_done = refill_q == 5'd0;
        end
      end
    end else begin
      // extra emit cycles
      case (kind_q)
        KIND_REFILL: begin
          op_fitted = fit_form;
          op_offset = 5'd15 - distance_q;
          entry_done = distance_q == 5'd15;
        end
        KIND_HELD: begin
          op_fitted = fit_form & (distance_q != 5'd0);
          op_blanked = distance_q == 5'd0;
          op_from_load = ~updated_q;
          op_offset = (distance_q == 5'd0) ? 5'd0 : 5'd16 - distance_q;
          entry_done = distance_q == 5'd0;
        end
        default: begin
          op_blanked = 1'b1;
          entry_done = distance_q == 5'd0;
        end
      endcase
    end
  end

  assign burst_done = entry_done & (entry_q == 4'd15);

  // read slots
  assign enter_slot = {frame_slot_q, entry_q};
  assign emit_difference = {1'b0, enter_slot} - {2'b00, op_distance};
  assign emit_slot = emit_difference[6] ? 6'(emit_difference + 7'd48) : emit_difference[5:0];
  assign leave_slot = (enter_slot >= 6'd31) ? enter_slot - 6'd31 : enter_slot + 6'd17;
  assign enter_bank = arf_slot_bank(enter_slot);
  assign emit_bank = arf_slot_bank(emit_slot);
  assign leave_bank = arf_slot_bank(leave_slot);
  assign bank_busy = ({5'd0, op_update} << enter_bank)
              | ({5'd0, op_emit} << emit_bank)
              | ({5'd0, op_use_leaving} << leave_bank);

  // issue
  if (FIT_MULTIPLIERS == 2) begin : g_every_other
    logic issued_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issued_q <= 1'b0;
      end else begin
        issued_q <= issue;
      end
    end

    assign phase_ok = ~issued_q;
  end else begin : g_every_cycle
    assign phase_ok = 1'b1;
  end

  assign issue = active_q & credit_available & phase_ok;

  // current burst
  arf_clock_gate u_burst_gate (
    .clk(clk),
    .enable(burst_load),
    .test_enable(scan_en),
    .gated_clk(burst_clk)
  );

  always_ff @(posedge burst_clk) begin
    frame_q <= stage_frame_q;
    frame_slot_q <= stage_frame_slot_q;
    group_q <= stage_group_q;
    lane_q <= stage_lane_q;
    vector_q <= stage_vector_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      entry_q <= 4'd0;
      blanked_q <= 1'b0;
      refill_q <= 5'd0;
      updated_q <= 1'b0;
      emitting_q <= 1'b0;
      kind_q <= KIND_REFILL;
      distance_q <= 5'd0;
    end else if (burst_load) begin
      active_q <= 1'b1;
      entry_q <= 4'd0;
      blanked_q <= stage_vector_q[0];
      refill_q <= stage_first_frame_q ? 5'd0 : stored_refill;
      updated_q <= 1'b0;
      emitting_q <= 1'b0;
    end else if (issue) begin
      refill_q <= refill_next;
      if (op_update) begin
        updated_q <= 1'b1;
      end

      if (!emitting_q) begin
        if (!blanked_entry) begin
          if (refill_q == 5'd30) begin
            emitting_q <= 1'b1;
            kind_q <= KIND_REFILL;
            distance_q <= 5'd30;
          end
        end else if (full) begin
          emitting_q <= 1'b1;
          kind_q <= KIND_HELD;
          distance_q <= 5'd14;
        end else if (refill_q != 5'd0) begin
          emitting_q <= 1'b1;
          kind_q <= KIND_BROKEN;
          distance_q <= refill_q - 5'd1;
        end
      end else if (entry_done) begin
        emitting_q <= 1'b0;
      end else begin
        distance_q <= distance_q - 5'd1;
      end

      // the next entry's blanking bit is selected here, which keeps the 16-way select off the
      // issue path
      if (entry_done) begin
        entry_q <= entry_q + 4'd1;
        blanked_q <= vector_q[4'(entry_q + 4'd1)];
        if (entry_q == 4'd15) begin
          active_q <= 1'b0;
        end
      end
    end
  end

  // fit enable and fabric reset bypass, both taken at the first burst of a frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_enabled_q <= 1'b1;
    end else if (burst_load & frame_start) begin
      fit_enabled_q <= ctrl_fit_en;
    end
  end

  // a fabric reset can come while the unit clock is stopped, so the bypass runs on the free clock
  arf_clock_gate u_bypass_gate (
    .clk(clk_free),
    .enable(fabric_reset | (burst_load & frame_start) | ~rst_n),
    .test_enable(test_open),
    .gated_clk(bypass_clk)
  );

  always_ff @(posedge bypass_clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_q <= 1'b0;
    end else if (fabric_reset) begin
      bypass_q <= 1'b1;
    end else if (burst_load & frame_start) begin
      bypass_q <= 1'b0;
    end
  end

  assign fit_enabled = fit_enabled_q;
  assign bypass = bypass_q;

  // unit clock requests
  // the writer's progress makes the staged burst ready while the unit clock is stopped, and the
  // vector capture of that cycle is the first edge needed; every later one is covered by busy
  assign wake = stage_ready & ~stage_vector_valid_q;
  assign busy = prefetch_request
              | (|prefetch_wait_q)
              | stage_vector_valid_q
              | active_q
              | issue_valid
              | (loop_frame_slot != position_frame_slot)
              | (loop_group != position_group);

  // issue register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_update <= 1'b0;
      issue_emit <= 1'b0;
      issue_writeback <= 1'b0;
      issue_read_enable <= 3'd0;
      issue_read_busy <= 6'd0;
    end else begin
      issue_valid <= issue;
      issue_update <= issue & op_update;
      issue_emit <= issue & op_emit;
      issue_writeback <= issue & burst_done;
      issue_read_enable <= {3{issue}} & {op_use_leaving, op_emit, op_update};
      issue_read_busy <= {6{issue}} & bank_busy;
    end
  end

  arf_clock_gate u_issue_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_use_leaving <= op_use_leaving;
    issue_select_regs <= op_select_regs;
    issue_select_load <= op_select_load;
    issue_fitted <= op_fitted;
    issue_blanked <= op_blanked;
    issue_from_load <= op_from_load;
    issue_offset <= op_offset;
    issue_refill <= refill_next;
    issue_channel <= {group_q, lane_q};
    issue_tick <= {frame_q, entry_q} - {11'd0, op_distance};
    issue_read_bank <= {leave_bank, emit_bank, enter_bank};
    issue_read_row <= {arf_slot_row(leave_slot), arf_slot_row(emit_slot), arf_slot_row(enter_slot)};
  end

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

  a_blanked: assert property (@(posedge clk) disable iff (!rst_n || test_open || !assertions_armed) !active_q || blanked_q == vector_q[entry_q]);

  // update, center and leaving reads fall in banks m, m + 3 and m + 5
  a_banks: assert property (@(posedge clk) disable iff (!rst_n || test_open || !assertions_armed) !(issue && op_update && op_emit) || (enter_bank != emit_bank && enter_bank != leave_bank && emit_bank != leave_bank));
`endif

endmodule
